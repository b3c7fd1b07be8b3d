// ECP5 input delay

`timescale 1ns / 1ps

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0,
    parameter real TAP_NS = 0.025
) (
    input  wire A,
    output wire Z
);

    // Only the user-defined mode is modelled, at the nominal tap delay.
    initial
        if (DEL_MODE != "USER_DEFINED") begin
            $display("FAIL DELAYG %m: DEL_MODE %0s is not modelled", DEL_MODE);
            $fatal(1);
        end

    assign #(DEL_VALUE * TAP_NS) Z = A;

endmodule
