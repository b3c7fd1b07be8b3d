// SRAM controller testbench

`timescale 1ps/1ps

module tb_sram_ctrl;

    parameter SEED         = 1;
    parameter READ_PHASE   = 556;
    parameter WRITES       = 10000;
    parameter READS        = 2000;
    parameter WINDOW_LOG2  = 13;

    localparam T_SRAM  = 6666;
    localparam T_PCLK  = 12500;
    localparam T_TRK   = 11111;
    localparam T_BOARD = 4300;
    localparam T_BACK  = 700;
    localparam WINDOW  = 1 << WINDOW_LOG2;
    localparam READ_BASE = 21'h100000;

    // clocks
    reg clk_sram = 0, pclk = 0, clk_trk = 0;
    always #(T_SRAM / 2) clk_sram = ~clk_sram;
    always #(T_PCLK / 2) pclk = ~pclk;
    always #(T_TRK / 2) clk_trk = ~clk_trk;

    reg rst_n = 0;
    wire sram_rst_n, pclk_rst_n, trk_rst_n;

    reset_sync sram_reset (.clk(clk_sram), .arst_n(rst_n), .rst_n(sram_rst_n));
    reset_sync pclk_reset (.clk(pclk), .arst_n(rst_n), .rst_n(pclk_rst_n));
    reset_sync trk_reset (.clk(clk_trk), .arst_n(rst_n), .rst_n(trk_rst_n));

    integer errors = 0;
    integer seed = SEED;

    // ------------------------------------------------------------------
    // write FIFO, request and response FIFOs as in the channel

    reg         wf_wr_valid = 0;
    wire        wf_wr_ready;
    reg  [56:0] wf_wr_data = 0;
    wire [9:0]  wf_wr_level;
    wire        wf_valid, wf_ready;
    wire [56:0] wf_data;
    wire [9:0]  wf_level;

    async_fifo #(.WIDTH(57), .DEPTH_LOG2(9)) write_fifo (
        .wr_clk(pclk), .wr_rst_n(pclk_rst_n), .wr_valid(wf_wr_valid), .wr_ready(wf_wr_ready),
        .wr_data(wf_wr_data), .wr_level(wf_wr_level),
        .rd_clk(clk_sram), .rd_rst_n(sram_rst_n), .rd_valid(wf_valid), .rd_ready(wf_ready),
        .rd_data(wf_data), .rd_level(wf_level)
    );

    reg         rq_wr_valid = 0;
    wire        rq_wr_ready;
    reg  [32:0] rq_wr_data = 0;
    wire [4:0]  rq_wr_level, rq_rd_level;
    wire        rq_valid, rq_ready;
    wire [32:0] rq_data;

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) request_fifo (
        .wr_clk(clk_trk), .wr_rst_n(trk_rst_n), .wr_valid(rq_wr_valid), .wr_ready(rq_wr_ready),
        .wr_data(rq_wr_data), .wr_level(rq_wr_level),
        .rd_clk(clk_sram), .rd_rst_n(sram_rst_n), .rd_valid(rq_valid), .rd_ready(rq_ready),
        .rd_data(rq_data), .rd_level(rq_rd_level)
    );

    wire        rs_valid, rs_ready;
    wire [44:0] rs_data;
    wire [5:0]  rs_wr_level, rs_rd_level;
    wire        rs_rd_valid;
    reg         rs_rd_ready = 0;
    wire [44:0] rs_rd_data;

    async_fifo #(.WIDTH(45), .DEPTH_LOG2(5)) response_fifo (
        .wr_clk(clk_sram), .wr_rst_n(sram_rst_n), .wr_valid(rs_valid), .wr_ready(rs_ready),
        .wr_data(rs_data), .wr_level(rs_wr_level),
        .rd_clk(clk_trk), .rd_rst_n(trk_rst_n), .rd_valid(rs_rd_valid), .rd_ready(rs_rd_ready),
        .rd_data(rs_rd_data), .rd_level(rs_rd_level)
    );

    // ------------------------------------------------------------------
    // controller and board

    wire [20:0] sram_addr;
    wire [35:0] sram_dq_out, sram_dq_in;
    wire [35:0] sram_dq_tristate;
    wire        sram_ce_n, sram_we_n, sram_oe_n;
    wire        frame_written, frame_written_error;

    sram_ctrl dut (
        .clk(clk_sram), .rst_n(sram_rst_n),
        .wf_valid(wf_valid), .wf_ready(wf_ready), .wf_data(wf_data), .wf_level(wf_level),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_data(rq_data),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_data(rs_data),
        .frame_written(frame_written), .frame_written_error(frame_written_error),
        .sram_addr(sram_addr), .sram_dq_out(sram_dq_out), .sram_dq_tristate(sram_dq_tristate),
        .sram_dq_in(sram_dq_in), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n)
    );

    // The forwarded SRAM clock is clk_sram inverted and moved earlier by
    // the read phase, and every output reaches the SRAM one output delay
    // plus one trace later.
    reg         pin_clk = 0;
    reg  [20:0] pin_addr;
    reg         pin_ce_n = 1, pin_we_n = 1, pin_oe_n = 1, pin_oe = 0;
    reg  [35:0] pin_dq;
    wire [35:0] sram_out;
    wire        sram_drive;
    wire [31:0] sram_errors, sram_reads, sram_writes;

    initial begin
        #(T_SRAM + T_BOARD - READ_PHASE);
        forever begin
            pin_clk = 1;
            #(T_SRAM / 2);
            pin_clk = 0;
            #(T_SRAM - T_SRAM / 2);
        end
    end

    // outputs change once a cycle, so a plain delay is enough
    // A DQ bit whose tristate flop disagrees with the others gives an
    // unknown write word, which the SRAM model reports.
    always @(sram_addr or sram_ce_n or sram_we_n or sram_oe_n or sram_dq_tristate or sram_dq_out) begin
        #(T_BOARD);
        pin_addr = sram_addr;
        pin_ce_n = sram_ce_n;
        pin_we_n = sram_we_n;
        pin_oe_n = sram_oe_n;
        pin_oe   = sram_dq_tristate != {36{1'b1}};
        pin_dq   = sram_dq_tristate == 36'd0 ? sram_dq_out : 36'bx;
    end

    sram_model sram (
        .clk(pin_clk), .addr(pin_addr), .ce_n(pin_ce_n), .we_n(pin_we_n), .oe_n(pin_oe_n),
        .dq_in(pin_dq), .dq_out(sram_out), .dq_drive(sram_drive),
        .errors(sram_errors), .reads(sram_reads), .writes(sram_writes)
    );

    // read data seen at the FPGA pins one trace later
    reg [35:0] back_dq;
    always @(sram_out) begin
        #(T_BACK);
        back_dq = sram_out;
    end
    assign sram_dq_in = back_dq;

    // bus contention at the SRAM pins
    always @(posedge pin_oe or posedge sram_drive) begin
        #1;
        if (pin_oe && sram_drive) begin
            $display("%0t contention on DQ", $time);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------
    // expected memory contents

    function [35:0] pattern;
        input [20:0] address;
        pattern = {address[14:0], address ^ 21'h0A5A5A};
    endfunction

    reg [35:0] shadow [0:WINDOW-1];
    reg        shadow_written [0:WINDOW-1];
    integer    a;

    initial
        for (a = 0; a < WINDOW; a = a + 1) begin
            shadow[a] = pattern(a);
            shadow_written[a] = 0;
        end

    // ------------------------------------------------------------------
    // pyramid writer on pclk

    integer writes_sent = 0;
    integer markers_sent = 0;
    reg     marker_flags [0:255];
    reg     writer_burst = 0;
    reg     writer_enable = 0;
    reg [20:0] write_addr;
    reg [35:0] write_data;

    always @(posedge pclk) begin
        if (wf_wr_valid && wf_wr_ready)
            wf_wr_valid <= 0;
        if (writer_enable && writes_sent < WRITES && (!wf_wr_valid || wf_wr_ready)) begin
            if (($random(seed) & 1023) == 0)
                writer_burst <= ~writer_burst;
            if (writer_burst || ($random(seed) & 3) == 0) begin
                if (($random(seed) & 511) == 0 && markers_sent < 256) begin
                    // frame marker with a random error flag
                    wf_wr_data <= {2'b11, 19'h5A5A5, 35'd0, markers_sent[0] ^ markers_sent[3]};
                    marker_flags[markers_sent] = markers_sent[0] ^ markers_sent[3];
                    markers_sent = markers_sent + 1;
                end else begin
                    write_addr = $random(seed) & (WINDOW - 1);
                    write_data = {$random(seed), $random(seed)};
                    wf_wr_data <= {write_addr, write_data};
                    shadow[write_addr] = write_data;
                    shadow_written[write_addr] = 1;
                    writes_sent = writes_sent + 1;
                end
                wf_wr_valid <= 1;
            end
        end
    end

    // frame markers in order, with their error flag
    integer markers_seen = 0;

    always @(posedge clk_sram)
        if (frame_written) begin
            #1;
            if (frame_written_error !== marker_flags[markers_seen]) begin
                $display("%0t marker %0d: error flag %b, expected %b", $time, markers_seen,
                         frame_written_error, marker_flags[markers_seen]);
                errors = errors + 1;
            end
            markers_seen = markers_seen + 1;
        end

    // ------------------------------------------------------------------
    // read requests and responses on clk_trk

    reg  [20:0] expect_addr  [0:255];
    reg  [3:0]  expect_words [0:255];
    reg         expect_back  [0:255];
    integer     requests_sent = 0, requests_done = 0, words_checked = 0;
    integer     reader_mode = 0;
    integer     readback_next = 0;
    reg  [3:0]  request_words;
    reg  [20:0] request_addr;
    reg         request_back;
    integer     word_index = 0;
    reg  [35:0] expected;
    reg  [7:0]  tag;
    integer     rs_pace = 0;

    always @(posedge clk_trk) begin
        if (rq_wr_valid && rq_wr_ready)
            rq_wr_valid <= 0;
        if ((!rq_wr_valid || rq_wr_ready) && requests_sent - requests_done < 200) begin
            if (reader_mode == 1 && requests_sent < READS && ($random(seed) & 1) == 0) begin
                request_words = 1 + (($random(seed) & 32'h7fffffff) % 10);
                request_addr  = READ_BASE + ($random(seed) & 16'hffff);
                request_back  = 0;
            end else if (reader_mode == 2 && readback_next < WINDOW) begin
                request_words = WINDOW - readback_next < 10 ? WINDOW - readback_next : 10;
                request_addr  = readback_next;
                request_back  = 1;
                readback_next = readback_next + request_words;
            end else
                request_words = 0;
            if (request_words != 0) begin
                tag = requests_sent;
                expect_addr[tag]  = request_addr;
                expect_words[tag] = request_words;
                expect_back[tag]  = request_back;
                rq_wr_data  <= {request_addr, request_words, tag};
                rq_wr_valid <= 1;
                requests_sent = requests_sent + 1;
            end
        end
    end

    // drain responses at a varying pace, sometimes stalled for long
    always @(posedge clk_trk) begin
        if (($random(seed) & 255) == 0)
            rs_pace = $random(seed) & 3;
        rs_rd_ready <= rs_pace == 0 ? 1'b1 : rs_pace == 1 ? ($random(seed) & 1) : rs_pace == 2 ? (($random(seed) & 7) == 0) : 1'b0;
        if (rs_rd_valid && rs_rd_ready) begin
            tag = requests_done;
            expected = expect_back[tag] ? shadow[expect_addr[tag] + word_index] : pattern(expect_addr[tag] + word_index);
            if (rs_rd_data[44:37] !== tag || rs_rd_data[35:0] !== expected
                || rs_rd_data[36] !== (word_index == expect_words[tag] - 1)) begin
                $display("%0t response tag %h last %b data %h, expected tag %h last %b data %h (address %h)",
                         $time, rs_rd_data[44:37], rs_rd_data[36], rs_rd_data[35:0], tag,
                         word_index == expect_words[tag] - 1, expected, expect_addr[tag] + word_index);
                errors = errors + 1;
            end
            words_checked = words_checked + 1;
            if (word_index == expect_words[tag] - 1) begin
                word_index = 0;
                requests_done = requests_done + 1;
            end else
                word_index = word_index + 1;
        end
    end

    // ------------------------------------------------------------------
    // arbiter rules, checked every clk_sram cycle

    integer urgent_cycles = 0, mixed_cycles = 0;
    reg     previous_read = 0, previous_write = 0;
    reg [9:0] previous_level = 0;

    // The controller registers the level once, so it acts on the level of
    // the previous cycle.
    always @(posedge clk_sram) begin
        if (sram_rst_n && wf_valid && previous_level >= 64) begin
            urgent_cycles = urgent_cycles + 1;
            // served at once, except in the turnaround cycle after a read
            if (!wf_ready && !dut.read_recent) begin
                $display("%0t write FIFO at %0d words but not served", $time, previous_level);
                errors = errors + 1;
            end
        end
        previous_level = sram_rst_n ? wf_level : 10'd0;
        if (sram_rst_n && dut.queue_count > 16) begin
            $display("%0t response queue overflow", $time);
            errors = errors + 1;
        end
        if ((previous_read && !sram_ce_n && !sram_we_n) || (previous_write && !sram_ce_n && sram_we_n)) begin
            $display("%0t read and write on consecutive cycles", $time);
            errors = errors + 1;
        end
        if ((previous_read && sram_ce_n) || (previous_write && sram_ce_n))
            mixed_cycles = mixed_cycles + 1;
        previous_read  = !sram_ce_n && sram_we_n;
        previous_write = !sram_ce_n && !sram_we_n;
    end

    // ------------------------------------------------------------------
    // test sequence

    integer timeout;

    initial begin
        $display("tb_sram_ctrl: seed %0d, read phase %0d ps", SEED, READ_PHASE);
        #100000 rst_n = 1;
        #100000;

        $display("tb_sram_ctrl: random writes with random reads");
        writer_enable = 1;
        reader_mode = 1;
        timeout = 0;
        while ((writes_sent < WRITES || requests_done < READS) && timeout < 2000000) begin
            @(posedge clk_trk);
            timeout = timeout + 1;
        end

        $display("tb_sram_ctrl: waiting for the write FIFO to drain");
        reader_mode = 0;
        timeout = 0;
        while ((wf_valid || wf_wr_valid || requests_done < requests_sent) && timeout < 100000) begin
            @(posedge clk_sram);
            timeout = timeout + 1;
        end
        repeat (20) @(posedge clk_sram);

        $display("tb_sram_ctrl: reading back the write window");
        reader_mode = 2;
        timeout = 0;
        while ((readback_next < WINDOW || requests_done < requests_sent) && timeout < 2000000) begin
            @(posedge clk_trk);
            timeout = timeout + 1;
        end
        repeat (20) @(posedge clk_trk);

        if (timeout >= 2000000) begin
            $display("tb_sram_ctrl: time-out");
            errors = errors + 1;
        end
        if (urgent_cycles == 0) begin
            $display("tb_sram_ctrl: the write watermark was never reached");
            errors = errors + 1;
        end
        if (markers_seen != markers_sent) begin
            $display("tb_sram_ctrl: %0d markers sent, %0d reported", markers_sent, markers_seen);
            errors = errors + 1;
        end
        if (sram_writes != writes_sent) begin
            $display("tb_sram_ctrl: %0d writes sent, %0d reached the SRAM", writes_sent, sram_writes);
            errors = errors + 1;
        end
        errors = errors + sram_errors;

        $display("tb_sram_ctrl: %0d writes, %0d markers, %0d requests, %0d words checked",
                 writes_sent, markers_sent, requests_done, words_checked);
        $display("tb_sram_ctrl: %0d cycles at or above the watermark, %0d idle cycles after a command",
                 urgent_cycles, mixed_cycles);
        if (errors == 0)
            $display("PASS tb_sram_ctrl");
        else
            $display("FAIL tb_sram_ctrl: %0d errors", errors);
        $finish;
    end

endmodule
