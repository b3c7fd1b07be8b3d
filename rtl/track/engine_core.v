// Tracking engine contexts and level sequencing

module engine_core (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               abort,
    output wire               idle,

    input  wire [10:0]        set_width,
    input  wire [9:0]         set_height,
    input  wire [15:0]        set_huber_k,
    input  wire [3:0]         set_iter_max,
    input  wire [3:0]         set_stop_eps,

    input  wire               task_valid,
    output wire               task_ready,
    output wire               task_ctx,
    input  wire               task_dir,
    input  wire [8:0]         task_slot,
    input  wire [15:0]        task_x,
    input  wire [14:0]        task_y,
    input  wire [1:0]         task_prev_buf,
    input  wire [1:0]         task_next_buf,
    input  wire [1:0]         task_level,
    input  wire [1:0]         task_last,
    input  wire signed [16:0] task_vx,
    input  wire signed [16:0] task_vy,

    output reg                res_valid,
    input  wire               res_ready,
    output reg  [8:0]         res_slot,
    output reg                res_dir,
    output reg  [2:0]         res_status,
    output reg  [16:0]        res_x,
    output reg  [15:0]        res_y,
    output reg  [3:0]         res_iter,
    output reg  [15:0]        res_code,

    output reg                fq_valid,
    input  wire               fq_ready,
    output reg                fq_kind,
    output reg                fq_ctx,
    output reg  [1:0]         fq_buffer,
    output reg  [1:0]         fq_level,
    output reg  [11:0]        fq_x,
    output reg  [10:0]        fq_y,

    input  wire               pw_valid,
    input  wire               pw_ctx,
    input  wire               pw_kind,
    input  wire [9:0]         pw_addr,
    input  wire [35:0]        pw_data,
    input  wire               pw_done,

    output wire               sv_valid,
    input  wire               sv_ready,
    output wire               sv_ctx,
    output wire               sv_prologue,
    output wire [40:0]        sv_gxx,
    output wire [40:0]        sv_gxy,
    output wire [40:0]        sv_gyy,
    output wire [40:0]        sv_bx,
    output wire [40:0]        sv_by,

    input  wire               sr_valid,
    input  wire               sr_ctx,
    input  wire [1:0]         sr_status,
    input  wire [11:0]        sr_dx,
    input  wire [11:0]        sr_dy
);

    localparam C_IDLE      = 4'd0,
               C_LEVEL     = 4'd1,
               C_GEOM      = 4'd2,
               C_CHECK     = 4'd3,
               C_PRO       = 4'd4,
               C_PRO_WAIT  = 4'd5,
               C_ITER      = 4'd6,
               C_ITER_WAIT = 4'd7,
               C_STEP      = 4'd8,
               C_FINAL     = 4'd9,
               C_DONE      = 4'd10,
               C_TEST      = 4'd11,
               C_DECIDE    = 4'd12,
               C_BOUND     = 4'd13;

    // ------------------------------------------------------------------
    // shared datapath

    wire        patch_done, patch_done_ctx, patch_done_kind;
    wire        pass_ready, pass_drained, pass_mode;
    reg         pass_start, pass_start_mode, pass_start_ctx;
    reg  [15:0] pass_px;
    reg  [14:0] pass_py;
    reg  signed [16:0] pass_vx, pass_vy;
    reg  signed [11:0] pass_jx;
    reg  signed [10:0] pass_jy;
    reg  [10:0] pass_width;
    reg  [9:0]  pass_height;
    wire [39:0] sv_residual;

    engine_pass datapath (
        .clk             (clk),
        .rst_n           (rst_n),
        .abort           (abort),
        .huber_k         (set_huber_k),
        .pw_valid        (pw_valid),
        .pw_ctx          (pw_ctx),
        .pw_kind         (pw_kind),
        .pw_addr         (pw_addr),
        .pw_data         (pw_data),
        .pw_done         (pw_done),
        .patch_done      (patch_done),
        .patch_done_ctx  (patch_done_ctx),
        .patch_done_kind (patch_done_kind),
        .pass_ready      (pass_ready),
        .pass_drained    (pass_drained),
        .pass_mode       (pass_mode),
        .start           (pass_start),
        .start_mode      (pass_start_mode),
        .start_ctx       (pass_start_ctx),
        .start_px        (pass_px),
        .start_py        (pass_py),
        .start_vx        (pass_vx),
        .start_vy        (pass_vy),
        .start_jx        (pass_jx),
        .start_jy        (pass_jy),
        .width_l         (pass_width),
        .height_l        (pass_height),
        .sv_valid        (sv_valid),
        .sv_ready        (sv_ready),
        .sv_ctx          (sv_ctx),
        .sv_prologue     (sv_prologue),
        .sv_gxx          (sv_gxx),
        .sv_gxy          (sv_gxy),
        .sv_gyy          (sv_gyy),
        .sv_bx           (sv_bx),
        .sv_by           (sv_by),
        .sv_residual     (sv_residual)
    );

    // ------------------------------------------------------------------
    // context state

    reg  [3:0]         state [0:1];
    reg                dir [0:1];
    reg  [8:0]         slot [0:1];
    reg  [15:0]        px0 [0:1];
    reg  [14:0]        py0 [0:1];
    reg  [1:0]         prev_buf [0:1];
    reg  [1:0]         next_buf [0:1];
    reg  [1:0]         level [0:1];
    reg  [1:0]         last_level [0:1];
    reg  signed [16:0] vx [0:1];
    reg  signed [16:0] vy [0:1];
    reg  [3:0]         passes [0:1];
    reg  [2:0]         status [0:1];
    reg  [15:0]        plx [0:1];
    reg  [14:0]        ply [0:1];
    reg  [10:0]        width_l [0:1];
    reg  [9:0]         height_l [0:1];
    reg  signed [12:0] jx [0:1];
    reg  signed [11:0] jy [0:1];
    reg  [11:0]        width_reach [0:1];
    reg  [10:0]        height_reach [0:1];
    reg  signed [17:0] final_x [0:1];
    reg  signed [16:0] final_y [0:1];
    reg  [1:0]         want [0:1];
    reg  [1:0]         have [0:1];
    reg  [1:0]         pending;
    reg  [1:0]         outstanding [0:1];
    reg  signed [17:0] moved_x [0:1];
    reg  signed [17:0] moved_y [0:1];
    reg  [1:0]         small_r;
    reg  [1:0]         left_r;
    reg  [1:0]         outside_r;

    // pick a context for each shared resource
    wire [1:0] free;
    wire [1:0] done;
    wire [1:0] pass_want;
    wire [1:0] pass_kind;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : flags
            // a context is reused only once its patches and solve have come back
            assign free[c]      = (state[c] == C_IDLE) && !pending[c] && (outstanding[c] == 2'd0)
                               && (want[c] == 2'b00) && !(fq_valid && fq_ctx == c);
            assign done[c]      = state[c] == C_DONE;
            assign pass_kind[c] = state[c] == C_ITER;
            assign pass_want[c] = ((state[c] == C_PRO && have[c][0]) || (state[c] == C_ITER && have[c][1]))
                               && (pass_kind[c] == pass_mode || pass_drained);
        end
    endgenerate

    // take no task in the cycle that reset ends
    reg running;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            running <= 1'b0;
        else
            running <= 1'b1;

    // A context leaves free only by taking a task, so a registered ready that
    // masks the context being taken is never late.
    reg    ready_r;
    (* keep *) wire task_take = task_valid && task_ready;
    wire   [1:0] take_mask = task_take ? (free[0] ? 2'b01 : 2'b10) : 2'b00;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            ready_r <= 1'b1;
        else
            ready_r <= (free & ~take_mask) != 2'b00;

    assign task_ready = running && ready_r && !abort;
    assign task_ctx   = !free[0];

    // solver answer, registered at the port
    reg               answer;
    reg               answer_ctx;
    reg  [1:0]        answer_status;
    reg  signed [11:0] answer_dx, answer_dy;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            answer <= 1'b0;
        else
            answer <= sr_valid;

    always @(posedge clk)
        if (sr_valid) begin
            answer_ctx    <= sr_ctx;
            answer_status <= sr_status;
            answer_dx     <= sr_dx;
            answer_dy     <= sr_dy;
        end

    reg    last_pass_ctx;
    wire   pass_any   = pass_ready && (pass_want != 2'b00) && !abort;
    wire   pass_ctx   = (pass_want == 2'b11) ? !last_pass_ctx : pass_want[1];

    wire   res_load   = !res_valid && (done != 2'b00) && !abort;
    wire   res_ctx    = !done[0];

    // a request is loaded only into an empty register, so fq_ready drives no data enable
    wire   fq_free    = !fq_valid;
    wire   fq_any     = fq_free && ((want[0] | want[1]) != 2'b00) && !abort;
    wire   fq_load_c  = (want[0] == 2'b00);
    wire   fq_load_k  = !want[fq_load_c][0];

    // stop rule needs squares of small updates only
    function [7:0] square4;
        input [3:0] value;
        begin
            case (value)
                4'd0:  square4 = 8'd0;    4'd1:  square4 = 8'd1;
                4'd2:  square4 = 8'd4;    4'd3:  square4 = 8'd9;
                4'd4:  square4 = 8'd16;   4'd5:  square4 = 8'd25;
                4'd6:  square4 = 8'd36;   4'd7:  square4 = 8'd49;
                4'd8:  square4 = 8'd64;   4'd9:  square4 = 8'd81;
                4'd10: square4 = 8'd100;  4'd11: square4 = 8'd121;
                4'd12: square4 = 8'd144;  4'd13: square4 = 8'd169;
                4'd14: square4 = 8'd196;  default: square4 = 8'd225;
            endcase
        end
    endfunction

    function [10:0] magnitude12;
        input signed [11:0] value;
        reg [11:0] absolute;
        begin
            absolute    = value[11] ? -value : value;
            magnitude12 = absolute[10:0];
        end
    endfunction

    // ------------------------------------------------------------------
    // per-context sequencing

    wire signed [17:0] guess_x [0:1];
    wire signed [17:0] guess_y [0:1];
    wire signed [12:0] move_x [0:1];
    wire signed [12:0] move_y [0:1];
    wire [1:0]         outside;
    wire [1:0]         small_step;
    wire [1:0]         final_outside;

    generate
        for (c = 0; c < 2; c = c + 1) begin : geometry
            wire [10:0] ix = plx[c][15:5];
            wire [9:0]  iy = ply[c][14:5];

            assign guess_x[c] = $signed({2'b00, plx[c]}) + vx[c];
            assign guess_y[c] = $signed({3'b000, ply[c]}) + vy[c];
            assign move_x[c]  = $signed(moved_x[c][17:5]) - jx[c];
            assign move_y[c]  = $signed(moved_y[c][17:5]) - $signed({jy[c][11], jy[c]});

            // a window wholly outside the level
            assign outside[c] = ({1'b0, ix} >= width_reach[c]) || ({1'b0, iy} >= height_reach[c])
                             || (jx[c] < -13'sd7) || (jx[c] >= $signed({1'b0, width_reach[c]}))
                             || (jy[c] < -12'sd7) || (jy[c] >= $signed({1'b0, height_reach[c]}));

            assign final_outside[c] = (final_x[c] < 0) || (final_x[c] >= $signed({2'b00, set_width, 5'd0}))
                                   || (final_y[c] < 0) || (final_y[c] >= $signed({2'b00, set_height, 5'd0}));
        end
    endgenerate

    // Both contexts share one stop-rule stage on the registered answer. The solver
    // answers an engine at most once per solve, so the answer holds until C_STEP reads it.
    wire [10:0] step_mag_x = magnitude12(answer_dx);
    wire [10:0] step_mag_y = magnitude12(answer_dy);
    reg         step_large;
    reg  [8:0]  step_square;
    reg  [8:0]  stop_square;

    always @(posedge clk) begin
        step_large  <= (step_mag_x >= 11'd16) || (step_mag_y >= 11'd16);
        step_square <= {1'b0, square4(step_mag_x[3:0])} + {1'b0, square4(step_mag_y[3:0])};
        stop_square <= {1'b0, square4(set_stop_eps)};
    end

    assign small_step = {2{!step_large && (step_square < stop_square)}};

    // count patches asked for and not yet written
    always @(posedge clk or negedge rst_n) begin : patch_count
        integer n;
        if (!rst_n) begin
            outstanding[0] <= 2'd0;
            outstanding[1] <= 2'd0;
        end else if (abort) begin
            outstanding[0] <= 2'd0;
            outstanding[1] <= 2'd0;
        end else
            for (n = 0; n < 2; n = n + 1)
                outstanding[n] <= outstanding[n] + (fq_valid && fq_ready && fq_ctx == n[0])
                                - (patch_done && patch_done_ctx == n[0]);
    end

    always @(posedge clk or negedge rst_n) begin : solve_pending
        integer n;
        if (!rst_n)
            pending <= 2'b00;
        else
            for (n = 0; n < 2; n = n + 1)
                if (sv_valid && sv_ready && sv_ctx == n[0])
                    pending[n] <= 1'b1;
                else if (answer && answer_ctx == n[0])
                    pending[n] <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin : sequencer
        integer n;
        if (!rst_n) begin
            for (n = 0; n < 2; n = n + 1) begin
                state[n] <= C_IDLE;
                want[n]  <= 2'b00;
                have[n]  <= 2'b00;
            end
        end else if (abort) begin
            for (n = 0; n < 2; n = n + 1) begin
                state[n] <= C_IDLE;
                want[n]  <= 2'b00;
                have[n]  <= 2'b00;
            end
        end else begin
            for (n = 0; n < 2; n = n + 1) begin
                if (fq_any && fq_load_c == n[0])
                    want[n][fq_load_k] <= 1'b0;
                if (patch_done && patch_done_ctx == n[0])
                    have[n][patch_done_kind] <= 1'b1;

                case (state[n])
                    C_IDLE:
                        if (task_take && task_ctx == n[0])
                            state[n] <= C_LEVEL;

                    C_LEVEL: state[n] <= C_GEOM;
                    C_GEOM:  state[n] <= C_BOUND;
                    C_BOUND: state[n] <= C_CHECK;

                    // fail early or ask for both patches
                    C_CHECK:
                        if (outside_r[n])
                            state[n] <= C_DONE;
                        else begin
                            want[n]  <= 2'b11;
                            have[n]  <= 2'b00;
                            state[n] <= C_PRO;
                        end

                    C_PRO:
                        if (pass_any && pass_ctx == n[0])
                            state[n] <= C_PRO_WAIT;

                    // an iteration limit of zero ends the level after its prologue
                    C_PRO_WAIT:
                        if (answer && answer_ctx == n[0]) begin
                            if (answer_status != 2'd0)
                                state[n] <= C_DONE;
                            else if (set_iter_max == 4'd0)
                                state[n] <= C_DECIDE;
                            else
                                state[n] <= C_ITER;
                        end

                    C_ITER:
                        if (pass_any && pass_ctx == n[0])
                            state[n] <= C_ITER_WAIT;

                    C_ITER_WAIT:
                        if (answer && answer_ctx == n[0])
                            state[n] <= (answer_status != 2'd0) ? C_DONE : C_STEP;

                    C_STEP: state[n] <= C_TEST;
                    C_TEST: state[n] <= C_DECIDE;

                    // left-patch check, then the stop rule
                    C_DECIDE:
                        if (left_r[n])
                            state[n] <= C_DONE;
                        else if (small_r[n])
                            state[n] <= (level[n] == last_level[n]) ? C_FINAL : C_LEVEL;
                        else
                            state[n] <= C_ITER;

                    C_FINAL: state[n] <= C_DONE;

                    C_DONE: begin
                        want[n] <= 2'b00;
                        if (res_load && res_ctx == n[0])
                            state[n] <= C_IDLE;
                    end

                    default: state[n] <= C_IDLE;
                endcase
            end
        end
    end

    // The context registers have no reset, so their enables leave the reset
    // out. They hold during an abort, as the state does not move then either.
    always @(posedge clk) begin : context_data
        integer n;
        for (n = 0; n < 2; n = n + 1)
            if (!abort)
                case (state[n])
                    C_IDLE:
                        if (task_take && task_ctx == n[0]) begin
                            dir[n]        <= task_dir;
                            slot[n]       <= task_slot;
                            px0[n]        <= task_x;
                            py0[n]        <= task_y;
                            prev_buf[n]   <= task_prev_buf;
                            next_buf[n]   <= task_next_buf;
                            level[n]      <= task_level;
                            last_level[n] <= task_last;
                            vx[n]         <= task_vx;
                            vy[n]         <= task_vy;
                        end

                    // point and image size at this level
                    C_LEVEL: begin
                        plx[n]      <= px0[n] >> level[n];
                        ply[n]      <= py0[n] >> level[n];
                        width_l[n]  <= set_width >> level[n];
                        height_l[n] <= set_height >> level[n];
                        passes[n]   <= 4'd0;
                    end

                    C_GEOM: begin
                        jx[n]           <= guess_x[n][17:5];
                        jy[n]           <= guess_y[n][16:5];
                        width_reach[n]  <= {1'b0, width_l[n]} + 12'd7;
                        height_reach[n] <= {1'b0, height_l[n]} + 11'd7;
                    end

                    C_BOUND: begin
                        outside_r[n] <= outside[n];
                        final_x[n]   <= $signed({2'b00, px0[n]}) + vx[n];
                        final_y[n]   <= $signed({2'b00, py0[n]}) + vy[n];
                    end

                    C_CHECK:
                        if (outside_r[n])
                            status[n] <= 3'd3;

                    C_PRO_WAIT:
                        if (answer && answer_ctx == n[0]) begin
                            if (answer_status != 2'd0)
                                status[n] <= 3'd2;
                            else if (set_iter_max == 4'd0) begin
                                left_r[n]  <= 1'b0;
                                small_r[n] <= 1'b1;
                            end
                        end

                    // a failed solve counts as a pass run
                    C_ITER_WAIT:
                        if (answer && answer_ctx == n[0]) begin
                            passes[n] <= passes[n] + 4'd1;
                            if (answer_status != 2'd0)
                                status[n] <= 3'd5;
                            else begin
                                vx[n] <= vx[n] + {{5{answer_dx[11]}}, answer_dx};
                                vy[n] <= vy[n] + {{5{answer_dy[11]}}, answer_dy};
                            end
                        end

                    // new guess and the stop test, registered for timing
                    C_STEP: begin
                        moved_x[n] <= guess_x[n];
                        moved_y[n] <= guess_y[n];
                        final_x[n] <= $signed({2'b00, px0[n]}) + vx[n];
                        final_y[n] <= $signed({2'b00, py0[n]}) + vy[n];
                        small_r[n] <= small_step[n] || passes[n] >= set_iter_max;
                    end

                    C_TEST:
                        left_r[n] <= move_x[n] > 13'sd4 || move_x[n] < -13'sd4
                                  || move_y[n] > 13'sd4 || move_y[n] < -13'sd4;

                    C_DECIDE:
                        if (left_r[n])
                            status[n] <= 3'd4;
                        else if (small_r[n] && level[n] != last_level[n]) begin
                            level[n] <= level[n] - 2'd1;
                            vx[n]    <= vx[n] <<< 1;
                            vy[n]    <= vy[n] <<< 1;
                        end

                    C_FINAL:
                        status[n] <= (!dir[n] && final_outside[n]) ? 3'd3 : 3'd0;

                    default: ;
                endcase
    end

    // ------------------------------------------------------------------
    // pass start

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pass_start    <= 1'b0;
            last_pass_ctx <= 1'b1;
        end else begin
            pass_start <= pass_any;
            if (pass_any)
                last_pass_ctx <= pass_ctx;
        end

    always @(posedge clk)
        if (pass_any) begin
            pass_start_mode <= pass_kind[pass_ctx];
            pass_start_ctx  <= pass_ctx;
        end

    // The geometry follows the start by one cycle, from the registered context. It
    // stays put until the next start, which waits for the sequencer to finish issuing.
    always @(posedge clk)
        if (pass_start) begin
            pass_px     <= plx[pass_start_ctx];
            pass_py     <= ply[pass_start_ctx];
            pass_vx     <= vx[pass_start_ctx];
            pass_vy     <= vy[pass_start_ctx];
            pass_jx     <= jx[pass_start_ctx][11:0];
            pass_jy     <= jy[pass_start_ctx][10:0];
            pass_width  <= width_l[pass_start_ctx];
            pass_height <= height_l[pass_start_ctx];
        end

    // ------------------------------------------------------------------
    // patch requests

    wire [10:0] req_ix = plx[fq_load_c][15:5];
    wire [9:0]  req_iy = ply[fq_load_c][14:5];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            fq_valid <= 1'b0;
        else if (abort)
            fq_valid <= 1'b0;
        else if (fq_any)
            fq_valid <= 1'b1;
        else if (fq_ready)
            fq_valid <= 1'b0;

    always @(posedge clk)
        if (fq_any) begin
            fq_ctx    <= fq_load_c;
            fq_kind   <= fq_load_k;
            fq_level  <= level[fq_load_c];
            fq_buffer <= fq_load_k ? next_buf[fq_load_c] : prev_buf[fq_load_c];
            fq_x      <= fq_load_k ? jx[fq_load_c][11:0] - 12'sd11 : $signed({1'b0, req_ix}) - 12'sd8;
            fq_y      <= fq_load_k ? jy[fq_load_c][10:0] - 11'sd11 : $signed({1'b0, req_iy}) - 11'sd8;
        end

    // ------------------------------------------------------------------
    // results

    // exponent of the residual code: bit length above 11
    function [4:0] code_exponent;
        input [39:0] value;
        integer e;
        begin
            code_exponent = 5'd0;
            for (e = 1; e < 30; e = e + 1)
                if (value[e + 10])
                    code_exponent = e[4:0];
        end
    endfunction

    // One coder serves both contexts. The residual sum holds in the sums
    // register from the end of its pass until the solver takes it, at least
    // eight cycles, so the code is settled when a context keeps it.
    reg [4:0]  sum_exponent;
    reg [15:0] sum_code;
    wire [39:0] sum_shifted = sv_residual >> sum_exponent;

    always @(posedge clk) begin
        sum_exponent <= code_exponent(sv_residual);
        sum_code     <= {sum_exponent, sum_shifted[10:0]};
    end

    // clear at each level start, keep the code of the last iteration pass
    reg [15:0] code_ctx [0:1];

    always @(posedge clk) begin : code_keep
        integer n;
        for (n = 0; n < 2; n = n + 1)
            if (state[n] == C_LEVEL)
                code_ctx[n] <= 16'd0;
            else if (sv_valid && sv_ready && !sv_prologue && sv_ctx == n[0])
                code_ctx[n] <= sum_code;
    end

`ifndef SYNTHESIS
    // check the settled code against the residual sum when it is taken
    wire [4:0]  check_exponent = code_exponent(sv_residual);
    wire [39:0] check_shifted  = sv_residual >> check_exponent;

    always @(posedge clk)
        if (sv_valid && sv_ready && !sv_prologue) begin
            if (sum_code != {check_exponent, check_shifted[10:0]}) begin
                $display("FAIL engine_core: residual code not settled when context %0d takes it", sv_ctx);
                $fatal(1);
            end
        end
`endif

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            res_valid <= 1'b0;
        else if (abort)
            res_valid <= 1'b0;
        else if (res_load)
            res_valid <= 1'b1;
        else if (res_ready)
            res_valid <= 1'b0;

    // count and code of the last level only
    wire res_final = level[res_ctx] == last_level[res_ctx];

    always @(posedge clk)
        if (res_load) begin
            res_slot   <= slot[res_ctx];
            res_dir    <= dir[res_ctx];
            res_status <= status[res_ctx];
            res_x      <= final_x[res_ctx][16:0];
            res_y      <= final_y[res_ctx][15:0];
            res_iter   <= res_final ? passes[res_ctx] : 4'd0;
            res_code   <= res_final ? code_ctx[res_ctx] : 16'd0;
        end

    assign idle = (state[0] == C_IDLE) && (state[1] == C_IDLE) && (pending == 2'b00)
               && !res_valid && !fq_valid && (outstanding[0] == 2'd0) && (outstanding[1] == 2'd0);

endmodule
