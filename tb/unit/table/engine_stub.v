// Scripted tracking engine

module engine_stub #(
    parameter ID = 0,
    parameter SCRIPT_WORDS = 65536
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        abort,
    input  wire [15:0] batch_index,
    input  wire [10:0] width,
    input  wire [9:0]  height,
    input  wire [31:0] noise,

    input  wire        task_valid,
    output wire        task_ready,
    input  wire        task_dir,
    input  wire [8:0]  task_slot,
    input  wire [15:0] task_x,
    input  wire [14:0] task_y,

    output reg         res_valid,
    input  wire        res_ready,
    output reg  [8:0]  res_slot,
    output reg         res_dir,
    output reg  [2:0]  res_status,
    output reg  [16:0] res_x,
    output reg  [15:0] res_y,
    output reg  [3:0]  res_iter,
    output reg  [15:0] res_code,

    output wire        idle
);

    // script word: count, code, hang, status, dx, dy, delay
    reg [83:0] script [0:SCRIPT_WORDS-1];

    initial $readmemh("script.hex", script);

    reg        busy     [0:1];
    reg        hang     [0:1];
    reg [15:0] timer    [0:1];
    reg        ctx_dir  [0:1];
    reg [8:0]  ctx_slot [0:1];
    reg [2:0]  ctx_stat [0:1];
    reg [16:0] ctx_x    [0:1];
    reg [15:0] ctx_y    [0:1];
    reg [3:0]  ctx_iter [0:1];
    reg [15:0] ctx_code [0:1];
    reg        out_ctx;
    reg [5:0]  settle;

    wire       stall = noise[2:0] == 3'd0;
    wire       free0 = !busy[0];
    wire       free1 = !busy[1];

    assign task_ready = (free0 || free1) && !stall && settle == 6'd0;
    assign idle       = free0 && free1 && settle == 6'd0;

    wire       ready0 = busy[0] && !hang[0] && timer[0] == 16'd0;
    wire       ready1 = busy[1] && !hang[1] && timer[1] == 16'd0;

    // look up the scripted outcome of a new task
    wire [31:0]        index = (batch_index * 384 + task_slot) * 2 + task_dir;
    wire [83:0]        word  = script[index];
    wire signed [17:0] end_x = $signed({2'b00, task_x}) + $signed(word[47:32]);
    wire signed [17:0] end_y = $signed({3'b000, task_y}) + $signed(word[31:16]);
    wire               outside = end_x < 0 || end_x >= $signed({2'b00, width, 5'd0}) ||
                                 end_y < 0 || end_y >= $signed({3'b000, height, 5'd0});
    wire [2:0]         end_status = (!task_dir && word[62:60] == 3'd0 && outside) ? 3'd3 : word[62:60];

    integer c;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            for (c = 0; c < 2; c = c + 1) begin
                busy[c]  <= 1'b0;
                hang[c]  <= 1'b0;
                timer[c] <= 16'd0;
            end
            res_valid <= 1'b0;
            out_ctx   <= 1'b0;
            settle    <= 6'd0;
        end else if (abort) begin
            for (c = 0; c < 2; c = c + 1)
                busy[c] <= 1'b0;
            res_valid <= 1'b0;
            settle    <= 6'd20 + {2'b00, noise[7:4]};
        end else begin
            if (settle != 6'd0)
                settle <= settle - 1'b1;

            // count down running contexts
            for (c = 0; c < 2; c = c + 1)
                if (busy[c] && !hang[c] && timer[c] != 16'd0)
                    timer[c] <= timer[c] - 1'b1;

            // accept a task into a free context
            if (task_valid && task_ready) begin
                c = free0 ? 0 : 1;
                busy[c]     <= 1'b1;
                hang[c]     <= word[63];
                timer[c]    <= word[15:0];
                ctx_dir[c]  <= task_dir;
                ctx_slot[c] <= task_slot;
                ctx_stat[c] <= end_status;
                ctx_x[c]    <= end_x[16:0];
                ctx_y[c]    <= end_y[15:0];
                ctx_iter[c] <= word[83:80];
                ctx_code[c] <= word[79:64];
            end

            // offer one finished context at a time
            if (res_valid && res_ready) begin
                res_valid     <= 1'b0;
                busy[out_ctx] <= 1'b0;
            end else if (!res_valid && (ready0 || ready1)) begin
                c = ready0 ? 0 : 1;
                res_valid  <= 1'b1;
                out_ctx    <= c[0];
                res_slot   <= ctx_slot[c];
                res_dir    <= ctx_dir[c];
                res_status <= ctx_stat[c];
                res_x      <= ctx_x[c];
                res_y      <= ctx_y[c];
                res_iter   <= ctx_iter[c];
                res_code   <= ctx_code[c];
            end
        end

endmodule
