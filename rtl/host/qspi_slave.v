// QSPI register slave

module qspi_slave (
    // host side
    input  wire        sclk,
    input  wire        cs_n,
    input  wire [3:0]  io_in,
    output wire [3:0]  io_out,
    output wire [3:0]  io_tristate,

    // register side
    input  wire        clk,
    input  wire        rst_n,
    output reg         bus_write,
    output reg         bus_read,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire [31:0] bus_rdata
);

    localparam OPCODE_WRITE = 8'h02;
    localparam OPCODE_READ  = 8'h0B;
    localparam NOT_READY    = 32'hFFFF_FFFF;

    // ------------------------------------------------------------------
    // sclk side, cleared by CS_N high between transfers

    // Initial values cover the first transfer after configuration, before
    // CS_N has ever risen.
    reg [4:0]  count = 5'd0;
    reg [7:0]  opcode = 8'd0;
    reg [15:0] address = 16'd0;
    reg [31:0] data = 32'd0;

    always @(posedge sclk or posedge cs_n)
        if (cs_n) begin
            count   <= 5'd0;
            opcode  <= 8'd0;
            address <= 16'd0;
            data    <= 32'd0;
        end else begin
            if (count != 5'd31)
                count <= count + 1'b1;
            if (count < 5'd2)
                opcode <= {opcode[3:0], io_in};
            else if (count < 5'd6)
                address <= {address[11:0], io_in};
            else
                data <= {data[27:0], io_in};
        end

    // The command and its toggle survive CS_N and the system reset, so a
    // write completed just before SCLK stops is seen exactly once.
    reg [15:0] command_addr = 16'd0;
    reg [31:0] command_data = 32'd0;
    reg        command_read = 1'b0;
    reg        request_toggle = 1'b0;

    wire write_done = opcode == OPCODE_WRITE && count == 5'd13;

    // capture a command on its last edge
    always @(posedge sclk)
        if (!cs_n && write_done) begin
            command_addr   <= address;
            command_data   <= {data[27:0], io_in};
            command_read   <= 1'b0;
            request_toggle <= ~request_toggle;
        end else if (!cs_n && count == 5'd5 && opcode == OPCODE_READ) begin
            command_addr   <= {address[11:0], io_in};
            command_read   <= 1'b1;
            request_toggle <= ~request_toggle;
        end

    reg        answer_toggle = 1'b0;
    reg [31:0] answer_data = 32'd0;

    // take the answer over on the dummy clocks
    reg [1:0] answer_sync = 2'b00;
    reg       answer_before = 1'b0;

    always @(posedge sclk or posedge cs_n)
        if (cs_n) begin
            answer_sync   <= 2'b00;
            answer_before <= 1'b0;
        end else begin
            answer_sync <= {answer_sync[0], answer_toggle};
            if (count == 5'd5)
                answer_before <= answer_sync[1];
        end

    // A read is answered when the answer toggle moved during the dummy clocks.
    wire       answered = answer_sync[1] != answer_before;
    wire [31:0] reply   = answered ? answer_data : NOT_READY;
    reg  [31:0] read_shift = 32'd0;

    // Launch read data on the rising edges from the last dummy clock on, so
    // the host samples each nibble at the next rising edge. At 50 MHz the
    // clock insertion and output delays leave no margin for a falling-edge launch.
    wire read_start = opcode == OPCODE_READ && count == 5'd13;
    reg  driving = 1'b0;

    always @(posedge sclk or posedge cs_n)
        if (cs_n) begin
            driving    <= 1'b0;
            read_shift <= 32'd0;
        end else if (read_start) begin
            driving    <= 1'b1;
            read_shift <= {reply[27:0], 4'd0};
        end else if (driving) begin
            read_shift <= {read_shift[27:0], 4'd0};
        end

    // Drive IO from its I/O cells. CS_N high turns the outputs off at once
    // through the asynchronous set of the tristate flops.
    wire [3:0] out_next = read_start ? reply[31:28] : read_shift[31:28];
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : io_pins
            (* keep *) OFS1P3DX data (
                .D(out_next[bit_index]), .SP(1'b1), .SCLK(sclk), .CD(cs_n), .Q(io_out[bit_index])
            );
            (* keep *) OFS1P3BX tristate (
                .D(!(read_start || driving)), .SP(1'b1), .SCLK(sclk), .PD(cs_n), .Q(io_tristate[bit_index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // clk side

    (* async_reg = "true" *) reg [1:0] request_sync = 2'b00;
    reg        request_seen = 1'b0;
    reg        read_wait;

    // The synchronizer keeps running in reset and the last-seen value follows
    // it, so a toggle left over from before a reset is never taken as new and
    // an access dropped during reset is never executed later.
    always @(posedge clk) begin
        request_sync <= {request_sync[0], request_toggle};
        request_seen <= request_sync[1];
    end

    wire request = rst_n && (request_sync[1] != request_seen);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            bus_write <= 1'b0;
            bus_read  <= 1'b0;
            bus_addr  <= 16'd0;
            bus_wdata <= 32'd0;
            read_wait <= 1'b0;
        end else begin
            bus_write <= request && !command_read;
            bus_read  <= request && command_read;
            if (request) begin
                bus_addr  <= command_addr;
                bus_wdata <= command_data;
            end
            read_wait <= bus_read;
        end

    // The answer has no reset, so a reset can never look like an answer.
    always @(posedge clk)
        if (rst_n && read_wait) begin
            answer_data   <= bus_rdata;
            answer_toggle <= ~answer_toggle;
        end

endmodule
