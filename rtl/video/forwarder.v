// Video forwarder

module forwarder #(
    parameter CAMERA = 0
) (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire [11:0] fwd_d,
    input  wire        fwd_lv,
    input  wire        fwd_fv,
    input  wire [10:0] tag_width,
    input  wire        blk_toggle,
    input  wire [11:0] blk_frame,
    input  wire [3:0]  blk_flags,
    input  wire [9:0]  blk_count,
    input  wire [8:0]  blk_live,
    input  wire [11:0] blk_late_count,
    input  wire        blk_half,
    output wire        rec_rd_en,
    output wire [9:0]  rec_rd_addr,
    input  wire [95:0] rec_rd_data,
    output reg         block_start,
    output reg         block_end,
    output wire [11:0] vid_d,
    output wire        vid_lv,
    output wire        vid_fv
);

    localparam [1:0] VIDEO = 2'd0, GAP = 2'd1, LINE = 2'd2, TAIL = 2'd3;
    localparam [5:0] SPACING = 6'd32;

    // Delay the video by four more stages. The input is one cycle late and
    // the output register adds the sixth. The gate bit marks frames whose
    // FV rising edge was seen, so a frame running at reset release is skipped.
    reg        sampled, armed;
    reg [11:0] d2, d3, d4, d5;
    reg        lv2, lv3, lv4, lv5;
    reg        fv2;
    reg        gate2, gate3, gate4, gate5, shown;

    always @(posedge pclk or negedge rst_n)
        if (!rst_n) begin
            sampled <= 1'b0;
            armed   <= 1'b0;
            d2      <= 12'd0;
            d3      <= 12'd0;
            d4      <= 12'd0;
            d5      <= 12'd0;
            lv2     <= 1'b0;
            lv3     <= 1'b0;
            lv4     <= 1'b0;
            lv5     <= 1'b0;
            fv2     <= 1'b0;
            gate2   <= 1'b0;
            gate3   <= 1'b0;
            gate4   <= 1'b0;
            gate5   <= 1'b0;
            shown   <= 1'b0;
        end else begin
            sampled <= 1'b1;
            if (sampled && !fwd_fv)
                armed <= 1'b1;
            d2    <= fwd_d;
            d3    <= d2;
            d4    <= d3;
            d5    <= d4;
            lv2   <= fwd_lv;
            lv3   <= lv2;
            lv4   <= lv3;
            lv5   <= lv4;
            fv2   <= fwd_fv;
            gate2 <= fwd_fv & (gate2 | (~fv2 & armed));
            gate3 <= gate2;
            gate4 <= gate3;
            gate5 <= gate4;
            shown <= gate5;
        end

    // A frame that arrives during a block cuts it. FV is then driven low
    // for one cycle, so the host still sees the new frame's rising edge.
    wire frame_done = shown & ~gate5;
    wire cut        = gate4 & ~gate5;

    // block descriptor, or a late header when none is ready
    reg         taken;
    reg  [11:0] header_frame;
    reg  [3:0]  header_flags;
    reg  [9:0]  header_count;
    reg  [8:0]  header_live;
    reg  [11:0] header_late;
    reg         half;
    reg         described;

    wire        available = blk_toggle != taken;

    // block sequencer
    reg  [1:0]  state;
    reg  [10:0] count;
    reg  [10:0] line_width;
    reg         header_line;
    reg  [12:0] word_index;
    wire [12:0] total_words = {header_count, 3'b000};
    wire        words_left  = word_index < total_words;
    wire [2:0]  word_part   = word_index[2:0];
    wire [8:0]  record      = word_index[11:3];

    // The first word of a line leaves from GAP, the others from LINE.
    wire        line_word   = (state == GAP && count == {5'd0, SPACING}) || (state == LINE && count != line_width);
    wire [10:0] column      = (state == LINE) ? count : 11'd0;
    wire        record_word = line_word & ~header_line;

    // Read record 0 when the descriptor is taken, and record i+1 while word 6
    // of record i is sent. The RAM output goes through a register that takes
    // the next record only after word 7, because a block RAM output straight
    // into the word multiplexer does not meet the sensor clock at full size.
    wire        take_now;
    reg         first_pending;
    reg  [95:0] record_data;

    assign rec_rd_en   = take_now || (record_word && words_left && word_part == 3'd6);
    assign rec_rd_addr = take_now ? {blk_half, 9'd0} : {half, record + 9'd1};

    always @(posedge pclk or negedge rst_n)
        if (!rst_n) begin
            first_pending <= 1'b0;
            record_data   <= 96'd0;
        end else begin
            first_pending <= take_now;
            if (first_pending || (record_word && words_left && word_part == 3'd7))
                record_data <= rec_rd_data;
        end

    reg  [11:0] header_word;
    always @(*)
        case (column[2:0])
            3'd0:    header_word = 12'hA5C;
            3'd1:    header_word = CAMERA;
            3'd2:    header_word = header_frame;
            3'd3:    header_word = {8'd0, header_flags};
            3'd4:    header_word = {2'd0, header_count};
            3'd5:    header_word = {3'd0, header_live};
            3'd6:    header_word = header_late;
            default: header_word = 12'd0;
        endcase

    reg  [11:0] record_part;
    always @(*)
        case (word_part)
            3'd0:    record_part = record_data[11:0];
            3'd1:    record_part = record_data[23:12];
            3'd2:    record_part = record_data[35:24];
            3'd3:    record_part = record_data[47:36];
            3'd4:    record_part = record_data[59:48];
            3'd5:    record_part = record_data[71:60];
            3'd6:    record_part = record_data[83:72];
            default: record_part = record_data[95:84];
        endcase

    wire [11:0] block_word = header_line ? ((column[10:3] == 8'd0) ? header_word : 12'd0)
                           : (words_left ? record_part : 12'd0);

    // keep block start and block end far enough apart for the pulse synchronizers
    reg         end_pending;
    reg  [2:0]  start_age;

    assign take_now = (state == VIDEO && frame_done && cut) ||
                    (state == GAP && header_line && count == {5'd0, SPACING} - 11'd1);

    // next output word, from the same state as the sequence below
    reg [11:0] next_d;
    reg        next_lv, next_fv;

    always @(*) begin
        case (state)
            VIDEO: begin
                next_fv = gate5 | (frame_done & ~cut);
                next_lv = gate5 & lv5;
                next_d  = gate5 ? d5 : 12'd0;
            end
            GAP: begin
                next_fv = 1'b1;
                next_lv = count == {5'd0, SPACING};
                next_d  = next_lv ? block_word : 12'd0;
            end
            LINE: begin
                next_fv = 1'b1;
                next_lv = count != line_width;
                next_d  = next_lv ? block_word : 12'd0;
            end
            default: begin
                next_fv = count != {5'd0, SPACING};
                next_lv = 1'b0;
                next_d  = 12'd0;
            end
        endcase
        if (cut && state != VIDEO) begin
            next_fv = 1'b0;
            next_lv = 1'b0;
            next_d  = 12'd0;
        end
    end

    // drive the video outputs from their I/O cells
    wire [13:0] pin_next = {next_fv, next_lv, next_d};
    wire [13:0] pin_q;
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 14; bit_index = bit_index + 1) begin : output_pins
            (* keep *) OFS1P3DX flop (
                .D(pin_next[bit_index]), .SP(1'b1), .SCLK(pclk), .CD(!rst_n), .Q(pin_q[bit_index])
            );
        end
    endgenerate

    assign vid_d  = pin_q[11:0];
    assign vid_lv = pin_q[12];
    assign vid_fv = pin_q[13];

    always @(posedge pclk or negedge rst_n)
        if (!rst_n) begin
            state        <= VIDEO;
            count        <= 11'd0;
            line_width   <= 11'd0;
            header_line  <= 1'b0;
            word_index   <= 13'd0;
            taken        <= 1'b0;
            header_frame <= 12'hFFE;
            header_flags <= 4'd0;
            header_count <= 10'd0;
            header_live  <= 9'd0;
            header_late  <= 12'd0;
            half         <= 1'b0;
            described    <= 1'b0;
            end_pending  <= 1'b0;
            start_age    <= 3'd0;
            block_start  <= 1'b0;
            block_end    <= 1'b0;
        end else begin
            block_start <= 1'b0;
            block_end   <= 1'b0;
            if (start_age != 3'd7)
                start_age <= start_age + 3'd1;
            if (end_pending && start_age == 3'd7) begin
                block_end   <= 1'b1;
                end_pending <= 1'b0;
            end

            case (state)
                VIDEO: begin
                    if (frame_done) begin
                        line_width  <= tag_width;
                        header_line <= 1'b1;
                        word_index  <= 13'd0;
                        count       <= 11'd1;
                        if (cut)
                            end_pending <= available;
                        else
                            state <= GAP;
                    end
                end

                GAP: begin
                    if (count == {5'd0, SPACING}) begin
                        state <= LINE;
                        count <= 11'd1;
                        if (!header_line)
                            word_index <= word_index + 13'd1;
                    end else begin
                        count <= count + 11'd1;
                    end
                end

                LINE: begin
                    if (count == line_width) begin
                        header_line <= 1'b0;
                        count       <= 11'd1;
                        state       <= (words_left) ? GAP : TAIL;
                    end else begin
                        count <= count + 11'd1;
                        if (!header_line)
                            word_index <= word_index + 13'd1;
                    end
                end

                default: begin
                    if (count == {5'd0, SPACING}) begin
                        state       <= VIDEO;
                        end_pending <= described;
                    end else begin
                        count <= count + 11'd1;
                    end
                end
            endcase

            // Take the descriptor just before the header line, not at the FV
            // fall, so the buffer manager has the whole first gap to publish
            // a block whose batch was cut by that FV fall.
            if (take_now) begin
                header_frame <= available ? blk_frame : header_frame + 12'd1;
                header_flags <= available ? blk_flags : 4'b0010;
                header_count <= available ? blk_count : 10'd0;
                header_live  <= available ? blk_live : 9'd0;
                header_late  <= available ? blk_late_count : header_late;
                half         <= blk_half;
                described    <= available;
                taken        <= blk_toggle;
                block_start  <= available;
                start_age    <= 3'd0;
            end

            if (state != VIDEO && cut) begin
                state       <= VIDEO;
                end_pending <= described;
            end
        end

endmodule
