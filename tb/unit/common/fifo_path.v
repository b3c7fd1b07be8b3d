// SRAM side of one channel for out-of-context timing

module fifo_path (
    input  wire         pclk,
    input  wire         pclk_rst_n,
    input  wire         clk_sram,
    input  wire         clk_sram_rd,
    input  wire         sram_rst_n,
    input  wire         clk_trk,
    input  wire         trk_rst_n,

    input  wire         wf_wr_valid,
    output wire         wf_wr_ready,
    input  wire [56:0]  wf_wr_data,
    output wire [9:0]   wf_wr_level,

    input  wire         rq_wr_valid,
    output wire         rq_wr_ready,
    input  wire [32:0]  rq_wr_data,
    output wire         rs_rd_valid,
    input  wire         rs_rd_ready,
    output wire [44:0]  rs_rd_data,

    output wire         frame_written,
    output wire         frame_written_error,
    output wire [20:0]  sram_addr,
    output wire [35:0]  sram_dq_out,
    output wire         sram_dq_oe,
    input  wire [35:0]  sram_dq_in,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n
);

    wire        wf_rd_valid, wf_rd_ready;
    wire [56:0] wf_rd_data;
    wire [9:0]  wf_rd_level;

    async_fifo #(.WIDTH(57), .DEPTH_LOG2(9)) write_fifo (
        .wr_clk(pclk), .wr_rst_n(pclk_rst_n), .wr_valid(wf_wr_valid), .wr_ready(wf_wr_ready),
        .wr_data(wf_wr_data), .wr_level(wf_wr_level),
        .rd_clk(clk_sram), .rd_rst_n(sram_rst_n), .rd_valid(wf_rd_valid), .rd_ready(wf_rd_ready),
        .rd_data(wf_rd_data), .rd_level(wf_rd_level)
    );

    wire        rq_rd_valid, rq_rd_ready;
    wire [32:0] rq_rd_data;
    wire [4:0]  rq_wr_level, rq_rd_level;

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) request_fifo (
        .wr_clk(clk_trk), .wr_rst_n(trk_rst_n), .wr_valid(rq_wr_valid), .wr_ready(rq_wr_ready),
        .wr_data(rq_wr_data), .wr_level(rq_wr_level),
        .rd_clk(clk_sram), .rd_rst_n(sram_rst_n), .rd_valid(rq_rd_valid), .rd_ready(rq_rd_ready),
        .rd_data(rq_rd_data), .rd_level(rq_rd_level)
    );

    wire        rs_wr_valid, rs_wr_ready;
    wire [44:0] rs_wr_data;
    wire [5:0]  rs_wr_level, rs_rd_level;

    async_fifo #(.WIDTH(45), .DEPTH_LOG2(5)) response_fifo (
        .wr_clk(clk_sram), .wr_rst_n(sram_rst_n), .wr_valid(rs_wr_valid), .wr_ready(rs_wr_ready),
        .wr_data(rs_wr_data), .wr_level(rs_wr_level),
        .rd_clk(clk_trk), .rd_rst_n(trk_rst_n), .rd_valid(rs_rd_valid), .rd_ready(rs_rd_ready),
        .rd_data(rs_rd_data), .rd_level(rs_rd_level)
    );

    sram_ctrl sram_ctrl (
        .clk(clk_sram), .clk_rd(clk_sram_rd), .rst_n(sram_rst_n),
        .wf_valid(wf_rd_valid), .wf_ready(wf_rd_ready), .wf_data(wf_rd_data), .wf_level(wf_rd_level),
        .rq_valid(rq_rd_valid), .rq_ready(rq_rd_ready), .rq_data(rq_rd_data),
        .rs_valid(rs_wr_valid), .rs_ready(rs_wr_ready), .rs_data(rs_wr_data),
        .frame_written(frame_written), .frame_written_error(frame_written_error),
        .sram_addr(sram_addr), .sram_dq_out(sram_dq_out), .sram_dq_oe(sram_dq_oe),
        .sram_dq_in(sram_dq_in), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n)
    );

endmodule
