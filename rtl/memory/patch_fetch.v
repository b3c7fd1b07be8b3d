// Patch fetch

module patch_fetch #(
    parameter ENGINES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  abort,
    output reg                   idle,

    input  wire [10:0]           set_width,
    input  wire [9:0]            set_height,

    input  wire [ENGINES-1:0]    fq_valid,
    output reg  [ENGINES-1:0]    fq_ready,
    input  wire [ENGINES-1:0]    fq_kind,
    input  wire [ENGINES-1:0]    fq_ctx,
    input  wire [ENGINES*2-1:0]  fq_buffer,
    input  wire [ENGINES*2-1:0]  fq_level,
    input  wire [ENGINES*12-1:0] fq_x,
    input  wire [ENGINES*11-1:0] fq_y,

    output reg  [ENGINES-1:0]    pw_valid,
    output reg                   pw_ctx,
    output reg                   pw_kind,
    output reg  [9:0]            pw_addr,
    output reg  [35:0]           pw_data,
    output reg  [ENGINES-1:0]    pw_done,

    output wire                  rq_valid,
    input  wire                  rq_ready,
    output wire [32:0]           rq_data,

    input  wire                  rs_valid,
    output wire                  rs_ready,
    input  wire [44:0]           rs_data
);

    localparam MAX_ROWS = 8;

    // reflect-101 index, clamped to the image
    function [10:0] mirror;
        input signed [13:0] a;
        input [10:0] n;
        reg signed [13:0] size, low, high;
        begin
            size = {3'b000, n};
            low  = -a;
            high = 2 * size - 14'sd2 - a;
            if (a < 0)
                mirror = (a + size <= 0) ? n - 1'b1 : low[10:0];
            else if (a >= size)
                mirror = (a > 2 * size - 14'sd2) ? 11'd0 : high[10:0];
            else
                mirror = a[10:0];
        end
    endfunction

    function [10:0] level_width;
        input [1:0] level;
        level_width = set_width >> level;
    endfunction

    function [10:0] level_height;
        input [1:0] level;
        level_height = {1'b0, set_height} >> level;
    endfunction

    integer i, j;

    // ------------------------------------------------------------------
    // patch slots, one per engine

    reg [ENGINES-1:0] busy;
    reg [ENGINES-1:0] issuing;
    reg [ENGINES-1:0] mapped;
    reg               slot_kind   [0:ENGINES-1];
    reg               slot_ctx    [0:ENGINES-1];
    reg [1:0]         slot_buffer [0:ENGINES-1];
    reg [1:0]         slot_level  [0:ENGINES-1];
    reg [11:0]        slot_x      [0:ENGINES-1];
    reg [10:0]        slot_y      [0:ENGINES-1];
    reg [8:0]         slot_w0     [0:ENGINES-1];
    reg [3:0]         slot_words  [0:ENGINES-1];
    reg [4:0]         slot_row    [0:ENGINES-1];

    reg               aborting;
    wire              stop = abort || aborting;

    // Grant the next engine round robin from registered requests, and drive
    // the grant straight out as ready, so no path between this unit and an
    // engine has logic on both sides. A request seen here is one cycle old.
    // It is still up when its grant arrives, because an engine drops it only
    // on its own accept or an abort, and both hold off the next grant, so
    // accept below is the engines' handshake exactly.
    reg  [1:0] accept_next;
    reg  [1:0] accept_pick;
    reg  [ENGINES-1:0] request;
    reg  [ENGINES-1:0] grant;
    reg  [1:0] grant_pick;
    reg  [1:0] grant_try;
    reg        grant_any;
    reg        setup_busy;

    always @* begin
        grant_pick = accept_next;
        grant_any  = 1'b0;
        for (i = ENGINES - 1; i >= 0; i = i - 1) begin
            grant_try = accept_next + i[1:0];
            if (request[grant_try] && !busy[grant_try]) begin
                grant_pick = grant_try;
                grant_any  = 1'b1;
            end
        end
        fq_ready = grant;
    end

    // An abort in a cycle that carries a grant is seen by both sides at
    // once, and each drops the accepted request.
    wire accept = |(grant & request);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            request     <= 0;
            grant       <= 0;
            accept_pick <= 2'd0;
        end else begin
            request <= fq_valid;
            grant   <= 0;
            if (grant_any && !setup_busy && !accept && !stop)
                grant[grant_pick] <= 1'b1;
            accept_pick <= grant_pick;
        end

`ifndef SYNTHESIS
    // check that the registered request gives the engines' handshake
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (rst_n && (fq_valid & fq_ready) != (accept ? {{(ENGINES-1){1'b0}}, 1'b1} << accept_pick : {ENGINES{1'b0}})) begin
            $display("FAIL patch_fetch: accept differs from the engine handshake");
            $fatal(1);
        end
    /* verilator lint_on SYNCASYNCNET */
`endif

    // ------------------------------------------------------------------
    // patch setup: word run of the columns, then the column table

    localparam SETUP_LOAD = 3'd0, SETUP_LEFT = 3'd1, SETUP_RIGHT = 3'd2, SETUP_BOUNDS = 3'd3,
               SETUP_DIVIDE = 3'd4, SETUP_STORE = 3'd5, SETUP_TABLE = 3'd6, SETUP_DRAIN = 3'd7;

    reg [2:0]         setup_state;
    reg [1:0]         setup_slot;
    reg               setup_kind;
    reg signed [13:0] setup_left;
    reg signed [13:0] setup_right;
    reg signed [13:0] setup_column;
    reg [10:0]        setup_width;
    reg [10:0]        setup_min;
    reg [10:0]        setup_source;
    reg               setup_zero, setup_edge;
    reg [10:0]        divide_min, divide_max;
    reg [10:0]        quotient_min, quotient_max;
    reg [1:0]         remainder_min, remainder_max;
    reg [10:0]        run_start;
    reg [4:0]         setup_count;

    wire [2:0]  step_min = {remainder_min, divide_min[10]};
    wire [2:0]  step_max = {remainder_max, divide_max[10]};
    wire [10:0] setup_max = setup_source;
    wire [10:0] bound_min = setup_zero ? 11'd0 : (setup_min < setup_max ? setup_min : setup_max);
    wire [10:0] bound_max = setup_edge ? setup_width - 1'b1 : (setup_min > setup_max ? setup_min : setup_max);
    wire        table_done;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            setup_busy  <= 1'b0;
            setup_state <= SETUP_LOAD;
            setup_slot  <= 2'd0;
            accept_next <= 2'd0;
            setup_count <= 5'd0;
        end else if (stop) begin
            setup_busy  <= 1'b0;
            setup_state <= SETUP_LOAD;
        end else if (accept) begin
            setup_busy  <= 1'b1;
            setup_state <= SETUP_LOAD;
            setup_slot  <= accept_pick;
            accept_next <= accept_pick + 1'b1;
        end else if (setup_busy)
            case (setup_state)
                SETUP_LOAD:   setup_state <= SETUP_LEFT;
                SETUP_LEFT:   setup_state <= SETUP_RIGHT;
                SETUP_RIGHT:  setup_state <= SETUP_BOUNDS;
                SETUP_BOUNDS: begin
                    setup_state <= SETUP_DIVIDE;
                    setup_count <= 5'd10;
                end
                SETUP_DIVIDE: begin
                    if (setup_count == 5'd0)
                        setup_state <= SETUP_STORE;
                    setup_count <= setup_count - 1'b1;
                end
                SETUP_STORE: begin
                    setup_state <= SETUP_TABLE;
                    setup_count <= setup_kind ? 5'd23 : 5'd17;
                end
                SETUP_TABLE: begin
                    if (setup_count == 5'd0)
                        setup_state <= SETUP_DRAIN;
                    setup_count <= setup_count - 1'b1;
                end
                SETUP_DRAIN: if (table_done) setup_busy <= 1'b0;
                default:     setup_state <= SETUP_LOAD;
            endcase

    always @(posedge clk) begin
        // take the patch from its slot
        if (setup_state == SETUP_LOAD) begin
            setup_kind   <= slot_kind[setup_slot];
            setup_left   <= {{2{slot_x[setup_slot][11]}}, slot_x[setup_slot]};
            setup_right  <= {{2{slot_x[setup_slot][11]}}, slot_x[setup_slot]}
                            + (slot_kind[setup_slot] ? 14'sd23 : 14'sd17);
            setup_column <= {{2{slot_x[setup_slot][11]}}, slot_x[setup_slot]};
            setup_width  <= level_width(slot_level[setup_slot]);
        end

        // mirror both ends and note the edges inside the run
        setup_source <= mirror(setup_column, setup_width);
        if (setup_state == SETUP_LEFT) begin
            setup_zero   <= setup_left <= 0 && setup_right >= 0;
            setup_edge   <= setup_left < $signed({3'b000, setup_width})
                            && setup_right >= $signed({3'b000, setup_width}) - 1;
            setup_column <= setup_right;
        end
        if (setup_state == SETUP_RIGHT)
            setup_min <= setup_source;

        // smallest and largest source column
        if (setup_state == SETUP_BOUNDS) begin
            divide_min    <= bound_min;
            divide_max    <= bound_max;
            run_start     <= bound_min;
            remainder_min <= 2'd0;
            remainder_max <= 2'd0;
            setup_column  <= setup_left;
        end

        // divide both by three, one bit a cycle
        if (setup_state == SETUP_DIVIDE) begin
            divide_min    <= {divide_min[9:0], 1'b0};
            divide_max    <= {divide_max[9:0], 1'b0};
            quotient_min  <= {quotient_min[9:0], step_min >= 3'd3};
            quotient_max  <= {quotient_max[9:0], step_max >= 3'd3};
            remainder_min <= step_min >= 3'd3 ? step_min[1:0] - 2'd3 : step_min[1:0];
            remainder_max <= step_max >= 3'd3 ? step_max[1:0] - 2'd3 : step_max[1:0];
        end

        // run starts at the first pixel of its first word
        if (setup_state == SETUP_STORE)
            run_start <= run_start - {9'd0, remainder_min};

        // walk the patch columns
        if (setup_state == SETUP_TABLE)
            setup_column <= setup_column + 14'sd1;
    end

    // column table entries: pixel index within the word run
    reg [1:0]  map_valid;
    reg [1:0]  map_last;
    reg [4:0]  map_pixel;
    wire [10:0] map_offset = setup_source - run_start;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            map_valid <= 2'd0;
            map_last  <= 2'd0;
        end else begin
            map_valid <= {map_valid[0] && !stop, setup_busy && setup_state == SETUP_TABLE && !stop};
            map_last  <= {map_last[0], setup_busy && setup_state == SETUP_TABLE && setup_count == 5'd0};
        end

    always @(posedge clk)
        map_pixel <= map_offset[4:0];

    // split into word and lane, and gather three columns
    reg [3:0]  gather_word [0:2];
    reg [1:0]  gather_lane [0:2];
    reg [1:0]  gather_column;
    reg [2:0]  gather_triplet;
    reg        gather_write;
    reg        gather_last;
    reg [3:0]  word_now;
    reg [1:0]  lane_now;

    always @* begin
        word_now = 4'd0;
        lane_now = 2'd0;
        lane_now = map_pixel[1:0];
        for (j = 1; j < 9; j = j + 1)
            if ({27'd0, map_pixel} >= 3 * j) begin
                word_now = j[3:0];
                lane_now = map_pixel[1:0] - j[1:0] - {j[0], 1'b0};
            end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            gather_column  <= 2'd0;
            gather_triplet <= 3'd0;
            gather_write   <= 1'b0;
            gather_last    <= 1'b0;
        end else begin
            gather_write <= map_valid[1] && gather_column == 2'd2;
            gather_last  <= map_valid[1] && map_last[1];
            if (stop || (setup_busy && setup_state == SETUP_STORE)) begin
                gather_column  <= 2'd0;
                gather_triplet <= 3'd0;
            end else if (map_valid[1]) begin
                gather_column <= gather_column == 2'd2 ? 2'd0 : gather_column + 1'b1;
                if (gather_column == 2'd2)
                    gather_triplet <= gather_triplet + 1'b1;
            end
        end

    always @(posedge clk)
        if (map_valid[1]) begin
            gather_word[gather_column] <= word_now;
            gather_lane[gather_column] <= lane_now;
        end

    assign table_done = gather_last;

    // The pixels of three adjacent columns lie within two adjacent words,
    // because mirror() moves by at most one from column to column.
    reg [3:0]  table_first;
    reg [12:0] column_table [0:31];
    reg [2:0]  table_triplet;

    always @* begin
        table_first = gather_word[0];
        if (gather_word[1] < table_first) table_first = gather_word[1];
        if (gather_word[2] < table_first) table_first = gather_word[2];
    end

    always @(posedge clk) begin
        if (map_valid[1] && gather_column == 2'd2)
            table_triplet <= gather_triplet;
        if (gather_write)
            column_table[{setup_slot, table_triplet}] <= {
                table_first,
                gather_word[2] != table_first, gather_word[1] != table_first, gather_word[0] != table_first,
                gather_lane[2], gather_lane[1], gather_lane[0]};
    end

    // ------------------------------------------------------------------
    // slot state

    localparam ISSUE_IDLE = 3'd0, ISSUE_LOAD = 3'd1, ISSUE_ROW = 3'd2, ISSUE_SCALE = 3'd3,
               ISSUE_ADD = 3'd4, ISSUE_SEND = 3'd5;

    reg  [2:0] issue_state;
    reg  [1:0] issue_slot;
    reg  [4:0] issue_row;
    reg  [1:0] issue_next;
    reg  [1:0] issue_pick;
    reg  [1:0] issue_try;
    reg        issue_any;
    reg  [1:0] pick_next;
    reg        pick_any;
    reg  [3:0] in_flight;
    reg  [ENGINES-1:0] slot_final;
    wire       issue_start = issue_state == ISSUE_IDLE && issue_any && in_flight < MAX_ROWS && !stop;
    reg        done_pending;
    reg [1:0]  done_slot;

    // The pick is registered. It is one cycle old when the state machine
    // comes back to idle, and a slot leaves issuing only at its own start.
    always @* begin
        pick_next = issue_next;
        pick_any  = 1'b0;
        for (j = ENGINES - 1; j >= 0; j = j - 1) begin
            issue_try = issue_next + j[1:0];
            if (issuing[issue_try]) begin
                pick_next = issue_try;
                pick_any  = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            issue_pick <= 2'd0;
            issue_any  <= 1'b0;
        end else begin
            issue_pick <= pick_next;
            issue_any  <= pick_any && !issue_start;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            busy    <= 0;
            issuing <= 0;
            mapped  <= 0;
        end else if (stop) begin
            busy    <= 0;
            issuing <= 0;
            mapped  <= 0;
        end else begin
            if (accept)
                busy[accept_pick] <= 1'b1;
            if (setup_busy && setup_state == SETUP_STORE)
                issuing[setup_slot] <= 1'b1;
            if (table_done)
                mapped[setup_slot] <= 1'b1;
            if (issue_start && slot_final[issue_pick])
                issuing[issue_pick] <= 1'b0;
            if (done_pending) begin
                busy[done_slot]   <= 1'b0;
                mapped[done_slot] <= 1'b0;
            end
        end

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : slots
            always @(posedge clk) begin
                if (accept && accept_pick == e) begin
                    slot_kind[e]   <= fq_kind[e];
                    slot_ctx[e]    <= fq_ctx[e];
                    slot_buffer[e] <= fq_buffer[e*2 +: 2];
                    slot_level[e]  <= fq_level[e*2 +: 2];
                    slot_x[e]      <= fq_x[e*12 +: 12];
                    slot_y[e]      <= fq_y[e*11 +: 11];
                end
                if (setup_busy && setup_state == SETUP_STORE && setup_slot == e) begin
                    slot_w0[e]    <= quotient_min[8:0];
                    slot_words[e] <= quotient_max[3:0] - quotient_min[3:0] + 1'b1;
                end
                if (accept && accept_pick == e) begin
                    slot_row[e]   <= 5'd0;
                    slot_final[e] <= 1'b0;
                end else if (issue_start && issue_pick == e) begin
                    slot_row[e]   <= slot_row[e] + 1'b1;
                    slot_final[e] <= slot_row[e] == (slot_kind[e] ? 5'd22 : 5'd16);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // row requests

    reg signed [13:0] issue_line;
    reg [10:0] issue_height;
    reg [10:0] issue_source;
    reg [16:0] issue_times;
    reg [20:0] issue_base;
    reg [20:0] issue_addr;
    reg [3:0]  issue_words;
    reg [1:0]  issue_level;

    wire [18:0] level_offset = issue_level == 2'd0 ? 19'd0 :
                               issue_level == 2'd1 ? 19'd341600 : 19'd427200;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            issue_state <= ISSUE_IDLE;
            issue_next  <= 2'd0;
        end else if (stop)
            issue_state <= ISSUE_IDLE;
        else
            case (issue_state)
                ISSUE_IDLE: if (issue_start) begin
                    issue_state <= ISSUE_LOAD;
                    issue_next  <= issue_pick + 1'b1;
                end
                ISSUE_LOAD:  issue_state <= ISSUE_ROW;
                ISSUE_ROW:   issue_state <= ISSUE_SCALE;
                ISSUE_SCALE: issue_state <= ISSUE_ADD;
                ISSUE_ADD:   issue_state <= ISSUE_SEND;
                ISSUE_SEND:  if (rq_ready) issue_state <= ISSUE_IDLE;
                default:     issue_state <= ISSUE_IDLE;
            endcase

    always @(posedge clk) begin
        if (issue_start) begin
            issue_slot <= issue_pick;
            issue_row  <= slot_row[issue_pick];
        end

        // take the slot fields
        if (issue_state == ISSUE_LOAD) begin
            issue_line   <= {{3{slot_y[issue_slot][10]}}, slot_y[issue_slot]} + {9'd0, issue_row};
            issue_height <= level_height(slot_level[issue_slot]);
            issue_level  <= slot_level[issue_slot];
            issue_words  <= slot_words[issue_slot];
            issue_base   <= {slot_buffer[issue_slot], 19'd0} + {12'd0, slot_w0[issue_slot]};
        end

        // mirror the row
        if (issue_state == ISSUE_ROW) begin
            issue_source <= mirror(issue_line, issue_height);
            issue_base   <= issue_base + {2'b00, level_offset};
        end

        // multiply by 107, the level 2 pitch
        if (issue_state == ISSUE_SCALE)
            issue_times <= ({6'd0, issue_source} << 7) - ({6'd0, issue_source} << 4)
                         - ({6'd0, issue_source} << 2) - {6'd0, issue_source};

        // pitches 427 = 4 x 107 - 1 and 214 = 2 x 107
        if (issue_state == ISSUE_ADD)
            case (issue_level)
                2'd0:    issue_addr <= issue_base + ({2'b00, issue_times, 2'b00} - {10'd0, issue_source});
                2'd1:    issue_addr <= issue_base + {3'b000, issue_times, 1'b0};
                default: issue_addr <= issue_base + {4'b0000, issue_times};
            endcase
    end

    assign rq_valid = issue_state == ISSUE_SEND && !stop;
    assign rq_data  = {issue_addr, issue_words, 1'b0, issue_slot, issue_row};

    // ------------------------------------------------------------------
    // response words into the row buffer

    reg [35:0] row_ram_a [0:15];
    reg [35:0] row_ram_b [0:15];
    reg [3:0]  write_ptr;
    reg [4:0]  used;
    reg [3:0]  row_start;
    reg [3:0]  row_count;

    // row queue in flops, so the walker reads its head without a RAM
    (* ram_style = "logic" *) reg [1:0] queue_engine [0:3];
    (* ram_style = "logic" *) reg [4:0] queue_row    [0:3];
    (* ram_style = "logic" *) reg [3:0] queue_start  [0:3];
    (* ram_style = "logic" *) reg [3:0] queue_count  [0:3];
    (* ram_style = "logic" *) reg       queue_kind   [0:3];
    (* ram_style = "logic" *) reg [9:0] queue_base   [0:3];
    reg [1:0]  queue_wr, queue_rd;
    reg [2:0]  queue_level;

    wire       row_free;
    wire [3:0] row_free_count;
    wire       queue_pop;

    // Room for one more word and one more row is registered for both
    // outcomes of this cycle's take. A row leaving the queue is counted a
    // cycle late, which only costs a cycle when four rows are queued.
    reg        room;
    wire [4:0] used_kept = used - (row_free ? {1'b0, row_free_count} : 5'd0);

    assign rs_ready = aborting || (!abort && room);

    wire take       = rs_valid && rs_ready;
    wire take_row   = take && rs_data[36];
    wire keep       = take && !stop;
    wire queue_push = keep && rs_data[36];

    // first patch address of the row, row * 24 or row * 18
    wire       push_kind = slot_kind[rs_data[43:42]];
    wire [9:0] push_base = push_kind ? {rs_data[41:37], 4'b0000} + {1'b0, rs_data[41:37], 3'b000}
                                     : {rs_data[41:37], 4'b0000} + {3'b000, rs_data[41:37], 1'b0};

    always @(posedge clk)
        if (keep) begin
            row_ram_a[write_ptr] <= rs_data[35:0];
            row_ram_b[write_ptr] <= rs_data[35:0];
        end

    always @(posedge clk)
        if (queue_push) begin
            queue_engine[queue_wr] <= rs_data[43:42];
            queue_row[queue_wr]    <= rs_data[41:37];
            queue_start[queue_wr]  <= row_count == 4'd0 ? write_ptr : row_start;
            queue_count[queue_wr]  <= row_count + 1'b1;
            queue_kind[queue_wr]   <= push_kind;
            queue_base[queue_wr]   <= push_base;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_ptr   <= 4'd0;
            used        <= 5'd0;
            row_start   <= 4'd0;
            row_count   <= 4'd0;
            queue_wr    <= 2'd0;
            queue_rd    <= 2'd0;
            queue_level <= 3'd0;
            in_flight   <= 4'd0;
            aborting    <= 1'b0;
            room        <= 1'b1;
        end else begin
            in_flight <= in_flight + (rq_valid && rq_ready) - take_row;

            // drain every row already requested
            if (abort)
                aborting <= 1'b1;
            else if (in_flight == 4'd0 || (in_flight == 4'd1 && take_row))
                aborting <= 1'b0;

            if (stop) begin
                write_ptr   <= 4'd0;
                used        <= 5'd0;
                row_count   <= 4'd0;
                queue_wr    <= 2'd0;
                queue_rd    <= 2'd0;
                queue_level <= 3'd0;
                room        <= 1'b1;
            end else begin
                room <= (keep ? used_kept <= 5'd14 : used_kept <= 5'd15)
                        && (queue_push ? queue_level <= 3'd2 : queue_level <= 3'd3);
                if (keep) begin
                    write_ptr <= write_ptr + 1'b1;
                    if (row_count == 4'd0)
                        row_start <= write_ptr;
                    row_count <= rs_data[36] ? 4'd0 : row_count + 1'b1;
                end
                used        <= used_kept + keep;
                queue_wr    <= queue_wr + queue_push;
                queue_rd    <= queue_rd + queue_pop;
                queue_level <= queue_level + queue_push - queue_pop;
            end
        end

    // ------------------------------------------------------------------
    // row walker, one triplet a cycle

    reg        walk_active;
    reg        walk_final;
    reg        walk_kind;
    reg [1:0]  walk_engine;
    reg [4:0]  walk_row;
    reg [3:0]  walk_start;
    reg [3:0]  walk_count;
    reg [2:0]  walk_triplet;
    reg [9:0]  walk_addr;

    wire [1:0] head_engine  = queue_engine[queue_rd];
    wire       walk_row_end = walk_active && walk_final;
    wire       walk_load    = queue_level != 3'd0 && mapped[head_engine] && (!walk_active || walk_final);

    assign queue_pop = walk_load && !stop;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            walk_active <= 1'b0;
        else if (stop)
            walk_active <= 1'b0;
        else if (walk_load)
            walk_active <= 1'b1;
        else if (walk_row_end)
            walk_active <= 1'b0;

    always @(posedge clk)
        if (walk_load) begin
            walk_engine  <= head_engine;
            walk_kind    <= queue_kind[queue_rd];
            walk_row     <= queue_row[queue_rd];
            walk_start   <= queue_start[queue_rd];
            walk_count   <= queue_count[queue_rd];
            walk_triplet <= 3'd0;
            walk_final   <= 1'b0;
            walk_addr    <= queue_base[queue_rd];
        end else if (walk_active) begin
            walk_triplet <= walk_triplet + 1'b1;
            walk_final   <= walk_triplet == (walk_kind ? 3'd6 : 3'd4);
            walk_addr    <= walk_addr + 10'd3;
        end

    // ------------------------------------------------------------------
    // unpack pipeline

    // stage 1: column table
    reg        s1_valid;
    reg [12:0] s1_entry;
    reg [3:0]  s1_start;
    reg [3:0]  s1_count;
    reg        s1_row_end, s1_patch_end;
    reg [1:0]  s1_engine;
    reg [9:0]  s1_addr;

    always @(posedge clk) begin
        s1_entry     <= column_table[{walk_engine, walk_triplet}];
        s1_start     <= walk_start;
        s1_count     <= walk_count;
        s1_row_end   <= walk_row_end;
        s1_patch_end <= walk_row_end && walk_row == (walk_kind ? 5'd23 : 5'd17);
        s1_engine    <= walk_engine;
        s1_addr      <= walk_addr;
    end

    // stage 2: both words of the triplet
    reg        s2_valid;
    reg [35:0] s2_first, s2_second;
    reg [8:0]  s2_select;
    reg        s2_patch_end;
    reg [1:0]  s2_engine;
    reg [9:0]  s2_addr;

    wire [3:0] read_first = s1_start + s1_entry[12:9];

    assign row_free       = s1_valid && s1_row_end;
    assign row_free_count = s1_count;

    always @(posedge clk) begin
        s2_first     <= row_ram_a[read_first];
        s2_second    <= row_ram_b[read_first + 1'b1];
        s2_select    <= s1_entry[8:0];
        s2_patch_end <= s1_patch_end;
        s2_engine    <= s1_engine;
        s2_addr      <= s1_addr;
    end

    // stage 3: pick the pixels
    reg [11:0] pick [0:2];

    always @* begin
        for (i = 0; i < 3; i = i + 1)
            case ({s2_select[6 + i], s2_select[2*i +: 2]})
                3'b000:  pick[i] = s2_first[11:0];
                3'b001:  pick[i] = s2_first[23:12];
                3'b010:  pick[i] = s2_first[35:24];
                3'b100:  pick[i] = s2_second[11:0];
                3'b101:  pick[i] = s2_second[23:12];
                default: pick[i] = s2_second[35:24];
            endcase
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            s1_valid     <= 1'b0;
            s2_valid     <= 1'b0;
            pw_valid     <= 0;
            pw_done      <= 0;
            done_pending <= 1'b0;
            done_slot    <= 2'd0;
        end else begin
            s1_valid     <= walk_active && !stop;
            s2_valid     <= s1_valid && !stop;
            pw_valid     <= 0;
            if (s2_valid && !stop)
                pw_valid[s2_engine] <= 1'b1;
            done_pending <= s2_valid && s2_patch_end && !stop;
            done_slot    <= s2_engine;
            pw_done      <= 0;
            if (done_pending && !stop)
                pw_done[done_slot] <= 1'b1;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pw_data <= 36'd0;
            pw_addr <= 10'd0;
            pw_ctx  <= 1'b0;
            pw_kind <= 1'b0;
        end else if (s2_valid) begin
            pw_data <= {pick[2], pick[1], pick[0]};
            pw_addr <= s2_addr;
            pw_ctx  <= slot_ctx[s2_engine];
            pw_kind <= slot_kind[s2_engine];
        end

    // Register idle, because it crosses the channel to the point table.
    // It lags the fetch by a cycle and is forced low in the cycle after an
    // abort, so after an abort it stays low until the fetch has drained. The
    // point table reads it only from the third cycle after its abort.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            idle <= 1'b1;
        else
            idle <= !abort && !aborting && in_flight == 4'd0 && busy == 0 && !setup_busy
                 && map_valid == 2'd0 && issue_state == ISSUE_IDLE && queue_level == 3'd0
                 && !walk_active && !s1_valid && !s2_valid && !done_pending;

endmodule
