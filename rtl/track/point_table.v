// Point table

module point_table #(
    parameter ENGINES = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // batch control
    input  wire                   batch_start,
    input  wire [1:0]             batch_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]            batch_frame,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]             batch_prev_buf,
    input  wire [1:0]             batch_next_buf,
    input  wire                   batch_cand_half,
    input  wire                   batch_rec_half,
    input  wire                   batch_cut,
    input  wire                   batch_abort,
    output reg                    batch_done,
    output reg  [9:0]             done_count,
    output reg  [8:0]             done_live,
    output reg                    done_late,
    output reg                    busy,
    input  wire [10:0]            set_width,
    input  wire [9:0]             set_height,
    input  wire [7:0]             set_rt_thresh,

    // engines
    output reg  [ENGINES-1:0]     task_valid,
    input  wire [ENGINES-1:0]     task_ready,
    output wire [ENGINES-1:0]     task_dir,
    output wire [ENGINES*9-1:0]   task_slot,
    output wire [ENGINES*16-1:0]  task_x,
    output wire [ENGINES*15-1:0]  task_y,
    output wire [ENGINES*2-1:0]   task_prev_buf,
    output wire [ENGINES*2-1:0]   task_next_buf,
    input  wire [ENGINES-1:0]     res_valid,
    output reg  [ENGINES-1:0]     res_ready,
    input  wire [ENGINES*9-1:0]   res_slot,
    input  wire [ENGINES-1:0]     res_dir,
    input  wire [ENGINES*3-1:0]   res_status,
    input  wire [ENGINES*17-1:0]  res_x,
    input  wire [ENGINES*16-1:0]  res_y,
    input  wire [ENGINES*4-1:0]   res_iter,
    input  wire [ENGINES*16-1:0]  res_code,
    output wire [ENGINES:0]       engine_abort,
    input  wire                   engines_idle,

    // candidate table
    output wire                   cand_rd_en,
    output wire [11:0]            cand_rd_addr,
    input  wire [10:0]            cand_rd_data,

    // record buffer
    output reg                    rec_we,
    output reg  [9:0]             rec_addr,
    output reg  [95:0]            rec_data
);

    localparam [8:0] LAST_SLOT = 9'd383;

    localparam [4:0] S_IDLE     = 5'd0,
                     S_INIT     = 5'd1,
                     S_DECIDE   = 5'd2,
                     S_FWD_WAIT = 5'd3,
                     S_FWD_READ = 5'd4,
                     S_BWD_WAIT = 5'd5,
                     S_BWD_READ = 5'd6,
                     S_RESULT   = 5'd7,
                     S_RT_FETCH = 5'd8,
                     S_RT_LOAD  = 5'd9,
                     S_RT_DIFF  = 5'd10,
                     S_RT_Y     = 5'd11,
                     S_RT_CELL  = 5'd12,
                     S_RT_SUM   = 5'd13,
                     S_RT_ADDR  = 5'd14,
                     S_RT_TRIP  = 5'd15,
                     S_RT_CHECK = 5'd16,
                     S_RT_WAIT  = 5'd17,
                     S_RT_WRITE = 5'd18,
                     S_CUT      = 5'd19,
                     S_REPLACE  = 5'd20,
                     S_RECORD   = 5'd21,
                     S_ABORT    = 5'd22;

    localparam [2:0] ST_PASSED  = 3'd0,
                     ST_TRIP    = 3'd1,
                     ST_OUTSIDE = 3'd3,
                     ST_TIMEOUT = 3'd6,
                     ST_FREE    = 3'd7;

    localparam [1:0] MODE_DROP  = 2'd0,
                     MODE_SEED  = 2'd1;

    reg  [4:0]  state;

    // batch parameters
    reg  [1:0]  mode;
    reg  [1:0]  prev_buf, next_buf;
    reg         cand_half, rec_half;
    reg  [5:0]  columns;
    reg  [4:0]  rows;
    reg         cut_seen;
    reg         all_free;
    reg  [1:0]  wait_count;

    wire [5:0]  width_cells  = set_width[10:5] + {5'd0, |set_width[4:0]};
    wire [4:0]  height_cells = set_height[9:5] + {4'd0, |set_height[4:0]};

    // slot table: live, x, y
    reg         slot_we, slot_re;
    reg  [8:0]  slot_waddr, slot_raddr;
    reg  [31:0] slot_wdata;
    wire [31:0] slot_rdata;

    table_ram #(.WIDTH(32), .DEPTH_LOG2(9)) slot_table (
        .clk(clk), .wr_en(slot_we), .wr_addr(slot_waddr), .wr_data(slot_wdata),
        .rd_en(slot_re), .rd_addr(slot_raddr), .rd_data(slot_rdata)
    );

    wire        slot_live = slot_rdata[31];
    wire [15:0] slot_x    = slot_rdata[30:15];
    wire [14:0] slot_y    = slot_rdata[14:0];

    // result table: status, seed, new x, new y
    reg         result_we, result_re;
    reg  [8:0]  result_waddr, result_raddr;
    reg  [34:0] result_wdata;
    wire [34:0] result_rdata;

    table_ram #(.WIDTH(35), .DEPTH_LOG2(9)) result_table (
        .clk(clk), .wr_en(result_we), .wr_addr(result_waddr), .wr_data(result_wdata),
        .rd_en(result_re), .rd_addr(result_raddr), .rd_data(result_rdata)
    );

    wire [2:0]  result_status = result_rdata[34:32];
    wire        result_seed   = result_rdata[31];
    wire [30:0] result_pos    = result_rdata[30:0];

    // residual table: code and iteration count of the forward level-0 track
    reg         residual_we, residual_re;
    reg  [8:0]  residual_waddr, residual_raddr;
    reg  [19:0] residual_wdata;
    wire [19:0] residual_rdata;

    table_ram #(.WIDTH(20), .DEPTH_LOG2(9)) residual_table (
        .clk(clk), .wr_en(residual_we), .wr_addr(residual_waddr), .wr_data(residual_wdata),
        .rd_en(residual_re), .rd_addr(residual_raddr), .rd_data(residual_rdata)
    );

    // cell table: survivors, kept position inside the cell
    reg         cell_we, cell_re;
    reg  [9:0]  cell_waddr, cell_raddr;
    reg  [11:0] cell_wdata;
    wire [11:0] cell_rdata;

    table_ram #(.WIDTH(12), .DEPTH_LOG2(10)) cell_table (
        .clk(clk), .wr_en(cell_we), .wr_addr(cell_waddr), .wr_data(cell_wdata),
        .rd_en(cell_re), .rd_addr(cell_raddr), .rd_data(cell_rdata)
    );

    // cell table clearing, from batch start
    reg  [10:0] clear_index;
    wire        clear_done = clear_index[10];

    // sweeps over every slot (init and record passes)
    reg  [8:0]  sweep_index, sweep_slot, sweep_slot2;
    reg         sweep_issued, sweep_valid, sweep_valid2;

    // pending task
    reg         task_full;
    reg         task_dir_r;
    reg  [8:0]  task_slot_r;
    reg  [15:0] task_x_r;
    reg  [14:0] task_y_r;

    assign task_dir      = {ENGINES{task_dir_r}};
    assign task_slot     = {ENGINES{task_slot_r}};
    assign task_x        = {ENGINES{task_x_r}};
    assign task_y        = {ENGINES{task_y_r}};
    assign task_prev_buf = {ENGINES{task_dir_r ? next_buf : prev_buf}};
    assign task_next_buf = {ENGINES{task_dir_r ? prev_buf : next_buf}};

    wire [ENGINES-1:0] task_pick = task_ready & (~task_ready + 1'b1);
    wire               task_take = |(task_valid & task_ready);

    // forward dispatch and points in flight
    reg  [8:0]  forward_index;
    reg         forward_done;
    reg  [4:0]  in_flight;

    // latched result
    reg  [ENGINES-1:0] result_pick;
    reg         r_dir;
    reg  [8:0]  r_slot;
    reg  [2:0]  r_status;
    reg  [16:0] r_x;
    reg  [15:0] r_y;
    reg  [3:0]  r_iter;
    reg  [15:0] r_code;

    always @*
        result_pick = res_valid & (~res_valid + 1'b1);

    // backward queue of slots whose forward track passed
    wire        bq_push = (state == S_RESULT) && !r_dir && r_status == ST_PASSED;
    wire        bq_pop  = (state == S_BWD_READ);
    wire [8:0]  bq_head;
    wire [4:0]  bq_count;

    table_fifo #(.WIDTH(9), .DEPTH_LOG2(4)) backward_queue (
        .clk(clk), .rst_n(rst_n), .clear(state == S_INIT),
        .push(bq_push), .push_data(r_slot), .pop(bq_pop),
        .head(bq_head), .count(bq_count)
    );

    // round-trip arithmetic on one shared multiplier
    reg  signed [17:0] mul_a, mul_b;
    reg                mul_load;
    wire signed [35:0] product;
    reg  signed [17:0] ey;
    reg  [36:0] square_sum;
    reg  [15:0] p_x;
    reg  [14:0] p_y;
    reg  [30:0] q_pos;
    reg  [9:0]  q_cell;

    track_mult trip_mult (.clk(clk), .operand_enable(mul_load), .operand_reset(1'b0),
                          .product_enable(1'b1),
                          .a(mul_a), .b(mul_b), .p(product));

    wire signed [17:0] ex_next = $signed({r_x[16], r_x}) - $signed({2'b00, p_x});
    wire signed [17:0] ey_next = $signed({{2{r_y[15]}}, r_y}) - $signed({3'b000, p_y});

    // pick the operands by state
    always @* begin
        mul_load = 1'b1;
        mul_a    = ex_next;
        mul_b    = ex_next;
        case (state)
            S_RT_DIFF: ;
            S_RT_Y: begin
                mul_a = ey;
                mul_b = ey;
            end
            S_RT_CELL: begin
                mul_a = {13'd0, q_pos[14:10]};
                mul_b = {12'd0, columns};
            end
            S_RT_SUM: begin
                mul_a = {10'd0, set_rt_thresh};
                mul_b = {10'd0, set_rt_thresh};
            end
            default:
                mul_load = 1'b0;
        endcase
    end

    reg         trip_fail;

    // replacement: free-slot scanner
    reg  [8:0]  scan_index, scan_slot, scan_slot2;
    reg         scan_issued, scan_valid, scan_valid2;
    wire        scan_done = scan_issued && !scan_valid && !scan_valid2;
    wire [11:0] free_head;
    wire [4:0]  free_count;
    wire        free_push = scan_valid2 && result_status != ST_PASSED;
    wire        free_pop;

    table_fifo #(.WIDTH(12), .DEPTH_LOG2(4)) free_queue (
        .clk(clk), .rst_n(rst_n), .clear(state != S_REPLACE),
        .push(free_push), .push_data({result_status, scan_slot2}), .pop(free_pop),
        .head(free_head), .count(free_count)
    );

    wire        scan_read = (state == S_REPLACE) && clear_done && !scan_issued && free_count < 5'd13;

    // replacement: offers in cell raster order, two rounds
    reg         round;
    reg  [9:0]  offer_cell;
    reg  [5:0]  offer_cx;
    reg  [4:0]  offer_cy;
    reg         offers_issued;
    reg         s1_valid, s2_valid;
    reg  [9:0]  s1_cell, s2_cell;
    reg  [5:0]  s1_cx, s2_cx;
    reg  [4:0]  s1_cy, s2_cy;
    reg  [10:0] s2_cand;
    wire [11:0] s2_surv = cell_rdata;

    // An offer is issued only when enough free slots are queued for every
    // offer still in flight to take one, so an accepted offer never waits.
    // Once the scan has ended the queue is exact and offers run freely.
    wire [1:0]  offers_in_flight = {1'b0, s1_valid} + {1'b0, s2_valid};
    wire        offer_issue = (state == S_REPLACE) && clear_done && !offers_issued &&
                              (scan_done || free_count > {3'b000, offers_in_flight});
    wire        no_free     = scan_done && free_count == 5'd0;
    wire        offers_over = offers_issued && !s1_valid && !s2_valid;

    assign cand_rd_en   = offer_issue;
    assign cand_rd_addr = {cand_half, offer_cell, round};

    // offer decision
    wire        cand_valid = s2_cand[10];
    wire [4:0]  cand_x     = s2_cand[9:5];
    wire [4:0]  cand_y     = s2_cand[4:0];
    wire [1:0]  surv_count = s2_surv[11:10];
    wire [4:0]  kept_x     = s2_surv[9:5];
    wire [4:0]  kept_y     = s2_surv[4:0];
    wire signed [5:0] gap_x = $signed({1'b0, cand_x}) - $signed({1'b0, kept_x});
    wire signed [5:0] gap_y = $signed({1'b0, cand_y}) - $signed({1'b0, kept_y});
    wire        far = gap_x > 6'sd3 || gap_x < -6'sd3 || gap_y > 6'sd3 || gap_y < -6'sd3;
    wire        accept = s2_valid && cand_valid &&
                         (surv_count == 2'd0 || (surv_count == 2'd1 && far));
    assign free_pop = (state == S_REPLACE) && accept && free_count != 5'd0;

    // Write an accepted offer one cycle late, so that the offer decision does
    // not drive the block RAM write ports. The late write lands in S_REPLACE
    // or in the first cycle of S_ABORT, where nothing else is written. A cell
    // is offered again four or more cycles later (the smallest grid is 2x2),
    // so that read still sees the write.
    reg         seed_we;
    reg  [8:0]  seed_slot;
    reg  [34:0] seed_result;
    reg  [9:0]  seed_cell;
    reg  [11:0] seed_cell_word;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            seed_we <= 1'b0;
        else
            seed_we <= free_pop && clear_done;

    always @(posedge clk) begin
        seed_slot      <= free_head[8:0];
        seed_result    <= {free_head[11:9], 1'b1, s2_cx, cand_x, 5'd0, s2_cy, cand_y, 5'd0};
        seed_cell      <= s2_cell;
        seed_cell_word <= surv_count == 2'd0 ? {2'd1, cand_x, cand_y} : {2'd2, kept_x, kept_y};
    end

    // record pass
    reg  [9:0]  record_count;
    reg  [8:0]  live_count;
    reg         late;
    wire        live_after = result_status == ST_PASSED || result_seed;
    wire        record_due = slot_live || live_after;
    wire        record_open = result_status != ST_TIMEOUT && result_status != ST_FREE;

    // memory ports by state
    always @* begin
        slot_re      = 1'b0;
        slot_raddr   = sweep_index;
        slot_we      = 1'b0;
        slot_waddr   = sweep_slot2;
        slot_wdata   = 32'd0;
        result_re    = 1'b0;
        result_raddr = sweep_index;
        result_we    = 1'b0;
        result_waddr = r_slot;
        result_wdata = {r_status, 32'd0};
        residual_we    = 1'b0;
        residual_re    = 1'b0;
        residual_raddr = sweep_index;
        residual_waddr = sweep_slot2;
        residual_wdata = 20'd0;
        cell_re      = 1'b0;
        cell_raddr   = offer_cell;
        cell_we      = !clear_done;
        cell_waddr   = clear_index[9:0];
        cell_wdata   = 12'd0;

        case (state)
            S_INIT: begin
                slot_re      = !sweep_issued;
                slot_we      = sweep_valid2;
                slot_wdata   = (mode[1] && !all_free && slot_live) ? slot_rdata : 32'd0;
                result_we    = sweep_valid2;
                result_waddr = sweep_slot2;
                result_wdata = {(mode[1] && !all_free && slot_live) ? ST_TIMEOUT : ST_FREE, 32'd0};
                residual_we  = sweep_valid2;
            end
            S_DECIDE: begin
                slot_re      = 1'b1;
                slot_raddr   = forward_index;
                result_re    = 1'b1;
                result_raddr = bq_head;
            end
            S_RESULT: begin
                slot_re      = 1'b1;
                slot_raddr   = r_slot;
                result_re    = 1'b1;
                result_raddr = r_slot;
                result_we    = !r_dir || r_status != ST_PASSED;
                if (!r_dir && r_status == ST_PASSED)
                    result_wdata = {ST_TIMEOUT, 1'b0, r_x[15:0], r_y[14:0]};

                // A forward outside status also comes from the final position
                // test after level 0, whose fit is kept. An outside window before
                // that leaves the engine's count and code at zero.
                residual_we    = !r_dir && (r_status == ST_PASSED || r_status == ST_OUTSIDE);
                residual_waddr = r_slot;
                residual_wdata = {r_code, r_iter};
            end
            S_RT_CHECK: begin
                cell_re      = 1'b1;
                cell_raddr   = q_cell;
                result_we    = trip_fail;
                result_wdata = {ST_TRIP, 32'd0};
            end
            S_RT_WRITE: begin
                cell_we      = 1'b1;
                cell_waddr   = q_cell;
                cell_wdata   = surv_count == 2'd0 ? {2'd1, q_pos[24:20], q_pos[9:5]} :
                               {2'd2, kept_x, kept_y};
                result_we    = 1'b1;
                result_wdata = {ST_PASSED, 1'b0, q_pos};
            end
            S_REPLACE: begin
                result_re    = scan_read;
                result_raddr = scan_index;
                cell_re      = offer_issue;
            end
            S_RECORD: begin
                slot_re      = !sweep_issued;
                result_re    = !sweep_issued;
                residual_re  = !sweep_issued;
                slot_we      = sweep_valid2;
                slot_wdata   = live_after ? {1'b1, result_pos} : 32'd0;
            end
            default: ;
        endcase

        if (seed_we) begin
            result_we    = 1'b1;
            result_waddr = seed_slot;
            result_wdata = seed_result;
            cell_we      = 1'b1;
            cell_waddr   = seed_cell;
            cell_wdata   = seed_cell_word;
        end
    end

    // control
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state         <= S_IDLE;
            busy          <= 1'b0;
            batch_done    <= 1'b0;
            done_count    <= 10'd0;
            done_live     <= 9'd0;
            done_late     <= 1'b0;
            task_valid    <= {ENGINES{1'b0}};
            res_ready     <= {ENGINES{1'b0}};
            rec_we        <= 1'b0;
            mode          <= MODE_DROP;
            prev_buf      <= 2'd0;
            next_buf      <= 2'd0;
            cand_half     <= 1'b0;
            rec_half      <= 1'b0;
            columns       <= 6'd0;
            rows          <= 5'd0;
            cut_seen      <= 1'b0;
            all_free      <= 1'b1;
            wait_count    <= 2'd0;
            clear_index   <= 11'h400;
            sweep_index   <= 9'd0;
            sweep_slot    <= 9'd0;
            sweep_slot2   <= 9'd0;
            sweep_issued  <= 1'b0;
            sweep_valid   <= 1'b0;
            sweep_valid2  <= 1'b0;
            task_full     <= 1'b0;
            forward_index <= 9'd0;
            forward_done  <= 1'b0;
            in_flight     <= 5'd0;
            scan_index    <= 9'd0;
            scan_slot     <= 9'd0;
            scan_slot2    <= 9'd0;
            scan_issued   <= 1'b0;
            scan_valid    <= 1'b0;
            scan_valid2   <= 1'b0;
            round         <= 1'b0;
            offer_cell    <= 10'd0;
            offer_cx      <= 6'd0;
            offer_cy      <= 5'd0;
            offers_issued <= 1'b0;
            s1_valid      <= 1'b0;
            s2_valid      <= 1'b0;
            record_count  <= 10'd0;
            live_count    <= 9'd0;
            late          <= 1'b0;
        end else begin
            batch_done   <= 1'b0;
            rec_we       <= 1'b0;

            if (batch_cut)
                cut_seen <= 1'b1;

            if (!clear_done)
                clear_index <= clear_index + 1'b1;

            if (wait_count != 2'd0)
                wait_count <= wait_count - 1'b1;

            // task hand-off to the lowest ready engine
            if (task_take) begin
                task_valid <= {ENGINES{1'b0}};
                task_full  <= 1'b0;
            end else if (task_full && task_valid == {ENGINES{1'b0}})
                task_valid <= task_pick;

            // pass counters, idle outside their states
            if (state != S_REPLACE) begin
                scan_index    <= 9'd0;
                scan_issued   <= 1'b0;
                scan_valid    <= 1'b0;
                scan_valid2   <= 1'b0;
                round         <= 1'b0;
                offer_cell    <= 10'd0;
                offer_cx      <= 6'd0;
                offer_cy      <= 5'd0;
                offers_issued <= 1'b0;
                s1_valid      <= 1'b0;
                s2_valid      <= 1'b0;
            end

            case (state)
                S_IDLE:
                    if (batch_start) begin
                        busy          <= 1'b1;
                        mode          <= batch_mode;
                        prev_buf      <= batch_prev_buf;
                        next_buf      <= batch_next_buf;
                        cand_half     <= batch_cand_half;
                        rec_half      <= batch_rec_half;
                        columns       <= width_cells;
                        rows          <= height_cells;
                        cut_seen      <= 1'b0;
                        clear_index   <= 11'd0;
                        sweep_index   <= 9'd0;
                        sweep_issued  <= 1'b0;
                        sweep_valid   <= 1'b0;
                        sweep_valid2  <= 1'b0;
                        forward_index <= 9'd0;
                        forward_done  <= 1'b0;
                        in_flight     <= 5'd0;
                        task_full     <= 1'b0;
                        task_valid    <= {ENGINES{1'b0}};
                        state         <= S_INIT;
                    end

                // free or keep every slot, mark live ones unfinished
                S_INIT: begin
                    sweep_valid  <= !sweep_issued;
                    sweep_slot   <= sweep_index;
                    sweep_valid2 <= sweep_valid;
                    sweep_slot2  <= sweep_slot;
                    if (!sweep_issued) begin
                        sweep_index <= sweep_index + 1'b1;
                        if (sweep_index == LAST_SLOT)
                            sweep_issued <= 1'b1;
                    end
                    if (sweep_issued && !sweep_valid && !sweep_valid2) begin
                        all_free <= 1'b0;
                        if (mode == MODE_DROP) begin
                            batch_done <= 1'b1;
                            done_count <= 10'd0;
                            done_live  <= 9'd0;
                            done_late  <= 1'b0;
                            busy       <= 1'b0;
                            state      <= S_IDLE;
                        end else if (mode == MODE_SEED)
                            state <= S_REPLACE;
                        else
                            state <= S_DECIDE;
                    end
                end

                // results first, then backward tasks, then forward tasks
                S_DECIDE:
                    if (cut_seen) begin
                        task_valid   <= {ENGINES{1'b0}};
                        task_full    <= 1'b0;
                        wait_count   <= 2'd3;
                        state        <= S_CUT;
                    end else if (|res_valid && clear_done) begin
                        res_ready <= result_pick;
                        state     <= S_RESULT;
                    end else if (!task_full && bq_count != 5'd0)
                        state <= S_BWD_WAIT;
                    else if (!task_full && !forward_done && !in_flight[4])
                        state <= S_FWD_WAIT;
                    else if (forward_done && in_flight == 5'd0)
                        state <= S_REPLACE;

                S_FWD_WAIT: state <= S_FWD_READ;
                S_BWD_WAIT: state <= S_BWD_READ;

                S_FWD_READ: begin
                    if (slot_live) begin
                        task_full   <= 1'b1;
                        task_dir_r  <= 1'b0;
                        task_slot_r <= forward_index;
                        task_x_r    <= slot_x;
                        task_y_r    <= slot_y;
                        in_flight   <= in_flight + 1'b1;
                    end
                    forward_index <= forward_index + 1'b1;
                    if (forward_index == LAST_SLOT)
                        forward_done <= 1'b1;
                    state <= S_DECIDE;
                end

                S_BWD_READ: begin
                    task_full   <= 1'b1;
                    task_dir_r  <= 1'b1;
                    task_slot_r <= bq_head;
                    task_x_r    <= result_pos[30:15];
                    task_y_r    <= result_pos[14:0];
                    state       <= S_DECIDE;
                end

                S_RESULT: begin
                    res_ready <= {ENGINES{1'b0}};
                    if (r_status != ST_PASSED)
                        in_flight <= in_flight - 1'b1;
                    if (r_dir && r_status == ST_PASSED)
                        state <= S_RT_FETCH;
                    else
                        state <= S_DECIDE;
                end

                S_RT_FETCH: state <= S_RT_LOAD;
                S_RT_LOAD:  state <= S_RT_DIFF;
                S_RT_DIFF:  state <= S_RT_Y;
                S_RT_Y:     state <= S_RT_CELL;
                S_RT_CELL:  state <= S_RT_SUM;
                S_RT_SUM:   state <= S_RT_ADDR;
                S_RT_ADDR:  state <= S_RT_TRIP;
                S_RT_TRIP:  state <= S_RT_CHECK;

                S_RT_CHECK:
                    if (trip_fail) begin
                        in_flight <= in_flight - 1'b1;
                        state     <= S_DECIDE;
                    end else
                        state <= S_RT_WAIT;

                S_RT_WAIT:  state <= S_RT_WRITE;

                S_RT_WRITE: begin
                    in_flight <= in_flight - 1'b1;
                    state     <= S_DECIDE;
                end

                // engines drop their tasks, unfinished points stay timed out
                S_CUT:
                    if (wait_count == 2'd0 && engines_idle && clear_done)
                        state <= S_REPLACE;

                S_REPLACE: begin
                    // scanner
                    scan_valid  <= scan_read;
                    scan_slot   <= scan_index;
                    scan_valid2 <= scan_valid;
                    scan_slot2  <= scan_slot;
                    if (scan_read) begin
                        scan_index <= scan_index + 1'b1;
                        if (scan_index == LAST_SLOT)
                            scan_issued <= 1'b1;
                    end

                    // offer pipeline
                    s1_valid <= offer_issue;
                    s1_cell  <= offer_cell;
                    s1_cx    <= offer_cx;
                    s1_cy    <= offer_cy;
                    s2_valid <= s1_valid;
                    if (offer_issue) begin
                        if (offer_cx == columns - 1'b1) begin
                            offer_cx <= 6'd0;
                            if (offer_cy == rows - 1'b1) begin
                                offer_cy   <= 5'd0;
                                offer_cell <= 10'd0;
                                round      <= 1'b1;
                                if (round)
                                    offers_issued <= 1'b1;
                            end else begin
                                offer_cy   <= offer_cy + 1'b1;
                                offer_cell <= offer_cell + 1'b1;
                            end
                        end else begin
                            offer_cx   <= offer_cx + 1'b1;
                            offer_cell <= offer_cell + 1'b1;
                        end
                    end

                    if (clear_done && (no_free || offers_over)) begin
                        sweep_index  <= 9'd0;
                        sweep_issued <= 1'b0;
                        sweep_valid  <= 1'b0;
                        sweep_valid2 <= 1'b0;
                        record_count <= 10'd0;
                        live_count   <= 9'd0;
                        late         <= 1'b0;
                        state        <= S_RECORD;
                    end
                end

                // one record per slot live before or after the batch
                S_RECORD: begin
                    sweep_valid  <= !sweep_issued;
                    sweep_slot   <= sweep_index;
                    sweep_valid2 <= sweep_valid;
                    sweep_slot2  <= sweep_slot;
                    if (!sweep_issued) begin
                        sweep_index <= sweep_index + 1'b1;
                        if (sweep_index == LAST_SLOT)
                            sweep_issued <= 1'b1;
                    end
                    if (sweep_valid2) begin
                        rec_we   <= record_due;
                        rec_addr <= {rec_half, record_count[8:0]};
                        rec_data <= {1'b0,
                                     record_open ? residual_rdata : 20'd0,
                                     live_after ? result_pos[14:0] : 15'd0,
                                     live_after ? result_pos[30:15] : 16'd0,
                                     slot_y, slot_x,
                                     result_seed, result_status, sweep_slot2};
                        if (record_due)
                            record_count <= record_count + 1'b1;
                        if (live_after)
                            live_count <= live_count + 1'b1;
                        if (result_status == ST_TIMEOUT)
                            late <= 1'b1;
                    end
                    if (sweep_issued && !sweep_valid && !sweep_valid2) begin
                        batch_done <= 1'b1;
                        done_count <= record_count;
                        done_live  <= live_count;
                        done_late  <= late;
                        busy       <= 1'b0;
                        state      <= S_IDLE;
                    end
                end

                S_ABORT:
                    if (wait_count == 2'd0 && engines_idle) begin
                        busy  <= 1'b0;
                        state <= S_IDLE;
                    end

                default:
                    state <= S_IDLE;
            endcase

            // clock loss overrides everything
            if (batch_abort) begin
                busy         <= 1'b1;
                batch_done   <= 1'b0;
                rec_we       <= 1'b0;
                all_free     <= 1'b1;
                task_valid   <= {ENGINES{1'b0}};
                task_full    <= 1'b0;
                res_ready    <= {ENGINES{1'b0}};
                wait_count   <= 2'd3;
                state        <= S_ABORT;
            end
        end

    // Give every engine and the fetch unit its own abort flop, so that each
    // copy can be placed beside the logic that it stops. The flop is set in
    // the cycle after a clock loss or after S_DECIDE sees the cutoff.
    wire             abort_next = batch_abort || (state == S_DECIDE && cut_seen);
    reg  [ENGINES:0] abort_copies;

    genvar copy;
    generate
        for (copy = 0; copy <= ENGINES; copy = copy + 1) begin : abort_copy
            (* keep *)
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    abort_copies[copy] <= 1'b0;
                else
                    abort_copies[copy] <= abort_next;
        end
    endgenerate

    assign engine_abort = abort_copies;

    // data registers
    always @(posedge clk) begin
        if (state == S_DECIDE) begin : latch_result
            integer e;
            for (e = 0; e < ENGINES; e = e + 1)
                if (result_pick[e]) begin
                    r_dir    <= res_dir[e];
                    r_slot   <= res_slot[e*9 +: 9];
                    r_status <= res_status[e*3 +: 3];
                    r_x      <= res_x[e*17 +: 17];
                    r_y      <= res_y[e*16 +: 16];
                    r_iter   <= res_iter[e*4 +: 4];
                    r_code   <= res_code[e*16 +: 16];
                end
        end

        case (state)
            S_RT_LOAD: begin
                p_x   <= slot_x;
                p_y   <= slot_y;
                q_pos <= result_pos;
            end
            S_RT_DIFF:
                ey <= ey_next;
            S_RT_CELL:
                square_sum <= {1'b0, product};
            S_RT_SUM:
                square_sum <= square_sum + {1'b0, product};
            S_RT_ADDR:
                q_cell <= product[9:0] + {4'd0, q_pos[30:25]};

            // the 37-bit compare gets a state of its own
            S_RT_TRIP:
                trip_fail <= square_sum > {1'b0, product};
            default: ;
        endcase

        s2_cell <= s1_cell;
        s2_cx   <= s1_cx;
        s2_cy   <= s1_cy;
        s2_cand <= cand_rd_data;
    end

endmodule
