// Buffer manager

module buffer_manager #(
    parameter CAMERA = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    // clock loss and abort
    input  wire         clock_lost,
    output reg          pclk_reset_request,
    output reg          sram_flush,

    // events from the pclk and SRAM sides
    input  wire         ev_frame_start,
    input  wire         ev_line_start,
    input  wire         ev_frame_end,
    input  wire         ev_frame_error,
    input  wire         ev_cand_done,
    input  wire         ev_frame_written,
    input  wire         ev_frame_written_error,
    input  wire         ev_block_start,
    input  wire         ev_block_end,

    // committed settings
    input  wire [10:0]  cfg_width,
    input  wire [9:0]   cfg_height,
    input  wire [31:0]  cfg_roi,
    input  wire [31:0]  cfg_harris_thresh,
    input  wire [15:0]  cfg_huber_k,
    input  wire [15:0]  cfg_min_eig,
    input  wire [31:0]  cfg_track,
    input  wire [9:0]   cfg_cutoff,
    input  wire         cfg_track_enable,

    // settings tag of the frame being captured
    output reg  [10:0]  tag_width,
    output reg  [9:0]   tag_height,
    output reg  [31:0]  tag_roi,
    output reg  [31:0]  tag_harris,
    output reg  [11:0]  tag_frame,
    output reg  [1:0]   tag_buffer,
    output reg          tag_toggle,

    // batch
    output reg          batch_start,
    output reg  [1:0]   batch_mode,
    output reg  [11:0]  batch_frame,
    output reg  [1:0]   batch_prev_buf,
    output reg  [1:0]   batch_next_buf,
    output reg          batch_cand_half,
    output reg          batch_rec_half,
    output reg          batch_cut,
    output reg          batch_abort,
    input  wire         batch_done,
    input  wire [9:0]   done_count,
    input  wire [8:0]   done_live,
    input  wire         done_late,
    input  wire         table_busy,

    // settings of the running batch
    output reg  [10:0]  set_width,
    output reg  [9:0]   set_height,
    output reg  [15:0]  set_huber_k,
    output reg  [15:0]  set_min_eig,
    output reg  [3:0]   set_iter_max,
    output reg  [3:0]   set_stop_eps,
    output reg  [7:0]   set_rt_thresh,

    // block descriptor
    output reg  [11:0]  blk_frame,
    output reg  [3:0]   blk_flags,
    output reg  [9:0]   blk_count,
    output reg  [8:0]   blk_live,
    output reg  [11:0]  blk_late_count,
    output reg          blk_half,
    output reg          blk_toggle,

    // status and interrupt events
    output reg  [15:0]  stat_frame_count,
    output reg  [15:0]  stat_late_count,
    output reg  [15:0]  stat_error_count,
    output reg  [15:0]  stat_loss_count,
    output reg  [8:0]   stat_live_count,
    output reg          event_block_sent,
    output reg          event_late,
    output reg          event_loss,
    output reg          event_frame_error
);

    // header flags
    localparam FLAG_RESUMED = 4'b0001;
    localparam FLAG_LATE    = 4'b0010;
    localparam FLAG_ERROR   = 4'b0100;
    localparam FLAG_NOBATCH = 4'b1000;

    // abort sequence
    localparam AB_RUN   = 3'd0;
    localparam AB_TABLE = 3'd1;
    localparam AB_FLUSH = 3'd2;
    localparam AB_RESET = 3'd3;
    localparam AB_HOLD  = 3'd4;

    // batch states
    localparam B_IDLE  = 2'd0;
    localparam B_RUN   = 2'd1;
    localparam B_CUT   = 2'd2;
    localparam B_ABORT = 2'd3;

    // events, highest priority first
    localparam E_FRAME_START   = 0;
    localparam E_LINE_START    = 1;
    localparam E_FRAME_END     = 2;
    localparam E_CAND_DONE     = 3;
    localparam E_FRAME_WRITTEN = 4;
    localparam E_BLOCK_START   = 5;
    localparam E_BLOCK_END     = 6;
    localparam E_BATCH_DONE    = 7;

    // A pulse source that is reset gives one spurious pulse a few cycles
    // later, so every event is ignored from the loss until this long after
    // the clock return. The reset request and the flush are held through
    // that hold-off and released only as the manager runs again, so no event
    // from a sensor or SRAM side that has left reset is ignored.
    localparam HOLD_CYCLES  = 5'd16;
    localparam FLUSH_CYCLES = 5'd4;

    // CAMERA and the unused TRACK bits are kept for a uniform channel binding
    wire        unused = &{1'b0, CAMERA[0], cfg_track[31:24], cfg_track[15:12], cfg_track[7:4]};

    reg  [2:0]  abort_state;
    reg  [4:0]  abort_timer;
    reg  [1:0]  abort_wait;
    wire        running = abort_state == AB_RUN;

    // Frame end and frame written are delayed by two cycles, so their error
    // levels, which cross through their own synchronizers, have settled.
    reg  [1:0]  frame_end_delay;
    reg  [1:0]  frame_written_delay;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            frame_end_delay     <= 2'b00;
            frame_written_delay <= 2'b00;
        end else begin
            frame_end_delay     <= {frame_end_delay[0], ev_frame_end};
            frame_written_delay <= {frame_written_delay[0], ev_frame_written};
        end

    // latch the point table report, handled from the next cycle
    reg  [9:0]  report_count;
    reg  [8:0]  report_live;
    reg         report_late;
    reg         report_valid;

    always @(posedge clk)
        if (batch_done) begin
            report_count <= done_count;
            report_live  <= done_live;
            report_late  <= done_late;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            report_valid <= 1'b0;
        else
            report_valid <= batch_done;

    // collect events, one handled per cycle
    reg  [7:0]  events_waiting;
    wire [7:0]  events_new = {report_valid, ev_block_end, ev_block_start, frame_written_delay[1],
                              ev_cand_done, frame_end_delay[1], ev_line_start, ev_frame_start};
    wire [7:0]  events = events_waiting | events_new;
    reg  [7:0]  pick;
    integer     k;

    // lowest event first, without a carry chain
    always @* begin
        pick = 8'd0;
        for (k = 7; k >= 0; k = k - 1)
            if (events[k])
                pick = 8'd1 << k;
    end

    // frame counters
    reg  [11:0] next_frame;
    reg  [1:0]  next_buffer;
    reg         capturing;
    reg  [11:0] capture_frame;
    reg  [11:0] previous_frame;
    reg  [11:0] older_frame;
    reg  [9:0]  line_count;
    reg  [9:0]  cut_line;
    reg         cut_passed;

    // settings of the frame being captured that only the batch uses
    reg  [15:0] tag_huber_k;
    reg  [15:0] tag_min_eig;
    reg  [3:0]  tag_iter_max;
    reg  [3:0]  tag_stop_eps;
    reg  [7:0]  tag_rt_thresh;
    reg  [9:0]  tag_cutoff;
    reg         tag_track_enable;

    // frame waiting for its batch
    reg         pend_valid;
    reg  [11:0] pend_frame;
    reg  [11:0] pend_previous;
    reg  [1:0]  pend_buffer;
    reg         pend_error;
    reg         pend_written;
    reg         pend_written_error;
    reg         pend_cand;
    reg  [10:0] pend_width;
    reg  [9:0]  pend_height;
    reg  [15:0] pend_huber_k;
    reg  [15:0] pend_min_eig;
    reg  [3:0]  pend_iter_max;
    reg  [3:0]  pend_stop_eps;
    reg  [7:0]  pend_rt_thresh;
    reg         pend_track_enable;
    reg         cand_expected;
    reg  [1:0]  written_owed;

    // last frame that got a batch
    reg         last_valid;
    reg  [11:0] last_frame;
    reg  [10:0] last_width;
    reg  [9:0]  last_height;

    // running batch
    reg  [1:0]  batch_state;
    reg         batch_error;
    reg         batch_forced;

    // descriptor handshake and record half in use
    reg         blk_taken;
    reg         boot;
    reg         queued_valid;
    reg  [11:0] queued_frame;
    reg  [3:0]  queued_flags;
    reg  [9:0]  queued_count;
    reg  [8:0]  queued_live;
    reg         forwarder_reading;
    reg         forwarder_half;

    // mode of the pending frame
    wire        pend_good   = !pend_error && !pend_written_error;
    wire        pend_tracks = last_valid && last_frame == pend_previous &&
                              last_width == pend_width && last_height == pend_height;
    wire [1:0]  pend_mode   = (!pend_good || !pend_track_enable) ? 2'd0 :
                              pend_tracks ? 2'd2 : 2'd1;
    wire        half_free   = !(forwarder_reading && forwarder_half == pend_frame[0]);
    wire        pend_ready  = pend_valid && pend_written &&
                              (pend_mode == 2'd0 || (pend_cand && half_free));

    // descriptor of a frame whose batch was skipped or did not finish
    wire        skip_error  = pend_error || (pend_written && pend_written_error);
    wire        skip_late   = pend_track_enable && !skip_error;
    wire [3:0]  skip_flags  = FLAG_NOBATCH | (skip_late ? FLAG_LATE : 4'd0) |
                              (skip_error ? FLAG_ERROR : 4'd0);
    wire [3:0]  unfinished_flags = (batch_mode == 2'd0 ? FLAG_NOBATCH : FLAG_LATE) |
                                   (batch_error ? FLAG_ERROR : 4'd0);
    wire [3:0]  report_flags = (batch_mode == 2'd0 ? FLAG_NOBATCH : 4'd0) |
                               (report_late && batch_mode != 2'd0 ? FLAG_LATE : 4'd0) |
                               (batch_error ? FLAG_ERROR : 4'd0);

    wire        batch_of_previous = batch_frame == previous_frame;

    task publish(input [11:0] frame, input [3:0] flags, input [9:0] count, input [8:0] live);
        begin
            blk_frame  <= frame;
            blk_flags  <= flags;
            blk_count  <= count;
            blk_live   <= live;
            blk_half   <= frame[0];
            blk_toggle <= ~blk_toggle;
            blk_taken  <= 1'b0;
            queued_valid <= 1'b0;
            if (flags[1]) begin
                stat_late_count <= stat_late_count + 16'd1;
                blk_late_count  <= stat_late_count[11:0] + 12'd1;
                event_late      <= 1'b1;
            end else
                blk_late_count  <= stat_late_count[11:0];
        end
    endtask

    task drop_pending;
        begin
            pend_valid    <= 1'b0;
            capturing     <= 1'b0;
            cand_expected <= 1'b0;
            written_owed  <= 2'd0;
            last_valid    <= 1'b0;
            queued_valid  <= 1'b0;
        end
    endtask

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            abort_state        <= AB_RUN;
            abort_timer        <= 5'd0;
            abort_wait         <= 2'd0;
            pclk_reset_request <= 1'b0;
            sram_flush         <= 1'b0;
            events_waiting     <= 8'd0;

            next_frame   <= 12'd0;
            next_buffer  <= 2'd0;
            capturing    <= 1'b0;
            capture_frame <= 12'd0;
            previous_frame <= 12'hFFF;
            older_frame  <= 12'hFFE;
            line_count   <= 10'd0;
            cut_line     <= 10'd0;
            cut_passed   <= 1'b0;

            tag_width        <= 11'd1280;
            tag_height       <= 10'd800;
            tag_roi          <= 32'd0;
            tag_harris       <= 32'd4096;
            tag_frame        <= 12'd0;
            tag_buffer       <= 2'd0;
            tag_toggle       <= 1'b0;
            tag_huber_k      <= 16'd0;
            tag_min_eig      <= 16'd0;
            tag_iter_max     <= 4'd0;
            tag_stop_eps     <= 4'd0;
            tag_rt_thresh    <= 8'd0;
            tag_cutoff       <= 10'd0;
            tag_track_enable <= 1'b0;

            pend_valid         <= 1'b0;
            pend_frame         <= 12'd0;
            pend_previous      <= 12'hFFF;
            pend_buffer        <= 2'd0;
            pend_error         <= 1'b0;
            pend_written       <= 1'b0;
            pend_written_error <= 1'b0;
            pend_cand          <= 1'b0;
            pend_width         <= 11'd0;
            pend_height        <= 10'd0;
            pend_huber_k       <= 16'd0;
            pend_min_eig       <= 16'd0;
            pend_iter_max      <= 4'd0;
            pend_stop_eps      <= 4'd0;
            pend_rt_thresh     <= 8'd0;
            pend_track_enable  <= 1'b0;
            cand_expected      <= 1'b0;
            written_owed       <= 2'd0;

            last_valid  <= 1'b0;
            last_frame  <= 12'd0;
            last_width  <= 11'd0;
            last_height <= 10'd0;

            batch_state     <= B_IDLE;
            batch_error     <= 1'b0;
            batch_forced    <= 1'b0;
            batch_start     <= 1'b0;
            batch_mode      <= 2'd0;
            batch_frame     <= 12'd0;
            batch_prev_buf  <= 2'd0;
            batch_next_buf  <= 2'd0;
            batch_cand_half <= 1'b0;
            batch_rec_half  <= 1'b0;
            batch_cut       <= 1'b0;
            batch_abort     <= 1'b0;
            set_width       <= 11'd0;
            set_height      <= 10'd0;
            set_huber_k     <= 16'd0;
            set_min_eig     <= 16'd0;
            set_iter_max    <= 4'd0;
            set_stop_eps    <= 4'd0;
            set_rt_thresh   <= 8'd0;

            // descriptor of the first block, published in the first cycle
            blk_frame      <= 12'hFFF;
            blk_flags      <= FLAG_NOBATCH;
            blk_count      <= 10'd0;
            blk_live       <= 9'd0;
            blk_late_count <= 12'd0;
            blk_half       <= 1'b1;
            blk_toggle     <= 1'b0;
            blk_taken      <= 1'b0;
            boot           <= 1'b1;
            queued_valid   <= 1'b0;
            queued_frame   <= 12'd0;
            queued_flags   <= 4'd0;
            queued_count   <= 10'd0;
            queued_live    <= 9'd0;
            forwarder_reading <= 1'b0;
            forwarder_half    <= 1'b0;

            stat_frame_count  <= 16'd0;
            stat_late_count   <= 16'd0;
            stat_error_count  <= 16'd0;
            stat_loss_count   <= 16'd0;
            stat_live_count   <= 9'd0;
            event_block_sent  <= 1'b0;
            event_late        <= 1'b0;
            event_loss        <= 1'b0;
            event_frame_error <= 1'b0;
        end else begin
            batch_start       <= 1'b0;
            batch_cut         <= 1'b0;
            batch_abort       <= 1'b0;
            event_block_sent  <= 1'b0;
            event_late        <= 1'b0;
            event_loss        <= 1'b0;
            event_frame_error <= 1'b0;

            boot <= 1'b0;
            if (boot)
                blk_toggle <= 1'b1;

            if (abort_wait != 2'd0)
                abort_wait <= abort_wait - 2'd1;
            if (abort_timer != 5'd0)
                abort_timer <= abort_timer - 5'd1;

            // start the abort on a clock loss
            if (clock_lost && (abort_state == AB_RUN || abort_state == AB_HOLD)) begin
                abort_state     <= AB_TABLE;
                events_waiting  <= 8'd0;
                stat_loss_count <= stat_loss_count + 16'd1;
                event_loss      <= 1'b1;
                if (batch_state == B_RUN || batch_state == B_CUT) begin
                    batch_abort <= 1'b1;
                    batch_state <= B_ABORT;
                    abort_wait  <= 2'd2;
                end
            end else if (!running) begin
                events_waiting <= 8'd0;
                case (abort_state)
                    AB_TABLE:
                        if (batch_state != B_ABORT || (abort_wait == 2'd0 && !table_busy)) begin
                            abort_state       <= AB_FLUSH;
                            abort_timer       <= FLUSH_CYCLES;
                            sram_flush        <= 1'b1;
                            batch_state       <= B_IDLE;
                            forwarder_reading <= 1'b0;
                            stat_live_count   <= 9'd0;
                            drop_pending;
                        end
                    AB_FLUSH:
                        if (abort_timer == 5'd0) begin
                            abort_state        <= AB_RESET;
                            abort_timer        <= HOLD_CYCLES;
                            pclk_reset_request <= 1'b1;

                            // resumed descriptor, seen by the forwarder as new
                            // once it leaves reset
                            blk_frame      <= next_frame - 12'd1;
                            blk_flags      <= FLAG_RESUMED | FLAG_NOBATCH;
                            blk_count      <= 10'd0;
                            blk_live       <= 9'd0;
                            blk_late_count <= stat_late_count[11:0];
                            blk_half       <= ~next_frame[0];
                            blk_toggle     <= 1'b1;
                            blk_taken      <= 1'b0;
                        end
                    AB_RESET:
                        if (abort_timer == 5'd0 && !clock_lost) begin
                            abort_state <= AB_HOLD;
                            abort_timer <= HOLD_CYCLES;
                        end
                    default:
                        if (abort_timer == 5'd0) begin
                            abort_state        <= AB_RUN;
                            pclk_reset_request <= 1'b0;
                            sram_flush         <= 1'b0;
                        end
                endcase
            end else begin
                events_waiting <= events & ~pick;

                // frame start: tag, rotation, candidate half guard
                if (pick[E_FRAME_START]) begin
                    if (!capturing) begin
                        // A batch two frames back still reads the candidate
                        // half that this frame overwrites, so it is aborted.
                        if ((batch_state == B_RUN || batch_state == B_CUT) &&
                            batch_frame == older_frame) begin
                            batch_abort     <= 1'b1;
                            batch_state     <= B_ABORT;
                            abort_wait      <= 2'd2;
                            stat_live_count <= 9'd0;
                            if (last_frame == batch_frame)
                                last_valid <= 1'b0;
                        end

                        tag_width        <= cfg_width;
                        tag_height       <= cfg_height;
                        tag_roi          <= cfg_roi;
                        tag_harris       <= cfg_harris_thresh;
                        tag_huber_k      <= cfg_huber_k;
                        tag_min_eig      <= cfg_min_eig;
                        tag_iter_max     <= cfg_track[3:0];
                        tag_stop_eps     <= cfg_track[11:8];
                        tag_rt_thresh    <= cfg_track[23:16];
                        tag_cutoff       <= cfg_cutoff;
                        tag_track_enable <= cfg_track_enable;
                        tag_frame        <= next_frame;
                        tag_buffer       <= next_buffer;
                        tag_toggle       <= ~tag_toggle;

                        next_frame       <= next_frame + 12'd1;
                        older_frame      <= next_frame - 12'd1;
                        previous_frame   <= next_frame - 12'd1;
                        next_buffer      <= next_buffer == 2'd2 ? 2'd0 : next_buffer + 2'd1;
                        stat_frame_count <= stat_frame_count + 16'd1;
                        capturing        <= 1'b1;
                        capture_frame    <= next_frame;
                        line_count       <= 10'd0;
                        cut_passed       <= 1'b0;
                    end
                end

                // line start: cutoff line of the previous frame's batch
                else if (pick[E_LINE_START]) begin
                    if (capturing) begin
                        if (line_count == cut_line)
                            cut_passed <= 1'b1;
                        if (line_count != 10'h3FF)
                            line_count <= line_count + 10'd1;
                    end
                end

                // frame end: cut, skip, block of the previous frame
                else if (pick[E_FRAME_END]) begin
                    if (capturing) begin
                        if (batch_state == B_RUN) begin
                            batch_cut   <= 1'b1;
                            batch_state <= B_CUT;
                        end

                        if (pend_valid) begin
                            last_valid <= 1'b0;
                            if (!pend_written && written_owed != 2'd3)
                                written_owed <= written_owed + 2'd1;
                        end

                        if (blk_frame != previous_frame) begin
                            if (queued_valid)
                                publish(queued_frame, queued_flags, queued_count, queued_live);
                            else if (pend_valid)
                                publish(previous_frame, skip_flags, 10'd0, stat_live_count);
                            else if (batch_state != B_IDLE && batch_of_previous) begin
                                publish(previous_frame, unfinished_flags, 10'd0, stat_live_count);
                                batch_forced <= 1'b1;
                            end
                        end

                        pend_valid         <= 1'b1;
                        pend_frame         <= capture_frame;
                        pend_previous      <= previous_frame;
                        pend_buffer        <= tag_buffer;
                        pend_error         <= ev_frame_error;
                        pend_written       <= 1'b0;
                        pend_written_error <= 1'b0;
                        pend_cand          <= 1'b0;
                        pend_width         <= tag_width;
                        pend_height        <= tag_height;
                        pend_huber_k       <= tag_huber_k;
                        pend_min_eig       <= tag_min_eig;
                        pend_iter_max      <= tag_iter_max;
                        pend_stop_eps      <= tag_stop_eps;
                        pend_rt_thresh     <= tag_rt_thresh;
                        pend_track_enable  <= tag_track_enable;
                        cut_line           <= tag_cutoff;
                        cand_expected      <= 1'b1;
                        capturing          <= 1'b0;
                        cut_passed         <= 1'b0;

                        if (ev_frame_error) begin
                            stat_error_count  <= stat_error_count + 16'd1;
                            event_frame_error <= 1'b1;
                        end
                    end
                end

                else if (pick[E_CAND_DONE]) begin
                    if (cand_expected) begin
                        cand_expected <= 1'b0;
                        if (pend_valid)
                            pend_cand <= 1'b1;
                    end
                end

                // frame written, in write FIFO order
                else if (pick[E_FRAME_WRITTEN]) begin
                    if (written_owed != 2'd0)
                        written_owed <= written_owed - 2'd1;
                    else if (pend_valid && !pend_written) begin
                        pend_written       <= 1'b1;
                        pend_written_error <= ev_frame_written_error;
                        if (ev_frame_written_error && !pend_error) begin
                            stat_error_count  <= stat_error_count + 16'd1;
                            event_frame_error <= 1'b1;
                        end
                    end
                end

                // block start: the forwarder has latched the descriptor
                else if (pick[E_BLOCK_START]) begin
                    if (!blk_taken) begin
                        blk_taken <= 1'b1;
                        forwarder_reading <= blk_count != 10'd0;
                        forwarder_half    <= blk_half;
                        if (queued_valid)
                            publish(queued_frame, queued_flags, queued_count, queued_live);
                    end
                end

                else if (pick[E_BLOCK_END]) begin
                    forwarder_reading <= 1'b0;
                    event_block_sent  <= 1'b1;
                end

                // batch done: publish now or once the forwarder took the last one
                else if (pick[E_BATCH_DONE]) begin
                    if (batch_state == B_RUN || batch_state == B_CUT) begin
                        batch_state     <= B_IDLE;
                        stat_live_count <= report_live;
                        if (!batch_forced) begin
                            if (blk_taken)
                                publish(batch_frame, report_flags, report_count, report_live);
                            else begin
                                queued_valid <= 1'b1;
                                queued_frame <= batch_frame;
                                queued_flags <= report_flags;
                                queued_count <= report_count;
                                queued_live  <= report_live;
                            end
                        end
                    end
                end

                // abort at a frame start finished
                else if (batch_state == B_ABORT) begin
                    if (abort_wait == 2'd0 && !table_busy)
                        batch_state <= B_IDLE;
                end

                // cut a batch whose cutoff line has passed
                else if (batch_state == B_RUN) begin
                    if (capturing && cut_passed && batch_of_previous) begin
                        batch_cut   <= 1'b1;
                        batch_state <= B_CUT;
                    end
                end

                // start the batch of the pending frame
                else if (batch_state == B_IDLE && pend_ready) begin
                    batch_start     <= 1'b1;
                    batch_state     <= B_RUN;
                    batch_mode      <= pend_mode;
                    batch_frame     <= pend_frame;
                    batch_next_buf  <= pend_buffer;
                    batch_prev_buf  <= pend_buffer == 2'd0 ? 2'd2 : pend_buffer - 2'd1;
                    batch_cand_half <= pend_frame[0];
                    batch_rec_half  <= pend_frame[0];
                    batch_error     <= !pend_good;
                    batch_forced    <= 1'b0;
                    set_width       <= pend_width;
                    set_height      <= pend_height;
                    set_huber_k     <= pend_huber_k;
                    set_min_eig     <= pend_min_eig;
                    set_iter_max    <= pend_iter_max;
                    set_stop_eps    <= pend_stop_eps;
                    set_rt_thresh   <= pend_rt_thresh;
                    pend_valid      <= 1'b0;
                    last_valid      <= pend_good;
                    last_frame      <= pend_frame;
                    last_width      <= pend_width;
                    last_height     <= pend_height;
                end
            end
        end

endmodule
