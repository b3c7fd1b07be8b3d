// Abort just after a patch done pulse

`timescale 1ns/1ps

module tb_abort_done;
    reg clk = 0, rst_n = 0, abort = 0;
    always #5 clk = !clk;

    reg task_valid = 0, fq_ready = 0, pw_valid = 0, pw_done = 0;
    wire idle, task_ready, fq_valid, res_valid, sv_valid;
    wire task_ctx, fq_kind, fq_ctx;
    wire [1:0] fq_buffer, fq_level;
    wire [11:0] fq_x;
    wire [10:0] fq_y;
    integer gap;

    engine_core dut (
        .clk(clk), .rst_n(rst_n), .abort(abort), .idle(idle),
        .set_width(11'd128), .set_height(10'd96), .set_huber_k(16'd64), .set_iter_max(4'd2), .set_stop_eps(4'd1),
        .task_valid(task_valid), .task_ready(task_ready), .task_ctx(task_ctx), .task_dir(1'b0), .task_slot(9'd5),
        .task_x(16'd2048), .task_y(15'd1536), .task_prev_buf(2'd1), .task_next_buf(2'd2),
        .task_level(2'd2), .task_last(2'd0), .task_vx(17'sd0), .task_vy(17'sd0),
        .res_valid(res_valid), .res_ready(1'b1), .res_slot(), .res_dir(), .res_status(), .res_x(), .res_y(),
        .res_iter(), .res_code(),
        .fq_valid(fq_valid), .fq_ready(fq_ready), .fq_kind(fq_kind), .fq_ctx(fq_ctx), .fq_buffer(fq_buffer),
        .fq_level(fq_level), .fq_x(fq_x), .fq_y(fq_y),
        .pw_valid(pw_valid), .pw_ctx(1'b0), .pw_kind(1'b0), .pw_addr(10'd0), .pw_data(36'd0), .pw_done(pw_done),
        .sv_valid(sv_valid), .sv_ready(1'b1), .sv_ctx(), .sv_prologue(), .sv_gxx(), .sv_gxy(), .sv_gyy(), .sv_bx(),
        .sv_by(), .sr_valid(1'b0), .sr_ctx(1'b0), .sr_status(2'd0), .sr_dx(12'd0), .sr_dy(12'd0));

    // The abort comes GAP cycles after the done pulse of the task's first
    // patch, and the engine must be idle again 20 cycles later.
    initial begin
        if (!$value$plusargs("gap=%d", gap)) gap = 2;
        repeat (3) @(posedge clk);
        rst_n <= 1;
        repeat (3) @(posedge clk);

        // take one task and grant its first patch request
        task_valid <= 1;
        @(posedge clk);
        while (!task_ready) @(posedge clk);
        task_valid <= 0;
        while (!fq_valid) @(posedge clk);
        fq_ready <= 1;
        @(posedge clk);
        fq_ready <= 0;
        repeat (10) @(posedge clk);

        // write the patch, pulse its done, then abort
        pw_valid <= 1;
        @(posedge clk);
        pw_valid <= 0;
        pw_done <= 1;
        @(posedge clk);
        pw_done <= 0;
        repeat (gap - 1) @(posedge clk);
        abort <= 1;
        @(posedge clk);
        abort <= 0;

        repeat (20) @(posedge clk);
        if (idle && task_ready)
            $display("PASS: idle 20 cycles after an abort %0d cycles after the done pulse", gap);
        else
            $display("FAIL: not idle 20 cycles after an abort %0d cycles after the done pulse", gap);
        $finish;
    end
endmodule
