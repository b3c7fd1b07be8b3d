// Pin shapes of the design

module io_check_design (
    input  wire       clk,
    input  wire       pclk,
    input  wire       clear,
    input  wire [1:0] data,
    input  wire [1:0] drive,
    input  wire [1:0] sensor,
    inout  wire [1:0] pad,
    output wire [1:0] pad_in,
    output wire [1:0] captured,
    output wire [1:0] sensor_q
);

    wire [1:0] pad_out, pad_tristate;

    // SRAM data pin without reset
    (* keep *) OFS1P3DX plain_data (.D(data[0]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pad_out[0]));
    (* keep *) OFS1P3BX plain_tristate (.D(!drive[0]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pad_tristate[0]));
    (* keep *) IFS1P3DX plain_capture (.D(pad_in[0]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(captured[0]));
    BB plain_buffer (.I(pad_out[0]), .T(pad_tristate[0]), .O(pad_in[0]), .B(pad[0]));

    // QSPI data pin released at once by the clear
    (* keep *) OFS1P3DX cleared_data (.D(data[1]), .SP(1'b1), .SCLK(clk), .CD(clear), .Q(pad_out[1]));
    (* keep *) OFS1P3BX cleared_tristate (.D(!drive[1]), .SP(1'b1), .SCLK(clk), .PD(clear), .Q(pad_tristate[1]));
    (* keep *) IFS1P3DX cleared_capture (.D(pad_in[1]), .SP(1'b1), .SCLK(clk), .CD(clear), .Q(captured[1]));
    BB cleared_buffer (.I(pad_out[1]), .T(pad_tristate[1]), .O(pad_in[1]), .B(pad[1]));

    // sensor inputs behind the input delay
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : sensor_pins
            wire delayed;

            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(72)) delay (.A(sensor[bit_index]), .Z(delayed));
            (* keep *) IFS1P3DX flop (.D(delayed), .SP(1'b1), .SCLK(pclk), .CD(clear), .Q(sensor_q[bit_index]));
        end
    endgenerate

endmodule
