// Pyramid octave: 5x5 binomial smoothing and decimation

module video_reduce #(
    parameter DEPTH     = 640,
    parameter ADDR_BITS = 10
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [10:0] width,
    input  wire [10:0] last_x,
    input  wire [9:0]  height,
    input  wire [9:0]  last_y,
    input  wire        in_valid,
    input  wire [11:0] in_data,
    input  wire [10:0] in_x,
    input  wire [9:0]  in_y,
    output reg         out_valid,
    output reg  [11:0] out_data,
    output reg  [10:0] out_x,
    output reg  [9:0]  out_y
);

    // The height is even, so row H-2 is row H-1 with its low bit cleared.
    // Rows beyond H never arrive.
    wire [9:0] bottom_row = {last_y[9:1], 1'b0};

    // Append one column after the last one. Its output uses column W-2 in
    // place of the missing column W (reflect-101), so its own data is unused.
    // The caller leaves a free cycle after the last pixel of every row.
    reg         tail;
    reg  [9:0]  tail_y;

    wire        step   = in_valid | tail;
    wire [10:0] step_x = tail ? width : in_x;
    wire [9:0]  step_y = tail ? tail_y : in_y;

    // shift the row through five taps
    reg  [11:0] s0, s1, s2, s3, s4;
    reg         h1_valid, h1_first, h1_tail;
    reg  [9:0]  h1_x, h1_y;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tail     <= 1'b0;
            tail_y   <= 10'd0;
            s0       <= 12'd0;
            s1       <= 12'd0;
            s2       <= 12'd0;
            s3       <= 12'd0;
            s4       <= 12'd0;
            h1_valid <= 1'b0;
            h1_first <= 1'b0;
            h1_tail  <= 1'b0;
            h1_x     <= 10'd0;
            h1_y     <= 10'd0;
        end else begin
            tail   <= in_valid & (in_x == last_x) & ~clear;
            tail_y <= in_y;
            if (step) begin
                s0 <= in_data;
                s1 <= s0;
                s2 <= s1;
                s3 <= s2;
                s4 <= s3;
            end
            h1_valid <= step & ~step_x[0] & (step_x != 11'd0) & ~clear;
            h1_first <= step_x == 11'd2;
            h1_tail  <= tail;
            h1_x     <= step_x[10:1] - 10'd1;
            h1_y     <= step_y;
        end

    // horizontal taps, mirrored at both ends
    wire [11:0] tap0 = h1_tail  ? s2 : s0;
    wire [11:0] tap3 = h1_first ? s1 : s3;
    wire [11:0] tap4 = h1_first ? s0 : s4;

    reg         h2_valid;
    reg  [12:0] h2_outer, h2_inner;
    reg  [14:0] h2_centre;
    reg  [9:0]  h2_x, h2_y;
    reg         h2_even, h2_row0, h2_row1, h2_row2, h2_bottom, h2_end, h2_inside;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            h2_valid  <= 1'b0;
            h2_outer  <= 13'd0;
            h2_inner  <= 13'd0;
            h2_centre <= 15'd0;
            h2_x      <= 10'd0;
            h2_y      <= 10'd0;
            h2_even   <= 1'b0;
            h2_row0   <= 1'b0;
            h2_row1   <= 1'b0;
            h2_row2   <= 1'b0;
            h2_bottom <= 1'b0;
            h2_end    <= 1'b0;
            h2_inside <= 1'b0;
        end else begin
            h2_valid  <= h1_valid & ~clear;
            h2_outer  <= {1'b0, tap0} + {1'b0, tap4};
            h2_inner  <= {1'b0, s1} + {1'b0, tap3};
            h2_centre <= {1'b0, s2, 2'b00} + {2'b00, s2, 1'b0};
            h2_x      <= h1_x;
            h2_y      <= h1_y;
            h2_even   <= ~h1_y[0];
            h2_row0   <= h1_y == 10'd0;
            h2_row1   <= h1_y == 10'd1;
            h2_row2   <= h1_y == 10'd2;
            h2_bottom <= h1_y == bottom_row;
            h2_end    <= h1_y == height;
            h2_inside <= h1_y != height;
        end

    // Column sums of the two output rows still open: bits 38:19 complete at
    // the next even row, bits 18:0 at the one after.
    reg  [38:0] column_sums [0:DEPTH-1];
    reg  [38:0] read_sums;

    always @(posedge clk)
        if (h2_valid)
            read_sums <= column_sums[h2_x[ADDR_BITS-1:0]];

    // horizontal sum
    reg         h3_valid;
    reg  [15:0] h3_sum;
    reg  [9:0]  h3_x, h3_y;
    reg         h3_even, h3_row0, h3_row1, h3_row2, h3_bottom, h3_end, h3_inside;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            h3_valid  <= 1'b0;
            h3_sum    <= 16'd0;
            h3_x      <= 10'd0;
            h3_y      <= 10'd0;
            h3_even   <= 1'b0;
            h3_row0   <= 1'b0;
            h3_row1   <= 1'b0;
            h3_row2   <= 1'b0;
            h3_bottom <= 1'b0;
            h3_end    <= 1'b0;
            h3_inside <= 1'b0;
        end else begin
            h3_valid  <= h2_valid & ~clear;
            h3_sum    <= {3'b000, h2_outer} + {1'b0, h2_inner, 2'b00} + {1'b0, h2_centre};
            h3_x      <= h2_x;
            h3_y      <= h2_y;
            h3_even   <= h2_even;
            h3_row0   <= h2_row0;
            h3_row1   <= h2_row1;
            h3_row2   <= h2_row2;
            h3_bottom <= h2_bottom;
            h3_end    <= h2_end;
            h3_inside <= h2_inside;
        end

    // Weight of this row in the sum that completes at the next even row. Row 1
    // counts twice at the top edge, and row H-2 once more at the bottom edge,
    // where it stands in for row H.
    wire [18:0] h4  = {1'b0, h3_sum, 2'b00};
    wire [18:0] h8  = {h3_sum, 3'b000};
    wire [18:0] weighted = !h3_even ? (h3_row1 ? h8 : h4)
                         : h3_bottom ? h8 - {3'b000, h3_sum}
                         : h8 - {2'b00, h3_sum, 1'b0};

    // weight of this row in the sum that completes now, plus the rounding term
    wire [17:0] closing = h3_row2 ? {1'b0, h3_sum, 1'b0}
                        : h3_end  ? 18'd0
                        : {2'b00, h3_sum};

    reg         v1_valid;
    reg  [19:0] v1_a;
    reg  [18:0] v1_b, v1_weighted;
    reg  [17:0] v1_closing;
    reg  [15:0] v1_h;
    reg  [9:0]  v1_x, v1_y;
    reg         v1_even, v1_row0, v1_end, v1_inside;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            v1_valid    <= 1'b0;
            v1_a        <= 20'd0;
            v1_b        <= 19'd0;
            v1_weighted <= 19'd0;
            v1_closing  <= 18'd0;
            v1_h        <= 16'd0;
            v1_x        <= 10'd0;
            v1_y        <= 10'd0;
            v1_even     <= 1'b0;
            v1_row0     <= 1'b0;
            v1_end      <= 1'b0;
            v1_inside   <= 1'b0;
        end else begin
            v1_valid    <= h3_valid & ~clear;
            v1_a        <= read_sums[38:19];
            v1_b        <= h3_row0 ? 19'd0 : read_sums[18:0];
            v1_weighted <= weighted;
            v1_closing  <= closing + 18'd128;
            v1_h        <= h3_sum;
            v1_x        <= h3_x;
            v1_y        <= h3_y;
            v1_even     <= h3_even;
            v1_row0     <= h3_row0;
            v1_end      <= h3_end;
            v1_inside   <= h3_inside;
        end

    // update both sums and close the finished row
    wire [19:0] closed = v1_a + {2'b00, v1_closing};

    reg         v2_write;
    reg  [9:0]  v2_x;
    reg  [19:0] v2_a;
    reg  [18:0] v2_b;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            v2_write  <= 1'b0;
            v2_x      <= 10'd0;
            v2_a      <= 20'd0;
            v2_b      <= 19'd0;
            out_valid <= 1'b0;
            out_data  <= 12'd0;
            out_x     <= 11'd0;
            out_y     <= 10'd0;
        end else begin
            v2_write  <= v1_valid & v1_inside & ~clear;
            v2_x      <= v1_x;
            v2_a      <= (v1_even ? {1'b0, v1_b} : v1_a) + {1'b0, v1_weighted};
            v2_b      <= v1_even ? {3'b000, v1_h} : v1_b + {1'b0, v1_h, 2'b00};
            out_valid <= v1_valid & v1_even & ~v1_row0 & (v1_inside | v1_end) & ~clear;
            out_data  <= closed[19:8];
            out_x     <= {1'b0, v1_x};
            out_y     <= {1'b0, v1_y[9:1]} - 10'd1;
        end

    always @(posedge clk)
        if (v2_write)
            column_sums[v2_x[ADDR_BITS-1:0]] <= {v2_a, v2_b};

endmodule
