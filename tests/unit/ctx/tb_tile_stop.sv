// vq_tile with idle lanes: STOP and device reset through the register bus,
// with the per-lane copies of stop_queue and the per-unit reset copies
`timescale 1ns/1ps
`include "capua_defs.vh"

module tb_tile_stop;
    reg clk_root = 1'b0;
    always #5 clk_root = ~clk_root;
    wire clk;
    reg  rst_n = 1'b0;

    reg         rb_req = 1'b0, rb_write = 1'b0;
    reg  [11:0] rb_addr = 12'd0;
    reg  [31:0] rb_wdata = 32'd0;
    wire        rb_ack, rb_err;
    wire [31:0] rb_rdata;

    wire         mreq_valid, mreq_write, mreq_last, mrsp_ready;
    wire [63:0]  mreq_addr;
    wire [8:0]   mreq_len;
    wire [7:0]   mreq_tag;
    wire [127:0] mreq_data;
    wire [1:0]   tx_valid, tx_last, tx_abort, tx_flush_ack, rx_ready, rx_flush_ack;
    wire [63:0]  tx_data;
    wire [3:0]   tx_bytes;
    wire         irq_valid, dev_irq;
    wire [9:0]   irq_queue;
    wire [10:0]  irq_vector;
    wire [12:0]  trc_valid;
    wire [13*48-1:0] trc_event;

    vq_tile dut (
        .clk_root(clk_root), .clk_core(clk), .rst_n(rst_n), .scan_en(1'b0),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .mreq_valid(mreq_valid), .mreq_ready(1'b1), .mreq_write(mreq_write), .mreq_addr(mreq_addr),
        .mreq_len(mreq_len), .mreq_tag(mreq_tag), .mreq_data(mreq_data), .mreq_last(mreq_last),
        .mrsp_valid(1'b0), .mrsp_ready(mrsp_ready), .mrsp_tag(8'd0), .mrsp_ack(1'b0), .mrsp_err(1'b0),
        .mrsp_data(128'd0), .mrsp_last(1'b0),
        .tx_valid(tx_valid), .tx_ready(2'b11), .tx_data(tx_data), .tx_bytes(tx_bytes), .tx_last(tx_last),
        .tx_abort(tx_abort), .tx_flush(2'b00), .tx_flush_ack(tx_flush_ack),
        .rx_valid(2'b00), .rx_ready(rx_ready), .rx_data(64'd0), .rx_bytes(4'd0), .rx_last(2'b00),
        .rx_flush(2'b00), .rx_flush_ack(rx_flush_ack), .link_up(2'b11),
        .irq_valid(irq_valid), .irq_ready(1'b1), .irq_queue(irq_queue), .irq_vector(irq_vector),
        .dev_irq(dev_irq), .trc_valid(trc_valid), .trc_event(trc_event)
    );

    integer errors = 0;

    task check(input cond, input [8*64-1:0] what);
        if (cond !== 1'b1) begin
            $display("ERROR: %0s", what);
            errors = errors + 1;
        end
    endtask

    task access(input write, input [11:0] addr, input [31:0] wdata);
        begin
            @(posedge clk);
            rb_req <= 1'b1; rb_write <= write; rb_addr <= addr; rb_wdata <= wdata;
            @(posedge clk);
            while (!rb_ack) @(posedge clk);
            rb_req <= 1'b0;
        end
    endtask

    task wait_idle;
        begin
            access(1'b0, 12'h004, 32'd0);
            while (rb_rdata[2]) access(1'b0, 12'h004, 32'd0);
        end
    endtask

    // every copy of stop_queue while stop_valid is high
    integer stop_cycles = 0, copy_errors = 0;
    reg [9:0] stop_expect = 10'd0;
    always @(posedge clk)
        if (dut.stop_valid) begin
            stop_cycles = stop_cycles + 1;
            if (dut.lane_stop_queue !== {4{stop_expect}})
                copy_errors = copy_errors + 1;
        end

    // unit resets released together, one cycle after rst_n
    integer rst_seen = 0;
    always @(posedge clk) begin
        if (rst_n && dut.unit_rst_n !== {16{1'b1}} && dut.unit_rst_n !== 16'd0)
            $display("ERROR: unit resets released apart: %b", dut.unit_rst_n);
        if (dut.unit_rst_n === {16{1'b1}})
            rst_seen = rst_seen + 1;
    end

    integer q, cycles, t0;
    initial begin
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        check(dut.unit_rst_n === 16'd0, "unit resets held in the first cycle after rst_n");
        @(posedge clk);
        #1 check(dut.unit_rst_n === {16{1'b1}}, "unit resets released one cycle after rst_n");

        access(1'b0, 12'h004, 32'd0);
        while (!rb_rdata[0]) access(1'b0, 12'h004, 32'd0);

        // read timing: rb_ack two cycles after the access is taken
        @(posedge clk);
        rb_req <= 1'b1; rb_write <= 1'b0; rb_addr <= 12'h000;
        cycles = 0;
        @(posedge clk);
        while (!rb_ack) begin @(posedge clk); cycles = cycles + 1; end
        check(cycles == 2 && rb_rdata == 32'h5651010A && !rb_err, "ID read answered in the third cycle");
        rb_req <= 1'b0;

        // two queues on different lanes, enabled and stopped one after the other
        for (q = 5; q <= 6; q = q + 1) begin
            access(1'b1, 12'h010, q);
            access(1'b1, 12'h020, 32'h0001_0000);
            access(1'b1, 12'h028, 32'h0002_0000);
            access(1'b1, 12'h030, 32'h0003_0000);
            access(1'b1, 12'h038, 32'h07FF_0004 | ((q % 4) << 4));
            access(1'b1, 12'h014, 32'd1);
            wait_idle;
            check(!rb_rdata[3], "ENABLE succeeded");
        end
        for (q = 5; q <= 6; q = q + 1) begin
            stop_expect = q;
            access(1'b1, 12'h010, q);
            access(1'b1, 12'h014, 32'd2);
            wait_idle;
            check(!rb_rdata[3], "STOP succeeded");
            access(1'b1, 12'h014, 32'd3);
            wait_idle;
            access(1'b0, 12'h040, 32'd0);
            check(rb_rdata[2:0] == `QS_DISABLED, "queue disabled after STOP");
        end
        check(stop_cycles > 0, "stop_valid seen");
        check(copy_errors == 0, "every lane's copy of stop_queue equals the stopped queue");

        // device reset with one queue enabled
        stop_expect = 10'd7;
        access(1'b1, 12'h010, 32'd7);
        access(1'b1, 12'h038, 32'h07FF_0014);
        access(1'b1, 12'h014, 32'd1);
        wait_idle;
        t0 = $time;
        access(1'b1, 12'h008, 32'd1);
        wait_idle;
        access(1'b1, 12'h010, 32'd7);
        access(1'b1, 12'h014, 32'd3);
        wait_idle;
        access(1'b0, 12'h040, 32'd0);
        check(rb_rdata[2:0] == `QS_DISABLED, "queue 7 disabled by the device reset");
        check(copy_errors == 0, "copies equal while the device reset stops queue 7");

        $display("tile stop: %0d stop cycles, device reset %0d cycles", stop_cycles, ($time - t0) / 20);
        if (errors == 0) $display("PASS tb_tile_stop"); else $display("FAIL tb_tile_stop: %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL tb_tile_stop: time-out");
        $finish;
    end
endmodule
