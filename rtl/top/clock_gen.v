// Clock generator

module clock_gen #(
    parameter READ_PHASE_STEPS = 2
) (
    input  wire osc_25m,
    output wire clk_sram,
    output wire clk_sram_lead,
    output wire clk_trk,
    output wire locked
);

    // VCO 450 MHz: 25 MHz x 6 in the feedback divider times CLKOP_DIV 3.
    // The PLL sets only a lag, in steps of 1/8 VCO period (15 degrees of
    // 150 MHz) counted from CLKOP, so CLKOS leads CLKOP by READ_PHASE_STEPS
    // when it lags by a period (24 steps) less that.
    localparam LAG_STEPS   = 24 - READ_PHASE_STEPS;
    localparam READ_CPHASE = 2 + LAG_STEPS / 8;
    localparam READ_FPHASE = LAG_STEPS % 8;

    wire clkop;

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "150", FREQUENCY_PIN_CLKOS = "150", FREQUENCY_PIN_CLKOS2 = "90", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (6),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (3),
        .CLKOP_CPHASE     (2),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (3),
        .CLKOS_CPHASE     (READ_CPHASE),
        .CLKOS_FPHASE     (READ_FPHASE),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (5),
        .CLKOS2_CPHASE    (4),
        .CLKOS2_FPHASE    (0)
    ) pll (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (osc_25m),
        .CLKOP        (clkop),
        .CLKOS        (clk_sram_lead),
        .CLKOS2       (clk_trk),
        .CLKOS3       (),
        .CLKFB        (clkop),
        .CLKINTFB     (),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (locked),
        .INTLOCK      (),
        .REFCLK       ()
    );

    assign clk_sram = clkop;

endmodule
