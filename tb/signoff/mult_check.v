// Multiplier model check

`timescale 1ns / 1ps

module mult_check;

    reg  [17:0] a, b;
    reg         signed_a, signed_b;
    wire [35:0] p;
    reg  [35:0] expected;
    integer     trial, errors;

    // registered multiplier of the RTL beside the MULT18X18D it maps to
    reg         clk;
    reg         operand_enable, operand_reset, product_enable;
    reg  [17:0] a_registered, b_registered;
    wire [35:0] p_rtl, p_block;
    integer     cycle, loaded, mismatches;

    track_mult rtl_body (
        .clk(clk), .operand_enable(operand_enable), .operand_reset(operand_reset),
        .product_enable(product_enable),
        .a(a_registered), .b(b_registered), .p(p_rtl)
    );

    track_mult_block block (
        .clk(clk), .operand_enable(operand_enable), .operand_reset(operand_reset),
        .product_enable(product_enable),
        .a(a_registered), .b(b_registered), .p(p_block)
    );

    MULT18X18D multiplier (
        .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
        .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
        .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]),
        .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
        .SIGNEDA(signed_a), .SIGNEDB(signed_b),
        .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]), .P29(p[29]), .P28(p[28]),
        .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]), .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]),
        .P19(p[19]), .P18(p[18]), .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
        .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]), .P7(p[7]), .P6(p[6]), .P5(p[5]), .P4(p[4]), .P3(p[3]),
        .P2(p[2]), .P1(p[1]), .P0(p[0])
    );

    initial begin
        errors = 0;
        for (trial = 0; trial < 4000; trial = trial + 1) begin
            a = $random;
            b = $random;
            if (trial < 4) begin
                a = trial[0] ? 18'h20000 : 18'h3FFFF;
                b = trial[1] ? 18'h20000 : 18'h3FFFF;
            end
            signed_a = trial[2];
            signed_b = trial[3];

            // compare with a product worked in 36 bits
            expected = ({{18{signed_a & a[17]}}, a} * {{18{signed_b & b[17]}}, b});
            #1;
            if (p !== expected) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("FAIL mult_check: %h x %h signed %b%b gave %h, expected %h", a, b, signed_a, signed_b, p, expected);
            end
        end
        if (errors != 0) begin
            $display("FAIL mult_check: %0d of 4000 products wrong", errors);
            $fatal(1);
        end
        $display("mult_check: 4000 unregistered products match");

        // Compare every cycle, unknown start values included, with enables
        // dropped, resets raised and extreme operands mixed in at random.
        clk            = 1'b0;
        operand_enable = 1'b0;
        operand_reset  = 1'b0;
        product_enable = 1'b0;
        a_registered   = 18'd0;
        b_registered   = 18'd0;
        mismatches     = 0;
        loaded         = 0;
        for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
            operand_enable = cycle < 8 ? cycle[0] : ($random & 3) != 0;
            product_enable = cycle < 8 ? cycle[1] : ($random & 3) != 0;
            operand_reset  = cycle >= 8 && ($random & 7) == 0;
            a_registered   = ($random & 7) == 0 ? (cycle[3] ? 18'h20000 : 18'h1FFFF) : $random;
            b_registered   = ($random & 7) == 0 ? (cycle[4] ? 18'h20000 : 18'h3FFFF) : $random;
            #5 clk = 1'b1;
            #1;
            if (p_rtl !== p_block) begin
                mismatches = mismatches + 1;
                if (mismatches <= 5)
                    $display("FAIL mult_check: cycle %0d, RTL %h, MULT18X18D %h", cycle, p_rtl, p_block);
            end
            if (^p_rtl !== 1'bx)
                loaded = loaded + 1;
            #4 clk = 1'b0;
        end
        if (mismatches != 0 || loaded < 3000) begin
            $display("FAIL mult_check: %0d of 4000 registered cycles differ, %0d known", mismatches, loaded);
            $fatal(1);
        end
        $display("PASS mult_check: 4000 products, and %0d registered cycles match the RTL", loaded);
        $finish;
    end

endmodule
