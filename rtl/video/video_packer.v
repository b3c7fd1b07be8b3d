// Pyramid word packer and queue

module video_packer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [10:0] last_x,
    input  wire [9:0]  last_y,
    input  wire [20:0] start,
    input  wire [8:0]  pitch,
    input  wire        in_valid,
    input  wire [11:0] in_data,
    input  wire [10:0] in_x,
    input  wire [9:0]  in_y,
    input  wire        pop,
    output wire        head_valid,
    output wire [56:0] head,
    output reg         last_word,
    output reg         overflow
);

    // place three pixels in a word, leftmost in the low bits
    reg  [1:0]  slot;
    reg  [11:0] first_pixel, second_pixel;
    reg  [20:0] row_addr, next_row_addr, word_addr;

    wire        row_begin = in_x == 11'd0;
    wire        row_end   = in_x == last_x;
    wire [1:0]  position  = row_begin ? 2'd0 : slot;
    wire [20:0] row_first = (in_y == 10'd0) ? start : next_row_addr;
    wire [20:0] addr      = row_begin ? row_first : word_addr;
    wire        emit      = in_valid & ((position == 2'd2) | row_end) & ~clear;

    wire [35:0] word = (position == 2'd0) ? {24'd0, in_data}
                     : (position == 2'd1) ? {12'd0, in_data, first_pixel}
                     : {in_data, second_pixel, first_pixel};

    reg         word_valid, word_final;
    reg  [56:0] word_entry;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            slot          <= 2'd0;
            first_pixel   <= 12'd0;
            second_pixel  <= 12'd0;
            row_addr      <= 21'd0;
            next_row_addr <= 21'd0;
            word_addr     <= 21'd0;
            word_valid    <= 1'b0;
            word_final    <= 1'b0;
            word_entry    <= 57'd0;
        end else begin
            next_row_addr <= row_addr + {12'd0, pitch};
            if (in_valid) begin
                slot <= (position == 2'd2) ? 2'd0 : position + 2'd1;
                if (position == 2'd0)
                    first_pixel <= in_data;
                if (position == 2'd1)
                    second_pixel <= in_data;
                if (row_begin)
                    row_addr <= row_first;
                word_addr <= emit ? addr + 21'd1 : addr;
            end
            word_valid <= emit;
            word_final <= emit & row_end & (in_y == last_y);
            word_entry <= {addr, word};
        end

    // two-entry queue towards the arbiter
    reg  [56:0] entry0, entry1;
    reg         valid0, valid1;

    assign head_valid = valid0;
    assign head       = entry0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            entry0   <= 57'd0;
            entry1   <= 57'd0;
            valid0   <= 1'b0;
            valid1   <= 1'b0;
            last_word    <= 1'b0;
            overflow <= 1'b0;
        end else begin
            last_word    <= word_valid & word_final & ~clear;
            overflow <= word_valid & valid1 & ~pop & ~clear;
            if (clear) begin
                valid0 <= 1'b0;
                valid1 <= 1'b0;
            end else if (pop && valid0) begin
                if (valid1) begin
                    entry0 <= entry1;
                    entry1 <= word_entry;
                    valid1 <= word_valid;
                end else begin
                    entry0 <= word_entry;
                    valid0 <= word_valid;
                end
            end else if (word_valid) begin
                if (!valid0) begin
                    entry0 <= word_entry;
                    valid0 <= 1'b1;
                end else if (!valid1) begin
                    entry1 <= word_entry;
                    valid1 <= 1'b1;
                end
            end
        end

endmodule
