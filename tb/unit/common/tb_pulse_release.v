// Pulse synchronizer events at the reset release

`timescale 1ns / 1ps

module tb_pulse_release;

    // clk_trk at 90 MHz, clk_sram at 150 MHz and a sensor clock at 80 MHz
    reg clk_trk = 1'b0, clk_sram = 1'b0, pclk = 1'b0;
    always #5.5556 clk_trk = ~clk_trk;
    always #3.3333 clk_sram = ~clk_sram;
    always #6.25 pclk = ~pclk;

    reg reset_n = 1'b0;

    // system resets, then the channel's synchronizers and copies as in rtl/channel.v
    wire sram_rst_n, trk_rst_n, pclk_rst_n, pclk_b_rst_n;

    reset_ctrl reset_ctrl (
        .reset_n(reset_n), .pll_locked(1'b1), .clk_sram(clk_sram), .clk_trk(clk_trk),
        .pclk_a(pclk), .pclk_b(pclk), .pclk_a_reset_request(1'b0), .pclk_b_reset_request(1'b0),
        .sram_rst_n(sram_rst_n), .trk_rst_n(trk_rst_n), .pclk_a_rst_n(pclk_rst_n), .pclk_b_rst_n(pclk_b_rst_n)
    );

    wire       sram_channel_rst_n, trk_channel_rst_n;
    wire [3:0] sram_block_rst_n;
    wire [9:0] trk_block_rst_n;

    reset_sync sram_channel_reset (.clk(clk_sram), .arst_n(sram_rst_n), .rst_n(sram_channel_rst_n));
    reset_sync trk_channel_reset  (.clk(clk_trk),  .arst_n(trk_rst_n),  .rst_n(trk_channel_rst_n));

    reset_copies #(.COPIES(4)) sram_reset_copies (
        .clk(clk_sram), .arst_n(sram_rst_n), .rst_n(sram_channel_rst_n), .rst_n_copy(sram_block_rst_n)
    );

    reset_copies #(.COPIES(10)) trk_reset_copies (
        .clk(clk_trk), .arst_n(trk_rst_n), .rst_n(trk_channel_rst_n), .rst_n_copy(trk_block_rst_n)
    );

    // the buffer manager's copy, and the source of the frame-written pulse
    wire manager_rst_n = trk_block_rst_n[7];
    wire written_rst_n = sram_block_rst_n[3];

    // one event from each source clock
    reg  frame_start = 1'b0, frame_written = 1'b0;
    wire ev_frame_start, ev_frame_written;

    pulse_sync frame_start_sync (
        .src_clk(pclk), .src_rst_n(pclk_rst_n), .src_pulse(frame_start),
        .dst_clk(clk_trk), .dst_pulse(ev_frame_start)
    );

    pulse_sync frame_written_sync (
        .src_clk(clk_sram), .src_rst_n(written_rst_n), .src_pulse(frame_written),
        .dst_clk(clk_trk), .dst_pulse(ev_frame_written)
    );

    // the buffer manager takes the frame start
    wire [15:0] frame_count;
    wire        tag_toggle;

    buffer_manager #(.CAMERA(0)) manager (
        .clk(clk_trk), .rst_n(manager_rst_n), .clock_lost(1'b0), .pclk_reset_request(), .sram_flush(),
        .ev_frame_start(ev_frame_start), .ev_line_start(1'b0), .ev_frame_end(1'b0), .ev_frame_error(1'b0),
        .ev_cand_done(1'b0), .ev_frame_written(ev_frame_written), .ev_frame_written_error(1'b0),
        .ev_block_start(1'b0), .ev_block_end(1'b0),
        .cfg_width(11'd128), .cfg_height(10'd96), .cfg_roi(32'd0), .cfg_harris_thresh(32'd4096),
        .cfg_huber_k(16'd1024), .cfg_min_eig(16'd64), .cfg_track(32'h0020_0208), .cfg_cutoff(10'd92),
        .cfg_track_enable(1'b1),
        .tag_width(), .tag_height(), .tag_roi(), .tag_harris(), .tag_frame(), .tag_buffer(), .tag_toggle(tag_toggle),
        .batch_start(), .batch_mode(), .batch_frame(), .batch_prev_buf(), .batch_next_buf(), .batch_cand_half(),
        .batch_rec_half(), .batch_cut(), .batch_abort(), .batch_done(1'b0), .done_count(10'd0), .done_live(9'd0),
        .done_late(1'b0), .table_busy(1'b0),
        .set_width(), .set_height(), .set_huber_k(), .set_min_eig(), .set_iter_max(), .set_stop_eps(),
        .set_rt_thresh(),
        .blk_frame(), .blk_flags(), .blk_count(), .blk_live(), .blk_late_count(), .blk_half(), .blk_toggle(),
        .stat_frame_count(frame_count), .stat_late_count(), .stat_error_count(), .stat_loss_count(),
        .stat_live_count(), .event_block_sent(), .event_late(), .event_loss(), .event_frame_error()
    );

    // ------------------------------------------------------------------
    // Every event that a source takes out of reset is either delivered once
    // to a receiver out of reset, or reaches it in reset and is dropped. A
    // pulse with no event behind it, which clearing a source toggle gives,
    // must never reach a receiver out of reset.

    integer errors = 0;
    integer start_owed = 0, written_owed = 0;
    integer start_delivered = 0, written_delivered = 0;
    integer start_taken = 0, written_taken = 0;

    task fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL tb_pulse_release: %0s at %.3f ns", what, $realtime);
            if (errors > 10) $finish;
        end
    endtask

    always @(posedge pclk)
        if (frame_start && pclk_rst_n) begin
            start_owed = start_owed + 1;
            start_taken = start_taken + 1;
        end

    always @(posedge clk_sram)
        if (frame_written && written_rst_n) begin
            written_owed = written_owed + 1;
            written_taken = written_taken + 1;
        end

    always @(posedge clk_trk) begin
        if (ev_frame_start) begin
            if (manager_rst_n && start_owed == 0)
                fail("frame start delivered without an event");
            else if (start_owed > 0)
                start_owed = start_owed - 1;
            if (manager_rst_n)
                start_delivered = start_delivered + 1;
        end
        if (ev_frame_written) begin
            if (manager_rst_n && written_owed == 0)
                fail("frame written delivered without an event");
            else if (written_owed > 0)
                written_owed = written_owed - 1;
            if (manager_rst_n)
                written_delivered = written_delivered + 1;
        end
    end

    // ------------------------------------------------------------------
    // sweep

    integer phase, edge_index, toggle_state, runs, delivered_runs, dropped_runs;
    integer start_before, written_before;
    real    release_ns, start_ns, written_ns;

    // record when the manager's copy is released
    always @(posedge manager_rst_n) release_ns = $realtime;

    // Pulse a source for one cycle of its clock, on edge INDEX after the rise of RESET_N.
    task pulse_pclk(input integer index);
        begin
            repeat (index - 1) @(posedge pclk);
            #1 frame_start = 1'b1;
            @(posedge pclk);
            start_ns = $realtime;
            #1 frame_start = 1'b0;
        end
    endtask

    task pulse_sram(input integer index);
        begin
            repeat (index - 1) @(posedge clk_sram);
            #1 frame_written = 1'b1;
            @(posedge clk_sram);
            written_ns = $realtime;
            #1 frame_written = 1'b0;
        end
    endtask

    initial begin
        runs = 0;
        delivered_runs = 0;
        dropped_runs = 0;
        release_ns = 0.0;
        #100 reset_n = 1'b1;
        #200;

        // Both toggles are left at 0 or at 1 before the reset, the reset is
        // released at eight phases of clk_trk, and each source pulses on
        // every edge from the first after the release to the thirtieth.
        for (toggle_state = 0; toggle_state < 2; toggle_state = toggle_state + 1)
            for (phase = 0; phase < 8; phase = phase + 1)
                for (edge_index = 1; edge_index <= 30; edge_index = edge_index + 1) begin
                    if (toggle_state == 1 && frame_start_sync.src_toggle == 1'b0) begin
                        pulse_pclk(1);
                        pulse_sram(1);
                        #100;
                    end
                    if (toggle_state == 0 && frame_start_sync.src_toggle == 1'b1) begin
                        pulse_pclk(1);
                        pulse_sram(1);
                        #100;
                    end

                    // reset, released at the phase of the sweep
                    reset_n = 1'b0;
                    #100;
                    @(posedge clk_trk);
                    #(phase * 1.3889 + 0.5);
                    start_before   = start_delivered;
                    written_before = written_delivered;
                    reset_n = 1'b1;

                    fork
                        pulse_pclk(edge_index);
                        pulse_sram(edge_index);
                    join
                    repeat (12) @(posedge clk_trk);

                    // delivered once, or dropped as a whole by the manager
                    if (start_delivered - start_before > 1 || written_delivered - written_before > 1)
                        fail("an event delivered twice");
                    if (frame_count !== start_delivered - start_before || tag_toggle !== (start_delivered != start_before))
                        fail("the manager's frame count and tag do not follow the delivered frame start");
                    if (start_ns > release_ns && start_delivered == start_before)
                        fail("a frame start after the release was lost");
                    if (written_ns > release_ns && written_delivered == written_before)
                        fail("a frame written after the release was lost");
                    if (start_delivered > start_before) delivered_runs = delivered_runs + 1;
                    else dropped_runs = dropped_runs + 1;
                    runs = runs + 1;
                end

        $display("tb_pulse_release: %0d runs, frame start delivered in %0d and dropped in %0d, %0d and %0d events taken by the sources, %0d and %0d delivered",
                 runs, delivered_runs, dropped_runs, start_taken, written_taken, start_delivered, written_delivered);
        if (errors == 0 && delivered_runs > 0 && dropped_runs > 0)
            $display("PASS: tb_pulse_release");
        else
            $display("FAIL: tb_pulse_release, %0d errors", errors);
        $finish;
    end

endmodule
