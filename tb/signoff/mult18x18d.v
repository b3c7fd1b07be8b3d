// ECP5 18x18 multiplier

`timescale 1ns / 1ps

module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
    output wire P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    // Stop on the modes that the design never uses, rather than guess them.
    initial
        if (REG_INPUTC_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" || MULT_BYPASS != "DISABLED" ||
            HIGHSPEED_CLK != "NONE" || SOURCEB_MODE != "B_SHIFT" || CAS_MATCH_REG != "FALSE" ||
            (RESETMODE != "SYNC" && RESETMODE != "ASYNC")) begin
            $display("FAIL MULT18X18D %m: pipeline, C input, bypass or cascade configuration is not modelled");
            $fatal(1);
        end

    wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets = {RST3, RST2, RST1, RST0};

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // input registers, each sign control with its own operand
    wire [18:0] a_q, b_q;

    mult18x18d_register #(.WIDTH(19), .CLK(REG_INPUTA_CLK), .CE(REG_INPUTA_CE), .RST(REG_INPUTA_RST),
                          .RESETMODE(RESETMODE), .GSR(GSR)) input_a (
        .clocks(clocks), .enables(enables), .resets(resets), .d({SIGNEDA, a}), .q(a_q)
    );

    mult18x18d_register #(.WIDTH(19), .CLK(REG_INPUTB_CLK), .CE(REG_INPUTB_CE), .RST(REG_INPUTB_RST),
                          .RESETMODE(RESETMODE), .GSR(GSR)) input_b (
        .clocks(clocks), .enables(enables), .resets(resets), .d({SIGNEDB, b}), .q(b_q)
    );

    // extend each operand by its own sign control
    wire signed [18:0] a_extended = {a_q[18] & a_q[17], a_q[17:0]};
    wire signed [18:0] b_extended = {b_q[18] & b_q[17], b_q[17:0]};
    wire signed [37:0] product = a_extended * b_extended;

    // output register
    wire [36:0] p_q;

    mult18x18d_register #(.WIDTH(37), .CLK(REG_OUTPUT_CLK), .CE(REG_OUTPUT_CE), .RST(REG_OUTPUT_RST),
                          .RESETMODE(RESETMODE), .GSR(GSR)) output_p (
        .clocks(clocks), .enables(enables), .resets(resets), .d({a_q[18] | b_q[18], product[35:0]}), .q(p_q)
    );

    assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_q;

endmodule

// One register of the multiplier, or a wire when its clock is NONE

module mult18x18d_register #(
    parameter WIDTH = 18,
    parameter CLK = "NONE",
    parameter CE = "CE0",
    parameter RST = "RST0",
    parameter RESETMODE = "SYNC",
    parameter GSR = "ENABLED"
) (
    input  wire [3:0]       clocks,
    input  wire [3:0]       enables,
    input  wire [3:0]       resets,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    function integer pick;
        input [8*4-1:0] name;
        begin
            pick = name[7:0] - "0";
        end
    endfunction

    localparam CLOCK_INDEX = pick(CLK);
    localparam ENABLE_INDEX = pick(CE);
    localparam RESET_INDEX = pick(RST);

    initial
        if (CLK != "NONE" && (CLOCK_INDEX < 0 || CLOCK_INDEX > 3 || ENABLE_INDEX < 0 || ENABLE_INDEX > 3 ||
                              RESET_INDEX < 0 || RESET_INDEX > 3)) begin
            $display("FAIL MULT18X18D %m: register select %0s %0s %0s is not modelled", CLK, CE, RST);
            $fatal(1);
        end

    generate
        if (CLK == "NONE") begin : wire_through
            assign q = d;
        end else begin : flop
            wire clock = clocks[CLOCK_INDEX];
            wire enable = enables[ENABLE_INDEX];
            wire reset = resets[RESET_INDEX];
            reg [WIDTH-1:0] value;

            // the global set/reset clears the register at configuration
            initial
                if (GSR == "ENABLED")
                    value = {WIDTH{1'b0}};

            if (RESETMODE == "ASYNC") begin : asynchronous
                always @(posedge clock or posedge reset)
                    if (reset)
                        value <= {WIDTH{1'b0}};
                    else if (enable)
                        value <= d;
            end else begin : synchronous
                always @(posedge clock)
                    if (reset)
                        value <= {WIDTH{1'b0}};
                    else if (enable)
                        value <= d;
            end

            assign q = value;
        end
    endgenerate

endmodule
