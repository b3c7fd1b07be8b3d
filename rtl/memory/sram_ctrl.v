// SRAM controller and arbiter

module sram_ctrl #(
    parameter READ_CYCLES = 4,
    parameter STAGES      = 2,
    parameter WATERMARK   = 64
) (
    input  wire        clk,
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

    output wire [20:0] sram_addr,
    output wire [35:0] sram_dq_out,
    output wire [35:0] sram_dq_tristate,
    input  wire [35:0] sram_dq_in,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n
);

    localparam QUEUE_LOG2 = 4;
    localparam QUEUE      = 1 << QUEUE_LOG2;
    localparam MAX_WORDS  = 10;

    // write FIFO head, level seen one cycle late
    wire [20:0] wf_addr   = wf_data[56:36];
    wire        wf_marker = wf_data[56:55] == 2'b11;
    reg         urgent;

    // read burst in progress
    reg  [20:0] burst_addr;
    reg  [3:0]  burst_left;
    reg  [7:0]  burst_tag;
    reg         burst_active;
    reg         burst_last;

    // Command stage in front of the pin registers. Its read and write flags
    // also keep the bus rules: a read never follows a write on the next
    // cycle, because the centred write data is still driven when the read
    // would turn the SRAM outputs on, and a write never follows a read,
    // because its data would reach the pins while the read data that the
    // capture flop still needs is arriving there.
    reg         read_recent;
    reg         write_recent;
    reg         command_marker;
    reg  [20:0] command_addr;
    reg  [35:0] command_data;
    reg  [7:0]  command_tag;
    reg         command_last;

    // Free places in the response queue. A request is taken only while
    // MAX_WORDS places are free, so its data can always be pushed. Its words
    // are debited one cycle after the accept and a popped word is credited
    // one cycle after it leaves, so room is cleared in the cycle after an
    // accept. That costs a cycle only after a one-word request.
    reg  [QUEUE_LOG2:0] free;
    reg  [QUEUE_LOG2:0] debit, debit_less;
    reg                 popped;
    reg                 room;
    wire [QUEUE_LOG2:0] free_next = free - (popped ? debit_less : debit);

    // One request waits in a staging register, so the request FIFO is popped
    // on a registered flag and its read logic stays off the arbiter path.
    reg         staged_valid;
    reg  [32:0] staged;

    wire [3:0]  rq_words  = staged[11:8];
    wire        write_go  = wf_valid && !read_recent && (urgent || !burst_active);
    wire        read_go   = burst_active && !(urgent && wf_valid) && !write_recent;
    wire        burst_end = !burst_active || (burst_last && read_go);
    wire        rq_take   = staged_valid && burst_end && room;
    wire        do_write  = write_go && !wf_marker;

    assign wf_ready = write_go;
    assign rq_ready = !staged_valid;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            staged_valid <= 1'b0;
        else if (rq_valid && !staged_valid)
            staged_valid <= 1'b1;
        else if (rq_take)
            staged_valid <= 1'b0;

    // The request word, burst address and tag, and the command's address,
    // data and tag have no reset, because each is loaded before it is used
    // and the address and data reach the pins only with CE_N high. This
    // keeps them off the channel's reset net.
    always @(posedge clk)
        if (rq_valid && !staged_valid)
            staged <= rq_data;

    wire        queue_pop = rs_valid && rs_ready;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            urgent       <= 1'b0;
            burst_left   <= 4'd0;
            burst_active <= 1'b0;
            burst_last   <= 1'b0;
            free         <= QUEUE;
            room         <= 1'b1;
            debit        <= 0;
            debit_less   <= {(QUEUE_LOG2 + 1){1'b1}};
            popped       <= 1'b0;
        end else begin
            urgent <= wf_level >= WATERMARK;
            if (rq_take) begin
                burst_left   <= rq_words;
                burst_active <= rq_words != 4'd0;
                burst_last   <= rq_words == 4'd1;
            end else if (read_go) begin
                burst_left   <= burst_left - 1'b1;
                burst_active <= !burst_last;
                burst_last   <= burst_left == 4'd2;
            end

            // credits, with the pop folded into the debit
            debit      <= rq_take ? {1'b0, rq_words} : 0;
            debit_less <= rq_take ? {1'b0, rq_words} - 1'b1 : {(QUEUE_LOG2 + 1){1'b1}};
            popped     <= queue_pop;
            free       <= free_next;
            room       <= free_next >= MAX_WORDS && !rq_take;
        end

    // step the burst address
    always @(posedge clk)
        if (rq_take) begin
            burst_addr <= staged[32:12];
            burst_tag  <= staged[7:0];
        end else if (read_go) begin
            burst_addr <= burst_addr + 1'b1;
        end

    // command stage
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_recent    <= 1'b0;
            write_recent   <= 1'b0;
            command_marker <= 1'b0;
            command_last   <= 1'b0;
        end else begin
            read_recent    <= read_go;
            write_recent   <= do_write;
            command_marker <= write_go && wf_marker;
            command_last   <= read_go && burst_last;
        end

    always @(posedge clk) begin
        command_addr <= do_write ? wf_addr : burst_addr;
        command_data <= wf_data[35:0];
        command_tag  <= burst_tag;
    end

    // write data two cycles after its command
    reg [1:0]  write_pending;
    reg [35:0] write_data [0:1];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            write_pending <= 2'b00;
        else
            write_pending <= {write_pending[0], write_recent};

    always @(posedge clk) begin
        if (write_recent)
            write_data[0] <= command_data;
        if (write_pending[0])
            write_data[1] <= write_data[0];
    end

    // Carry every bus signal through STAGES fabric registers, so the long
    // routes from the controller to the pins of another bank each get a
    // full cycle. All signals take the same stages, so the bus rules above
    // hold at the pins unchanged.
    reg [20:0] address_stage [1:STAGES];
    reg [35:0] data_stage    [1:STAGES];
    integer    data_index;

    // CE_N, WE_N, OE_N and the DQ tristate of each stage, four bits a stage.
    // They start high as configuration leaves them, because the pin flops
    // load the last stage on the first clock edge, before the reset is seen.
    reg  [4*STAGES-1:0] control_stages = {4*STAGES{1'b1}};
    wire [3:0]          control_first  = {!(write_recent || read_recent), !write_recent, 1'b0, !write_pending[1]};
    wire [4*STAGES+3:0] control_shift  = {control_stages, control_first};
    wire [3:0]          control_last   = control_stages[4*STAGES-1 -: 4];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            control_stages <= {4*STAGES{1'b1}};
        else
            control_stages <= control_shift[4*STAGES-1:0];

    always @(posedge clk) begin
        address_stage[1] <= command_addr;
        if (write_pending[1])
            data_stage[1] <= write_data[1];
        for (data_index = 2; data_index <= STAGES; data_index = data_index + 1) begin
            address_stage[data_index] <= address_stage[data_index - 1];
            data_stage[data_index]    <= data_stage[data_index - 1];
        end
    end

    // Pin registers in the I/O cells. Each is its own kept instance, because
    // synthesis would otherwise merge the equal tristate flops of different
    // pins and the packer would then fail or pack the wrong flop. The
    // controls start high from configuration.
    wire [35:0] dq_capture;
    genvar bit_index;

    // The reset presets CE_N, WE_N and OE_N asynchronously, so a command in
    // the stages ends at the pins as the reset arrives. The preset is the
    // only LSR user of these I/O cells. Its release needs no recovery margin,
    // because the last stage stays high for two edges after it. The preset
    // has no named wire, because synthesis would give that name to the reset
    // copy flop that drives it, and the reset check would no longer find it.
    (* keep *) OFS1P3BX ce_n_pin (.D(control_last[3]), .SP(1'b1), .SCLK(clk), .PD(!rst_n), .Q(sram_ce_n));
    (* keep *) OFS1P3BX we_n_pin (.D(control_last[2]), .SP(1'b1), .SCLK(clk), .PD(!rst_n), .Q(sram_we_n));
    (* keep *) OFS1P3BX oe_n_pin (.D(control_last[1]), .SP(1'b1), .SCLK(clk), .PD(!rst_n), .Q(sram_oe_n));

    generate
        for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin : address_pins
            (* keep *) OFS1P3DX flop (
                .D(address_stage[STAGES][bit_index]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(sram_addr[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : dq_pins
            (* keep *) OFS1P3DX data (
                .D(data_stage[STAGES][bit_index]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(sram_dq_out[bit_index])
            );
            (* keep *) OFS1P3BX tristate (
                .D(control_last[0]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(sram_dq_tristate[bit_index])
            );
            (* keep *) IFS1P3DX capture (
                .D(sram_dq_in[bit_index]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(dq_capture[bit_index])
            );
        end
    endgenerate

    // Report a frame marker only once the frame's last write has reached
    // the SRAM, four cycles plus the stages after the marker leaves the FIFO.
    localparam MARKER_CYCLES = 4 + STAGES;

    reg [MARKER_CYCLES-2:0] marker_delay;
    reg [MARKER_CYCLES-1:0] marker_error;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            marker_delay        <= 0;
            marker_error        <= 0;
            frame_written       <= 1'b0;
            frame_written_error <= 1'b0;
        end else begin
            marker_delay  <= {marker_delay[MARKER_CYCLES-3:0], command_marker};
            marker_error  <= {marker_error[MARKER_CYCLES-2:0], wf_data[0]};
            frame_written <= marker_delay[MARKER_CYCLES-2];
            if (marker_delay[MARKER_CYCLES-2])
                frame_written_error <= marker_error[MARKER_CYCLES-1];
        end

    // move read data from the I/O cells to a fabric register
    reg [35:0] dq_read;

    always @(posedge clk)
        dq_read <= dq_capture;

    // track each read command until its word is in dq_read
    localparam READ_LATENCY = READ_CYCLES + STAGES;

    reg [READ_LATENCY:0] track_valid;
    reg [READ_LATENCY:0] track_last;
    reg [7:0]            track_tag [0:READ_LATENCY];
    integer k;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            track_valid <= 0;
            track_last  <= 0;
        end else begin
            track_valid <= {track_valid[READ_LATENCY-1:0], read_recent};
            track_last  <= {track_last[READ_LATENCY-1:0], command_last};
        end

    always @(posedge clk) begin
        track_tag[0] <= command_tag;
        for (k = 1; k <= READ_LATENCY; k = k + 1)
            track_tag[k] <= track_tag[k-1];
    end

    // response queue in front of the response FIFO
    reg [44:0]           queue [0:QUEUE-1];
    reg [QUEUE_LOG2-1:0] queue_wr, queue_rd;
    reg [QUEUE_LOG2:0]   queue_count;
    reg                  queue_any;
    wire                 queue_push = track_valid[READ_LATENCY];
    wire [QUEUE_LOG2:0]  count_next = queue_count + {4'd0, queue_push} - {4'd0, queue_pop};

    always @(posedge clk)
        if (queue_push)
            queue[queue_wr] <= {track_tag[READ_LATENCY], track_last[READ_LATENCY], dq_read};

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
