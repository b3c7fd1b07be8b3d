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

    // Depths that map to block RAM read through the DP16KD's own two
    // registers, because its unregistered clock-to-output takes most of a
    // clk_sram period. LUT RAM depths keep the single head register.
    localparam BLOCK = DEPTH_LOG2 > 6;

    function [N:0] bin2gray(input [N:0] b);
        bin2gray = b ^ (b >> 1);
    endfunction

    // each bit a reduction, so the XORs form a tree and not a chain
    function [N:0] gray2bin(input [N:0] g);
        integer i;
        for (i = 0; i <= N; i = i + 1)
            gray2bin[i] = ^(g >> i);
    endfunction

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

    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            wr_bin       <= 0;
            wr_bin_plus  <= 1;
            wr_gray      <= 0;
            wr_gray_plus <= 1;
            rd_gray_w1   <= 0;
            rd_gray_w2   <= 0;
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
            wr_level <= wr_bin - rd_bin_w;
        end

    // The converted pointer has no reset, to lighten the reset net. It only
    // follows a reset register, and every reset comes from a reset_sync that
    // holds it over two clock edges, so it is clean when the level uses it.
    // The level keeps its reset because its reader may be out of reset.
    always @(posedge wr_clk)
        rd_bin_w <= gray2bin(rd_gray_w2);

    // read side, first word presented without a request
    (* async_reg = "true" *) reg [N:0] wr_gray_r1, wr_gray_r2;
    reg  [N:0] wr_bin_r;
    reg        empty;
    wire       pop = rd_valid && rd_ready;

    reg             head_valid;
    wire            stage_valid;
    wire            head_load;
    wire            fetch;

    assign rd_valid = head_valid;

    // Empty is registered the same way as full and is at most one cycle late.
    wire       empty_fetch = rd_gray_plus == wr_gray_r2;
    wire       empty_hold  = rd_gray == wr_gray_r2;

    // memory and head register
    fifo_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(N), .BLOCK(BLOCK)) mem (
        .wr_clk  (wr_clk),
        .wr_en   (push),
        .wr_addr (wr_bin[N-1:0]),
        .wr_data (wr_data),
        .rd_clk  (rd_clk),
        .rd_en   (fetch),
        .out_en  (head_load),
        .rd_addr (rd_bin[N-1:0]),
        .rd_data (rd_data)
    );

    // The block RAM's read register is the stage, its output register the head.
    generate
        if (BLOCK) begin : ram_stage
            reg stage_full;

            assign stage_valid = stage_full;
            assign head_load   = stage_full && (!head_valid || pop);
            assign fetch       = !empty && (!stage_full || head_load);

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
            rd_level <= wr_bin_r - rd_bin + {{N{1'b0}}, head_valid} + {{N{1'b0}}, stage_valid};
        end

    // converted pointer without reset, as on the write side
    always @(posedge rd_clk)
        wr_bin_r <= gray2bin(wr_gray_r2);

endmodule


// FIFO memory with registered read

module fifo_ram #(
    parameter WIDTH = 36,
    parameter DEPTH_LOG2 = 9,
    parameter BLOCK = 1
) (
    input  wire                  wr_clk,
    input  wire                  wr_en,
    input  wire [DEPTH_LOG2-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,
    input  wire                  rd_clk,
    input  wire                  rd_en,
    input  wire                  out_en,
    input  wire [DEPTH_LOG2-1:0] rd_addr,
    output wire [WIDTH-1:0]      rd_data
);

    // A block memory reads into a register enabled by rd_en and presents it
    // through a second register enabled by out_en, exactly as a DP16KD with
    // REGMODE_B = "OUTREG". A LUT memory has only the register enabled by rd_en.
    // Neither register is reset, because no word is read before it is written.
    localparam BLOCKS = (WIDTH + 35) / 36;

    // Deeper memories than 512 words are left to inference.
`ifdef SYNTHESIS
    localparam PRIMITIVE = BLOCK && DEPTH_LOG2 <= 9;
`else
    localparam PRIMITIVE = 0;
`endif

    generate
`ifdef SYNTHESIS
        if (PRIMITIVE) begin : blocks
            // instantiate 512 x 36 block RAMs
            // Yosys infers no DP16KD output register for the ECP5, so the
            // blocks are placed by hand. Port A writes, port B reads.
            wire [BLOCKS*36:0]   write_wide = {{(BLOCKS*36+1-WIDTH){1'b0}}, wr_data};
            wire [BLOCKS*36-1:0] write_word = write_wide[BLOCKS*36-1:0];
            wire [BLOCKS*36-1:0] read_word;
            wire [8:0]           write_row = wr_addr;
            wire [8:0]           read_row  = rd_addr;
            genvar b;

            assign rd_data = read_word[WIDTH-1:0];

            for (b = 0; b < BLOCKS; b = b + 1) begin : block
                wire [35:0] data = write_word[b*36 +: 36];
                wire [35:0] q;

                assign read_word[b*36 +: 36] = q;

                DP16KD #(
                    .DATA_WIDTH_A (36),
                    .DATA_WIDTH_B (36),
                    .REGMODE_A    ("OUTREG"),
                    .REGMODE_B    ("OUTREG"),
                    .RESETMODE    ("SYNC"),
                    .ASYNC_RESET_RELEASE ("SYNC"),
                    .WRITEMODE_A  ("NORMAL"),
                    .WRITEMODE_B  ("NORMAL"),
                    .CSDECODE_A   ("0b000"),
                    .CSDECODE_B   ("0b000"),
                    .GSR          ("DISABLED")
                ) ram (
                    .CLKA (wr_clk), .CEA (wr_en), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
                    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                    .ADA13 (write_row[8]), .ADA12 (write_row[7]), .ADA11 (write_row[6]), .ADA10 (write_row[5]),
                    .ADA9 (write_row[4]), .ADA8 (write_row[3]), .ADA7 (write_row[2]), .ADA6 (write_row[1]),
                    .ADA5 (write_row[0]), .ADA4 (1'b0), .ADA3 (1'b1), .ADA2 (1'b1), .ADA1 (1'b1), .ADA0 (1'b1),
                    .DIA17 (data[17]), .DIA16 (data[16]), .DIA15 (data[15]), .DIA14 (data[14]), .DIA13 (data[13]),
                    .DIA12 (data[12]), .DIA11 (data[11]), .DIA10 (data[10]), .DIA9 (data[9]), .DIA8 (data[8]),
                    .DIA7 (data[7]), .DIA6 (data[6]), .DIA5 (data[5]), .DIA4 (data[4]), .DIA3 (data[3]),
                    .DIA2 (data[2]), .DIA1 (data[1]), .DIA0 (data[0]),
                    .DIB17 (data[35]), .DIB16 (data[34]), .DIB15 (data[33]), .DIB14 (data[32]), .DIB13 (data[31]),
                    .DIB12 (data[30]), .DIB11 (data[29]), .DIB10 (data[28]), .DIB9 (data[27]), .DIB8 (data[26]),
                    .DIB7 (data[25]), .DIB6 (data[24]), .DIB5 (data[23]), .DIB4 (data[22]), .DIB3 (data[21]),
                    .DIB2 (data[20]), .DIB1 (data[19]), .DIB0 (data[18]),
                    .CLKB (rd_clk), .CEB (rd_en), .OCEB (out_en), .WEB (1'b0), .RSTB (1'b0),
                    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                    .ADB13 (read_row[8]), .ADB12 (read_row[7]), .ADB11 (read_row[6]), .ADB10 (read_row[5]),
                    .ADB9 (read_row[4]), .ADB8 (read_row[3]), .ADB7 (read_row[2]), .ADB6 (read_row[1]),
                    .ADB5 (read_row[0]), .ADB4 (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
                    .DOA17 (q[17]), .DOA16 (q[16]), .DOA15 (q[15]), .DOA14 (q[14]), .DOA13 (q[13]),
                    .DOA12 (q[12]), .DOA11 (q[11]), .DOA10 (q[10]), .DOA9 (q[9]), .DOA8 (q[8]),
                    .DOA7 (q[7]), .DOA6 (q[6]), .DOA5 (q[5]), .DOA4 (q[4]), .DOA3 (q[3]),
                    .DOA2 (q[2]), .DOA1 (q[1]), .DOA0 (q[0]),
                    .DOB17 (q[35]), .DOB16 (q[34]), .DOB15 (q[33]), .DOB14 (q[32]), .DOB13 (q[31]),
                    .DOB12 (q[30]), .DOB11 (q[29]), .DOB10 (q[28]), .DOB9 (q[27]), .DOB8 (q[26]),
                    .DOB7 (q[25]), .DOB6 (q[24]), .DOB5 (q[23]), .DOB4 (q[22]), .DOB3 (q[21]),
                    .DOB2 (q[20]), .DOB1 (q[19]), .DOB0 (q[18])
                );
            end
        end
`endif

        if (!PRIMITIVE) begin : words
            reg [WIDTH-1:0] memory [0:(1<<DEPTH_LOG2)-1];
            reg [WIDTH-1:0] head;

            always @(posedge wr_clk)
                if (wr_en)
                    memory[wr_addr] <= wr_data;

            assign rd_data = head;

            if (BLOCK) begin : registered
                reg [WIDTH-1:0] stage;

                always @(posedge rd_clk)
                    if (rd_en)
                        stage <= memory[rd_addr];

                always @(posedge rd_clk)
                    if (out_en)
                        head <= stage;
            end else begin : direct
                always @(posedge rd_clk)
                    if (rd_en)
                        head <= memory[rd_addr];
            end
        end
    endgenerate

endmodule
