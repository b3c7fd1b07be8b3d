// Point table queue

module table_fifo #(
    parameter WIDTH = 9,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  clear,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head,
    output reg  [DEPTH_LOG2:0]   count
);

    reg [WIDTH-1:0]      mem [0:(1<<DEPTH_LOG2)-1];
    reg [DEPTH_LOG2-1:0] wr_ptr, rd_ptr;

    // store
    always @(posedge clk)
        if (push)
            mem[wr_ptr] <= push_data;

    assign head = mem[rd_ptr];

    // pointers and occupancy
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            wr_ptr <= {DEPTH_LOG2{1'b0}};
            rd_ptr <= {DEPTH_LOG2{1'b0}};
            count  <= {(DEPTH_LOG2+1){1'b0}};
        end else if (clear) begin
            wr_ptr <= {DEPTH_LOG2{1'b0}};
            rd_ptr <= {DEPTH_LOG2{1'b0}};
            count  <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            if (push)
                wr_ptr <= wr_ptr + 1'b1;
            if (pop)
                rd_ptr <= rd_ptr + 1'b1;
            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
        end

endmodule
