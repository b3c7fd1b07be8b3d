// Wait of the point table after an abort or a cutoff (RTL runs only)
//
// The fetch unit registers its idle flag, because the flag crosses the
// channel to the point table, so the flag lags the fetch unit by a cycle. The
// point table therefore reads it only from the third cycle after it raises
// engine_abort (doc/microarchitecture.rst). This check holds that relation in
// every top-level case: whenever the point table leaves its abort state for
// idle, or its cutoff state for the replacement pass, the engines and the
// fetch unit must have been idle in the cycle in which it decided, the fetch
// unit by its own idle condition, the input of its registered flag. A flag
// read too early would still show the fetch unit idle from before the abort
// while it works. tb/top/abort_wait_selftest.sh shows the check failing on a
// point table that leaves either state without waiting.
//
// tb_top connects the ports to the channel's signals by hierarchical names
// when it is built with RTL_CHECKS, which tb/top/run_case.sh defines. The
// netlist simulations have no such names and leave the check out.

`timescale 1ns / 1ps

module abort_wait_check #(
    parameter [8*8-1:0] NAME = "A"
) (
    input wire       clk,
    input wire       rst_n,
    // point table
    input wire [4:0] state,
    input wire [1:0] wait_count,
    input wire       engines_idle,
    input wire       clear_done,
    // every engine, by its own idle output
    input wire       each_engine_idle,
    // fetch unit, the terms of its registered idle flag
    input wire       fetch_abort,
    input wire       fetch_aborting,
    input wire [3:0] fetch_in_flight,
    input wire       fetch_busy_any,
    input wire       fetch_setup_busy,
    input wire [1:0] fetch_map_valid,
    input wire       fetch_issue_idle,
    input wire [2:0] fetch_queue_level,
    input wire       fetch_walk_active,
    input wire       fetch_s1_valid,
    input wire       fetch_s2_valid,
    input wire       fetch_done_pending
);
    // the point table's states of rtl/track/point_table.v
    localparam [4:0] S_CUT = 5'd19, S_ABORT = 5'd22;

    wire fetch_idle_now = !fetch_abort && !fetch_aborting && fetch_in_flight == 4'd0 && !fetch_busy_any
                       && !fetch_setup_busy && fetch_map_valid == 2'd0 && fetch_issue_idle
                       && fetch_queue_level == 3'd0 && !fetch_walk_active && !fetch_s1_valid
                       && !fetch_s2_valid && !fetch_done_pending;

    // the state and the idle conditions of the cycle before, and the
    // state of the cycle before that
    reg [4:0] state_q;
    reg       idle_q, reset_q;
    initial begin
        state_q = 5'd0;
        idle_q  = 1'b0;
        reset_q = 1'b1;
    end

    wire left_abort = state_q == S_ABORT && state == 5'd0;
    wire left_cut   = state_q == S_CUT && state != S_CUT && state != S_ABORT;

    integer taken;
    initial taken = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b1 && !reset_q && (left_abort || left_cut)) begin
            taken = taken + 1;
            if (idle_q !== 1'b1) begin
                $display("FAIL abort_wait_check %0s: the point table left its %0s state while an engine or the fetch unit worked, at %.1f ns",
                         NAME, left_abort ? "abort" : "cutoff", $realtime);
                $fatal(1);
            end
        end
        state_q <= state;
        idle_q  <= fetch_idle_now && each_engine_idle === 1'b1;
        reset_q <= rst_n !== 1'b1;
    end

    // the number of abort and cutoff exits checked, for the case log
    task report;
        $display("abort_wait_check %0s: %0d exits from abort or cutoff checked", NAME, taken);
    endtask
endmodule
