// Pulse synchronizer

module pulse_sync (
    input  wire src_clk,
    input  wire src_rst_n,
    input  wire src_pulse,
    input  wire dst_clk,
    output wire dst_pulse
);

    reg src_toggle;

    always @(posedge src_clk or negedge src_rst_n)
        if (!src_rst_n)
            src_toggle <= 1'b0;
        else if (src_pulse)
            src_toggle <= ~src_toggle;

    // The destination flops have no reset and keep following the toggle while
    // the destination is in reset, so a reset of the destination alone never
    // turns a settled toggle into a pulse. The pulse is not gated with a
    // reset, because a gate would put the reset net at the head of the
    // receiver's event logic. The receiver must hold in its own reset and
    // ignore events from a source in reset, since a reset of the source
    // alone can give one pulse.
    (* async_reg = "true" *) reg [1:0] stages;
    reg toggle_seen;

    always @(posedge dst_clk) begin
        stages      <= {stages[0], src_toggle};
        toggle_seen <= stages[1];
    end

    assign dst_pulse = stages[1] ^ toggle_seen;

endmodule
