// Directed smoke test of the host bridge, interconnect and host-side merge,
// with a small FIFO-controller model, register stand-ins and a host memory.

`timescale 1ns/1ps

module tb_hb;

    // clocks and resets
    reg clk_usb = 0;
    reg clk = 0;
    always #5.15 clk_usb = ~clk_usb;
    always #10 clk = ~clk;

    reg arst_n = 0;
    wire [5:0] soft_rst;
    wire rst_usb_n;
    wire rst_n;
    cdc_reset_sync u_rs_usb  (.clk(clk_usb), .arst_n(arst_n), .rst_n(rst_usb_n));
    cdc_reset_sync u_rs_core (.clk(clk), .arst_n(arst_n & ~soft_rst[0]), .rst_n(rst_n));

    // pads
    wire [31:0] usb_data_o;
    wire        usb_data_oe;
    wire [3:0]  usb_be_o;
    wire        usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_rst_n;
    reg         usb_txe_n = 1;
    reg         usb_rxf_n = 1;
    reg  [31:0] ctl_data = 0;
    reg  [3:0]  ctl_be = 4'hF;

    wire [31:0] bus_data = usb_data_oe ? usb_data_o : (!usb_oe_n ? ctl_data : 32'hxxxxxxxx);
    wire [3:0]  bus_be   = usb_data_oe ? usb_be_o   : (!usb_oe_n ? ctl_be   : 4'hx);

    // register bus and windows
    wire        rb_req, rb_write, rb_ack, rb_err;
    wire [15:0] rb_addr;
    wire [31:0] rb_wdata, rb_rdata;
    wire [7:0]  win_req, win_ack, win_err;
    wire        win_write;
    wire [11:0] win_addr;
    wire [31:0] win_wdata;
    wire [255:0] win_rdata;
    wire        bridge_ack, bridge_err;
    wire [31:0] bridge_rdata;

    // host-side port
    wire         hreq_valid, hreq_ready, hreq_write, hreq_last;
    wire [63:0]  hreq_addr;
    wire [8:0]   hreq_len;
    wire [7:0]   hreq_tag;
    wire [127:0] hreq_data;
    wire         hrsp_valid, hrsp_ready, hrsp_ack, hrsp_err, hrsp_last;
    wire [7:0]   hrsp_tag;
    wire [127:0] hrsp_data;

    wire         host_req_valid, host_req_write, host_req_last;
    reg          host_req_ready;
    wire [63:0]  host_req_addr;
    wire [8:0]   host_req_len;
    wire [7:0]   host_req_tag;
    wire [127:0] host_req_data;
    reg          host_rsp_valid = 0;
    wire         host_rsp_ready;
    reg  [7:0]   host_rsp_tag = 0;
    reg          host_rsp_ack = 0, host_rsp_err = 0, host_rsp_last = 0;
    reg  [127:0] host_rsp_data = 0;

    reg          irq_valid = 0;
    wire         irq_ready;
    reg  [9:0]   irq_queue = 0;
    reg  [10:0]  irq_vector = 0;
    reg          dev_irq = 0;
    wire [3:0]   led;

    hb_bridge dut (
        .clk_usb(clk_usb), .rst_usb_n(rst_usb_n), .clk(clk), .rst_n(rst_n),
        .usb_data_o(usb_data_o), .usb_data_oe(usb_data_oe), .usb_data_i(bus_data),
        .usb_be_o(usb_be_o), .usb_be_i(bus_be),
        .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n),
        .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n), .usb_rst_n(usb_rst_n), .usb_wakeup_n(1'b1),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .win_req(win_req[5]), .win_write(win_write), .win_addr(win_addr), .win_wdata(win_wdata),
        .win_ack(bridge_ack), .win_rdata(bridge_rdata), .win_err(bridge_err),
        .hreq_valid(hreq_valid), .hreq_ready(hreq_ready), .hreq_write(hreq_write),
        .hreq_addr(hreq_addr), .hreq_len(hreq_len), .hreq_tag(hreq_tag),
        .hreq_data(hreq_data), .hreq_last(hreq_last),
        .hrsp_valid(hrsp_valid), .hrsp_ready(hrsp_ready), .hrsp_tag(hrsp_tag),
        .hrsp_ack(hrsp_ack), .hrsp_err(hrsp_err), .hrsp_data(hrsp_data), .hrsp_last(hrsp_last),
        .irq_valid(irq_valid), .irq_ready(irq_ready), .irq_queue(irq_queue),
        .irq_vector(irq_vector), .dev_irq(dev_irq),
        .soft_rst(soft_rst), .rst_state(5'd0), .led(led)
    );

    hb_regbus u_regbus (
        .clk(clk), .rst_n(rst_n),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .win_req(win_req), .win_write(win_write), .win_addr(win_addr), .win_wdata(win_wdata),
        .win_ack(win_ack), .win_rdata(win_rdata), .win_err(win_err)
    );

    hb_host_merge u_merge (
        .clk(clk), .rst_n(rst_n),
        .drv_req_valid(1'b0), .drv_req_ready(), .drv_req_write(1'b0), .drv_req_addr(64'd0),
        .drv_req_len(9'd0), .drv_req_tag(8'd0), .drv_req_data(128'd0), .drv_req_last(1'b0),
        .drv_rsp_valid(), .drv_rsp_ready(1'b1), .drv_rsp_tag(), .drv_rsp_ack(), .drv_rsp_err(),
        .drv_rsp_data(), .drv_rsp_last(),
        .brg_req_valid(hreq_valid), .brg_req_ready(hreq_ready), .brg_req_write(hreq_write),
        .brg_req_addr(hreq_addr), .brg_req_len(hreq_len), .brg_req_tag(hreq_tag),
        .brg_req_data(hreq_data), .brg_req_last(hreq_last),
        .brg_rsp_valid(hrsp_valid), .brg_rsp_ready(hrsp_ready), .brg_rsp_tag(hrsp_tag),
        .brg_rsp_ack(hrsp_ack), .brg_rsp_err(hrsp_err), .brg_rsp_data(hrsp_data),
        .brg_rsp_last(hrsp_last),
        .agt_req_valid(1'b0), .agt_req_ready(), .agt_req_write(1'b0), .agt_req_addr(64'd0),
        .agt_req_len(9'd0), .agt_req_tag(8'd0), .agt_req_data(128'd0), .agt_req_last(1'b0),
        .agt_rsp_valid(), .agt_rsp_ready(1'b1), .agt_rsp_tag(), .agt_rsp_ack(), .agt_rsp_err(),
        .agt_rsp_data(), .agt_rsp_last(),
        .host_req_valid(host_req_valid), .host_req_ready(host_req_ready),
        .host_req_write(host_req_write), .host_req_addr(host_req_addr), .host_req_len(host_req_len),
        .host_req_tag(host_req_tag), .host_req_data(host_req_data), .host_req_last(host_req_last),
        .host_rsp_valid(host_rsp_valid), .host_rsp_ready(host_rsp_ready),
        .host_rsp_tag(host_rsp_tag), .host_rsp_ack(host_rsp_ack), .host_rsp_err(host_rsp_err),
        .host_rsp_data(host_rsp_data), .host_rsp_last(host_rsp_last)
    );

    integer errors = 0;

    // completion cycle of timed-out and absent windows
    reg [7:0] req_cycles = 0;
    integer   timeouts_seen = 0;
    always @(posedge clk) begin
        req_cycles <= rb_req ? req_cycles + 1 : 0;
        if (rb_req && rb_ack && rb_addr[15:12] == 4'h3) begin
            timeouts_seen = timeouts_seen + 1;
            if (req_cycles != 63 || !rb_err) begin
                $display("FAIL: window 3 timed out in cycle %0d", req_cycles + 1);
                errors = errors + 1;
            end
        end
        if (rb_req && rb_ack && (rb_addr[15:12] == 4'h6 || rb_addr[15:12] == 4'hF) &&
            (req_cycles != 1 || !rb_err)) begin
            $display("FAIL: absent window answered in cycle %0d", req_cycles + 1);
            errors = errors + 1;
        end
    end

    // window 0: 16 registers with a latency of 1 to 4 cycles
    reg [31:0] regs0 [0:15];
    reg [2:0]  lat0 = 0;
    reg        ack0 = 0;
    reg [31:0] rdata0 = 0;
    always @(posedge clk) begin
        ack0 <= 1'b0;
        if (win_req[0] && !ack0) begin
            if (lat0 == 0)
                lat0 <= 3'd1 + ($random & 3);
            else if (lat0 == 1) begin
                lat0 <= 0;
                ack0 <= 1'b1;
                if (win_write)
                    regs0[win_addr[5:2]] <= win_wdata;
                else
                    rdata0 <= regs0[win_addr[5:2]];
            end else
                lat0 <= lat0 - 1;
        end
    end

    // window 3 never answers, window 7 answers at once with rb_err above 0x40
    assign win_ack   = {win_req[7], 1'b0, bridge_ack, 2'b00, 1'b0, 1'b0, ack0};
    assign win_err   = {win_req[7] && win_addr >= 12'h040, 1'b0, bridge_err, 5'd0};
    assign win_rdata = {(win_addr >= 12'h040 ? 32'd0 : 32'h7700_0000 | {20'd0, win_addr}),
                        32'd0, bridge_rdata, 128'd0, rdata0};

    // host memory: 4 KB, reads answered after a random delay, above 4 KB an error
    reg [7:0] memory [0:4095];
    integer   mi;
    integer   beats;
    integer   delay;
    reg       busy = 0;
    reg [63:0] maddr;
    reg [8:0]  mlen;
    reg [7:0]  mtag;
    reg        mwrite;

    initial begin
        for (mi = 0; mi < 4096; mi = mi + 1)
            memory[mi] = mi[7:0] ^ 8'h5A;
        host_req_ready = 1'b1;
    end

    always @(posedge clk) begin : host_memory
        integer k;
        integer base;
        if (host_req_valid && host_req_ready) begin
            if (host_req_write) begin
                base = {host_req_addr[63:4], 4'd0} + 16 * beats;
                for (k = 0; k < 16; k = k + 1)
                    if (base + k >= host_req_addr && base + k < host_req_addr + host_req_len &&
                        host_req_addr + host_req_len <= 4096)
                        memory[base + k] = host_req_data[8*k +: 8];
                beats = beats + 1;
            end
            if (host_req_last) begin
                maddr  = host_req_addr;
                mlen   = host_req_len;
                mtag   = host_req_tag;
                mwrite = host_req_write;
                beats  = 0;
                busy   = 1;
                host_req_ready <= 1'b0;
                delay = 5 + ($random & 31);
            end
        end
    end

    initial begin : host_response
        integer n;
        integer k;
        integer base;
        beats = 0;
        forever begin
            @(posedge clk);
            if (busy) begin
                repeat (delay) @(posedge clk);
                if (maddr + mlen > 4096) begin
                    host_rsp_valid <= 1; host_rsp_tag <= mtag; host_rsp_ack <= 0;
                    host_rsp_err <= 1; host_rsp_last <= 1;
                    @(posedge clk);
                    while (!host_rsp_ready) @(posedge clk);
                end else if (mwrite) begin
                    host_rsp_valid <= 1; host_rsp_tag <= mtag; host_rsp_ack <= 1;
                    host_rsp_err <= 0; host_rsp_last <= 1;
                    @(posedge clk);
                    while (!host_rsp_ready) @(posedge clk);
                end else begin
                    n = ((maddr & 15) + mlen + 15) / 16;
                    for (k = 0; k < n; k = k + 1) begin
                        base = {maddr[63:4], 4'd0} + 16 * k;
                        for (mi = 0; mi < 16; mi = mi + 1)
                            host_rsp_data[8*mi +: 8] <= memory[base + mi];
                        host_rsp_valid <= 1; host_rsp_tag <= mtag; host_rsp_ack <= 0;
                        host_rsp_err <= 0; host_rsp_last <= (k == n - 1);
                        @(posedge clk);
                        while (!host_rsp_ready) @(posedge clk);
                    end
                end
                host_rsp_valid <= 0;
                busy = 0;
                host_req_ready <= 1'b1;
            end
        end
    end

    // FIFO controller model
    reg [31:0] down_q [$];
    reg [3:0]  down_be [$];
    reg [31:0] up_q [$];
    integer    txe_mode = 0;
    integer    wr_seen = 0;
    reg [31:0] dropped_word;
    reg [3:0]  dropped_be;

    always @(posedge clk_usb) begin
        if (!usb_rd_n && !usb_rxf_n) begin
            if (usb_oe_n) begin
                $display("FAIL: RD_N low with OE_N high");
                errors = errors + 1;
            end
            dropped_word = down_q.pop_front();
            dropped_be = down_be.pop_front();
        end
        if (!usb_wr_n && !usb_txe_n) begin
            if (!usb_data_oe || !usb_oe_n) begin
                $display("FAIL: write with the bus not driven by the bridge");
                errors = errors + 1;
            end
            if (bus_be !== 4'hF) begin
                $display("FAIL: upstream BE %h", bus_be);
                errors = errors + 1;
            end
            up_q.push_back(bus_data);
        end
        if (!usb_wr_n)
            wr_seen = wr_seen + 1;
        if (usb_data_oe && !usb_oe_n) begin
            $display("FAIL: bus contention");
            errors = errors + 1;
        end
        #1;
        usb_rxf_n <= (down_q.size() == 0);
        ctl_data  <= (down_q.size() != 0) ? down_q[0] : 32'hDEAD_BEEF;
        ctl_be    <= (down_be.size() != 0) ? down_be[0] : 4'hF;
        usb_txe_n <= (txe_mode == 0) ? 1'b0 : (($random & 3) == 0);
    end

    task send(input [31:0] w);
        begin
            down_q.push_back(w);
            down_be.push_back(4'hF);
        end
    endtask

    task send_be(input [31:0] w, input [3:0] be);
        begin
            down_q.push_back(w);
            down_be.push_back(be);
        end
    endtask

    // upstream parsing
    reg [31:0] messages [$];

    task next_word(output [31:0] w);
        integer t;
        begin
            t = 0;
            while (up_q.size() == 0 && t < 400000) begin
                @(posedge clk_usb);
                t = t + 1;
            end
            if (up_q.size() == 0) begin
                $display("FAIL: timeout waiting for an upstream word");
                errors = errors + 1;
                w = 32'hFFFF_FFFF;
            end else
                w = up_q.pop_front();
        end
    endtask

    reg [31:0] data_words [0:255];
    integer    data_count;
    reg [7:0]  last_status;
    reg [7:0]  last_errors;

    task get_reply(input [3:0] op, input [7:0] seq);
        reg [31:0] w;
        integer k;
        begin
            next_word(w);
            while (w[31:24] == 8'h5C || w[31:24] == 8'h5D) begin
                messages.push_back(w);
                next_word(w);
            end
            if (w[31:24] !== 8'h5A || w[23:20] !== op || w[7:0] !== seq) begin
                $display("FAIL: reply header %h, expected op %0d seq %h", w, op, seq);
                errors = errors + 1;
            end
            data_count = w[16:8];
            for (k = 0; k < data_count; k = k + 1)
                next_word(data_words[k]);
            next_word(w);
            if (w[31:24] !== 8'h5B || w[7:0] !== seq) begin
                $display("FAIL: status word %h, seq %h", w, seq);
                errors = errors + 1;
            end
            last_status = w[23:16];
            last_errors = w[15:8];
        end
    endtask

    task check(input [31:0] got, input [31:0] expected, input [8*40-1:0] what);
        begin
            if (got !== expected) begin
                $display("FAIL: %0s: got %h, expected %h", what, got, expected);
                errors = errors + 1;
            end
        end
    endtask

    // commands
    task reg_write(input [15:0] addr, input [31:0] value, input [7:0] seq, input [7:0] status);
        begin
            send(32'hA520_0000 | seq);
            send({16'd0, addr});
            send(value);
            get_reply(4'd2, seq);
            check(data_count, 0, "reg write words");
            check(last_status, status, "reg write status");
        end
    endtask

    task reg_read(input [15:0] addr, input [7:0] count, input [3:0] group, input [7:0] seq);
        begin
            send({8'hA5, 4'd1, group, count, seq});
            send({16'd0, addr});
            get_reply(4'd1, seq);
            check(data_count, count + 1, "reg read words");
        end
    endtask

    reg [31:0] shadow_word;

    function [31:0] mem_word(input integer a);
        mem_word = {memory[a + 3], memory[a + 2], memory[a + 1], memory[a]};
    endfunction

    task mem_write(input [63:0] addr, input integer len, input [7:0] seq, input [7:0] status);
        integer k;
        integer words;
        reg [31:0] w;
        begin
            words = ((addr & 3) + len + 3) / 4;
            send({8'hA5, 4'd4, 4'd0, 8'(len - 1), seq});
            send(addr[31:0]);
            send(addr[63:32]);
            for (k = 0; k < words; k = k + 1) begin
                w = $random;
                send(w);
                shadow_word = w;
            end
            get_reply(4'd4, seq);
            check(data_count, 0, "mem write words");
            check(last_status, status, "mem write status");
        end
    endtask

    task mem_read_check(input [63:0] addr, input integer len, input [7:0] seq, input [7:0] status);
        integer k;
        integer j;
        integer words;
        reg [31:0] expect_word;
        begin
            words = ((addr & 3) + len + 3) / 4;
            send({8'hA5, 4'd3, 4'd0, 8'(len - 1), seq});
            send(addr[31:0]);
            send(addr[63:32]);
            get_reply(4'd3, seq);
            check(last_status, status, "mem read status");
            if (status == 8'h04)
                check(data_count, 0, "mem read words on bad argument");
            else
                check(data_count, words, "mem read words");
            if (status == 8'h00)
                for (k = 0; k < words; k = k + 1) begin
                    for (j = 0; j < 4; j = j + 1) begin
                        if ((addr & ~64'd3) + 4 * k + j >= addr && (addr & ~64'd3) + 4 * k + j < addr + len)
                            expect_word[8*j +: 8] = memory[(addr & ~64'd3) + 4 * k + j];
                        else
                            expect_word[8*j +: 8] = 8'd0;
                    end
                    check(data_words[k], expect_word, "mem read data");
                end
        end
    endtask

    // sequence
    integer k;

    initial begin
        for (k = 0; k < 16; k = k + 1)
            regs0[k] = 32'h1000_0000 + k;
        repeat (10) @(posedge clk);
        arst_n = 1;
        repeat (20) @(posedge clk);

        // NOP
        send(32'hA500_0011);
        get_reply(4'd0, 8'h11);
        check(last_status, 0, "nop status");

        // bridge ID and scratch
        reg_read(16'h5000, 0, 0, 8'h12);
        check(data_words[0], 32'h4842_0100, "bridge ID");
        reg_write(16'h5014, 32'hCAFE_F00D, 8'h13, 8'h00);
        reg_read(16'h5014, 0, 0, 8'h14);
        check(data_words[0], 32'hCAFE_F00D, "scratch");

        // window 0 with latency, burst with a group of 3
        reg_write(16'h0008, 32'h0BAD_CAFE, 8'h15, 8'h00);
        reg_read(16'h0004, 8, 3, 8'h16);
        for (k = 0; k < 9; k = k + 1)
            check(data_words[k], (k % 3 == 1) ? 32'h0BAD_CAFE : 32'h1000_0000 + 1 + (k % 3), "group read");
        reg_read(16'h0000, 15, 0, 8'h17);
        for (k = 0; k < 16; k = k + 1)
            check(data_words[k], (k == 2) ? 32'h0BAD_CAFE : 32'h1000_0000 + k, "burst read");

        // window 7 in range and out of range, window 3 timed out, window 6 absent
        reg_read(16'h703C, 1, 0, 8'h18);
        check(data_words[0], 32'h7700_003C, "trace window");
        check(data_words[1], 32'h0, "error word is zero");
        check(last_status, 8'h01, "reg err status");
        check(last_errors, 8'h01, "reg err count");
        reg_read(16'h3000, 0, 0, 8'h19);
        check(last_status, 8'h01, "timeout status");
        check(timeouts_seen, 1, "window 3 accesses");
        reg_write(16'h6000, 32'h1, 8'h1A, 8'h01);
        reg_read(16'hF000, 0, 0, 8'h1B);
        check(last_status, 8'h01, "window 15 status");
        reg_read(16'h5040, 0, 0, 8'h1C);
        check(last_status, 8'h01, "unlisted bridge register");

        // memory: aligned, partial and whole-block writes with read-back
        mem_read_check(64'h100, 16, 8'h20, 8'h00);
        mem_write(64'h1002, 2, 8'h21, 8'h02);
        mem_write(64'h202, 2, 8'h22, 8'h00);
        mem_read_check(64'h200, 8, 8'h23, 8'h00);
        mem_write(64'h305, 250, 8'h24, 8'h00);
        mem_read_check(64'h300, 256, 8'h25, 8'h00);
        mem_read_check(64'h307, 1, 8'h26, 8'h00);
        mem_read_check(64'h301, 6, 8'h2D, 8'h00);
        mem_read_check(64'h4A2, 9, 8'h2E, 8'h00);
        mem_write(64'h400, 256, 8'h27, 8'h00);
        mem_read_check(64'h400, 256, 8'h28, 8'h00);
        mem_read_check(64'h4F0, 17, 8'h29, 8'h04);
        mem_write(64'h4FD, 4, 8'h2A, 8'h04);
        mem_read_check(64'hFF0, 32, 8'h2B, 8'h04);
        mem_read_check(64'h1000, 8, 8'h2C, 8'h02);

        // bad header, words dropped until RESYNC, then normal service
        send(32'h1234_5678);
        get_reply(4'd14, 8'h78);
        check(last_status, 8'h10, "bad header status");
        send(32'hA500_0031);
        send(32'h0000_0000);
        send(32'hA5F0_5AA5);
        get_reply(4'd15, 8'hA5);
        reg_read(16'h5028, 0, 0, 8'h32);
        check(data_words[0], 2, "discarded words");

        // bad byte enables inside a command
        send(32'hA520_0033);
        send_be(32'h0000_5014, 4'h3);
        get_reply(4'd14, 8'h14);
        check(last_status, 8'h11, "bad BE status");
        send(32'hA5F0_5AA5);
        get_reply(4'd15, 8'hA5);

        // interrupt messages between replies, under TXE_N back-pressure
        txe_mode = 1;
        irq_queue <= 10'd513; irq_vector <= 11'd7;
        irq_valid <= 1;
        @(posedge clk);
        while (!irq_ready) @(posedge clk);
        irq_valid <= 0;
        dev_irq <= 1;
        reg_read(16'h0000, 63, 1, 8'h40);
        for (k = 0; k < 64; k = k + 1)
            check(data_words[k], 32'h1000_0000, "fixed read under back-pressure");
        send(32'hA500_0041);
        get_reply(4'd0, 8'h41);
        check(messages.size(), 2, "messages received");
        if (messages.size() == 2) begin
            check(messages[0], 32'h5C00_0000 | (32'd7 << 10) | 32'd513, "irq message");
            check(messages[1], 32'h5D00_0001, "dev_error message");
        end
        txe_mode = 0;

        // counters
        reg_read(16'h5020, 1, 0, 8'h42);
        check(data_words[1], 32'd12, "error count");

        // soft reset of the core domain: reply first, then the bridge resets
        reg_write(16'h500C, 32'h1, 8'h50, 8'h00);
        k = 0;
        while (rst_n && k < 2000) begin
            @(posedge clk);
            k = k + 1;
        end
        check(rst_n, 0, "core reset asserted");
        while (!rst_n) @(posedge clk);
        repeat (4) @(posedge clk);
        reg_read(16'h5014, 0, 0, 8'h51);
        check(data_words[0], 32'h0, "scratch after core reset");
        reg_read(16'h5020, 0, 0, 8'h52);
        check(data_words[0], 32'h2, "command count after core reset");

        if (up_q.size() != 0) begin
            $display("FAIL: %0d unexpected upstream words", up_q.size());
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS: tb_hb");
        else
            $display("FAIL: tb_hb, %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL: tb_hb watchdog");
        $finish;
    end

endmodule
