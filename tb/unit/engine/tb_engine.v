// Engine and solver unit testbench

`timescale 1ns / 1ps

module tb_engine;

    parameter MAXT    = 1024;
    parameter ENGINES = 4;
    parameter SEED    = 1;
    parameter ABORTS  = 1;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4 clk = ~clk;

    // ------------------------------------------------------------------
    // vectors

    integer ntracks;
    integer t_level [0:MAXT-1];
    integer t_wl [0:MAXT-1];
    integer t_hl [0:MAXT-1];
    integer t_px [0:MAXT-1];
    integer t_py [0:MAXT-1];
    integer t_vx [0:MAXT-1];
    integer t_vy [0:MAXT-1];
    integer t_k [0:MAXT-1];
    integer t_eig [0:MAXT-1];
    integer t_iter [0:MAXT-1];
    integer t_eps [0:MAXT-1];
    reg [11:0] t_prev [0:MAXT*324-1];
    reg [11:0] t_next [0:MAXT*576-1];

    reg signed [63:0] e_pass [0:MAXT*90-1];
    integer e_npass [0:MAXT-1];
    integer e_status [0:MAXT-1];
    integer e_vx [0:MAXT-1];
    integer e_vy [0:MAXT-1];
    integer e_passes [0:MAXT-1];
    integer e_iter [0:MAXT-1];
    integer e_code [0:MAXT-1];

    integer seen_pass [0:MAXT-1];
    integer usable [0:MAXT-1];
    integer bad_vectors;
    integer final_outside;
    integer finished [0:MAXT-1];

    integer fd, r, n, m, value;
    reg [63:0] big;
    reg [15:0] tag;
    reg [8*256-1:0] dir_name;

    task load_vectors;
        begin
            if (!$value$plusargs("vectors=%s", dir_name)) begin
                $display("FAIL: no +vectors=DIR given");
                $finish;
            end
            fd = $fopen({dir_name, "/engine_in.txt"}, "r");
            if (fd == 0) begin
                $display("FAIL: cannot open %0s/engine_in.txt", dir_name);
                $finish;
            end
            ntracks = 0;
            r = $fscanf(fd, "%d", value);
            while (r == 1) begin
                if (ntracks >= MAXT) begin
                    $display("FAIL: more than %0d tracks", MAXT);
                    $finish;
                end
                t_level[ntracks] = value;
                r = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", t_wl[ntracks], t_hl[ntracks],
                            t_px[ntracks], t_py[ntracks], t_vx[ntracks], t_vy[ntracks],
                            t_k[ntracks], t_eig[ntracks], t_iter[ntracks], t_eps[ntracks]);
                if (r != 10) begin
                    $display("FAIL: track %0d header unreadable", ntracks);
                    $finish;
                end
                for (n = 0; n < 324; n = n + 1) begin
                    r = $fscanf(fd, "%d", value);
                    if (r != 1) begin
                        $display("FAIL: track %0d previous patch short", ntracks);
                        $finish;
                    end
                    t_prev[ntracks*324 + n] = value;
                end
                for (n = 0; n < 576; n = n + 1) begin
                    r = $fscanf(fd, "%d", value);
                    if (r != 1) begin
                        $display("FAIL: track %0d next patch short", ntracks);
                        $finish;
                    end
                    t_next[ntracks*576 + n] = value;
                end
                ntracks = ntracks + 1;
                r = $fscanf(fd, "%d", value);
            end
            $fclose(fd);

            fd = $fopen({dir_name, "/engine_out.txt"}, "r");
            if (fd == 0) begin
                $display("FAIL: cannot open %0s/engine_out.txt", dir_name);
                $finish;
            end
            n = 0;
            for (m = 0; m < MAXT; m = m + 1)
                e_npass[m] = 0;
            r = $fscanf(fd, "%s", tag);
            while (r == 1) begin
                if (n >= ntracks) begin
                    $display("FAIL: engine_out.txt has more tracks than engine_in.txt");
                    $finish;
                end
                if (tag == "P") begin
                    r = $fscanf(fd, "%d", value);
                    if (r != 1 || value != e_npass[n] || value > 9) begin
                        $display("FAIL: track %0d pass line out of order", n);
                        $finish;
                    end
                    for (m = 0; m < 9; m = m + 1) begin
                        r = $fscanf(fd, "%d", big);
                        if (r != 1) begin
                            $display("FAIL: track %0d pass %0d unreadable", n, value);
                            $finish;
                        end
                        e_pass[(n*10 + value)*9 + m] = big;
                    end
                    e_npass[n] = e_npass[n] + 1;
                end else if (tag == "R") begin
                    r = $fscanf(fd, "%d %d %d %d %d %d", e_status[n], e_vx[n], e_vy[n], e_passes[n],
                                e_iter[n], e_code[n]);
                    if (r != 6) begin
                        $display("FAIL: track %0d result unreadable", n);
                        $finish;
                    end
                    n = n + 1;
                end else begin
                    $display("FAIL: unknown line tag in engine_out.txt");
                    $finish;
                end
                r = $fscanf(fd, "%s", tag);
            end
            $fclose(fd);
            if (n != ntracks) begin
                $display("FAIL: %0d results for %0d tracks", n, ntracks);
                $finish;
            end
            // tracks the task port cannot carry are reported and left out
            bad_vectors = 0;
            for (n = 0; n < ntracks; n = n + 1) begin
                usable[n] = t_level[n] >= 0 && t_level[n] <= 2 && t_px[n] >= 0 && t_py[n] >= 0
                         && (t_px[n] << t_level[n]) < 65536 && (t_py[n] << t_level[n]) < 32768
                         && t_vx[n] > -65536 && t_vx[n] < 65536 && t_vy[n] > -65536 && t_vy[n] < 65536
                         && e_npass[n] <= 9;
                if (!usable[n]) begin
                    bad_vectors = bad_vectors + 1;
                    $display("FAIL: track %0d: level %0d point (%0d, %0d) start (%0d, %0d) is outside the port ranges",
                             n, t_level[n], t_px[n], t_py[n], t_vx[n], t_vy[n]);
                end
            end
            $display("tb_engine: %0d tracks loaded from %0s, %0d unusable", ntracks, dir_name, bad_vectors);
        end
    endtask

    // ------------------------------------------------------------------
    // settings of the running group

    reg  [10:0] set_width;
    reg  [9:0]  set_height;
    reg  [15:0] set_huber_k;
    reg  [15:0] set_min_eig;
    reg  [3:0]  set_iter_max;
    reg  [3:0]  set_stop_eps;
    reg         abort_random;
    reg         abort_placed;
    wire        abort = abort_random || abort_placed;

    // ------------------------------------------------------------------
    // engines and solver

    reg  [ENGINES-1:0]    task_valid;
    reg  [ENGINES-1:0]    task_dir;
    integer               track_dir [0:MAXT-1];
    wire [ENGINES-1:0]    task_ready, task_ctx;
    reg  [15:0]           task_x [0:ENGINES-1];
    reg  [14:0]           task_y [0:ENGINES-1];
    reg  [1:0]            task_level [0:ENGINES-1];
    reg  signed [16:0]    task_vx [0:ENGINES-1];
    reg  signed [16:0]    task_vy [0:ENGINES-1];
    reg  [8:0]            task_slot [0:ENGINES-1];
    integer               task_track [0:ENGINES-1];

    wire [ENGINES-1:0]    res_valid, res_dir;
    reg  [ENGINES-1:0]    res_ready;
    wire [ENGINES*9-1:0]  res_slot;
    wire [ENGINES*3-1:0]  res_status;
    wire [ENGINES*17-1:0] res_x;
    wire [ENGINES*16-1:0] res_y;
    wire [ENGINES*4-1:0]  res_iter;
    wire [ENGINES*16-1:0] res_code;
    wire [ENGINES-1:0]    idle;

    wire [ENGINES-1:0]    fq_valid, fq_kind, fq_ctx;
    reg  [ENGINES-1:0]    fq_ready;
    wire [ENGINES*2-1:0]  fq_buffer, fq_level;
    wire [ENGINES*12-1:0] fq_x;
    wire [ENGINES*11-1:0] fq_y;

    reg  [ENGINES-1:0]    pw_valid, pw_done;
    reg                   pw_ctx, pw_kind;
    reg  [9:0]            pw_addr;
    reg  [35:0]           pw_data;

    wire [ENGINES-1:0]    sv_valid, sv_ready, sv_ctx, sv_prologue;
    wire [ENGINES*41-1:0] sv_gxx, sv_gxy, sv_gyy, sv_bx, sv_by;
    wire [ENGINES-1:0]    sr_valid;
    wire                  sr_ctx;
    wire [1:0]            sr_status;
    wire [11:0]           sr_dx, sr_dy;

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engines
            engine_core dut (
                .clk           (clk),
                .rst_n         (rst_n),
                .abort         (abort),
                .idle          (idle[e]),
                .set_width     (set_width),
                .set_height    (set_height),
                .set_huber_k   (set_huber_k),
                .set_iter_max  (set_iter_max),
                .set_stop_eps  (set_stop_eps),
                .task_valid    (task_valid[e]),
                .task_ready    (task_ready[e]),
                .task_ctx      (task_ctx[e]),
                .task_dir      (task_dir[e]),
                .task_slot     (task_slot[e]),
                .task_x        (task_x[e]),
                .task_y        (task_y[e]),
                .task_prev_buf (2'd1),
                .task_next_buf (2'd2),
                .task_level    (task_level[e]),
                .task_last     (task_level[e]),
                .task_vx       (task_vx[e]),
                .task_vy       (task_vy[e]),
                .res_valid     (res_valid[e]),
                .res_ready     (res_ready[e]),
                .res_slot      (res_slot[e*9 +: 9]),
                .res_dir       (res_dir[e]),
                .res_status    (res_status[e*3 +: 3]),
                .res_x         (res_x[e*17 +: 17]),
                .res_y         (res_y[e*16 +: 16]),
                .res_iter      (res_iter[e*4 +: 4]),
                .res_code      (res_code[e*16 +: 16]),
                .fq_valid      (fq_valid[e]),
                .fq_ready      (fq_ready[e]),
                .fq_kind       (fq_kind[e]),
                .fq_ctx        (fq_ctx[e]),
                .fq_buffer     (fq_buffer[e*2 +: 2]),
                .fq_level      (fq_level[e*2 +: 2]),
                .fq_x          (fq_x[e*12 +: 12]),
                .fq_y          (fq_y[e*11 +: 11]),
                .pw_valid      (pw_valid[e]),
                .pw_ctx        (pw_ctx),
                .pw_kind       (pw_kind),
                .pw_addr       (pw_addr),
                .pw_data       (pw_data),
                .pw_done       (pw_done[e]),
                .sv_valid      (sv_valid[e]),
                .sv_ready      (sv_ready[e]),
                .sv_ctx        (sv_ctx[e]),
                .sv_prologue   (sv_prologue[e]),
                .sv_gxx        (sv_gxx[e*41 +: 41]),
                .sv_gxy        (sv_gxy[e*41 +: 41]),
                .sv_gyy        (sv_gyy[e*41 +: 41]),
                .sv_bx         (sv_bx[e*41 +: 41]),
                .sv_by         (sv_by[e*41 +: 41]),
                .sr_valid      (sr_valid[e]),
                .sr_ctx        (sr_ctx),
                .sr_status     (sr_status),
                .sr_dx         (sr_dx),
                .sr_dy         (sr_dy)
            );
        end
    endgenerate

    // The residual sum has no port, so it is taken beside the five sums inside each engine.
    wire [ENGINES*40-1:0] sv_residual;

    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : residual_taps
            assign sv_residual[e*40 +: 40] = engines[e].dut.sv_residual;
        end
    endgenerate

    // Cycles in which an abort can be placed, read from each engine's own
    // signals: the four clear flops of the sums, the cycle in which a result
    // would load, and a loaded result that waits for the point table.
    reg  [8*12-1:0]    event_name;
    wire [ENGINES-1:0] event_now;

    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : event_taps
            wire zero_lo   = engines[e].dut.datapath.zero_lo;
            wire zero_hi   = engines[e].dut.datapath.zero_hi;
            wire zero_lo_e = engines[e].dut.datapath.zero_lo_e;
            wire zero_hi_e = engines[e].dut.datapath.zero_hi_e;
            wire load      = engines[e].dut.done != 2'b00 && !res_valid[e];
            wire held      = res_valid[e] && !res_ready[e];

            assign event_now[e] = event_name == "zero_lo"   ? zero_lo   :
                                  event_name == "zero_hi"   ? zero_hi   :
                                  event_name == "zero_lo_e" ? zero_lo_e :
                                  event_name == "zero_hi_e" ? zero_hi_e :
                                  event_name == "load"      ? load      :
                                  event_name == "held"      ? held      : 1'b0;
        end
    endgenerate

    solver #(.ENGINES(ENGINES)) solver (
        .clk         (clk),
        .rst_n       (rst_n),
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

    // ------------------------------------------------------------------
    // bookkeeping: which track each engine context holds

    integer ctx_track [0:2*ENGINES-1];
    integer slot_track [0:511];
    integer track_engine [0:MAXT-1];
    integer errors;
    integer checked_passes;
    integer checked_results;
    integer cycle;
    integer rand_state;

    function integer urand;
        input integer range;
        begin
            rand_state = rand_state * 1103515245 + 12345;
            urand = ((rand_state >>> 8) & 32'h00ff_ffff) % range;
        end
    endfunction

    task fail;
        input [8*64-1:0] what;
        input integer track;
        begin
            errors = errors + 1;
            $display("FAIL: track %0d: %0s", track, what);
            if (errors > 10)
                $finish;
        end
    endtask

    // ------------------------------------------------------------------
    // fake fetch unit: random acceptance and delays, rows in random order

    localparam QMAX = 32;
    integer q_engine [0:QMAX-1];
    integer q_ctx [0:QMAX-1];
    integer q_kind [0:QMAX-1];
    integer q_track [0:QMAX-1];
    integer q_count;

    integer f_state, f_wait, f_row, f_col, f_size, f_track, f_engine, f_base;
    integer f_order [0:23];
    integer f_tmp, f_swap, k;

    reg signed [31:0] exp_x, exp_y;

    always @(posedge clk) begin
        pw_valid <= {ENGINES{1'b0}};
        pw_done  <= {ENGINES{1'b0}};
        fq_ready <= {ENGINES{1'b0}};
        if (!rst_n || abort) begin
            q_count = 0;
            f_state = 0;
        end else begin
            // accept requests
            for (k = 0; k < ENGINES; k = k + 1)
                if (fq_valid[k] && fq_ready[k]) begin
                    f_tmp = ctx_track[2*k + fq_ctx[k]];
                    if (f_tmp < 0)
                        fail("request from an empty context", -1);
                    else begin
                        if (fq_level[k*2 +: 2] != t_level[f_tmp])
                            fail("request level", f_tmp);
                        if (fq_buffer[k*2 +: 2] != (fq_kind[k] ? 2'd2 : 2'd1))
                            fail("request buffer", f_tmp);
                        exp_x = fq_kind[k] ? ((t_px[f_tmp] + t_vx[f_tmp]) >>> 5) - 11 : (t_px[f_tmp] >>> 5) - 8;
                        exp_y = fq_kind[k] ? ((t_py[f_tmp] + t_vy[f_tmp]) >>> 5) - 11 : (t_py[f_tmp] >>> 5) - 8;
                        if ($signed(fq_x[k*12 +: 12]) != exp_x || $signed(fq_y[k*11 +: 11]) != exp_y)
                            fail("request position", f_tmp);
                    end
                    q_engine[q_count] = k;
                    q_ctx[q_count]    = fq_ctx[k];
                    q_kind[q_count]   = fq_kind[k];
                    q_track[q_count]  = f_tmp;
                    q_count           = q_count + 1;
                end
            for (k = 0; k < ENGINES; k = k + 1)
                if (q_count < QMAX - ENGINES && urand(3) == 0)
                    fq_ready[k] <= 1'b1;

            // serve the oldest request
            case (f_state)
                0:
                    if (q_count > 0) begin
                        f_engine = q_engine[0];
                        f_track  = q_track[0];
                        f_size   = q_kind[0] ? 24 : 18;
                        pw_ctx   <= q_ctx[0];
                        pw_kind  <= q_kind[0];
                        f_wait   = (urand(4) == 0) ? urand(400) : urand(20);
                        for (k = 0; k < f_size; k = k + 1)
                            f_order[k] = k;
                        for (k = f_size - 1; k > 0; k = k - 1) begin
                            f_swap = urand(k + 1);
                            f_tmp = f_order[k];
                            f_order[k] = f_order[f_swap];
                            f_order[f_swap] = f_tmp;
                        end
                        f_row = 0;
                        f_col = 0;
                        f_state = 1;
                    end
                1:
                    if (f_wait > 0)
                        f_wait = f_wait - 1;
                    else if (urand(5) != 0) begin
                        f_tmp = f_order[f_row];
                        f_base = f_tmp * f_size + f_col;
                        pw_valid[f_engine] <= 1'b1;
                        pw_addr <= f_base;
                        if (f_size == 24)
                            pw_data <= {t_next[f_track*576 + f_base + 2], t_next[f_track*576 + f_base + 1],
                                        t_next[f_track*576 + f_base]};
                        else
                            pw_data <= {t_prev[f_track*324 + f_base + 2], t_prev[f_track*324 + f_base + 1],
                                        t_prev[f_track*324 + f_base]};
                        f_col = f_col + 3;
                        if (f_col == f_size) begin
                            f_col = 0;
                            f_row = f_row + 1;
                            if (f_row == f_size)
                                f_state = 2;
                        end
                    end
                2: begin
                    pw_done[f_engine] <= 1'b1;
                    for (k = 0; k < QMAX - 1; k = k + 1) begin
                        q_engine[k] = q_engine[k+1];
                        q_ctx[k]    = q_ctx[k+1];
                        q_kind[k]   = q_kind[k+1];
                        q_track[k]  = q_track[k+1];
                    end
                    q_count = q_count - 1;
                    f_state = 0;
                end
                default: f_state = 0;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // pass and result checks

    integer sv_track [0:2*ENGINES-1];
    integer base, p, track, ex_status;
    reg signed [63:0] got;

    // no unknown control output after reset, and no transfer taken during it
    always @(posedge clk)
        if (!rst_n) begin
            if (task_ready !== {ENGINES{1'b0}} || sv_ready !== {ENGINES{1'b0}})
                fail("ready during reset", -1);
        end else if (^{task_ready, task_ctx, res_valid, fq_valid, sv_valid, sv_ready, sr_valid, idle} === 1'bx)
            fail("unknown control output", -1);

    always @(posedge clk)
        if (rst_n) begin
            cycle = cycle + 1;
            for (k = 0; k < ENGINES; k = k + 1) begin
                // five sums as the solver takes them
                if (sv_valid[k] && sv_ready[k]) begin
                    track = ctx_track[2*k + sv_ctx[k]];
                    if (track < 0)
                        fail("sums from an empty context", -1);
                    else begin
                        p = seen_pass[track];
                        if (p >= e_npass[track])
                            fail("more passes than expected", track);
                        else begin
                            base = (track*10 + p)*9;
                            if (sv_prologue[k] != (p == 0))
                                fail("pass kind", track);
                            if ($signed(sv_gxx[k*41 +: 41]) !== e_pass[base] ||
                                $signed(sv_gxy[k*41 +: 41]) !== e_pass[base+1] ||
                                $signed(sv_gyy[k*41 +: 41]) !== e_pass[base+2] ||
                                $signed(sv_bx[k*41 +: 41]) !== e_pass[base+3] ||
                                $signed(sv_by[k*41 +: 41]) !== e_pass[base+4]) begin
                                $display("  pass %0d got %0d %0d %0d %0d %0d", p,
                                         $signed(sv_gxx[k*41 +: 41]), $signed(sv_gxy[k*41 +: 41]),
                                         $signed(sv_gyy[k*41 +: 41]), $signed(sv_bx[k*41 +: 41]),
                                         $signed(sv_by[k*41 +: 41]));
                                $display("  pass %0d exp %0d %0d %0d %0d %0d", p, e_pass[base],
                                         e_pass[base+1], e_pass[base+2], e_pass[base+3], e_pass[base+4]);
                                fail("sums", track);
                            end
                            if (p > 0 && sv_residual[k*40 +: 40] !== e_pass[base+8]) begin
                                $display("  pass %0d residual got %0d exp %0d", p, sv_residual[k*40 +: 40],
                                         e_pass[base+8]);
                                fail("residual sum", track);
                            end
                        end
                    end
                    sv_track[2*k + sv_ctx[k]] = track;
                end

                // solver answer for that pass
                if (sr_valid[k]) begin
                    track = sv_track[2*k + sr_ctx];
                    if (track >= 0 && !finished[track]) begin
                        p = seen_pass[track];
                        base = (track*10 + p)*9;
                        ex_status = e_pass[base+5];
                        if ((ex_status == 2 && sr_status !== 2'd1) || (ex_status == 5 && sr_status !== 2'd2) ||
                            ((ex_status == 0 || ex_status == 4) && sr_status !== 2'd0))
                            fail("solver status", track);
                        if ($signed(sr_dx) !== e_pass[base+6] || $signed(sr_dy) !== e_pass[base+7]) begin
                            $display("  pass %0d got %0d %0d exp %0d %0d", p, $signed(sr_dx), $signed(sr_dy),
                                     e_pass[base+6], e_pass[base+7]);
                            fail("update", track);
                        end
                        seen_pass[track] = p + 1;
                        checked_passes = checked_passes + 1;
                    end
                end

                // final result
                if (res_valid[k] && res_ready[k]) begin
                    track = slot_track[res_slot[k*9 +: 9]];
                    if (track < 0 || track_engine[track] != k) begin
                        $display("  engine %0d returned slot %0d", k, res_slot[k*9 +: 9]);
                        fail("result slot", track);
                    end
                    else begin
                        ex_status = e_status[track];
                        if (track_dir[track] == 0 && ex_status == 0
                            && (t_px[track] + e_vx[track] < 0 || t_px[track] + e_vx[track] >= 32 * t_wl[track]
                                || t_py[track] + e_vy[track] < 0 || t_py[track] + e_vy[track] >= 32 * t_hl[track])) begin
                            ex_status = 3;
                            final_outside = final_outside + 1;
                        end
                        if (res_dir[k] !== track_dir[track])
                            fail("result direction", track);
                        if (res_status[k*3 +: 3] !== ex_status) begin
                            $display("  status got %0d exp %0d", res_status[k*3 +: 3], ex_status);
                            fail("result status", track);
                        end
                        // the position of a failed track is never used, and may not fit the port
                        if (e_status[track] == 0 &&
                            ($signed(res_x[k*17 +: 17]) - (t_px[track] << t_level[track]) !== e_vx[track] ||
                             $signed(res_y[k*16 +: 16]) - (t_py[track] << t_level[track]) !== e_vy[track])) begin
                            $display("  v got %0d %0d exp %0d %0d",
                                     $signed(res_x[k*17 +: 17]) - (t_px[track] << t_level[track]),
                                     $signed(res_y[k*16 +: 16]) - (t_py[track] << t_level[track]),
                                     e_vx[track], e_vy[track]);
                            fail("result displacement", track);
                        end
                        if (seen_pass[track] != e_npass[track] || seen_pass[track] != e_passes[track])
                            fail("pass count", track);
                        if (res_iter[k*4 +: 4] !== e_iter[track] || res_code[k*16 +: 16] !== e_code[track]) begin
                            $display("  count and code got %0d %h exp %0d %h", res_iter[k*4 +: 4],
                                     res_code[k*16 +: 16], e_iter[track], e_code[track][15:0]);
                            fail("iteration count or residual code", track);
                        end
                        finished[track] = 1;
                        checked_results = checked_results + 1;
                        slot_track[res_slot[k*9 +: 9]] = -1;
                    end
                end
            end
        end

    // ------------------------------------------------------------------
    // task dispatch, group by group

    integer group_start, group_end, next_track, done_tracks, g;
    integer order [0:MAXT-1];
    integer chosen, slot_free;
    integer placed [0:MAXT-1];
    integer aborted, abort_at;

    // Place the abort in the cycle of the event. The event signals are flops,
    // so they are read at the falling edge and the abort is sampled at the
    // rising edge that ends the cycle.
    reg     abort_armed, abort_fired;
    integer abort_engine, abort_cycle, placed_aborts, idle_after, idle_worst, retaken, engine_took, j;

    always @(negedge clk) begin
        abort_placed = 1'b0;
        if (abort_armed && rst_n && event_now != {ENGINES{1'b0}}) begin
            abort_placed = 1'b1;
            abort_armed  = 1'b0;
            abort_fired  = 1'b1;
            for (j = ENGINES - 1; j >= 0; j = j - 1)
                if (event_now[j])
                    abort_engine = j;
        end
    end

    function same_settings;
        input integer a;
        input integer b;
        begin
            same_settings = (t_wl[a] << t_level[a]) == (t_wl[b] << t_level[b])
                         && (t_hl[a] << t_level[a]) == (t_hl[b] << t_level[b])
                         && t_k[a] == t_k[b] && t_eig[a] == t_eig[b]
                         && t_iter[a] == t_iter[b] && t_eps[a] == t_eps[b];
        end
    endfunction

    always @(posedge clk)
        if (rst_n && !abort)
            for (k = 0; k < ENGINES; k = k + 1) begin
                if (task_valid[k] && task_ready[k]) begin
                    if (placed_aborts > retaken && k == abort_engine && engine_took == 0) begin
                        engine_took = 1;
                        retaken = retaken + 1;
                    end
                    ctx_track[2*k + task_ctx[k]] = task_track[k];
                    slot_track[task_track[k] & 511] = task_track[k];
                    track_engine[task_track[k]] = k;
                    task_valid[k] <= 1'b0;
                end
                res_ready[k] <= urand(4) != 0;
            end

    integer start_cycle;

    initial begin
        rand_state = SEED;
        errors = 0;
        final_outside = 0;
        checked_passes = 0;
        checked_results = 0;
        cycle = 0;
        abort_random = 1'b0;
        abort_placed = 1'b0;
        abort_armed = 1'b0;
        abort_fired = 1'b0;
        placed_aborts = 0;
        idle_worst = 0;
        retaken = 0;
        engine_took = 0;
        if (!$value$plusargs("abort_event=%s", event_name))
            event_name = "";
        task_valid = {ENGINES{1'b0}};
        res_ready = {ENGINES{1'b0}};
        for (k = 0; k < 2*ENGINES; k = k + 1) begin
            ctx_track[k] = -1;
            sv_track[k] = -1;
        end
        for (k = 0; k < 512; k = k + 1)
            slot_track[k] = -1;
        load_vectors;
        for (n = 0; n < ntracks; n = n + 1) begin
            seen_pass[n] = 0;
            finished[n] = 0;
        end
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // run tracks of equal settings together, as one batch would
        m = 0;
        for (n = 0; n < ntracks; n = n + 1) begin
            placed[n] = !usable[n];
            for (g = 0; g < n; g = g + 1)
                if (usable[g] && same_settings(g, n))
                    placed[n] = 1;
            if (!placed[n])
                for (g = n; g < ntracks; g = g + 1)
                    if (usable[g] && same_settings(n, g)) begin
                        order[m] = g;
                        m = m + 1;
                    end
        end

        group_start = 0;
        aborted = 0;
        while (group_start < m) begin
            group_end = group_start + 1;
            while (group_end < m && same_settings(order[group_start], order[group_end]))
                group_end = group_end + 1;
            chosen = order[group_start];
            set_width    = t_wl[chosen] << t_level[chosen];
            set_height   = t_hl[chosen] << t_level[chosen];
            set_huber_k  = t_k[chosen];
            set_min_eig  = t_eig[chosen];
            set_iter_max = t_iter[chosen];
            set_stop_eps = t_eps[chosen];

            // drop the group halfway once, then run it again from the start
            abort_at = (ABORTS != 0 && !aborted && group_end - group_start >= 6) ? group_start + 4 : -1;

            // with an event, abort every group of three or more at one of its events
            if (event_name != "")
                abort_at = (group_end - group_start >= 3) ? group_start + 1 + urand(group_end - group_start - 1) : -1;

            next_track = group_start;
            start_cycle = cycle;
            done_tracks = 0;
            while (done_tracks < group_end - group_start || idle != {ENGINES{1'b1}}) begin
                @(posedge clk);
                done_tracks = 0;
                for (n = group_start; n < group_end; n = n + 1)
                    done_tracks = done_tracks + finished[order[n]];
                if (event_name != "" && abort_at >= 0 && next_track > abort_at && !abort_armed && !abort_fired)
                    abort_armed = 1'b1;
                if (abort_fired || (event_name == "" && abort_at >= 0 && next_track > abort_at && urand(8) == 0)) begin
                    if (!abort_fired) begin
                        abort_random <= 1'b1;
                        @(posedge clk);
                        abort_random <= 1'b0;
                    end else begin
                        abort_cycle = cycle;
                        placed_aborts = placed_aborts + 1;
                        engine_took = 0;
                        $display("tb_engine: abort in a %0s cycle of engine %0d at cycle %0d", event_name,
                                 abort_engine, cycle);
                    end
                    task_valid <= {ENGINES{1'b0}};
                    for (k = 0; k < 2*ENGINES; k = k + 1) begin
                        ctx_track[k] = -1;
                        sv_track[k] = -1;
                    end
                    for (k = 0; k < 512; k = k + 1)
                        slot_track[k] = -1;
                    for (n = group_start; n < group_end; n = n + 1) begin
                        seen_pass[order[n]] = 0;
                        finished[order[n]] = 0;
                    end
                    $display("tb_engine: abort at cycle %0d, group of %0d tracks runs again",
                             cycle, group_end - group_start);
                    abort_at = -1;
                    aborted = 1;
                    @(posedge clk);
                    next_track = group_start;

                    // every engine must be idle again before the group runs again
                    if (abort_fired) begin
                        abort_fired = 1'b0;
                        idle_after = 0;
                        while (idle != {ENGINES{1'b1}} && idle_after < 500) begin
                            @(posedge clk);
                            idle_after = idle_after + 1;
                        end
                        if (idle != {ENGINES{1'b1}})
                            fail("engines not idle 500 cycles after a placed abort", -1);
                        if (idle_after > idle_worst)
                            idle_worst = idle_after;
                    end
                end
                // after a placed abort the aborted engine gets the next task
                for (k = 0; k < ENGINES; k = k + 1)
                    if (!task_valid[k] && next_track < group_end && urand(3) == 0
                        && (retaken == placed_aborts || k == abort_engine)) begin
                        chosen = order[next_track];
                        task_valid[k]  <= 1'b1;
                        task_track[k]  = chosen;
                        task_slot[k]   <= chosen & 511;
                        task_x[k]      <= t_px[chosen] << t_level[chosen];
                        task_y[k]      <= t_py[chosen] << t_level[chosen];
                        task_level[k]  <= t_level[chosen];
                        task_vx[k]     <= t_vx[chosen];
                        task_vy[k]     <= t_vy[chosen];
                        // a forward track on level 0 also checks the final position
                        track_dir[chosen] = (t_level[chosen] == 0) ? urand(2) : 1;
                        task_dir[k]    <= track_dir[chosen];
                        next_track = next_track + 1;
                    end
                if (cycle - start_cycle > 6000 * (group_end - group_start) + 20000) begin
                    $display("FAIL: time-out in tracks %0d to %0d", group_start, group_end - 1);
                    $finish;
                end
            end
            abort_armed = 1'b0;
            for (n = group_start; n < group_end; n = n + 1)
                if (!finished[order[n]])
                    fail("no result", order[n]);
            $display("tb_engine: group of %0d tracks done, %0d of %0d tracks, %0d passes checked, cycle %0d",
                     group_end - group_start, group_end, m, checked_passes, cycle);
            group_start = group_end;
        end

        repeat (50) @(posedge clk);
        done_tracks = 0;
        for (n = 0; n < ntracks; n = n + 1)
            done_tracks = done_tracks + finished[n];
        // an event run that placed no abort, or whose aborted engine took no task again, fails
        if (event_name != "") begin
            $display("tb_engine: %0d aborts in %0s cycles, idle at most %0d cycles after, %0d aborted engines took a task again",
                     placed_aborts, event_name, idle_worst, retaken);
            if (placed_aborts == 0 || retaken != placed_aborts)
                fail("placed aborts not all followed by a task on the aborted engine", -1);
        end
        if (errors == 0 && bad_vectors == 0 && done_tracks == ntracks)
            $display("PASS: %0d tracks, %0d passes, %0d final positions outside, %0d cycles", ntracks,
                     checked_passes, final_outside, cycle);
        else
            $display("FAIL: %0d errors, %0d unusable tracks, %0d of %0d results, %0d final positions outside",
                     errors, bad_vectors, done_tracks, ntracks, final_outside);
        $finish;
    end

endmodule
