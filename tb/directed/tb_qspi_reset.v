// QSPI access around resets

`timescale 1ns / 1ps

module tb_qspi_reset;

    localparam [15:0] ID = 16'h0000, STATUS = 16'h0001, IRQ_STATUS = 16'h0003, IRQ_ENABLE = 16'h0004;
    localparam [15:0] SCRATCH = 16'h0005, A_WIDTH = 16'h0100, A_FRAME_COUNT = 16'h0110, B_CUTOFF = 16'h0207;
    localparam [31:0] ID_VALUE = 32'h7A1C_0002, NOT_READY = 32'hFFFF_FFFF;
    localparam real HALF_NS = 10.0;

    // board nets
    wire osc_25m;
    reg reset_n;
    wire irq;
    reg cam_a_pclk, cam_b_pclk;
    wire vid_a_clk, vid_b_clk, vid_a_lv, vid_b_lv, vid_a_fv, vid_b_fv;
    wire [11:0] vid_a_d, vid_b_d;
    wire qspi_sclk, qspi_cs_n;
    wire [3:0] qspi_io;
    wire sram_a_clk, sram_b_clk, sram_a_ce_n, sram_b_ce_n, sram_a_we_n, sram_b_we_n, sram_a_oe_n, sram_b_oe_n;
    wire [20:0] sram_a_addr, sram_b_addr;
    wire [35:0] sram_a_dq, sram_b_dq;

    oscillator #(.PERIOD_NS(40.0)) oscillator (.clk(osc_25m));

    // Both sensors run their clocks but send no frame.
    initial begin
        cam_a_pclk = 1'b0;
        forever #6.25 cam_a_pclk = ~cam_a_pclk;
    end

    initial begin
        cam_b_pclk = 1'b0;
        forever #6.23 cam_b_pclk = ~cam_b_pclk;
    end

    talus_top dut (
        .osc_25m(osc_25m), .reset_n(reset_n), .irq(irq),
        .cam_a_pclk(cam_a_pclk), .cam_a_d(12'd0), .cam_a_lv(1'b0), .cam_a_fv(1'b0),
        .cam_b_pclk(cam_b_pclk), .cam_b_d(12'd0), .cam_b_lv(1'b0), .cam_b_fv(1'b0),
        .vid_a_clk(vid_a_clk), .vid_a_d(vid_a_d), .vid_a_lv(vid_a_lv), .vid_a_fv(vid_a_fv),
        .vid_b_clk(vid_b_clk), .vid_b_d(vid_b_d), .vid_b_lv(vid_b_lv), .vid_b_fv(vid_b_fv),
        .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io),
        .sram_a_clk(sram_a_clk), .sram_a_addr(sram_a_addr), .sram_a_dq(sram_a_dq),
        .sram_a_ce_n(sram_a_ce_n), .sram_a_we_n(sram_a_we_n), .sram_a_oe_n(sram_a_oe_n),
        .sram_b_clk(sram_b_clk), .sram_b_addr(sram_b_addr), .sram_b_dq(sram_b_dq),
        .sram_b_ce_n(sram_b_ce_n), .sram_b_we_n(sram_b_we_n), .sram_b_oe_n(sram_b_oe_n)
    );

    wire [35:0] sram_a_dq_model, sram_b_dq_model;
    wire sram_a_driving, sram_b_driving;

    assign sram_a_dq = sram_a_driving ? sram_a_dq_model : {36{1'bz}};
    assign sram_b_dq = sram_b_driving ? sram_b_dq_model : {36{1'bz}};

    sram_model #(.NAME("A")) sram_a (
        .clk(sram_a_clk), .addr(sram_a_addr), .dq_in(sram_a_dq), .dq_out(sram_a_dq_model),
        .driving(sram_a_driving), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n), .oe_n(sram_a_oe_n), .check(1'b1)
    );

    sram_model #(.NAME("B")) sram_b (
        .clk(sram_b_clk), .addr(sram_b_addr), .dq_in(sram_b_dq), .dq_out(sram_b_dq_model),
        .driving(sram_b_driving), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n), .oe_n(sram_b_oe_n), .check(1'b1)
    );

    qspi_host #(.HALF_NS(HALF_NS)) host (.sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io));

    integer passed, failed, whole, dropped, answered, not_ready;
    integer k, clocks, step;
    real offset, gap;
    reg [31:0] value, previous, pattern;

    task check;
        input [31:0] got;
        input [31:0] want;
        input [8*64-1:0] what;
        begin
            if (got === want) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL qspi_reset: %0s: got %h, expected %h at %.1f ns", what, got, want, $realtime);
            end
        end
    endtask

    task check_either;
        input [31:0] got;
        input [31:0] first;
        input [31:0] second;
        input [8*64-1:0] what;
        begin
            if (got === first || got === second) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL qspi_reset: %0s: got %h, expected %h or %h at %.1f ns", what, got, first, second,
                         $realtime);
            end
        end
    endtask

    // Pulse RESET_N and start an access so that its first SCLK rising edge
    // comes the given offset after RESET_N rises (negative: before it).
    task reset_then_write;
        input real low_ns;
        input real first_edge_ns;
        input [15:0] address;
        input [31:0] data;
        begin
            fork
                begin
                    reset_n = 1'b0;
                    #(low_ns) reset_n = 1'b1;
                end
                begin
                    #(low_ns + first_edge_ns - HALF_NS);
                    host.write_reg(address, data);
                end
            join
        end
    endtask

    task reset_then_read;
        input real low_ns;
        input real first_edge_ns;
        input [15:0] address;
        output [31:0] data;
        begin
            fork
                begin
                    reset_n = 1'b0;
                    #(low_ns) reset_n = 1'b1;
                end
                begin
                    #(low_ns + first_edge_ns - HALF_NS);
                    host.read_reg(address, data);
                end
            join
        end
    endtask

    initial begin
        passed = 0;
        failed = 0;
        reset_n = 1'b1;

        // access before the PLL has locked
        #1000;
        $display("qspi_reset: accesses before the PLL locks at %.1f ns", $realtime);
        host.read_reg(ID, value);
        check(value, NOT_READY, "ID previous lock");
        host.write_reg(SCRATCH, 32'h0BAD_0001);
        wait (dut.pll_locked === 1'b1);
        #2000;
        host.read_reg(ID, value);
        check(value, ID_VALUE, "ID after lock");
        host.read_reg(SCRATCH, value);
        check(value, 32'd0, "SCRATCH written previous lock");

        // accesses while RESET_N is low
        $display("qspi_reset: accesses during RESET_N low at %.1f ns", $realtime);
        host.write_reg(SCRATCH, 32'h1234_5678);
        host.write_reg(IRQ_ENABLE, 32'h0000_00FF);
        reset_n = 1'b0;
        #200;
        host.read_reg(ID, value);
        check(value, NOT_READY, "ID during reset");
        host.read_reg(SCRATCH, value);
        check(value, NOT_READY, "SCRATCH during reset");
        host.read_reg(A_WIDTH, value);
        check(value, NOT_READY, "A.WIDTH during reset");
        host.read_reg(STATUS, value);
        check(value, NOT_READY, "STATUS during reset");
        host.read_reg(A_FRAME_COUNT, value);
        check(value, NOT_READY, "A.FRAME_COUNT during reset");
        host.write_reg(SCRATCH, 32'h0BAD_0002);
        host.write_reg(A_WIDTH, 32'd640);
        host.write_reg(IRQ_ENABLE, 32'h0000_0055);
        check({31'd0, irq}, 32'd0, "irq during reset");
        #200 reset_n = 1'b1;
        #500;
        host.read_reg(SCRATCH, value);
        check(value, 32'd0, "SCRATCH written during reset");
        host.read_reg(A_WIDTH, value);
        check(value, 32'd1280, "A.WIDTH written during reset");
        host.read_reg(IRQ_ENABLE, value);
        check(value, 32'd0, "IRQ_ENABLE written during reset");

        // first SCLK edge right after RESET_N rises, at every clk_trk phase
        $display("qspi_reset: first SCLK edge after RESET_N rises at %.1f ns", $realtime);
        for (step = 0; step < 24; step = step + 1) begin
            offset = step * 0.5;
            pattern = 32'hC0DE_0000 | step;
            host.deselect = HALF_NS;
            reset_then_write(300.0, offset, SCRATCH, pattern);
            host.read_reg(SCRATCH, value);
            check(value, pattern, "write on the first edge after reset");
            reset_then_read(300.0, offset, ID, value);
            check(value, ID_VALUE, "ID read on the first edge after reset");
            reset_then_read(300.0, offset, B_CUTOFF, value);
            check(value, 32'd790, "B.CUTOFF read on the first edge after reset");
            host.deselect = 50.0;
            #(100.0 + step * 7.3);
        end

        // accesses that begin during the reset and end after it
        $display("qspi_reset: accesses straddling the RESET_N rise at %.1f ns", $realtime);
        whole = 0;
        dropped = 0;
        answered = 0;
        not_ready = 0;
        for (step = 0; step < 62; step = step + 1) begin
            offset = -420.0 + step * 7.1;
            pattern = 32'h5EED_0000 | step;
            reset_then_write(600.0, offset, SCRATCH, pattern);
            host.read_reg(SCRATCH, value);
            check_either(value, 32'd0, pattern, "write straddling the reset, whole or dropped");
            if (value === pattern) whole = whole + 1;
            else dropped = dropped + 1;
            if (offset >= 0.0) check(value, pattern, "write starting after the reset");
            reset_then_read(600.0, offset, ID, value);
            check_either(value, NOT_READY, ID_VALUE, "read straddling the reset, answer or not-ready");
            if (value === ID_VALUE) answered = answered + 1;
            else not_ready = not_ready + 1;
            if (offset >= 0.0) check(value, ID_VALUE, "read starting after the reset");
        end
        $display("qspi_reset: straddling writes %0d whole, %0d dropped; reads %0d answered, %0d not ready", whole,
                 dropped, answered, not_ready);
        if (whole == 0 || dropped == 0 || answered == 0 || not_ready == 0) begin
            failed = failed + 1;
            $display("FAIL qspi_reset: the sweep did not reach both outcomes of writes and reads");
        end

        // a reset in the middle of a write leaves no part of it
        $display("qspi_reset: RESET_N pulses inside a write at %.1f ns", $realtime);
        for (clocks = 0; clocks < 14; clocks = clocks + 1) begin
            host.write_reg(SCRATCH, 32'h7777_7777);
            pattern = 32'h3C3C_0000 | clocks;
            fork
                host.write_reg(A_WIDTH, pattern);
                begin
                    #(HALF_NS + clocks * 2 * HALF_NS);
                    reset_n = 1'b0;
                    #100 reset_n = 1'b1;
                end
            join
            host.read_reg(A_WIDTH, value);
            check_either(value, 32'd1280, pattern & 32'h7FF, "A.WIDTH after a reset inside its write");
            host.read_reg(SCRATCH, value);
            check(value, 32'd0, "SCRATCH after a reset inside another write");
        end

        // A reset in the middle of a read gives the value before or after the reset, or the not-ready answer.
        $display("qspi_reset: RESET_N pulses inside a read at %.1f ns", $realtime);
        for (clocks = 0; clocks < 22; clocks = clocks + 1) begin
            host.write_reg(A_WIDTH, 32'd640);
            fork
                host.read_reg(A_WIDTH, value);
                begin
                    #(HALF_NS + clocks * 2 * HALF_NS);
                    reset_n = 1'b0;
                    #100 reset_n = 1'b1;
                end
            join
            if (value === 32'd640 || value === 32'd1280 || value === NOT_READY) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL qspi_reset: A.WIDTH read with a reset inside it: got %h, expected 280, 500 or ffffffff at %.1f ns",
                         value, $realtime);
            end
            host.read_reg(B_CUTOFF, value);
            check(value, 32'd790, "B.CUTOFF read after a reset inside a read");
        end

        // CS_N rises in the middle of a write, and a new transfer follows at once
        $display("qspi_reset: writes cut by CS_N at %.1f ns", $realtime);
        for (k = 0; k < 4; k = k + 1) begin
            gap = k == 0 ? 2.0 : k == 1 ? HALF_NS : k == 2 ? 30.0 : 70.0;
            for (clocks = 1; clocks < 14; clocks = clocks + 1) begin
                previous = 32'hA000_0000 | (k << 8) | clocks;
                host.deselect = 50.0;
                host.write_reg(SCRATCH, previous);
                host.deselect = gap;
                host.write_cut(SCRATCH, 32'hDEAD_0000 | clocks, clocks);
                host.read_reg(SCRATCH, value);
                check(value, previous, "SCRATCH after a cut write");
                host.write_cut(A_WIDTH, 32'd64, clocks);
                host.write_reg(SCRATCH, ~previous);
                host.read_reg(SCRATCH, value);
                check(value, ~previous, "write right after a cut write");
                host.read_reg(A_WIDTH, value);
                check(value, 32'd1280, "A.WIDTH after a cut write");
            end
        end

        // CS_N rises in the middle of a read, and a read of another register follows at once
        $display("qspi_reset: reads cut by CS_N at %.1f ns", $realtime);
        host.deselect = 50.0;
        host.write_reg(SCRATCH, 32'h600D_F00D);
        for (k = 0; k < 6; k = k + 1) begin
            gap = 2.0 + k * 13.0;
            host.deselect = gap;
            for (clocks = 1; clocks < 22; clocks = clocks + 1) begin
                host.read_cut(ID, clocks, value);
                host.read_reg(SCRATCH, value);
                check(value, 32'h600D_F00D, "SCRATCH read right after a cut read of ID");
                host.read_cut(SCRATCH, clocks, value);
                host.read_reg(ID, value);
                check(value, ID_VALUE, "ID read right after a cut read of SCRATCH");
            end
        end
        host.deselect = 50.0;

        // the bus still works normally, and both clocks are present again
        host.read_reg(ID, value);
        check(value, ID_VALUE, "ID at the end");
        host.read_reg(STATUS, value);
        check(value, 32'h0000_0007, "STATUS at the end");
        host.read_reg(A_WIDTH, value);
        check(value, 32'd1280, "A.WIDTH at the end");

        $display("qspi_reset: %0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL qspi_reset: time limit");
        $fatal(1);
    end

endmodule
