// SRAM controller and arbiter

module sram_ctrl #(
    parameter READ_CYCLES = 4,
    parameter WATERMARK   = 64
) (
    input  wire        clk,
    input  wire        clk_rd,
    input  wire        rst_n,

    input  wire        wf_valid,
    output wire        wf_ready,
    input  wire [56:0] wf_data,
    input  wire [9:0]  wf_level,

    input  wire        rq_valid,
    output wire        rq_ready,
    input  wire [32:0] rq_data,

    output wire        rs_valid,
    input  wire        rs_ready,
    output wire [44:0] rs_data,

    output reg         frame_written,
    output reg         frame_written_error,

    output reg  [20:0] sram_addr,
    output reg  [35:0] sram_dq_out,
    output reg         sram_dq_oe,
    input  wire [35:0] sram_dq_in,
    output reg         sram_ce_n,
    output reg         sram_we_n,
    output reg         sram_oe_n
);

    localparam QUEUE_LOG2 = 4;
    localparam QUEUE      = 1 << QUEUE_LOG2;
    localparam MAX_WORDS  = 10;

    // write FIFO head
    wire [20:0] wf_addr   = wf_data[56:36];
    wire        wf_marker = wf_data[56:55] == 2'b11;
    wire        urgent    = wf_level >= WATERMARK;

    // read burst in progress
    reg  [20:0] burst_addr;
    reg  [3:0]  burst_left;
    reg  [7:0]  burst_tag;
    wire        burst_active = burst_left != 4'd0;

    // A read never follows a write on the next cycle. The write data is
    // centred on the SRAM clock and still driven when the read would turn
    // the SRAM outputs on.
    reg  [1:0]  write_pending;

    // Free places in the response queue, counted down at the accept of a
    // request and up one cycle after a word leaves the queue. A request is
    // taken only while MAX_WORDS places are free, so its data can always be
    // pushed. The flag is registered to keep the credit sum off the accept path.
    reg  [QUEUE_LOG2:0] free;
    reg                 room;
    reg                 popped;

    // A write never follows a read on the next cycle either. Its data would
    // be driven at the pins while the read data that the capture flop still
    // needs is arriving there.
    reg         read_recent;

    wire [3:0]  rq_words = rq_data[11:8];
    wire        write_go = wf_valid && !read_recent && (urgent || !burst_active);
    wire        read_go  = burst_active && !(urgent && wf_valid) && !write_pending[0];
    wire        burst_end = !burst_active || (burst_left == 4'd1 && read_go);
    wire        rq_take  = rq_valid && burst_end && room;

    assign wf_ready = write_go;
    assign rq_ready = burst_end && room;

    wire        queue_pop = rs_valid && rs_ready;

    // credits for both outcomes of the accept
    wire [QUEUE_LOG2:0] free_keep = free + {4'd0, popped};
    wire [QUEUE_LOG2:0] free_take = free_keep - {1'b0, rq_words};
    wire [QUEUE_LOG2:0] need_take = {1'b0, rq_words} + MAX_WORDS;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            burst_addr <= 21'd0;
            burst_left <= 4'd0;
            burst_tag  <= 8'd0;
            free       <= QUEUE;
            room       <= 1'b1;
            popped     <= 1'b0;
            read_recent <= 1'b0;
        end else begin
            read_recent <= read_go;
            if (rq_take) begin
                burst_addr <= rq_data[32:12];
                burst_left <= rq_words;
                burst_tag  <= rq_data[7:0];
            end else if (read_go) begin
                burst_addr <= burst_addr + 1'b1;
                burst_left <= burst_left - 1'b1;
            end
            popped <= queue_pop;
            free   <= rq_take ? free_take : free_keep;
            room   <= rq_take ? free_keep >= need_take : free_keep >= MAX_WORDS;
        end

    // command registers, placed in the I/O cells
    wire do_write = write_go && !wf_marker;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sram_ce_n <= 1'b1;
            sram_we_n <= 1'b1;
            sram_oe_n <= 1'b1;
            sram_addr <= 21'd0;
        end else begin
            sram_ce_n <= !(do_write || read_go);
            sram_we_n <= !do_write;
            sram_oe_n <= 1'b0;
            if (do_write)
                sram_addr <= wf_addr;
            else if (read_go)
                sram_addr <= burst_addr;
        end

    // write data two cycles after its command
    reg [35:0] write_data [0:1];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_pending <= 2'b00;
            write_data[0] <= 36'd0;
            write_data[1] <= 36'd0;
            sram_dq_oe    <= 1'b0;
            sram_dq_out   <= 36'd0;
        end else begin
            write_pending <= {write_pending[0], do_write};
            sram_dq_oe    <= write_pending[1];
            if (do_write)
                write_data[0] <= wf_data[35:0];
            if (write_pending[0])
                write_data[1] <= write_data[0];
            if (write_pending[1])
                sram_dq_out <= write_data[1];
        end

    // Report a frame marker only once the frame's last write has reached
    // the SRAM, which takes three cycles after its command.
    reg [2:0] marker_delay;
    reg [2:0] marker_error;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            marker_delay        <= 3'd0;
            marker_error        <= 3'd0;
            frame_written       <= 1'b0;
            frame_written_error <= 1'b0;
        end else begin
            marker_delay  <= {marker_delay[1:0], write_go && wf_marker};
            marker_error  <= {marker_error[1:0], wf_data[0]};
            frame_written <= marker_delay[2];
            if (marker_delay[2])
                frame_written_error <= marker_error[2];
        end

    // capture read data on clk_rd with nothing in front of the flop
    reg [35:0] dq_capture;

    always @(posedge clk_rd)
        dq_capture <= sram_dq_in;

    // Move the captured word to clk on the next clk edge. The two clocks
    // come from one PLL at a fixed phase, so this is a timed single-cycle
    // path of one period less the read phase.
    reg [35:0] dq_read;

    always @(posedge clk)
        dq_read <= dq_capture;

    // track each read command until its word is in dq_read
    reg [READ_CYCLES:0] track_valid;
    reg [READ_CYCLES:0] track_last;
    reg [7:0]           track_tag [0:READ_CYCLES];
    integer k;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            track_valid <= 0;
            track_last  <= 0;
        end else begin
            track_valid <= {track_valid[READ_CYCLES-1:0], read_go};
            track_last  <= {track_last[READ_CYCLES-1:0], read_go && burst_left == 4'd1};
        end

    always @(posedge clk) begin
        track_tag[0] <= burst_tag;
        for (k = 1; k <= READ_CYCLES; k = k + 1)
            track_tag[k] <= track_tag[k-1];
    end

    // response queue in front of the response FIFO
    reg [44:0]           queue [0:QUEUE-1];
    reg [QUEUE_LOG2-1:0] queue_wr, queue_rd;
    reg [QUEUE_LOG2:0]   queue_count;
    reg                  queue_any;
    wire                 queue_push = track_valid[READ_CYCLES];
    wire [QUEUE_LOG2:0]  count_next = queue_count + {4'd0, queue_push} - {4'd0, queue_pop};

    always @(posedge clk)
        if (queue_push)
            queue[queue_wr] <= {track_tag[READ_CYCLES], track_last[READ_CYCLES], dq_read};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            queue_wr    <= 0;
            queue_rd    <= 0;
            queue_count <= 0;
            queue_any   <= 1'b0;
        end else begin
            queue_wr    <= queue_wr + queue_push;
            queue_rd    <= queue_rd + queue_pop;
            queue_count <= count_next;
            queue_any   <= count_next != 0;
        end

    assign rs_valid = queue_any;
    assign rs_data  = queue[queue_rd];

endmodule
