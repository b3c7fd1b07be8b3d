// Corner detector region bounds

module corner_roi (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [10:0] width,
    input  wire [9:0]  height,
    input  wire [31:0] roi,
    output reg         ready,
    output reg  [11:0] x_low,
    output reg  [11:0] x_high,
    output reg  [11:0] y_low,
    output reg  [11:0] y_high
);

    localparam IDLE = 2'd0, MULTIPLY = 2'd1, DIVIDE = 2'd2, BOUNDS = 2'd3;

    wire [6:0] hpt = roi[6:0];
    wire [6:0] hpb = roi[14:8];
    wire [6:0] wpl = roi[22:16];
    wire [6:0] wpr = roi[30:24];

    // Percentages above 100 give a zero bound, which masks every row or column
    wire [6:0] keep_rows    = (hpb > 7'd100) ? 7'd0 : 7'd100 - hpb;
    wire [6:0] keep_columns = (wpr > 7'd100) ? 7'd0 : 7'd100 - wpr;

    reg  [1:0]  state;
    reg  [1:0]  job;
    reg  [4:0]  count;
    reg  [6:0]  percent;
    reg  [17:0] work;
    reg  [6:0]  remainder;
    reg  [11:0] top, bottom, left, right;

    // rows for the first two jobs, columns for the last two
    wire [10:0] job_size = job[1] ? width : {1'b0, height};

    wire [7:0]  trial    = {remainder, work[17]};
    wire        subtract = trial >= 8'd100;
    wire [7:0]  reduced  = trial - 8'd100;

    wire [11:0] width_limit  = {1'b0, width} - 12'd4;
    wire [11:0] height_limit = {2'b0, height} - 12'd4;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state <= IDLE;
            ready <= 1'b0;
            job   <= 2'd0;
        end else if (start) begin
            state   <= MULTIPLY;
            ready   <= 1'b0;
            job     <= 2'd0;
            count   <= 5'd0;
            work    <= 18'd0;
            percent <= hpt;
        end else begin
            case (state)
                // multiply by the percentage, most significant bit first
                MULTIPLY: begin
                    work    <= {work[16:0], 1'b0} + (percent[6] ? {7'd0, job_size} : 18'd0);
                    percent <= {percent[5:0], 1'b0};
                    count   <= count + 5'd1;
                    if (count == 5'd6) begin
                        state     <= DIVIDE;
                        count     <= 5'd0;
                        remainder <= 7'd0;
                    end
                end

                // restoring division by 100, quotient shifted in from the right
                DIVIDE: begin
                    remainder <= subtract ? reduced[6:0] : trial[6:0];
                    work      <= {work[16:0], subtract};
                    count     <= count + 5'd1;
                    if (count == 5'd17) begin
                        count   <= 5'd0;
                        job     <= job + 2'd1;
                        work    <= 18'd0;
                        percent <= (job == 2'd0) ? keep_rows : (job == 2'd1) ? wpl : keep_columns;
                        case (job)
                            2'd0: top    <= {work[10:0], subtract};
                            2'd1: bottom <= {work[10:0], subtract};
                            2'd2: left   <= {work[10:0], subtract};
                            2'd3: right  <= {work[10:0], subtract};
                        endcase
                        if (job == 2'd3)
                            state <= BOUNDS;
                        else
                            state <= MULTIPLY;
                    end
                end

                // fold the candidate border into the bounds, offset to the
                // stream position at which the NMS stage tests them
                BOUNDS: begin
                    y_low  <= ((top < 12'd3) ? 12'd3 : top) + 12'd2;
                    y_high <= ((bottom > height_limit) ? height_limit : bottom) + 12'd2;
                    x_low  <= ((left < 12'd3) ? 12'd3 : left) + 12'd3;
                    x_high <= ((right > width_limit) ? width_limit : right) + 12'd3;
                    ready  <= 1'b1;
                    state  <= IDLE;
                end

                default: ;
            endcase
        end

endmodule
