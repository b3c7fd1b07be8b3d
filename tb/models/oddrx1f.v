// ECP5 output DDR register

`timescale 1ns / 1ps

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg rise_data = 1'b0;
    reg fall_data = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_data <= 1'b0;
            fall_data <= 1'b0;
        end else begin
            rise_data <= D0;
            fall_data <= D1;
        end

    assign Q = SCLK ? rise_data : fall_data;

endmodule
