// ECP5 output register with asynchronous preset

`timescale 1ns / 1ps

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire PD,
    output reg  Q
);

    // configuration sets the flop
    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD)
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;

endmodule
