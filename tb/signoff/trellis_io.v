// ECP5 I/O buffer

`timescale 1ns / 1ps

module TRELLIS_IO #(
    parameter DIR = "BIDIR"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    // Stop on any direction but BIDIR, which is all that BB maps to.
    initial
        if (DIR != "BIDIR") begin
            $display("FAIL TRELLIS_IO %m: DIR %0s is not modelled", DIR);
            $fatal(1);
        end

    // drive the pad while T is low, and read it back always
    assign B = T ? 1'bz : I;
    assign O = B;

endmodule
