// Asynchronous FIFO

module async_fifo #(
    parameter WIDTH = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                wr_clk,
    input  wire                wr_rst_n,
    input  wire                wr_valid,
    output wire                wr_ready,
    input  wire [WIDTH-1:0]    wr_data,
    output reg  [DEPTH_LOG2:0] wr_level,

    input  wire                rd_clk,
    input  wire                rd_rst_n,
    output wire                rd_valid,
    input  wire                rd_ready,
    output wire [WIDTH-1:0]    rd_data,
    output reg  [DEPTH_LOG2:0] rd_level
);

    localparam N = DEPTH_LOG2;

    function [N:0] bin2gray(input [N:0] b);
        bin2gray = b ^ (b >> 1);
    endfunction

    function [N:0] gray2bin(input [N:0] g);
        integer i;
        begin
            gray2bin[N] = g[N];
            for (i = N - 1; i >= 0; i = i - 1)
                gray2bin[i] = gray2bin[i+1] ^ g[i];
        end
    endfunction

    reg [WIDTH-1:0] mem [0:(1<<N)-1];

    reg  [N:0] wr_bin, wr_gray;
    reg  [N:0] rd_bin, rd_gray;

    // write side
    (* async_reg = "true" *) reg [N:0] rd_gray_w1, rd_gray_w2;
    wire [N:0] rd_bin_w = gray2bin(rd_gray_w2);
    wire [N:0] wr_fill = wr_bin - rd_bin_w;
    wire       full = wr_fill == (1 << N);
    wire       push = wr_valid && !full;

    assign wr_ready = !full;

    always @(posedge wr_clk)
        if (push)
            mem[wr_bin[N-1:0]] <= wr_data;

    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            wr_bin     <= 0;
            wr_gray    <= 0;
            rd_gray_w1 <= 0;
            rd_gray_w2 <= 0;
            wr_level   <= 0;
        end else begin
            rd_gray_w1 <= rd_gray;
            rd_gray_w2 <= rd_gray_w1;
            if (push) begin
                wr_bin  <= wr_bin + 1'b1;
                wr_gray <= bin2gray(wr_bin + 1'b1);
            end
            wr_level <= wr_bin + push - rd_bin_w;
        end

    // read side, first word presented without a request
    (* async_reg = "true" *) reg [N:0] wr_gray_r1, wr_gray_r2;
    wire [N:0] wr_bin_r = gray2bin(wr_gray_r2);
    wire       empty = rd_bin == wr_bin_r;
    wire       pop = rd_valid && rd_ready;

    reg [WIDTH-1:0] head;
    reg             head_valid;

    assign rd_valid = head_valid;
    assign rd_data  = head;

    wire refill = !empty && (!head_valid || pop);

    always @(posedge rd_clk)
        if (refill)
            head <= mem[rd_bin[N-1:0]];

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
            rd_bin     <= 0;
            rd_gray    <= 0;
            wr_gray_r1 <= 0;
            wr_gray_r2 <= 0;
            head_valid <= 1'b0;
            rd_level   <= 0;
        end else begin
            wr_gray_r1 <= wr_gray;
            wr_gray_r2 <= wr_gray_r1;
            if (refill) begin
                rd_bin     <= rd_bin + 1'b1;
                rd_gray    <= bin2gray(rd_bin + 1'b1);
                head_valid <= 1'b1;
            end else if (pop)
                head_valid <= 1'b0;
            rd_level <= wr_bin_r - rd_bin + head_valid;
        end

endmodule
