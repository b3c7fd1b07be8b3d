// Sign-off testbench wrapper

`timescale 1ns / 1ps

module tb_signoff;

    tb_top tb_top ();

    // Force one control output to an unknown value. Verilator has two states,
    // so the plant exists only under Icarus.
`ifndef VERILATOR
    reg [8*32-1:0] plant;
    real plant_at_us;

    initial
        if ($value$plusargs("plant_x=%s", plant)) begin
            if (!$value$plusargs("plant_at_us=%f", plant_at_us))
                plant_at_us = 20.0;
            #(plant_at_us * 1000.0);
            $display("tb: forcing %0s to an unknown value at %.1f ns", plant, $realtime);
            case (plant)
                "irq":         force tb_top.irq = 1'bx;
                "vid_a_lv":    force tb_top.vid_a_lv = 1'bx;
                "vid_b_fv":    force tb_top.vid_b_fv = 1'bx;
                "sram_a_we_n": force tb_top.sram_a_we_n = 1'bx;
                "sram_b_oe_n": force tb_top.sram_b_oe_n = 1'bz;
                default: begin
                    $display("FAIL plant: no output %0s", plant);
                    $fatal(1);
                end
            endcase
        end
`endif

    // report batch times and SRAM traffic when asked
    reg rates;

    initial rates = $test$plusargs("rates");

    rate_monitor #(.CAMERA(0)) monitor_a (
        .enable      (rates),
        .clk_trk     (tb_top.dut.clk_trk),
        .clk_sram    (tb_top.dut.clk_sram),
        .fv          (tb_top.cam_a_fv),
        .batch_start (tb_top.dut.channel_a.batch_start),
        .batch_frame (tb_top.dut.channel_a.batch_frame),
        .batch_mode  (tb_top.dut.channel_a.batch_mode),
        .batch_cut   (tb_top.dut.channel_a.batch_cut),
        .batch_done  (tb_top.dut.channel_a.batch_done),
        .done_count  (tb_top.dut.channel_a.done_count),
        .done_live   (tb_top.dut.channel_a.done_live),
        .done_late   (tb_top.dut.channel_a.done_late),
        .ce_n        (tb_top.sram_a_ce_n),
        .we_n        (tb_top.sram_a_we_n)
    );

    rate_monitor #(.CAMERA(1)) monitor_b (
        .enable      (rates),
        .clk_trk     (tb_top.dut.clk_trk),
        .clk_sram    (tb_top.dut.clk_sram),
        .fv          (tb_top.cam_b_fv),
        .batch_start (tb_top.dut.channel_b.batch_start),
        .batch_frame (tb_top.dut.channel_b.batch_frame),
        .batch_mode  (tb_top.dut.channel_b.batch_mode),
        .batch_cut   (tb_top.dut.channel_b.batch_cut),
        .batch_done  (tb_top.dut.channel_b.batch_done),
        .done_count  (tb_top.dut.channel_b.done_count),
        .done_live   (tb_top.dut.channel_b.done_live),
        .done_late   (tb_top.dut.channel_b.done_late),
        .ce_n        (tb_top.sram_b_ce_n),
        .we_n        (tb_top.sram_b_we_n)
    );

endmodule

module rate_monitor #(
    parameter CAMERA = 0
) (
    input wire        enable,
    input wire        clk_trk,
    input wire        clk_sram,
    input wire        fv,
    input wire        batch_start,
    input wire [11:0] batch_frame,
    input wire [1:0]  batch_mode,
    input wire        batch_cut,
    input wire        batch_done,
    input wire [9:0]  done_count,
    input wire [8:0]  done_live,
    input wire        done_late,
    input wire        ce_n,
    input wire        we_n
);

    real    frame_start_ns, frame_period_ns, batch_start_ns;
    integer reads, writes, batch_reads, batch_writes, frames;
    reg     running, cut_seen;
    reg [11:0] frame_number;
    reg [1:0]  mode;

    initial begin
        frame_start_ns = -1.0;
        frame_period_ns = 0.0;
        reads = 0;
        writes = 0;
        batch_reads = 0;
        batch_writes = 0;
        frames = 0;
        running = 1'b0;
        cut_seen = 1'b0;
    end

    // count SRAM commands
    always @(posedge clk_sram)
        if (enable && ce_n === 1'b0) begin
            if (we_n === 1'b0) begin
                writes = writes + 1;
                if (running)
                    batch_writes = batch_writes + 1;
            end else begin
                reads = reads + 1;
                if (running)
                    batch_reads = batch_reads + 1;
            end
        end

    // report SRAM words per frame period
    always @(posedge fv)
        if (enable) begin
            if (frame_start_ns >= 0.0) begin
                frame_period_ns = $realtime - frame_start_ns;
                $display("rates: camera %0d frame %0d, period %.1f us, SRAM %0d reads and %0d writes, %.1f M words/s",
                         CAMERA, frames, frame_period_ns / 1000.0, reads, writes,
                         (reads + writes) * 1000.0 / frame_period_ns);
            end
            if (running)
                $display("rates: camera %0d batch of frame %0d still running after %.1f us, %0d patch reads",
                         CAMERA, frame_number, ($realtime - batch_start_ns) / 1000.0, batch_reads);
            frames = frames + 1;
            frame_start_ns = $realtime;
            reads = 0;
            writes = 0;
        end

    // time each batch
    always @(posedge clk_trk)
        if (enable) begin
            if (batch_start) begin
                running = 1'b1;
                cut_seen = 1'b0;
                batch_reads = 0;
                batch_writes = 0;
                batch_start_ns = $realtime;
                frame_number = batch_frame;
                mode = batch_mode;
            end
            if (running && batch_cut && !cut_seen) begin
                cut_seen = 1'b1;
            end
            if (running && batch_done) begin
                running = 1'b0;
                $display("rates: camera %0d batch of frame %0d, mode %0d, %0d records, %0d live, %.1f us of a %.1f us frame period (%.1f%%), %0d patch reads at %.1f M words/s, %0d writes, started at %.1f us%0s%0s",
                         CAMERA, frame_number, mode, done_count, done_live, ($realtime - batch_start_ns) / 1000.0,
                         frame_period_ns / 1000.0,
                         frame_period_ns > 0.0 ? 100.0 * ($realtime - batch_start_ns) / frame_period_ns : 0.0,
                         batch_reads, batch_reads * 1000.0 / ($realtime - batch_start_ns), batch_writes,
                         batch_start_ns / 1000.0, done_late ? ", late" : "", cut_seen ? ", cut" : "");
            end
        end

endmodule
