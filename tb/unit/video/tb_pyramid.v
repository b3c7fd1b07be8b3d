// Capture and pyramid builder testbench

`timescale 1ns/1ps

module tb_pyramid;

    reg pclk = 1'b0;
    always #6 pclk = ~pclk;

    reg        rst_n = 1'b0;
    reg [11:0] cam_d = 12'd0;
    reg        cam_lv = 1'b0, cam_fv = 1'b0;
    reg        ready_level = 1'b1;
    reg [10:0] tag_width = 11'd64;
    reg [9:0]  tag_height = 10'd64;
    reg [1:0]  tag_buffer = 2'd0;

    wire        pix_valid;
    wire [11:0] pix_data;
    wire [10:0] pix_x;
    wire [9:0]  pix_y;
    wire        frame_start, line_start, frame_end, frame_error;
    wire [11:0] fwd_d;
    wire        fwd_lv, fwd_fv;
    wire        out_valid, out_ready;
    wire [56:0] out_data;

    capture capture (
        .pclk(pclk), .rst_n(rst_n), .cam_d(cam_d), .cam_lv(cam_lv), .cam_fv(cam_fv),
        .tag_width(tag_width), .tag_height(tag_height),
        .pix_valid(pix_valid), .pix_data(pix_data), .pix_x(pix_x), .pix_y(pix_y),
        .frame_start(frame_start), .line_start(line_start), .frame_end(frame_end),
        .frame_error(frame_error), .fwd_d(fwd_d), .fwd_lv(fwd_lv), .fwd_fv(fwd_fv)
    );

    pyramid_builder pyramid_builder (
        .pclk(pclk), .rst_n(rst_n),
        .pix_valid(pix_valid), .pix_data(pix_data), .pix_x(pix_x), .pix_y(pix_y),
        .frame_start(frame_start), .line_start(line_start), .frame_end(frame_end),
        .frame_error(frame_error), .tag_width(tag_width), .tag_height(tag_height),
        .tag_buffer(tag_buffer), .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data)
    );

    // refuse each marker for a few cycles when asked to
    integer marker_hold = 0;
    integer refuse_left = 0;
    wire    is_marker = out_data[56:36] == 21'h1FFFFF;

    assign out_ready = ready_level & ~(out_valid & is_marker & (refuse_left != 0));

    always @(posedge pclk)
        if (out_valid && is_marker) begin
            if (refuse_left != 0)
                refuse_left <= refuse_left - 1;
            else
                refuse_left <= marker_hold;
        end

    // record the FIFO writes and the capture events
    integer dump;
    integer cycle = 0;

    always @(posedge pclk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            if ((^{out_valid, frame_start, frame_end, line_start, pix_valid}) === 1'bx)
                $fwrite(dump, "X %0d\n", cycle);
            if (out_valid && out_ready && is_marker)
                $fwrite(dump, "W %06x %09x %0d\n", out_data[56:36], out_data[35:0], cycle);
            else if (out_valid && out_ready)
                $fwrite(dump, "W %06x %09x\n", out_data[56:36], out_data[35:0]);
            if (frame_start)
                $fwrite(dump, "S\n");
            if (line_start)
                $fwrite(dump, "L %0d\n", pix_y);
            if (frame_end)
                $fwrite(dump, "E %0d %0d\n", frame_error, cycle);
        end
    end

    // play the stimulus, one item per line: kind and value in hexadecimal
    reg [1023:0] stim_name, dump_name;
    integer      stim, status, items;
    reg [63:0]   kind, value;

    initial begin
        if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("dump=%s", dump_name)) begin
            $display("tb_pyramid: +stim= and +dump= are required");
            $finish;
        end
        if (!$value$plusargs("marker_hold=%d", marker_hold))
            marker_hold = 0;
        stim = $fopen(stim_name, "r");
        dump = $fopen(dump_name, "w");
        if (stim == 0 || dump == 0) begin
            $display("tb_pyramid: cannot open the stimulus or the dump");
            $finish;
        end
        $display("tb_pyramid: playing %0s, marker hold %0d", stim_name, marker_hold);
        items = 0;
        status = $fscanf(stim, "%h %h\n", kind, value);
        while (status == 2) begin
            if (kind == 64'd1) begin
                tag_width  = value[10:0];
                tag_height = value[20:11];
                tag_buffer = value[22:21];
            end else begin
                @(negedge pclk);
                if (rst_n && !value[15])
                    $fwrite(dump, "R\n");
                rst_n       = value[15];
                ready_level = value[14];
                cam_fv      = value[13];
                cam_lv      = value[12];
                cam_d       = value[11:0];
            end
            items = items + 1;
            if (items % 200000 == 0)
                $display("tb_pyramid: %0d items", items);
            status = $fscanf(stim, "%h %h\n", kind, value);
        end
        repeat (8) @(negedge pclk);
        $fwrite(dump, "END %0d\n", items);
        $fclose(dump);
        $display("tb_pyramid: done after %0d items", items);
        $finish;
    end

endmodule
