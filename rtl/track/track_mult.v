// Registered signed multiplier

module track_mult (
    input  wire               clk,
    input  wire               operand_enable,
    input  wire               operand_reset,
    input  wire               product_enable,
    input  wire signed [17:0] a,
    input  wire signed [17:0] b,
    output wire signed [35:0] p
);

`ifdef SYNTHESIS

    track_mult_block block (
        .clk            (clk),
        .operand_enable (operand_enable),
        .operand_reset  (operand_reset),
        .product_enable (product_enable),
        .a              (a),
        .b              (b),
        .p              (p)
    );

`else

    reg signed [17:0] a_reg, b_reg;
    reg signed [35:0] product;

    always @(posedge clk) begin
        if (operand_reset) begin
            a_reg <= 18'sd0;
            b_reg <= 18'sd0;
        end else if (operand_enable) begin
            a_reg <= a;
            b_reg <= b;
        end
        if (product_enable)
            product <= a_reg * b_reg;
    end

    assign p = product;

`endif

endmodule
