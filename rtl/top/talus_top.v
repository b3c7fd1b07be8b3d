// Tracker top level

module talus_top (
    input  wire        osc_25m,
    input  wire        reset_n,
    output wire        irq,

    input  wire        cam_a_pclk,
    input  wire [11:0] cam_a_d,
    input  wire        cam_a_lv,
    input  wire        cam_a_fv,
    input  wire        cam_b_pclk,
    input  wire [11:0] cam_b_d,
    input  wire        cam_b_lv,
    input  wire        cam_b_fv,

    output wire        vid_a_clk,
    output wire [11:0] vid_a_d,
    output wire        vid_a_lv,
    output wire        vid_a_fv,
    output wire        vid_b_clk,
    output wire [11:0] vid_b_d,
    output wire        vid_b_lv,
    output wire        vid_b_fv,

    input  wire        qspi_sclk,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,

    output wire        sram_a_clk,
    output wire [20:0] sram_a_addr,
    inout  wire [35:0] sram_a_dq,
    output wire        sram_a_ce_n,
    output wire        sram_a_we_n,
    output wire        sram_a_oe_n,
    output wire        sram_b_clk,
    output wire [20:0] sram_b_addr,
    inout  wire [35:0] sram_b_dq,
    output wire        sram_b_ce_n,
    output wire        sram_b_we_n,
    output wire        sram_b_oe_n
);

    // clocks and resets
    wire clk_sram, clk_sram_lead, clk_trk, pll_locked;
    wire sram_rst_n, trk_rst_n, pclk_a_rst_n, pclk_b_rst_n;
    wire pclk_a_reset_request, pclk_b_reset_request;
    wire sram_a_flush, sram_b_flush;
    wire clock_present_a, clock_present_b, clock_lost_a, clock_lost_b;

    clock_gen clock_gen (
        .osc_25m     (osc_25m),
        .clk_sram      (clk_sram),
        .clk_sram_lead (clk_sram_lead),
        .clk_trk       (clk_trk),
        .locked        (pll_locked)
    );

    reset_ctrl reset_ctrl (
        .reset_n              (reset_n),
        .pll_locked           (pll_locked),
        .clk_sram             (clk_sram),
        .clk_trk              (clk_trk),
        .pclk_a               (cam_a_pclk),
        .pclk_b               (cam_b_pclk),
        .pclk_a_reset_request (pclk_a_reset_request),
        .pclk_b_reset_request (pclk_b_reset_request),
        .sram_rst_n           (sram_rst_n),
        .trk_rst_n            (trk_rst_n),
        .pclk_a_rst_n         (pclk_a_rst_n),
        .pclk_b_rst_n         (pclk_b_rst_n)
    );

    clock_monitor monitor_a (
        .pclk(cam_a_pclk), .clk(clk_trk), .rst_n(trk_rst_n),
        .present(clock_present_a), .lost(clock_lost_a)
    );

    clock_monitor monitor_b (
        .pclk(cam_b_pclk), .clk(clk_trk), .rst_n(trk_rst_n),
        .present(clock_present_b), .lost(clock_lost_b)
    );

    // host bus
    wire [3:0]  qspi_out, qspi_tristate, qspi_in;
    wire        bus_write, bus_read;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rdata;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : qspi_pins
            BB buffer (.I(qspi_out[bit_index]), .T(qspi_tristate[bit_index]), .O(qspi_in[bit_index]), .B(qspi_io[bit_index]));
        end
    endgenerate

    qspi_slave qspi_slave (
        .sclk      (qspi_sclk),
        .cs_n      (qspi_cs_n),
        .io_in       (qspi_in),
        .io_out      (qspi_out),
        .io_tristate (qspi_tristate),
        .clk       (clk_trk),
        .rst_n     (trk_rst_n),
        .bus_write (bus_write),
        .bus_read  (bus_read),
        .bus_addr  (bus_addr),
        .bus_wdata (bus_wdata),
        .bus_rdata (bus_rdata)
    );

    wire [21:0] cfg_width;
    wire [19:0] cfg_height;
    wire [63:0] cfg_roi, cfg_harris_thresh, cfg_track;
    wire [31:0] cfg_huber_k, cfg_min_eig;
    wire [19:0] cfg_cutoff;
    wire [1:0]  cfg_track_enable;
    wire [31:0] stat_frame_count, stat_late_count, stat_error_count, stat_loss_count;
    wire [17:0] stat_live_count;
    wire [1:0]  event_block_sent, event_late, event_loss, event_frame_error;

    reg_block reg_block (
        .clk               (clk_trk),
        .rst_n             (trk_rst_n),
        .bus_write         (bus_write),
        .bus_read          (bus_read),
        .bus_addr          (bus_addr),
        .bus_wdata         (bus_wdata),
        .bus_rdata         (bus_rdata),
        .pll_locked        (pll_locked),
        .clock_present_a   (clock_present_a),
        .clock_present_b   (clock_present_b),
        .cfg_width         (cfg_width),
        .cfg_height        (cfg_height),
        .cfg_roi           (cfg_roi),
        .cfg_harris_thresh (cfg_harris_thresh),
        .cfg_huber_k       (cfg_huber_k),
        .cfg_min_eig       (cfg_min_eig),
        .cfg_track         (cfg_track),
        .cfg_cutoff        (cfg_cutoff),
        .cfg_track_enable  (cfg_track_enable),
        .stat_frame_count  (stat_frame_count),
        .stat_late_count   (stat_late_count),
        .stat_error_count  (stat_error_count),
        .stat_loss_count   (stat_loss_count),
        .stat_live_count   (stat_live_count),
        .event_block_sent  (event_block_sent),
        .event_late        (event_late),
        .event_loss        (event_loss),
        .event_frame_error (event_frame_error),
        .irq               (irq)
    );

    // camera channels
    wire [35:0] sram_a_dq_out, sram_a_dq_tristate, sram_a_dq_in;
    wire [35:0] sram_b_dq_out, sram_b_dq_tristate, sram_b_dq_in;

    // Drive each DQ pin straight from its tristate flop, with no inverter
    // between the flop and the buffer.
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : sram_pins
            BB buffer_a (.I(sram_a_dq_out[bit_index]), .T(sram_a_dq_tristate[bit_index]), .O(sram_a_dq_in[bit_index]), .B(sram_a_dq[bit_index]));
            BB buffer_b (.I(sram_b_dq_out[bit_index]), .T(sram_b_dq_tristate[bit_index]), .O(sram_b_dq_in[bit_index]), .B(sram_b_dq[bit_index]));
        end
    endgenerate

    channel #(.CAMERA(0)) channel_a (
        .pclk               (cam_a_pclk),
        .pclk_rst_n         (pclk_a_rst_n),
        .cam_d              (cam_a_d),
        .cam_lv             (cam_a_lv),
        .cam_fv             (cam_a_fv),
        .vid_d              (vid_a_d),
        .vid_lv             (vid_a_lv),
        .vid_fv             (vid_a_fv),
        .clk_sram           (clk_sram),
        .sram_rst_n         (sram_rst_n),
        .sram_addr          (sram_a_addr),
        .sram_dq_out        (sram_a_dq_out),
        .sram_dq_tristate   (sram_a_dq_tristate),
        .sram_dq_in         (sram_a_dq_in),
        .sram_ce_n          (sram_a_ce_n),
        .sram_we_n          (sram_a_we_n),
        .sram_oe_n          (sram_a_oe_n),
        .clk_trk            (clk_trk),
        .trk_rst_n          (trk_rst_n),
        .clock_lost         (clock_lost_a),
        .pclk_reset_request (pclk_a_reset_request),
        .sram_flush         (sram_a_flush),
        .cfg_width          (cfg_width[10:0]),
        .cfg_height         (cfg_height[9:0]),
        .cfg_roi            (cfg_roi[31:0]),
        .cfg_harris_thresh  (cfg_harris_thresh[31:0]),
        .cfg_huber_k        (cfg_huber_k[15:0]),
        .cfg_min_eig        (cfg_min_eig[15:0]),
        .cfg_track          (cfg_track[31:0]),
        .cfg_cutoff         (cfg_cutoff[9:0]),
        .cfg_track_enable   (cfg_track_enable[0]),
        .stat_frame_count   (stat_frame_count[15:0]),
        .stat_late_count    (stat_late_count[15:0]),
        .stat_error_count   (stat_error_count[15:0]),
        .stat_loss_count    (stat_loss_count[15:0]),
        .stat_live_count    (stat_live_count[8:0]),
        .event_block_sent   (event_block_sent[0]),
        .event_late         (event_late[0]),
        .event_loss         (event_loss[0]),
        .event_frame_error  (event_frame_error[0])
    );

    channel #(.CAMERA(1)) channel_b (
        .pclk               (cam_b_pclk),
        .pclk_rst_n         (pclk_b_rst_n),
        .cam_d              (cam_b_d),
        .cam_lv             (cam_b_lv),
        .cam_fv             (cam_b_fv),
        .vid_d              (vid_b_d),
        .vid_lv             (vid_b_lv),
        .vid_fv             (vid_b_fv),
        .clk_sram           (clk_sram),
        .sram_rst_n         (sram_rst_n),
        .sram_addr          (sram_b_addr),
        .sram_dq_out        (sram_b_dq_out),
        .sram_dq_tristate   (sram_b_dq_tristate),
        .sram_dq_in         (sram_b_dq_in),
        .sram_ce_n          (sram_b_ce_n),
        .sram_we_n          (sram_b_we_n),
        .sram_oe_n          (sram_b_oe_n),
        .clk_trk            (clk_trk),
        .trk_rst_n          (trk_rst_n),
        .clock_lost         (clock_lost_b),
        .pclk_reset_request (pclk_b_reset_request),
        .sram_flush         (sram_b_flush),
        .cfg_width          (cfg_width[21:11]),
        .cfg_height         (cfg_height[19:10]),
        .cfg_roi            (cfg_roi[63:32]),
        .cfg_harris_thresh  (cfg_harris_thresh[63:32]),
        .cfg_huber_k        (cfg_huber_k[31:16]),
        .cfg_min_eig        (cfg_min_eig[31:16]),
        .cfg_track          (cfg_track[63:32]),
        .cfg_cutoff         (cfg_cutoff[19:10]),
        .cfg_track_enable   (cfg_track_enable[1]),
        .stat_frame_count   (stat_frame_count[31:16]),
        .stat_late_count    (stat_late_count[31:16]),
        .stat_error_count   (stat_error_count[31:16]),
        .stat_loss_count    (stat_loss_count[31:16]),
        .stat_live_count    (stat_live_count[17:9]),
        .event_block_sent   (event_block_sent[1]),
        .event_late         (event_late[1]),
        .event_loss         (event_loss[1]),
        .event_frame_error  (event_frame_error[1])
    );

    // Forward each clock inverted, so the receiver samples in the middle
    // of data launched on the rising edge. The SRAM clocks come from the
    // PLL output that leads clk_sram by the read phase, which centres the
    // read data on the clk_sram capture edge.
    ODDRX1F sram_a_clock (.SCLK(clk_sram_lead), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_a_clk));
    ODDRX1F sram_b_clock (.SCLK(clk_sram_lead), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_b_clk));
    ODDRX1F vid_a_clock  (.SCLK(cam_a_pclk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(vid_a_clk));
    ODDRX1F vid_b_clock  (.SCLK(cam_b_pclk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(vid_b_clk));

endmodule
