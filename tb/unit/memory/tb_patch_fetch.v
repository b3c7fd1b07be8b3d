// Patch fetch testbench

`timescale 1ps/1ps

module tb_patch_fetch;

    parameter SEED    = 1;
    parameter PATCHES = 200;

    localparam T_TRK = 11111;

    reg clk = 0;
    always #(T_TRK / 2) clk = ~clk;

    reg rst_n = 0;
    integer errors = 0;
    integer seed = SEED;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    reg  [10:0] set_width = 1280;
    reg  [9:0]  set_height = 800;
    reg         abort_round = 0;
    reg         abort_directed = 0;
    wire        abort = abort_round || abort_directed;
    wire        idle;

    reg  [3:0]  fq_valid = 0;
    wire [3:0]  fq_ready;
    reg  [3:0]  fq_kind = 0, fq_ctx = 0;
    reg  [7:0]  fq_buffer = 0, fq_level = 0;
    reg  [47:0] fq_x = 0;
    reg  [43:0] fq_y = 0;
    wire [3:0]  pw_valid, pw_done;
    wire        pw_ctx, pw_kind;
    wire [9:0]  pw_addr;
    wire [35:0] pw_data;
    wire        rq_valid;
    reg         rq_ready = 0;
    wire [32:0] rq_data;
    reg         rs_valid = 0;
    wire        rs_ready;
    reg  [44:0] rs_data = 0;

    patch_fetch #(.ENGINES(4)) dut (
        .clk(clk), .rst_n(rst_n), .abort(abort), .idle(idle),
        .set_width(set_width), .set_height(set_height),
        .fq_valid(fq_valid), .fq_ready(fq_ready), .fq_kind(fq_kind), .fq_ctx(fq_ctx),
        .fq_buffer(fq_buffer), .fq_level(fq_level), .fq_x(fq_x), .fq_y(fq_y),
        .pw_valid(pw_valid), .pw_ctx(pw_ctx), .pw_kind(pw_kind), .pw_addr(pw_addr),
        .pw_data(pw_data), .pw_done(pw_done),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_data(rq_data),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_data(rs_data)
    );

    // ------------------------------------------------------------------
    // pyramid contents

    function [11:0] pixel;
        input integer buffer, level, y, x;
        pixel = (buffer * 1237 + level * 3571 + y * 131 + x * 7 + ((x * y) >> 3)) & 12'hfff;
    endfunction

    function integer reference_mirror;
        input integer a, n;
        integer m;
        begin
            if (a < 0)
                m = -a;
            else if (a >= n)
                m = 2 * n - 2 - a;
            else
                m = a;
            if (m < 0) m = 0;
            if (m > n - 1) m = n - 1;
            reference_mirror = m;
        end
    endfunction

    // SRAM word at an address, decoded from the buffer layout
    integer word_buffer, word_level, word_row, word_index, word_width, word_height, word_pitch, offset;

    task decode;
        input [20:0] address;
        output ok;
        begin
            word_buffer = address >> 19;
            offset = address & 21'h7ffff;
            if (offset >= 427200) begin
                word_level = 2; offset = offset - 427200; word_pitch = 107;
            end else if (offset >= 341600) begin
                word_level = 1; offset = offset - 341600; word_pitch = 214;
            end else begin
                word_level = 0; word_pitch = 427;
            end
            word_row    = offset / word_pitch;
            word_index  = offset % word_pitch;
            word_width  = set_width >> word_level;
            word_height = set_height >> word_level;
            ok = word_buffer < 3 && word_row < word_height && word_index < (word_width + 2) / 3;
        end
    endtask

    task memory_word;
        input  [20:0] address;
        output [35:0] value;
        reg ok;
        integer c;
        begin
            decode(address, ok);
            value = 0;
            for (c = 0; c < 3; c = c + 1)
                if (3 * word_index + c < word_width)
                    value[12*c +: 12] = pixel(word_buffer, word_level, word_row, 3 * word_index + c);
        end
    endtask

    // ------------------------------------------------------------------
    // SRAM side: request FIFO, latency, response FIFO

    reg  [32:0] request_queue [0:15];
    integer     request_count = 0;
    integer     request_head = 0;
    reg  [44:0] response_queue [0:31];
    integer     response_count = 0;
    integer     response_head = 0;
    integer     request_time [0:15];
    integer     serve_word = 0;
    integer     latency_mode = 0;
    integer     requests = 0, words_served = 0;
    reg         ok;
    reg  [35:0] served;
    integer     k;

    always @(posedge clk) begin
        // accept a request
        if (rq_valid && rq_ready) begin
            decode(rq_data[32:12], ok);
            if (!ok || rq_data[11:8] < 1 || rq_data[11:8] > 10
                || word_index + rq_data[11:8] > (word_width + 2) / 3) begin
                $display("%0d bad request address %h words %0d", cycle, rq_data[32:12], rq_data[11:8]);
                errors = errors + 1;
            end
            request_queue[(request_head + request_count) % 16] = rq_data;
            request_time[(request_head + request_count) % 16] = cycle
                + (latency_mode != 1 ? 24 : 10 + (($random(seed) & 32'h7fffffff) % 40));
            request_count = request_count + 1;
            requests = requests + 1;
        end
        rq_ready <= request_count < 15 && (latency_mode == 2 || ($random(seed) & 3) != 0);

        // hand a response word over
        if (rs_valid && rs_ready) begin
            response_head = (response_head + 1) % 32;
            response_count = response_count - 1;
        end

        // serve the oldest request a word a cycle once its latency has passed
        if (request_count > 0 && response_count < 31 && cycle >= request_time[request_head]
            && (latency_mode != 1 || ($random(seed) & 3) != 0)) begin
            memory_word(request_queue[request_head][32:12] + serve_word, served);
            response_queue[(response_head + response_count) % 32] = {
                request_queue[request_head][7:0],
                serve_word == request_queue[request_head][11:8] - 1, served};
            response_count = response_count + 1;
            words_served = words_served + 1;
            if (serve_word == request_queue[request_head][11:8] - 1) begin
                serve_word = 0;
                request_head = (request_head + 1) % 16;
                request_count = request_count - 1;
            end else
                serve_word = serve_word + 1;
        end

        rs_valid <= 0;
        if (response_count > 0 && (latency_mode != 1 || ($random(seed) & 7) != 0)) begin
            rs_valid <= 1;
            rs_data  <= response_queue[response_head];
        end
    end

    // ------------------------------------------------------------------
    // engines

    reg  [11:0] patch [0:3][0:575];
    reg         patch_written [0:3][0:575];
    integer     engine_state [0:3];
    integer     engine_size [0:3];
    integer     engine_x [0:3], engine_y [0:3];
    integer     engine_buffer [0:3], engine_level [0:3];
    reg         engine_kind [0:3], engine_ctx [0:3];
    integer     engine_wait [0:3];
    integer     patches_done = 0, patches_started = 0;
    integer     pixels = 0;
    reg         engines_run = 0;
    reg         aborted = 0;
    integer     e, r, c, w, wl, hl, choice;

    // directed engines
    reg         directed = 0;
    integer     trial_edge = 0;
    integer     abort_first = -100, abort_length = 1, abort_second = -100;
    integer     want [0:3];
    integer     launch_edge [0:3], launch_count [0:3];
    integer     follow_edge [0:3], follow_count [0:3];
    integer     queued [0:3];
    integer     request_x [0:3], request_y [0:3], request_buffer [0:3], request_level [0:3];
    reg         request_kind [0:3], request_ctx [0:3];
    integer     second_x [0:3], second_y [0:3], second_buffer [0:3], second_level [0:3];
    reg         second_kind [0:3], second_ctx [0:3];
    integer     descriptor_count = 0;
    integer     rise_cycle [0:15], hand_cycle [0:15], hand_engine [0:63];
    integer     rises = 0, hands = 0, first_row = -1;
    integer     idle_low = 0;
    integer     d, dw, dh, dsize, dn;

    task choose_patch;
        input integer engine;
        begin
            engine_kind[engine]   = $random(seed) & 1;
            engine_ctx[engine]    = $random(seed) & 1;
            engine_buffer[engine] = ($random(seed) & 32'h7fffffff) % 3;
            engine_level[engine]  = ($random(seed) & 32'h7fffffff) % 3;
            engine_size[engine]   = engine_kind[engine] ? 24 : 18;
            wl = set_width >> engine_level[engine];
            hl = set_height >> engine_level[engine];
            choice = ($random(seed) & 32'h7fffffff) % 8;
            // columns: near either edge, inside, or anywhere the port allows
            case (choice % 4)
                0: engine_x[engine] = -engine_size[engine] - 2 + ($random(seed) & 32'h7fffffff) % (engine_size[engine] + 6);
                1: engine_x[engine] = wl - engine_size[engine] - 3 + ($random(seed) & 32'h7fffffff) % (engine_size[engine] + 6);
                2: engine_x[engine] = ($random(seed) & 32'h7fffffff) % (wl > engine_size[engine] ? wl - engine_size[engine] + 1 : 1);
                default: engine_x[engine] = (($random(seed) & 32'h7fffffff) % 4096) - 2048;
            endcase
            case (choice / 2)
                0: engine_y[engine] = -engine_size[engine] - 2 + ($random(seed) & 32'h7fffffff) % (engine_size[engine] + 6);
                1: engine_y[engine] = hl - engine_size[engine] - 3 + ($random(seed) & 32'h7fffffff) % (engine_size[engine] + 6);
                2: engine_y[engine] = ($random(seed) & 32'h7fffffff) % (hl > engine_size[engine] ? hl - engine_size[engine] + 1 : 1);
                default: engine_y[engine] = (($random(seed) & 32'h7fffffff) % 2048) - 1024;
            endcase
            fq_kind[engine]          <= engine_kind[engine];
            fq_ctx[engine]           <= engine_ctx[engine];
            fq_buffer[engine*2 +: 2] <= engine_buffer[engine];
            fq_level[engine*2 +: 2]  <= engine_level[engine];
            fq_x[engine*12 +: 12]    <= engine_x[engine];
            fq_y[engine*11 +: 11]    <= engine_y[engine];
            for (k = 0; k < 576; k = k + 1)
                patch_written[engine][k] = 0;
        end
    endtask

    // check one patch write and store its three pixels
    task take_write;
        input integer engine;
        begin
            if (pw_ctx !== engine_ctx[engine] || pw_kind !== engine_kind[engine] || pw_addr % 3 != 0
                || pw_addr >= engine_size[engine] * engine_size[engine]) begin
                $display("%0d engine %0d: write ctx %b kind %b address %0d", cycle, engine, pw_ctx, pw_kind, pw_addr);
                errors = errors + 1;
            end
            for (k = 0; k < 3; k = k + 1) begin
                if (patch_written[engine][pw_addr + k]) begin
                    $display("%0d engine %0d: address %0d written twice", cycle, engine, pw_addr + k);
                    errors = errors + 1;
                end
                patch[engine][pw_addr + k] = pw_data[12*k +: 12];
                patch_written[engine][pw_addr + k] = 1;
            end
        end
    endtask

    task check_patch;
        input integer engine;
        integer row, column, expect_pixel;
        begin
            wl = set_width >> engine_level[engine];
            hl = set_height >> engine_level[engine];
            for (row = 0; row < engine_size[engine]; row = row + 1)
                for (column = 0; column < engine_size[engine]; column = column + 1) begin
                    expect_pixel = pixel(engine_buffer[engine], engine_level[engine],
                                         reference_mirror(engine_y[engine] + row, hl),
                                         reference_mirror(engine_x[engine] + column, wl));
                    if (!patch_written[engine][row * engine_size[engine] + column]) begin
                        $display("%0d engine %0d patch (%0d, %0d) level %0d: pixel %0d,%0d never written",
                                 cycle, engine, engine_x[engine], engine_y[engine], engine_level[engine], row, column);
                        errors = errors + 1;
                    end else if (patch[engine][row * engine_size[engine] + column] !== expect_pixel) begin
                        $display("%0d engine %0d patch (%0d, %0d) level %0d size %0d: pixel %0d,%0d is %h, expected %h",
                                 cycle, engine, engine_x[engine], engine_y[engine], engine_level[engine],
                                 engine_size[engine], row, column,
                                 patch[engine][row * engine_size[engine] + column], expect_pixel);
                        errors = errors + 1;
                    end
                end
        end
    endtask

    always @(posedge clk)
        if (directed)
            directed_engines;
        else for (e = 0; e < 4; e = e + 1) begin
            // patch writes
            if (pw_valid[e]) begin
                if (engine_state[e] != 2 && !aborted) begin
                    $display("%0d engine %0d: write without a patch in flight", cycle, e);
                    errors = errors + 1;
                end else if (!aborted) begin
                    take_write(e);
                    pixels = pixels + 3;
                end
            end

            // patch done
            if (pw_done[e]) begin
                if (engine_state[e] != 2 || aborted) begin
                    $display("%0d engine %0d: done without a patch in flight", cycle, e);
                    errors = errors + 1;
                end else begin
                    check_patch(e);
                    patches_done = patches_done + 1;
                end
                engine_state[e] = 0;
                engine_wait[e] = $random(seed) & 15;
            end

            // requests
            if (engine_state[e] == 1 && fq_ready[e]) begin
                fq_valid[e] <= 0;
                engine_state[e] = 2;
            end
            if (engine_state[e] == 0 && engines_run && patches_started < PATCHES) begin
                if (engine_wait[e] > 0)
                    engine_wait[e] = engine_wait[e] - 1;
                else begin
                    choose_patch(e);
                    fq_valid[e] <= 1;
                    engine_state[e] = 1;
                    patches_started = patches_started + 1;
                end
            end
        end

    // ------------------------------------------------------------------
    // directed engines, which drop a request and every accepted patch at an
    // abort as engine_core does

    always @(posedge clk) begin
        trial_edge <= trial_edge + 1;
        abort_directed <= directed && rst_n && (trial_edge == abort_first || trial_edge == abort_second
                          || (abort_length == 2 && trial_edge == abort_first + 1));
    end

    // fixed patches near every edge and inside, so a probe and its trials match
    task directed_request;
        input integer engine;
        begin
            dn = descriptor_count;
            descriptor_count = descriptor_count + 1;
            request_kind[engine]   = (engine + dn) & 1;
            request_ctx[engine]    = ((engine >> 1) + dn) & 1;
            request_buffer[engine] = (engine + dn) % 3;
            request_level[engine]  = (engine + 2 * dn) % 3;
            dsize = request_kind[engine] ? 24 : 18;
            dw = set_width >> request_level[engine];
            dh = set_height >> request_level[engine];
            case ((engine + dn) % 4)
                0:       begin request_x[engine] = -dsize / 2;     request_y[engine] = 5; end
                1:       begin request_x[engine] = 7;              request_y[engine] = dh - dsize + 4; end
                2:       begin request_x[engine] = dw - dsize + 3; request_y[engine] = -3; end
                default: begin request_x[engine] = dw / 2;         request_y[engine] = dh / 2; end
            endcase
            fq_kind[engine]          <= request_kind[engine];
            fq_ctx[engine]           <= request_ctx[engine];
            fq_buffer[engine*2 +: 2] <= request_buffer[engine];
            fq_level[engine*2 +: 2]  <= request_level[engine];
            fq_x[engine*12 +: 12]    <= request_x[engine];
            fq_y[engine*11 +: 11]    <= request_y[engine];
        end
    endtask

    // make the oldest accepted patch the one being written
    task directed_head;
        input integer engine;
        input kind, ctx;
        input integer buffer, level, x, y;
        begin
            engine_kind[engine]   = kind;
            engine_ctx[engine]    = ctx;
            engine_buffer[engine] = buffer;
            engine_level[engine]  = level;
            engine_x[engine]      = x;
            engine_y[engine]      = y;
            engine_size[engine]   = kind ? 24 : 18;
            for (k = 0; k < 576; k = k + 1)
                patch_written[engine][k] = 0;
        end
    endtask

    task directed_engines;
        begin
            if (idle_low > 0) begin
                if (idle) begin
                    $display("%0d idle in the two cycles after an abort", cycle);
                    errors = errors + 1;
                end
                idle_low = idle_low - 1;
            end
            if (rst_n && abort)
                idle_low = 2;
            if (rst_n && rq_valid && rq_ready && first_row < 0)
                first_row = trial_edge - 1;

            for (d = 0; d < 4; d = d + 1) begin
                if (rst_n && trial_edge == launch_edge[d])
                    want[d] = want[d] + launch_count[d];
                if (rst_n && trial_edge == follow_edge[d])
                    want[d] = want[d] + follow_count[d];

                if (!rst_n || abort) begin
                    // drop the request, its accept in this cycle and every patch in flight
                    fq_valid[d] <= 0;
                    want[d] = 0;
                    queued[d] = 0;
                end else begin
                    // patch writes into the oldest accepted patch
                    if (pw_valid[d]) begin
                        if (queued[d] == 0) begin
                            $display("%0d engine %0d: write without an accepted patch", cycle, d);
                            errors = errors + 1;
                        end else begin
                            take_write(d);
                        end
                    end

                    // patch done
                    if (pw_done[d]) begin
                        if (queued[d] == 0) begin
                            $display("%0d engine %0d: done without an accepted patch", cycle, d);
                            errors = errors + 1;
                        end else begin
                            check_patch(d);
                            patches_done = patches_done + 1;
                            queued[d] = queued[d] - 1;
                            if (queued[d] != 0)
                                directed_head(d, second_kind[d], second_ctx[d], second_buffer[d], second_level[d],
                                              second_x[d], second_y[d]);
                        end
                    end

                    // handshake, as the engine sees it
                    if (fq_valid[d] && fq_ready[d]) begin
                        fq_valid[d] <= 0;
                        if (hands < 16)
                            hand_cycle[hands] = trial_edge - 1;
                        hand_engine[hands % 64] = d;
                        hands = hands + 1;
                        if (queued[d] == 0)
                            directed_head(d, request_kind[d], request_ctx[d], request_buffer[d], request_level[d],
                                          request_x[d], request_y[d]);
                        else if (queued[d] == 1) begin
                            second_kind[d]   = request_kind[d];
                            second_ctx[d]    = request_ctx[d];
                            second_buffer[d] = request_buffer[d];
                            second_level[d]  = request_level[d];
                            second_x[d]      = request_x[d];
                            second_y[d]      = request_y[d];
                        end else begin
                            $display("%0d engine %0d: a third patch accepted", cycle, d);
                            errors = errors + 1;
                        end
                        queued[d] = queued[d] + 1;
                    end

                    // raise the next request into an empty register
                    if (!fq_valid[d] && want[d] > 0) begin
                        directed_request(d);
                        fq_valid[d] <= 1;
                        want[d] = want[d] - 1;
                        if (rises < 16)
                            rise_cycle[rises] = trial_edge;
                        rises = rises + 1;
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // test sequence

    integer timeout, start_cycle, start_pixels, round, abort_cycle;

    task run_patches;
        input integer count;
        begin
            patches_started = 0;
            patches_done = 0;
            engines_run = 1;
            timeout = 0;
            while (patches_done < count && timeout < 200000) begin
                @(posedge clk);
                timeout = timeout + 1;
            end
            engines_run = 0;
            if (timeout >= 200000) begin
                $display("tb_patch_fetch: time-out with %0d of %0d patches", patches_done, count);
                errors = errors + 1;
            end
            while (!idle && timeout < 200000) begin
                @(posedge clk);
                timeout = timeout + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // directed trials

    integer drain, last_event, done_before, hands_before, pattern_hands, pattern_rises, trials, c2, g2, f2, t2;
    integer probe_rise [0:15], probe_hand [0:15], probe_rises, probe_hands, probe_row;
    reg     sweep_flag [0:4095];

    // reset the unit and the engines, and empty the SRAM queues as their own resets do
    task directed_reset;
        begin
            rst_n = 0;
            fq_valid = 0;
            request_count = 0;
            response_count = 0;
            serve_word = 0;
            repeat (3) @(posedge clk);
            #1 rst_n = 1;
        end
    endtask

    task directed_wait;
        begin
            drain = 0;
            while (drain < 6000 && !(idle && fq_valid == 0 && trial_edge > last_event
                   && queued[0] == 0 && queued[1] == 0 && queued[2] == 0 && queued[3] == 0
                   && want[0] == 0 && want[1] == 0 && want[2] == 0 && want[3] == 0)) begin
                @(posedge clk) #1;
                drain = drain + 1;
            end
            if (drain >= 6000 || request_count != 0 || response_count != 0 || rq_valid) begin
                $display("tb_patch_fetch: trial did not drain, idle %b, %0d %0d %0d %0d patches waiting, %0d requests and %0d words left",
                         idle, queued[0], queued[1], queued[2], queued[3], request_count, response_count);
                errors = errors + 1;
            end
        end
    endtask

    // launch every engine twice and check the round robin of the first four grants
    task directed_follow;
        begin
            hands_before = hands;
            done_before = patches_done;
            for (t2 = 0; t2 < 4; t2 = t2 + 1) begin
                follow_edge[t2]  = trial_edge;
                follow_count[t2] = 2;
            end
            last_event = trial_edge + 3;
            directed_wait;
            if (patches_done - done_before != 8) begin
                $display("tb_patch_fetch: %0d of 8 patches after the abort or reset", patches_done - done_before);
                errors = errors + 1;
            end
            for (f2 = 1; f2 < 4; f2 = f2 + 1)
                if (hand_engine[(hands_before + f2) % 64] != (hand_engine[(hands_before + f2 - 1) % 64] + 1) % 4) begin
                    $display("tb_patch_fetch: grant %0d went to engine %0d after engine %0d", f2,
                             hand_engine[(hands_before + f2) % 64], hand_engine[(hands_before + f2 - 1) % 64]);
                    errors = errors + 1;
                end
        end
    endtask

    // One pattern of requests from the idle unit, with an abort from cycle
    // first (for length cycles) and at second, or a reset in cycle reset_at.
    // Early launches the next round during the drain.
    task directed_trial;
        input integer pattern, first, length, second, reset_at, early;
        begin
            directed = 1;
            latency_mode = 2;
            directed_reset;
            @(posedge clk) #1;
            trial_edge = 0;
            for (t2 = 0; t2 < 4; t2 = t2 + 1) begin
                launch_edge[t2]  = -1;
                launch_count[t2] = 0;
                follow_edge[t2]  = -1;
                follow_count[t2] = 0;
                want[t2]         = 0;
                queued[t2]       = 0;
            end
            case (pattern)
                0: begin launch_edge[1] = 2; launch_count[1] = 1; end
                1: begin launch_edge[0] = 2; launch_count[0] = 1; launch_edge[2] = 2; launch_count[2] = 1; end
                2: begin launch_edge[3] = 2; launch_count[3] = 2; launch_edge[0] = 3; launch_count[0] = 1; end
                default:
                    for (t2 = 0; t2 < 4; t2 = t2 + 1) begin
                        launch_edge[t2]  = 2;
                        launch_count[t2] = 2;
                    end
            endcase
            abort_first  = first;
            abort_length = length;
            abort_second = second;
            descriptor_count = 0;
            rises = 0;
            hands = 0;
            first_row = -1;
            idle_low = 0;
            last_event = 3 + (second > first + length ? second : first + length);
            if (last_event < 6)
                last_event = 6;
            if (early)
                for (t2 = 0; t2 < 4; t2 = t2 + 1) begin
                    follow_edge[t2]  = first + 3;
                    follow_count[t2] = 2;
                end

            if (reset_at >= 0) begin
                while (trial_edge != reset_at + 1)
                    @(posedge clk) #1;
                directed_reset;
                done_before = patches_done;
                for (t2 = 0; t2 < 4; t2 = t2 + 1) begin
                    follow_edge[t2]  = trial_edge;
                    follow_count[t2] = 2;
                end
                last_event = trial_edge + 3;
                @(posedge clk) #1;
                if (idle !== 1'b1) begin
                    $display("tb_patch_fetch: not idle in the first cycle after a reset in cycle %0d", reset_at);
                    errors = errors + 1;
                end
                directed_wait;
                if (patches_done - done_before != 8) begin
                    $display("tb_patch_fetch: %0d of 8 patches after a reset in cycle %0d", patches_done - done_before, reset_at);
                    errors = errors + 1;
                end
            end else begin
                directed_wait;
                pattern_rises = rises;
                pattern_hands = hands;
                if (!early)
                    directed_follow;
            end
            abort_first  = -100;
            abort_second = -100;
        end
    endtask

    // Probe a pattern without an abort, then abort around each of its
    // request and grant cycles in turn.
    task directed_sweep;
        input integer pattern, length, early;
        begin
            done_before = patches_done;
            directed_trial(pattern, -100, 1, -100, -1, 0);
            probe_rises = pattern_rises;
            probe_hands = pattern_hands;
            probe_row   = first_row;
            for (c2 = 0; c2 < 16; c2 = c2 + 1) begin
                probe_rise[c2] = rise_cycle[c2];
                probe_hand[c2] = hand_cycle[c2];
            end
            for (c2 = 0; c2 < 4096; c2 = c2 + 1)
                sweep_flag[c2] = 0;
            for (c2 = 0; c2 < probe_rises; c2 = c2 + 1)
                for (g2 = -1; g2 <= 2; g2 = g2 + 1)
                    sweep_flag[probe_rise[c2] + g2] = 1;
            for (c2 = 0; c2 < probe_hands; c2 = c2 + 1)
                for (g2 = -2; g2 <= 2; g2 = g2 + 1)
                    sweep_flag[probe_hand[c2] + g2] = 1;
            $write("tb_patch_fetch: pattern %0d, requests in cycles", pattern);
            for (c2 = 0; c2 < probe_rises; c2 = c2 + 1)
                $write(" %0d", probe_rise[c2]);
            $write(", handshakes in cycles");
            for (c2 = 0; c2 < probe_hands; c2 = c2 + 1)
                $write(" %0d", probe_hand[c2]);
            $display("");
            trials = 0;
            for (c2 = 0; c2 < 4096; c2 = c2 + 1)
                if (sweep_flag[c2]) begin
                    directed_trial(pattern, c2, length, -100, -1, early);
                    trials = trials + 1;
                end
            if (early)
                $display("tb_patch_fetch: pattern %0d, %0d aborts of %0d cycles with the next round launched in the drain, %0d errors so far",
                         pattern, trials, length, errors);
            else
                $display("tb_patch_fetch: pattern %0d, %0d aborts of %0d cycles, %0d errors so far",
                         pattern, trials, length, errors);
        end
    endtask

    initial begin
        for (e = 0; e < 4; e = e + 1) begin
            engine_state[e] = 0;
            engine_wait[e] = 0;
        end
        $display("tb_patch_fetch: seed %0d", SEED);
        repeat (5) @(posedge clk);
        #1 rst_n = 1;

        // check idle in the first cycle out of reset
        @(posedge clk) #1;
        if (idle !== 1'b1) begin
            $display("tb_patch_fetch: not idle after reset");
            errors = errors + 1;
        end

        for (round = 0; round < 6; round = round + 1) begin
            case (round)
                0: begin set_width = 1280; set_height = 800; latency_mode = 0; end
                1: begin set_width = 64;   set_height = 64;  latency_mode = 1; end
                2: begin set_width = 1280; set_height = 800; latency_mode = 1; end
                3: begin set_width = 320;  set_height = 200; latency_mode = 1; end
                4: begin set_width = 4 * (16 + ($random(seed) & 32'h7fffffff) % 305);
                         set_height = 4 * (16 + ($random(seed) & 32'h7fffffff) % 185); latency_mode = 1; end
                default: begin set_width = 1280; set_height = 800; latency_mode = 0; end
            endcase
            $display("tb_patch_fetch: %0dx%0d, %s responses, %0d patches",
                     set_width, set_height, latency_mode ? "random" : "steady", PATCHES);
            start_cycle = cycle;
            start_pixels = pixels;
            run_patches(PATCHES);
            if (latency_mode == 0)
                $display("tb_patch_fetch: %0d pixels in %0d cycles, %0d.%02d pixels a cycle",
                         pixels - start_pixels, cycle - start_cycle,
                         (pixels - start_pixels) / (cycle - start_cycle),
                         ((pixels - start_pixels) * 100 / (cycle - start_cycle)) % 100);
            if (latency_mode == 0 && (pixels - start_pixels) * 10 < (cycle - start_cycle) * 18) begin
                $display("tb_patch_fetch: below 1.8 pixels a cycle");
                errors = errors + 1;
            end

            // abort in mid-flight
            $display("tb_patch_fetch: abort in mid-flight");
            patches_started = 0;
            engines_run = 1;
            abort_cycle = 50 + (($random(seed) & 32'h7fffffff) % 400);
            repeat (abort_cycle) @(posedge clk);
            #1;
            if (idle) begin
                $display("tb_patch_fetch: idle with patches in flight");
                errors = errors + 1;
            end
            engines_run = 0;
            abort_round = 1;
            @(posedge clk) #1;
            aborted = 1;
            repeat (($random(seed) & 3)) @(posedge clk);
            #1 abort_round = 0;
            for (e = 0; e < 4; e = e + 1) begin
                fq_valid[e] = 0;
                engine_state[e] = 0;
            end
            timeout = 0;
            while (!idle && timeout < 10000) begin
                @(posedge clk) #1;
                timeout = timeout + 1;
            end
            if (!idle || request_count != 0 || response_count != 0 || rq_valid) begin
                $display("tb_patch_fetch: abort left %0d requests and %0d words, idle %b",
                         request_count, response_count, idle);
                errors = errors + 1;
            end
            aborted = 0;
        end

        // abort and reset around every request and grant
        set_width  = 320;
        set_height = 200;
        $display("tb_patch_fetch: directed aborts, 320x200, steady responses");
        directed_sweep(0, 1, 0);
        directed_sweep(1, 1, 0);
        directed_sweep(2, 1, 0);
        directed_sweep(3, 1, 0);
        directed_sweep(1, 2, 0);
        directed_sweep(1, 1, 1);

        // a second abort while the first drains its rows
        if (probe_row < 0) begin
            $display("tb_patch_fetch: no row request in the probe");
            errors = errors + 1;
        end
        trials = 0;
        for (g2 = 1; g2 <= 32; g2 = g2 + (g2 < 4 ? 1 : 4)) begin
            directed_trial(1, probe_row + 2, 1, probe_row + 2 + g2, -1, 0);
            trials = trials + 1;
        end
        $display("tb_patch_fetch: %0d second aborts 1 to 32 cycles after an abort with rows in flight, %0d errors so far",
                 trials, errors);

        // reset in the cycles around both grants of two engines
        trials = 0;
        for (c2 = 0; c2 < 2; c2 = c2 + 1)
            for (g2 = -1; g2 <= 1; g2 = g2 + 1) begin
                directed_trial(1, -100, 1, -100, probe_hand[c2] + g2, 0);
                trials = trials + 1;
            end
        $display("tb_patch_fetch: %0d resets around the grants, %0d errors so far", trials, errors);
        directed = 0;

        $display("tb_patch_fetch: %0d requests, %0d words, %0d pixels written", requests, words_served, pixels);
        if (errors == 0)
            $display("PASS tb_patch_fetch");
        else
            $display("FAIL tb_patch_fetch: %0d errors", errors);
        $finish;
    end

endmodule
