// Sensor capture

module capture (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire [11:0] cam_d,
    input  wire        cam_lv,
    input  wire        cam_fv,
    input  wire [10:0] tag_width,
    input  wire [9:0]  tag_height,
    output reg         pix_valid,
    output reg  [11:0] pix_data,
    output reg  [10:0] pix_x,
    output reg  [9:0]  pix_y,
    output reg         frame_start,
    output reg         line_start,
    output reg         frame_end,
    output reg         frame_error,
    output wire [11:0] fwd_d,
    output wire        fwd_lv,
    output wire        fwd_fv
);

    // Capture every input in its I/O cell behind the PIO input delay. The
    // delay moves the data later than the clock insertion of PCLK, which
    // otherwise takes the whole hold window of the sensor.
    localparam INPUT_DELAY_TAPS = 72;

    wire [13:0] pin_in = {cam_fv, cam_lv, cam_d};
    wire [13:0] pin_delayed;
    wire [13:0] pin_q;
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 14; bit_index = bit_index + 1) begin : input_pins
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_TAPS)) delay (
                .A(pin_in[bit_index]), .Z(pin_delayed[bit_index])
            );
            (* keep *) IFS1P3DX flop (
                .D(pin_delayed[bit_index]), .SP(1'b1), .SCLK(pclk), .CD(!rst_n), .Q(pin_q[bit_index])
            );
        end
    endgenerate

    wire [11:0] in_d  = pin_q[11:0];
    wire        in_lv = pin_q[12];
    wire        in_fv = pin_q[13];

    assign fwd_d  = in_d;
    assign fwd_lv = in_lv;
    assign fwd_fv = in_fv;

    // edges
    reg last_lv, last_fv;
    reg sampled, armed, in_frame;

    wire active      = in_fv & in_lv;
    wire last_active = last_fv & last_lv;
    wire fv_rise     = in_fv & ~last_fv & armed;
    wire fv_fall     = ~in_fv & last_fv & in_frame;
    wire frame_on    = in_frame | fv_rise;
    wire run_start   = active & ~last_active & frame_on;
    wire run_end     = ~active & last_active & in_frame;

    // line length and line count
    reg  [10:0] column;
    reg  [9:0]  row;
    reg         line_bad;

    wire [10:0] x         = run_start ? 11'd0 : column;
    wire        length_bad = run_end & (column != tag_width);
    wire [9:0]  row_final = row + {9'd0, run_end};
    wire        cut_line  = last_active & in_lv;

    always @(posedge pclk or negedge rst_n)
        if (!rst_n) begin
            last_lv  <= 1'b0;
            last_fv  <= 1'b0;
            sampled  <= 1'b0;
            armed    <= 1'b0;
            in_frame <= 1'b0;
            column   <= 11'd0;
            row      <= 10'd0;
            line_bad <= 1'b0;
        end else begin
            last_lv <= in_lv;
            last_fv <= in_fv;
            sampled <= 1'b1;

            // A frame counts only from an FV rising edge that was seen low
            // after reset, so a frame already running at reset release is skipped.
            if (sampled && !in_fv)
                armed <= 1'b1;

            if (fv_rise)
                in_frame <= 1'b1;
            else if (fv_fall)
                in_frame <= 1'b0;

            if (active && x != 11'h7FF)
                column <= x + 11'd1;

            if (fv_fall)
                row <= 10'd0;
            else if (run_end && row != 10'h3FF)
                row <= row + 10'd1;

            if (fv_fall)
                line_bad <= 1'b0;
            else if (length_bad)
                line_bad <= 1'b1;
        end

    // pixel stream, clipped to the frame geometry
    always @(posedge pclk or negedge rst_n)
        if (!rst_n) begin
            pix_valid   <= 1'b0;
            pix_data    <= 12'd0;
            pix_x       <= 11'd0;
            pix_y       <= 10'd0;
            frame_start <= 1'b0;
            line_start  <= 1'b0;
            frame_end   <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            pix_valid   <= active & frame_on & (x < tag_width) & (row < tag_height);
            pix_data    <= in_d;
            pix_x       <= x;
            pix_y       <= row;
            frame_start <= fv_rise;
            line_start  <= run_start & (row < tag_height);
            frame_end   <= fv_fall;
            frame_error <= fv_fall & (line_bad | length_bad | cut_line | (row_final != tag_height));
        end

endmodule
