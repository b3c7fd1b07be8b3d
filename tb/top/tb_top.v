// Tracker top-level testbench

`timescale 1ns / 1ps

module tb_top;

    // board nets
    wire osc_25m;
    reg reset_n;
    wire irq;
    wire cam_a_pclk, cam_b_pclk, cam_a_lv, cam_b_lv, cam_a_fv, cam_b_fv;
    wire [11:0] cam_a_d, cam_b_d;
    wire vid_a_clk, vid_b_clk, vid_a_lv, vid_b_lv, vid_a_fv, vid_b_fv;
    wire [11:0] vid_a_d, vid_b_d;
    wire qspi_sclk, qspi_cs_n;
    wire [3:0] qspi_io;
    wire sram_a_clk, sram_b_clk, sram_a_ce_n, sram_b_ce_n, sram_a_we_n, sram_b_we_n, sram_a_oe_n, sram_b_oe_n;
    wire [20:0] sram_a_addr, sram_b_addr;
    wire [35:0] sram_a_dq, sram_b_dq;

    reg go, checking;
    wire [31:0] position_a, position_b;
    wire stopped_a, stopped_b, finished_a, finished_b;
    wire done_a, done_b;
    wire [31:0] frames_a, frames_b, words_a, words_b, resumed_a, resumed_b;
    integer timeout_fd;
    reg record_mode;
    reg [31:0] width_port;

    reg reference_stopped;
    initial reference_stopped = 1'b0;

    oscillator #(.PERIOD_NS(40.0)) oscillator (.stop(reference_stopped), .clk(osc_25m));

    // No port shows the PLL lock, so a second PLL model on the same reference
    // follows it. The system reset is RESET_N low or the lock lost.
    wire pll_locked;
    wire system_reset_n = reset_n & pll_locked;

    EHXPLLL #(.REPORT(0)) lock_watch (
        .CLKI(osc_25m), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(pll_locked)
    );

    sensor_model #(.INDEX(0)) sensor_a (
        .go(go), .pclk(cam_a_pclk), .d(cam_a_d), .lv(cam_a_lv), .fv(cam_a_fv),
        .position(position_a), .stopped(stopped_a), .finished(finished_a)
    );

    sensor_model #(.INDEX(1)) sensor_b (
        .go(go), .pclk(cam_b_pclk), .d(cam_b_d), .lv(cam_b_lv), .fv(cam_b_fv),
        .position(position_b), .stopped(stopped_b), .finished(finished_b)
    );

    talus_top dut (
        .osc_25m(osc_25m), .reset_n(reset_n), .irq(irq),
        .cam_a_pclk(cam_a_pclk), .cam_a_d(cam_a_d), .cam_a_lv(cam_a_lv), .cam_a_fv(cam_a_fv),
        .cam_b_pclk(cam_b_pclk), .cam_b_d(cam_b_d), .cam_b_lv(cam_b_lv), .cam_b_fv(cam_b_fv),
        .vid_a_clk(vid_a_clk), .vid_a_d(vid_a_d), .vid_a_lv(vid_a_lv), .vid_a_fv(vid_a_fv),
        .vid_b_clk(vid_b_clk), .vid_b_d(vid_b_d), .vid_b_lv(vid_b_lv), .vid_b_fv(vid_b_fv),
        .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io),
        .sram_a_clk(sram_a_clk), .sram_a_addr(sram_a_addr), .sram_a_dq(sram_a_dq),
        .sram_a_ce_n(sram_a_ce_n), .sram_a_we_n(sram_a_we_n), .sram_a_oe_n(sram_a_oe_n),
        .sram_b_clk(sram_b_clk), .sram_b_addr(sram_b_addr), .sram_b_dq(sram_b_dq),
        .sram_b_ce_n(sram_b_ce_n), .sram_b_we_n(sram_b_we_n), .sram_b_oe_n(sram_b_oe_n)
    );

    // SRAM banks. The read window parameters are counted at the FPGA pins, so
    // they include the assumed board and I/O delays of the SRAM timing budget.
    // A released bus reads as the model's changing released value.
    wire [35:0] sram_a_dq_model, sram_b_dq_model, sram_a_released, sram_b_released;
    wire sram_a_driving, sram_b_driving;

    assign sram_a_dq = sram_a_driving ? sram_a_dq_model : {36{1'bz}};
    assign sram_b_dq = sram_b_driving ? sram_b_dq_model : {36{1'bz}};
    assign (weak0, weak1) sram_a_dq = sram_a_released;
    assign (weak0, weak1) sram_b_dq = sram_b_released;

    sram_model #(.NAME("A")) sram_a (
        .clk(sram_a_clk), .addr(sram_a_addr), .dq_in(sram_a_dq), .dq_out(sram_a_dq_model),
        .driving(sram_a_driving), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n), .oe_n(sram_a_oe_n),
        .reset_n(system_reset_n), .check(checking), .released(sram_a_released)
    );

    sram_model #(.NAME("B")) sram_b (
        .clk(sram_b_clk), .addr(sram_b_addr), .dq_in(sram_b_dq), .dq_out(sram_b_dq_model),
        .driving(sram_b_driving), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n), .oe_n(sram_b_oe_n),
        .reset_n(system_reset_n), .check(checking), .released(sram_b_released)
    );

    qspi_host host (.sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io));

    video_checker #(.INDEX(0)) check_a (
        .vid_clk(vid_a_clk), .vid_d(vid_a_d), .vid_lv(vid_a_lv), .vid_fv(vid_a_fv),
        .sensor_d(cam_a_d), .sensor_lv(cam_a_lv), .sensor_fv(cam_a_fv), .sensor_stopped(stopped_a),
        .reset_n(system_reset_n), .enable(checking), .width(width_port), .timeout_fd(timeout_fd),
        .record_mode(record_mode), .done(done_a), .frames_seen(frames_a), .words_seen(words_a),
        .resumed_seen(resumed_a)
    );

    video_checker #(.INDEX(1)) check_b (
        .vid_clk(vid_b_clk), .vid_d(vid_b_d), .vid_lv(vid_b_lv), .vid_fv(vid_b_fv),
        .sensor_d(cam_b_d), .sensor_lv(cam_b_lv), .sensor_fv(cam_b_fv), .sensor_stopped(stopped_b),
        .reset_n(system_reset_n), .enable(checking), .width(width_port), .timeout_fd(timeout_fd),
        .record_mode(record_mode), .done(done_b), .frames_seen(frames_b), .words_seen(words_b),
        .resumed_seen(resumed_b)
    );

`ifdef RTL_CHECKS
    // the point table's wait after an abort or a cutoff, on each channel
`define ABORT_WAIT_CHECK(INST, CH, LABEL) \
    abort_wait_check #(.NAME(LABEL)) INST ( \
        .clk(dut.CH.clk_trk), .rst_n(dut.CH.table_rst_n), \
        .state(dut.CH.point_table.state), .wait_count(dut.CH.point_table.wait_count), \
        .engines_idle(dut.CH.point_table.engines_idle), .clear_done(dut.CH.point_table.clear_done), \
        .each_engine_idle(&dut.CH.engine_idle), \
        .fetch_abort(dut.CH.patch_fetch.abort), .fetch_aborting(dut.CH.patch_fetch.aborting), \
        .fetch_in_flight(dut.CH.patch_fetch.in_flight), .fetch_busy_any(|dut.CH.patch_fetch.busy), \
        .fetch_setup_busy(dut.CH.patch_fetch.setup_busy), .fetch_map_valid(dut.CH.patch_fetch.map_valid), \
        .fetch_issue_idle(dut.CH.patch_fetch.issue_state == 3'd0), \
        .fetch_queue_level(dut.CH.patch_fetch.queue_level), .fetch_walk_active(dut.CH.patch_fetch.walk_active), \
        .fetch_s1_valid(dut.CH.patch_fetch.s1_valid), .fetch_s2_valid(dut.CH.patch_fetch.s2_valid), \
        .fetch_done_pending(dut.CH.patch_fetch.done_pending) \
    );
    `ABORT_WAIT_CHECK(abort_wait_a, channel_a, "A")
    `ABORT_WAIT_CHECK(abort_wait_b, channel_b, "B")
`undef ABORT_WAIT_CHECK

    // the settings copy of engine 0 when a batch follows a cut batch
`define SETTINGS_CUT_CHECK(INST, CH, LABEL) \
    settings_cut_check #(.NAME(LABEL)) INST ( \
        .clk(dut.CH.clk_trk), .rst_n(dut.CH.table_rst_n), \
        .batch_start(dut.CH.batch_start), .batch_cut(dut.CH.batch_cut), .batch_done(dut.CH.batch_done), \
        .settings({dut.CH.set_width, dut.CH.set_height, dut.CH.set_huber_k, dut.CH.set_iter_max, \
                   dut.CH.set_stop_eps, dut.CH.set_min_eig, dut.CH.set_rt_thresh}), \
        .engine_abort(dut.CH.engine_abort[0]), \
        .engine_copy({dut.CH.engines[0].engine.width, dut.CH.engines[0].engine.height, \
                      dut.CH.engines[0].engine.huber_k, dut.CH.engines[0].engine.iter_max, \
                      dut.CH.engines[0].engine.stop_eps}), \
        .task_taken(dut.CH.task_valid[0] && dut.CH.task_ready[0]) \
    );
    `SETTINGS_CUT_CHECK(settings_cut_a, channel_a, "A")
    `SETTINGS_CUT_CHECK(settings_cut_b, channel_b, "B")
`undef SETTINGS_CUT_CHECK
`endif

    // four-state check of the control outputs after reset
    reg four_state;
    always @(vid_a_lv or vid_a_fv or vid_b_lv or vid_b_fv or sram_a_ce_n or sram_a_we_n or sram_a_oe_n or
             sram_b_ce_n or sram_b_we_n or sram_b_oe_n or irq or four_state)
        if (four_state && (^{vid_a_lv, vid_a_fv, vid_b_lv, vid_b_fv, sram_a_ce_n, sram_a_we_n, sram_a_oe_n,
                             sram_b_ce_n, sram_b_we_n, sram_b_oe_n, irq}) === 1'bx) begin
            $display("FAIL four-state: vid_a_lv %b vid_a_fv %b vid_b_lv %b vid_b_fv %b sram_a ce %b we %b oe %b sram_b ce %b we %b oe %b irq %b at %.1f ns",
                     vid_a_lv, vid_a_fv, vid_b_lv, vid_b_fv, sram_a_ce_n, sram_a_we_n, sram_a_oe_n, sram_b_ce_n,
                     sram_b_we_n, sram_b_oe_n, irq, $realtime);
            $fatal(1);
        end

    // last read and write command on each SRAM bank
    real last_read_a, last_write_a, last_read_b, last_write_b;
    initial begin
        last_read_a = -1.0e9;
        last_write_a = -1.0e9;
        last_read_b = -1.0e9;
        last_write_b = -1.0e9;
    end

    always @(posedge sram_a_clk)
        if (sram_a_ce_n === 1'b0) begin
            if (sram_a_we_n === 1'b0) last_write_a = $realtime;
            else last_read_a = $realtime;
        end

    always @(posedge sram_b_clk)
        if (sram_b_ce_n === 1'b0) begin
            if (sram_b_we_n === 1'b0) last_write_b = $realtime;
            else last_read_b = $realtime;
        end

    // Report the bank traffic at each system reset. A case that asks for
    // traffic with +reset_reads=A, B or AB and +reset_writes fails without it.
    // With +reset_align RESET_N falls within 1 ns after the next bank A
    // command starts on the pins, before the SRAM clock edge that takes it.
    // With +reset_after_a=read or write, +reset_after_b or both, it falls
    // 0.5 ns after the first SRAM clock edge that takes those commands. It
    // rises at its scheduled time in every case.
    reg [8*8-1:0] reset_reads, reset_writes, reset_after_a, reset_after_b;
    reg           reset_align;
    real reset_rose, reset_due;
    initial begin
        reset_rose = -1.0;
        if (!$value$plusargs("reset_reads=%s", reset_reads)) reset_reads = "";
        if (!$value$plusargs("reset_writes=%s", reset_writes)) reset_writes = "";
        if (!$value$plusargs("reset_after_a=%s", reset_after_a)) reset_after_a = "";
        if (!$value$plusargs("reset_after_b=%s", reset_after_b)) reset_after_b = "";
        reset_align = $test$plusargs("reset_align");
        if (reset_after_a != "" && reset_after_a != "read" && reset_after_a != "write" ||
            reset_after_b != "" && reset_after_b != "read" && reset_after_b != "write") begin
            $display("FAIL tb: +reset_after_a and +reset_after_b take read or write");
            $fatal(1);
        end
    end

    // wait for CE_N of bank A to fall, for at most 2 us
    task wait_command_start;
        integer waited;
        reg     previous;
        begin
            waited = 0;
            previous = sram_a_ce_n;
            #1;
            while (!(previous === 1'b1 && sram_a_ce_n === 1'b0) && waited < 2000) begin
                previous = sram_a_ce_n;
                waited = waited + 1;
                #1;
            end
            if (waited >= 2000) begin
                $display("FAIL tb: no SRAM A command started within 2 us of the reset event at %.1f ns", $realtime);
                $fatal(1);
            end
        end
    endtask

    // whether a bank's pins hold the command that a +reset_after plusarg asks for
    function command_matches;
        input [8*8-1:0] kind;
        input ce_n, we_n;
        command_matches = kind == "" || (ce_n === 1'b0 && we_n === (kind == "write" ? 1'b0 : 1'b1));
    endfunction

    // wait until 0.5 ns after an SRAM clock edge that takes the asked commands, for at most 2 us
    task wait_command_edge;
        real started;
        reg  found;
        begin
            started = $realtime;
            found = 1'b0;
            while (!found && $realtime - started < 2000.0) begin
                @(posedge sram_a_clk);
                found = command_matches(reset_after_a, sram_a_ce_n, sram_a_we_n) &&
                        command_matches(reset_after_b, sram_b_ce_n, sram_b_we_n);
            end
            if (!found) begin
                $display("FAIL tb: no SRAM edge took a bank A %0s and a bank B %0s within 2 us of the reset event at %.1f ns",
                         reset_after_a == "" ? "command" : reset_after_a,
                         reset_after_b == "" ? "command" : reset_after_b, started);
                $fatal(1);
            end
            $display("tb: the SRAM clock edge at %.3f ns takes bank A %0s, bank B %0s", $realtime,
                     sram_a_ce_n ? "idle" : sram_a_we_n ? "read" : "write",
                     sram_b_ce_n ? "idle" : sram_b_we_n ? "read" : "write");
            #0.5;
        end
    endtask

    task check_traffic;
        input [8*8-1:0] banks;
        input [8*8-1:0] kind;
        input real last_a;
        input real last_b;
        begin
            if ((banks == "A" || banks == "AB") && $realtime - last_a > 1000.0) begin
                $display("FAIL tb: no SRAM %0s on bank A in the 1 us before RESET_N fell at %.1f ns", kind, $realtime);
                $fatal(1);
            end
            if ((banks == "B" || banks == "AB") && $realtime - last_b > 1000.0) begin
                $display("FAIL tb: no SRAM %0s on bank B in the 1 us before RESET_N fell at %.1f ns", kind, $realtime);
                $fatal(1);
            end
        end
    endtask

    always @(negedge system_reset_n) if (go) begin
        $display("tb: %0s, last read %.1f and %.1f ns ago, last write %.1f and %.1f ns ago on banks A and B",
                 pll_locked ? "RESET_N falls" : "PLL lock lost", $realtime - last_read_a, $realtime - last_read_b,
                 $realtime - last_write_a, $realtime - last_write_b);
        check_traffic(reset_reads, "read", last_read_a, last_read_b);
        check_traffic(reset_writes, "write", last_write_a, last_write_b);
    end

    always @(posedge system_reset_n) if (go) reset_rose = $realtime;

    // No SRAM command and no forwarded LV or FV while RESET_N is low or the
    // lock is lost. The SRAM check starts at the first clock edge after the
    // fall, because the reset presets the control pins asynchronously and
    // nothing here models the routed delay of that path.
    real reset_fell = 0.0;

    always @(negedge system_reset_n) reset_fell = $realtime;

    always @(posedge sram_a_clk) if (go && system_reset_n === 1'b0 && $realtime > reset_fell && sram_a_ce_n !== 1'b1) begin
        $display("FAIL tb: SRAM A command during the system reset at %.1f ns", $realtime);
        $fatal(1);
    end

    always @(posedge sram_b_clk) if (go && system_reset_n === 1'b0 && $realtime > reset_fell && sram_b_ce_n !== 1'b1) begin
        $display("FAIL tb: SRAM B command during the system reset at %.1f ns", $realtime);
        $fatal(1);
    end

    always @(posedge vid_a_clk) if (go && system_reset_n === 1'b0 && (vid_a_lv !== 1'b0 || vid_a_fv !== 1'b0)) begin
        $display("FAIL tb: video A LV %b FV %b during the system reset at %.1f ns", vid_a_lv, vid_a_fv, $realtime);
        $fatal(1);
    end

    always @(posedge vid_b_clk) if (go && system_reset_n === 1'b0 && (vid_b_lv !== 1'b0 || vid_b_fv !== 1'b0)) begin
        $display("FAIL tb: video B LV %b FV %b during the system reset at %.1f ns", vid_b_lv, vid_b_fv, $realtime);
        $fatal(1);
    end

    // report a frame that starts soon after a reset
    always @(posedge cam_a_fv) if (reset_rose > 0.0 && $realtime - reset_rose < 5000.0)
        $display("tb: camera A FV rises %.1f ns after the system reset ended", $realtime - reset_rose);
    always @(posedge cam_b_fv) if (reset_rose > 0.0 && $realtime - reset_rose < 5000.0)
        $display("tb: camera B FV rises %.1f ns after the system reset ended", $realtime - reset_rose);

    // The resumed header must follow a clock return within two frame periods
    // of that sensor, or +resume_frames=N periods.
    real frame_a_ns, frame_b_ns, resume_frames;
    initial if (!$value$plusargs("resume_frames=%f", resume_frames)) resume_frames = 2.0;

    task automatic check_resume;
        input integer index;
        input real frame_ns;
        real returned, deadline;
        integer seen;
        begin
            returned = $realtime;
            deadline = returned + resume_frames * frame_ns;
            seen = index ? resumed_b : resumed_a;
            while ((index ? resumed_b : resumed_a) == seen && $realtime < deadline) #1000;
            if ((index ? resumed_b : resumed_a) == seen) begin
                $display("FAIL tb: camera %0s sent no resumed header within %.1f frames (%.1f us) of its clock return at %.1f ns",
                         index ? "B" : "A", resume_frames, resume_frames * frame_ns / 1000.0, returned);
                $fatal(1);
            end
            $display("tb: camera %0s resumed header %.1f us after the clock returned, limit %.1f us", index ? "B" : "A",
                     ((index ? check_b.resumed_time : check_a.resumed_time) - returned) / 1000.0,
                     resume_frames * frame_ns / 1000.0);
        end
    endtask

    always @(negedge stopped_a) if (go === 1'b1) check_resume(0, frame_a_ns);
    always @(negedge stopped_b) if (go === 1'b1) check_resume(1, frame_b_ns);

    // event list
    localparam MAX_EVENTS = 1024;
    integer ev_count, ev_cam [0:MAX_EVENTS-1], ev_frame [0:MAX_EVENTS-1], ev_line [0:MAX_EVENTS-1];
    integer ev_op [0:MAX_EVENTS-1];
    reg [31:0] ev_a [0:MAX_EVENTS-1], ev_b [0:MAX_EVENTS-1];

    reg [8*512-1:0] dir, timeout_path;
    reg [8*64-1:0] key;
    integer fd, code, value, k, reads, writes, resets, unlocks, errors;
    integer cam, frame_field, line_field, op;
    reg [63:0] a_field, b_field;
    reg [31:0] got;
    integer width, height, hblank, vblank, fvlv, frames0, frames1, period0_ps, period1_ps;
    real time_limit_us, frame_ns, settle_ns;

    // Frames that rise inside a release window after a clock return may or
    // may not be forwarded. The recording run writes the outcome of each, and
    // the compared run fails on one that differs from the model's.
    localparam MAX_RELEASES = 256;
    integer release_count, release_seen, outcome_fd;
    integer release_cam [0:MAX_RELEASES-1], release_frame [0:MAX_RELEASES-1], release_outcome [0:MAX_RELEASES-1];
    reg outcome_mode;
    reg [8*512-1:0] outcome_path;

    task automatic watch_release;
        input integer index;
        integer n, forwarded;
        real rose, returned;
        begin
            for (n = 0; n < release_count; n = n + 1)
                if (release_cam[n] == index) begin
                    if (index == 0) wait (position_a >= release_frame[n] * 4096);
                    else wait (position_b >= release_frame[n] * 4096);
                    rose = $realtime;
                    returned = index ? sensor_b.return_time : sensor_a.return_time;
                    if ((index ? position_b : position_a) != release_frame[n] * 4096) begin
                        $display("FAIL tb: camera %0s frame %0d has no FV rising edge of its own", index ? "B" : "A",
                                 release_frame[n]);
                        $fatal(1);
                    end

                    // sample the port two cycles after the forwarding latency
                    if (index == 0) begin
                        repeat (8) @(posedge cam_a_pclk);
                        @(negedge cam_a_pclk);
                    end else begin
                        repeat (8) @(posedge cam_b_pclk);
                        @(negedge cam_b_pclk);
                    end
                    forwarded = (index ? vid_b_fv : vid_a_fv) === 1'b1;
                    $display("tb: camera %0s frame %0d rose %.1f ns after its clock returned and was %0s", index ? "B" : "A",
                             release_frame[n], rose - returned, forwarded ? "forwarded" : "not forwarded");
                    if (outcome_mode) begin
                        $fdisplay(outcome_fd, "%0d %0d %0d", index, release_frame[n], forwarded);
                    end else if (forwarded != release_outcome[n]) begin
                        $display("FAIL tb: camera %0s frame %0d was %0s, the model has it %0s", index ? "B" : "A",
                                 release_frame[n], forwarded ? "forwarded" : "not forwarded",
                                 release_outcome[n] == 1 ? "forwarded" :
                                 release_outcome[n] == 0 ? "not forwarded" : "unknown");
                        $fatal(1);
                    end
                    release_seen = release_seen + 1;
                end
        end
    endtask

    initial begin
        wait (go === 1'b1);
        watch_release(0);
    end

    initial begin
        wait (go === 1'b1);
        watch_release(1);
    end

    // The pyramid of every complete frame is compared word for word in its
    // SRAM buffer at the time the model gives, before the buffer is reused.
    integer pyramid_frames [0:1], pyramid_words [0:1], camera_index;
    reg pyramid_finished [0:1];

    task automatic check_pyramids;
        input integer index;
        integer file, code, number, buffer, sensor_frame, words, n, level, base, pitch, row, column;
        reg [63:0] check_ps;
        reg [23:0] address;
        reg [35:0] expected, stored;
        reg [20:0] offset;
        begin
            file = $fopen(index ? {dir, "/pyramid1.txt"} : {dir, "/pyramid0.txt"}, "r");
            if (file == 0) begin
                $display("FAIL pyramid %0s: cannot open pyramid%0d.txt", index ? "B" : "A", index);
                $fatal(1);
            end
            code = $fscanf(file, "%d %d %d %d %d\n", number, buffer, sensor_frame, check_ps, words);
            while (code == 5) begin
                if ($realtime < check_ps / 1000.0) #(check_ps / 1000.0 - $realtime);
                for (n = 0; n < words; n = n + 1) begin
                    code = $fscanf(file, "%h %h\n", address, expected);
                    if (code != 2) begin
                        $display("FAIL pyramid %0s: unparsed word %0d of frame %0d in pyramid%0d.txt", index ? "B" : "A",
                                 n, number, index);
                        $fatal(1);
                    end
                    stored = index ? sram_b.memory[address[20:0]] : sram_a.memory[address[20:0]];
                    if (stored !== expected) begin
                        offset = address[20:0] - {buffer[1:0], 19'd0};
                        // locate the word in the buffer's level layout
                        if (offset >= 21'd427200) begin
                            level = 2; base = 427200; pitch = 107;
                        end else if (offset >= 21'd341600) begin
                            level = 1; base = 341600; pitch = 214;
                        end else begin
                            level = 0; base = 0; pitch = 427;
                        end
                        row = (offset - base) / pitch;
                        column = (offset - base) % pitch;
                        $display("FAIL pyramid %0s: frame %0d (sensor frame %0d) in buffer %0d, level %0d row %0d word %0d at %h holds %h, expected %h, %.1f ns",
                                 index ? "B" : "A", number, sensor_frame, buffer, level, row, column, address, stored,
                                 expected, $realtime);
                        $fatal(1);
                    end
                end
                pyramid_frames[index] = pyramid_frames[index] + 1;
                pyramid_words[index] = pyramid_words[index] + words;
                $display("pyramid %0s: frame %0d (sensor frame %0d) in buffer %0d matches, %0d words, %.1f ns",
                         index ? "B" : "A", number, sensor_frame, buffer, words, $realtime);
                code = $fscanf(file, "%d %d %d %d %d\n", number, buffer, sensor_frame, check_ps, words);
            end
            if (code != -1 && !$feof(file)) begin
                $display("FAIL pyramid %0s: unparsed frame line after %0d frames of pyramid%0d.txt", index ? "B" : "A",
                         pyramid_frames[index], index);
                $fatal(1);
            end
            $fclose(file);
            pyramid_finished[index] = 1'b1;
        end
    endtask

    initial begin
        pyramid_frames[0] = 0;
        pyramid_frames[1] = 0;
        pyramid_words[0] = 0;
        pyramid_words[1] = 0;
        pyramid_finished[0] = 1'b0;
        pyramid_finished[1] = 1'b0;
        wait (go === 1'b1);
        fork
            check_pyramids(0);
            check_pyramids(1);
        join
    end

    // IRQ_ENABLE as written by the events, for the irq pin check
    reg [7:0] irq_enable;
    initial irq_enable = 8'd0;

    function status_register;
        input [15:0] address;
        status_register = address == 16'h0001 || address == 16'h0003 ||
                          ((address[15:8] == 8'h01 || address[15:8] == 8'h02) && address[7:0] >= 8'h10 &&
                           address[7:0] <= 8'h14);
    endfunction

    // With +qspi_cuts every host access follows a transfer that CS_N cuts
    // short, 2 ns after CS_N rose, so the QSPI front end is reset alone in
    // mid-traffic. Cut writes of SCRATCH and cut reads of ID alternate, and
    // their clock counts step through every length that changes nothing.
    integer qspi_cuts, cut_writes, cut_reads;
    reg [31:0] cut_value;
    initial begin
        if (!$value$plusargs("qspi_cuts=%d", qspi_cuts)) qspi_cuts = 0;
        cut_writes = 0;
        cut_reads = 0;
    end

    task cut_transfer;
        begin
            host.deselect = 2.0;
            if (cut_writes <= cut_reads) begin
                host.write_cut(16'h0005, 32'hC0DE_0000 | cut_writes, 1 + cut_writes % 13);
                cut_writes = cut_writes + 1;
            end else begin
                host.read_cut(16'h0000, 1 + cut_reads % 21, cut_value);
                cut_reads = cut_reads + 1;
            end
            host.deselect = 50.0;
        end
    endtask

    task apply_event;
        input integer n;
        begin
            if (qspi_cuts != 0 && (ev_op[n] == 0 || ev_op[n] == 5)) cut_transfer;
            case (ev_op[n])
                0: begin
                    host.write_reg(ev_a[n][15:0], ev_b[n]);
                    writes = writes + 1;
                    if (ev_a[n][15:0] == 16'h0004) irq_enable = ev_b[n][7:0];
                end
                5: begin
                    host.read_reg(ev_a[n][15:0], got);
                    reads = reads + 1;
                    // The recording run cannot know the late blocks yet, so status and counter reads only print.
                    if (got !== ev_b[n] && (record_mode || outcome_mode) && status_register(ev_a[n][15:0])) begin
                        $display("tb: read of %h returned %h, the model without the recorded slots or outcomes has %h",
                                 ev_a[n][15:0], got, ev_b[n]);
                    end else if (got !== ev_b[n]) begin
                        $display("FAIL qspi: read of %h returned %h, expected %h (event %0d: cam %0d frame %0d line %0d) at %.1f ns",
                                 ev_a[n][15:0], got, ev_b[n], n, ev_cam[n], ev_frame[n], ev_line[n], $realtime);
                        $fatal(1);
                    end else if (status_register(ev_a[n][15:0])) begin
                        $display("tb: read of %h returned %h at %.1f ns", ev_a[n][15:0], got, $realtime);
                    end

                    // check the pin against the status just read
                    if (ev_a[n][15:0] == 16'h0003 && got === ev_b[n] && irq !== |(got[7:0] & irq_enable)) begin
                        $display("FAIL tb: irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h at %.1f ns", irq, got[7:0],
                                 irq_enable, $realtime);
                        $fatal(1);
                    end
                end
                4: begin
                    $display("tb: RESET_N low for %0d ns at %.1f ns", ev_a[n], $realtime);
                    reset_due = $realtime + ev_a[n];
                    if (reset_align) begin
                        wait_command_start;
                        $display("tb: RESET_N aligned within 1 ns after a bank A command started, at %.1f ns", $realtime);
                    end else if (reset_after_a != "" || reset_after_b != "") begin
                        wait_command_edge;
                        $display("tb: RESET_N aligned 0.5 ns after that edge, at %.3f ns", $realtime);
                    end
                    reset_n = 1'b0;
                    #(reset_due - $realtime);
                    reset_n = 1'b1;
                    irq_enable = 8'd0;
                    resets = resets + 1;
                end
                7: begin
                    $display("tb: reference clock stopped for %0d ns at %.1f ns", ev_a[n], $realtime);
                    reset_due = $realtime + ev_b[n];
                    reference_stopped = 1'b1;
                    #(ev_a[n]);
                    reference_stopped = 1'b0;
                    wait (pll_locked === 1'b1);
                    $display("tb: PLL locked again at %.1f ns, %.1f ns after the reference returned", $realtime,
                             $realtime - (reset_due - ev_b[n] + ev_a[n]));
                    if ($realtime > reset_due + 1.0) begin
                        $display("FAIL tb: the PLL locked %.1f ns later than the model assumes", $realtime - reset_due);
                        $fatal(1);
                    end
                    irq_enable = 8'd0;
                    unlocks = unlocks + 1;
                end
                default: ;
            endcase
        end
    endtask

    initial begin
        reset_n = 1'b1;
        go = 1'b0;
        checking = 1'b0;
        four_state = 1'b0;
        record_mode = 1'b0;
        outcome_mode = 1'b0;
        release_count = 0;
        release_seen = 0;
        timeout_fd = 0;
        reads = 0;
        writes = 0;
        resets = 0;
        unlocks = 0;
        width = 0;
        height = 0;
        hblank = 0;
        vblank = 0;
        fvlv = 0;
        frames0 = 0;
        frames1 = 0;
        period0_ps = 0;
        period1_ps = 0;
        if (!$value$plusargs("vectors=%s", dir)) begin
            $display("FAIL tb: no +vectors=DIR");
            $fatal(1);
        end
        if ($value$plusargs("record_timeouts=%s", timeout_path)) begin
            timeout_fd = $fopen(timeout_path, "w");
            if (timeout_fd == 0) begin
                $display("FAIL tb: cannot write %0s", timeout_path);
                $fatal(1);
            end
            record_mode = 1'b1;
            $display("tb: embedded blocks are decoded, not compared, and timed-out records go to %0s", timeout_path);
        end

        // configuration
        fd = $fopen({dir, "/config.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL tb: cannot open %0s/config.txt", dir);
            $fatal(1);
        end
        while (!$feof(fd)) begin
            code = $fscanf(fd, "%s %d\n", key, value);
            if (code == 2) begin
                if (key == "width") width = value;
                else if (key == "height") height = value;
                else if (key == "hblank") hblank = value;
                else if (key == "vblank") vblank = value;
                else if (key == "fvlv") fvlv = value;
                else if (key == "frames0") frames0 = value;
                else if (key == "frames1") frames1 = value;
                else if (key == "period0_ps") period0_ps = value;
                else if (key == "period1_ps") period1_ps = value;
            end
        end
        $fclose(fd);
        width_port = width;
        frame_a_ns = 1.0 * (height + vblank) * (width + hblank) * period0_ps / 1000.0;
        frame_b_ns = 1.0 * (height + vblank) * (width + hblank) * period1_ps / 1000.0;
        // real arithmetic from the start, because the full-size product overflows 32 bits
        frame_ns = 1.0 * (height + vblank) * (width + hblank) * (period0_ps > period1_ps ? period0_ps : period1_ps) / 1000.0;
        if (!$value$plusargs("time_limit_us=%f", time_limit_us)) time_limit_us = 200000.0;

        // events
        fd = $fopen({dir, "/events.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL tb: cannot open %0s/events.txt", dir);
            $fatal(1);
        end
        ev_count = 0;
        while (!$feof(fd)) begin
            code = $fscanf(fd, "%d %d %d %d %d %d\n", cam, frame_field, line_field, op, a_field, b_field);
            if (code == 6) begin
                if (ev_count >= MAX_EVENTS) begin
                    $display("FAIL tb: more than %0d events", MAX_EVENTS);
                    $fatal(1);
                end
                ev_cam[ev_count] = cam;
                ev_frame[ev_count] = frame_field;
                ev_line[ev_count] = line_field;
                ev_op[ev_count] = op;
                ev_a[ev_count] = a_field[31:0];
                ev_b[ev_count] = b_field[31:0];
                ev_count = ev_count + 1;
            end else if (code != -1) begin
                $display("FAIL tb: unparsed line %0d in events.txt", ev_count + 1);
                $fatal(1);
            end
        end
        $fclose(fd);
        // frames near a release, and where their outcomes go in the recording run
        fd = $fopen({dir, "/release.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL tb: cannot open %0s/release.txt", dir);
            $fatal(1);
        end
        while (!$feof(fd)) begin
            code = $fscanf(fd, "%d %d %d\n", cam, frame_field, op);
            if (code == 3) begin
                if (release_count >= MAX_RELEASES) begin
                    $display("FAIL tb: more than %0d frames in release windows", MAX_RELEASES);
                    $fatal(1);
                end
                release_cam[release_count] = cam;
                release_frame[release_count] = frame_field;
                release_outcome[release_count] = op;
                if (op < 0) outcome_mode = 1'b1;
                release_count = release_count + 1;
            end else if (code != -1) begin
                $display("FAIL tb: unparsed line %0d in release.txt", release_count + 1);
                $fatal(1);
            end
        end
        $fclose(fd);
        if (outcome_mode) begin
            if (!$value$plusargs("record_outcomes=%s", outcome_path)) begin
                $display("FAIL tb: release.txt has frames without an outcome and no +record_outcomes=FILE is given");
                $fatal(1);
            end
            outcome_fd = $fopen(outcome_path, "w");
            if (outcome_fd == 0) begin
                $display("FAIL tb: cannot write %0s", outcome_path);
                $fatal(1);
            end
            $display("tb: the outcomes of %0d frames in release windows go to %0s", release_count, outcome_path);
        end

        $display("tb: %0s, %0dx%0d, %0d and %0d frames, %0d events, limit %.0f us", dir, width, height, frames0,
                 frames1, ev_count, time_limit_us);

        // power-up reset, released while the PLL is still locking
        #1 reset_n = 1'b0;
        #2000 reset_n = 1'b1;
        #1000 checking = 1'b1;
        #7000 four_state = 1'b1;
        $display("tb: reset done, host events before the first frame start at %.1f ns", $realtime);

        for (k = 0; k < ev_count; k = k + 1)
            if (ev_frame[k] < 0) apply_event(k);
        go = 1'b1;

        for (k = 0; k < ev_count; k = k + 1)
            if (ev_frame[k] >= 0 && (ev_op[k] == 0 || ev_op[k] == 4 || ev_op[k] == 5 || ev_op[k] == 7)) begin
                if (ev_cam[k] == 0) wait (position_a >= ev_frame[k] * 4096 + ev_line[k] + 1);
                else wait (position_b >= ev_frame[k] * 4096 + ev_line[k] + 1);
                if (ev_cam[k] == 0 ? finished_a : finished_b) begin
                    $display("FAIL tb: event %0d (cam %0d frame %0d line %0d op %0d) never fired", k, ev_cam[k],
                             ev_frame[k], ev_line[k], ev_op[k]);
                    $fatal(1);
                end
                apply_event(k);
            end
        $display("tb: all %0d events applied (%0d writes, %0d reads, %0d resets, %0d lock losses) at %.1f ns", ev_count,
                 writes, reads, resets, unlocks, $realtime);
        if (qspi_cuts != 0) begin
            if (cut_writes + cut_reads == 0) begin
                $display("FAIL tb: +qspi_cuts is set but no host access was cut");
                $fatal(1);
            end
            $display("tb: %0d writes and %0d reads cut by CS_N, each followed 2 ns later by an access", cut_writes,
                     cut_reads);
        end
    end

    // end of test and time-outs
    initial begin
        wait (go === 1'b1);
        wait (finished_a === 1'b1 && finished_b === 1'b1);
        $display("tb: both sensors finished at %.1f ns", $realtime);
        #(2.0 * frame_ns);
        if (!(done_a && done_b)) begin
            $display("FAIL tb: time-out, video 0 at frame %0d (%0s), video 1 at frame %0d (%0s)", frames_a,
                     done_a ? "done" : "waiting", frames_b, done_b ? "done" : "waiting");
            $fatal(1);
        end
        if (timeout_fd != 0) $fclose(timeout_fd);
        if (outcome_mode) $fclose(outcome_fd);
        if (release_seen != release_count) begin
            $display("FAIL tb: %0d of %0d frames in release windows were seen", release_seen, release_count);
            $fatal(1);
        end
        for (camera_index = 0; camera_index < 2; camera_index = camera_index + 1) begin
            if (!pyramid_finished[camera_index]) begin
                $display("FAIL pyramid %0s: the run ended before the check of the frame after %0d frames",
                         camera_index ? "B" : "A", pyramid_frames[camera_index]);
                $fatal(1);
            end
            $display("pyramid %0s: %0d frames and %0d words compared", camera_index ? "B" : "A",
                     pyramid_frames[camera_index], pyramid_words[camera_index]);
        end
`ifdef RTL_CHECKS
        abort_wait_a.report;
        abort_wait_b.report;
        settings_cut_a.report;
        settings_cut_b.report;
`endif
        $display("PASS tb_top: %0d and %0d frames, %0d and %0d words, %0d writes, %0d reads, %0d resets, %0d lock losses%0s",
                 frames_a, frames_b, words_a, words_b, writes, reads, resets, unlocks,
                 record_mode ? ", embedded blocks not compared" : outcome_mode ? ", outcomes recorded" : "");
        $finish;
    end

    initial begin
        wait (time_limit_us > 0.0);
        #(time_limit_us * 1000.0);
        $display("FAIL tb: time limit of %.0f us reached, video 0 at frame %0d, video 1 at frame %0d", time_limit_us,
                 frames_a, frames_b);
        $fatal(1);
    end

    // progress
    always @(posedge go) $display("tb: sensors may start at %.1f ns", $realtime);

endmodule
