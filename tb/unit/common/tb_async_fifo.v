// Asynchronous FIFO testbench
`timescale 1ns/1ps

module tb_async_fifo #(
    parameter WIDTH = 16,
    parameter DEPTH_LOG2 = 4
);

    // words held when full: the memory, the head and, on block RAM, the stage
    localparam HELD = (1 << DEPTH_LOG2) + (DEPTH_LOG2 > 6 ? 2 : 1);

    reg wr_clk = 0, rd_clk = 0, wr_rst_n = 0, rd_rst_n = 0;
    reg wr_valid = 0, rd_ready = 0;
    reg [WIDTH-1:0] wr_data = 0;
    wire wr_ready, rd_valid;
    wire [WIDTH-1:0] rd_data;
    wire [DEPTH_LOG2:0] wr_level, rd_level;

    real wr_half = 6.25, rd_half = 5.55;
    always #(wr_half) wr_clk = ~wr_clk;
    always #(rd_half) rd_clk = ~rd_clk;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
        .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data), .wr_level(wr_level),
        .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data), .rd_level(rd_level)
    );

    integer seed = 7, sent = 0, received = 0, errors = 0, phase;
    reg [WIDTH-1:0] expected = 0;

    // write an incrementing sequence with random gaps
    always @(posedge wr_clk)
        if (wr_rst_n) begin
            if (wr_valid && wr_ready) begin
                wr_data <= wr_data + 1'b1;
                sent = sent + 1;
            end
            if (phase < 3)
                wr_valid <= sent < 5000 && ($random(seed) % 4 != 0 || phase == 1);
        end

    // read with random stalls and check the order
    always @(posedge rd_clk)
        if (rd_rst_n) begin
            if (rd_valid && rd_ready) begin
                if (rd_data !== expected) begin
                    errors = errors + 1;
                    if (errors < 5) $display("fifo: FAIL got %h, expected %h", rd_data, expected);
                end
                expected = expected + 1'b1;
                received = received + 1;
            end
            rd_ready <= phase == 4 ? 1'b0 : phase == 3 ? 1'b1 : phase == 1 ? ($random(seed) % 8 == 0) : ($random(seed) % 3 != 0);
        end

    // fill to full at every pointer position, then drain
    integer round, count;

    task fill_and_drain;
        begin
            count = 0;
            while (count < HELD + 24) begin
                @(negedge wr_clk);
                if (!wr_ready) count = count + 10000;
                else begin
                    wr_valid = 1'b1;
                    @(posedge wr_clk);
                    count = count + 1;
                    #1 wr_valid = 1'b0;
                end
            end
            count = count - 10000;
            #200;
            if (count != HELD) begin
                $display("fifo: FAIL round %0d took %0d words before full, expected %0d", round, count, HELD);
                errors = errors + 1;
            end
            phase = 3;
            wait (received == sent);
            #200 phase = 4;
        end
    endtask

    initial begin
        phase = 0;
        #100 wr_rst_n = 1; rd_rst_n = 1;

        // random traffic with a slow reader, then a fast one
        #2000 phase = 1;
        #60000 phase = 2;
        wait (received == 5000 || $time > 400000);
        #200;
        if (received != 5000) begin
            $display("fifo: FAIL received %0d of 5000", received);
            errors = errors + 1;
        end

        // full flag at every wrap position
        phase = 4;
        for (round = 0; round < 20; round = round + 1)
            fill_and_drain;

        if (errors == 0)
            $display("fifo: 1 passed, 0 failed (%0d x %0d, 5000 words in order, full at 20 pointer positions)",
                     WIDTH, 1 << DEPTH_LOG2);
        else begin
            $display("fifo: 0 passed, 1 failed");
            $fatal(1);
        end
        $finish;
    end

endmodule
