// Capture and forwarder testbench

`timescale 1ns/1ps

module tb_forwarder;

    reg pclk = 1'b0;
    always #6 pclk = ~pclk;

    reg        rst_n = 1'b0;
    reg [11:0] cam_d = 12'd0;
    reg        cam_lv = 1'b0, cam_fv = 1'b0;
    reg [10:0] tag_width = 11'd64;
    reg [9:0]  tag_height = 10'd64;

    // block descriptor, already in the pclk domain
    reg        blk_toggle = 1'b0;
    reg [11:0] blk_frame = 12'd0;
    reg [3:0]  blk_flags = 4'd0;
    reg [9:0]  blk_count = 10'd0;
    reg [8:0]  blk_live = 9'd0;
    reg [11:0] blk_late_count = 12'd0;
    reg        blk_half = 1'b0;

    wire        pix_valid_unused, frame_start_unused, line_start_unused;
    wire        frame_end_unused, frame_error_unused;
    wire [11:0] pix_data_unused;
    wire [10:0] pix_x_unused;
    wire [9:0]  pix_y_unused;
    wire [11:0] fwd_d;
    wire        fwd_lv, fwd_fv;

    capture capture (
        .pclk(pclk), .rst_n(rst_n), .cam_d(cam_d), .cam_lv(cam_lv), .cam_fv(cam_fv),
        .tag_width(tag_width), .tag_height(tag_height),
        .pix_valid(pix_valid_unused), .pix_data(pix_data_unused), .pix_x(pix_x_unused),
        .pix_y(pix_y_unused), .frame_start(frame_start_unused), .line_start(line_start_unused),
        .frame_end(frame_end_unused), .frame_error(frame_error_unused),
        .fwd_d(fwd_d), .fwd_lv(fwd_lv), .fwd_fv(fwd_fv)
    );

    // record buffer, filled through its write port before the test
    reg         rec_we = 1'b0;
    reg  [9:0]  rec_waddr = 10'd0;
    reg  [95:0] rec_wdata = 96'd0;
    wire        rec_rd_en;
    wire [9:0]  rec_rd_addr;
    wire [95:0] rec_rd_data;

    ram_2c #(.WIDTH(96), .DEPTH_LOG2(10)) record_buffer (
        .wr_clk(pclk), .wr_en(rec_we), .wr_addr(rec_waddr), .wr_data(rec_wdata),
        .rd_clk(pclk), .rd_en(rec_rd_en), .rd_addr(rec_rd_addr), .rd_data(rec_rd_data)
    );

    wire        block_start, block_end;
    wire [11:0] vid_d;
    wire        vid_lv, vid_fv;

    forwarder #(.CAMERA(1)) forwarder (
        .pclk(pclk), .rst_n(rst_n), .fwd_d(fwd_d), .fwd_lv(fwd_lv), .fwd_fv(fwd_fv),
        .tag_width(tag_width), .blk_toggle(blk_toggle), .blk_frame(blk_frame),
        .blk_flags(blk_flags), .blk_count(blk_count), .blk_live(blk_live),
        .blk_late_count(blk_late_count), .blk_half(blk_half),
        .rec_rd_en(rec_rd_en), .rec_rd_addr(rec_rd_addr), .rec_rd_data(rec_rd_data),
        .block_start(block_start), .block_end(block_end),
        .vid_d(vid_d), .vid_lv(vid_lv), .vid_fv(vid_fv)
    );

    // record the outputs just after the rising edge of every played cycle
    integer dump;
    reg     playing = 1'b0;

    always @(posedge pclk)
        if (playing) begin
            #1;
            $fwrite(dump, "%04x\n", {block_end, block_start, vid_fv, vid_lv, vid_d});
        end

    reg [1023:0] stim_name, dump_name, records_name;
    reg [95:0]   records [0:1023];
    integer      stim, status, items, i;
    reg [63:0]   kind, value;

    initial begin
        if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("dump=%s", dump_name)
                || !$value$plusargs("records=%s", records_name)) begin
            $display("tb_forwarder: +stim=, +dump= and +records= are required");
            $finish;
        end
        stim = $fopen(stim_name, "r");
        dump = $fopen(dump_name, "w");
        if (stim == 0 || dump == 0) begin
            $display("tb_forwarder: cannot open the stimulus or the dump");
            $finish;
        end
        $readmemh(records_name, records);

        // load the record buffer while the forwarder is in reset
        $display("tb_forwarder: loading 1024 records");
        for (i = 0; i < 1024; i = i + 1) begin
            @(negedge pclk);
            rec_we    = 1'b1;
            rec_waddr = i;
            rec_wdata = records[i];
        end
        @(negedge pclk);
        rec_we = 1'b0;

        $display("tb_forwarder: playing %0s", stim_name);
        items = 0;
        status = $fscanf(stim, "%h %h\n", kind, value);
        while (status == 2) begin
            if (kind == 64'd1) begin
                tag_width  = value[10:0];
                tag_height = value[20:11];
            end else if (kind == 64'd2) begin
                blk_frame      = value[11:0];
                blk_flags      = value[15:12];
                blk_count      = value[25:16];
                blk_live       = value[34:26];
                blk_late_count = value[46:35];
                blk_half       = value[47];
                blk_toggle     = ~blk_toggle;
            end else begin
                @(negedge pclk);
                playing = 1'b1;
                rst_n   = value[15];
                cam_fv  = value[13];
                cam_lv  = value[12];
                cam_d   = value[11:0];
            end
            items = items + 1;
            status = $fscanf(stim, "%h %h\n", kind, value);
        end
        @(posedge pclk);
        #2;
        $fwrite(dump, "END %0d\n", items);
        $fclose(dump);
        $display("tb_forwarder: done after %0d items", items);
        $finish;
    end

endmodule
