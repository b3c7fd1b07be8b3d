// Pyramid word packer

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

    // Hold one word for the arbiter. Level 0 has priority and sends at most
    // two words in a row, at its row end, which never meets the row end of
    // level 1 or 2, so one word of holding is enough. A lost word still marks
    // the frame bad.
    reg         valid;
    reg  [56:0] entry;

    assign head_valid = valid;
    assign head       = entry;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            slot          <= 2'd0;
            first_pixel   <= 12'd0;
            second_pixel  <= 12'd0;
            row_addr      <= 21'd0;
            next_row_addr <= 21'd0;
            word_addr     <= 21'd0;
            valid         <= 1'b0;
            entry         <= 57'd0;
            last_word     <= 1'b0;
            overflow      <= 1'b0;
        end else begin
            // A buffer holds fewer than 2^19 words, so bits 20:19 never carry.
            next_row_addr <= {row_addr[20:19], row_addr[18:0] + {10'd0, pitch}};
            if (in_valid) begin
                slot <= (position == 2'd2) ? 2'd0 : position + 2'd1;
                if (position == 2'd0)
                    first_pixel <= in_data;
                if (position == 2'd1)
                    second_pixel <= in_data;
                if (row_begin)
                    row_addr <= row_first;
                word_addr <= emit ? {addr[20:19], addr[18:0] + 19'd1} : addr;
            end

            last_word <= emit & row_end & (in_y == last_y);
            overflow  <= emit & valid & ~pop;
            if (clear)
                valid <= 1'b0;
            else if (emit)
                valid <= 1'b1;
            else if (pop)
                valid <= 1'b0;
            if (emit)
                entry <= {addr, word};
        end

endmodule
