// Harris corner detector

module corner_detector (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        pix_valid,
    input  wire [11:0] pix_data,
    input  wire [10:0] pix_x,
    input  wire [9:0]  pix_y,
    input  wire        frame_start,
    input  wire        line_start,
    input  wire        frame_end,
    input  wire [10:0] tag_width,
    input  wire [9:0]  tag_height,
    input  wire [31:0] tag_roi,
    input  wire [31:0] tag_harris,
    input  wire        tag_half,
    output reg         cand_we,
    output reg  [11:0] cand_addr,
    output reg  [10:0] cand_data,
    output reg         cand_done
);

    // A beat is one accepted pixel, and every stage carries the position
    // of the pixel that started it. Line buffer reads take two cycles.
    localparam S_PIXEL    = 2;   // pixel rows out
    localparam S_COLUMN   = 4;   // vertical Scharr terms, window
    localparam S_PRODUCT  = 7;   // products and product rows out
    localparam S_VSUM     = 9;   // vertical tensor sums, window
    localparam S_NMS      = 15;  // R and the row above, window
    localparam S_DECIDE   = 16;  // decision of (x-3, y-3)
    localparam STAGES     = 16;

    // ------------------------------------------------------------------
    // frame settings

    // The tag is stable from a few cycles after frame_start until the next
    // frame_start, which covers every line and the table writes after the
    // last one, so it is used as it stands.
    reg         started;
    reg  [10:0] last_column;
    reg  [9:0]  last_row;
    reg  [5:0]  cells_across;
    reg         end_seen;

    wire accept = pix_valid && (pix_x < tag_width) && (pix_y < tag_height);

    always @(posedge pclk or negedge rst_n)
        if (!rst_n) begin
            started  <= 1'b0;
            end_seen <= 1'b0;
        end else begin
            if (frame_start)
                started <= 1'b0;
            else if (accept)
                started <= 1'b1;

            if (frame_start)
                end_seen <= 1'b0;
            else if (frame_end)
                end_seen <= 1'b1;
        end

    always @(posedge pclk) begin
        last_column  <= tag_width - 11'd4;
        last_row     <= tag_height - 10'd4;
        cells_across <= tag_width[10:5] + {5'd0, tag_width[4:0] != 5'd0};
    end

    // derive the region bounds from the first pixel on
    wire        roi_ready;
    wire [11:0] x_low, x_high, y_low, y_high;

    corner_roi region (
        .clk    (pclk),
        .rst_n  (rst_n),
        .start  (accept && !started),
        .width  (tag_width),
        .height (tag_height),
        .roi    (tag_roi),
        .ready  (roi_ready),
        .x_low  (x_low),
        .x_high (x_high),
        .y_low  (y_low),
        .y_high (y_high)
    );

    // ------------------------------------------------------------------
    // beat valid and position pipeline

    reg [STAGES:1]    valid;
    reg [21*STAGES:1] position;

    always @(posedge pclk or negedge rst_n)
        if (!rst_n)
            valid <= {STAGES{1'b0}};
        else
            valid <= {valid[STAGES-1:1], accept};

    always @(posedge pclk)
        position <= {position[21*(STAGES-1):1], pix_y, pix_x};

    `define CORNER_X(s) position[21*((s)-1)+1 +: 11]
    `define CORNER_Y(s) position[21*((s)-1)+12 +: 10]

    // ------------------------------------------------------------------
    // Scharr gradients

    wire [23:0] pixel_rows;
    wire [11:0] row_above  = pixel_rows[23:12];
    wire [11:0] row_above2 = pixel_rows[11:0];
    reg  [11:0] pixel_s1, pixel_s2;

    always @(posedge pclk) begin
        pixel_s1 <= pix_data;
        pixel_s2 <= pixel_s1;
    end

    // hold rows y-1 and y-2 of every column
    corner_line_buffer #(.WIDTH(24), .BANKED(0)) pixel_buffer (
        .clk     (pclk),
        .wr_en   (valid[S_PIXEL]),
        .wr_addr (`CORNER_X(S_PIXEL)),
        .wr_data ({pixel_s2, row_above}),
        .rd_en   (accept),
        .rd_addr (pix_x),
        .rd_data (pixel_rows)
    );

    // vertical terms of one column
    reg         [12:0] outer_sum;
    reg  signed [12:0] outer_diff;
    reg         [11:0] middle;
    reg         [15:0] smooth_s4;
    reg  signed [12:0] diff_s4;

    always @(posedge pclk) begin
        outer_sum  <= {1'b0, row_above2} + {1'b0, pixel_s2};
        outer_diff <= $signed({1'b0, pixel_s2}) - $signed({1'b0, row_above2});
        middle     <= row_above;
        smooth_s4  <= {2'b0, outer_sum, 1'b0} + {3'b0, outer_sum} + {1'b0, middle, 3'b0} + {3'b0, middle, 1'b0};
        diff_s4    <= outer_diff;
    end

    // horizontal window of the last two columns
    reg         [15:0] smooth_1, smooth_2;
    reg  signed [12:0] diff_1, diff_2;

    always @(posedge pclk)
        if (valid[S_COLUMN]) begin
            smooth_1 <= smooth_s4;
            smooth_2 <= smooth_1;
            diff_1   <= diff_s4;
            diff_2   <= diff_1;
        end

    wire signed [16:0] gradient_x   = $signed({1'b0, smooth_s4}) - $signed({1'b0, smooth_2});
    wire signed [13:0] diff_outer   = diff_s4 + diff_2;

    reg  signed [11:0] ex_s5, ex_s6, ey_s6;
    reg  signed [13:0] diff_outer_s5;
    reg  signed [12:0] diff_middle_s5;

    always @(posedge pclk) begin
        ex_s5          <= gradient_x[16:5];
        diff_outer_s5  <= diff_outer;
        diff_middle_s5 <= diff_1;
    end

    wire signed [17:0] gradient_y = ({{3{diff_outer_s5[13]}}, diff_outer_s5, 1'b0} + {{4{diff_outer_s5[13]}}, diff_outer_s5})
                                  + ({{2{diff_middle_s5[12]}}, diff_middle_s5, 3'b0} + {{4{diff_middle_s5[12]}}, diff_middle_s5, 1'b0});

    always @(posedge pclk) begin
        ex_s6 <= ex_s5;
        ey_s6 <= gradient_y[16:5];
    end

    // ------------------------------------------------------------------
    // tensor products and 3x3 sums

    reg         [22:0] xx_s7, yy_s7;
    reg  signed [23:0] xy_s7;

    always @(posedge pclk) begin
        xx_s7 <= ex_s6 * ex_s6;
        xy_s7 <= ex_s6 * ey_s6;
        yy_s7 <= ey_s6 * ey_s6;
    end

    // hold the products of rows y-2 (upper half) and y-3 of every column
    wire [139:0] product_rows;
    wire [22:0]        xx_above  = product_rows[139:117];
    wire signed [23:0] xy_above  = product_rows[116:93];
    wire [22:0]        yy_above  = product_rows[92:70];
    wire [22:0]        xx_above2 = product_rows[69:47];
    wire signed [23:0] xy_above2 = product_rows[46:23];
    wire [22:0]        yy_above2 = product_rows[22:0];

    corner_line_buffer #(.WIDTH(140), .BANKED(1)) product_buffer (
        .clk     (pclk),
        .wr_en   (valid[S_PRODUCT]),
        .wr_addr (`CORNER_X(S_PRODUCT)),
        .wr_data ({xx_s7, xy_s7, yy_s7, xx_above, xy_above, yy_above}),
        .rd_en   (valid[S_PRODUCT-2]),
        .rd_addr (`CORNER_X(S_PRODUCT-2)),
        .rd_data (product_rows)
    );

    // vertical sums in two steps
    reg         [23:0] xx_pair, yy_pair;
    reg  signed [24:0] xy_pair;
    reg         [22:0] xx_s8, yy_s8;
    reg  signed [23:0] xy_s8;
    reg         [23:0] xx_column, yy_column;
    reg  signed [24:0] xy_column;

    always @(posedge pclk) begin
        xx_pair   <= xx_above + xx_above2;
        xy_pair   <= xy_above + xy_above2;
        yy_pair   <= yy_above + yy_above2;
        xx_s8     <= xx_s7;
        xy_s8     <= xy_s7;
        yy_s8     <= yy_s7;
        xx_column <= xx_pair + xx_s8;
        xy_column <= xy_pair + xy_s8;
        yy_column <= yy_pair + yy_s8;
    end

    // horizontal sums over the window of three columns
    reg         [23:0] xx_column_1, xx_column_2, yy_column_1, yy_column_2;
    reg  signed [24:0] xy_column_1, xy_column_2;

    always @(posedge pclk)
        if (valid[S_VSUM]) begin
            xx_column_1 <= xx_column;
            xx_column_2 <= xx_column_1;
            xy_column_1 <= xy_column;
            xy_column_2 <= xy_column_1;
            yy_column_1 <= yy_column;
            yy_column_2 <= yy_column_1;
        end

    reg         [24:0] xx_near, yy_near;
    reg  signed [25:0] xy_near;
    reg         [23:0] xx_far, yy_far;
    reg  signed [24:0] xy_far;
    reg         [25:0] sxx;
    reg  signed [26:0] sxy;
    reg         [25:0] syy;

    always @(posedge pclk) begin
        xx_near <= xx_column + xx_column_1;
        xy_near <= xy_column + xy_column_1;
        yy_near <= yy_column + yy_column_1;
        xx_far  <= xx_column_2;
        xy_far  <= xy_column_2;
        yy_far  <= yy_column_2;
        sxx     <= {1'b0, xx_near} + {2'b0, xx_far};
        sxy     <= {xy_near[25], xy_near} + {{2{xy_far[24]}}, xy_far};
        syy     <= {1'b0, yy_near} + {2'b0, yy_far};
    end

    // ------------------------------------------------------------------
    // Harris response

    reg         [13:0] a_s12, c_s12;
    reg  signed [14:0] b_s12;
    reg         [14:0] trace_s12;
    reg         [27:0] ac_s13;
    reg         [29:0] bb_s13, trace_sq_s13;
    reg  signed [28:0] det_s14;
    reg         [25:0] trace_term_s14;
    reg         [25:0] response_s15;

    wire signed [29:0] response = {det_s14[28], det_s14} - {4'b0, trace_term_s14};

    always @(posedge pclk) begin
        a_s12          <= sxx[25:12];
        b_s12          <= sxy[26:12];
        c_s12          <= syy[25:12];
        trace_s12      <= {1'b0, sxx[25:12]} + {1'b0, syy[25:12]};
        ac_s13         <= a_s12 * c_s12;
        bb_s13         <= b_s12 * b_s12;
        trace_sq_s13   <= trace_s12 * trace_s12;
        det_s14        <= $signed({1'b0, ac_s13}) - $signed({1'b0, bb_s13[27:0]});
        trace_term_s14 <= trace_sq_s13[29:4];
        // A negative R never wins a comparison that a candidate needs,
        // because a candidate has R > threshold >= 0, so it is stored as 0.
        response_s15   <= (response > 30'sd0) ? response[25:0] : 26'd0;
    end

    // ------------------------------------------------------------------
    // non-maximum suppression

    // Each response buffer column holds R of row y-3 and the pre-flag of
    // the column to its left, which is known one beat later.
    wire [26:0] response_above;
    wire [25:0] r_up     = response_above[26:1];
    wire        pre_up   = response_above[0];
    reg  [25:0] r_left, r_up_left;
    reg         h_left, d_left, a_left;
    reg         region_s15;

    wire [10:0] x_s14 = `CORNER_X(S_NMS-1);
    wire [9:0]  y_s14 = `CORNER_Y(S_NMS-1);
    wire [10:0] x_s15 = `CORNER_X(S_NMS);
    wire [9:0]  y_s15 = `CORNER_Y(S_NMS);

    always @(posedge pclk)
        region_s15 <= roi_ready
                   && {1'b0, x_s14} >= x_low && {1'b0, x_s14} <= x_high
                   && {2'b0, y_s14} >= y_low && {2'b0, y_s14} <= y_high;

    // compare the centre (row y-2, column x-3) with its right neighbour and
    // the row above, and the pixel above the centre with the row below
    wire h_cmp = r_left >= response_s15;
    wire v_cmp = r_left > r_up_left;
    wire d_cmp = r_up_left >= response_s15;
    wire a_cmp = r_left > r_up;
    wire t_cmp = (tag_harris[31:26] == 6'd0) && (r_left > tag_harris[25:0]);

    // Each comparison with the left column was made one beat earlier with
    // the operands swapped, so its complement is reused.
    wire pre_flag  = region_s15 & t_cmp & a_cmp & v_cmp & ~d_left & ~h_left & h_cmp;
    wire candidate = pre_up & ~v_cmp & d_cmp & ~a_left;

    always @(posedge pclk)
        if (valid[S_NMS]) begin
            r_left    <= response_s15;
            r_up_left <= r_up;
            h_left    <= h_cmp;
            d_left    <= d_cmp;
            a_left    <= a_cmp;
        end

    reg  [25:0] response_s16;
    reg         pre_s16;
    reg         decide_s16;
    reg         candidate_s16;
    reg  [25:0] score_s16;
    reg  [10:0] column_s16;
    reg  [9:0]  row_s16;

    always @(posedge pclk) begin
        response_s16  <= response_s15;
        pre_s16       <= pre_flag;
        candidate_s16 <= candidate;
        score_s16     <= r_up_left;
        column_s16    <= x_s15 - 11'd3;
        row_s16       <= y_s15 - 10'd3;
    end

    always @(posedge pclk or negedge rst_n)
        if (!rst_n)
            decide_s16 <= 1'b0;
        else
            decide_s16 <= valid[S_NMS] && x_s15 >= 11'd3 && y_s15 >= 10'd3;

    corner_line_buffer #(.WIDTH(27), .BANKED(0)) response_buffer (
        .clk     (pclk),
        .wr_en   (valid[S_DECIDE]),
        .wr_addr (`CORNER_X(S_DECIDE)),
        .wr_data ({response_s16, pre_s16}),
        .rd_en   (valid[S_NMS-2]),
        .rd_addr (`CORNER_X(S_NMS-2)),
        .rd_data (response_above)
    );

    // ------------------------------------------------------------------
    // best two per cell

    // read the cell state two cycles ahead of its update
    wire [10:0] column_s15 = x_s15 - 11'd3;
    reg  [71:0] cell_read, cell_loaded;

    (* no_rw_check *) reg [71:0] cell_memory [0:63];

    always @(posedge pclk) begin
        cell_read   <= cell_memory[column_s15[10:5]];
        cell_loaded <= cell_read;
    end

    reg  [9:0]  row_base;
    reg         decide_s17;
    reg         candidate_s17;
    reg  [25:0] score_s17;
    reg  [4:0]  cell_x_s17, cell_y_s17;
    reg  [5:0]  cell_column_s17;
    reg  [9:0]  cell_index_s17;
    reg         first_column, first_row, exit_column, exit_row, frame_last;
    reg  [71:0] cell_state;

    always @(posedge pclk or negedge rst_n)
        if (!rst_n)
            decide_s17 <= 1'b0;
        else
            decide_s17 <= decide_s16;

    always @(posedge pclk) begin
        candidate_s17   <= candidate_s16;
        score_s17       <= score_s16;
        cell_x_s17      <= column_s16[4:0];
        cell_y_s17      <= row_s16[4:0];
        cell_column_s17 <= column_s16[10:5];
        cell_index_s17  <= row_base + {4'b0, column_s16[10:5]};
        first_column    <= column_s16[4:0] == 5'd0;
        first_row       <= row_s16[4:0] == 5'd0;
        exit_column     <= column_s16[4:0] == 5'd31 || column_s16 == last_column;
        exit_row        <= row_s16[4:0] == 5'd31 || row_s16 == last_row;
        frame_last      <= column_s16 == last_column && row_s16 == last_row;

        // step the cell row base after the last cell of its last row
        if (decide_s16) begin
            if (row_s16 == 10'd0)
                row_base <= 10'd0;
            else if (row_s16[4:0] == 5'd31 && column_s16 == last_column)
                row_base <= row_base + {4'b0, cells_across};
        end
    end

    // a cell starts empty on its first row and is otherwise reloaded
    wire [71:0] state_in = !first_column ? cell_state :
                           first_row     ? 72'd0 : cell_loaded;
    wire [35:0] best_in   = state_in[71:36];
    wire [35:0] second_in = state_in[35:0];
    wire [35:0] offered   = {score_s17, cell_x_s17, cell_y_s17};

    // an empty entry holds R = 0, which every candidate beats
    wire beats_best   = candidate_s17 && score_s17 > best_in[35:10];
    wire beats_second = candidate_s17 && score_s17 > second_in[35:10];

    wire [35:0] best_out   = beats_best ? offered : best_in;
    wire [35:0] second_out = beats_best ? best_in : beats_second ? offered : second_in;

    always @(posedge pclk)
        if (decide_s17)
            cell_state <= {best_out, second_out};

    always @(posedge pclk)
        if (decide_s17 && exit_column && !exit_row)
            cell_memory[cell_column_s17] <= {best_out, second_out};

    // hand a finished cell to the writer one cycle later from cell_state
    reg        push;
    reg        push_last;
    reg  [9:0] push_index;

    always @(posedge pclk or negedge rst_n)
        if (!rst_n)
            push <= 1'b0;
        else
            push <= decide_s17 && exit_column && exit_row;

    always @(posedge pclk) begin
        push_last  <= frame_last;
        push_index <= cell_index_s17;
    end

    wire [32:0] pushed = {push_last, push_index,
                          cell_state[71:46] != 26'd0, cell_state[45:36],
                          cell_state[35:10] != 26'd0, cell_state[9:0]};

    // ------------------------------------------------------------------
    // candidate table writer

    // Two adjacent cells can finish on consecutive beats when the last cell
    // is four columns wide, so a second slot is kept.
    reg         slot0_valid, slot1_valid, phase;
    reg  [32:0] slot0, slot1;
    reg         done_pending;

    wire pop = slot0_valid && phase;

    always @(posedge pclk or negedge rst_n)
        if (!rst_n) begin
            slot0_valid  <= 1'b0;
            slot1_valid  <= 1'b0;
            phase        <= 1'b0;
            cand_we      <= 1'b0;
            done_pending <= 1'b0;
            cand_done    <= 1'b0;
        end else begin
            cand_we <= slot0_valid;
            if (slot0_valid)
                phase <= ~phase;

            // queue of finished cells
            case ({push, pop})
                2'b10:
                    if (!slot0_valid) begin
                        slot0       <= pushed;
                        slot0_valid <= 1'b1;
                    end else begin
                        slot1       <= pushed;
                        slot1_valid <= 1'b1;
                    end
                2'b01: begin
                    slot0       <= slot1;
                    slot0_valid <= slot1_valid;
                    slot1_valid <= 1'b0;
                end
                2'b11:
                    if (slot1_valid) begin
                        slot0 <= slot1;
                        slot1 <= pushed;
                    end else
                        slot0 <= pushed;
                default: ;
            endcase

            // report the table once its last entry is written and FV fell
            cand_done <= done_pending && end_seen;
            if (frame_start || (done_pending && end_seen))
                done_pending <= 1'b0;
            else if (pop && slot0[32])
                done_pending <= 1'b1;
        end

    always @(posedge pclk) begin
        cand_addr <= {tag_half, slot0[31:22], phase};
        cand_data <= phase ? slot0[10:0] : slot0[21:11];
    end

    `undef CORNER_X
    `undef CORNER_Y

endmodule
