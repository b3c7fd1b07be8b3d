// Video port checker

`timescale 1ns / 1ps

module video_checker #(
    parameter INDEX = 0,
    parameter LATENCY = 6,
    parameter real SETTLE_NS = 20000.0
) (
    input  wire        vid_clk,
    input  wire [11:0] vid_d,
    input  wire        vid_lv,
    input  wire        vid_fv,
    input  wire [11:0] sensor_d,
    input  wire        sensor_lv,
    input  wire        sensor_fv,
    input  wire        sensor_stopped,
    input  wire        reset_n,
    input  wire        enable,
    input  wire [31:0] width,
    input  wire [31:0] timeout_fd,
    input  wire        record_mode,
    output reg         done,
    output reg  [31:0] frames_seen,
    output reg  [31:0] words_seen,
    output reg  [31:0] resumed_seen
);

    localparam TOKEN_FV_RISE = 16'h1000;
    localparam TOKEN_ACTIVE = 16'h2000;
    localparam TOKEN_EMBEDDED = 16'h2001;
    localparam TOKEN_LV_FALL = 16'h3000;
    localparam TOKEN_FV_FALL = 16'h4000;
    localparam TOKEN_RESYNC = 16'h5000;
    localparam TOKEN_UNKNOWN = 16'h6000;

    reg [8*512-1:0] dir;
    integer fd, code, value, tokens_read;
    reg [15:0] expected;
    reg have_expected, skipping, embedded_skip, unchecked;
    real resumed_time;

    initial begin
        done = 1'b0;
        frames_seen = 0;
        words_seen = 0;
        resumed_seen = 0;
        tokens_read = 0;
        skipping = 1'b0;
        embedded_skip = 1'b0;
        unchecked = 1'b0;
        if (!$value$plusargs("vectors=%s", dir)) begin
            $display("FAIL video %0d: no +vectors=DIR", INDEX);
            $fatal(1);
        end
        fd = $fopen(INDEX ? {dir, "/expect1.txt"} : {dir, "/expect0.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL video %0d: cannot open expect%0d.txt", INDEX, INDEX);
            $fatal(1);
        end
        next_token;
    end

    // fetch the next expected token, entering resynchronization on 5000
    task next_token;
        begin
            have_expected = 1'b0;
            while (!have_expected && !done) begin
                code = $fscanf(fd, "%h\n", value);
                if (code == 1) begin
                    tokens_read = tokens_read + 1;
                    if (value == TOKEN_RESYNC) begin
                        skipping = 1'b1;
                        $display("video %0d: resynchronize after frame %0d", INDEX, frames_seen);
                    end else if (value == TOKEN_UNKNOWN) begin
                        unchecked = 1'b1;
                        done = 1'b1;
                        $display("video %0d: not compared after frame %0d, because the next frame's outcome is recorded in this run",
                                 INDEX, $signed(frames_seen) - 1);
                    end else begin
                        expected = value[15:0];
                        have_expected = 1'b1;
                    end
                end else if (code == -1 || $feof(fd)) begin
                    done = 1'b1;
                    $display("video %0d: all %0d expected tokens matched at %.1f ns", INDEX, tokens_read, $realtime);
                end else begin
                    $display("FAIL video %0d: unparsed token after %0d tokens of expect%0d.txt", INDEX, tokens_read,
                             INDEX);
                    $fatal(1);
                end
            end
        end
    endtask

    // sensor history for the latency check and the line classification
    reg [13:0] history [0:LATENCY];
    integer i;
    reg delayed_fv_q, armed, lv_q, fv_q, active_line;
    real quiet_since;
    initial begin
        for (i = 0; i <= LATENCY; i = i + 1) history[i] = 14'd0;
        delayed_fv_q = 1'b0;
        armed = 1'b0;
        lv_q = 1'b0;
        fv_q = 1'b0;
        active_line = 1'b0;
        quiet_since = 0.0;
    end

    always @(reset_n or sensor_stopped) begin
        quiet_since = $realtime;
        if (armed) $display("video %0d: latency check paused at %.1f ns", INDEX, $realtime);
        armed = 1'b0;
    end

    // position in the port stream
    integer line, word, embedded_line, active_lines;
    reg in_embedded;
    integer block_frame, block_count, block_flags, block_live, record_word;
    reg [11:0] record_first, record_sixth;

    task fail_token;
        input [15:0] got;
        begin
            $display("FAIL video %0d: expected %h, got %h at frame %0d, %0s line %0d, word %0d, %.1f ns", INDEX,
                     expected, got, $signed(frames_seen) - 1, in_embedded ? "embedded" : "active", line, word, $realtime);
            $fatal(1);
        end
    endtask

    // compare one port token with the file
    task take;
        input [15:0] got;
        begin
            if (skipping && got == TOKEN_FV_RISE) skipping = 1'b0;
            if (!skipping && !unchecked && !(embedded_skip && record_mode)) begin
                if (done) begin
                    $display("FAIL video %0d: extra output %h after the last expected token, frame %0d, %.1f ns",
                             INDEX, got, $signed(frames_seen) - 1, $realtime);
                    $fatal(1);
                end
                if (got != expected) fail_token(got);
                next_token;
            end
        end
    endtask

    // skip the expected tokens of one embedded line
    // In record mode the block may have more or fewer lines than the model's,
    // because the timed-out slots are not known yet.
    task skip_expected_line;
        begin
            if (!done && expected == TOKEN_EMBEDDED) begin
                while (!done && expected != TOKEN_LV_FALL) next_token;
                if (!done) next_token;
            end
        end
    endtask

    // decode headers and records from the port
    task decode_word;
        input [11:0] data;
        begin
            if (embedded_line == 0) begin
                if (word == 0 && data != 12'hA5C)
                    $display("video %0d: header sync word %h", INDEX, data);
                if (word == 2) block_frame = data;
                if (word == 3) begin
                    block_flags = data;
                    if (data[0]) begin
                        resumed_time = $realtime;
                        resumed_seen = resumed_seen + 1;
                        $display("video %0d: resumed header at %.1f ns", INDEX, $realtime);
                    end
                end
                if (word == 4) begin
                    block_count = data;
                    // a block sent empty and late was not ready when due
                    if (record_mode && timeout_fd != 0 && block_flags[1] && !block_flags[3] && data == 0)
                        $fdisplay(timeout_fd, "%0d %0d -1", INDEX, block_frame);
                end
                if (word == 5) block_live = data;
            end else begin
                record_word = (embedded_line - 1) * width + word;
                if (record_word % 8 == 0 && record_word / 8 < block_count) begin
                    record_first = data;
                    if (record_mode && data[11:9] == 3'd6 && timeout_fd != 0)
                        $fdisplay(timeout_fd, "%0d %0d %0d", INDEX, block_frame, data[8:0]);
                end
                if (record_word % 8 == 6) record_sixth = data;

                // check the residual fields here too, because the recording run compares no record
                if (record_word % 8 == 7 && record_word / 8 < block_count &&
                    (data[11] || record_first[11:9] >= 3'd6 && {data, record_sixth[11:3]} != 21'd0)) begin
                    $display("FAIL video %0d: record of slot %0d, status %0d, block of frame %0d has bits 95:75 %h at %.1f ns",
                             INDEX, record_first[8:0], record_first[11:9], block_frame, {data, record_sixth[11:3]},
                             $realtime);
                    $fatal(1);
                end
            end
        end
    endtask

    always @(posedge vid_clk) if (enable) begin
        // shift the sensor history
        for (i = LATENCY; i > 0; i = i - 1) history[i] = history[i - 1];
        history[0] = {sensor_fv, sensor_lv, sensor_d};

        // four-state check of the compared outputs
        if (vid_fv !== 1'b0 && vid_fv !== 1'b1 || vid_lv !== 1'b0 && vid_lv !== 1'b1) begin
            $display("FAIL video %0d: FV %b LV %b at %.1f ns", INDEX, vid_fv, vid_lv, $realtime);
            $fatal(1);
        end
        if (vid_lv === 1'b1 && !skipping && (^vid_d) === 1'bx) begin
            $display("FAIL video %0d: D is %b at frame %0d line %0d word %0d, %.1f ns", INDEX, vid_d,
                     $signed(frames_seen) - 1, line, word, $realtime);
            $fatal(1);
        end

        // forwarding latency of the active video
        if (!armed && history[LATENCY][13] && !delayed_fv_q && reset_n === 1'b1 && !sensor_stopped &&
            $realtime - quiet_since > SETTLE_NS)
            armed = 1'b1;
        if (armed && history[LATENCY][13]) begin
            if (vid_fv !== 1'b1 || vid_lv !== history[LATENCY][12] ||
                (vid_lv === 1'b1 && vid_d !== history[LATENCY][11:0])) begin
                $display("FAIL video %0d: port FV %b LV %b D %h, sensor %0d cycles earlier FV 1 LV %b D %h, frame %0d line %0d word %0d, %.1f ns",
                         INDEX, vid_fv, vid_lv, vid_d, LATENCY, history[LATENCY][12], history[LATENCY][11:0],
                         $signed(frames_seen) - 1, line, word, $realtime);
                $fatal(1);
            end
        end
        delayed_fv_q = history[LATENCY][13];

        // port events in token order
        if (vid_fv && !fv_q) begin
            frames_seen = frames_seen + 1;
            line = -1;
            active_lines = 0;
            embedded_line = -1;
            in_embedded = 1'b0;
            take(TOKEN_FV_RISE);
        end
        if (vid_lv && !lv_q) begin
            active_line = history[LATENCY][13];
            word = 0;
            if (active_line) begin
                active_lines = active_lines + 1;
                line = active_lines - 1;
                in_embedded = 1'b0;
                take(TOKEN_ACTIVE);
            end else begin
                embedded_line = embedded_line + 1;
                line = embedded_line;
                in_embedded = 1'b1;
                if (record_mode && !skipping) begin
                    skip_expected_line;
                    embedded_skip = 1'b1;
                end
                take(TOKEN_EMBEDDED);
            end
        end
        if (vid_lv) begin
            if (in_embedded) decode_word(vid_d);
            take({4'h0, vid_d});
            word = word + 1;
            words_seen = words_seen + 1;
        end
        if (!vid_lv && lv_q) begin
            take(TOKEN_LV_FALL);
            embedded_skip = 1'b0;
        end
        if (!vid_fv && fv_q) begin
            if (record_mode && !skipping)
                while (!done && expected == TOKEN_EMBEDDED) skip_expected_line;
            take(TOKEN_FV_FALL);
            if (embedded_line >= 0)
                $display("video %0d: frame %0d done, %0d active lines, block of frame %0d with flags %h, %0d records, %0d live",
                         INDEX, $signed(frames_seen) - 1, active_lines, block_frame, block_flags, block_count, block_live);
        end
        lv_q = vid_lv;
        fv_q = vid_fv;
    end

endmodule
