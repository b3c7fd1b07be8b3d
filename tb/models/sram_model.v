// Pipelined NoBL SRAM, 2M x 36

`timescale 1ns / 1ps

module sram_model #(
    parameter NAME = "A",
    parameter READ_EDGES = 2,
    parameter WRITE_EDGES = 2,
    parameter real READ_START = 2.33,
    parameter real READ_END = 5.7,
    parameter real T_HOLD = 0.1
) (
    input  wire        clk,
    input  wire [20:0] addr,
    input  wire [35:0] dq_in,
    output wire [35:0] dq_out,
    output wire        driving,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire        reset_n,
    input  wire        check,
    output reg  [35:0] released
);

    localparam FIRST_UNUSED = 21'h180000;
    localparam DEPTH = 5;

    reg [35:0] memory [0:2097151];

    // Inputs are seen T_HOLD late, so a change on the clock edge itself counts for the next edge.
    wire [20:0] addr_seen;
    wire [35:0] dq_seen;
    wire [35:0] released_seen;
    wire ce_seen, we_seen;
    assign #(T_HOLD) addr_seen = addr;
    assign #(T_HOLD) dq_seen = dq_in;
    assign #(T_HOLD) released_seen = released;
    assign #(T_HOLD) ce_seen = ce_n;
    assign #(T_HOLD) we_seen = we_n;

    reg [35:0] drive_data;
    reg drive;
    // The data bus is split into directions, and the board model joins them,
    // because Verilator does not resolve a tristate net driven from two levels.
    assign driving = drive && oe_n === 1'b0;
    assign dq_out = drive_data;

    // Outside the valid window the bus carries unknown data, or changing junk where X does not exist.
    function [35:0] junk;
        input integer salt;
        begin
`ifdef VERILATOR
            junk = {4'h9, $random(salt)};
`else
            junk = {36{1'bx}};
`endif
        end
    endfunction

    // Read data of the command READ_EDGES back is valid from READ_START to
    // READ_END after the edge, counted at the FPGA pins with the assumed board
    // and I/O delays of the SRAM timing budget folded in.
    reg pipe_valid [0:DEPTH-1];
    reg pipe_write [0:DEPTH-1];
    reg [20:0] pipe_addr [0:DEPTH-1];
    integer pipe_resets [0:DEPTH-1];
    integer i, reads, writes, salt, resets, cut_writes;
    integer read_gen;
    reg [35:0] read_value;

    initial begin
        drive = 1'b0;
        drive_data = 36'd0;
        reads = 0;
        writes = 0;
        resets = 0;
        cut_writes = 0;
        salt = 1;
        released = {$random, $random};
        read_gen = 0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            pipe_valid[i] = 1'b0;
            pipe_write[i] = 1'b0;
            pipe_addr[i] = 21'd0;
            pipe_resets[i] = 0;
        end
    end

    // The testbench drives this value weakly onto DQ, so a bus that no one
    // drives reads as it under Verilator too. It changes at every edge.
    always @(posedge clk) released <= {$random, $random};

    // count the falls of the system reset, so a write can tell whether one came after its command
    always @(negedge reset_n) resets = resets + 1;

    always @(posedge clk) begin
        // shift the command pipeline
        for (i = DEPTH - 1; i > 0; i = i - 1) begin
            pipe_valid[i] = pipe_valid[i - 1];
            pipe_write[i] = pipe_write[i - 1];
            pipe_addr[i] = pipe_addr[i - 1];
            pipe_resets[i] = pipe_resets[i - 1];
        end
        pipe_valid[0] = ce_seen === 1'b0;
        pipe_write[0] = we_seen === 1'b0;
        pipe_addr[0] = addr_seen;
        pipe_resets[0] = resets;

        // check the command
        if (check) begin
            if (ce_seen !== 1'b0 && ce_seen !== 1'b1) begin
                $display("FAIL sram %0s: CE_N is %b at %.3f ns", NAME, ce_seen, $realtime);
                $fatal(1);
            end
            if (ce_seen === 1'b0 && ((^we_seen) === 1'bx || (^addr_seen) === 1'bx)) begin
                $display("FAIL sram %0s: command with WE_N %b, A %h at %.3f ns", NAME, we_seen, addr_seen, $realtime);
                $fatal(1);
            end
            if (oe_n !== 1'b0 && oe_n !== 1'b1) begin
                $display("FAIL sram %0s: OE_N is %b at %.3f ns", NAME, oe_n, $realtime);
                $fatal(1);
            end
            if (ce_seen === 1'b0 && addr_seen >= FIRST_UNUSED) begin
                $display("FAIL sram %0s: access to unused address %h at %.3f ns", NAME, addr_seen, $realtime);
                $fatal(1);
            end
        end

        // write data of the command WRITE_EDGES back
        if (pipe_valid[WRITE_EDGES] && pipe_write[WRITE_EDGES]) begin
            if (check && drive && oe_n === 1'b0) begin
                $display("FAIL sram %0s: write data of %h sampled while the SRAM drives DQ at %.3f ns", NAME,
                         pipe_addr[WRITE_EDGES], $realtime);
                $fatal(1);
            end

            // A write taken before a system reset may find DQ released at
            // its data edge. Its word is then left unknown, so a later read
            // of it before a new write fails the comparison.
            if (pipe_resets[WRITE_EDGES] != resets && (dq_seen === released_seen || (^dq_seen) === 1'bx)) begin
                cut_writes = cut_writes + 1;
                $display("sram %0s: write of %h cut by the reset, DQ %0s at %.3f ns, word left unknown", NAME,
                         pipe_addr[WRITE_EDGES], (^dq_seen) === 1'bx ? "unknown" : "released", $realtime);
                memory[pipe_addr[WRITE_EDGES]] = junk(salt + 7919);
            end else begin
                if (check && dq_seen === released_seen) begin
                    $display("FAIL sram %0s: write data of address %h not driven at %.3f ns", NAME,
                             pipe_addr[WRITE_EDGES], $realtime);
                    $fatal(1);
                end
                if (check && (^dq_seen) === 1'bx) begin
                    $display("FAIL sram %0s: write data %h of address %h unknown at %.3f ns", NAME, dq_seen,
                             pipe_addr[WRITE_EDGES], $realtime);
                    $fatal(1);
                end
                memory[pipe_addr[WRITE_EDGES]] = dq_seen;
            end
            writes = writes + 1;
        end

        // read data window of the command READ_EDGES back
        read_gen = read_gen + 1;
        if (pipe_valid[READ_EDGES] && !pipe_write[READ_EDGES]) begin
            read_value = memory[pipe_addr[READ_EDGES]];
            reads = reads + 1;
            salt = salt + 1;
            drive_data <= #(READ_START) read_value;
            drive      <= #(READ_START) 1'b1;
            drive_data <= #(READ_END) junk(salt);
            drive      <= #(READ_END) 1'b0;
        end
    end

endmodule
