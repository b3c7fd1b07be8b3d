// Shared 2x2 solver

module solver #(
    parameter ENGINES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [15:0]           set_min_eig,

    input  wire [ENGINES-1:0]    sv_valid,
    output wire [ENGINES-1:0]    sv_ready,
    input  wire [ENGINES-1:0]    sv_ctx,
    input  wire [ENGINES-1:0]    sv_prologue,
    input  wire [ENGINES*41-1:0] sv_gxx,
    input  wire [ENGINES*41-1:0] sv_gxy,
    input  wire [ENGINES*41-1:0] sv_gyy,
    input  wire [ENGINES*41-1:0] sv_bx,
    input  wire [ENGINES*41-1:0] sv_by,

    output reg  [ENGINES-1:0]    sr_valid,
    output reg                   sr_ctx,
    output reg  [1:0]            sr_status,
    output reg  [11:0]           sr_dx,
    output reg  [11:0]           sr_dy
);

    localparam S_IDLE  = 4'd0,
               S_MAX   = 4'd1,
               S_SCALE = 4'd2,
               S_SHIFT = 4'd3,
               S_LOAD  = 4'd4,
               S_THR   = 4'd5,
               S_MUL   = 4'd6,
               S_EVAL  = 4'd7,
               S_SAT   = 4'd8,
               S_DIV   = 4'd9,
               S_OUT   = 4'd10,
               S_ABS   = 4'd11,
               S_TAKE  = 4'd12,
               S_TOP   = 4'd13;

    reg [3:0] state;

    // round robin pick
    reg  [1:0] last_grant;
    reg  [1:0] pick;
    reg        pick_any;
    integer    n, candidate;

    always @(*) begin
        pick     = last_grant;
        pick_any = 1'b0;
        for (n = ENGINES; n >= 1; n = n - 1) begin
            candidate = ({30'd0, last_grant} + n) % ENGINES;
            if (sv_valid[candidate]) begin
                pick     = candidate[1:0];
                pick_any = 1'b1;
            end
        end
    end

    // take no request in the cycle that reset ends
    reg running;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            running <= 1'b0;
        else
            running <= 1'b1;

    // The grant is registered before the operands are taken, so the round robin
    // never drives the wide operand multiplexer in the same cycle.
    reg  [1:0] grant;

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : ready_bits
            assign sv_ready[e] = (state == S_TAKE) && (grant == e) && sv_valid[e];
        end
    endgenerate

    wire accept = running && (state == S_IDLE) && pick_any;

    // request registers
    reg signed [40:0] gxx, gxy, gyy, bx, by;
    reg               prologue;
    reg               ctx;
    reg [1:0]         engine;

    // normalization
    reg        [40:0] peak;
    reg        [4:0]  scale;
    reg signed [18:0] a_n, b_n, c_n;
    reg signed [24:0] bx_n, by_n;
    reg        [23:0] thresh;
    reg signed [18:0] a_t, c_t;
    reg               a_ok, c_ok;

    // priority encoder for bitlength(peak) - 17, floored at zero, in two halves
    reg [4:0] scale_low, scale_high;
    reg [4:0] scale_low_r, scale_high_r;
    reg       high_any;
    integer   b;

    always @(*) begin
        scale_low  = 5'd0;
        scale_high = 5'd0;
        for (b = 17; b <= 28; b = b + 1)
            if (peak[b])
                scale_low = b[4:0] - 5'd16;
        for (b = 29; b <= 40; b = b + 1)
            if (peak[b])
                scale_high = b[4:0] - 5'd16;
    end

    // clamp to 25 bits signed
    function signed [24:0] clamp25;
        input signed [40:0] value;
        begin
            if (value > 41'sd16777215)
                clamp25 = 25'sd16777215;
            else if (value < -41'sd16777216)
                clamp25 = -25'sd16777216;
            else
                clamp25 = value[24:0];
        end
    endfunction

    // wide multiplier, four 18x18 partial products
    reg               mul_issue;
    reg        [2:0]  mul_index;
    reg signed [34:0] mul_x, mul_y;
    wire signed [17:0] xh = mul_x[34:17];
    wire signed [17:0] xl = {1'b0, mul_x[16:0]};
    wire signed [17:0] yh = mul_y[34:17];
    wire signed [17:0] yl = {1'b0, mul_y[16:0]};
    wire signed [35:0] p_hh, p_hl, p_lh, p_ll;
    reg signed [47:0] p_mid, p_high, p_low;
    reg signed [47:0] product;
    reg        [3:0]  mul_valid;
    reg        [11:0] mul_tag;

    // split the operands, registered with the products in the blocks
    track_mult hh_mult (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(xh), .b(yh), .p(p_hh));
    track_mult hl_mult (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(xh), .b(yl), .p(p_hl));
    track_mult lh_mult (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(xl), .b(yh), .p(p_lh));
    track_mult ll_mult (.clk(clk), .operand_enable(1'b1), .operand_reset(1'b0), .product_enable(1'b1), .a(xl), .b(yl), .p(p_ll));

    always @(posedge clk) begin
        p_high <= {p_hh[13:0], 34'd0};
        p_mid  <= ({{12{p_hl[35]}}, p_hl} + {{12{p_lh[35]}}, p_lh}) <<< 17;
        p_low  <= {{12{p_ll[35]}}, p_ll};
        product <= p_high + p_mid + p_low;
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            mul_valid <= 4'd0;
            mul_tag   <= 12'd0;
        end else begin
            mul_valid <= {mul_valid[2:0], mul_issue};
            mul_tag   <= {mul_tag[8:0], mul_index};
        end

    // select the operands of each product
    function signed [34:0] extend19;
        input signed [18:0] value;
        extend19 = {{16{value[18]}}, value};
    endfunction

    function signed [34:0] extend25;
        input signed [24:0] value;
        extend25 = {{10{value[24]}}, value};
    endfunction

    always @(*) begin
        case (mul_index)
            3'd0:    begin mul_x = extend19(b_n);  mul_y = extend19(b_n);  end
            3'd1:    begin mul_x = extend19(a_t);  mul_y = extend19(c_t);  end
            3'd2:    begin mul_x = extend19(a_n);  mul_y = extend19(c_n);  end
            3'd3:    begin mul_x = extend19(c_n);  mul_y = extend25(bx_n); end
            3'd4:    begin mul_x = extend19(b_n);  mul_y = extend25(by_n); end
            3'd5:    begin mul_x = extend19(a_n);  mul_y = extend25(by_n); end
            default: begin mul_x = extend19(b_n);  mul_y = extend25(bx_n); end
        endcase
    end

    // products, collected as they leave the multiplier
    reg signed [47:0] bb, eig, ac, c_bx, b_by, a_by, b_bx;
    reg        [2:0]  collected;

    always @(posedge clk)
        if (mul_valid[3])
            case (mul_tag[11:9])
                3'd0: bb   <= product;
                3'd1: eig  <= product;
                3'd2: ac   <= product;
                3'd3: c_bx <= product;
                3'd4: b_by <= product;
                3'd5: a_by <= product;
                3'd6: b_bx <= product;
                default: ;
            endcase

    // divider, both axes together
    reg        [48:0] rem_x, rem_y;
    reg        [48:0] divisor;
    reg        [10:0] quot_x, quot_y;
    reg               neg_x, neg_y;
    reg               sat_x, sat_y;
    reg        [3:0]  step;
    reg signed [47:0] det, num_x, num_y;

    // the borrow of the subtraction is the comparison
    wire [49:0] rem_x_sub = {1'b0, rem_x} - {1'b0, divisor};
    wire [49:0] rem_y_sub = {1'b0, rem_y} - {1'b0, divisor};
    wire        fit_x     = !rem_x_sub[49];
    wire        fit_y     = !rem_y_sub[49];

    reg  [47:0] mag_x, mag_y;
    reg         singular;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state      <= S_IDLE;
            last_grant <= 2'd0;
            sr_valid   <= {ENGINES{1'b0}};
            sr_ctx     <= 1'b0;
            sr_status  <= 2'd0;
            sr_dx      <= 12'd0;
            sr_dy      <= 12'd0;
            mul_issue  <= 1'b0;
            mul_index  <= 3'd0;
            collected  <= 3'd0;
            step       <= 4'd0;
        end else begin
            sr_valid  <= {ENGINES{1'b0}};
            mul_issue <= 1'b0;

            case (state)
                S_IDLE:
                    if (accept) begin
                        grant <= pick;
                        state <= S_TAKE;
                    end

                // an engine that aborted meanwhile has dropped its request
                S_TAKE:
                    if (sv_valid[grant]) begin
                        last_grant <= grant;
                        engine     <= grant;
                        ctx        <= sv_ctx[grant];
                        prologue   <= sv_prologue[grant];
                        gxx        <= sv_gxx[grant*41 +: 41];
                        gxy        <= sv_gxy[grant*41 +: 41];
                        gyy        <= sv_gyy[grant*41 +: 41];
                        bx         <= sv_bx[grant*41 +: 41];
                        by         <= sv_by[grant*41 +: 41];
                        state      <= S_MAX;
                    end else
                        state <= S_IDLE;

                // find the larger diagonal sum
                S_MAX: begin
                    peak  <= (gxx > gyy) ? gxx : gyy;
                    state <= S_SCALE;
                end

                S_SCALE: begin
                    scale_low_r  <= scale_low;
                    scale_high_r <= scale_high;
                    high_any     <= |peak[40:29];
                    state        <= S_TOP;
                end

                S_TOP: begin
                    scale <= high_any ? scale_high_r : scale_low_r;
                    step  <= 4'd0;
                    state <= S_SHIFT;
                end

                // rotate the five sums through one shifter
                S_SHIFT: begin
                    gxx   <= gxy;
                    gxy   <= gyy;
                    gyy   <= bx;
                    bx    <= by;
                    by    <= gxx >>> scale;
                    step  <= step + 4'd1;
                    if (step == 4'd4)
                        state <= S_LOAD;
                end

                S_LOAD: begin
                    a_n    <= gxx[18:0];
                    b_n    <= gxy[18:0];
                    c_n    <= gyy[18:0];
                    bx_n   <= clamp25(bx);
                    by_n   <= clamp25(by);
                    thresh <= {set_min_eig, 8'd0} >> scale;
                    state  <= S_THR;
                end

                // start the products
                S_THR: begin
                    a_t       <= a_n - $signed(thresh[18:0]);
                    c_t       <= c_n - $signed(thresh[18:0]);
                    a_ok      <= $signed({6'd0, a_n}) >= $signed({1'b0, thresh});
                    c_ok      <= $signed({6'd0, c_n}) >= $signed({1'b0, thresh});
                    mul_issue <= 1'b1;
                    mul_index <= 3'd0;
                    collected <= 3'd0;
                    state     <= S_MUL;
                end

                S_MUL: begin
                    if (mul_index != 3'd6) begin
                        mul_issue <= 1'b1;
                        mul_index <= mul_index + 3'd1;
                    end
                    if (mul_valid[3]) begin
                        collected <= collected + 3'd1;
                        if (collected == 3'd6)
                            state <= S_EVAL;
                    end
                end

                S_EVAL: begin
                    det   <= ac - bb;
                    num_x <= c_bx - b_by;
                    num_y <= a_by - b_bx;
                    if (prologue) begin
                        sr_status <= (a_ok && c_ok && eig >= bb) ? 2'd0 : 2'd1;
                        sr_dx     <= 12'd0;
                        sr_dy     <= 12'd0;
                        state     <= S_OUT;
                    end else
                        state <= S_ABS;
                end

                S_ABS: begin
                    mag_x    <= num_x[47] ? -num_x : num_x;
                    mag_y    <= num_y[47] ? -num_y : num_y;
                    singular <= det <= 0;
                    state    <= S_SAT;
                end

                // saturate when the quotient reaches 2048
                S_SAT:
                    if (singular) begin
                        sr_status <= 2'd2;
                        sr_dx     <= 12'd0;
                        sr_dy     <= 12'd0;
                        state     <= S_OUT;
                    end else begin
                        rem_x   <= {mag_x[43:0], 5'd0};
                        rem_y   <= {mag_y[43:0], 5'd0};
                        neg_x   <= num_x[47];
                        neg_y   <= num_y[47];
                        sat_x   <= {mag_x, 5'd0} >= {4'd0, det[37:0], 11'd0};
                        sat_y   <= {mag_y, 5'd0} >= {4'd0, det[37:0], 11'd0};
                        divisor <= {det[38:0], 10'd0};
                        quot_x  <= 11'd0;
                        quot_y  <= 11'd0;
                        step    <= 4'd0;
                        state   <= S_DIV;
                    end

                // restoring division, one quotient bit per cycle
                S_DIV: begin
                    if (fit_x)
                        rem_x <= rem_x_sub[48:0];
                    if (fit_y)
                        rem_y <= rem_y_sub[48:0];
                    quot_x  <= {quot_x[9:0], fit_x};
                    quot_y  <= {quot_y[9:0], fit_y};
                    divisor <= divisor >> 1;
                    step    <= step + 4'd1;
                    if (step == 4'd10) begin
                        sr_status <= 2'd0;
                        state     <= S_OUT;
                    end
                end

                S_OUT: begin
                    if (!prologue && !singular) begin
                        sr_dx <= sat_x ? (neg_x ? 12'd2047 : -12'd2047)
                                       : (neg_x ? {1'b0, quot_x} : -{1'b0, quot_x});
                        sr_dy <= sat_y ? (neg_y ? 12'd2047 : -12'd2047)
                                       : (neg_y ? {1'b0, quot_y} : -{1'b0, quot_y});
                    end
                    sr_ctx           <= ctx;
                    sr_valid[engine] <= 1'b1;
                    state            <= S_IDLE;
                end

                default: state <= S_IDLE;
            endcase
        end

endmodule
