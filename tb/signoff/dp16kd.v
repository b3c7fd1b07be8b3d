// ECP5 16 kbit block RAM

`timescale 1ns / 1ps

module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter WID = 0,
    parameter INIT_DATA = "STATIC",
    parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
    parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
    parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
    parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
    parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
    parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
    parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
    parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
    parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
    parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
    parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
    parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
    parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
    parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
    parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
    parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // check the configuration
    // Only what the design uses is modelled: equal port widths up to 18, or a
    // 36-bit write port A with a 36-bit read port B, with or without the output
    // register, no chip select and no initial contents. Anything else stops
    // the run. In 36-bit mode both halves are read on port B, so both REGMODEs
    // must agree.
    localparam [20479:0] INITIAL_BITS = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
                                         INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
                                         INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
                                         INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
                                         INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
                                         INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
                                         INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
                                         INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
    localparam WIDE = DATA_WIDTH_A == 36;

    initial begin
        if (!(DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 ||
                                               DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)) ||
            !(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG") ||
            (WIDE && REGMODE_A != REGMODE_B) || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
            CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || (WIDE && (WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL"))) begin
            $display("FAIL DP16KD %m: configuration %0d/%0d %s %s %s %s not modelled", DATA_WIDTH_A, DATA_WIDTH_B,
                     REGMODE_A, REGMODE_B, WRITEMODE_A, WRITEMODE_B);
            $fatal(1);
        end
        if (INITIAL_BITS != 0) begin
            $display("FAIL DP16KD %m: initial contents are not modelled");
            $fatal(1);
        end
    end

    // port pins as buses
    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        selected_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        selected_b = {CSB2, CSB1, CSB0} == 3'b000;

    // The array is 1024 rows of 18 bits. A narrow word sits at the low end of
    // its share of a row, which is enough while both ports have one width.
    reg  [17:0] rows [0:1023];
    reg  [17:0] out_a = 18'd0;
    reg  [17:0] out_b = 18'd0;
    integer     row_index;

    initial
        for (row_index = 0; row_index < 1024; row_index = row_index + 1)
            rows[row_index] = 18'd0;

    function [17:0] lane_mask;
        input integer width;
        input [13:0] address;
        case (width)
            18:      lane_mask = {{9{address[1]}}, {9{address[0]}}};
            9:       lane_mask = 18'h1ff << (9 * address[3]);
            4:       lane_mask = 18'h0f << (4 * address[3:2]);
            2:       lane_mask = 18'h03 << (2 * address[3:1]);
            default: lane_mask = 18'h01 << address[3:0];
        endcase
    endfunction

    function [17:0] lane_read;
        input integer width;
        input [13:0] address;
        input [17:0] row;
        case (width)
            18:      lane_read = row;
            9:       lane_read = (row >> (9 * address[3])) & 18'h1ff;
            4:       lane_read = (row >> (4 * address[3:2])) & 18'h0f;
            2:       lane_read = (row >> (2 * address[3:1])) & 18'h03;
            default: lane_read = (row >> address[3:0]) & 18'h01;
        endcase
    endfunction

    function [17:0] lane_write;
        input integer width;
        input [13:0] address;
        input [17:0] data;
        case (width)
            18:      lane_write = data;
            9:       lane_write = (data & 18'h1ff) << (9 * address[3]);
            4:       lane_write = (data & 18'h0f) << (4 * address[3:2]);
            2:       lane_write = (data & 18'h03) << (2 * address[3:1]);
            default: lane_write = (data & 18'h01) << address[3:0];
        endcase
    endfunction

    // In 36-bit mode port A writes {DIB, DIA} to rows 2n and 2n+1 with ADA[3:0]
    // as byte enables, and port B reads them back as {DOB, DOA}.
    wire [9:0] row_a      = WIDE ? {ada[13:5], 1'b0} : ada[13:4];
    wire [9:0] row_b      = WIDE ? {adb[13:5], 1'b0} : adb[13:4];
    wire [17:0] mask_low  = WIDE ? {{9{ada[1]}}, {9{ada[0]}}} : lane_mask(DATA_WIDTH_A, ada);
    wire [17:0] mask_high = {{9{ada[3]}}, {9{ada[2]}}};
    wire [17:0] mask_b    = lane_mask(DATA_WIDTH_B, adb);

    // The output latches clear on RST, at once in the asynchronous mode.
    wire       clear_a = RESETMODE == "ASYNC" && RSTA;
    wire       clear_b = RESETMODE == "ASYNC" && RSTB;
    reg [17:0] wide_low  = 18'd0;
    reg [17:0] wide_high = 18'd0;

    // port A
    always @(posedge CLKA or posedge clear_a)
        if (clear_a || RSTA)
            out_a <= 18'd0;
        else if (CEA && selected_a) begin
            if (WEA) begin
                rows[row_a] <= (rows[row_a] & ~mask_low) | ((WIDE ? dia : lane_write(DATA_WIDTH_A, ada, dia)) & mask_low);
                if (WIDE)
                    rows[row_a + 10'd1] <= (rows[row_a + 10'd1] & ~mask_high) | (dib & mask_high);
                if (WRITEMODE_A == "WRITETHROUGH")
                    out_a <= lane_read(DATA_WIDTH_A, ada, (rows[row_a] & ~mask_low) | (lane_write(DATA_WIDTH_A, ada, dia) & mask_low));
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    out_a <= lane_read(DATA_WIDTH_A, ada, rows[row_a]);
            end else
                out_a <= lane_read(DATA_WIDTH_A, ada, rows[row_a]);
        end

    // port B
    always @(posedge CLKB or posedge clear_b)
        if (clear_b || RSTB) begin
            out_b     <= 18'd0;
            wide_low  <= 18'd0;
            wide_high <= 18'd0;
        end else if (CEB && selected_b) begin
            if (WIDE) begin
                wide_low  <= rows[row_b];
                wide_high <= rows[row_b + 10'd1];
            end else if (WEB) begin
                rows[row_b] <= (rows[row_b] & ~mask_b) | (lane_write(DATA_WIDTH_B, adb, dib) & mask_b);
                if (WRITEMODE_B == "WRITETHROUGH")
                    out_b <= lane_read(DATA_WIDTH_B, adb, (rows[row_b] & ~mask_b) | (lane_write(DATA_WIDTH_B, adb, dib) & mask_b));
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    out_b <= lane_read(DATA_WIDTH_B, adb, rows[row_b]);
            end else
                out_b <= lane_read(DATA_WIDTH_B, adb, rows[row_b]);
        end

    // output registers
    // OCE loads the register from the read latch on the port's own clock, and
    // RST clears it like the latch. In 36-bit mode port B holds both halves.
    reg [17:0] held_a    = 18'd0;
    reg [17:0] held_low  = 18'd0;
    reg [17:0] held_high = 18'd0;

    always @(posedge CLKA or posedge clear_a)
        if (clear_a || RSTA)
            held_a <= 18'd0;
        else if (OCEA)
            held_a <= out_a;

    always @(posedge CLKB or posedge clear_b)
        if (clear_b || RSTB) begin
            held_low  <= 18'd0;
            held_high <= 18'd0;
        end else if (OCEB) begin
            held_low  <= WIDE ? wide_low : 18'd0;
            held_high <= WIDE ? wide_high : out_b;
        end

    wire registered_a = REGMODE_A == "OUTREG";
    wire registered_b = REGMODE_B == "OUTREG";

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
        WIDE ? (registered_b ? held_low : wide_low) : (registered_a ? held_a : out_a);
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
        WIDE ? (registered_b ? held_high : wide_high) : (registered_b ? held_high : out_b);

endmodule
