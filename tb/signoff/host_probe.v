// Host and crossing probe

module host_probe (
    input  wire        osc_25m,
    input  wire        reset_n,
    output wire        irq,

    input  wire        cam_a_pclk,
    input  wire [11:0] cam_a_d,
    input  wire        cam_a_lv,
    input  wire        cam_a_fv,
    input  wire        cam_b_pclk,

    output wire [11:0] vid_a_d,
    output reg         vid_a_lv,
    output reg         vid_a_fv,

    input  wire        qspi_sclk,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io
);

    wire clk_sram, clk_sram_lead, clk_trk, pll_locked;
    wire sram_rst_n, trk_rst_n, pclk_a_rst_n, pclk_b_rst_n;
    wire clock_present_a, clock_present_b, clock_lost_a, clock_lost_b;

    clock_gen clock_gen (
        .osc_25m(osc_25m), .clk_sram(clk_sram), .clk_sram_lead(clk_sram_lead), .clk_trk(clk_trk), .locked(pll_locked)
    );

    reg pclk_a_reset_request;

    reset_ctrl reset_ctrl (
        .reset_n(reset_n), .pll_locked(pll_locked), .clk_sram(clk_sram), .clk_trk(clk_trk),
        .pclk_a(cam_a_pclk), .pclk_b(cam_b_pclk),
        .pclk_a_reset_request(pclk_a_reset_request), .pclk_b_reset_request(1'b0),
        .sram_rst_n(sram_rst_n), .trk_rst_n(trk_rst_n), .pclk_a_rst_n(pclk_a_rst_n), .pclk_b_rst_n(pclk_b_rst_n)
    );

    always @(posedge clk_trk or negedge trk_rst_n)
        if (!trk_rst_n)
            pclk_a_reset_request <= 1'b0;
        else
            pclk_a_reset_request <= clock_lost_a;

    clock_monitor monitor_a (
        .pclk(cam_a_pclk), .clk(clk_trk), .rst_n(trk_rst_n), .present(clock_present_a), .lost(clock_lost_a)
    );

    clock_monitor monitor_b (
        .pclk(cam_b_pclk), .clk(clk_trk), .rst_n(trk_rst_n), .present(clock_present_b), .lost(clock_lost_b)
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
        .sclk(qspi_sclk), .cs_n(qspi_cs_n), .io_in(qspi_in), .io_out(qspi_out), .io_tristate(qspi_tristate),
        .clk(clk_trk), .rst_n(trk_rst_n), .bus_write(bus_write), .bus_read(bus_read), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_rdata(bus_rdata)
    );

    wire [21:0] cfg_width;
    wire [19:0] cfg_height;
    wire [63:0] cfg_roi, cfg_harris_thresh, cfg_track;
    wire [31:0] cfg_huber_k, cfg_min_eig;
    wire [19:0] cfg_cutoff;
    wire [1:0]  cfg_track_enable;
    wire        frame_start_t, frame_error_t;

    reg [31:0] frame_count;

    always @(posedge clk_trk or negedge trk_rst_n)
        if (!trk_rst_n)
            frame_count <= 32'd0;
        else if (frame_start_t)
            frame_count <= frame_count + 1'b1;

    reg_block reg_block (
        .clk(clk_trk), .rst_n(trk_rst_n), .bus_write(bus_write), .bus_read(bus_read), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_rdata(bus_rdata), .pll_locked(pll_locked),
        .clock_present_a(clock_present_a), .clock_present_b(clock_present_b),
        .cfg_width(cfg_width), .cfg_height(cfg_height), .cfg_roi(cfg_roi), .cfg_harris_thresh(cfg_harris_thresh),
        .cfg_huber_k(cfg_huber_k), .cfg_min_eig(cfg_min_eig), .cfg_track(cfg_track), .cfg_cutoff(cfg_cutoff),
        .cfg_track_enable(cfg_track_enable),
        .stat_frame_count(frame_count), .stat_late_count(32'd0), .stat_error_count({31'd0, frame_error_t}),
        .stat_loss_count(32'd0), .stat_live_count(18'd0),
        .event_block_sent(2'b00), .event_late(2'b00), .event_loss({clock_lost_b, clock_lost_a}),
        .event_frame_error({1'b0, frame_error_t}), .irq(irq)
    );

    // sensor events into clk_trk
    reg fv_seen, frame_error_held;

    always @(posedge cam_a_pclk or negedge pclk_a_rst_n)
        if (!pclk_a_rst_n) begin
            fv_seen <= 1'b0;
            frame_error_held <= 1'b0;
        end else begin
            fv_seen <= cam_a_fv;
            if (fv_seen && !cam_a_fv)
                frame_error_held <= cam_a_lv;
        end

    pulse_sync frame_start_sync (
        .src_clk(cam_a_pclk), .src_rst_n(pclk_a_rst_n), .src_pulse(cam_a_fv && !fv_seen),
        .dst_clk(clk_trk), .dst_pulse(frame_start_t)
    );

    sync_bit frame_error_sync (.clk(clk_trk), .rst_n(trk_rst_n), .d(frame_error_held), .q(frame_error_t));

    // pixels through a FIFO to clk_sram and back out on the sensor clock
    wire        fifo_valid;
    wire [11:0] fifo_data;
    wire [4:0]  wr_level_unused, rd_level_unused;
    reg  [11:0] sram_side;

    async_fifo #(.WIDTH(12), .DEPTH_LOG2(4)) write_fifo (
        .wr_clk(cam_a_pclk), .wr_rst_n(pclk_a_rst_n), .wr_valid(cam_a_lv), .wr_ready(), .wr_data(cam_a_d),
        .wr_level(wr_level_unused), .rd_clk(clk_sram), .rd_rst_n(sram_rst_n), .rd_valid(fifo_valid),
        .rd_ready(1'b1), .rd_data(fifo_data), .rd_level(rd_level_unused)
    );

    always @(posedge clk_sram)
        if (fifo_valid)
            sram_side <= fifo_data;

    // settings bus held for the sensor side, toggle through a sync_bit
    reg         tag_toggle;
    reg  [11:0] tag_bus;
    wire        tag_toggle_p;
    reg         tag_seen;
    reg  [11:0] tag_p;

    always @(posedge clk_trk or negedge trk_rst_n)
        if (!trk_rst_n) begin
            tag_toggle <= 1'b0;
            tag_bus    <= 12'd0;
        end else if (frame_start_t) begin
            tag_toggle <= ~tag_toggle;
            tag_bus    <= cfg_width[11:0] ^ cfg_height[11:0] ^ cfg_roi[11:0] ^ cfg_harris_thresh[11:0] ^ cfg_huber_k[11:0] ^
                          cfg_min_eig[11:0] ^ cfg_track[11:0] ^ cfg_cutoff[11:0] ^ {11'd0, cfg_track_enable[0]};
        end

    sync_bit tag_toggle_sync (.clk(cam_a_pclk), .rst_n(pclk_a_rst_n), .d(tag_toggle), .q(tag_toggle_p));

    always @(posedge cam_a_pclk or negedge pclk_a_rst_n)
        if (!pclk_a_rst_n) begin
            tag_seen <= 1'b0;
            tag_p    <= 12'd0;
            vid_a_lv <= 1'b0;
            vid_a_fv <= 1'b0;
        end else begin
            if (tag_toggle_p != tag_seen) begin
                tag_seen <= tag_toggle_p;
                tag_p    <= tag_bus;
            end
            vid_a_lv <= cam_a_lv;
            vid_a_fv <= cam_a_fv;
        end

    assign vid_a_d = tag_p ^ sram_side;

endmodule
