// QSPI host

`timescale 1ns / 1ps

module qspi_host #(
    parameter real HALF_NS = 10.0,
    parameter real DESELECT_NS = 50.0
) (
    output reg       sclk,
    output reg       cs_n,
    inout  wire [3:0] io
);

    reg [3:0] io_out;
    reg io_drive;
    assign io = io_drive ? io_out : 4'bzzzz;

    integer accesses;
    real deselect;

    initial begin
        sclk = 1'b0;
        cs_n = 1'b1;
        io_out = 4'h0;
        io_drive = 1'b0;
        accesses = 0;
        deselect = DESELECT_NS;
    end

    // Mode 0: change IO while SCLK is low, the tracker samples on the rising edge
    task send_nibble;
        input [3:0] value;
        begin
            io_out = value;
            io_drive = 1'b1;
            #(HALF_NS) sclk = 1'b1;
            #(HALF_NS) sclk = 1'b0;
        end
    endtask

    task send_header;
        input [7:0] opcode;
        input [15:0] address;
        integer k;
        begin
            cs_n = 1'b0;
            for (k = 1; k >= 0; k = k - 1) send_nibble(opcode[4 * k +: 4]);
            for (k = 3; k >= 0; k = k - 1) send_nibble(address[4 * k +: 4]);
        end
    endtask

    task finish;
        begin
            #(HALF_NS);
            cs_n = 1'b1;
            io_drive = 1'b0;
            #(deselect);
            accesses = accesses + 1;
        end
    endtask

    task write_reg;
        input [15:0] address;
        input [31:0] data;
        integer k;
        begin
            send_header(8'h02, address);
            for (k = 7; k >= 0; k = k - 1) send_nibble(data[4 * k +: 4]);
            finish;
        end
    endtask

    // Read data is sampled just before each data-phase rising edge
    task read_reg;
        input [15:0] address;
        output [31:0] data;
        integer k;
        begin
            send_header(8'h0B, address);
            io_drive = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                #(HALF_NS) sclk = 1'b1;
                #(HALF_NS) sclk = 1'b0;
            end
            for (k = 7; k >= 0; k = k - 1) begin
                #(HALF_NS);
                data[4 * k +: 4] = io;
                sclk = 1'b1;
                #(HALF_NS) sclk = 1'b0;
            end
            finish;
        end
    endtask

    // Raise CS_N after the given number of clocks of a write
    task write_cut;
        input [15:0] address;
        input [31:0] data;
        input integer clocks;
        reg [55:0] nibbles;
        integer k;
        begin
            nibbles = {8'h02, address, data};
            cs_n = 1'b0;
            for (k = 0; k < clocks && k < 14; k = k + 1) send_nibble(nibbles[55 - 4 * k -: 4]);
            finish;
        end
    endtask

    // Raise CS_N after the given number of clocks of a read, keeping the nibbles sampled so far
    task read_cut;
        input [15:0] address;
        input integer clocks;
        output [31:0] data;
        reg [23:0] nibbles;
        integer k;
        begin
            nibbles = {8'h0B, address};
            data = 32'd0;
            cs_n = 1'b0;
            for (k = 0; k < clocks && k < 22; k = k + 1)
                if (k < 6)
                    send_nibble(nibbles[23 - 4 * k -: 4]);
                else begin
                    io_drive = 1'b0;
                    #(HALF_NS);
                    if (k >= 14) data = {data[27:0], io};
                    sclk = 1'b1;
                    #(HALF_NS) sclk = 1'b0;
                end
            finish;
        end
    endtask

endmodule
