// Point table testbench

module point_table_tb;

    localparam ENGINES     = 4;
    localparam MAX_BATCHES = 32;
    localparam QUIET       = 1000;
    localparam LIMIT       = 400000;
    localparam ABORT_LIMIT = 10000;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // batch interface
    reg         batch_start = 1'b0;
    reg  [1:0]  batch_mode = 2'd0;
    reg  [1:0]  batch_prev_buf = 2'd0, batch_next_buf = 2'd0;
    reg         batch_cand_half = 1'b0, batch_rec_half = 1'b0;
    reg         batch_cut = 1'b0, batch_abort = 1'b0;
    reg  [10:0] set_width = 11'd256;
    reg  [9:0]  set_height = 10'd192;
    reg  [7:0]  set_rt_thresh = 8'd32;
    reg  [15:0] batch_index = 16'd0;
    wire        batch_done;
    wire [9:0]  done_count;
    wire [8:0]  done_live;
    wire        done_late;
    wire        busy;

    // engines
    wire [ENGINES-1:0]    task_valid, task_ready, task_dir;
    wire [ENGINES*9-1:0]  task_slot;
    wire [ENGINES*16-1:0] task_x;
    wire [ENGINES*15-1:0] task_y;
    wire [ENGINES*2-1:0]  task_prev_buf, task_next_buf;
    wire [ENGINES-1:0]    res_valid, res_ready, res_dir;
    wire [ENGINES*9-1:0]  res_slot;
    wire [ENGINES*3-1:0]  res_status;
    wire [ENGINES*17-1:0] res_x;
    wire [ENGINES*16-1:0] res_y;
    wire [ENGINES*4-1:0]  res_iter;
    wire [ENGINES*16-1:0] res_code;
    wire [ENGINES:0]      engine_abort;
    wire [ENGINES-1:0]    engine_idle;

    // candidate table with a registered read, as in the channel
    wire        cand_rd_en;
    wire [11:0] cand_rd_addr;
    reg  [10:0] cand_rd_data;
    reg  [10:0] cand_mem  [0:4095];
    reg  [10:0] cand_file [0:MAX_BATCHES*2048-1];

    initial $readmemh("cand.hex", cand_file);

    always @(posedge clk)
        if (cand_rd_en)
            cand_rd_data <= cand_mem[cand_rd_addr];

    wire        rec_we;
    wire [9:0]  rec_addr;
    wire [95:0] rec_data;

    point_table #(.ENGINES(ENGINES)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .batch_start     (batch_start),
        .batch_mode      (batch_mode),
        .batch_frame     (batch_index[11:0]),
        .batch_prev_buf  (batch_prev_buf),
        .batch_next_buf  (batch_next_buf),
        .batch_cand_half (batch_cand_half),
        .batch_rec_half  (batch_rec_half),
        .batch_cut       (batch_cut),
        .batch_abort     (batch_abort),
        .batch_done      (batch_done),
        .done_count      (done_count),
        .done_live       (done_live),
        .done_late       (done_late),
        .busy            (busy),
        .set_width       (set_width),
        .set_height      (set_height),
        .set_rt_thresh   (set_rt_thresh),
        .task_valid      (task_valid),
        .task_ready      (task_ready),
        .task_dir        (task_dir),
        .task_slot       (task_slot),
        .task_x          (task_x),
        .task_y          (task_y),
        .task_prev_buf   (task_prev_buf),
        .task_next_buf   (task_next_buf),
        .res_valid       (res_valid),
        .res_ready       (res_ready),
        .res_slot        (res_slot),
        .res_dir         (res_dir),
        .res_status      (res_status),
        .res_x           (res_x),
        .res_y           (res_y),
        .res_iter        (res_iter),
        .res_code        (res_code),
        .engine_abort    (engine_abort),
        .engines_idle    (&engine_idle),
        .cand_rd_en      (cand_rd_en),
        .cand_rd_addr    (cand_rd_addr),
        .cand_rd_data    (cand_rd_data),
        .rec_we          (rec_we),
        .rec_addr        (rec_addr),
        .rec_data        (rec_data)
    );

    // random stalls, one xorshift generator per engine
    reg [31:0] noise [0:ENGINES-1];
    integer    tb_seed = 1;
    integer    n;

    always @(posedge clk)
        for (n = 0; n < ENGINES; n = n + 1)
            noise[n] <= xorshift(noise[n]);

    function [31:0] xorshift;
        input [31:0] value;
        reg   [31:0] v;
        begin
            v = value ^ (value << 13);
            v = v ^ (v >> 17);
            xorshift = v ^ (v << 5);
        end
    endfunction

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engines
            engine_stub #(.ID(e), .SCRIPT_WORDS(MAX_BATCHES*768)) stub (
                .clk         (clk),
                .rst_n       (rst_n),
                .abort       (engine_abort[e]),
                .batch_index (batch_index),
                .width       (set_width),
                .height      (set_height),
                .noise       (noise[e]),
                .task_valid  (task_valid[e]),
                .task_ready  (task_ready[e]),
                .task_dir    (task_dir[e]),
                .task_slot   (task_slot[e*9 +: 9]),
                .task_x      (task_x[e*16 +: 16]),
                .task_y      (task_y[e*15 +: 15]),
                .res_valid   (res_valid[e]),
                .res_ready   (res_ready[e]),
                .res_slot    (res_slot[e*9 +: 9]),
                .res_dir     (res_dir[e]),
                .res_status  (res_status[e*3 +: 3]),
                .res_x       (res_x[e*17 +: 17]),
                .res_y       (res_y[e*16 +: 16]),
                .res_iter    (res_iter[e*4 +: 4]),
                .res_code    (res_code[e*16 +: 16]),
                .idle        (engine_idle[e])
            );
        end
    endgenerate

    // event log
    integer log_file;
    integer errors = 0;
    integer last_handshake = 0;
    reg     in_batch = 1'b0;
    integer m;

    always @(posedge clk)
        if (rst_n) begin
            for (m = 0; m < ENGINES; m = m + 1) begin
                if (task_valid[m] && task_ready[m]) begin
                    $fwrite(log_file, "T %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, m,
                            task_dir[m], task_slot[m*9 +: 9], task_x[m*16 +: 16],
                            task_y[m*15 +: 15], task_prev_buf[m*2 +: 2], task_next_buf[m*2 +: 2]);
                    last_handshake <= cycle;
                end
                if (res_valid[m] && res_ready[m]) begin
                    $fwrite(log_file, "R %0d %0d %0d %0d %0d %0d %0d\n", cycle, m,
                            res_dir[m], res_slot[m*9 +: 9], res_status[m*3 +: 3],
                            $signed(res_x[m*17 +: 17]), $signed(res_y[m*16 +: 16]));
                    last_handshake <= cycle;
                end
            end
            if (engine_abort[0])
                $fwrite(log_file, "A %0d\n", cycle);
            if (rec_we)
                $fwrite(log_file, "W %0d %0d %024h\n", cycle, rec_addr, rec_data);
            if (batch_done)
                $fwrite(log_file, "D %0d %0d %0d %0d\n", cycle, done_count, done_live, done_late);

            // protocol checks
            if (engine_abort != {(ENGINES+1){engine_abort[0]}})
                fail("abort copies differ");
            if ((^{task_valid, res_ready, rec_we, busy, batch_done, engine_abort, cand_rd_en}) === 1'bx)
                fail("unknown value on a control output");
            if (|task_valid && !busy)
                fail("task offered while not busy");
            if (in_batch && !busy && !batch_done)
                fail("busy fell before batch_done");
        end

    task fail;
        input [8*48-1:0] message;
        begin
            $fwrite(log_file, "E %0d %0s\n", cycle, message);
            $display("error at cycle %0d: %0s", cycle, message);
            errors = errors + 1;
        end
    endtask

    // batch sequence
    integer batch_file, fields, batch_count, k, i;
    integer mode, cand_half, rec_half, prev_buf, next_buf, width, height, rt;
    integer cut_at, abort_at, reset_at, start_cycle;
    reg     cut_sent, release_pending, running;

    // Stimulus changes one time unit after the clock edge, because Verilator
    // lets an initial block's writes at the edge reach other processes early.
    task step;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // wait for busy to fall, and end the run if it never does
    task wait_idle;
        input integer limit;
        integer since;
        begin
            since = cycle;
            while (busy && cycle - since < limit) step;
            if (busy) begin
                fail("busy stuck");
                finish_run;
            end
        end
    endtask

    task finish_run;
        begin
            $fwrite(log_file, "END %0d\n", errors);
            $fclose(log_file);
            $display("point_table_tb: %0d batches, %0d cycles, %0d errors", batch_count, cycle, errors);
            $finish;
        end
    endtask

    task pulse_reset;
        begin
            rst_n <= 1'b0;
            $fwrite(log_file, "Z %0d\n", cycle);
            repeat (3) step;
            release_pending = 1'b1;
        end
    endtask

    task release_reset;
        if (release_pending) begin
            rst_n <= 1'b1;
            release_pending = 1'b0;
        end
    endtask

    initial begin
        log_file = $fopen("table.log", "w");
        batch_file = $fopen("batches.txt", "r");
        if (batch_file == 0) begin
            $display("error: batches.txt missing");
            $finish;
        end
        fields = $fscanf(batch_file, "%d %d\n", batch_count, tb_seed);
        if (fields != 2 || batch_count > MAX_BATCHES) begin
            $display("error: bad batches.txt header");
            $finish;
        end
        for (n = 0; n < ENGINES; n = n + 1)
            noise[n] = 32'h9E37_79B9 * (tb_seed + n + 1);

        release_pending = 1'b1;
        repeat (4) step;

        for (k = 0; k < batch_count; k = k + 1) begin
            fields = $fscanf(batch_file, "%d %d %d %d %d %d %d %d %d %d %d\n",
                             mode, cand_half, rec_half, prev_buf, next_buf,
                             width, height, rt, cut_at, abort_at, reset_at);
            if (fields != 11) begin
                $display("error: unparsed batch line %0d", k);
                $fwrite(log_file, "E %0d unparsed batch line\n", cycle);
                k = batch_count;
            end else if (mode == 4) begin
                // system reset between batches
                release_reset;
                step;
                wait_idle(LIMIT);
                $fwrite(log_file, "B %0d %0d %0d\n", cycle, k, mode);
                pulse_reset;
            end else if (mode == 3) begin
                // clock loss while no batch runs
                release_reset;
                step;
                wait_idle(LIMIT);
                $fwrite(log_file, "B %0d %0d %0d\n", cycle, k, mode);
                batch_abort <= 1'b1;
                $fwrite(log_file, "X %0d\n", cycle);
                step;
                batch_abort <= 1'b0;
                step;
                wait_idle(ABORT_LIMIT);
                $fwrite(log_file, "I %0d\n", cycle);
            end else begin
                if (!release_pending)
                    wait_idle(LIMIT);

                for (i = 0; i < 2048; i = i + 1)
                    cand_mem[cand_half * 2048 + i] = cand_file[k * 2048 + i];

                // start, in the first cycle after a reset release if one is due
                release_reset;
                batch_index     <= k;
                set_width       <= width;
                set_height      <= height;
                set_rt_thresh   <= rt;
                batch_start     <= 1'b1;
                batch_mode      <= mode;
                batch_cand_half <= cand_half;
                batch_rec_half  <= rec_half;
                batch_prev_buf  <= prev_buf;
                batch_next_buf  <= next_buf;
                $fwrite(log_file, "B %0d %0d %0d\n", cycle, k, mode);
                step;
                batch_start <= 1'b0;
                in_batch    <= 1'b1;
                start_cycle = cycle;
                cut_sent    = 1'b0;
                running     = 1'b1;

                while (running) begin
                    step;
                    batch_cut   <= 1'b0;
                    batch_abort <= 1'b0;
                    if (batch_done) begin
                        in_batch <= 1'b0;
                        running  = 1'b0;
                        step;
                    end else if (cycle - start_cycle > LIMIT) begin
                        fail("batch time-out");
                        finish_run;
                    end else if (reset_at >= 0 && cycle - start_cycle == reset_at) begin
                        in_batch <= 1'b0;
                        running  = 1'b0;
                        pulse_reset;
                    end else if (abort_at >= 0 && cycle - start_cycle == abort_at) begin
                        batch_abort <= 1'b1;
                        in_batch    <= 1'b0;
                        running     = 1'b0;
                        $fwrite(log_file, "X %0d\n", cycle);
                        step;
                        batch_abort <= 1'b0;
                        step;
                        wait_idle(ABORT_LIMIT);
                        $fwrite(log_file, "I %0d\n", cycle);
                    end else if (!cut_sent &&
                                 ((cut_at >= 0 && cycle - start_cycle >= cut_at) ||
                                  (cut_at == -2 && cycle - last_handshake > QUIET &&
                                   cycle - start_cycle > QUIET))) begin
                        batch_cut <= 1'b1;
                        cut_sent = 1'b1;
                        $fwrite(log_file, "C %0d\n", cycle);
                    end
                end
            end
        end

        release_reset;
        repeat (4) step;
        finish_run;
    end

endmodule
