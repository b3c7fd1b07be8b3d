// Engine patch buffers and pass datapath

module engine_pass (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               abort,
    input  wire [15:0]        huber_k,

    // patch pixels from the fetch unit
    input  wire               pw_valid,
    input  wire               pw_ctx,
    input  wire               pw_kind,
    input  wire [9:0]         pw_addr,
    input  wire [35:0]        pw_data,
    input  wire               pw_done,
    output wire               patch_done,
    output wire               patch_done_ctx,
    output wire               patch_done_kind,

    // pass start
    output wire               pass_ready,
    output wire               pass_drained,
    output reg                pass_mode,
    input  wire               start,
    input  wire               start_mode,
    input  wire               start_ctx,
    input  wire [15:0]        start_px,
    input  wire [14:0]        start_py,
    input  wire signed [16:0] start_vx,
    input  wire signed [16:0] start_vy,
    input  wire signed [11:0] start_jx,
    input  wire signed [10:0] start_jy,
    input  wire [10:0]        width_l,
    input  wire [9:0]         height_l,

    // five sums of a finished pass and its residual sum
    output reg                sv_valid,
    input  wire               sv_ready,
    output reg                sv_ctx,
    output reg                sv_prologue,
    output reg  [40:0]        sv_gxx,
    output reg  [40:0]        sv_gxy,
    output reg  [40:0]        sv_gyy,
    output reg  [40:0]        sv_bx,
    output reg  [40:0]        sv_by,
    output reg  [39:0]        sv_residual
);

    localparam DEPTH = 24;

    // ------------------------------------------------------------------
    // patch writes

    reg        w1_valid, w1_ctx, w1_kind;
    reg [35:0] w1_data;
    reg [7:0]  w1_word;
    reg        w2_valid, w2_ctx, w2_kind;
    reg [35:0] w2_data;
    reg [7:0]  w2_word;
    reg [4:0]  w2_row;
    reg        w3_valid;
    reg [1:0]  w3_bank;
    reg [7:0]  w3_addr;
    reg [35:0] w3_data;
    reg [3:0]  done_pipe;
    reg [1:0]  done_tag [0:3];

    wire [19:0] addr_x683 = {1'b0, pw_addr, 9'd0} + {3'd0, pw_addr, 7'd0} + {5'd0, pw_addr, 5'd0}
                          + {7'd0, pw_addr, 3'd0} + {9'd0, pw_addr, 1'd0} + {10'd0, pw_addr};
    wire [12:0] word_x43  = {w1_word, 5'd0} + {2'd0, w1_word, 3'd0} + {4'd0, w1_word, 1'd0} + {5'd0, w1_word};
    wire [7:0]  prev_col  = w2_word - {1'b0, w2_row, 2'd0} - {2'd0, w2_row, 1'd0};

    // split the write address into row and word
    always @(posedge clk) begin
        w1_data <= pw_data;
        w1_ctx  <= pw_ctx;
        w1_kind <= pw_kind;
        w1_word <= addr_x683[18:11];

        w2_data <= w1_data;
        w2_ctx  <= w1_ctx;
        w2_kind <= w1_kind;
        w2_word <= w1_word;
        w2_row  <= w1_kind ? w1_word[7:3] : word_x43[12:8];

        // bank the previous patch by row mod 4 and the next by row and word parity
        w3_data <= w2_data;
        if (w2_kind) begin
            w3_bank <= {w2_row[0], w2_word[0]};
            w3_addr <= {1'b1, w2_ctx, w2_row[4:1], w2_word[2:1]};
        end else begin
            w3_bank <= w2_row[1:0];
            w3_addr <= {1'b0, w2_ctx, w2_row[4:2], prev_col[2:0]};
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            w1_valid  <= 1'b0;
            w2_valid  <= 1'b0;
            w3_valid  <= 1'b0;
            done_pipe <= 4'd0;
        end else begin
            w1_valid  <= pw_valid;
            w2_valid  <= w1_valid;
            w3_valid  <= w2_valid;

            // Drop done pulses still in the pipe at an abort, which clears
            // the patch counts, or a late pulse would count one below zero
            // and leave the context waiting for good.
            if (abort)
                done_pipe <= 4'd0;
            else
                done_pipe <= {done_pipe[2:0], pw_done};
        end

    // The fetch unit pulses pw_done the cycle after the last write, when the
    // shared pw_ctx and pw_kind may already serve another engine, so the tag
    // of this engine's last write is kept.
    reg [1:0] write_tag;

    always @(posedge clk)
        if (pw_valid)
            write_tag <= {pw_ctx, pw_kind};

    always @(posedge clk) begin
        done_tag[0] <= pw_valid ? {pw_ctx, pw_kind} : write_tag;
        done_tag[1] <= done_tag[0];
        done_tag[2] <= done_tag[1];
        done_tag[3] <= done_tag[2];
    end

    assign patch_done      = done_pipe[3];
    assign patch_done_ctx  = done_tag[3][1];
    assign patch_done_kind = done_tag[3][0];

    // ------------------------------------------------------------------
    // patch banks

    reg  [35:0] bank0 [0:255];
    reg  [35:0] bank1 [0:255];
    reg  [35:0] bank2 [0:255];
    reg  [35:0] bank3 [0:255];
    reg  [7:0]  rd_addr0, rd_addr1, rd_addr2, rd_addr3;
    reg  [35:0] rd_q0, rd_q1, rd_q2, rd_q3;

    always @(posedge clk) begin
        if (w3_valid && w3_bank == 2'd0) bank0[w3_addr] <= w3_data;
        if (w3_valid && w3_bank == 2'd1) bank1[w3_addr] <= w3_data;
        if (w3_valid && w3_bank == 2'd2) bank2[w3_addr] <= w3_data;
        if (w3_valid && w3_bank == 2'd3) bank3[w3_addr] <= w3_data;
        rd_q0 <= bank0[rd_addr0];
        rd_q1 <= bank1[rd_addr1];
        rd_q2 <= bank2[rd_addr2];
        rd_q3 <= bank3[rd_addr3];
    end

    // ------------------------------------------------------------------
    // pass sequencer

    reg               issuing;
    reg  [1:0]        setup;
    reg               seq_ctx;
    reg  signed [17:0] guess_x, guess_y;
    reg  [4:0]        frac_x, frac_y;
    reg  [3:0]        base_row, base_col;
    reg  [2:0]        base_word;
    reg  [1:0]        base_pos;
    reg  signed [11:0] col_origin;
    reg  signed [10:0] row_origin;

    // the start geometry holds from the cycle after start until the next start
    wire [15:0]        seq_px     = start_px;
    wire [14:0]        seq_py     = start_py;
    wire signed [16:0] seq_vx     = start_vx;
    wire signed [16:0] seq_vy     = start_vy;
    wire signed [11:0] seq_jx     = start_jx;
    wire signed [10:0] seq_jy     = start_jy;
    wire [10:0]        seq_width  = width_l;
    wire [9:0]         seq_height = height_l;

    reg  [3:0]        row;
    reg  [4:0]        col;
    reg  [2:0]        word;
    reg  [1:0]        pos;
    reg  [7:0]        widx;
    reg  signed [11:0] img_col;
    reg  signed [10:0] img_row;

    // row end, last row and window column flags, registered one step ahead
    reg  col_end, row_final, col_inside, seq_last;
    wire seq_first = (row == 4'd0) && (col == (pass_mode ? 5'd0 : 5'd3));

    // The last item waits for the sums register to empty. Issue is kept as a
    // net of its own, one LUT from flops, because it enables about a hundred
    // registers across the engine.
    (* keep *) wire issue = issuing && !(seq_last && sv_valid);

    // A drained flag one cycle old is exact whenever pass_ready is high, because
    // nothing can have been issued in the cycle before.
    reg  [DEPTH:1] valid_pipe;
    reg            drained_r;
    assign pass_ready   = !issuing && (setup == 2'd0) && !start;
    assign pass_drained = drained_r;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            drained_r <= 1'b1;
        else
            drained_r <= (valid_pipe == {DEPTH{1'b0}}) && !issuing && (setup == 2'd0) && !start;

    wire [3:0] guess_col = guess_x[8:5] - seq_jx[3:0] + 4'd4;
    wire [3:0] guess_row = guess_y[8:5] - seq_jy[3:0] + 4'd4;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            issuing   <= 1'b0;
            setup     <= 2'd0;
            pass_mode <= 1'b0;
            seq_ctx   <= 1'b0;
            row       <= 4'd0;
            col       <= 5'd0;
            col_end    <= 1'b0;
            row_final  <= 1'b0;
            col_inside <= 1'b0;
            seq_last   <= 1'b0;
        end else if (abort) begin
            issuing <= 1'b0;
            setup   <= 2'd0;
        end else begin
            // latch the pass
            if (start) begin
                pass_mode <= start_mode;
                seq_ctx   <= start_ctx;
                setup     <= 2'd1;
            end

            // count the setup cycles
            if (setup == 2'd1)
                setup <= 2'd2;

            if (setup == 2'd2)
                setup <= 2'd3;

            if (setup == 2'd3) begin
                setup     <= 2'd0;
                issuing   <= 1'b1;
                row       <= 4'd0;
                col       <= 5'd0;
                col_end    <= 1'b0;
                row_final  <= 1'b0;
                col_inside <= pass_mode;
                seq_last   <= 1'b0;
            end

            // step through the window row by row
            if (issue) begin
                if (seq_last)
                    issuing <= 1'b0;
                if (col_end) begin
                    col        <= 5'd0;
                    row        <= row + 4'd1;
                    col_end    <= 1'b0;
                    row_final  <= row + 4'd1 == 4'd14;
                    col_inside <= pass_mode;
                    seq_last   <= 1'b0;
                end else begin
                    col        <= col + 5'd1;
                    col_end    <= col + 5'd1 == (pass_mode ? 5'd14 : 5'd17);
                    col_inside <= pass_mode || (col + 5'd1 >= 5'd3);
                    seq_last   <= row_final && col + 5'd1 == (pass_mode ? 5'd14 : 5'd17);
                end
            end
        end

`ifndef SYNTHESIS
    // check the registered last item flag
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (rst_n && seq_last != (row_final && col_end)) begin
            $display("FAIL engine_pass: last item flag differs from its row and column flags");
            $fatal(1);
        end
    /* verilator lint_on SYNCASYNCNET */
`endif

    // Derive the pass geometry. These registers have no reset, and a process of
    // their own keeps the reset out of their enables.
    always @(posedge clk)
        if (!abort) begin
            if (setup == 2'd1) begin
                guess_x <= $signed({2'b00, seq_px}) + seq_vx;
                guess_y <= $signed({3'b000, seq_py}) + seq_vy;
            end

            if (setup == 2'd2) begin
                if (pass_mode) begin
                    frac_x   <= guess_x[4:0];
                    frac_y   <= guess_y[4:0];
                    base_col <= guess_col;
                    base_row <= guess_row;
                end else begin
                    frac_x   <= seq_px[4:0];
                    frac_y   <= seq_py[4:0];
                    base_col <= 4'd0;
                    base_row <= 4'd0;
                end
                col_origin <= $signed({1'b0, seq_px[15:5]}) - 12'sd9;
                row_origin <= $signed({1'b0, seq_py[14:5]}) - 11'sd7;
            end

            if (setup == 2'd3) begin
                base_word <= (base_col >= 4'd6) ? 3'd2 : (base_col >= 4'd3) ? 3'd1 : 3'd0;
                base_pos  <= (base_col >= 4'd6) ? base_col[1:0] - 2'd2
                           : (base_col >= 4'd3) ? base_col[1:0] - 2'd3 : base_col[1:0];
            end
        end

    // running positions of the current item
    wire [1:0] pos_next  = (pos == 2'd2) ? 2'd0 : pos + 2'd1;
    wire [2:0] word_next = (pos == 2'd2) ? word + 3'd1 : word;
    wire       row_end   = col_end;

    always @(posedge clk)
        if (setup == 2'd3) begin
            word    <= (base_col >= 4'd6) ? 3'd2 : (base_col >= 4'd3) ? 3'd1 : 3'd0;
            pos     <= (base_col >= 4'd6) ? base_col[1:0] - 2'd2
                     : (base_col >= 4'd3) ? base_col[1:0] - 2'd3 : base_col[1:0];
            widx    <= 8'd0;
            img_col <= col_origin;
            img_row <= row_origin;
        end else if (issue) begin
            if (row_end) begin
                word    <= base_word;
                pos     <= base_pos;
                img_col <= col_origin;
                img_row <= img_row + 11'sd1;
            end else begin
                word    <= word_next;
                pos     <= pos_next;
                img_col <= img_col + 12'sd1;
            end
            if (col_inside)
                widx <= widx + 8'd1;
        end

    // bank addresses of the current item
    wire [4:0] next_row    = base_row + row;
    wire [4:0] next_row_up = next_row + 5'd1;
    wire [3:0] word_up     = word + 3'd1;
    wire [4:0] even_row    = next_row[0] ? next_row_up : next_row;
    wire [4:0] odd_row     = next_row[0] ? next_row : next_row_up;
    wire [3:0] even_word   = word[0] ? word_up : {1'b0, word};
    wire [3:0] odd_word    = word[0] ? {1'b0, word} : word_up;
    wire [2:0] quad        = {1'b0, row[3:2]};

    always @(*) begin
        if (pass_mode) begin
            rd_addr0 = {1'b1, seq_ctx, even_row[4:1], even_word[2:1]};
            rd_addr1 = {1'b1, seq_ctx, even_row[4:1], odd_word[2:1]};
            rd_addr2 = {1'b1, seq_ctx, odd_row[4:1],  even_word[2:1]};
            rd_addr3 = {1'b1, seq_ctx, odd_row[4:1],  odd_word[2:1]};
        end else begin
            rd_addr0 = {1'b0, seq_ctx, quad + (row[1:0] > 2'd0), word};
            rd_addr1 = {1'b0, seq_ctx, quad + (row[1:0] > 2'd1), word};
            rd_addr2 = {1'b0, seq_ctx, quad + (row[1:0] > 2'd2), word};
            rd_addr3 = {1'b0, seq_ctx, quad,                      word};
        end
    end

    // item flags along the pipeline
    wire in_row  = (img_row >= 0) && (img_row < $signed({1'b0, seq_height}));
    wire in_row2 = (img_row + 11'sd1 >= 0) && (img_row + 11'sd1 < $signed({1'b0, seq_height}));
    wire in_col  = (img_col >= 0) && (img_col < $signed({1'b0, seq_width}));

    reg  [DEPTH:1] first_pipe, last_pipe, out_pipe, ctx_pipe;
    reg  [7:0]     widx_pipe [1:DEPTH];
    reg  [1:0]     pos_1;
    reg  [1:0]     rot_1;
    reg            odd_row_1, odd_word_1;
    reg  [2:0]     mask_1, mask_2, mask_3, mask_4, mask_5, mask_6;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            valid_pipe <= {DEPTH{1'b0}};
        else if (abort)
            valid_pipe <= {DEPTH{1'b0}};
        else
            valid_pipe <= {valid_pipe[DEPTH-1:1], issue};

    always @(posedge clk) begin : item_flags
        integer s;
        first_pipe <= {first_pipe[DEPTH-1:1], seq_first};
        last_pipe  <= {last_pipe[DEPTH-1:1], seq_last};
        out_pipe   <= {out_pipe[DEPTH-1:1], col_inside};
        ctx_pipe   <= {ctx_pipe[DEPTH-1:1], seq_ctx};
        widx_pipe[1] <= widx;
        for (s = 2; s <= DEPTH; s = s + 1)
            widx_pipe[s] <= widx_pipe[s-1];

        pos_1      <= pos;
        rot_1      <= row[1:0];
        odd_row_1  <= next_row[0];
        odd_word_1 <= word[0];
        mask_1     <= {in_col, in_row2, in_row};
        mask_2     <= mask_1;
        mask_3     <= mask_2;
        mask_4     <= mask_3;
        mask_5     <= mask_4;
        mask_6     <= mask_5;
    end

    // ------------------------------------------------------------------
    // stage 2 to 3: pick pixels out of the words

    // Copies of pass_mode split its fanout. A copy one cycle old is exact, because
    // a pass of the other kind starts only on an empty pipeline.
    (* keep *) reg mode_pixel;
    (* keep *) reg mode_front;
    (* keep *) reg mode_back;

    always @(posedge clk) begin
        mode_pixel <= pass_mode;
        mode_front <= pass_mode;
        mode_back  <= pass_mode;
    end

    reg [35:0] word0_2, word1_2, word2_2, word3_2;

    always @(posedge clk) begin
        word0_2 <= rd_q0;
        word1_2 <= rd_q1;
        word2_2 <= rd_q2;
        word3_2 <= rd_q3;
    end

    // One-hot choice of word and pixel for each output, decoded a stage early so
    // that the wide selection has registered controls of small fanout.
    function [11:0] field;
        input [1:0] word_index;
        input [1:0] index;
        reg   [2:0] slot;
        begin
            slot = (index == 2'd0) ? 3'b001 : (index == 2'd1) ? 3'b010 : 3'b100;
            case (word_index)
                2'd0:    field = {9'd0, slot};
                2'd1:    field = {6'd0, slot, 3'd0};
                2'd2:    field = {3'd0, slot, 6'd0};
                default: field = {slot, 9'd0};
            endcase
        end
    endfunction

    wire [1:0] top_lo_1    = {odd_row_1, odd_word_1};
    wire [1:0] top_hi_1    = {odd_row_1, !odd_word_1};
    wire [1:0] bottom_lo_1 = {!odd_row_1, odd_word_1};
    wire [1:0] bottom_hi_1 = {!odd_row_1, !odd_word_1};
    wire       wrap_1      = pos_1 == 2'd2;

    reg  [11:0] select0_2, select1_2, select2_2, select3_2;

    always @(posedge clk)
        if (mode_pixel) begin
            select0_2 <= field(top_lo_1, pos_1);
            select1_2 <= wrap_1 ? field(top_hi_1, 2'd0) : field(top_lo_1, pos_1 + 2'd1);
            select2_2 <= field(bottom_lo_1, pos_1);
            select3_2 <= wrap_1 ? field(bottom_hi_1, 2'd0) : field(bottom_lo_1, pos_1 + 2'd1);
        end else begin
            select0_2 <= field(rot_1, pos_1);
            select1_2 <= field(rot_1 + 2'd1, pos_1);
            select2_2 <= field(rot_1 + 2'd2, pos_1);
            select3_2 <= field(rot_1 + 2'd3, pos_1);
        end

    function [11:0] gather;
        input [11:0] select;
        input [35:0] w0, w1, w2, w3;
        begin
            gather = ({12{select[0]}} & w0[11:0])  | ({12{select[1]}} & w0[23:12])  | ({12{select[2]}} & w0[35:24])
                   | ({12{select[3]}} & w1[11:0])  | ({12{select[4]}} & w1[23:12])  | ({12{select[5]}} & w1[35:24])
                   | ({12{select[6]}} & w2[11:0])  | ({12{select[7]}} & w2[23:12])  | ({12{select[8]}} & w2[35:24])
                   | ({12{select[9]}} & w3[11:0])  | ({12{select[10]}} & w3[23:12]) | ({12{select[11]}} & w3[35:24]);
        end
    endfunction

    reg [11:0] pix0_3, pix1_3, pix2_3, pix3_3;

    always @(posedge clk) begin
        pix0_3 <= gather(select0_2, word0_2, word1_2, word2_2, word3_2);
        pix1_3 <= gather(select1_2, word0_2, word1_2, word2_2, word3_2);
        pix2_3 <= gather(select2_2, word0_2, word1_2, word2_2, word3_2);
        pix3_3 <= gather(select3_2, word0_2, word1_2, word2_2, word3_2);
    end

    // ------------------------------------------------------------------
    // prologue stages 4 to 7: Scharr gradients of column k-1

    reg [11:0] col_a0, col_a1, col_a2, col_a3;
    reg [11:0] col_b0, col_b1, col_b2, col_b3;
    reg [11:0] col_c0, col_c1, col_c2, col_c3;

    always @(posedge clk)
        if (valid_pipe[3]) begin
            col_a0 <= col_b0; col_a1 <= col_b1; col_a2 <= col_b2; col_a3 <= col_b3;
            col_b0 <= col_c0; col_b1 <= col_c1; col_b2 <= col_c2; col_b3 <= col_c3;
            col_c0 <= pix0_3; col_c1 <= pix1_3; col_c2 <= pix2_3; col_c3 <= pix3_3;
        end

    reg signed [12:0] dh0_5, dh1_5, dh2_5, dh3_5;
    reg signed [12:0] dv1a_5, dv1b_5, dv1c_5, dv2a_5, dv2b_5, dv2c_5;
    reg        [11:0] top_5, bottom_5;

    always @(posedge clk) begin
        dh0_5    <= $signed({1'b0, col_c0}) - $signed({1'b0, col_a0});
        dh1_5    <= $signed({1'b0, col_c1}) - $signed({1'b0, col_a1});
        dh2_5    <= $signed({1'b0, col_c2}) - $signed({1'b0, col_a2});
        dh3_5    <= $signed({1'b0, col_c3}) - $signed({1'b0, col_a3});
        dv1a_5   <= $signed({1'b0, col_a2}) - $signed({1'b0, col_a0});
        dv1b_5   <= $signed({1'b0, col_b2}) - $signed({1'b0, col_b0});
        dv1c_5   <= $signed({1'b0, col_c2}) - $signed({1'b0, col_c0});
        dv2a_5   <= $signed({1'b0, col_a3}) - $signed({1'b0, col_a1});
        dv2b_5   <= $signed({1'b0, col_b3}) - $signed({1'b0, col_b1});
        dv2c_5   <= $signed({1'b0, col_c3}) - $signed({1'b0, col_c1});
        top_5    <= col_b1;
        bottom_5 <= col_b2;
    end

    reg signed [13:0] hx1_6, hx2_6, hy1_6, hy2_6;
    reg signed [12:0] cx1_6, cx2_6, cy1_6, cy2_6;
    reg        [11:0] top_6, bottom_6;

    always @(posedge clk) begin
        hx1_6    <= dh0_5 + dh2_5;
        hx2_6    <= dh1_5 + dh3_5;
        hy1_6    <= dv1a_5 + dv1c_5;
        hy2_6    <= dv2a_5 + dv2c_5;
        cx1_6    <= dh1_5;
        cx2_6    <= dh2_5;
        cy1_6    <= dv1b_5;
        cy2_6    <= dv2b_5;
        top_6    <= top_5;
        bottom_6 <= bottom_5;
    end

    // 3a + 10b without multipliers
    function signed [17:0] scharr;
        input signed [13:0] side;
        input signed [12:0] centre;
        begin
            scharr = ($signed({{4{side[13]}}, side}) <<< 1) + $signed({{4{side[13]}}, side})
                   + ($signed({{5{centre[12]}}, centre}) <<< 3) + ($signed({{5{centre[12]}}, centre}) <<< 1);
        end
    endfunction

    reg signed [17:0] gx1_7, gx2_7, gy1_7, gy2_7;
    reg        [11:0] top_7, bottom_7;

    // zero the gradient outside the level
    wire keep1 = mask_6[0] && mask_6[2];
    wire keep2 = mask_6[1] && mask_6[2];

    always @(posedge clk) begin
        gx1_7    <= keep1 ? scharr(hx1_6, cx1_6) : 18'sd0;
        gy1_7    <= keep1 ? scharr(hy1_6, cy1_6) : 18'sd0;
        gx2_7    <= keep2 ? scharr(hx2_6, cx2_6) : 18'sd0;
        gy2_7    <= keep2 ? scharr(hy2_6, cy2_6) : 18'sd0;
        top_7    <= top_6;
        bottom_7 <= bottom_6;
    end

    // ------------------------------------------------------------------
    // shared multipliers, operands and products registered in the blocks

    reg  signed [17:0] mv0_a, mv0_b, mv1_a, mv1_b, mh_a, mh_b;
    reg  signed [17:0] mj_a, mj_b, mwx_a, mwx_b, mwy_a, mwy_b;
    reg  signed [17:0] m1_a, m2_a, m3_a;
    wire signed [17:0] m1_b, m2_b, m3_b, m4_a, m4_b, m5_a, m5_b;
    wire signed [35:0] mv0_p, mv1_p, mh_p, mj_p, mwx_p, mwy_p;
    wire signed [35:0] m1_p, m2_p, m3_p, m4_p, m5_p;

    track_mult mv0_mult (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(mv0_a), .b(mv0_b), .p(mv0_p));
    track_mult mv1_mult (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(mv1_a), .b(mv1_b), .p(mv1_p));
    track_mult mh_mult  (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(mh_a), .b(mh_b), .p(mh_p));
    track_mult mj_mult  (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(mj_a), .b(mj_b), .p(mj_p));
    track_mult mwx_mult (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(mwx_a), .b(mwx_b), .p(mwx_p));
    track_mult mwy_mult (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(mwy_a), .b(mwy_b), .p(mwy_p));
    track_mult m1_mult  (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(m1_a), .b(m1_b), .p(m1_p));
    track_mult m2_mult  (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(m2_a), .b(m2_b), .p(m2_p));
    track_mult m3_mult  (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(m3_a), .b(m3_b), .p(m3_p));
    track_mult m4_mult  (.clk(clk), .operand_enable(1'b1), .operand_reset(!mode_back), .product_enable(1'b1), .a(m4_a), .b(m4_b), .p(m4_p));
    track_mult m5_mult  (.clk(clk), .operand_enable(1'b1), .operand_reset(!mode_back), .product_enable(1'b1), .a(m5_a), .b(m5_b), .p(m5_p));

    // fractions travel with their items, since passes follow each other closely
    reg [4:0] fx_pipe [1:11];
    reg [4:0] fy_pipe [1:7];

    always @(posedge clk) begin : fraction_delay
        integer s;
        fx_pipe[1] <= frac_x;
        fy_pipe[1] <= frac_y;
        for (s = 2; s <= 11; s = s + 1)
            fx_pipe[s] <= fx_pipe[s-1];
        for (s = 2; s <= 7; s = s + 1)
            fy_pipe[s] <= fy_pipe[s-1];
    end

    // ------------------------------------------------------------------
    // iteration stages 4 to 9: bilinear J

    reg [11:0] n00_4, n01_4, n00_5, n01_5;
    reg [16:0] v0_6, v1_6, v0_7, v0_8;

    always @(posedge clk) begin
        n00_4 <= pix0_3;
        n01_4 <= pix1_3;
        n00_5 <= n00_4;
        n01_5 <= n01_4;
        v0_6  <= {n00_5, 5'd0} + mv0_p[16:0];
        v1_6  <= {n01_5, 5'd0} + mv1_p[16:0];
        v0_7  <= v0_6;
        v0_8  <= v0_7;
    end

    reg  [15:0] j_9;
    wire [21:0] j_sum_8 = {v0_8, 5'd0} + mj_p[21:0] + 22'd32;

    always @(posedge clk)
        j_9 <= j_sum_8[21:6];

    // ------------------------------------------------------------------
    // prologue stages 8 to 14: bilinear I, Ix, Iy

    reg        [11:0] top_8, top_9;
    reg signed [17:0] gx1_8, gy1_8, gx1_9, gy1_9;
    reg        [16:0] vp_cur, vp_prev;
    reg signed [21:0] vgx_cur, vgx_prev, vgy_cur, vgy_prev;

    always @(posedge clk) begin
        top_8 <= top_7;
        top_9 <= top_8;
        gx1_8 <= gx1_7;
        gy1_8 <= gy1_7;
        gx1_9 <= gx1_8;
        gy1_9 <= gy1_8;
        if (valid_pipe[9]) begin
            vp_prev  <= vp_cur;
            vgx_prev <= vgx_cur;
            vgy_prev <= vgy_cur;
            vp_cur   <= {top_9, 5'd0} + mv0_p[16:0];
            vgx_cur  <= ($signed({{4{gx1_9[17]}}, gx1_9}) <<< 5) + $signed(mv1_p[21:0]);
            vgy_cur  <= ($signed({{4{gy1_9[17]}}, gy1_9}) <<< 5) + $signed(mh_p[21:0]);
        end
    end

    wire signed [22:0] dvgx = vgx_cur - vgx_prev;
    wire signed [22:0] dvgy = vgy_cur - vgy_prev;

    // fraction times the upper part of a column difference, in two halves
    function signed [10:0] frac_part;
        input [4:0]        frac;
        input signed [5:0] value;
        input integer      low;
        input integer      high;
        integer            t;
        begin
            frac_part = 11'sd0;
            for (t = low; t <= high; t = t + 1)
                if (frac[t])
                    frac_part = frac_part + ($signed({{5{value[5]}}, value}) <<< t);
        end
    endfunction

    reg        [16:0] vp_11, vp_12, vp_13;
    reg signed [21:0] vgx_11, vgy_11, vgx_12, vgy_12, vgx_13, vgy_13;
    reg signed [5:0]  dvgx_hi_11, dvgy_hi_11;
    reg signed [10:0] hx_low_12, hx_high_12, hy_low_12, hy_high_12;
    reg signed [10:0] fx_hi_x_13, fx_hi_y_13;
    reg        [21:0] mj_13, mwx_13, mwy_13;

    always @(posedge clk) begin
        vp_11      <= vp_prev;
        vgx_11     <= vgx_prev;
        vgy_11     <= vgy_prev;
        dvgx_hi_11 <= dvgx[22:17];
        dvgy_hi_11 <= dvgy[22:17];
        vp_12      <= vp_11;
        vgx_12     <= vgx_11;
        vgy_12     <= vgy_11;
        hx_low_12  <= frac_part(fx_pipe[11], dvgx_hi_11, 0, 2);
        hx_high_12 <= frac_part(fx_pipe[11], dvgx_hi_11, 3, 4);
        hy_low_12  <= frac_part(fx_pipe[11], dvgy_hi_11, 0, 2);
        hy_high_12 <= frac_part(fx_pipe[11], dvgy_hi_11, 3, 4);
        vp_13      <= vp_12;
        vgx_13     <= vgx_12;
        vgy_13     <= vgy_12;
        fx_hi_x_13 <= hx_low_12 + hx_high_12;
        fx_hi_y_13 <= hy_low_12 + hy_high_12;
        mj_13      <= mj_p[21:0];
        mwx_13     <= mwx_p[21:0];
        mwy_13     <= mwy_p[21:0];
    end

    reg        [21:0] i_raw_14;
    reg signed [27:0] ix_raw_14, iy_raw_14;

    always @(posedge clk) begin
        i_raw_14  <= {vp_13, 5'd0} + mj_13;
        ix_raw_14 <= ($signed({{6{vgx_13[21]}}, vgx_13}) <<< 5) + ($signed({{17{fx_hi_x_13[10]}}, fx_hi_x_13}) <<< 17)
                   + $signed({6'd0, mwx_13});
        iy_raw_14 <= ($signed({{6{vgy_13[21]}}, vgy_13}) <<< 5) + ($signed({{17{fx_hi_y_13[10]}}, fx_hi_y_13}) <<< 17)
                   + $signed({6'd0, mwy_13});
    end

    wire       [21:0] i_round_14  = i_raw_14 + 22'd32;
    wire signed [27:0] ix_round_14 = ix_raw_14 + 28'sd1024;
    wire signed [27:0] iy_round_14 = iy_raw_14 + 28'sd1024;

    reg        [15:0] i_15;
    reg signed [16:0] ix_15, iy_15;

    always @(posedge clk) begin
        i_15  <= i_round_14[21:6];
        ix_15 <= ix_round_14[27:11];
        iy_15 <= iy_round_14[27:11];
    end

    // ------------------------------------------------------------------
    // window store: I, Ix, Iy of the 225 window pixels of each context

    reg  [49:0] window [0:511];
    reg  [49:0] window_q, window_r;
    wire        window_we = !pass_mode && valid_pipe[15] && out_pipe[15];

    always @(posedge clk) begin
        if (window_we)
            window[{ctx_pipe[15], widx_pipe[15]}] <= {i_15, ix_15, iy_15};
        window_q <= window[{ctx_pipe[7], widx_pipe[7]}];
        window_r <= window_q;
    end

    // ------------------------------------------------------------------
    // iteration stages 10 to 17: residual and Huber weight

    // reciprocal table in LUTs, because every block RAM of the engine is taken
    (* rom_style = "logic" *)
    reg [9:0] recip_table [0:255];

    initial begin : recip_fill
        integer entry, recip_value;
        for (entry = 0; entry < 256; entry = entry + 1) begin
            recip_value        = (((1 << 18) / (256 + entry)) + 1) >> 1;
            recip_table[entry] = recip_value[9:0];
        end
    end

    reg signed [16:0] r_10;
    reg signed [16:0] ix_10, iy_10;

    always @(posedge clk) begin
        r_10  <= $signed({1'b0, j_9}) - $signed({1'b0, window_r[49:34]});
        ix_10 <= window_r[33:17];
        iy_10 <= window_r[16:0];
    end

    reg        [15:0] mag_11, mag_12;
    reg               inlier_11, inlier_12, inlier_13, inlier_14, inlier_15, inlier_16, inlier_17;
    reg signed [16:0] psi_11;
    reg        [3:0]  msb_12, msb_13, msb_14, msb_15, msb_16;
    reg        [7:0]  idx_13;
    reg        [9:0]  recip_part_14 [0:3];
    reg        [1:0]  recip_high_14;
    wire       [15:0] mag_10 = r_10[16] ? -r_10[15:0] : r_10[15:0];

    // |r| <= K as two signed compares beside the magnitude, not after it
    reg  signed [16:0] huber_low;

    always @(posedge clk)
        huber_low <= -$signed({1'b0, huber_k});

    wire inlier_10 = ($signed({r_10[16], r_10}) <= $signed({2'b00, huber_k}))
                  && ($signed({r_10[16], r_10}) >= $signed({huber_low[16], huber_low}));

    always @(posedge clk) begin
        mag_11    <= mag_10;
        inlier_11 <= inlier_10;
        psi_11    <= inlier_10 ? r_10 : r_10[16] ? huber_low : $signed({1'b0, huber_k});
    end

    // ------------------------------------------------------------------
    // iteration stages 11 to 15: residual sum E

    // psi and r share their sign, so psi*r is |psi|*|r| and never negative
    reg  signed [16:0] r_11;
    wire signed [35:0] m6_p;

    always @(posedge clk)
        r_11 <= r_10;

    track_mult m6_mult (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1),
                        .a({psi_11[16], psi_11}), .b({r_11[16], r_11}), .p(m6_p));

    // accumulate with the carry split at bit 21, like the five sums
    reg [21:0] lo_e;
    reg [10:0] up_e;
    reg [18:0] hi_e;

    // Clear each half in the stage before the first item reaches it, through the
    // flop reset instead of a multiplexer. The last sum of a pass is read before
    // then, because passes are at least five cycles apart.
    reg zero_lo_e, zero_hi_e;

    always @(posedge clk) begin
        zero_lo_e <= valid_pipe[11] && first_pipe[11];
        zero_hi_e <= valid_pipe[12] && first_pipe[12];
    end

    always @(posedge clk) begin
        if (zero_lo_e)
            lo_e <= 22'd0;
        else if (valid_pipe[13] && out_pipe[13])
            lo_e <= {1'b0, lo_e[20:0]} + m6_p[20:0];
        if (valid_pipe[13] && out_pipe[13])
            up_e <= m6_p[31:21];
        if (zero_hi_e)
            hi_e <= 19'd0;
        else if (valid_pipe[14] && out_pipe[14])
            hi_e <= hi_e + {8'd0, up_e} + {18'd0, lo_e[21]};
    end

    // Take the sum two stages after the last item. The next pass starts at least
    // five cycles later and its last item waits for the sums register to empty,
    // so the sum holds until the solver takes this pass.
    always @(posedge clk)
        if (valid_pipe[15] && last_pipe[15])
            sv_residual <= {hi_e, lo_e[20:0]};

    // most significant set bit
    reg [3:0] msb_11;

    always @(*) begin : leading_one
        integer b;
        msb_11 = 4'd0;
        for (b = 1; b < 16; b = b + 1)
            if (mag_11[b])
                msb_11 = b[3:0];
    end

    wire [15:0] norm_12 = mag_12 << (4'd15 - msb_12);

    always @(posedge clk) begin
        mag_12    <= mag_11;
        msb_12    <= msb_11;
        inlier_12 <= inlier_11;
        idx_13    <= norm_12[14:7];
        msb_13    <= msb_12;
        inlier_13 <= inlier_12;
        recip_high_14 <= idx_13[7:6];
        msb_14    <= msb_13;
        inlier_14 <= inlier_13;
        msb_15    <= msb_14;
        inlier_15 <= inlier_14;
        msb_16    <= msb_15;
        inlier_16 <= inlier_15;
    end

    // read the table in four quarters, picked at the multiplier input
    always @(posedge clk) begin : recip_read
        integer q;
        for (q = 0; q < 4; q = q + 1)
            recip_part_14[q] <= recip_table[{q[1:0], idx_13[5:0]}];
    end

    // K*RECIP scaled by 2^(6-s), then limited to Q1.15
    reg  [30:0] weight_shifted_17;
    reg  [16:0] weight_18;

    always @(posedge clk) begin
        weight_shifted_17 <= {mh_p[24:0], 6'd0} >> msb_16;
        inlier_17         <= inlier_16;
        weight_18         <= inlier_17 ? 17'd32768
                           : (weight_shifted_17[30:15] != 16'd0) ? 17'd32767 : {2'b00, weight_shifted_17[14:0]};
    end

    // ------------------------------------------------------------------
    // iteration stages 10 to 21: operand delays

    reg signed [16:0] ix_it [11:20];
    reg signed [16:0] iy_it [11:20];
    reg signed [16:0] psi_it [12:20];

    // The prologue gradients join the line at stage 16, so both pass kinds
    // share stages 16 to 20. A pass of the other kind starts only on an empty
    // pipeline, so the copy of pass_mode is exact for every item in flight.
    always @(posedge clk) begin : operand_delay
        integer s;
        ix_it[11] <= ix_10;
        iy_it[11] <= iy_10;
        psi_it[12] <= psi_11;
        for (s = 12; s <= 15; s = s + 1) begin
            ix_it[s] <= ix_it[s-1];
            iy_it[s] <= iy_it[s-1];
        end
        ix_it[16] <= mode_back ? ix_it[15] : ix_15;
        iy_it[16] <= mode_back ? iy_it[15] : iy_15;
        for (s = 17; s <= 20; s = s + 1) begin
            ix_it[s] <= ix_it[s-1];
            iy_it[s] <= iy_it[s-1];
        end
        for (s = 13; s <= 20; s = s + 1)
            psi_it[s] <= psi_it[s-1];
    end

    wire signed [35:0] wx_20 = (mwx_p + 36'sd16384) >>> 15;
    wire signed [35:0] wy_20 = (mwy_p + 36'sd16384) >>> 15;

    // ------------------------------------------------------------------
    // multiplier operands by pass kind

    always @(*) begin
        if (mode_front) begin
            mv0_a = {13'd0, fy_pipe[3]};
            mv0_b = $signed({6'd0, pix2_3}) - $signed({6'd0, pix0_3});
            mv1_a = {13'd0, fy_pipe[3]};
            mv1_b = $signed({6'd0, pix3_3}) - $signed({6'd0, pix1_3});
            mh_a  = $signed({2'b00, huber_k});
            mh_b  = $signed({8'd0, recip_part_14[recip_high_14]});
            mj_a  = {13'd0, fx_pipe[6]};
            mj_b  = $signed({1'b0, v1_6}) - $signed({1'b0, v0_6});
        end else begin
            mv0_a = {13'd0, fy_pipe[7]};
            mv0_b = $signed({6'd0, bottom_7}) - $signed({6'd0, top_7});
            mv1_a = {13'd0, fy_pipe[7]};
            mv1_b = gx2_7 - gx1_7;
            mh_a  = {13'd0, fy_pipe[7]};
            mh_b  = gy2_7 - gy1_7;
            mj_a  = {13'd0, fx_pipe[10]};
            mj_b  = $signed({1'b0, vp_cur}) - $signed({1'b0, vp_prev});
        end
    end

    // Clear the b operands in a prologue pass through the operand reset,
    // which costs no LUTs in front of the multiplier block.
    assign m4_a = {psi_it[20][16], psi_it[20]};
    assign m4_b = {ix_it[20][16], ix_it[20]};
    assign m5_a = {psi_it[20][16], psi_it[20]};
    assign m5_b = {iy_it[20][16], iy_it[20]};

    assign m1_b = {ix_it[20][16], ix_it[20]};
    assign m2_b = {iy_it[20][16], iy_it[20]};
    assign m3_b = {iy_it[20][16], iy_it[20]};

    always @(*) begin
        if (mode_back) begin
            mwx_a = $signed({1'b0, weight_18});
            mwx_b = {ix_it[18][16], ix_it[18]};
            mwy_a = $signed({1'b0, weight_18});
            mwy_b = {iy_it[18][16], iy_it[18]};
            m1_a  = wx_20[17:0];
            m2_a  = wx_20[17:0];
            m3_a  = wy_20[17:0];
        end else begin
            mwx_a = {13'd0, fx_pipe[10]};
            mwx_b = {1'b0, dvgx[16:0]};
            mwy_a = {13'd0, fx_pipe[10]};
            mwy_b = {1'b0, dvgy[16:0]};
            m1_a  = {ix_it[20][16], ix_it[20]};
            m2_a  = {ix_it[20][16], ix_it[20]};
            m3_a  = {iy_it[20][16], iy_it[20]};
        end
    end

    // ------------------------------------------------------------------
    // stages 23 and 24: five sums, carry split at bit 21

    reg  [21:0] lo_xx, lo_xy, lo_yy, lo_bx, lo_by;
    reg  [19:0] hi_xx, hi_xy, hi_yy, hi_bx, hi_by;
    reg  [14:0] up_xx, up_xy, up_yy, up_bx, up_by;

    // clear the halves through the flop reset, as for the residual sum
    reg zero_lo, zero_hi;

    always @(posedge clk) begin
        zero_lo <= valid_pipe[20] && first_pipe[20];
        zero_hi <= valid_pipe[21] && first_pipe[21];
    end

    wire [19:0] next_xx = hi_xx + {{5{up_xx[14]}}, up_xx[14:0]} + lo_xx[21];
    wire [19:0] next_xy = hi_xy + {{5{up_xy[14]}}, up_xy[14:0]} + lo_xy[21];
    wire [19:0] next_yy = hi_yy + {{5{up_yy[14]}}, up_yy[14:0]} + lo_yy[21];
    wire [19:0] next_bx = hi_bx + {{5{up_bx[14]}}, up_bx[14:0]} + lo_bx[21];
    wire [19:0] next_by = hi_by + {{5{up_by[14]}}, up_by[14:0]} + lo_by[21];

    always @(posedge clk) begin
        if (zero_lo) begin
            lo_xx <= 22'd0;
            lo_xy <= 22'd0;
            lo_yy <= 22'd0;
            lo_bx <= 22'd0;
            lo_by <= 22'd0;
        end else if (valid_pipe[22] && out_pipe[22]) begin
            lo_xx <= {1'b0, lo_xx[20:0]} + m1_p[20:0];
            lo_xy <= {1'b0, lo_xy[20:0]} + m2_p[20:0];
            lo_yy <= {1'b0, lo_yy[20:0]} + m3_p[20:0];
            lo_bx <= {1'b0, lo_bx[20:0]} + m4_p[20:0];
            lo_by <= {1'b0, lo_by[20:0]} + m5_p[20:0];
        end
        if (valid_pipe[22] && out_pipe[22]) begin
            up_xx <= m1_p[35:21];
            up_xy <= m2_p[35:21];
            up_yy <= m3_p[35:21];
            up_bx <= m4_p[35:21];
            up_by <= m5_p[35:21];
        end
        if (zero_hi) begin
            hi_xx <= 20'd0;
            hi_xy <= 20'd0;
            hi_yy <= 20'd0;
            hi_bx <= 20'd0;
            hi_by <= 20'd0;
        end else if (valid_pipe[23] && out_pipe[23]) begin
            hi_xx <= next_xx;
            hi_xy <= next_xy;
            hi_yy <= next_yy;
            hi_bx <= next_bx;
            hi_by <= next_by;
        end
    end

    // ------------------------------------------------------------------
    // sums register towards the solver

    // the lower halves are taken before the next pass overwrites them
    reg pass_end;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            pass_end <= 1'b0;
        else
            pass_end <= valid_pipe[22] && last_pipe[22] && !abort;

    reg [DEPTH:1] mode_pipe;

    always @(posedge clk)
        mode_pipe <= {mode_pipe[DEPTH-1:1], pass_mode};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sv_valid    <= 1'b0;
            sv_ctx      <= 1'b0;
            sv_prologue <= 1'b0;
        end else if (abort)
            sv_valid <= 1'b0;
        else if (pass_end) begin
            sv_valid    <= 1'b1;
            sv_ctx      <= ctx_pipe[23];
            sv_prologue <= !mode_pipe[23];
        end else if (sv_ready)
            sv_valid <= 1'b0;

    always @(posedge clk)
        if (pass_end) begin
            sv_gxx <= {next_xx, lo_xx[20:0]};
            sv_gxy <= {next_xy, lo_xy[20:0]};
            sv_gyy <= {next_yy, lo_yy[20:0]};
            sv_bx  <= {next_bx, lo_bx[20:0]};
            sv_by  <= {next_by, lo_by[20:0]};
        end

endmodule
