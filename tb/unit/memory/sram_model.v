// NoBL SRAM model with board delays

`timescale 1ps/1ps

module sram_model #(
    parameter T_CO     = 3500,
    parameter T_OH     = 1500,
    parameter T_SETUP  = 1500,
    parameter T_HOLD   = 500
) (
    input  wire        clk,
    input  wire [20:0] addr,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire [35:0] dq_in,
    output reg  [35:0] dq_out,
    output reg         dq_drive,
    output reg  [31:0] errors,
    output reg  [31:0] reads,
    output reg  [31:0] writes
);

    reg [35:0] mem [0:(1<<21)-1];
    integer    a;

    // initial contents, a pattern the testbench can recompute
    function [35:0] pattern;
        input [20:0] address;
        pattern = {address[14:0], address ^ 21'h0A5A5A};
    endfunction

    initial begin
        for (a = 0; a < (1 << 21); a = a + 1)
            mem[a] = pattern(a);
        dq_out   = 36'bx;
        dq_drive = 1'b0;
        errors   = 0;
        reads    = 0;
        writes   = 0;
    end

    // command pipeline, sampled at the rising edge
    reg        read_1, read_2, write_1, write_2;
    reg [20:0] addr_1, addr_2;
    reg [35:0] data_next;

    // check that inputs are stable around the edge
    time last_change;
    initial last_change = 0;
    always @(addr or ce_n or we_n or dq_in)
        last_change = $time;

    always @(posedge clk) begin
        if ($time - last_change < T_SETUP && $time > 100000) begin
            $display("%0t sram: setup violation", $time);
            errors = errors + 1;
        end
        #(T_HOLD) if ($time - last_change < T_HOLD && $time > 100000) begin
            $display("%0t sram: hold violation", $time);
            errors = errors + 1;
        end
    end

    always @(posedge clk) begin
        // write data arrives at the second edge after its command
        if (write_2) begin
            if (^dq_in === 1'bx) begin
                $display("%0t sram: unknown write data at %h", $time, addr_2);
                errors = errors + 1;
            end
            mem[addr_2] = dq_in;
            writes = writes + 1;
        end

        if (!ce_n && addr >= 21'h180000) begin
            $display("%0t sram: access to unused address %h", $time, addr);
            errors = errors + 1;
        end
        if (^{ce_n, we_n} === 1'bx) begin
            $display("%0t sram: unknown control", $time);
            errors = errors + 1;
        end

        read_1  <= !ce_n && we_n && !oe_n;
        write_1 <= !ce_n && !we_n;
        addr_1  <= addr;
        read_2  <= read_1;
        write_2 <= write_1;
        addr_2  <= addr_1;
    end

    initial begin
        read_1 = 0; read_2 = 0; write_1 = 0; write_2 = 0;
    end

    // drive read data after the first edge after its command
    reg        drive_read, drive_release;
    reg [35:0] drive_value;

    always @(posedge clk) begin
        drive_read    = read_1;
        drive_release = read_2 && !read_1;
        drive_value   = mem[addr_1];
        if (drive_read)
            reads = reads + 1;
        #(T_OH);
        if (drive_read || drive_release)
            dq_out = 36'bx;
        dq_drive = drive_read;
        #(T_CO - T_OH);
        if (drive_read)
            dq_out = drive_value;
    end

endmodule
