// QSPI and register block testbench
`timescale 1ns/1ps

module tb_host;

    reg clk = 0, rst_n = 0;
    reg sclk = 0, cs_n = 1;
    reg [3:0] host_io = 4'd0;
    reg host_drive = 0;
    wire [3:0] io_out;
    wire [3:0] io_tristate;
    wire [3:0] io = io_tristate == 4'b0000 ? io_out : (host_drive ? host_io : 4'bzzzz);

    wire bus_write, bus_read;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rdata;
    wire [21:0] cfg_width;
    wire irq;

    always #5.555 clk = ~clk;

    qspi_slave slave (
        .sclk(sclk), .cs_n(cs_n), .io_in(io), .io_out(io_out), .io_tristate(io_tristate),
        .clk(clk), .rst_n(rst_n), .bus_write(bus_write), .bus_read(bus_read),
        .bus_addr(bus_addr), .bus_wdata(bus_wdata), .bus_rdata(bus_rdata)
    );

    reg_block regs (
        .clk(clk), .rst_n(rst_n), .bus_write(bus_write), .bus_read(bus_read), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_rdata(bus_rdata), .pll_locked(1'b1), .clock_present_a(1'b1),
        .clock_present_b(1'b0), .cfg_width(cfg_width), .cfg_height(), .cfg_roi(), .cfg_harris_thresh(),
        .cfg_huber_k(), .cfg_min_eig(), .cfg_track(), .cfg_cutoff(), .cfg_track_enable(),
        .stat_frame_count(32'h0002_0001), .stat_late_count(32'd0), .stat_error_count(32'd0),
        .stat_loss_count(32'd0), .stat_live_count(18'd0), .event_block_sent(2'b00), .event_late(2'b00),
        .event_loss(2'b00), .event_frame_error(2'b00), .irq(irq)
    );

    integer errors = 0;

    task clock_nibble(input [3:0] nibble);
        begin
            host_io = nibble;
            #10 sclk = 1;
            #10 sclk = 0;
        end
    endtask

    task qspi_write(input [15:0] addr, input [31:0] data, input integer cut);
        integer i;
        reg [55:0] bits;
        begin
            bits = {8'h02, addr, data};
            cs_n = 0; host_drive = 1; #10;
            for (i = 0; i < 14 - cut; i = i + 1)
                clock_nibble(bits[55 - 4*i -: 4]);
            host_drive = 0; #10 cs_n = 1; #40;
        end
    endtask

    task qspi_read(input [15:0] addr, output [31:0] data);
        integer i;
        reg [23:0] bits;
        begin
            bits = {8'h0B, addr};
            cs_n = 0; host_drive = 1; #10;
            for (i = 0; i < 6; i = i + 1)
                clock_nibble(bits[23 - 4*i -: 4]);
            host_drive = 0;
            for (i = 0; i < 8; i = i + 1)
                clock_nibble(4'd0);
            for (i = 0; i < 8; i = i + 1) begin
                #10 sclk = 1; data = {data[27:0], io};
                #10 sclk = 0;
            end
            #10 cs_n = 1; #40;
        end
    endtask

    task check(input [31:0] got, input [31:0] want, input [8*40-1:0] what);
        if (got !== want) begin
            $display("host: FAIL %0s: got %h, expected %h", what, got, want);
            errors = errors + 1;
        end else
            $display("host: ok   %0s = %h", what, got);
    endtask

    reg [31:0] value;

    initial begin
        #100 rst_n = 1;
        #200;

        // check identification and a write
        qspi_read(16'h0000, value);       check(value, 32'h7A1C_0002, "ID");
        qspi_write(16'h0005, 32'h1234_5678, 0);
        qspi_read(16'h0005, value);       check(value, 32'h1234_5678, "SCRATCH after write");

        // drop a transfer cut short
        qspi_write(16'h0005, 32'hDEAD_BEEF, 1);
        qspi_read(16'h0005, value);       check(value, 32'h1234_5678, "SCRATCH after cut write");

        // a completed write must not repeat after a reset with SCLK stopped
        qspi_write(16'h0100, 32'd640, 0);
        #200 rst_n = 0; #300 rst_n = 1; #100;
        qspi_read(16'h0100, value);       check(value, 32'd1280, "WIDTH after reset");
        qspi_read(16'h0005, value);       check(value, 32'd0, "SCRATCH after reset");

        // a read during reset gets the not-ready answer
        rst_n = 0;
        qspi_read(16'h0000, value);       check(value, 32'hFFFF_FFFF, "ID during reset");

        // an access right after the reset ends
        @(posedge clk) rst_n <= 1;
        qspi_read(16'h0000, value);       check(value, 32'h7A1C_0002, "ID first after reset");

        // commit copies staging
        qspi_write(16'h0200, 32'd128, 0);
        qspi_write(16'h0002, 32'd1, 0);
        #100;
        check({10'd0, cfg_width}, {10'd0, 11'd128, 11'd1280}, "committed widths");
        qspi_read(16'h0210, value);       check(value, 32'd2, "FRAME_COUNT B");

        if (errors == 0) $display("host: 9 passed, 0 failed");
        else $display("host: %0d failed", errors);
        if (errors != 0) $fatal(1);
        $finish;
    end

endmodule
