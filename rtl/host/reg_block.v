// Register block

module reg_block (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        bus_write,
    input  wire        bus_read,
    input  wire [15:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg  [31:0] bus_rdata,

    input  wire        pll_locked,
    input  wire        clock_present_a,
    input  wire        clock_present_b,

    // committed settings, camera A then B
    output reg  [21:0] cfg_width,
    output reg  [19:0] cfg_height,
    output reg  [63:0] cfg_roi,
    output reg  [63:0] cfg_harris_thresh,
    output reg  [31:0] cfg_huber_k,
    output reg  [31:0] cfg_min_eig,
    output reg  [63:0] cfg_track,
    output reg  [19:0] cfg_cutoff,
    output reg  [1:0]  cfg_track_enable,

    // status, camera A then B
    input  wire [31:0] stat_frame_count,
    input  wire [31:0] stat_late_count,
    input  wire [31:0] stat_error_count,
    input  wire [31:0] stat_loss_count,
    input  wire [17:0] stat_live_count,
    input  wire [1:0]  event_block_sent,
    input  wire [1:0]  event_late,
    input  wire [1:0]  event_loss,
    input  wire [1:0]  event_frame_error,

    output wire        irq
);

    localparam ID = 32'h7A1C_0002;

    // staging registers, camera A then B
    reg [10:0] width     [0:1];
    reg [9:0]  height    [0:1];
    reg [31:0] roi       [0:1];
    reg [31:0] harris    [0:1];
    reg [15:0] huber_k   [0:1];
    reg [15:0] min_eig   [0:1];
    reg [31:0] track     [0:1];
    reg [9:0]  cutoff    [0:1];
    reg        enable    [0:1];

    reg [7:0]  irq_status;
    reg [7:0]  irq_enable;
    reg [31:0] scratch;

    wire       camera_space = bus_addr[15:10] == 6'd0 && (bus_addr[9:8] == 2'd1 || bus_addr[9:8] == 2'd2);
    wire       camera = bus_addr[9];
    wire [7:0] offset = bus_addr[7:0];

    wire [7:0] irq_events = {event_frame_error[1], event_frame_error[0], event_loss[1], event_loss[0],
                             event_late[1], event_late[0], event_block_sent[1], event_block_sent[0]};

    // write staging and control registers
    integer c;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            for (c = 0; c < 2; c = c + 1) begin
                width[c]   <= 11'd1280;
                height[c]  <= 10'd800;
                roi[c]     <= 32'd0;
                harris[c]  <= 32'd4096;
                huber_k[c] <= 16'd1024;
                min_eig[c] <= 16'd64;
                track[c]   <= 32'h0020_0208;
                cutoff[c]  <= 10'd790;
                enable[c]  <= 1'b1;
            end
            irq_enable <= 8'd0;
            scratch    <= 32'd0;
        end else if (bus_write) begin
            if (bus_addr == 16'h0004)
                irq_enable <= bus_wdata[7:0];
            if (bus_addr == 16'h0005)
                scratch <= bus_wdata;
            if (camera_space)
                case (offset)
                    8'h00: width[camera]   <= bus_wdata[10:0];
                    8'h01: height[camera]  <= bus_wdata[9:0];
                    8'h02: roi[camera]     <= bus_wdata & 32'h7F7F_7F7F;
                    8'h03: harris[camera]  <= bus_wdata;
                    8'h04: huber_k[camera] <= bus_wdata[15:0];
                    8'h05: min_eig[camera] <= bus_wdata[15:0];
                    8'h06: track[camera]   <= bus_wdata & 32'h00FF_0F0F;
                    8'h07: cutoff[camera]  <= bus_wdata[9:0];
                    8'h08: enable[camera]  <= bus_wdata[0];
                    default: ;
                endcase
        end

    // copy staging to committed on a commit
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cfg_width         <= {11'd1280, 11'd1280};
            cfg_height        <= {10'd800, 10'd800};
            cfg_roi           <= 64'd0;
            cfg_harris_thresh <= {32'd4096, 32'd4096};
            cfg_huber_k       <= {16'd1024, 16'd1024};
            cfg_min_eig       <= {16'd64, 16'd64};
            cfg_track         <= {32'h0020_0208, 32'h0020_0208};
            cfg_cutoff        <= {10'd790, 10'd790};
            cfg_track_enable  <= 2'b11;
        end else if (bus_write && bus_addr == 16'h0002) begin
            cfg_width         <= {width[1], width[0]};
            cfg_height        <= {height[1], height[0]};
            cfg_roi           <= {roi[1], roi[0]};
            cfg_harris_thresh <= {harris[1], harris[0]};
            cfg_huber_k       <= {huber_k[1], huber_k[0]};
            cfg_min_eig       <= {min_eig[1], min_eig[0]};
            cfg_track         <= {track[1], track[0]};
            cfg_cutoff        <= {cutoff[1], cutoff[0]};
            cfg_track_enable  <= {enable[1], enable[0]};
        end

    // collect interrupt events, clear on write one
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            irq_status <= 8'd0;
        end else begin
            if (bus_write && bus_addr == 16'h0003)
                irq_status <= (irq_status & ~bus_wdata[7:0]) | irq_events;
            else
                irq_status <= irq_status | irq_events;
        end

    // drive the interrupt from its I/O cell
    (* keep *) OFS1P3DX irq_pin (.D(|(irq_status & irq_enable)), .SP(1'b1), .SCLK(clk), .CD(!rst_n), .Q(irq));

    // read mux
    always @(*) begin
        bus_rdata = 32'd0;
        case (bus_addr)
            16'h0000: bus_rdata = ID;
            16'h0001: bus_rdata = {29'd0, clock_present_b, clock_present_a, pll_locked};
            16'h0003: bus_rdata = {24'd0, irq_status};
            16'h0004: bus_rdata = {24'd0, irq_enable};
            16'h0005: bus_rdata = scratch;
            default:
                if (camera_space)
                    case (offset)
                        8'h00: bus_rdata = {21'd0, width[camera]};
                        8'h01: bus_rdata = {22'd0, height[camera]};
                        8'h02: bus_rdata = roi[camera];
                        8'h03: bus_rdata = harris[camera];
                        8'h04: bus_rdata = {16'd0, huber_k[camera]};
                        8'h05: bus_rdata = {16'd0, min_eig[camera]};
                        8'h06: bus_rdata = track[camera];
                        8'h07: bus_rdata = {22'd0, cutoff[camera]};
                        8'h08: bus_rdata = {31'd0, enable[camera]};
                        8'h10: bus_rdata = {16'd0, stat_frame_count[camera*16 +: 16]};
                        8'h11: bus_rdata = {16'd0, stat_late_count[camera*16 +: 16]};
                        8'h12: bus_rdata = {16'd0, stat_error_count[camera*16 +: 16]};
                        8'h13: bus_rdata = {16'd0, stat_loss_count[camera*16 +: 16]};
                        8'h14: bus_rdata = {23'd0, stat_live_count[camera*9 +: 9]};
                        default: bus_rdata = 32'd0;
                    endcase
        endcase
    end

endmodule
