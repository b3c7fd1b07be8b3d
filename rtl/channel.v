// Camera channel

module channel #(
    parameter CAMERA = 0
) (
    // sensor side
    input  wire         pclk,
    input  wire         pclk_rst_n,
    input  wire [11:0]  cam_d,
    input  wire         cam_lv,
    input  wire         cam_fv,
    output wire [11:0]  vid_d,
    output wire         vid_lv,
    output wire         vid_fv,

    // SRAM side
    input  wire         clk_sram,
    input  wire         sram_rst_n,
    output wire [20:0]  sram_addr,
    output wire [35:0]  sram_dq_out,
    output wire [35:0]  sram_dq_tristate,
    input  wire [35:0]  sram_dq_in,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n,

    // tracker side
    input  wire         clk_trk,
    input  wire         trk_rst_n,
    input  wire         clock_lost,
    output wire         pclk_reset_request,
    output wire         sram_flush,

    // committed settings
    input  wire [10:0]  cfg_width,
    input  wire [9:0]   cfg_height,
    input  wire [31:0]  cfg_roi,
    input  wire [31:0]  cfg_harris_thresh,
    input  wire [15:0]  cfg_huber_k,
    input  wire [15:0]  cfg_min_eig,
    input  wire [31:0]  cfg_track,
    input  wire [9:0]   cfg_cutoff,
    input  wire         cfg_track_enable,

    // status to the register block
    output wire [15:0]  stat_frame_count,
    output wire [15:0]  stat_late_count,
    output wire [15:0]  stat_error_count,
    output wire [15:0]  stat_loss_count,
    output wire [8:0]   stat_live_count,
    output wire         event_block_sent,
    output wire         event_late,
    output wire         event_loss,
    output wire         event_frame_error
);

    localparam ENGINES = 4;

    // ------------------------------------------------------------------
    // sensor side (pclk)

    wire        pix_valid;
    wire [11:0] pix_data;
    wire [10:0] pix_x;
    wire [9:0]  pix_y;
    wire        frame_start, line_start, frame_end, frame_error;
    wire [11:0] fwd_d;
    wire        fwd_lv, fwd_fv;

    // settings tag of the current frame, pclk copy
    wire [10:0] tag_width_p;
    reg  [10:0] tag_width_forward;
    wire [9:0]  tag_height_p;
    wire [31:0] tag_roi_p;
    wire [31:0] tag_harris_p;
    wire [11:0] tag_frame_p;
    wire [1:0]  tag_buffer_p;

    capture capture (
        .pclk        (pclk),
        .rst_n       (pclk_rst_n),
        .cam_d       (cam_d),
        .cam_lv      (cam_lv),
        .cam_fv      (cam_fv),
        .tag_width   (tag_width_p),
        .tag_height  (tag_height_p),
        .pix_valid   (pix_valid),
        .pix_data    (pix_data),
        .pix_x       (pix_x),
        .pix_y       (pix_y),
        .frame_start (frame_start),
        .line_start  (line_start),
        .frame_end   (frame_end),
        .frame_error (frame_error),
        .fwd_d       (fwd_d),
        .fwd_lv      (fwd_lv),
        .fwd_fv      (fwd_fv)
    );

    wire        wf_wr_valid, wf_wr_ready;
    wire [56:0] wf_wr_data;

    pyramid_builder pyramid_builder (
        .pclk        (pclk),
        .rst_n       (pclk_rst_n),
        .pix_valid   (pix_valid),
        .pix_data    (pix_data),
        .pix_x       (pix_x),
        .pix_y       (pix_y),
        .frame_start (frame_start),
        .line_start  (line_start),
        .frame_end   (frame_end),
        .frame_error (frame_error),
        .tag_width   (tag_width_p),
        .tag_height  (tag_height_p),
        .tag_buffer  (tag_buffer_p),
        .out_valid   (wf_wr_valid),
        .out_ready   (wf_wr_ready),
        .out_data    (wf_wr_data)
    );

    wire        cand_we;
    wire [11:0] cand_waddr;
    wire [10:0] cand_wdata;
    wire        cand_done;

    corner_detector corner_detector (
        .pclk        (pclk),
        .rst_n       (pclk_rst_n),
        .pix_valid   (pix_valid),
        .pix_data    (pix_data),
        .pix_x       (pix_x),
        .pix_y       (pix_y),
        .frame_start (frame_start),
        .line_start  (line_start),
        .frame_end   (frame_end),
        .tag_width   (tag_width_p),
        .tag_height  (tag_height_p),
        .tag_roi     (tag_roi_p),
        .tag_harris  (tag_harris_p),
        .tag_half    (tag_frame_p[0]),
        .cand_we     (cand_we),
        .cand_addr   (cand_waddr),
        .cand_data   (cand_wdata),
        .cand_done   (cand_done)
    );

    // block descriptor, written in clk_trk, read by the forwarder
    wire [11:0] blk_frame;
    wire [3:0]  blk_flags;
    wire [9:0]  blk_count;
    wire [8:0]  blk_live;
    wire [11:0] blk_late_count;
    wire        blk_half;
    wire        blk_toggle;
    wire        blk_toggle_p;
    wire        block_start, block_end;
    wire        rec_rd_en;
    wire [9:0]  rec_rd_addr;
    wire [95:0] rec_rd_data;

    sync_bit blk_toggle_sync (
        .clk(pclk), .rst_n(pclk_rst_n), .d(blk_toggle), .q(blk_toggle_p)
    );

    forwarder #(.CAMERA(CAMERA)) forwarder (
        .pclk           (pclk),
        .rst_n          (pclk_rst_n),
        .fwd_d          (fwd_d),
        .fwd_lv         (fwd_lv),
        .fwd_fv         (fwd_fv),
        .tag_width      (tag_width_forward),
        .blk_toggle     (blk_toggle_p),
        .blk_frame      (blk_frame),
        .blk_flags      (blk_flags),
        .blk_count      (blk_count),
        .blk_live       (blk_live),
        .blk_late_count (blk_late_count),
        .blk_half       (blk_half),
        .rec_rd_en      (rec_rd_en),
        .rec_rd_addr    (rec_rd_addr),
        .rec_rd_data    (rec_rd_data),
        .block_start    (block_start),
        .block_end      (block_end),
        .vid_d          (vid_d),
        .vid_lv         (vid_lv),
        .vid_fv         (vid_fv)
    );

    // ------------------------------------------------------------------
    // SRAM side (clk_sram)

    wire        wf_rd_valid, wf_rd_ready;
    wire [56:0] wf_rd_data;
    wire [9:0]  wf_rd_level;
    wire [9:0]  wf_wr_level_unused;
    wire        sram_fifo_rst_n;

    // Each channel synchronizes the SRAM and tracker resets again, to start
    // its reset nets next to its flops. The two channels' copies have the
    // same inputs and are kept apart only by the keep in reset_sync, which
    // flow/check_resets.py checks in the netlist.
    wire sram_channel_rst_n, trk_channel_rst_n;

    reset_sync sram_channel_reset (.clk(clk_sram), .arst_n(sram_rst_n), .rst_n(sram_channel_rst_n));
    reset_sync trk_channel_reset  (.clk(clk_trk),  .arst_n(trk_rst_n),  .rst_n(trk_channel_rst_n));

    // one clk_sram reset copy for each block on the SRAM side
    wire [3:0] sram_block_rst_n;

    reset_copies #(.COPIES(4)) sram_reset_copies (
        .clk(clk_sram), .arst_n(sram_rst_n), .rst_n(sram_channel_rst_n), .rst_n_copy(sram_block_rst_n)
    );

    // one clk_trk reset copy for each engine and each block on the tracker side
    localparam TRK_COPIES = ENGINES + 6;

    wire [TRK_COPIES-1:0] trk_block_rst_n;

    reset_copies #(.COPIES(TRK_COPIES)) trk_reset_copies (
        .clk(clk_trk), .arst_n(trk_rst_n), .rst_n(trk_channel_rst_n), .rst_n_copy(trk_block_rst_n)
    );

    wire [ENGINES-1:0] engine_rst_n   = trk_block_rst_n[ENGINES-1:0];
    wire               table_rst_n    = trk_block_rst_n[ENGINES];
    wire               solver_rst_n   = trk_block_rst_n[ENGINES+1];
    wire               fetch_rst_n    = trk_block_rst_n[ENGINES+2];
    wire               manager_rst_n  = trk_block_rst_n[ENGINES+3];
    wire               crossing_rst_n = trk_block_rst_n[ENGINES+4];
    wire               trk_fifo_rst_n = trk_block_rst_n[ENGINES+5];

    // write FIFO, read side held in reset while the channel is flushed
    reset_sync sram_flush_sync (
        .clk(clk_sram), .arst_n(sram_channel_rst_n & ~sram_flush), .rst_n(sram_fifo_rst_n)
    );

    async_fifo #(.WIDTH(57), .DEPTH_LOG2(9)) write_fifo (
        .wr_clk   (pclk),
        .wr_rst_n (pclk_rst_n),
        .wr_valid (wf_wr_valid),
        .wr_ready (wf_wr_ready),
        .wr_data  (wf_wr_data),
        .wr_level (wf_wr_level_unused),
        .rd_clk   (clk_sram),
        .rd_rst_n (sram_fifo_rst_n),
        .rd_valid (wf_rd_valid),
        .rd_ready (wf_rd_ready),
        .rd_data  (wf_rd_data),
        .rd_level (wf_rd_level)
    );

    wire        rq_rd_valid, rq_rd_ready;
    wire [32:0] rq_rd_data;
    wire        rs_wr_valid, rs_wr_ready;
    wire [44:0] rs_wr_data;
    wire        frame_written_s;
    wire        frame_written_error_s;

    sram_ctrl sram_ctrl (
        .clk                 (clk_sram),
        .rst_n               (sram_block_rst_n[0]),
        .wf_valid            (wf_rd_valid),
        .wf_ready            (wf_rd_ready),
        .wf_data             (wf_rd_data),
        .wf_level            (wf_rd_level),
        .rq_valid            (rq_rd_valid),
        .rq_ready            (rq_rd_ready),
        .rq_data             (rq_rd_data),
        .rs_valid            (rs_wr_valid),
        .rs_ready            (rs_wr_ready),
        .rs_data             (rs_wr_data),
        .frame_written       (frame_written_s),
        .frame_written_error (frame_written_error_s),
        .sram_addr           (sram_addr),
        .sram_dq_out         (sram_dq_out),
        .sram_dq_tristate    (sram_dq_tristate),
        .sram_dq_in          (sram_dq_in),
        .sram_ce_n           (sram_ce_n),
        .sram_we_n           (sram_we_n),
        .sram_oe_n           (sram_oe_n)
    );

    // ------------------------------------------------------------------
    // clock crossings into clk_trk

    wire ev_frame_start, ev_line_start, ev_frame_end, ev_cand_done;
    wire ev_block_start, ev_block_end, ev_frame_written;
    wire ev_frame_error, ev_frame_written_error;

    pulse_sync frame_start_sync (
        .src_clk(pclk), .src_rst_n(pclk_rst_n), .src_pulse(frame_start),
        .dst_clk(clk_trk), .dst_pulse(ev_frame_start)
    );

    pulse_sync line_start_sync (
        .src_clk(pclk), .src_rst_n(pclk_rst_n), .src_pulse(line_start),
        .dst_clk(clk_trk), .dst_pulse(ev_line_start)
    );

    pulse_sync frame_end_sync (
        .src_clk(pclk), .src_rst_n(pclk_rst_n), .src_pulse(frame_end),
        .dst_clk(clk_trk), .dst_pulse(ev_frame_end)
    );

    pulse_sync cand_done_sync (
        .src_clk(pclk), .src_rst_n(pclk_rst_n), .src_pulse(cand_done),
        .dst_clk(clk_trk), .dst_pulse(ev_cand_done)
    );

    pulse_sync block_start_sync (
        .src_clk(pclk), .src_rst_n(pclk_rst_n), .src_pulse(block_start),
        .dst_clk(clk_trk), .dst_pulse(ev_block_start)
    );

    pulse_sync block_end_sync (
        .src_clk(pclk), .src_rst_n(pclk_rst_n), .src_pulse(block_end),
        .dst_clk(clk_trk), .dst_pulse(ev_block_end)
    );

    pulse_sync frame_written_sync (
        .src_clk(clk_sram), .src_rst_n(sram_block_rst_n[3]), .src_pulse(frame_written_s),
        .dst_clk(clk_trk), .dst_pulse(ev_frame_written)
    );

    // Error levels are held from their event until the next frame, so they
    // are stable when the synchronized pulse arrives.
    reg frame_error_held;

    always @(posedge pclk or negedge pclk_rst_n)
        if (!pclk_rst_n)
            frame_error_held <= 1'b0;
        else if (frame_end)
            frame_error_held <= frame_error;

    sync_bit frame_error_sync (
        .clk(clk_trk), .rst_n(crossing_rst_n), .d(frame_error_held), .q(ev_frame_error)
    );

    sync_bit frame_written_error_sync (
        .clk(clk_trk), .rst_n(crossing_rst_n), .d(frame_written_error_s), .q(ev_frame_written_error)
    );

    // ------------------------------------------------------------------
    // tracker side (clk_trk)

    // settings tag, published by the buffer manager at each frame start
    wire [10:0] tag_width_t;
    wire [9:0]  tag_height_t;
    wire [31:0] tag_roi_t;
    wire [31:0] tag_harris_t;
    wire [11:0] tag_frame_t;
    wire [1:0]  tag_buffer_t;
    wire        tag_toggle;

    // batch interface
    wire        batch_start;
    wire [1:0]  batch_mode;
    wire [11:0] batch_frame;
    wire [1:0]  batch_prev_buf, batch_next_buf;
    wire        batch_cand_half, batch_rec_half;
    wire        batch_cut, batch_abort;
    wire        batch_done;
    wire [9:0]  done_count;
    wire [8:0]  done_live;
    wire        done_late;
    wire        table_busy;

    // settings of the running batch
    wire [10:0] set_width;
    wire [9:0]  set_height;
    wire [15:0] set_huber_k;
    wire [15:0] set_min_eig;
    wire [3:0]  set_iter_max;
    wire [3:0]  set_stop_eps;
    wire [7:0]  set_rt_thresh;

    buffer_manager #(.CAMERA(CAMERA)) buffer_manager (
        .clk                 (clk_trk),
        .rst_n               (manager_rst_n),
        .clock_lost          (clock_lost),
        .pclk_reset_request  (pclk_reset_request),
        .sram_flush          (sram_flush),
        .ev_frame_start      (ev_frame_start),
        .ev_line_start       (ev_line_start),
        .ev_frame_end        (ev_frame_end),
        .ev_frame_error      (ev_frame_error),
        .ev_cand_done        (ev_cand_done),
        .ev_frame_written    (ev_frame_written),
        .ev_frame_written_error (ev_frame_written_error),
        .ev_block_start      (ev_block_start),
        .ev_block_end        (ev_block_end),
        .cfg_width           (cfg_width),
        .cfg_height          (cfg_height),
        .cfg_roi             (cfg_roi),
        .cfg_harris_thresh   (cfg_harris_thresh),
        .cfg_huber_k         (cfg_huber_k),
        .cfg_min_eig         (cfg_min_eig),
        .cfg_track           (cfg_track),
        .cfg_cutoff          (cfg_cutoff),
        .cfg_track_enable    (cfg_track_enable),
        .tag_width           (tag_width_t),
        .tag_height          (tag_height_t),
        .tag_roi             (tag_roi_t),
        .tag_harris          (tag_harris_t),
        .tag_frame           (tag_frame_t),
        .tag_buffer          (tag_buffer_t),
        .tag_toggle          (tag_toggle),
        .batch_start         (batch_start),
        .batch_mode          (batch_mode),
        .batch_frame         (batch_frame),
        .batch_prev_buf      (batch_prev_buf),
        .batch_next_buf      (batch_next_buf),
        .batch_cand_half     (batch_cand_half),
        .batch_rec_half      (batch_rec_half),
        .batch_cut           (batch_cut),
        .batch_abort         (batch_abort),
        .batch_done          (batch_done),
        .done_count          (done_count),
        .done_live           (done_live),
        .done_late           (done_late),
        .table_busy          (table_busy),
        .set_width           (set_width),
        .set_height          (set_height),
        .set_huber_k         (set_huber_k),
        .set_min_eig         (set_min_eig),
        .set_iter_max        (set_iter_max),
        .set_stop_eps        (set_stop_eps),
        .set_rt_thresh       (set_rt_thresh),
        .blk_frame           (blk_frame),
        .blk_flags           (blk_flags),
        .blk_count           (blk_count),
        .blk_live            (blk_live),
        .blk_late_count      (blk_late_count),
        .blk_half            (blk_half),
        .blk_toggle          (blk_toggle),
        .stat_frame_count    (stat_frame_count),
        .stat_late_count     (stat_late_count),
        .stat_error_count    (stat_error_count),
        .stat_loss_count     (stat_loss_count),
        .stat_live_count     (stat_live_count),
        .event_block_sent    (event_block_sent),
        .event_late          (event_late),
        .event_loss          (event_loss),
        .event_frame_error   (event_frame_error)
    );

    // tag handshake: the pclk side takes the tag after the toggle settles
    reg  [10:0] tag_width_r;
    reg  [9:0]  tag_height_r;
    reg  [31:0] tag_roi_r;
    reg  [31:0] tag_harris_r;
    reg  [11:0] tag_frame_r;
    reg  [1:0]  tag_buffer_r;
    reg         tag_seen;
    wire        tag_toggle_p;

    sync_bit tag_toggle_sync (
        .clk(pclk), .rst_n(pclk_rst_n), .d(tag_toggle), .q(tag_toggle_p)
    );

    always @(posedge pclk or negedge pclk_rst_n)
        if (!pclk_rst_n) begin
            tag_seen     <= 1'b0;
            tag_width_r  <= 11'd1280;
            tag_height_r <= 10'd800;
            tag_roi_r    <= 32'd0;
            tag_harris_r <= 32'd4096;
            tag_frame_r  <= 12'd0;
            tag_buffer_r <= 2'd0;
        end else if (tag_toggle_p != tag_seen) begin
            tag_seen     <= tag_toggle_p;
            tag_width_r  <= tag_width_t;
            tag_height_r <= tag_height_t;
            tag_roi_r    <= tag_roi_t;
            tag_harris_r <= tag_harris_t;
            tag_frame_r  <= tag_frame_t;
            tag_buffer_r <= tag_buffer_t;
        end

    // Give the forwarder its own copy of the width, because it sits by the
    // video pins while the other readers sit by the sensor pins. The process
    // is kept so that the copy stays apart.
    (* keep *)
    always @(posedge pclk or negedge pclk_rst_n)
        if (!pclk_rst_n)
            tag_width_forward <= 11'd1280;
        else if (tag_toggle_p != tag_seen)
            tag_width_forward <= tag_width_t;

    assign tag_width_p  = tag_width_r;
    assign tag_height_p = tag_height_r;
    assign tag_roi_p    = tag_roi_r;
    assign tag_harris_p = tag_harris_r;
    assign tag_frame_p  = tag_frame_r;
    assign tag_buffer_p = tag_buffer_r;

    // candidate table, pclk writes, clk_trk reads
    wire        cand_rd_en;
    wire [11:0] cand_rd_addr;
    wire [10:0] cand_rd_data;

    ram_2c #(.WIDTH(11), .DEPTH_LOG2(12)) candidate_table (
        .wr_clk  (pclk),
        .wr_en   (cand_we),
        .wr_addr (cand_waddr),
        .wr_data (cand_wdata),
        .rd_clk  (clk_trk),
        .rd_en   (cand_rd_en),
        .rd_addr (cand_rd_addr),
        .rd_data (cand_rd_data)
    );

    // record buffer, clk_trk writes, pclk reads
    wire        rec_we;
    wire [9:0]  rec_waddr;
    wire [95:0] rec_wdata;

    ram_2c #(.WIDTH(96), .DEPTH_LOG2(10)) record_buffer (
        .wr_clk  (clk_trk),
        .wr_en   (rec_we),
        .wr_addr (rec_waddr),
        .wr_data (rec_wdata),
        .rd_clk  (pclk),
        .rd_en   (rec_rd_en),
        .rd_addr (rec_rd_addr),
        .rd_data (rec_rd_data)
    );

    // engines, flattened per engine
    wire [ENGINES-1:0]    task_valid, task_ready;
    wire [ENGINES-1:0]    task_dir;
    wire [ENGINES*9-1:0]  task_slot;
    wire [ENGINES*16-1:0] task_x;
    wire [ENGINES*15-1:0] task_y;
    wire [ENGINES*2-1:0]  task_prev_buf, task_next_buf;
    wire [ENGINES-1:0]    res_valid, res_ready;
    wire [ENGINES*9-1:0]  res_slot;
    wire [ENGINES-1:0]    res_dir;
    wire [ENGINES*3-1:0]  res_status;
    wire [ENGINES*17-1:0] res_x;
    wire [ENGINES*16-1:0] res_y;
    wire [ENGINES*4-1:0]  res_iter;
    wire [ENGINES*16-1:0] res_code;
    wire [ENGINES:0]      engine_abort;
    wire [ENGINES-1:0]    engine_idle;
    wire                  fetch_idle;

    point_table point_table (
        .clk             (clk_trk),
        .rst_n           (table_rst_n),
        .batch_start     (batch_start),
        .batch_mode      (batch_mode),
        .batch_frame     (batch_frame),
        .batch_prev_buf  (batch_prev_buf),
        .batch_next_buf  (batch_next_buf),
        .batch_cand_half (batch_cand_half),
        .batch_rec_half  (batch_rec_half),
        .batch_cut       (batch_cut),
        .batch_abort     (batch_abort),
        .batch_done      (batch_done),
        .done_count      (done_count),
        .done_live       (done_live),
        .done_late       (done_late),
        .busy            (table_busy),
        .set_width       (set_width),
        .set_height      (set_height),
        .set_rt_thresh   (set_rt_thresh),
        .task_valid      (task_valid),
        .task_ready      (task_ready),
        .task_dir        (task_dir),
        .task_slot       (task_slot),
        .task_x          (task_x),
        .task_y          (task_y),
        .task_prev_buf   (task_prev_buf),
        .task_next_buf   (task_next_buf),
        .res_valid       (res_valid),
        .res_ready       (res_ready),
        .res_slot        (res_slot),
        .res_dir         (res_dir),
        .res_status      (res_status),
        .res_x           (res_x),
        .res_y           (res_y),
        .res_iter        (res_iter),
        .res_code        (res_code),
        .engine_abort    (engine_abort),
        .engines_idle    ((&engine_idle) & fetch_idle),
        .cand_rd_en      (cand_rd_en),
        .cand_rd_addr    (cand_rd_addr),
        .cand_rd_data    (cand_rd_data),
        .rec_we          (rec_we),
        .rec_addr        (rec_waddr),
        .rec_data        (rec_wdata)
    );

    // fetch and solver ports, flattened per engine
    wire [ENGINES-1:0]    fq_valid, fq_ready, fq_kind, fq_ctx;
    wire [ENGINES*2-1:0]  fq_buffer, fq_level;
    wire [ENGINES*12-1:0] fq_x;
    wire [ENGINES*11-1:0] fq_y;
    wire [ENGINES-1:0]    pw_valid, pw_done;
    wire                  pw_ctx, pw_kind;
    wire [9:0]            pw_addr;
    wire [35:0]           pw_data;

    wire [ENGINES-1:0]    sv_valid, sv_ready, sv_ctx, sv_prologue;
    wire [ENGINES*41-1:0] sv_gxx, sv_gxy, sv_gyy, sv_bx, sv_by;
    wire [ENGINES-1:0]    sr_valid;
    wire                  sr_ctx;
    wire [1:0]            sr_status;
    wire [11:0]           sr_dx, sr_dy;

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engines
            track_engine engine (
                .clk         (clk_trk),
                .rst_n       (engine_rst_n[e]),
                .abort       (engine_abort[e]),
                .idle        (engine_idle[e]),
                .set_width   (set_width),
                .set_height  (set_height),
                .set_huber_k (set_huber_k),
                .set_iter_max(set_iter_max),
                .set_stop_eps(set_stop_eps),
                .task_valid  (task_valid[e]),
                .task_ready  (task_ready[e]),
                .task_dir    (task_dir[e]),
                .task_slot   (task_slot[e*9 +: 9]),
                .task_x      (task_x[e*16 +: 16]),
                .task_y      (task_y[e*15 +: 15]),
                .task_prev_buf(task_prev_buf[e*2 +: 2]),
                .task_next_buf(task_next_buf[e*2 +: 2]),
                .res_valid   (res_valid[e]),
                .res_ready   (res_ready[e]),
                .res_slot    (res_slot[e*9 +: 9]),
                .res_dir     (res_dir[e]),
                .res_status  (res_status[e*3 +: 3]),
                .res_x       (res_x[e*17 +: 17]),
                .res_y       (res_y[e*16 +: 16]),
                .res_iter    (res_iter[e*4 +: 4]),
                .res_code    (res_code[e*16 +: 16]),
                .fq_valid    (fq_valid[e]),
                .fq_ready    (fq_ready[e]),
                .fq_kind     (fq_kind[e]),
                .fq_ctx      (fq_ctx[e]),
                .fq_buffer   (fq_buffer[e*2 +: 2]),
                .fq_level    (fq_level[e*2 +: 2]),
                .fq_x        (fq_x[e*12 +: 12]),
                .fq_y        (fq_y[e*11 +: 11]),
                .pw_valid    (pw_valid[e]),
                .pw_ctx      (pw_ctx),
                .pw_kind     (pw_kind),
                .pw_addr     (pw_addr),
                .pw_data     (pw_data),
                .pw_done     (pw_done[e]),
                .sv_valid    (sv_valid[e]),
                .sv_ready    (sv_ready[e]),
                .sv_ctx      (sv_ctx[e]),
                .sv_prologue (sv_prologue[e]),
                .sv_gxx      (sv_gxx[e*41 +: 41]),
                .sv_gxy      (sv_gxy[e*41 +: 41]),
                .sv_gyy      (sv_gyy[e*41 +: 41]),
                .sv_bx       (sv_bx[e*41 +: 41]),
                .sv_by       (sv_by[e*41 +: 41]),
                .sr_valid    (sr_valid[e]),
                .sr_ctx      (sr_ctx),
                .sr_status   (sr_status),
                .sr_dx       (sr_dx),
                .sr_dy       (sr_dy)
            );
        end
    endgenerate

    solver #(.ENGINES(ENGINES)) solver (
        .clk         (clk_trk),
        .rst_n       (solver_rst_n),
        .set_min_eig (set_min_eig),
        .sv_valid    (sv_valid),
        .sv_ready    (sv_ready),
        .sv_ctx      (sv_ctx),
        .sv_prologue (sv_prologue),
        .sv_gxx      (sv_gxx),
        .sv_gxy      (sv_gxy),
        .sv_gyy      (sv_gyy),
        .sv_bx       (sv_bx),
        .sv_by       (sv_by),
        .sr_valid    (sr_valid),
        .sr_ctx      (sr_ctx),
        .sr_status   (sr_status),
        .sr_dx       (sr_dx),
        .sr_dy       (sr_dy)
    );

    wire        rq_wr_valid, rq_wr_ready;
    wire [32:0] rq_wr_data;
    wire        rs_rd_valid, rs_rd_ready;
    wire [44:0] rs_rd_data;

    patch_fetch #(.ENGINES(ENGINES)) patch_fetch (
        .clk        (clk_trk),
        .rst_n      (fetch_rst_n),
        .abort      (engine_abort[ENGINES]),
        .idle       (fetch_idle),
        .set_width  (set_width),
        .set_height (set_height),
        .fq_valid   (fq_valid),
        .fq_ready   (fq_ready),
        .fq_kind    (fq_kind),
        .fq_ctx     (fq_ctx),
        .fq_buffer  (fq_buffer),
        .fq_level   (fq_level),
        .fq_x       (fq_x),
        .fq_y       (fq_y),
        .pw_valid   (pw_valid),
        .pw_ctx     (pw_ctx),
        .pw_kind    (pw_kind),
        .pw_addr    (pw_addr),
        .pw_data    (pw_data),
        .pw_done    (pw_done),
        .rq_valid   (rq_wr_valid),
        .rq_ready   (rq_wr_ready),
        .rq_data    (rq_wr_data),
        .rs_valid   (rs_rd_valid),
        .rs_ready   (rs_rd_ready),
        .rs_data    (rs_rd_data)
    );

    // SRAM request and response FIFOs between clk_trk and clk_sram
    wire [4:0] rq_wr_level_unused, rq_rd_level_unused;
    wire [5:0] rs_wr_level_unused, rs_rd_level_unused;

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) request_fifo (
        .wr_clk   (clk_trk),
        .wr_rst_n (trk_fifo_rst_n),
        .wr_valid (rq_wr_valid),
        .wr_ready (rq_wr_ready),
        .wr_data  (rq_wr_data),
        .wr_level (rq_wr_level_unused),
        .rd_clk   (clk_sram),
        .rd_rst_n (sram_block_rst_n[1]),
        .rd_valid (rq_rd_valid),
        .rd_ready (rq_rd_ready),
        .rd_data  (rq_rd_data),
        .rd_level (rq_rd_level_unused)
    );

    async_fifo #(.WIDTH(45), .DEPTH_LOG2(5)) response_fifo (
        .wr_clk   (clk_sram),
        .wr_rst_n (sram_block_rst_n[2]),
        .wr_valid (rs_wr_valid),
        .wr_ready (rs_wr_ready),
        .wr_data  (rs_wr_data),
        .wr_level (rs_wr_level_unused),
        .rd_clk   (clk_trk),
        .rd_rst_n (trk_fifo_rst_n),
        .rd_valid (rs_rd_valid),
        .rd_ready (rs_rd_ready),
        .rd_data  (rs_rd_data),
        .rd_level (rs_rd_level_unused)
    );

endmodule
