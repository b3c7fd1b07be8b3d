// Pyramid builder

module pyramid_builder (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        pix_valid,
    input  wire [11:0] pix_data,
    input  wire [10:0] pix_x,
    input  wire [9:0]  pix_y,
    input  wire        frame_start,
    input  wire        line_start,
    input  wire        frame_end,
    input  wire        frame_error,
    input  wire [10:0] tag_width,
    input  wire [9:0]  tag_height,
    input  wire [1:0]  tag_buffer,
    output reg         out_valid,
    input  wire        out_ready,
    output reg  [56:0] out_data
);

    localparam [20:0] MARKER_ADDR = 21'h1FFFFF;
    localparam [18:0] LEVEL1_OFFSET = 19'd341600;
    localparam [18:0] LEVEL2_OFFSET = 19'd427200;

    // Follow the tag until the first line of the frame, then hold it. The tag
    // settles before the first LV, and the previous frame's work has ended by
    // the next frame start.
    reg        locked;
    reg [10:0] width0, width1;
    reg [10:0] last_x0, last_x1, last_x2;
    reg [9:0]  height0, height1;
    reg [9:0]  last_y0, last_y1, last_y2;
    reg [1:0]  buffer;

    always @(posedge pclk or negedge rst_n)
        if (!rst_n) begin
            locked  <= 1'b0;
            width0  <= 11'd0;
            width1  <= 11'd0;
            last_x0 <= 11'd0;
            last_x1 <= 11'd0;
            last_x2 <= 11'd0;
            height0 <= 10'd0;
            height1 <= 10'd0;
            last_y0 <= 10'd0;
            last_y1 <= 10'd0;
            last_y2 <= 10'd0;
            buffer  <= 2'd0;
        end else begin
            if (frame_start)
                locked <= 1'b0;
            else if (line_start)
                locked <= 1'b1;
            if (!locked) begin
                width0  <= tag_width;
                width1  <= {1'b0, tag_width[10:1]};
                last_x0 <= tag_width - 11'd1;
                last_x1 <= {1'b0, tag_width[10:1]} - 11'd1;
                last_x2 <= {2'b00, tag_width[10:2]} - 11'd1;
                height0 <= tag_height;
                height1 <= {1'b0, tag_height[9:1]};
                last_y0 <= tag_height - 10'd1;
                last_y1 <= {1'b0, tag_height[9:1]} - 10'd1;
                last_y2 <= {2'b00, tag_height[9:2]} - 10'd1;
                buffer  <= tag_buffer;
            end
        end

    // frame state
    reg  open, ended, bad, drop, level2_done;
    reg  abort_marker;
    wire overflow0, overflow1, overflow2;
    wire rejected;
    wire clear = frame_start | drop;

    // Feed one extra row to each octave after its last row. It closes the
    // bottom output row, whose missing row H is row H-2 (reflect-101).
    wire        level1_valid, level2_valid;
    wire [11:0] level1_data, level2_data;
    wire [10:0] level1_x, level2_x;
    wire [9:0]  level1_y, level2_y;

    reg         flush0_wait, flush0_run, flush1_wait, flush1_run;
    reg  [10:0] flush0_x, flush1_x;

    wire last_pixel0 = pix_valid & (pix_x == last_x0) & (pix_y == last_y0);
    wire last_pixel1 = level1_valid & (level1_x == last_x1) & (level1_y == last_y1);

    always @(posedge pclk or negedge rst_n)
        if (!rst_n) begin
            flush0_wait <= 1'b0;
            flush0_run  <= 1'b0;
            flush0_x    <= 11'd0;
            flush1_wait <= 1'b0;
            flush1_run  <= 1'b0;
            flush1_x    <= 11'd0;
        end else if (clear) begin
            flush0_wait <= 1'b0;
            flush0_run  <= 1'b0;
            flush1_wait <= 1'b0;
            flush1_run  <= 1'b0;
        end else begin
            flush0_wait <= last_pixel0 & open;
            if (flush0_wait) begin
                flush0_run <= 1'b1;
                flush0_x   <= 11'd0;
            end else if (flush0_run) begin
                flush0_run <= flush0_x != last_x0;
                flush0_x   <= flush0_x + 11'd1;
            end

            flush1_wait <= last_pixel1 & open;
            if (flush1_wait) begin
                flush1_run <= 1'b1;
                flush1_x   <= 11'd0;
            end else if (flush1_run) begin
                flush1_run <= flush1_x != last_x1;
                flush1_x   <= flush1_x + 11'd1;
            end
        end

    // octaves
    video_reduce #(.DEPTH(640), .ADDR_BITS(10)) octave1 (
        .clk       (pclk),
        .rst_n     (rst_n),
        .clear     (frame_start),
        .width     (width0),
        .last_x    (last_x0),
        .height    (height0),
        .last_y    (last_y0),
        .in_valid  (pix_valid | flush0_run),
        .in_data   (pix_data),
        .in_x      (flush0_run ? flush0_x : pix_x),
        .in_y      (flush0_run ? height0 : pix_y),
        .out_valid (level1_valid),
        .out_data  (level1_data),
        .out_x     (level1_x),
        .out_y     (level1_y)
    );

    video_reduce #(.DEPTH(320), .ADDR_BITS(9)) octave2 (
        .clk       (pclk),
        .rst_n     (rst_n),
        .clear     (frame_start),
        .width     (width1),
        .last_x    (last_x1),
        .height    (height1),
        .last_y    (last_y1),
        .in_valid  (level1_valid | flush1_run),
        .in_data   (level1_data),
        .in_x      (flush1_run ? flush1_x : level1_x),
        .in_y      (flush1_run ? height1 : level1_y),
        .out_valid (level2_valid),
        .out_data  (level2_data),
        .out_x     (level2_x),
        .out_y     (level2_y)
    );

    // packers
    wire        head0_valid, head1_valid, head2_valid;
    wire [56:0] head0, head1, head2;
    wire        last_word0_unused, last_word1_unused, last_word2;
    reg         pop0, pop1, pop2;

    video_packer packer0 (
        .clk        (pclk),
        .rst_n      (rst_n),
        .clear      (clear),
        .last_x     (last_x0),
        .last_y     (last_y0),
        .start      ({buffer, 19'd0}),
        .pitch      (9'd427),
        .in_valid   (pix_valid),
        .in_data    (pix_data),
        .in_x       (pix_x),
        .in_y       (pix_y),
        .pop        (pop0),
        .head_valid (head0_valid),
        .head       (head0),
        .last_word  (last_word0_unused),
        .overflow   (overflow0)
    );

    video_packer packer1 (
        .clk        (pclk),
        .rst_n      (rst_n),
        .clear      (clear),
        .last_x     (last_x1),
        .last_y     (last_y1),
        .start      ({buffer, LEVEL1_OFFSET}),
        .pitch      (9'd214),
        .in_valid   (level1_valid),
        .in_data    (level1_data),
        .in_x       (level1_x),
        .in_y       (level1_y),
        .pop        (pop1),
        .head_valid (head1_valid),
        .head       (head1),
        .last_word  (last_word1_unused),
        .overflow   (overflow1)
    );

    video_packer packer2 (
        .clk        (pclk),
        .rst_n      (rst_n),
        .clear      (clear),
        .last_x     (last_x2),
        .last_y     (last_y2),
        .start      ({buffer, LEVEL2_OFFSET}),
        .pitch      (9'd107),
        .in_valid   (level2_valid),
        .in_data    (level2_data),
        .in_x       (level2_x),
        .in_y       (level2_y),
        .pop        (pop2),
        .head_valid (head2_valid),
        .head       (head2),
        .last_word  (last_word2),
        .overflow   (overflow2)
    );

    // The marker follows the last word of level 2, or comes at once when the
    // frame is dropped. Nothing is popped while a marker is on offer, so a
    // refused marker can be offered again two cycles later without anything
    // passing it. A refused word is lost and marks the frame. Only these
    // two registers see out_ready, which keeps the FIFO's full flag off the
    // word path.
    reg  out_marker, marker_error, marker_refused;
    wire queues_idle = ~head0_valid & ~head1_valid & ~head2_valid & ~(out_valid & ~out_marker);
    wire marker_busy = (out_valid & out_marker) | marker_refused | abort_marker;
    wire marker_due  = open & ended & (level2_done | drop) & queues_idle & ~marker_busy & ~frame_start;

    assign rejected = out_valid & ~out_marker & ~out_ready;

    always @(*) begin
        pop0 = 1'b0;
        pop1 = 1'b0;
        pop2 = 1'b0;
        if (!marker_busy && !marker_due) begin
            if (head0_valid)
                pop0 = 1'b1;
            else if (head1_valid)
                pop1 = 1'b1;
            else if (head2_valid)
                pop2 = 1'b1;
        end
    end

    always @(posedge pclk or negedge rst_n)
        if (!rst_n) begin
            out_valid      <= 1'b0;
            out_marker     <= 1'b0;
            out_data       <= 57'd0;
            marker_error   <= 1'b0;
            marker_refused <= 1'b0;
        end else begin
            marker_refused <= out_valid & out_marker & ~out_ready;
            if (marker_refused) begin
                out_valid  <= 1'b1;
                out_marker <= 1'b1;
                out_data   <= {MARKER_ADDR, 35'd0, marker_error};
            end else if (out_valid && out_marker) begin
                out_valid  <= 1'b0;
                out_marker <= 1'b0;
            end else if (abort_marker || marker_due) begin
                out_valid    <= 1'b1;
                out_marker   <= 1'b1;
                out_data     <= {MARKER_ADDR, 35'd0, abort_marker | bad};
                marker_error <= abort_marker | bad;
            end else begin
                out_valid  <= head0_valid | head1_valid | head2_valid;
                out_marker <= 1'b0;
                if (head0_valid)
                    out_data <= head0;
                else if (head1_valid)
                    out_data <= head1;
                else
                    out_data <= head2;
            end
        end

    // A frame start while a frame is still open cuts it, and its marker
    // carries an error.
    always @(posedge pclk or negedge rst_n)
        if (!rst_n) begin
            open         <= 1'b0;
            ended        <= 1'b0;
            bad          <= 1'b0;
            drop         <= 1'b0;
            level2_done  <= 1'b0;
            abort_marker <= 1'b0;
        end else if (frame_start) begin
            if (open)
                abort_marker <= 1'b1;
            open        <= 1'b1;
            ended       <= 1'b0;
            bad         <= 1'b0;
            drop        <= 1'b0;
            level2_done <= 1'b0;
        end else begin
            if (abort_marker && !marker_refused && !(out_valid && out_marker))
                abort_marker <= 1'b0;
            else if (marker_due)
                open <= 1'b0;

            if (frame_end && open) begin
                ended <= 1'b1;
                if (frame_error) begin
                    bad  <= 1'b1;
                    drop <= 1'b1;
                end
            end

            if (open && (rejected || overflow0 || overflow1 || overflow2)) begin
                bad  <= 1'b1;
                drop <= 1'b1;
            end

            if (last_word2)
                level2_done <= 1'b1;
        end

endmodule
