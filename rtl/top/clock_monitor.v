// Sensor clock monitor

module clock_monitor #(
    parameter LOSS_CYCLES = 64,
    parameter RETURN_CYCLES = 1024,
    parameter GAP_CYCLES = 16
) (
    input  wire pclk,
    input  wire clk,
    input  wire rst_n,
    output reg  present,
    output reg  lost
);

    // Divide the sensor clock by 8. The divider has no reset, because it must
    // keep running while its own domain is held in reset.
    reg [2:0] divider = 3'd0;

    always @(posedge pclk)
        divider <= divider + 1'b1;

    wire toggle_synced;

    sync_bit toggle_sync (.clk(clk), .rst_n(rst_n), .d(divider[2]), .q(toggle_synced));

    // A clock that has been present once since configuration stays known
    // through a system reset, because the flag has no reset. Such a clock is
    // reported lost when it is absent after the reset, while a sensor that
    // first starts after the reset is not.
    reg ever_present = 1'b0;

    always @(posedge clk)
        if (present)
            ever_present <= 1'b1;

    // measure gaps between toggle changes
    reg        toggle_seen;
    reg [6:0]  gap;
    reg [10:0] run;

    wire change = toggle_synced ^ toggle_seen;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            toggle_seen <= 1'b0;
            gap         <= 7'd0;
            run         <= 11'd0;
            present     <= 1'b0;
            lost        <= 1'b0;
        end else begin
            toggle_seen <= toggle_synced;

            if (change)
                gap <= 7'd0;
            else if (gap != 7'h7F)
                gap <= gap + 1'b1;

            // lost after LOSS_CYCLES without a change
            if (ever_present && gap >= LOSS_CYCLES - 1 && !change) begin
                present <= 1'b0;
                lost    <= 1'b1;
            end

            // back after RETURN_CYCLES with no gap over GAP_CYCLES
            if (gap >= GAP_CYCLES)
                run <= 11'd0;
            else if (!present && run != RETURN_CYCLES - 1)
                run <= run + 1'b1;
            else if (!present) begin
                present <= 1'b1;
                lost    <= 1'b0;
            end
        end

endmodule
