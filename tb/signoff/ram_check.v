// Block RAM model check

`timescale 1ns / 1ps

module ram_check;

    reg          wr_clk = 1'b0;
    reg          rd_clk = 1'b0;
    reg          wr_en = 1'b0;
    reg          rd_en = 1'b0;
    reg          out_en = 1'b0;
    reg  [11:0]  wr_addr = 12'd0;
    reg  [11:0]  rd_addr = 12'd0;
    reg  [11:0]  line_read = 12'd0;
    reg  [139:0] wr_data = 140'd0;
    wire [138:0] rtl_dual, netlist_dual;
    wire [181:0] rtl_single, netlist_single;
    wire [56:0]  rtl_fifo, netlist_fifo;

    // Keep the read clock edges on half nanoseconds, so that neither clock
    // edge meets the other clock's edge or input change. A collision across
    // clocks is undefined in the block RAM, and a race in the testbench.
    always #5 wr_clk = ~wr_clk;

    initial begin
        #2.5;
        forever #7 rd_clk = ~rd_clk;
    end

    ram_check_design rtl (
        .wr_clk(wr_clk), .rd_clk(rd_clk), .wr_en(wr_en), .rd_en(rd_en), .out_en(out_en), .fifo_q(rtl_fifo), .wr_addr(wr_addr), .rd_addr(rd_addr),
        .wr_data(wr_data), .q18(rtl_dual[17:0]), .q9(rtl_dual[26:18]), .q4(rtl_dual[30:27]), .q36(rtl_dual[66:31]),
        .q72(rtl_dual[138:67]), .line_q(rtl_single[23:0]), .banked_q(rtl_single[163:24]), .same_q(rtl_single[181:164])
    );

    ram_check_netlist netlist (
        .wr_clk(wr_clk), .rd_clk(rd_clk), .wr_en(wr_en), .rd_en(rd_en), .out_en(out_en), .fifo_q(netlist_fifo), .wr_addr(wr_addr), .rd_addr(rd_addr),
        .wr_data(wr_data), .q18(netlist_dual[17:0]), .q9(netlist_dual[26:18]), .q4(netlist_dual[30:27]),
        .q36(netlist_dual[66:31]), .q72(netlist_dual[138:67]), .line_q(netlist_single[23:0]),
        .banked_q(netlist_single[163:24]), .same_q(netlist_single[181:164])
    );

    integer cycle, errors, compared;

    // drive the write side after each write edge
    // The line buffers never read the column they write, so their read
    // address is moved off the write address.
    initial begin
        errors = 0;
        compared = 0;
        for (cycle = 0; cycle < 40000; cycle = cycle + 1) begin
            @(posedge wr_clk);
            #1;
            wr_en   = cycle < 4096 || ($random & 3) != 0;
            wr_addr = cycle < 4096 ? cycle[11:0] : ($random & 1) ? $random : {$random} % 64;
            wr_data = {$random, $random, $random, $random, $random};
            rd_en   = ($random & 3) != 0;
        end
        if (errors != 0 || compared < 100000) begin
            $display("FAIL ram_check: %0d of %0d reads differ", errors, compared);
            $fatal(1);
        end
        $display("PASS ram_check: %0d reads match", compared);
        $finish;
    end

    initial
        forever begin
            @(posedge rd_clk);
            #1;
            rd_addr = ($random & 1) ? $random : {$random} % 64;
            out_en  = ($random & 3) != 0;
            if (rd_addr == wr_addr)
                rd_addr = rd_addr + 12'd1;
        end

    // compare after each edge, skipping words that were never written
    task compare;
        input [139:0] expected, got;
        input [8*8:1] name;
        begin
            if (^expected !== 1'bx) begin
                compared = compared + 1;
                if (expected !== got) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("FAIL ram_check: %0s read %h, the RTL read %h at %0t", name, got, expected, $time);
                end
            end
        end
    endtask

    always @(negedge rd_clk) begin
        compare(rtl_dual[17:0], netlist_dual[17:0], "q18");
        compare(rtl_dual[26:18], netlist_dual[26:18], "q9");
        compare(rtl_dual[30:27], netlist_dual[30:27], "q4");
        compare(rtl_dual[66:31], netlist_dual[66:31], "q36");
        compare(rtl_dual[138:67], netlist_dual[138:67], "q72");
        compare(rtl_fifo, netlist_fifo, "fifo_q");
    end

    always @(negedge wr_clk) begin
        compare(rtl_single[23:0], netlist_single[23:0], "line_q");
        compare(rtl_single[163:24], netlist_single[163:24], "banked_q");
        compare(rtl_single[181:164], netlist_single[181:164], "same_q");
    end

endmodule
