// Board oscillator

`timescale 1ns / 1ps

module oscillator #(
    parameter real PERIOD_NS = 40.0
) (
    input  wire stop,
    output reg  clk
);

    // A high stop input holds the clock low from the end of the current period.
    initial begin
        clk = 1'b0;
        forever begin
            wait (stop !== 1'b1);
            #(PERIOD_NS / 2.0) clk = 1'b1;
            #(PERIOD_NS / 2.0) clk = 1'b0;
        end
    end

endmodule
