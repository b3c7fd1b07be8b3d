// Image sensor

`timescale 1ns / 1ps

module sensor_model #(
    parameter INDEX = 0,
    parameter MAX_PIXELS = 1 << 22,
    parameter MAX_EVENTS = 256,
    parameter real T_OUT = 1.0,
    parameter real RETURN_TO_FRAME_NS = 40000.0,
    parameter real START_GAP_NS = 20000.0
) (
    input  wire        go,
    output reg         pclk,
    output reg  [11:0] d,
    output reg         lv,
    output reg         fv,
    output reg  [31:0] position,
    output reg         stopped,
    output reg         finished
);

    localparam OP_STOP = 1;
    localparam OP_SHORT = 2;
    localparam OP_LENGTH = 3;
    localparam OP_RETURN = 6;

    reg [11:0] pixels [0:MAX_PIXELS-1];
    integer pixel_count;

    integer ev_count;
    integer ev_frame [0:MAX_EVENTS-1];
    integer ev_line [0:MAX_EVENTS-1];
    integer ev_op [0:MAX_EVENTS-1];
    integer ev_a [0:MAX_EVENTS-1];
    integer ev_b [0:MAX_EVENTS-1];

    integer width, height, hblank, vblank, fvlv, frames;
    real period, start, clock_start;

    reg [8*512-1:0] dir;
    reg [8*64-1:0] key;
    integer fd, value, code;
    integer cam, frame_field, line_field, op, a, b;

    // read the vectors
    initial begin
        pclk = 1'b0;
        d = 12'd0;
        lv = 1'b0;
        fv = 1'b0;
        position = 32'd0;
        stopped = 1'b0;
        finished = 1'b0;
        width = 0;
        height = 0;
        hblank = -1;
        vblank = -1;
        fvlv = -1;
        frames = 0;
        period = 0.0;
        start = -1.0;
        clock_start = 0.0;
        if (!$value$plusargs("vectors=%s", dir)) begin
            $display("FAIL sensor %0d: no +vectors=DIR", INDEX);
            $fatal(1);
        end

        fd = $fopen({dir, "/config.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL sensor %0d: cannot open %0s/config.txt", INDEX, dir);
            $fatal(1);
        end
        while (!$feof(fd)) begin
            code = $fscanf(fd, "%s %d\n", key, value);
            if (code == 2) begin
                if (key == "width") width = value;
                else if (key == "height") height = value;
                else if (key == "hblank") hblank = value;
                else if (key == "vblank") vblank = value;
                else if (key == "fvlv") fvlv = value;
                else if (key == (INDEX ? "frames1" : "frames0")) frames = value;
                else if (key == (INDEX ? "period1_ps" : "period0_ps")) period = value / 1000.0;
                else if (key == (INDEX ? "start1_ps" : "start0_ps")) start = value / 1000.0;
                else if (key == (INDEX ? "clock_start1_ps" : "clock_start0_ps")) clock_start = value / 1000.0;
            end else if (code != -1) begin
                $display("FAIL sensor %0d: unparsed line in config.txt", INDEX);
                $fatal(1);
            end
        end
        $fclose(fd);
        if (width < 1 || height < 1 || hblank < 0 || vblank < 0 || fvlv < 0 || frames < 1 || period <= 0.0 ||
            start < 0.0 || clock_start < 0.0 || (clock_start > 0.0 && clock_start >= start)) begin
            $display("FAIL sensor %0d: config.txt lacks a key or has a clock start after the first frame (width %0d height %0d hblank %0d vblank %0d fvlv %0d frames %0d)",
                     INDEX, width, height, hblank, vblank, fvlv, frames);
            $fatal(1);
        end

        fd = $fopen(INDEX ? {dir, "/cam1.hex"} : {dir, "/cam0.hex"}, "r");
        if (fd == 0) begin
            $display("FAIL sensor %0d: cannot open cam%0d.hex", INDEX, INDEX);
            $fatal(1);
        end
        pixel_count = 0;
        while (!$feof(fd)) begin
            code = $fscanf(fd, "%h\n", value);
            if (code == 1) begin
                if (pixel_count >= MAX_PIXELS) begin
                    $display("FAIL sensor %0d: cam%0d.hex holds more than %0d pixels", INDEX, INDEX, MAX_PIXELS);
                    $fatal(1);
                end
                pixels[pixel_count] = value[11:0];
                pixel_count = pixel_count + 1;
            end else if (code != -1) begin
                $display("FAIL sensor %0d: unparsed line %0d in cam%0d.hex", INDEX, pixel_count + 1, INDEX);
                $fatal(1);
            end
        end
        $fclose(fd);
        if (pixel_count != frames * width * height) begin
            $display("FAIL sensor %0d: cam%0d.hex holds %0d pixels, %0d frames of %0dx%0d need %0d", INDEX, INDEX,
                     pixel_count, frames, width, height, frames * width * height);
            $fatal(1);
        end

        fd = $fopen({dir, "/events.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL sensor %0d: cannot open events.txt", INDEX);
            $fatal(1);
        end
        ev_count = 0;
        while (!$feof(fd)) begin
            code = $fscanf(fd, "%d %d %d %d %d %d\n", cam, frame_field, line_field, op, a, b);
            if (code == 6) begin
                if (cam == INDEX && (op == OP_STOP || op == OP_SHORT || op == OP_LENGTH || op == OP_RETURN)) begin
                    if (ev_count >= MAX_EVENTS) begin
                        $display("FAIL sensor %0d: more than %0d sensor events", INDEX, MAX_EVENTS);
                        $fatal(1);
                    end
                    ev_frame[ev_count] = frame_field;
                    ev_line[ev_count] = line_field;
                    ev_op[ev_count] = op;
                    ev_a[ev_count] = a;
                    ev_b[ev_count] = b;
                    ev_count = ev_count + 1;
                end
            end else if (code != -1) begin
                $display("FAIL sensor %0d: unparsed line in events.txt", INDEX);
                $fatal(1);
            end
        end
        $fclose(fd);
        $display("sensor %0d: %0dx%0d, %0d frames, period %.3f ns, %0d pixels, %0d sensor events", INDEX, width,
                 height, frames, period, pixel_count, ev_count);
    end

    // Pixel clock. After a stop the first rising edge comes exactly the outage after the stopping edge.
    real next_edge, stop_time, outage, return_time;
    reg stop_request;
    event returned;

    initial begin
        stop_request = 1'b0;
        return_time = 0.0;
        wait (period > 0.0);
        next_edge = period;

        // hold a late clock low until its first rising edge
        if (clock_start > 0.0) begin
            next_edge = clock_start;
            $display("sensor %0d: clock held low until %.1f ns", INDEX, clock_start);
        end
        forever begin
            if (next_edge > $realtime) #(next_edge - $realtime);
            if (stopped) begin
                stopped = 1'b0;
                return_time = $realtime;
                $display("sensor %0d: clock returns at %.1f ns", INDEX, $realtime);
                -> returned;
            end
            pclk = 1'b1;
            #(period / 2.0) pclk = 1'b0;
            next_edge = next_edge + period;
            if (stop_request) begin
                stop_request = 1'b0;
                stopped = 1'b1;
                next_edge = stop_time + outage;
                $display("sensor %0d: clock stops at %.1f ns for %.1f ns", INDEX, $realtime, outage);
            end
        end
    end

    // Frame timing
    integer frame, cycle, pitch, frame_cycles, lines, line_y, line_length, line_left, x, fall_cycle, k, base;
    integer length_line, length_value;
    reg stop_now;
    integer stop_next, first_cycle;
    real go_time, first, stop_phase;

    task fire;
        input integer line;
        begin
            position = frame * 4096 + line + 1;
            for (k = 0; k < ev_count; k = k + 1)
                if (ev_frame[k] == frame && ev_line[k] == line) begin
                    if (ev_op[k] == OP_STOP) begin
                        stop_now = 1'b1;
                        stop_next = ev_b[k];
                        outage = ev_a[k];
                    end else if (ev_op[k] == OP_RETURN) begin
                        stop_phase = ev_a[k];
                    end else if (ev_op[k] == OP_SHORT) begin
                        lines = ev_a[k];
                        $display("sensor %0d: frame %0d is cut to %0d lines", INDEX, frame, lines);
                    end else if (ev_op[k] == OP_LENGTH) begin
                        length_line = line < 0 ? 0 : line;
                        length_value = ev_a[k];
                        $display("sensor %0d: frame %0d line %0d has %0d pixels", INDEX, frame, length_line,
                                 length_value);
                    end
                end
        end
    endtask

    initial begin
        wait (go === 1'b1);
        go_time = $realtime;
        first = start > go_time + START_GAP_NS ? start : go_time + START_GAP_NS;
        if (first > start)
            $display("sensor %0d: starts at %.1f ns, later than start%0d_ps", INDEX, first, INDEX);
        #(first - $realtime);
        @(posedge pclk);
        pitch = width + hblank;
        frame_cycles = (height + vblank) * pitch;
        frame = 0;
        first_cycle = 0;
        while (frame < frames) begin
            lines = height;
            line_left = 0;
            line_y = 0;
            length_line = -1;
            stop_now = 1'b0;
            stop_phase = RETURN_TO_FRAME_NS;
            fall_cycle = -1;
            base = frame * width * height;
            $display("sensor %0d: frame %0d starts at %.1f ns", INDEX, frame, $realtime);
            if (first_cycle > 0)
                $display("sensor %0d: frame %0d resumes at cycle %0d, %.1f ns", INDEX, frame, first_cycle, $realtime);
            for (cycle = first_cycle; cycle < frame_cycles && !stop_now; cycle = cycle + 1) begin
                if (cycle == 0) fire(-1);
                if (!stop_now && cycle >= fvlv && (cycle - fvlv) % pitch == 0) begin
                    fire((cycle - fvlv) / pitch);
                    if (!stop_now && (cycle - fvlv) / pitch < lines) begin
                        line_y = (cycle - fvlv) / pitch;
                        line_length = line_y == length_line ? length_value : width;
                        line_left = line_length;
                        x = 0;
                        if (line_y == lines - 1) fall_cycle = cycle + line_length + fvlv;
                    end
                end

                if (stop_now) begin
                    fv <= #(T_OUT) 1'b0;
                    lv <= #(T_OUT) 1'b0;
                    d <= #(T_OUT) 12'd0;
                    stop_time = $realtime;
                    stop_request = 1'b1;
                    @(returned);

                    // A negative phase returns the clock that long after the next frame rose, so FV is already high.
                    if (stop_phase >= 0.0) begin
                        #(stop_phase);
                        first_cycle = 0;
                    end else
                        first_cycle = $rtoi(-stop_phase / period + 0.999999);
                    @(posedge pclk);
                    frame = stop_next;
                end else begin
                    if (cycle == first_cycle) fv <= #(T_OUT) 1'b1;
                    if (cycle == fall_cycle) fv <= #(T_OUT) 1'b0;
                    if (line_left > 0) begin
                        lv <= #(T_OUT) 1'b1;
                        d <= #(T_OUT) pixels[base + line_y * width + x];
                        x = x + 1;
                        line_left = line_left - 1;
                    end else begin
                        lv <= #(T_OUT) 1'b0;
                        d <= #(T_OUT) 12'd0;
                    end
                    @(posedge pclk);
                end
            end
            if (!stop_now) begin
                frame = frame + 1;
                first_cycle = 0;
            end
        end
        position = 32'h7FFFFFFF;
        finished = 1'b1;
        $display("sensor %0d: finished at %.1f ns", INDEX, $realtime);
    end

endmodule
