// trc_capture: two sources per cycle without loss, an overload with EV_LOST
// markers, and the register, pin and match triggers

`timescale 1ns/1ps

module tb_trc_capture;

    reg clk = 1'b0;
    always #10 clk = ~clk;
    reg rst_n = 1'b0;

    reg  [12:0]      src_valid = 13'd0;
    reg  [13*48-1:0] src_event = {13*48{1'b0}};
    reg              trig_in = 1'b0;
    wire             trig_out;
    reg              rb_req = 1'b0;
    reg              rb_write = 1'b0;
    reg  [11:0]      rb_addr = 12'd0;
    reg  [31:0]      rb_wdata = 32'd0;
    wire             rb_ack;
    wire [31:0]      rb_rdata;
    wire             rb_err;

    trc_capture dut (
        .clk(clk), .rst_n(rst_n), .src_valid(src_valid), .src_event(src_event),
        .trig_in(trig_in), .trig_out(trig_out),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err)
    );

    integer errors = 0;

    task automatic fail(input string what);
        begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    task automatic rb_read(input [11:0] addr, output [31:0] value);
        begin
            @(posedge clk); #1;
            src_valid = 13'd0;
            rb_req = 1'b1; rb_write = 1'b0; rb_addr = addr;
            @(posedge clk);
            while (!rb_ack) @(posedge clk);
            value = rb_rdata;
            if (rb_err) fail($sformatf("rb_err on read of %h", addr));
            #1 rb_req = 1'b0;
        end
    endtask

    task automatic rb_write_reg(input [11:0] addr, input [31:0] value);
        begin
            @(posedge clk); #1;
            src_valid = 13'd0;
            rb_req = 1'b1; rb_write = 1'b1; rb_addr = addr; rb_wdata = value;
            @(posedge clk);
            while (!rb_ack) @(posedge clk);
            #1 rb_req = 1'b0;
        end
    endtask

    // per-source sequence numbers, carried in the seq field
    integer sent [0:12];
    integer i;

    // core cycles since reset release, counted here and not taken from the
    // capture unit, so an offset in its timestamp counter shows
    reg [23:0] cycles_since_reset;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cycles_since_reset <= 24'd0;
        else
            cycles_since_reset <= cycles_since_reset + 1'b1;
    end

    // one cycle of source activity; index holds the timestamp it must get
    task automatic drive(input [12:0] mask, input [5:0] type_code);
        integer s;
        begin
            @(posedge clk); #1;
            src_valid = mask;
            for (s = 0; s < 13; s = s + 1) begin
                src_event[48*s +: 48] = {type_code, 2'(s % 4), 10'(s), 14'(sent[s]), cycles_since_reset[15:0]};
                if (mask[s]) sent[s] = sent[s] + 1;
            end
        end
    endtask

    task automatic idle(input integer cycles);
        begin
            @(posedge clk); #1;
            src_valid = 13'd0;
            repeat (cycles) @(posedge clk);
        end
    endtask

    // readout and checks
    reg [71:0] capture [0:8191];
    integer    count;
    integer    start;
    integer    trig_pos;
    integer    lost_reg;
    integer    marker_lost;
    integer    markers;
    integer    got [0:12];
    integer    gap [0:12];

    task automatic read_capture;
        reg [31:0] v0, v1, v2, v;
        integer n;
        begin
            rb_read(12'h01C, v); count = v;
            rb_read(12'h018, v); start = v;
            rb_read(12'h020, v); trig_pos = v;
            rb_read(12'h024, v); lost_reg = v;
            rb_write_reg(12'h028, start);
            for (n = 0; n < count; n = n + 1) begin
                rb_read(12'h02C, v0);
                rb_read(12'h030, v1);
                rb_read(12'h034, v2);
                capture[n] = {v2[7:0], v1, v0};
            end
        end
    endtask

    // per source, seq must rise by one except across a marker that names it
    task automatic check_capture(input integer expect_complete);
        integer n, s, seq, events;
        reg [71:0] e;
        reg [12:0] marked;
        begin
            markers = 0;
            marker_lost = 0;
            marked = 13'd0;
            events = 0;
            for (s = 0; s < 13; s = s + 1) begin
                got[s] = -1;
                gap[s] = 0;
            end
            for (n = 0; n < count; n = n + 1) begin
                e = capture[n];
                if (e[47:42] == 6'd63) begin
                    markers = markers + 1;
                    marker_lost = marker_lost + e[15:0];
                    marked = marked | e[28:16];
                end else begin
                    events = events + 1;
                    s = e[39:30];
                    seq = e[29:16];
                    if (s > 12) fail("source field");
                    else begin
                        if (e[63:48] != e[15:0])
                            fail($sformatf("source %0d seq %0d stamped %0d, presented at %0d",
                                           s, seq, e[63:48], e[15:0]));
                        if (got[s] >= 0 && seq != got[s] + 1) begin
                            gap[s] = gap[s] + (seq - got[s] - 1);
                            if (!marked[s])
                                fail($sformatf("source %0d jumps from %0d to %0d without EV_LOST", s, got[s], seq));
                        end
                        got[s] = seq;
                    end
                end
            end
            if (expect_complete && events != count) fail("markers in a capture without loss");
        end
    endtask

    reg [31:0] value;
    integer total_sent;
    integer total_gap;

    initial begin
        for (i = 0; i < 13; i = i + 1) sent[i] = 0;
        #55 rst_n = 1'b1;

        // register trigger with two sources every cycle, one in each group
        rb_write_reg(12'h00C, 32'd100);
        rb_write_reg(12'h010, 32'd201);
        rb_write_reg(12'h004, 32'h1);
        for (i = 0; i < 300; i = i + 1)
            drive(13'b0_0010_0000_0010, 6'd3);
        rb_write_reg(12'h004, 32'h4);
        for (i = 0; i < 300; i = i + 1)
            drive(13'b0_0010_0000_0010, 6'd4);
        idle(20);
        rb_read(12'h008, value);
        if (value[2:0] != 3'b110) fail($sformatf("STATUS %b after a register trigger", value[2:0]));
        if (!trig_out) fail("trig_out low after the trigger");
        read_capture;
        check_capture(1);
        if (count != 301) fail($sformatf("COUNT %0d, expected 301", count));
        if (lost_reg != 0 || markers != 0) fail("events lost at two per cycle");
        if (((trig_pos - start) & 8191) != 100) fail($sformatf("trigger %0d events after START", (trig_pos - start) & 8191));

        // overload: six group A sources every cycle, losses marked by EV_LOST
        for (i = 0; i < 13; i = i + 1) sent[i] = 0;
        rb_write_reg(12'h00C, 32'd0);
        rb_write_reg(12'h010, 32'd4000);
        rb_write_reg(12'h004, 32'h1);
        rb_write_reg(12'h004, 32'h4);
        for (i = 0; i < 400; i = i + 1)
            drive(13'b1_1000_0011_1111, 6'd5);
        idle(300);
        rb_write_reg(12'h004, 32'h2);
        read_capture;
        check_capture(0);
        total_sent = 0;
        total_gap = 0;
        for (i = 0; i < 13; i = i + 1) begin
            total_sent = total_sent + sent[i];
            total_gap = total_gap + gap[i] + (sent[i] - 1 - got[i]) * (got[i] >= 0 && sent[i] > 0);
        end
        if (lost_reg == 0) fail("no loss counted under overload");
        if (markers == 0) fail("no EV_LOST in the capture");
        if (marker_lost != lost_reg) fail($sformatf("EV_LOST counts add to %0d, LOST is %0d", marker_lost, lost_reg));
        if (total_gap != lost_reg) fail($sformatf("sequence gaps add to %0d, LOST is %0d", total_gap, lost_reg));
        if (count - markers + lost_reg != total_sent)
            fail($sformatf("%0d stored + %0d lost != %0d sent", count - markers, lost_reg, total_sent));
        $display("overload: %0d sent, %0d stored, %0d lost in %0d EV_LOST events", total_sent, count - markers, lost_reg, markers);

        // Every source every cycle. Group A then waits longest for its slot,
        // which bounds how long an event stays buffered, and every stored
        // event is checked against the cycle it was presented in.
        for (i = 0; i < 13; i = i + 1) sent[i] = 0;
        rb_write_reg(12'h00C, 32'd0);
        rb_write_reg(12'h010, 32'd8000);
        rb_write_reg(12'h004, 32'h1);
        rb_write_reg(12'h004, 32'h4);
        for (i = 0; i < 600; i = i + 1)
            drive(13'h1FFF, 6'd7);
        idle(300);
        rb_write_reg(12'h004, 32'h2);
        read_capture;
        check_capture(0);
        total_sent = 0;
        total_gap = 0;
        for (i = 0; i < 13; i = i + 1) begin
            total_sent = total_sent + sent[i];
            total_gap = total_gap + gap[i] + (sent[i] - 1 - got[i]) * (got[i] >= 0 && sent[i] > 0);
        end
        if (marker_lost != lost_reg) fail($sformatf("flood: EV_LOST counts add to %0d, LOST is %0d", marker_lost, lost_reg));
        if (total_gap != lost_reg) fail($sformatf("flood: sequence gaps add to %0d, LOST is %0d", total_gap, lost_reg));
        if (count - markers + lost_reg != total_sent)
            fail($sformatf("flood: %0d stored + %0d lost != %0d sent", count - markers, lost_reg, total_sent));
        $display("flood: %0d sent, %0d stored, %0d lost in %0d EV_LOST events", total_sent, count - markers, lost_reg, markers);

        // trigger on a matching event
        rb_write_reg(12'h00C, 32'd8);
        rb_write_reg(12'h010, 32'd8);
        rb_write_reg(12'h014, {1'b1, 1'b1, 4'd0, 10'd9, 10'd0, 6'd11});
        rb_write_reg(12'h004, 32'h21);
        for (i = 0; i < 40; i = i + 1)
            drive(13'b1_0000_0000_0001, 6'd9);
        drive(13'b0_0010_0000_0000, 6'd11);
        drive(13'b0_0000_0000_0001, 6'd11);
        for (i = 0; i < 20; i = i + 1)
            drive(13'b0_0000_0000_0100, 6'd2);
        idle(10);
        read_capture;
        if (count != 16) fail($sformatf("COUNT %0d after a match trigger, expected 16", count));
        if (((trig_pos - start) & 8191) != 8) fail("match trigger position");
        if (capture[8][47:42] != 6'd11 || capture[8][39:30] != 10'd9)
            fail($sformatf("event at TRIG_POS is type %0d queue %0d", capture[8][47:42], capture[8][39:30]));

        // trigger from the pin
        rb_write_reg(12'h00C, 32'd4);
        rb_write_reg(12'h010, 32'd4);
        rb_write_reg(12'h004, 32'h11);
        for (i = 0; i < 20; i = i + 1)
            drive(13'b0_0000_0000_0001, 6'd1);
        trig_in = 1'b1;
        for (i = 0; i < 20; i = i + 1)
            drive(13'b0_0000_0000_0001, 6'd1);
        idle(5);
        rb_read(12'h008, value);
        if (value[2:0] != 3'b110) fail("pin trigger");
        read_capture;
        if (count != 8) fail($sformatf("COUNT %0d after a pin trigger", count));
        trig_in = 1'b0;

        // unlisted register
        @(posedge clk); #1;
        rb_req = 1'b1; rb_write = 1'b0; rb_addr = 12'h0F0;
        @(posedge clk);
        while (!rb_ack) @(posedge clk);
        if (!rb_err) fail("no rb_err for an unlisted register");
        #1 rb_req = 1'b0;

        if (errors == 0)
            $display("PASS tb_trc_capture");
        else
            $display("FAIL tb_trc_capture: %0d errors", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL tb_trc_capture: time-out");
        $finish;
    end

endmodule
