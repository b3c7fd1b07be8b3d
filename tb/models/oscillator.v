// Board oscillator

`timescale 1ns / 1ps

module oscillator #(
    parameter real PERIOD_NS = 40.0
) (
    output reg clk
);

    initial begin
        clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0) clk = 1'b1;
            #(PERIOD_NS / 2.0) clk = 1'b0;
        end
    end

endmodule
