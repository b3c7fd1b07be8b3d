// Corner detector testbench

`timescale 1ns/1ps

module tb_corner;

    localparam LATENCY_LIMIT = 64;
    localparam CYCLE_LIMIT   = 20000000;

    reg         pclk = 1'b0;
    reg         rst_n = 1'b0;
    reg         pix_valid = 1'b0;
    reg  [11:0] pix_data = 12'd0;
    reg  [10:0] pix_x = 11'd0;
    reg  [9:0]  pix_y = 10'd0;
    reg         frame_start = 1'b0;
    reg         line_start = 1'b0;
    reg         frame_end = 1'b0;
    reg  [10:0] tag_width = 11'd64;
    reg  [9:0]  tag_height = 10'd64;
    reg  [31:0] tag_roi = 32'd0;
    reg  [31:0] tag_harris = 32'd0;
    reg         tag_half = 1'b0;
    wire        cand_we;
    wire [11:0] cand_addr;
    wire [10:0] cand_data;
    wire        cand_done;

    always #6.25 pclk = ~pclk;

    corner_detector dut (
        .pclk        (pclk),
        .rst_n       (rst_n),
        .pix_valid   (pix_valid),
        .pix_data    (pix_data),
        .pix_x       (pix_x),
        .pix_y       (pix_y),
        .frame_start (frame_start),
        .line_start  (line_start),
        .frame_end   (frame_end),
        .tag_width   (tag_width),
        .tag_height  (tag_height),
        .tag_roi     (tag_roi),
        .tag_harris  (tag_harris),
        .tag_half    (tag_half),
        .cand_we     (cand_we),
        .cand_addr   (cand_addr),
        .cand_data   (cand_data),
        .cand_done   (cand_done)
    );

    // ------------------------------------------------------------------
    // candidate table and write monitor

    reg  [10:0] table_data    [0:4095];
    reg         table_written [0:4095];
    reg  [10:0] expected      [0:2047];

    integer errors = 0;
    integer cycle = 0;
    integer writes = 0;
    integer dones = 0;
    integer done_cycle = 0;
    integer frame_cells = 0;
    reg     frame_half = 1'b0;
    reg     checking = 1'b0;

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    always @(posedge pclk) begin
        cycle = cycle + 1;
        if (cycle > CYCLE_LIMIT) begin
            $display("ERROR time-out after %0d cycles", cycle);
            $display("RESULT FAIL time-out");
            $finish;
        end

        if (!rst_n) begin
            if (cand_we !== 1'b0 || cand_done !== 1'b0)
                fail("table port active during reset");
        end else begin
            if (cand_we !== 1'b0 && cand_we !== 1'b1)
                fail("cand_we unknown");
            if (cand_done !== 1'b0 && cand_done !== 1'b1)
                fail("cand_done unknown");

            if (cand_we === 1'b1) begin
                if ((^cand_addr) === 1'bx || (^cand_data) === 1'bx)
                    fail("unknown table address or data");
                else if (checking) begin
                    if (cand_addr[11] != frame_half)
                        fail("write to the other table half");
                    else if (cand_addr[10:1] >= frame_cells)
                        fail("write beyond the cells of the frame");
                    else if (table_written[cand_addr])
                        fail("entry written twice");
                    table_data[cand_addr]    = cand_data;
                    table_written[cand_addr] = 1'b1;
                    writes = writes + 1;
                end
            end

            if (cand_done === 1'b1) begin
                dones      = dones + 1;
                done_cycle = cycle;
            end
        end
    end

    // ------------------------------------------------------------------
    // stimulus

    reg  [8*256-1:0] folder;
    integer frames_file, pixels_file, expect_file, status;
    integer frame_count, frame_index, index;
    integer width, height, roi, half, hblank, fvlv, tag_delay, reset_line, found;
    integer x, y, c, cells_across, cells_down, latency, last_pixel_cycle, end_cycle, wait_cycles;
    integer entry_errors, valid_entries, checked_frames, checked_entries, worst_latency;
    integer pixel;
    reg  [31:0] threshold;
    reg     aborted;

    task next_cycle;
        @(posedge pclk);
    endtask

    task drive_idle;
        begin
            pix_valid  <= 1'b0;
            line_start <= 1'b0;
            pix_data   <= $random;
            pix_x      <= $random;
            pix_y      <= $random;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("RESULT FAIL no +vectors folder");
            $finish;
        end
        frames_file = $fopen({folder, "/frames.txt"}, "r");
        pixels_file = $fopen({folder, "/pixels.hex"}, "r");
        expect_file = $fopen({folder, "/expect.hex"}, "r");
        if (frames_file == 0 || pixels_file == 0 || expect_file == 0) begin
            $display("RESULT FAIL vector files missing in %0s", folder);
            $finish;
        end
        status = $fscanf(frames_file, "%d\n", frame_count);
        if (status != 1 || frame_count < 1) begin
            $display("RESULT FAIL unreadable frames.txt");
            $finish;
        end

        checked_frames  = 0;
        checked_entries = 0;
        worst_latency   = 0;

        // hold reset, then release it
        repeat (4) next_cycle;
        rst_n <= 1'b1;
        repeat (4) next_cycle;

        for (frame_index = 0; frame_index < frame_count; frame_index = frame_index + 1) begin
            status = $fscanf(frames_file, "%d %d %d %d %d %d %d %d %d %d\n",
                             width, height, roi, threshold, half, hblank, fvlv, tag_delay, reset_line, found);
            if (status != 10) begin
                $display("RESULT FAIL unreadable frame line %0d", frame_index);
                $finish;
            end
            cells_across = (width + 31) / 32;
            cells_down   = (height + 31) / 32;
            for (index = 0; index < 2 * cells_across * cells_down; index = index + 1) begin
                status = $fscanf(expect_file, "%h\n", expected[index]);
                if (status != 1) begin
                    $display("RESULT FAIL expect.hex ends early");
                    $finish;
                end
            end

            // clear the half of this frame
            for (index = 0; index < 2048; index = index + 1)
                table_written[{half[0], index[10:0]}] = 1'b0;
            writes      = 0;
            dones       = 0;
            frame_cells = cells_across * cells_down;
            frame_half  = half[0];
            checking    = 1'b1;
            aborted     = 1'b0;

            // frame start, with a stale tag until tag_delay
            frame_start <= 1'b1;
            tag_width   <= $random;
            tag_height  <= $random;
            tag_roi     <= $random;
            tag_harris  <= $random;
            tag_half    <= ~half[0];
            next_cycle;
            frame_start <= 1'b0;
            for (c = 1; c < fvlv; c = c + 1) begin
                if (c == tag_delay) begin
                    tag_width  <= width;
                    tag_height <= height;
                    tag_roi    <= roi;
                    tag_harris <= threshold;
                    tag_half   <= half[0];
                end
                next_cycle;
            end

            // active lines
            for (y = 0; y < height && !aborted; y = y + 1) begin
                for (x = 0; x < width && !aborted; x = x + 1) begin
                    status = $fscanf(pixels_file, "%h\n", pixel);
                    if (status != 1) begin
                        $display("RESULT FAIL pixels.hex ends early");
                        $finish;
                    end
                    pix_valid  <= 1'b1;
                    pix_data   <= pixel;
                    pix_x      <= x;
                    pix_y      <= y;
                    line_start <= (x == 0);
                    next_cycle;
                    last_pixel_cycle = cycle;

                    // reset in mid-line, then start the next frame in the
                    // first cycle after the reset ends
                    if (y == reset_line && x == width / 2) begin
                        drive_idle;
                        rst_n <= 1'b0;
                        repeat (3) next_cycle;
                        for (index = y * width + x + 1; index < width * height; index = index + 1)
                            status = $fscanf(pixels_file, "%h\n", pixel);
                        rst_n   <= 1'b1;
                        aborted = 1'b1;
                    end
                end
                if (!aborted) begin
                    drive_idle;
                    for (c = 0; c < hblank; c = c + 1)
                        next_cycle;
                end
            end

            if (aborted) begin
                checking = 1'b0;
                $display("frame %0d: %0dx%0d reset in line %0d, not checked", frame_index, width, height, reset_line);
            end else begin
                // frame end and vertical blanking
                repeat (2) next_cycle;
                frame_end <= 1'b1;
                next_cycle;
                end_cycle = cycle;
                frame_end <= 1'b0;
                wait_cycles = 5 * (width + hblank);
                if (wait_cycles < 200)
                    wait_cycles = 200;
                repeat (wait_cycles) next_cycle;
                checking = 1'b0;

                // compare every entry of the frame
                entry_errors  = 0;
                valid_entries = 0;
                if (dones != 1)
                    fail("cand_done did not pulse exactly once");
                if (writes != 2 * frame_cells)
                    fail("wrong number of table writes");
                latency = done_cycle - last_pixel_cycle;
                if (dones >= 1 && latency > LATENCY_LIMIT)
                    fail("cand_done late");
                if (dones >= 1 && done_cycle <= end_cycle)
                    fail("cand_done before frame_end");
                if (latency > worst_latency)
                    worst_latency = latency;
                for (index = 0; index < 2 * frame_cells; index = index + 1) begin
                    if (!table_written[{half[0], index[10:0]}]) begin
                        entry_errors = entry_errors + 1;
                        if (entry_errors <= 5)
                            $display("ERROR frame %0d cell %0d rank %0d never written", frame_index, index / 2, index % 2);
                    end else if (table_data[{half[0], index[10:0]}] !== expected[index]) begin
                        entry_errors = entry_errors + 1;
                        if (entry_errors <= 5)
                            $display("ERROR frame %0d cell %0d rank %0d: got %h, expected %h", frame_index,
                                     index / 2, index % 2, table_data[{half[0], index[10:0]}], expected[index]);
                    end
                    if (expected[index][10])
                        valid_entries = valid_entries + 1;
                end
                if (valid_entries != found)
                    fail("expect.hex disagrees with frames.txt");
                errors = errors + entry_errors;
                checked_frames  = checked_frames + 1;
                checked_entries = checked_entries + 2 * frame_cells;
                $display("frame %0d: %0dx%0d roi %h threshold %0d half %0d, %0d cells, %0d candidates, done %0d cycles after the last pixel, %0s",
                         frame_index, width, height, roi, threshold, half, frame_cells, valid_entries, latency,
                         (entry_errors == 0) ? "match" : "MISMATCH");
            end
        end

        if (errors == 0 && checked_frames > 0)
            $display("RESULT PASS frames %0d entries %0d worst latency %0d", checked_frames, checked_entries, worst_latency);
        else
            $display("RESULT FAIL errors %0d", errors);
        $finish;
    end

endmodule
