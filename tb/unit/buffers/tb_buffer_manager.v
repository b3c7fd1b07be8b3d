// Buffer manager unit testbench
`timescale 1ns/1ps

module tb_buffer_manager;

    reg clk = 1'b0;
    always #5.555 clk = ~clk;

    reg         rst_n = 1'b0;
    reg         clock_lost = 1'b0;
    reg         ev_frame_start = 0, ev_line_start = 0, ev_frame_end = 0, ev_cand_done = 0;
    reg         ev_frame_written = 0, ev_block_start = 0, ev_block_end = 0;
    reg         ev_frame_error = 0, ev_frame_written_error = 0;

    reg  [10:0] cfg_width = 11'd64;
    reg  [9:0]  cfg_height = 10'd64;
    reg  [31:0] cfg_roi = 32'h0;
    reg  [31:0] cfg_harris = 32'd4096;
    reg  [15:0] cfg_huber_k = 16'd1024;
    reg  [15:0] cfg_min_eig = 16'd64;
    reg  [31:0] cfg_track = 32'h0020_0208;
    reg  [9:0]  cfg_cutoff = 10'd60;
    reg         cfg_track_enable = 1'b1;

    wire        pclk_reset_request, sram_flush;
    wire [10:0] tag_width;
    wire [9:0]  tag_height;
    wire [31:0] tag_roi, tag_harris;
    wire [11:0] tag_frame;
    wire [1:0]  tag_buffer;
    wire        tag_toggle;
    wire        batch_start, batch_cand_half, batch_rec_half, batch_cut, batch_abort;
    wire [1:0]  batch_mode, batch_prev_buf, batch_next_buf;
    wire [11:0] batch_frame;
    reg         batch_done = 0;
    reg  [9:0]  done_count = 0;
    reg  [8:0]  done_live = 0;
    reg         done_late = 0;
    reg         table_busy = 0;
    wire [10:0] set_width;
    wire [9:0]  set_height;
    wire [15:0] set_huber_k, set_min_eig;
    wire [3:0]  set_iter_max, set_stop_eps;
    wire [7:0]  set_rt_thresh;
    wire [11:0] blk_frame, blk_late_count;
    wire [3:0]  blk_flags;
    wire [9:0]  blk_count;
    wire [8:0]  blk_live;
    wire        blk_half, blk_toggle;
    wire [15:0] stat_frame_count, stat_late_count, stat_error_count, stat_loss_count;
    wire [8:0]  stat_live_count;
    wire        event_block_sent, event_late, event_loss, event_frame_error;

    buffer_manager #(.CAMERA(0)) dut (
        .clk(clk), .rst_n(rst_n),
        .clock_lost(clock_lost), .pclk_reset_request(pclk_reset_request), .sram_flush(sram_flush),
        .ev_frame_start(ev_frame_start), .ev_line_start(ev_line_start), .ev_frame_end(ev_frame_end),
        .ev_frame_error(ev_frame_error), .ev_cand_done(ev_cand_done),
        .ev_frame_written(ev_frame_written), .ev_frame_written_error(ev_frame_written_error),
        .ev_block_start(ev_block_start), .ev_block_end(ev_block_end),
        .cfg_width(cfg_width), .cfg_height(cfg_height), .cfg_roi(cfg_roi),
        .cfg_harris_thresh(cfg_harris), .cfg_huber_k(cfg_huber_k), .cfg_min_eig(cfg_min_eig),
        .cfg_track(cfg_track), .cfg_cutoff(cfg_cutoff), .cfg_track_enable(cfg_track_enable),
        .tag_width(tag_width), .tag_height(tag_height), .tag_roi(tag_roi), .tag_harris(tag_harris),
        .tag_frame(tag_frame), .tag_buffer(tag_buffer), .tag_toggle(tag_toggle),
        .batch_start(batch_start), .batch_mode(batch_mode), .batch_frame(batch_frame),
        .batch_prev_buf(batch_prev_buf), .batch_next_buf(batch_next_buf),
        .batch_cand_half(batch_cand_half), .batch_rec_half(batch_rec_half),
        .batch_cut(batch_cut), .batch_abort(batch_abort), .batch_done(batch_done),
        .done_count(done_count), .done_live(done_live), .done_late(done_late), .table_busy(table_busy),
        .set_width(set_width), .set_height(set_height), .set_huber_k(set_huber_k),
        .set_min_eig(set_min_eig), .set_iter_max(set_iter_max), .set_stop_eps(set_stop_eps),
        .set_rt_thresh(set_rt_thresh),
        .blk_frame(blk_frame), .blk_flags(blk_flags), .blk_count(blk_count), .blk_live(blk_live),
        .blk_late_count(blk_late_count), .blk_half(blk_half), .blk_toggle(blk_toggle),
        .stat_frame_count(stat_frame_count), .stat_late_count(stat_late_count),
        .stat_error_count(stat_error_count), .stat_loss_count(stat_loss_count),
        .stat_live_count(stat_live_count), .event_block_sent(event_block_sent),
        .event_late(event_late), .event_loss(event_loss), .event_frame_error(event_frame_error)
    );

    integer errors = 0;
    integer checks = 0;

    task check(input cond, input [8*72-1:0] what);
        begin
            checks = checks + 1;
            if (!cond) begin
                errors = errors + 1;
                $display("FAIL: t=%0t %0s", $time, what);
            end
        end
    endtask

    task cycles(input integer n);
        repeat (n) @(posedge clk);
    endtask

    // one-cycle event pulses
    task pulse_frame_start;  begin @(negedge clk) ev_frame_start = 1; @(negedge clk) ev_frame_start = 0; end endtask
    task pulse_line_start;   begin @(negedge clk) ev_line_start = 1; @(negedge clk) ev_line_start = 0; end endtask
    task pulse_cand_done;    begin @(negedge clk) ev_cand_done = 1; @(negedge clk) ev_cand_done = 0; end endtask
    task pulse_block_end;    begin @(negedge clk) ev_block_end = 1; @(negedge clk) ev_block_end = 0; end endtask

    task pulse_frame_end(input error);
        begin
            @(negedge clk) ev_frame_error = error;
            ev_frame_end = 1;
            @(negedge clk) ev_frame_end = 0;
        end
    endtask

    task pulse_frame_written(input error);
        begin
            @(negedge clk) ev_frame_written_error = error;
            ev_frame_written = 1;
            @(negedge clk) ev_frame_written = 0;
        end
    endtask

    // ------------------------------------------------------------------
    // point table model

    integer table_time = 40;     // cycles to finish when not cut, 0 = wait for the cut
    integer table_after_cut = 6; // cycles from the cut to done
    integer abort_time = 8;
    integer starts = 0, cuts = 0, aborts = 0, dones = 0;
    reg [1:0]  last_mode;
    reg [11:0] last_batch_frame;
    reg [1:0]  last_prev_buf, last_next_buf;
    reg        last_cand_half, last_rec_half;
    reg [10:0] last_set_width;
    reg [15:0] last_set_huber;
    reg        table_cut_seen;
    integer    table_count;
    reg        table_aborting;
    integer    cut_line_seen;

    // every batch start, by frame number
    reg [7:0] batch_log [0:63];
    integer n;
    initial for (n = 0; n < 64; n = n + 1) batch_log[n] = 8'hFF;

    always @(posedge clk)
        if (batch_start)
            batch_log[batch_frame[5:0]] <= {batch_mode, batch_prev_buf, batch_next_buf,
                                            batch_cand_half, batch_rec_half};

    always @(posedge clk) begin
        batch_done <= 1'b0;
        if (batch_start) begin
            check(!table_busy, "batch start while the table is busy");
            starts <= starts + 1;
            table_busy <= 1'b1;
            table_cut_seen <= 1'b0;
            table_aborting <= 1'b0;
            table_count <= batch_mode == 2'd0 ? 3 : table_time;
            last_mode <= batch_mode;
            last_batch_frame <= batch_frame;
            last_prev_buf <= batch_prev_buf;
            last_next_buf <= batch_next_buf;
            last_cand_half <= batch_cand_half;
            last_rec_half <= batch_rec_half;
            last_set_width <= set_width;
            last_set_huber <= set_huber_k;
        end else if (batch_abort) begin
            aborts <= aborts + 1;
            if (table_busy) begin
                table_aborting <= 1'b1;
                table_count <= abort_time;
            end
        end else if (table_busy) begin
            // settings stay put for the whole batch
            check(set_width == last_set_width && set_huber_k == last_set_huber, "settings changed during a batch");
            if (batch_cut) begin
                cuts <= cuts + 1;
                table_cut_seen <= 1'b1;
                if (!table_aborting)
                    table_count <= table_after_cut;
            end else if (table_count > 1)
                table_count <= table_count - 1;
            else if (table_count == 1 || (table_count == 0 && table_cut_seen)) begin
                table_count <= 0;
                if (table_aborting) begin
                    table_busy <= 1'b0;
                end else if (table_count == 1) begin
                    table_busy <= 1'b0;
                    batch_done <= 1'b1;
                    dones <= dones + 1;
                    done_late <= table_cut_seen && last_mode != 2'd0;
                    done_count <= last_mode == 2'd0 ? 10'd0 : 10'd100 + last_batch_frame[7:0];
                    done_live <= last_mode == 2'd0 ? 9'd0 : 9'd50 + last_batch_frame[7:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // forwarder model: latches the descriptor at block start

    reg         seen_toggle = 1'b0;
    reg  [11:0] sent_frame;
    reg  [3:0]  sent_flags;
    reg  [9:0]  sent_count;
    reg  [8:0]  sent_live;
    reg  [11:0] sent_late;
    reg         sent_fresh;
    integer     blocks = 0;

    always @(posedge clk)
        if (pclk_reset_request)
            seen_toggle <= 1'b0;

    task block_start;
        begin
            @(negedge clk);
            sent_fresh = blk_toggle != seen_toggle;
            seen_toggle = blk_toggle;
            sent_frame = blk_frame;
            sent_flags = blk_flags;
            sent_count = blk_count;
            sent_live = blk_live;
            sent_late = blk_late_count;
            blocks = blocks + 1;
            ev_block_start = 1;
            @(negedge clk) ev_block_start = 0;
        end
    endtask

    task expect_block(input [11:0] frame, input [3:0] flags, input [9:0] count);
        begin
            check(sent_fresh, "forwarder found no new descriptor");
            check(sent_frame == frame, "block frame number");
            check(sent_flags == flags, "block flags");
            check(sent_count == count, "block record count");
            if (sent_frame != frame || sent_flags != flags || sent_count != count)
                $display("      got frame %h flags %b count %0d, want frame %h flags %b count %0d",
                         sent_frame, sent_flags, sent_count, frame, flags, count);
        end
    endtask

    // ------------------------------------------------------------------
    // sensor side

    integer lines = 64;

    // A frame of the given number of lines, ending with or without an error.
    task capture(input integer count, input error);
        integer i;
        begin
            pulse_frame_start;
            cycles(20);
            for (i = 0; i < count; i = i + 1) begin
                pulse_line_start;
                cycles(20);
            end
            pulse_frame_end(error);
        end
    endtask

    // after the frame end: forwarder block, candidates, marker
    task after_frame(input written_error);
        begin
            cycles(10);
            block_start;
            cycles(5);
            pulse_cand_done;
            pulse_frame_written(written_error);
            cycles(10);
            pulse_block_end;
        end
    endtask

    task frame(input integer count, input error, input written_error);
        begin
            capture(count, error);
            after_frame(written_error);
        end
    endtask

    // watch batch starts against the last batch
    task expect_batch(input [11:0] frame, input [1:0] mode);
        reg [7:0] entry;
        begin
            entry = batch_log[frame[5:0]];
            check(entry != 8'hFF, "batch started");
            check(entry[7:6] == mode, "batch mode");
            check(entry[3:2] == frame % 3, "batch next buffer");
            check(entry[5:4] == (frame + 2) % 3, "batch previous buffer");
            check(entry[1] == frame[0] && entry[0] == frame[0], "batch halves");
            if (entry[7:6] != mode)
                $display("      batch %0d mode %0d, want mode %0d", frame, entry[7:6], mode);
        end
    endtask

    // ------------------------------------------------------------------
    // abort order and event pulses

    reg reset_seen, reset_before = 1'b0;
    always @(posedge clk) begin
        reset_before <= pclk_reset_request;
        if (pclk_reset_request)
            check(sram_flush, "sensor side reset without the flush");
        if (pclk_reset_request && !reset_before)
            check(!table_busy, "sensor side reset while the table is busy");
    end

    integer late_events = 0, loss_events = 0, error_events = 0, sent_events = 0;
    always @(posedge clk) begin
        if (event_late) late_events = late_events + 1;
        if (event_loss) loss_events = loss_events + 1;
        if (event_frame_error) error_events = error_events + 1;
        if (event_block_sent) sent_events = sent_events + 1;
    end

    // no unknown control output after reset
    always @(posedge clk)
        if (rst_n && ^{pclk_reset_request, sram_flush, tag_toggle, batch_start, batch_cut, batch_abort,
                       blk_toggle, event_block_sent, event_late, event_loss, event_frame_error,
                       blk_frame, blk_flags, batch_mode} === 1'bx)
            begin check(0, "unknown control output"); $display("      %b %b %b %b %b %b %b %h %b %b", pclk_reset_request, sram_flush, tag_toggle, batch_start, batch_cut, batch_abort, blk_toggle, blk_frame, blk_flags, batch_mode); end

    // cut position: the line at which batch_cut rose
    integer line_index = 0;
    always @(posedge clk) begin
        if (ev_frame_start) line_index = 0;
        if (ev_line_start) line_index = line_index + 1;
        if (batch_cut) cut_line_seen = line_index;
    end

    // ------------------------------------------------------------------

    integer base, k;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_buffer_manager.vcd");
            $dumpvars(0, tb_buffer_manager);
        end
        reset_seen = 0;

        // reset and the first descriptor
        $display("case reset: first descriptor");
        cycles(5);
        rst_n = 1'b1;
        cycles(3);
        check(blk_toggle == 1'b1, "first descriptor published after reset");
        check(blk_frame == 12'hFFF && blk_flags == 4'b1000 && blk_count == 0, "first descriptor content");

        // normal run: seed then track
        $display("case normal: five frames, seed then track");
        frame(lines, 0, 0);
        expect_block(12'hFFF, 4'b1000, 0);
        check(tag_frame == 0 && tag_buffer == 0, "tag of frame 0");
        cycles(60);
        expect_batch(0, 2'd1);
        for (k = 1; k < 5; k = k + 1) begin
            frame(lines, 0, 0);
            expect_block(k - 1, 4'b0000, 100 + k - 1);
            check(tag_frame == k && tag_buffer == k % 3, "tag rotation");
            cycles(60);
            expect_batch(k, 2'd2);
        end
        check(stat_frame_count == 5, "frame count");
        check(stat_live_count == 50 + 4, "live count");
        check(sent_events == 5, "block sent events");

        // cutoff by line: the table waits for the cut
        $display("case cutoff line: batch cut at line CUTOFF of the next frame");
        table_time = 0;
        cfg_cutoff = 10'd7;
        frame(lines, 0, 0);   // frame 5, tag cutoff 7, its batch waits for the cut
        expect_block(4, 4'b0000, 104);
        cycles(40);
        expect_batch(5, 2'd2);
        cfg_cutoff = 10'd60;
        frame(lines, 0, 0);   // frame 6 cuts batch 5 at its line 7
        check(cut_line_seen == 8, "cut at the start of line 7");
        expect_block(5, 4'b0010, 105);
        check(sent_late == 1 && stat_late_count == 1 && late_events == 1, "late counter");
        table_time = 40;

        // cutoff by a short next frame, the batch finishes too late
        $display("case short frame: cut at FV falling, block sent empty and late");
        cycles(60);           // batch 6 waits for the cut (cutoff 60)
        table_time = 40;
        table_after_cut = 30;
        frame(3, 1, 1);       // frame 7 short, with a frame error
        expect_block(6, 4'b0010, 0);
        check(stat_late_count == 2, "late counter after a short frame");
        check(stat_error_count == 1 && error_events == 1, "error counter counts once");
        cycles(60);
        expect_batch(7, 2'd0);
        table_after_cut = 6;
        frame(lines, 0, 0);   // frame 8 after the error seeds
        expect_block(7, 4'b1100, 0);
        cycles(60);
        expect_batch(8, 2'd1);

        // frame error only at the SRAM side
        $display("case written error: write side error invalidates the frame");
        frame(lines, 0, 1);   // frame 9
        expect_block(8, 4'b0000, 108);
        cycles(60);
        expect_batch(9, 2'd0);
        check(stat_error_count == 2, "error counter for a write side error");
        frame(lines, 0, 0);   // frame 10
        expect_block(9, 4'b1100, 0);
        cycles(60);
        expect_batch(10, 2'd1);

        // TRACK_ENABLE off, then on again
        $display("case track enable: off gives no batch, on tracks again");
        cfg_track_enable = 1'b0;
        frame(lines, 0, 0);   // frame 11
        cycles(60);
        expect_batch(11, 2'd0);
        cfg_track_enable = 1'b1;
        frame(lines, 0, 0);   // frame 12
        expect_block(11, 4'b1000, 0);
        cycles(60);
        expect_batch(12, 2'd2);

        // commit between frames: geometry change, settings follow the tag
        $display("case commit: new geometry seeds, settings follow the frame");
        cfg_width = 11'd128;
        cfg_huber_k = 16'd77;
        frame(lines, 0, 0);   // frame 13 with the new geometry
        check(tag_width == 128, "tag takes the committed width");
        cycles(60);
        expect_batch(13, 2'd1);
        check(last_set_width == 128 && last_set_huber == 77, "batch settings from the tag");
        table_time = 0;
        frame(lines, 0, 0);   // frame 14, batch waits for the cut
        cycles(30);
        expect_batch(14, 2'd2);
        cfg_huber_k = 16'd5;  // commit during the batch
        cfg_width = 11'd64;
        cycles(30);
        check(set_huber_k == 77 && set_width == 128, "settings stable through a commit");
        table_time = 40;
        cfg_width = 11'd128;
        frame(lines, 0, 0);   // frame 15 cuts batch 14 at line 60
        cycles(60);

        // Murphi counterexample 1: a batch still running two frames on is aborted
        $display("case batch two frames on: aborted at the frame start");
        table_time = 0;
        table_after_cut = 100000;
        frame(lines, 0, 0);   // frame 16, its batch waits for the cut and then hangs
        cycles(60);
        expect_batch(16, 2'd2);
        frame(lines, 0, 0);   // frame 17 cuts batch 16, block 16 goes out empty and late
        expect_block(16, 4'b0010, 0);
        check(aborts == 0, "no abort before the frame start");
        table_after_cut = 6;
        table_time = 40;
        frame(lines, 0, 0);   // frame 18 starts on the candidate half of batch 16
        check(aborts == 1, "batch of frame n-2 aborted at the frame start");
        expect_batch(17, 2'd1);
        check(cuts > 0, "cut seen");
        cycles(60);
        expect_batch(18, 2'd2);

        // Murphi counterexample 2: marker of a dropped frame arrives late
        $display("case late marker: owed marker is not taken for the next frame");
        capture(lines, 0);    // frame 19, marker held back
        cycles(10); block_start; cycles(5); pulse_cand_done; cycles(10); pulse_block_end;
        k = starts;
        capture(lines, 0);    // frame 20: frame 19 is dropped
        expect_block(18, 4'b0000, 118);
        cycles(10); block_start; cycles(5); pulse_cand_done;
        pulse_frame_written(0);   // late marker of frame 19
        cycles(40);
        check(starts == k, "late marker of a dropped frame starts no batch");
        pulse_frame_written(0);   // marker of frame 20
        cycles(10); pulse_block_end;
        expect_block(19, 4'b1010, 0);
        cycles(60);
        check(starts == k + 1, "marker of frame 20 starts its batch");
        expect_batch(20, 2'd1);
        frame(lines, 0, 0);   // frame 21
        cycles(60);
        expect_batch(21, 2'd2);

        // Murphi counterexample 5: a finished block waits for the forwarder
        $display("case queued descriptor: published only after block start");
        capture(lines, 0);    // frame 22
        cycles(5); pulse_cand_done; pulse_frame_written(0);
        cycles(80);           // batch 22 finishes before the block of 21 starts
        expect_batch(22, 2'd2);
        check(blk_frame == 21, "descriptor of frame 21 kept until the forwarder takes it");
        block_start;
        expect_block(21, 4'b0000, 121);
        cycles(5);
        check(blk_frame == 22, "queued descriptor published after block start");
        pulse_block_end;
        frame(lines, 0, 0);   // frame 23
        expect_block(22, 4'b0000, 122);
        cycles(60);

        // clock loss during capture
        $display("case loss in capture: abort, resume and seed");
        capture(10, 0);       // frame 24 partly captured
        @(negedge clk) clock_lost = 1;
        cycles(3);
        check(loss_events == 1 && stat_loss_count == 1, "loss counted");
        wait (pclk_reset_request);
        reset_seen = 1;
        check(sram_flush, "flush before the sensor reset");
        // spurious pulses from the reset sources are ignored
        pulse_frame_start; pulse_frame_end(0); pulse_block_start_spurious;
        cycles(30);
        @(negedge clk) clock_lost = 0;
        // events during the hold-off are ignored, with both sides still in reset
        cycles(2);
        pulse_frame_start; pulse_block_end;
        check(pclk_reset_request && sram_flush, "sensor side and flush held through the hold-off");
        wait (!pclk_reset_request);
        check(!sram_flush, "flush released with the reset");
        cycles(30);
        reset_seen = 0;
        check(blk_frame == 24 && blk_flags == 4'b1001 && blk_count == 0, "resumed descriptor");
        frame(lines, 0, 0);   // frame 25, the first complete frame
        expect_block(24, 4'b1001, 0);
        check(tag_frame == 25 && tag_buffer == 1, "frame numbers go on after the loss");
        cycles(60);
        expect_batch(25, 2'd1);
        frame(lines, 0, 0);   // frame 26
        expect_block(25, 4'b0000, 125);
        cycles(60);
        expect_batch(26, 2'd2);

        // clock loss during a batch
        $display("case loss in batch: batch aborted before the sensor reset");
        table_time = 0;
        frame(lines, 0, 0);   // frame 27, its batch waits
        cycles(60);
        expect_batch(27, 2'd2);
        k = aborts;
        capture(5, 0);        // frame 28 partly
        @(negedge clk) clock_lost = 1;
        cycles(3);
        check(aborts == k + 1, "batch aborted on loss");
        wait (pclk_reset_request);
        check(!table_busy, "table idle before the sensor reset");
        cycles(20);
        @(negedge clk) clock_lost = 0;
        wait (!pclk_reset_request);
        cycles(30);
        table_time = 40;
        check(blk_frame == 28 && blk_flags == 4'b1001, "resumed descriptor after a batch loss");
        check(stat_live_count == 0, "points dropped on loss");
        frame(lines, 0, 0);   // frame 29
        expect_block(28, 4'b1001, 0);
        cycles(60);
        expect_batch(29, 2'd1);

        // clock loss during a block
        $display("case loss in block: between block start and block end");
        capture(lines, 0);    // frame 30
        cycles(10); block_start;
        expect_block(29, 4'b0000, 129);
        @(negedge clk) clock_lost = 1;
        wait (pclk_reset_request);
        cycles(20);
        @(negedge clk) clock_lost = 0;
        wait (!pclk_reset_request);
        cycles(30);
        check(blk_frame == 30 && blk_flags == 4'b1001, "resumed descriptor after a block loss");
        frame(lines, 0, 0);   // frame 31
        expect_block(30, 4'b1001, 0);
        cycles(60);
        expect_batch(31, 2'd1);
        frame(lines, 0, 0);   // frame 32
        expect_block(31, 4'b0000, 131);
        cycles(60);
        expect_batch(32, 2'd2);
        check(stat_loss_count == 3 && loss_events == 3, "three losses counted");

        // short clock glitch: returns before the abort finished
        $display("case glitch: loss shorter than the abort sequence");
        @(negedge clk) clock_lost = 1;
        @(negedge clk) clock_lost = 0;
        wait (pclk_reset_request);
        wait (!pclk_reset_request);
        cycles(30);
        check(blk_frame == 32 && blk_flags == 4'b1001, "resumed descriptor after a glitch");
        frame(lines, 0, 0);   // frame 33
        expect_block(32, 4'b1001, 0);

        $display("%0d checks, %0d blocks, %0d batches", checks, blocks, starts);
        if (errors == 0)
            $display("PASS: buffer manager, %0d checks", checks);
        else
            $display("FAIL: buffer manager, %0d of %0d checks failed", errors, checks);
        $finish;
    end

    task pulse_block_start_spurious;
        begin @(negedge clk) ev_block_start = 1; @(negedge clk) ev_block_start = 0; end
    endtask

    initial begin
        #20000000;
        $display("FAIL: time-out");
        $finish;
    end

endmodule
