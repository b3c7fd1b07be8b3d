// Pin model check

`timescale 1ns / 1ps

module io_check;

    reg       clk = 1'b0;
    reg       pclk = 1'b0;
    reg       clear = 1'b0;
    reg [1:0] data = 2'b00;
    reg [1:0] drive = 2'b00;
    reg [1:0] sensor = 2'b00;
    reg [1:0] outside_drive = 2'b00;
    reg [1:0] outside_value = 2'b00;
    wire [1:0] rtl_pad, netlist_pad;
    wire [5:0] rtl_q, netlist_q;

    // The sensor clock runs at 12.5 ns against 10 ns, so the two clocks walk
    // through every phase of each other.
    always #5 clk = ~clk;
    always #6.25 pclk = ~pclk;

    // Each pad has its own copy of the device outside, which drives it
    // alongside the design now and then.
    assign rtl_pad[0]     = outside_drive[0] ? outside_value[0] : 1'bz;
    assign rtl_pad[1]     = outside_drive[1] ? outside_value[1] : 1'bz;
    assign netlist_pad[0] = outside_drive[0] ? outside_value[0] : 1'bz;
    assign netlist_pad[1] = outside_drive[1] ? outside_value[1] : 1'bz;

    io_check_design rtl (
        .clk(clk), .pclk(pclk), .clear(clear), .data(data), .drive(drive), .sensor(sensor),
        .pad(rtl_pad), .pad_in(rtl_q[1:0]), .captured(rtl_q[3:2]), .sensor_q(rtl_q[5:4])
    );

    io_check_netlist netlist (
        .clk(clk), .pclk(pclk), .clear(clear), .data(data), .drive(drive), .sensor(sensor),
        .pad(netlist_pad), .pad_in(netlist_q[1:0]), .captured(netlist_q[3:2]), .sensor_q(netlist_q[5:4])
    );

    integer cycle, samples, errors, floating, driven, contended, late;

    // drive the design and the outside after each clk edge
    initial begin
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(posedge clk);
            #1;
            data          = $random;
            drive         = $random;
            outside_drive = $random & ~(($random & 3) == 0 ? 2'b00 : drive);
            outside_value = $random;
            if (($random & 31) == 0) begin
                #({$random} % 8000 * 0.001 + 0.0005);
                clear = ~clear;
            end
        end
        if (errors != 0 || floating == 0 || driven == 0 || contended == 0 || late == 0) begin
            $display("FAIL io_check: %0d of %0d samples differ, %0d floating, %0d driven, %0d contended, %0d late sensor edges",
                     errors, samples, floating, driven, contended, late);
            $fatal(1);
        end
        $display("PASS io_check: %0d samples match, %0d floating, %0d driven, %0d contended, %0d late sensor edges",
                 samples, floating, driven, contended, late);
        $finish;
    end

    // Move each sensor input once per pclk cycle at a random offset. Those
    // within the 1.8 ns input delay of the next edge are counted as late.
    real offset;

    initial begin
        late = 0;
        forever begin
            @(posedge pclk);
            offset = {$random} % 250 * 0.05 + 0.025;
            #(offset);
            sensor = $random;
            if (offset > 12.5 - 72 * 0.025)
                late = late + 1;
        end
    end

    // compare pads and outputs off every edge
    initial begin
        samples = 0;
        errors = 0;
        floating = 0;
        driven = 0;
        contended = 0;
        #0.1;
        forever begin
            #0.5;
            samples = samples + 1;
            if (rtl_pad !== netlist_pad || rtl_q !== netlist_q) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("FAIL io_check: at %0.3f ns pads %b and %b, outputs %b and %b (RTL, netlist)",
                             $realtime, rtl_pad, netlist_pad, rtl_q, netlist_q);
            end
            if (rtl_pad[0] === 1'bz)
                floating = floating + 1;
            if (rtl_pad[0] !== 1'bz && rtl_pad[0] !== 1'bx && !outside_drive[0])
                driven = driven + 1;
            if (rtl_pad[0] === 1'bx)
                contended = contended + 1;
        end
    end

endmodule
