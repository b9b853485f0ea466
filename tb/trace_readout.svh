// trace captures in a run, read back over USB as the lab PC reads them
//
// With +trace=1 a run takes two captures. The first is armed before the
// queues are enabled and triggers on the first doorbell, so it holds requests
// from their doorbell on. It is read out while traffic goes on. The second
// is armed once that readout is done, left to fill its PRE events, and triggers on the
// next interrupt sent. It is read out when the traffic has stopped. Each
// capture goes to <trace_file>.<n>.trace in the dump format of the trace
// registers.

localparam bit [15:0] R_TRACE = 16'h7000;
localparam int TRACE_GROUP = 85;          // events in one REG_READ of 255 accesses
localparam int EV_DOORBELL_TYPE = 1;
localparam int EV_IRQ_SENT_TYPE = 11;

bit      trace_on;
int      trace_start_pre = 64;
int      trace_steady_pre = 4096;
int      trace_steady_post = 4096;
int      trace_fill_us = 150;
string   trace_file = "trace";
int      trace_taken;
bit      trace_busy;
bit      trace_pending;
realtime trace_arm_time;

initial begin
    void'($value$plusargs("trace=%d", trace_on));
    void'($value$plusargs("trace_start_pre=%d", trace_start_pre));
    void'($value$plusargs("trace_steady_pre=%d", trace_steady_pre));
    void'($value$plusargs("trace_steady_post=%d", trace_steady_post));
    void'($value$plusargs("trace_fill_us=%d", trace_fill_us));
    void'($value$plusargs("trace_file=%s", trace_file));
end

// Called by a scenario after bring-up, before its queues are enabled, so the
// first capture also holds the ENABLE of every queue.
task automatic trace_start();
    if (!trace_on)
        return;
    trace_busy = 1;
    trace_arm(trace_start_pre, 8192 - trace_start_pre, EV_DOORBELL_TYPE, 1);
    fork
        begin
            wait (traffic_on);
            trace_wait_done();
            if (traffic_on)
                trace_read();
            if (traffic_on) begin
                trace_arm(trace_steady_pre, trace_steady_post, EV_IRQ_SENT_TYPE, 0);
                #(trace_fill_us * 1us);
                reg_wr(R_TRACE + 16'h004, 32'h20);
                note("trace", "match trigger enabled");
            end
            trace_busy = 0;
        end
    join_none
endtask

// ARM with or without MATCH_EN, so a capture can fill PRE before it triggers
task automatic trace_arm(int pre, int post, int match_type, bit match_now);
    reg_wr(R_TRACE + 16'h00C, 32'(pre));
    reg_wr(R_TRACE + 16'h010, 32'(post));
    reg_wr(R_TRACE + 16'h014, {2'b01, 24'd0, 6'(match_type)});
    reg_wr(R_TRACE + 16'h004, match_now ? 32'h21 : 32'h01);
    trace_pending = 1;
    trace_arm_time = $realtime;
    note("trace", $sformatf("capture %0d armed: PRE %0d, POST %0d, trigger on event type %0d",
         trace_taken + 1, pre, post, match_type));
endtask

task automatic trace_wait_done();
    bit [31:0] status;
    forever begin
        reg_rd(R_TRACE + 16'h008, status);
        if (status[2] || !traffic_on)
            return;
        #20us;
    end
endtask

// Called by a scenario once its traffic has stopped: reads the capture still
// held, and fails the run when a capture was never taken.
task automatic trace_readout();
    if (!trace_on)
        return;
    wait (!trace_busy);
    if (trace_pending)
        trace_read();
    if (trace_taken < 2)
        fail("trace", $sformatf("%0d of 2 captures taken before the traffic stopped", trace_taken));
endtask

// One capture, whole events read with DATA0 to DATA2 in turn. Every step
// that goes wrong is an error of the run, and no dump is written then.
task automatic trace_read();
    bit [31:0] status;
    bit [31:0] start;
    bit [31:0] count;
    bit [31:0] trig_pos;
    bit [31:0] lost;
    bit [31:0] read_ptr;
    bit [71:0] events[$];
    realtime   t_read;
    string     name;
    int        dump;

    trace_pending = 0;
    trace_taken++;
    reg_rd(R_TRACE + 16'h008, status);
    if (status[2:0] != 3'b110) begin
        fail("trace", $sformatf("capture %0d: STATUS %h, the capture did not trigger and finish", trace_taken, status));
        return;
    end
    reg_rd(R_TRACE + 16'h018, start);
    reg_rd(R_TRACE + 16'h01C, count);
    reg_rd(R_TRACE + 16'h020, trig_pos);
    reg_rd(R_TRACE + 16'h024, lost);
    note("trace", $sformatf("capture %0d: START %0d, COUNT %0d, TRIG_POS %0d, LOST %0d",
         trace_taken, start, count, trig_pos, lost));
    if (count == 0 || count > 8192) begin
        fail("trace", $sformatf("capture %0d: COUNT %0d", trace_taken, count));
        return;
    end

    t_read = $realtime;
    reg_wr(R_TRACE + 16'h028, start);
    while (events.size() < count) begin
        int n;
        bit [31:0] words[$];
        n = count - events.size() < TRACE_GROUP ? count - events.size() : TRACE_GROUP;
        wait (!usb_hold);
        usb.command(4'd1, 4'd3, 8'(3 * n - 1), '{32'(R_TRACE) + 32'h02C}, status, words);
        if (status[23:16] != 8'h00 || words.size() != 3 * n) begin
            fail("trace", $sformatf("capture %0d, readout at event %0d: status %h, %0d words for %0d events",
                 trace_taken, events.size(), status, words.size(), n));
            return;
        end
        for (int i = 0; i < n; i++)
            events.push_back({words[3 * i + 2][7:0], words[3 * i + 1], words[3 * i]});
    end
    reg_rd(R_TRACE + 16'h028, read_ptr);
    if (read_ptr[12:0] != 13'(start + count)) begin
        fail("trace", $sformatf("capture %0d: RD_PTR %0d after the readout, expected %0d",
             trace_taken, read_ptr, 13'(start + count)));
        return;
    end
    note("trace", $sformatf("capture %0d: %0d events read over USB in %0.1f us",
         trace_taken, events.size(), ($realtime - t_read) / 1us));

    name = $sformatf("%s.%0d.trace", trace_file, trace_taken);
    dump = $fopen(name, "w");
    if (dump == 0) begin
        fail("trace", {"cannot write ", name});
        return;
    end
    $fdisplay(dump, "# scenario %s, capture %0d armed at %0.1f us", scenario, trace_taken, trace_arm_time / 1us);
    $fdisplay(dump, "# start %0d count %0d trig_pos %0d", start, count, trig_pos);
    $fdisplay(dump, "# lost %0d", lost);
    $fdisplay(dump, "# trigger %0d", 13'(trig_pos - start));
    foreach (events[i])
        $fdisplay(dump, "%018h", events[i]);
    $fclose(dump);
    note("trace", {"dump written to ", name});
endtask
