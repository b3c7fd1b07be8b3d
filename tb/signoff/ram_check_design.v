// Block RAM shapes of the design

module ram_check_design (
    input  wire         wr_clk,
    input  wire         rd_clk,
    input  wire         wr_en,
    input  wire         rd_en,
    input  wire         out_en,
    input  wire [11:0]  wr_addr,
    input  wire [11:0]  rd_addr,
    input  wire [139:0] wr_data,
    output wire [17:0]  q18,
    output wire [8:0]   q9,
    output wire [3:0]   q4,
    output wire [35:0]  q36,
    output wire [71:0]  q72,
    output wire [23:0]  line_q,
    output wire [139:0] banked_q,
    output wire [56:0]  fifo_q,
    output reg  [17:0]  same_q
);

    // dual-clock shapes
    ram_2c #(.WIDTH(18), .DEPTH_LOG2(10)) ram18 (
        .wr_clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr[9:0]), .wr_data(wr_data[17:0]),
        .rd_clk(rd_clk), .rd_en(rd_en), .rd_addr(rd_addr[9:0]), .rd_data(q18)
    );

    ram_2c #(.WIDTH(9), .DEPTH_LOG2(11)) ram9 (
        .wr_clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr[10:0]), .wr_data(wr_data[26:18]),
        .rd_clk(rd_clk), .rd_en(rd_en), .rd_addr(rd_addr[10:0]), .rd_data(q9)
    );

    ram_2c #(.WIDTH(4), .DEPTH_LOG2(12)) ram4 (
        .wr_clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data[30:27]),
        .rd_clk(rd_clk), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(q4)
    );

    ram_2c #(.WIDTH(36), .DEPTH_LOG2(9)) ram36 (
        .wr_clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr[8:0]), .wr_data(wr_data[66:31]),
        .rd_clk(rd_clk), .rd_en(rd_en), .rd_addr(rd_addr[8:0]), .rd_data(q36)
    );

    ram_2c #(.WIDTH(72), .DEPTH_LOG2(9)) ram72 (
        .wr_clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr[8:0]), .wr_data(wr_data[138:67]),
        .rd_clk(rd_clk), .rd_en(rd_en), .rd_addr(rd_addr[8:0]), .rd_data(q72)
    );

    // write FIFO memory with the output register
    fifo_ram #(.WIDTH(57), .DEPTH_LOG2(9), .BLOCK(1)) fifo (
        .wr_clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr[8:0]), .wr_data(wr_data[56:0]),
        .rd_clk(rd_clk), .rd_en(rd_en), .out_en(out_en), .rd_addr(rd_addr[8:0]), .rd_data(fifo_q)
    );

    // single-clock line buffers of the corner detector
    corner_line_buffer #(.WIDTH(24), .BANKED(0)) line (
        .clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr[10:0]), .wr_data(wr_data[23:0]),
        .rd_en(rd_en), .rd_addr(rd_addr[10:0]), .rd_data(line_q)
    );

    corner_line_buffer #(.WIDTH(140), .BANKED(1)) banked (
        .clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr[10:0]), .wr_data(wr_data),
        .rd_en(rd_en), .rd_addr(rd_addr[10:0]), .rd_data(banked_q)
    );

    // read the old word on a same-address write
    reg [17:0] same [0:1023];

    always @(posedge wr_clk) begin
        if (wr_en)
            same[wr_addr[9:0]] <= wr_data[17:0];
        if (rd_en)
            same_q <= same[rd_addr[9:0]];
    end

endmodule
