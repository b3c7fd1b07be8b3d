// Corner detector line buffer

module corner_line_buffer #(
    parameter WIDTH  = 24,
    parameter BANKED = 0
) (
    input  wire             clk,
    input  wire             wr_en,
    input  wire [10:0]      wr_addr,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             rd_en,
    input  wire [10:0]      rd_addr,
    output reg  [WIDTH-1:0] rd_data
);

    // The block RAM clock-to-output delay takes half of a sensor clock
    // period, so every read is registered once more in the fabric, which
    // gives a read latency of two cycles.
    wire [WIDTH-1:0] ram_q;

    always @(posedge clk)
        rd_data <= ram_q;

    // Columns never read and written in the same cycle, so the collision
    // logic that yosys would otherwise add is left out.
    generate
        if (BANKED) begin : banked
            // Split 1,024 + 256 deep, which takes three quarters of the
            // block RAMs of one 2,048-deep array for a 2:1 output mux.
            (* no_rw_check *) reg [WIDTH-1:0] low  [0:1023];
            (* no_rw_check *) reg [WIDTH-1:0] high [0:255];
            reg [WIDTH-1:0] low_q, high_q;
            reg             high_sel;

            always @(posedge clk)
                if (wr_en && !wr_addr[10])
                    low[wr_addr[9:0]] <= wr_data;

            always @(posedge clk)
                if (wr_en && wr_addr[10])
                    high[wr_addr[7:0]] <= wr_data;

            always @(posedge clk)
                if (rd_en) begin
                    low_q    <= low[rd_addr[9:0]];
                    high_q   <= high[rd_addr[7:0]];
                    high_sel <= rd_addr[10];
                end

            assign ram_q = high_sel ? high_q : low_q;
        end else begin : flat
            (* no_rw_check *) reg [WIDTH-1:0] mem [0:2047];
            reg [WIDTH-1:0] q;

            always @(posedge clk)
                if (wr_en)
                    mem[wr_addr] <= wr_data;

            always @(posedge clk)
                if (rd_en)
                    q <= mem[rd_addr];

            assign ram_q = q;
        end
    endgenerate

endmodule
