// Reset control

module reset_ctrl (
    input  wire reset_n,
    input  wire pll_locked,
    input  wire clk_sram,
    input  wire clk_trk,
    input  wire pclk_a,
    input  wire pclk_b,
    input  wire pclk_a_reset_request,
    input  wire pclk_b_reset_request,
    output wire sram_rst_n,
    output wire trk_rst_n,
    output wire pclk_a_rst_n,
    output wire pclk_b_rst_n
);

    wire system_arst_n = reset_n & pll_locked;

    reset_sync sram_reset (.clk(clk_sram), .arst_n(system_arst_n), .rst_n(sram_rst_n));
    reset_sync trk_reset  (.clk(clk_trk),  .arst_n(system_arst_n), .rst_n(trk_rst_n));

    // Sensor sides also reset on a clock loss. The request comes from a
    // clk_trk flop and only drives the asynchronous input of the synchronizer.
    reset_sync pclk_a_reset (
        .clk(pclk_a), .arst_n(system_arst_n & ~pclk_a_reset_request), .rst_n(pclk_a_rst_n)
    );

    reset_sync pclk_b_reset (
        .clk(pclk_b), .arst_n(system_arst_n & ~pclk_b_reset_request), .rst_n(pclk_b_rst_n)
    );

endmodule
