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

    // Depths that map to block RAM get a fabric register behind the RAM
    // output, because the DP16KD clock-to-output alone takes most of a
    // clk_sram period. LUT RAM depths keep the single head register.
    localparam RAM_STAGE = DEPTH_LOG2 > 6;

    function [N:0] bin2gray(input [N:0] b);
        bin2gray = b ^ (b >> 1);
    endfunction

    // each bit a reduction, so the XORs form a tree and not a chain
    function [N:0] gray2bin(input [N:0] g);
        integer i;
        for (i = 0; i <= N; i = i + 1)
            gray2bin[i] = ^(g >> i);
    endfunction

    reg [WIDTH-1:0] mem [0:(1<<N)-1];

    reg  [N:0] wr_bin, wr_bin_plus, wr_gray, wr_gray_plus;
    reg  [N:0] rd_bin, rd_bin_plus, rd_gray, rd_gray_plus;

    // write side
    (* async_reg = "true" *) reg [N:0] rd_gray_w1, rd_gray_w2;
    reg  [N:0] rd_bin_w;
    reg        full;
    wire       push = wr_valid && !full;

    // Full is registered and compared in Gray code. It rises with the push
    // that fills the memory and falls one cycle after the read pointer
    // arrives, so it is never late and at most one cycle early.
    wire [N:0] full_gray = {~rd_gray_w2[N:N-1], rd_gray_w2[N-2:0]};

    assign wr_ready = !full;

    always @(posedge wr_clk)
        if (push)
            mem[wr_bin[N-1:0]] <= wr_data;

    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            wr_bin       <= 0;
            wr_bin_plus  <= 1;
            wr_gray      <= 0;
            wr_gray_plus <= 1;
            rd_gray_w1   <= 0;
            rd_gray_w2   <= 0;
            rd_bin_w     <= 0;
            full         <= 1'b0;
            wr_level     <= 0;
        end else begin
            rd_gray_w1 <= rd_gray;
            rd_gray_w2 <= rd_gray_w1;
            if (push) begin
                wr_bin       <= wr_bin_plus;
                wr_bin_plus  <= wr_bin_plus + 1'b1;
                wr_gray      <= wr_gray_plus;
                wr_gray_plus <= bin2gray(wr_bin_plus + 1'b1);
            end
            full <= push ? wr_gray_plus == full_gray : wr_gray == full_gray;

            // level two cycles behind the pointers
            rd_bin_w <= gray2bin(rd_gray_w2);
            wr_level <= wr_bin - rd_bin_w;
        end

    // read side, first word presented without a request
    (* async_reg = "true" *) reg [N:0] wr_gray_r1, wr_gray_r2;
    reg  [N:0] wr_bin_r;
    reg        empty;
    wire       pop = rd_valid && rd_ready;

    reg [WIDTH-1:0] head;
    reg             head_valid;
    wire            stage_valid;
    wire            head_load;
    wire            fetch;

    assign rd_valid = head_valid;
    assign rd_data  = head;

    // Empty is registered the same way as full and is at most one cycle late.
    wire       empty_fetch = rd_gray_plus == wr_gray_r2;
    wire       empty_hold  = rd_gray == wr_gray_r2;

    generate
        if (RAM_STAGE) begin : ram_stage
            reg [WIDTH-1:0] stage;
            reg             stage_full;

            assign stage_valid = stage_full;
            assign head_load   = stage_full && (!head_valid || pop);
            assign fetch       = !empty && (!stage_full || head_load);

            always @(posedge rd_clk)
                if (fetch)
                    stage <= mem[rd_bin[N-1:0]];

            always @(posedge rd_clk)
                if (head_load)
                    head <= stage;

            always @(posedge rd_clk or negedge rd_rst_n)
                if (!rd_rst_n)
                    stage_full <= 1'b0;
                else if (fetch)
                    stage_full <= 1'b1;
                else if (head_load)
                    stage_full <= 1'b0;
        end else begin : head_only
            assign stage_valid = 1'b0;
            assign head_load   = fetch;
            assign fetch       = !empty && (!head_valid || pop);

            always @(posedge rd_clk)
                if (fetch)
                    head <= mem[rd_bin[N-1:0]];
        end
    endgenerate

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
            rd_bin       <= 0;
            rd_bin_plus  <= 1;
            rd_gray      <= 0;
            rd_gray_plus <= 1;
            wr_gray_r1   <= 0;
            wr_gray_r2   <= 0;
            wr_bin_r     <= 0;
            empty        <= 1'b1;
            head_valid   <= 1'b0;
            rd_level     <= 0;
        end else begin
            wr_gray_r1 <= wr_gray;
            wr_gray_r2 <= wr_gray_r1;
            if (fetch) begin
                rd_bin       <= rd_bin_plus;
                rd_bin_plus  <= rd_bin_plus + 1'b1;
                rd_gray      <= rd_gray_plus;
                rd_gray_plus <= bin2gray(rd_bin_plus + 1'b1);
            end
            empty <= fetch ? empty_fetch : empty_hold;

            if (head_load)
                head_valid <= 1'b1;
            else if (pop)
                head_valid <= 1'b0;

            // level two cycles behind the pointers
            wr_bin_r <= gray2bin(wr_gray_r2);
            rd_level <= wr_bin_r - rd_bin + {{N{1'b0}}, head_valid} + {{N{1'b0}}, stage_valid};
        end

endmodule
