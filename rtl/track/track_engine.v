// Weighted tracking engine

module track_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         abort,
    output wire         idle,

    input  wire [10:0]  set_width,
    input  wire [9:0]   set_height,
    input  wire [15:0]  set_huber_k,
    input  wire [3:0]   set_iter_max,
    input  wire [3:0]   set_stop_eps,

    input  wire         task_valid,
    output wire         task_ready,
    input  wire         task_dir,
    input  wire [8:0]   task_slot,
    input  wire [15:0]  task_x,
    input  wire [14:0]  task_y,
    input  wire [1:0]   task_prev_buf,
    input  wire [1:0]   task_next_buf,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [8:0]   res_slot,
    output wire         res_dir,
    output wire [2:0]   res_status,
    output wire [16:0]  res_x,
    output wire [15:0]  res_y,
    output wire [3:0]   res_iter,
    output wire [15:0]  res_code,

    output wire         fq_valid,
    input  wire         fq_ready,
    output wire         fq_kind,
    output wire         fq_ctx,
    output wire [1:0]   fq_buffer,
    output wire [1:0]   fq_level,
    output wire [11:0]  fq_x,
    output wire [10:0]  fq_y,

    input  wire         pw_valid,
    input  wire         pw_ctx,
    input  wire         pw_kind,
    input  wire [9:0]   pw_addr,
    input  wire [35:0]  pw_data,
    input  wire         pw_done,

    output wire         sv_valid,
    input  wire         sv_ready,
    output wire         sv_ctx,
    output wire         sv_prologue,
    output wire [40:0]  sv_gxx,
    output wire [40:0]  sv_gxy,
    output wire [40:0]  sv_gyy,
    output wire [40:0]  sv_bx,
    output wire [40:0]  sv_by,

    input  wire         sr_valid,
    input  wire         sr_ctx,
    input  wire [1:0]   sr_status,
    input  wire [11:0]  sr_dx,
    input  wire [11:0]  sr_dy
);

    // Copy the batch settings beside the engine, because the buffer manager
    // that holds them sits across the channel. They change only when a batch
    // starts, while every engine is idle and long before its first task, so
    // the copy's cycle of lag is never seen. Each copy is kept, or synthesis
    // would merge the copies of a channel's engines into one.
    reg [10:0] width;
    reg [9:0]  height;
    reg [15:0] huber_k;
    reg [3:0]  iter_max;
    reg [3:0]  stop_eps;

    (* keep *)
    always @(posedge clk) begin
        width    <= set_width;
        height   <= set_height;
        huber_k  <= set_huber_k;
        iter_max <= set_iter_max;
        stop_eps <= set_stop_eps;
    end

`ifndef SYNTHESIS
    // check that the copy never lags while the engine takes or runs a task
    always @(posedge clk)
        if (rst_n && (!idle || task_valid) &&
            {width, height, huber_k, iter_max, stop_eps} !=
            {set_width, set_height, set_huber_k, set_iter_max, set_stop_eps}) begin
            $display("FAIL track_engine: settings copy differs from the batch settings while the engine works");
            $fatal(1);
        end
`endif

    // Every task runs levels 2, 1 and 0 from a zero displacement, so the
    // iteration count and residual code are those of level 0.
    engine_core core (
        .clk           (clk),
        .rst_n         (rst_n),
        .abort         (abort),
        .idle          (idle),
        .set_width     (width),
        .set_height    (height),
        .set_huber_k   (huber_k),
        .set_iter_max  (iter_max),
        .set_stop_eps  (stop_eps),
        .task_valid    (task_valid),
        .task_ready    (task_ready),
        .task_ctx      (),
        .task_dir      (task_dir),
        .task_slot     (task_slot),
        .task_x        (task_x),
        .task_y        (task_y),
        .task_prev_buf (task_prev_buf),
        .task_next_buf (task_next_buf),
        .task_level    (2'd2),
        .task_last     (2'd0),
        .task_vx       (17'sd0),
        .task_vy       (17'sd0),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_slot      (res_slot),
        .res_dir       (res_dir),
        .res_status    (res_status),
        .res_x         (res_x),
        .res_y         (res_y),
        .res_iter      (res_iter),
        .res_code      (res_code),
        .fq_valid      (fq_valid),
        .fq_ready      (fq_ready),
        .fq_kind       (fq_kind),
        .fq_ctx        (fq_ctx),
        .fq_buffer     (fq_buffer),
        .fq_level      (fq_level),
        .fq_x          (fq_x),
        .fq_y          (fq_y),
        .pw_valid      (pw_valid),
        .pw_ctx        (pw_ctx),
        .pw_kind       (pw_kind),
        .pw_addr       (pw_addr),
        .pw_data       (pw_data),
        .pw_done       (pw_done),
        .sv_valid      (sv_valid),
        .sv_ready      (sv_ready),
        .sv_ctx        (sv_ctx),
        .sv_prologue   (sv_prologue),
        .sv_gxx        (sv_gxx),
        .sv_gxy        (sv_gxy),
        .sv_gyy        (sv_gyy),
        .sv_bx         (sv_bx),
        .sv_by         (sv_by),
        .sr_valid      (sr_valid),
        .sr_ctx        (sr_ctx),
        .sr_status     (sr_status),
        .sr_dx         (sr_dx),
        .sr_dy         (sr_dy)
    );

endmodule
