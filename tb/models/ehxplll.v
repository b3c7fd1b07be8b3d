// ECP5 PLL

`timescale 1ns / 1ps

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter real LOCK_TIME_NS = 5000.0,
    parameter REPORT = 1
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    // feedback divider chain
    localparam FEEDBACK_DIV = FEEDBK_PATH == "CLKOP"  ? CLKOP_DIV  :
                              FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV  :
                              FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                              FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : 0;

    real clki_period, vco_period, origin, last_edge, reference_edge;
    reg running;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
        running = 1'b0;
        reference_edge = 0.0;
        if (FEEDBACK_DIV == 0) begin
            $display("FAIL EHXPLLL %m: FEEDBK_PATH %0s is not modelled", FEEDBK_PATH);
            $fatal(1);
        end
    end

    // measure CLKI and start the outputs on one of its edges
    always @(posedge CLKI or posedge RST)
        if (RST) begin
            running = 1'b0;
            LOCK = 1'b0;
            last_edge = 0.0;
        end else begin
            if (!running) begin
                if (last_edge > 0.0) begin
                    clki_period = $realtime - last_edge;
                    vco_period = clki_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                    origin = $realtime;
                    running = 1'b1;
                    if (REPORT)
                        $display("pll: CLKI %.3f ns, VCO %.3f MHz, CLKOP %.3f MHz, CLKOS %.3f MHz, CLKOS2 %.3f MHz",
                                 clki_period, 1000.0 / vco_period, 1000.0 / (vco_period * CLKOP_DIV),
                                 1000.0 / (vco_period * CLKOS_DIV), 1000.0 / (vco_period * CLKOS2_DIV));
                end
                last_edge = $realtime;
            end
            reference_edge = $realtime;
        end

    // lock LOCK_TIME_NS after the outputs start
    always begin
        wait (running && !LOCK);
        if ($realtime - origin >= LOCK_TIME_NS - 0.001) begin
            LOCK = 1'b1;
            if (REPORT) $display("pll: locked at %.1f ns", $realtime);
        end else begin
            #(LOCK_TIME_NS - ($realtime - origin));
        end
    end

    // A CLKI edge missing for half a period more than its period drops the
    // lock and stops the outputs, and the next two edges start them again.
    always begin
        wait (running);
        #(clki_period / 4.0);
        if (running && $realtime - reference_edge > 1.5 * clki_period) begin
            running = 1'b0;
            LOCK = 1'b0;
            last_edge = 0.0;
            if (REPORT) $display("pll: CLKI lost, lock dropped and outputs stopped at %.1f ns", $realtime);
        end
    end

    // output dividers, each edge placed from the origin so the phases never drift
    real op_period, op_phase, op_edge;
    always begin
        wait (running);
        op_period = CLKOP_DIV * vco_period;
        op_phase = (CLKOP_CPHASE + CLKOP_FPHASE / 8.0) * vco_period;
        op_edge = origin + op_phase;
        while (running) begin
            if (op_edge > $realtime) #(op_edge - $realtime);
            CLKOP = running && CLKOP_ENABLE == "ENABLED";
            #(op_period / 2.0) CLKOP = 1'b0;
            op_edge = op_edge + op_period;
        end
        CLKOP = 1'b0;
    end

    real os_period, os_phase, os_edge;
    always begin
        wait (running);
        os_period = CLKOS_DIV * vco_period;
        os_phase = (CLKOS_CPHASE + CLKOS_FPHASE / 8.0) * vco_period;
        os_edge = origin + os_phase;
        while (running) begin
            if (os_edge > $realtime) #(os_edge - $realtime);
            CLKOS = running && CLKOS_ENABLE == "ENABLED";
            #(os_period / 2.0) CLKOS = 1'b0;
            os_edge = os_edge + os_period;
        end
        CLKOS = 1'b0;
    end

    real os2_period, os2_phase, os2_edge;
    always begin
        wait (running);
        os2_period = CLKOS2_DIV * vco_period;
        os2_phase = (CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0) * vco_period;
        os2_edge = origin + os2_phase;
        while (running) begin
            if (os2_edge > $realtime) #(os2_edge - $realtime);
            CLKOS2 = running && CLKOS2_ENABLE == "ENABLED";
            #(os2_period / 2.0) CLKOS2 = 1'b0;
            os2_edge = os2_edge + os2_period;
        end
        CLKOS2 = 1'b0;
    end

    real os3_period, os3_phase, os3_edge;
    always begin
        wait (running);
        os3_period = CLKOS3_DIV * vco_period;
        os3_phase = (CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0) * vco_period;
        os3_edge = origin + os3_phase;
        while (running) begin
            if (os3_edge > $realtime) #(os3_edge - $realtime);
            CLKOS3 = running && CLKOS3_ENABLE == "ENABLED";
            #(os3_period / 2.0) CLKOS3 = 1'b0;
            os3_edge = os3_edge + os3_period;
        end
        CLKOS3 = 1'b0;
    end

endmodule
