// behavioural wrapper models: SRAM read, collision and clock enable, gate, divider

module tb_wrap;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg        ce = 1'b1, we = 1'b0, re = 1'b0;
    reg  [3:0] waddr = 4'd0, raddr = 4'd0;
    reg  [7:0] wdata = 8'd0;
    wire [7:0] rdata;

    vq_sram_1r1w #(.WIDTH(8), .DEPTH_LOG2(4)) u_sram (
        .clk(clk), .ce(ce), .we(we), .waddr(waddr), .wdata(wdata),
        .re(re), .raddr(raddr), .rdata(rdata)
    );

    reg  en = 1'b0;
    wire gclk;
    vq_clock_gate u_gate (.clk(clk), .en(en), .test_en(1'b0), .gclk(gclk));

    reg  rst_n = 1'b0;
    wire half;
    vq_clock_div u_div (.clk_in(clk), .rst_n(rst_n), .clk_out(half));

    integer errors = 0;
    integer checks = 0;
    integer gated_edges = 0;
    integer half_edges = 0;

    always @(posedge gclk) gated_edges = gated_edges + 1;
    always @(posedge half) half_edges = half_edges + 1;

    task check(input cond, input [8*48-1:0] what);
        begin
            checks = checks + 1;
            if (cond !== 1'b1) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t", what, $time);
            end
        end
    endtask

    task cycle(input w, input [3:0] wa, input [7:0] wd, input r, input [3:0] ra, input c);
        begin
            @(negedge clk);
            we = w; waddr = wa; wdata = wd; re = r; raddr = ra; ce = c;
            @(negedge clk);
            we = 1'b0; re = 1'b0; ce = 1'b1;
        end
    endtask

    initial begin
        // write, then registered read
        cycle(1, 4'd3, 8'hA5, 0, 0, 1);
        cycle(0, 0, 0, 1, 4'd3, 1);
        check(rdata === 8'hA5, "read after write");

        // read data holds without re
        cycle(1, 4'd4, 8'h5A, 0, 0, 1);
        check(rdata === 8'hA5, "rdata holds without a read");

        // collision reads X
        cycle(1, 4'd3, 8'h11, 1, 4'd3, 1);
        check(rdata === 8'hxx, "collision returns X");
        cycle(0, 0, 0, 1, 4'd3, 1);
        check(rdata === 8'h11, "collision still writes");

        // nothing changes with ce low
        cycle(1, 4'd3, 8'h22, 1, 4'd4, 0);
        check(rdata === 8'h11, "no read with ce low");
        cycle(0, 0, 0, 1, 4'd3, 1);
        check(rdata === 8'h11, "no write with ce low");

        // gate: no edge while en is low, one per cycle while high
        @(negedge clk);
        gated_edges = 0;
        repeat (4) @(negedge clk);
        check(gated_edges == 0, "gate closed");
        en = 1'b1;
        repeat (4) @(negedge clk);
        check(gated_edges == 4, "gate open");

        // an enable change while clk is high does not cut the pulse
        en = 1'b0;
        @(posedge clk);
        #2;
        en = 1'b1;
        #1;
        check(gclk === 1'b0, "no glitch from en while clk high");
        en = 1'b0;

        // divider, from an unknown start without reset and after one
        rst_n = 1'b1;
        half_edges = 0;
        repeat (8) @(posedge clk);
        #1;
        check(half_edges == 4 || half_edges == 3, "divide by two");
        rst_n = 1'b0;
        #1;
        check(half === 1'b0, "divider reset");

        if (errors == 0)
            $display("PASS tb_wrap: %0d checks", checks);
        else
            $fatal(1, "FAIL tb_wrap: %0d of %0d checks failed", errors, checks);
        $finish;
    end

endmodule
