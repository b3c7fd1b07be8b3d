// Solver corner testbench

`timescale 1ns / 1ps

module tb_solver;

    parameter MAXC = 4096;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4 clk = ~clk;

    reg  [3:0]   sv_valid;
    wire [3:0]   sv_ready;
    reg  [3:0]   sv_ctx, sv_prologue;
    reg  [163:0] sv_gxx, sv_gxy, sv_gyy, sv_bx, sv_by;
    reg  [15:0]  set_min_eig;
    wire [3:0]   sr_valid;
    wire         sr_ctx;
    wire [1:0]   sr_status;
    wire [11:0]  sr_dx, sr_dy;

    solver #(.ENGINES(4)) solver (
        .clk         (clk),
        .rst_n       (rst_n),
        .set_min_eig (set_min_eig),
        .sv_valid    (sv_valid),
        .sv_ready    (sv_ready),
        .sv_ctx      (sv_ctx),
        .sv_prologue (sv_prologue),
        .sv_gxx      (sv_gxx),
        .sv_gxy      (sv_gxy),
        .sv_gyy      (sv_gyy),
        .sv_bx       (sv_bx),
        .sv_by       (sv_by),
        .sr_valid    (sr_valid),
        .sr_ctx      (sr_ctx),
        .sr_status   (sr_status),
        .sr_dx       (sr_dx),
        .sr_dy       (sr_dy)
    );

    integer ncases, fd, r, n, errors, engine, waited;
    reg signed [63:0] c_pro [0:MAXC-1];
    reg signed [63:0] c_eig [0:MAXC-1];
    reg signed [63:0] c_gxx [0:MAXC-1];
    reg signed [63:0] c_gxy [0:MAXC-1];
    reg signed [63:0] c_gyy [0:MAXC-1];
    reg signed [63:0] c_bx [0:MAXC-1];
    reg signed [63:0] c_by [0:MAXC-1];
    reg signed [63:0] c_status [0:MAXC-1];
    reg signed [63:0] c_dx [0:MAXC-1];
    reg signed [63:0] c_dy [0:MAXC-1];
    reg [8*256-1:0] dir_name;

    initial begin
        errors = 0;
        sv_valid = 4'd0;
        if (!$value$plusargs("vectors=%s", dir_name)) begin
            $display("FAIL: no +vectors=DIR given");
            $finish;
        end
        fd = $fopen({dir_name, "/solver.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL: cannot open %0s/solver.txt", dir_name);
            $finish;
        end
        ncases = 0;
        r = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", c_pro[ncases], c_eig[ncases], c_gxx[ncases],
                    c_gxy[ncases], c_gyy[ncases], c_bx[ncases], c_by[ncases], c_status[ncases],
                    c_dx[ncases], c_dy[ncases]);
        while (r == 10 && ncases < MAXC - 1) begin
            ncases = ncases + 1;
            r = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", c_pro[ncases], c_eig[ncases], c_gxx[ncases],
                        c_gxy[ncases], c_gyy[ncases], c_bx[ncases], c_by[ncases], c_status[ncases],
                        c_dx[ncases], c_dy[ncases]);
        end
        $fclose(fd);
        if (ncases == 0) begin
            $display("FAIL: no solver cases in %0s/solver.txt", dir_name);
            $finish;
        end
        $display("tb_solver: %0d cases", ncases);

        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        // one request at a time, each from a different engine and context
        for (n = 0; n < ncases; n = n + 1) begin
            engine = n % 4;
            set_min_eig = c_eig[n];
            sv_gxx[engine*41 +: 41] = c_gxx[n];
            sv_gxy[engine*41 +: 41] = c_gxy[n];
            sv_gyy[engine*41 +: 41] = c_gyy[n];
            sv_bx[engine*41 +: 41]  = c_bx[n];
            sv_by[engine*41 +: 41]  = c_by[n];
            sv_prologue[engine]     = c_pro[n];
            sv_ctx[engine]          = n[2];
            sv_valid[engine]        = 1'b1;
            @(posedge clk);
            while (!sv_ready[engine])
                @(posedge clk);
            #1 sv_valid[engine] = 1'b0;
            waited = 0;
            while (!sr_valid[engine] && waited < 200) begin
                @(posedge clk);
                #1 waited = waited + 1;
            end
            if (waited >= 200) begin
                $display("FAIL: case %0d got no answer", n);
                $finish;
            end
            if (sr_valid !== (4'd1 << engine) || sr_ctx !== n[2] || sr_status !== c_status[n]
                || $signed(sr_dx) !== c_dx[n] || $signed(sr_dy) !== c_dy[n]) begin
                $display("FAIL: case %0d got status %0d update %0d %0d, expected %0d %0d %0d", n, sr_status,
                         $signed(sr_dx), $signed(sr_dy), c_status[n], c_dx[n], c_dy[n]);
                errors = errors + 1;
                if (errors > 10)
                    $finish;
            end
            if ((n + 1) % 200 == 0)
                $display("tb_solver: %0d cases checked", n + 1);
        end
        if (errors == 0)
            $display("PASS: %0d solver cases", ncases);
        else
            $display("FAIL: %0d of %0d solver cases wrong", errors, ncases);
        $finish;
    end

endmodule
