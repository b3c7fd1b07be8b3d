// Point table RAM

module table_ram #(
    parameter WIDTH = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  clk,
    input  wire                  wr_en,
    input  wire [DEPTH_LOG2-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,
    input  wire                  rd_en,
    input  wire [DEPTH_LOG2-1:0] rd_addr,
    output reg  [WIDTH-1:0]      rd_data
);

    reg [WIDTH-1:0] word;

    // The table never reads an address in the cycle it writes it, unless
    // the read data is unused, so no collision bypass is built.
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];

    // Register the read word once more in the fabric, because the block
    // RAM clock-to-output alone takes half of the 120 MHz period.
    always @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
        if (rd_en)
            word <= mem[rd_addr];
        rd_data <= word;
    end

endmodule
