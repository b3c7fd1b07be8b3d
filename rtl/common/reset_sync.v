// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);

    (* async_reg = "true" *) reg [1:0] stages;

    // assert asynchronously, release on the second edge
    // The process is kept so that two synchronizers with one input stay two
    // reset nets. Yosys merges equal flops after flattening, and a keep on
    // the instance or on the register does not stop it.
    // The stages hold the active-high reset, which the flop reset inputs
    // take as it is, so no inverter sits between the last stage and its
    // loads.
    (* keep *)
    always @(posedge clk or negedge arst_n)
        if (!arst_n)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};

    assign rst_n = ~stages[1];

endmodule


// Reset copies

module reset_copies #(
    parameter COPIES = 4
) (
    input  wire              clk,
    input  wire              arst_n,
    input  wire              rst_n,
    output wire [COPIES-1:0] rst_n_copy
);

    // Each copy asserts with the reset and is released one cycle after the
    // synchronized reset, all on the same edge, so the copies leave reset
    // together. Each drives one block's reset net from a flop that can be
    // placed beside it. Each copy has its own kept process, because yosys
    // cuts a register whose bits share one input down to a single flop.
    (* async_reg = "true" *) reg [COPIES-1:0] copies;

    genvar i;
    generate
        for (i = 0; i < COPIES; i = i + 1) begin : copy
            (* keep *)
            always @(posedge clk or negedge arst_n)
                if (!arst_n)
                    copies[i] <= 1'b1;
                else
                    copies[i] <= ~rst_n;
        end
    endgenerate

    assign rst_n_copy = ~copies;

endmodule
