// Settings load after a cut batch (RTL runs only)

`timescale 1ns / 1ps

module settings_cut_check #(
    parameter [8*8-1:0] NAME = "A"
) (
    input wire        clk,
    input wire        rst_n,
    // buffer manager
    input wire        batch_start,
    input wire        batch_cut,
    input wire        batch_done,
    input wire [68:0] settings,
    // engine 0, its abort copy and its registered settings copy
    input wire        engine_abort,
    input wire [44:0] engine_copy,
    input wire        task_taken
);
    // the batch settings are width, height, HUBER_K, ITER_MAX, STOP_EPS, MIN_EIG and
    // RT_THRESH, and the engine copies the first five
    wire [44:0] engine_settings = settings[68:24];

    real    bound_us, abort_ns, start_ns;
    reg     enabled, cut_seen, aborted, compare, first_task;
    reg     [68:0] last_settings;
    integer batches, reached, since_done;

    initial begin
        enabled = $value$plusargs("settings_after_cut=%f", bound_us);
        cut_seen = 1'b0;
        aborted = 1'b0;
        compare = 1'b0;
        first_task = 1'b0;
        last_settings = 69'd0;
        batches = 0;
        since_done = 0;
        reached = 0;
        abort_ns = 0.0;
        start_ns = 0.0;
    end

    always @(posedge clk)
        if (rst_n !== 1'b1) begin
            cut_seen = 1'b0;
            aborted = 1'b0;
            compare = 1'b0;
            first_task = 1'b0;
        end else begin
            // compare the copy one cycle after the batch start
            if (compare) begin
                compare = 1'b0;
                if (engine_copy !== engine_settings) begin
                    $display("FAIL settings_cut_check %0s: engine 0 copy %h, batch settings %h, one cycle after the batch start at %.1f ns",
                             NAME, engine_copy, engine_settings, start_ns);
                    $fatal(1);
                end
            end

            if (first_task && task_taken) begin
                first_task = 1'b0;
                $display("settings_cut_check %0s: first task of the batch taken %.2f us after the abort",
                         NAME, ($realtime - abort_ns) / 1000.0);
            end

            since_done = batch_done ? 0 : since_done + 1;
            if (batch_cut)
                cut_seen = 1'b1;
            if (cut_seen && !aborted && engine_abort) begin
                aborted = 1'b1;
                abort_ns = $realtime;
            end

            if (batch_start) begin
                batches = batches + 1;
                if (aborted && settings != last_settings) begin
                    start_ns = $realtime;
                    compare = 1'b1;
                    first_task = 1'b1;
                    $display("settings_cut_check %0s: batch with new settings %h (were %h) starts %.2f us after the cut batch's abort and %0d cycles after its end",
                             NAME, settings, last_settings, (start_ns - abort_ns) / 1000.0, since_done);
                    if (enabled && (start_ns - abort_ns) / 1000.0 <= bound_us)
                        reached = reached + 1;
                end
                last_settings = settings;
                cut_seen = 1'b0;
                aborted = 1'b0;
            end
        end

    // A case that asks for the check fails unless it reached the event.
    task report;
        begin
            $display("settings_cut_check %0s: %0d batches, %0d with new settings within %.1f us of a cut batch's abort",
                     NAME, batches, reached, enabled ? bound_us : 0.0);
            if (enabled && reached == 0) begin
                $display("FAIL settings_cut_check %0s: no batch with new settings started within %.1f us of a cut batch's abort",
                         NAME, bound_us);
                $fatal(1);
            end
        end
    endtask
endmodule
