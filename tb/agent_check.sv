// Reposting agent checker. It watches the agent's ports only and keeps its
// own copy of every slot from the register writes it sees. For each slot it
// knows the one request that must come next, from the responses already
// returned, and fails on any other request, doorbell or register value.
// Timing is left free where the specification leaves it free: when a
// request is issued, and the order of requests of different slots.

`timescale 1ns / 1ps

module agent_check #(
    parameter string NAME = "agent",
    parameter int    STALL_LIMIT = 4000,     // cycles a running slot may wait before its next request
    parameter int    READ_SLACK = 256        // cycles a counter or index may lag the event it counts
) (
    input wire          clk,
    input wire          rst_n,
    input wire          win_req,
    input wire          win_write,
    input wire [11:0]   win_addr,
    input wire [31:0]   win_wdata,
    input wire          win_ack,
    input wire [31:0]   win_rdata,
    input wire          win_err,
    input wire          rb_req,
    input wire          rb_write,
    input wire [15:0]   rb_addr,
    input wire [31:0]   rb_wdata,
    input wire          rb_ack,
    input wire          rb_err,
    input wire          hreq_valid,
    input wire          hreq_ready,
    input wire          hreq_write,
    input wire [63:0]   hreq_addr,
    input wire [8:0]    hreq_len,
    input wire [7:0]    hreq_tag,
    input wire [127:0]  hreq_data,
    input wire          hreq_last,
    input wire          hrsp_valid,
    input wire          hrsp_ready,
    input wire [7:0]    hrsp_tag,
    input wire          hrsp_ack,
    input wire          hrsp_err,
    input wire [127:0]  hrsp_data,
    input wire          hrsp_last,
    input wire          irq_valid,
    input wire          irq_ready,
    input wire [9:0]    irq_queue
);

    import tb_pkg::*;

    localparam int SLOTS = 16;
    localparam int S_IDLE = 0, S_USED_IDX = 1, S_ENTRIES = 2, S_AVAIL = 3, S_AVAIL_IDX = 4,
                   S_EVENT = 5, S_USED_EVENT = 6, S_DOORBELL = 7;

    // value history, so that a register read may show any value the model
    // held in the READ_SLACK cycles before its acknowledgement. The agent
    // takes responses in before it acts on them, so its counters and
    // published indices trail the port.
    class history;
        longint when[$];
        longint value[$];
        function void set(longint t, longint v);
            if (value.size() > 0 && value[$] == v)
                return;
            when.push_back(t);
            value.push_back(v);
            while (when.size() > 2 && when[1] < t - 2 * READ_SLACK) begin
                void'(when.pop_front());
                void'(value.pop_front());
            end
        endfunction
        function longint now_value();
            return value.size() > 0 ? value[$] : 0;
        endfunction
        function bit held(longint v, longint t_low, longint t_high);
            for (int i = 0; i < value.size(); i++) begin
                longint t_end;
                t_end = i + 1 < value.size() ? when[i + 1] - 1 : t_high;
                if (value[i] == v && t_end >= t_low && when[i] <= t_high)
                    return 1;
            end
            return 0;
        endfunction
    endclass

    class doorbell_due;
        int     queue;
        int     slot;
        longint decided;
        bit     optional;          // its slot stopped before the doorbell was written
        longint expires;
    endclass

    longint cycle;

    // global registers and state
    bit        ctrl_run, ctrl_irq, ctrl_poll;
    bit [23:0] poll_period;
    bit [15:0] enable;
    history    h_status;
    bit        err_flag;
    bit [1:0]  err_kind;
    bit [2:0]  err_step;
    bit [3:0]  err_slot;
    longint    poll_origin;        // cycle at which RUN and POLL both became set, -1 while off
    longint    polls_before;       // expiries of earlier poll periods
    longint    poll_last;          // last expiry before the timer was last switched off, -1 if none

    // counters, in register order from 0x040
    history    h_count [8];
    longint    count [8];
    localparam int C_REPOSTS = 0, C_HOST_READS = 1, C_HOST_WRITES = 2, C_DB_RUNG = 3, C_DB_SKIPPED = 4,
                   C_IRQ_SEEN = 5, C_POLLS = 6, C_STALE = 7;

    // slots
    bit [9:0]  cfg_queue [SLOTS];
    bit [3:0]  cfg_log2 [SLOTS];
    bit [31:0] cfg_avail_lo [SLOTS];
    bit [15:0] cfg_avail_hi [SLOTS];
    bit [31:0] cfg_used_lo [SLOTS];
    bit [15:0] cfg_used_hi [SLOTS];
    history    h_a [SLOTS];
    history    h_u [SLOTS];
    bit [15:0] pub_a [SLOTS];
    bit [15:0] pub_u [SLOTS];
    bit        running [SLOTS];
    bit        lost [SLOTS];           // issued something unexpected, not followed until restarted
    bit        counts_unknown;         // a slot was lost, so counters and doorbells are not compared

    // The agent acts on a stop a few cycles late, and on an error only once
    // it has taken in the responses that arrived before the error. Until
    // then a slot may issue the one request it was preparing, which must
    // be the request it owed at the stop and is then treated as dropped.
    bit        grace_valid [SLOTS];
    longint    grace_until [SLOTS];
    int        grace_step [SLOTS];
    bit        grace_write [SLOTS];
    longint    grace_addr [SLOTS];
    int        grace_len [SLOTS];
    byte unsigned grace_data [SLOTS][$];
    bit        stopping_for_error;
    int        step [SLOTS];
    bit        start_after [SLOTS];    // started while a request was outstanding
    longint    stopped_at [SLOTS];
    bit        ue_valid [SLOTS];
    bit [15:0] ue_value [SLOTS];
    int        n_left [SLOTS];
    int        batch [SLOTS];
    int        batch_done [SLOTS];
    int        chunk [SLOTS];
    bit [15:0] chunk_ids [SLOTS][$];
    longint    last_clear [SLOTS];     // acceptance of the last used idx read
    longint    last_event [SLOTS];     // latest irq or start that set the pending flag
    longint    last_done [SLOTS];      // last response or start, for the stall check

    // requests outstanding by slot
    bit        out_busy [SLOTS];
    bit        out_drop [SLOTS];
    int        out_step [SLOTS];
    bit        out_write [SLOTS];
    longint    out_addr [SLOTS];
    int        out_len [SLOTS];
    byte unsigned out_bytes [SLOTS][$];
    int        out_beats_back [SLOTS];
    bit        out_err [SLOTS];

    // request beat being offered
    bit        offering;
    longint    offer_since;
    bit        offer_write;
    bit [63:0] offer_addr;
    bit [8:0]  offer_len;
    bit [7:0]  offer_tag;
    bit [127:0] offer_data;
    bit        offer_last;
    bit        in_request;         // beats of a write after its first
    int        req_slot;
    int        req_beat;
    int        req_beats;
    byte unsigned req_expect [$];

    // doorbells
    doorbell_due due [$];
    bit        db_active;
    int        db_slot;
    int        db_queue;
    longint    db_start;
    bit        db_drop_next;

    // register bus window
    longint    win_start;
    bit        win_busy;

    // stale responses the testbench injects on purpose
    int        stale_allowed;
    longint    responses_seen;
    longint    requests_seen;
    longint    decisions_ring;
    longint    decisions_skip;
    longint    passes;
    longint    batches;
    longint    chunks;
    longint    decisions_wrap;     // the batch or avail_event across the index wrap
    int        max_new;            // most new entries found by one used idx read

    // requests of this slot in issue order, for a directed compare
    string     log_requests [SLOTS][$];
    bit        log_on;

    // +agent_trace=<slot mask> prints the slots' requests and responses
    int trace_mask;
    initial void'($value$plusargs("agent_trace=%h", trace_mask));

    function automatic void trace(int s, string what);
        if (trace_mask[s])
            note(NAME, $sformatf("slot %0d: %s", s, what));
    endfunction

    function automatic void err(string what);
        fail(NAME, what);
    endfunction

    function automatic int size_of(int s);
        return 1 << cfg_log2[s];
    endfunction

    function automatic longint avail_base(int s);
        return {16'd0, cfg_avail_hi[s], cfg_avail_lo[s][31:1], 1'b0};
    endfunction

    function automatic longint used_base(int s);
        return {16'd0, cfg_used_hi[s], cfg_used_lo[s][31:2], 2'b00};
    endfunction

    function automatic bit slot_busy(int s);
        return out_busy[s] || (running[s] && step[s] != S_IDLE) || start_after[s];
    endfunction

    function automatic bit agent_busy();
        for (int s = 0; s < SLOTS; s++)
            if (slot_busy(s))
                return 1;
        if (db_active)
            return 1;
        foreach (due[i])
            if (!due[i].optional)
                return 1;
        return 0;
    endfunction

    function automatic void trace_busy();
        for (int s = 0; s < SLOTS; s++)
            if (slot_busy(s))
                trace(s, $sformatf("busy at a clear: outstanding %0d, step %0d, start after %0d", out_busy[s], step[s],
                      start_after[s]));
        foreach (due[i])
            if (!due[i].optional)
                trace(due[i].slot, $sformatf("busy at a clear: doorbell of queue %0d due since %0d", due[i].queue,
                      due[i].decided));
    endfunction

    function automatic bit [31:0] status_value();
        return {12'd0, err_slot, 5'd0, err_step, 2'd0, err_kind, 2'd0, err_flag, 1'b0};
    endfunction

    function automatic void status_changed();
        h_status.set(cycle, status_value());
    endfunction

    function automatic void bump(int which, longint by = 1);
        count[which] += by;
        h_count[which].set(cycle, count[which]);
    endfunction

    function automatic void publish(int s);
        h_a[s].set(cycle, pub_a[s]);
        h_u[s].set(cycle, pub_u[s]);
    endfunction

    // poll expiries from the model's own timer, for POLLS
    function automatic longint polls_at(longint t);
        if (poll_origin < 0 || t < poll_origin)
            return polls_before;
        return polls_before + (t - poll_origin) / (longint'(poll_period) + 1);
    endfunction

    // a poll expiry between two cycles, with two cycles of slack either side
    function automatic bit poll_between(longint t_low, longint t_high);
        longint period;
        longint k;
        if (poll_last >= t_low - 2 && poll_last <= t_high + 2)
            return 1;
        if (poll_origin < 0)
            return 0;
        period = longint'(poll_period) + 1;
        if (t_high + 2 < poll_origin + period)
            return 0;
        k = (t_high + 2 - poll_origin) / period;
        return poll_origin + k * period >= t_low - 2 && k >= 1;
    endfunction

    // largest chunk from the current positions
    function automatic int chunk_size(int s, int left);
        int size;
        int u_pos;
        int a_pos;
        longint read_addr;
        longint write_addr;
        int c;
        size = size_of(s);
        u_pos = int'(16'(pub_u[s] + 16'(batch_done[s]))) % size;
        a_pos = int'(16'(pub_a[s] + 16'(batch_done[s]))) % size;
        read_addr = used_base(s) + 4 + 8 * u_pos;
        write_addr = avail_base(s) + 4 + 2 * a_pos;
        c = 32;
        if (left < c) c = left;
        if (size - u_pos < c) c = size - u_pos;
        if (size - a_pos < c) c = size - a_pos;
        if ((256 - int'(read_addr & 255) + 4) / 8 < c) c = (256 - int'(read_addr & 255) + 4) / 8;
        if ((256 - int'(write_addr & 255)) / 2 < c) c = (256 - int'(write_addr & 255)) / 2;
        return c;
    endfunction

    // the request the slot must issue next
    function automatic void expected(int s, output bit write, output longint addr, output int len,
                                     ref byte unsigned data[$]);
        int size;
        size = size_of(s);
        data = {};
        write = 0;
        addr = 0;
        len = 0;
        case (step[s])
            S_IDLE, S_USED_IDX: begin
                addr = used_base(s) + 2;
                len = 2;
            end
            S_ENTRIES: begin
                int u_pos;
                u_pos = int'(16'(pub_u[s] + 16'(batch_done[s]))) % size;
                addr = used_base(s) + 4 + 8 * u_pos;
                len = 8 * chunk[s] - 4;
            end
            S_AVAIL: begin
                int a_pos;
                a_pos = int'(16'(pub_a[s] + 16'(batch_done[s]))) % size;
                write = 1;
                addr = avail_base(s) + 4 + 2 * a_pos;
                len = 2 * chunk[s];
                foreach (chunk_ids[s][i]) begin
                    data.push_back(chunk_ids[s][i][7:0]);
                    data.push_back(chunk_ids[s][i][15:8]);
                end
            end
            S_AVAIL_IDX: begin
                bit [15:0] value;
                value = 16'(pub_a[s] + 16'(batch[s]));
                write = 1;
                addr = avail_base(s) + 2;
                len = 2;
                data = '{value[7:0], value[15:8]};
            end
            S_EVENT: begin
                addr = used_base(s) + 4 + 8 * size;
                len = 2;
            end
            S_USED_EVENT: begin
                write = 1;
                addr = avail_base(s) + 4 + 2 * size;
                len = 2;
                data = '{pub_u[s][7:0], pub_u[s][15:8]};
            end
        endcase
    endfunction

    function automatic string step_name(int k);
        case (k)
            S_IDLE: return "idle";
            S_USED_IDX: return "used idx read";
            S_ENTRIES: return "used entries read";
            S_AVAIL: return "avail entries write";
            S_AVAIL_IDX: return "avail idx write";
            S_EVENT: return "avail_event read";
            S_USED_EVENT: return "used_event write";
            default: return "doorbell";
        endcase
    endfunction

    // start and stop
    function automatic bit should_run(int s);
        return ctrl_run && enable[s] && !err_flag;
    endfunction

    function automatic void begin_start(int s);
        doorbell_due d = new();
        trace(s, "starts");
        // A doorbell this slot dropped at its stop is never written once it
        // runs again, and it must not take the place of the start doorbell.
        for (int i = due.size() - 1; i >= 0; i--)
            if (due[i].slot == s && due[i].optional)
                due.delete(i);
        d.queue = int'(cfg_queue[s]);
        d.slot = s;
        d.decided = cycle;
        due.push_back(d);
        step[s] = S_IDLE;
        lost[s] = 0;
        ue_valid[s] = 0;
        last_event[s] = cycle;
        last_done[s] = cycle;
        start_after[s] = 0;
    endfunction

    function automatic void stop_slot(int s);
        trace(s, "stops");
        grace_valid[s] = 0;
        if (!out_busy[s] && !lost[s] && !start_after[s]) begin
            bit write;
            longint addr;
            int len;
            byte unsigned data[$];
            expected(s, write, addr, len, data);
            grace_valid[s] = 1;
            grace_until[s] = cycle + (stopping_for_error ? 1024 : 16);
            grace_step[s] = step[s] == S_IDLE ? S_USED_IDX : step[s];
            grace_write[s] = write;
            grace_addr[s] = addr;
            grace_len[s] = len;
            grace_data[s] = data;
        end
        if (out_busy[s])
            out_drop[s] = 1;
        step[s] = S_IDLE;
        chunk_ids[s] = {};
        start_after[s] = 0;
        stopped_at[s] = cycle;
        last_event[s] = -1;
        foreach (due[i])
            if (due[i].slot == s && !due[i].optional) begin
                // a doorbell already handed to the master is written within
                // a few accesses, one never handed over is dropped
                due[i].optional = 1;
                due[i].expires = cycle + 2000;
            end
    endfunction

    function automatic void update_running();
        for (int s = 0; s < SLOTS; s++) begin
            bit now_run;
            now_run = should_run(s);
            if (now_run && !running[s]) begin
                running[s] = 1;
                if (out_busy[s])
                    start_after[s] = 1;
                else
                    begin_start(s);
            end else if (!now_run && running[s]) begin
                running[s] = 0;
                stop_slot(s);
            end
        end
    endfunction

    function automatic void raise_error(int kind, int s, int at_step);
        if (!err_flag) begin
            err_flag = 1;
            err_kind = 2'(kind);
            err_slot = 4'(s);
            err_step = 3'(at_step);
            status_changed();
        end
        stopping_for_error = 1;
        update_running();
        stopping_for_error = 0;
    endfunction

    function automatic void model_reset();
        ctrl_run = 0;
        ctrl_irq = 0;
        ctrl_poll = 0;
        poll_period = 24'h000FFF;
        enable = 0;
        err_flag = 0;
        err_kind = 0;
        err_step = 0;
        err_slot = 0;
        poll_origin = -1;
        polls_before = 0;
        poll_last = -1;
        status_changed();
        for (int i = 0; i < 8; i++) begin
            count[i] = 0;
            h_count[i].set(cycle, 0);
        end
        for (int s = 0; s < SLOTS; s++) begin
            cfg_queue[s] = 0;
            cfg_log2[s] = 0;
            cfg_avail_lo[s] = 0;
            cfg_avail_hi[s] = 0;
            cfg_used_lo[s] = 0;
            cfg_used_hi[s] = 0;
            pub_a[s] = 0;
            pub_u[s] = 0;
            publish(s);
            running[s] = 0;
            lost[s] = 0;
            step[s] = S_IDLE;
            start_after[s] = 0;
            ue_valid[s] = 0;
            out_busy[s] = 0;
            out_drop[s] = 0;
            chunk_ids[s] = {};
            last_clear[s] = 0;
            last_event[s] = -1;
            stopped_at[s] = -1;
        end
        due = {};
        db_active = 0;
        offering = 0;
        in_request = 0;
        win_busy = 0;
    endfunction

    initial begin
        h_status = new();
        for (int i = 0; i < 8; i++)
            h_count[i] = new();
        for (int s = 0; s < SLOTS; s++) begin
            h_a[s] = new();
            h_u[s] = new();
        end
        model_reset();
    end

    // register writes take effect at their acknowledgement
    function automatic void reg_write(bit [11:0] addr, bit [31:0] data);
        if (addr >= 12'h100 && addr < 12'h300) begin
            int s;
            s = int'((addr - 12'h100) >> 5);
            if (enable[s] || slot_busy(s))
                return;
            case (addr[4:0])
                5'h00: begin
                    cfg_queue[s] = data[9:0];
                    cfg_log2[s] = data[19:16];
                end
                5'h04: cfg_avail_lo[s] = {data[31:1], 1'b0};
                5'h08: cfg_avail_hi[s] = data[15:0];
                5'h0C: cfg_used_lo[s] = {data[31:2], 2'b00};
                5'h10: cfg_used_hi[s] = data[15:0];
                5'h14: begin
                    pub_a[s] = data[15:0];
                    publish(s);
                end
                5'h18: begin
                    pub_u[s] = data[15:0];
                    publish(s);
                end
                default: ;
            endcase
            return;
        end
        case (addr)
            12'h004: begin
                bit was_polling;
                was_polling = ctrl_run && ctrl_poll;
                ctrl_run = data[0];
                ctrl_irq = data[1];
                ctrl_poll = data[2];
                if (was_polling && !(ctrl_run && ctrl_poll)) begin
                    // A flag set by the last expiry stays set after the
                    // timer stops, until the slot's next used idx read.
                    longint period;
                    longint k;
                    period = longint'(poll_period) + 1;
                    k = (cycle - poll_origin) / period;
                    if (k >= 1)
                        poll_last = poll_origin + k * period;
                    polls_before = polls_at(cycle);
                    poll_origin = -1;
                end else if (!was_polling && ctrl_run && ctrl_poll)
                    poll_origin = cycle;
                update_running();
            end
            12'h008: poll_period = data[23:0];
            12'h00C:
                if (data[1] && err_flag) begin
                    if (!agent_busy()) begin
                        err_flag = 0;
                        status_changed();
                        update_running();
                    end else
                        trace_busy();
                end
            12'h010: begin
                enable = data[15:0];
                update_running();
            end
            default: ;
        endcase
    endfunction

    function automatic bit listed(bit [11:0] addr);
        if (addr >= 12'h100 && addr < 12'h300)
            return 1;
        return addr inside {12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
                            12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C};
    endfunction

    function automatic void reg_read(bit [11:0] addr, bit [31:0] data);
        longint t_low;
        t_low = cycle - READ_SLACK;
        if (addr >= 12'h100 && addr < 12'h300) begin
            int s;
            bit [31:0] want;
            s = int'((addr - 12'h100) >> 5);
            case (addr[4:0])
                5'h00: want = {12'd0, cfg_log2[s], 6'd0, cfg_queue[s]};
                5'h04: want = cfg_avail_lo[s];
                5'h08: want = {16'd0, cfg_avail_hi[s]};
                5'h0C: want = cfg_used_lo[s];
                5'h10: want = {16'd0, cfg_used_hi[s]};
                5'h14: begin
                    if (lost[s] || counts_unknown)
                        return;
                    if (data[31:16] != 0 || !h_a[s].held(data[15:0], t_low, cycle))
                        err($sformatf("slot %0d AVAIL_IDX reads %h, model %h", s, data, pub_a[s]));
                    return;
                end
                5'h18: begin
                    if (lost[s] || counts_unknown)
                        return;
                    if (data[31:16] != 0 || !h_u[s].held(data[15:0], t_low, cycle))
                        err($sformatf("slot %0d USED_IDX reads %h, model %h", s, data, pub_u[s]));
                    return;
                end
                default: begin
                    if (data[31:12] != 0 || data[7:3] != 0)
                        err($sformatf("slot %0d SLOT_STATUS %h has reserved bits set", s, data));
                    return;
                end
            endcase
            if (data != want)
                err($sformatf("slot %0d register %h reads %h, expected %h", s, addr, data, want));
            return;
        end
        case (addr)
            12'h000:
                if (data != 32'h4147_0110)
                    err($sformatf("ID reads %h", data));
            12'h004:
                if (data != {29'd0, ctrl_poll, ctrl_irq, ctrl_run})
                    err($sformatf("CTRL reads %h, expected %h", data, {29'd0, ctrl_poll, ctrl_irq, ctrl_run}));
            12'h008:
                if (data != {8'd0, poll_period})
                    err($sformatf("POLL_PERIOD reads %h, expected %h", data, poll_period));
            12'h00C:
                if (!h_status.held({data[31:1], 1'b0}, t_low, cycle))
                    err($sformatf("STATUS reads %h, model %h (bit 0 not compared)", data, status_value()));
            12'h010:
                if (data != {16'd0, enable})
                    err($sformatf("ENABLE reads %h, expected %h", data, enable));
            12'h014:
                if (data[31:16] != 0)
                    err($sformatf("SLOT_BUSY reads %h", data));
            12'h058: begin
                longint expect_low;
                longint expect_high;
                expect_low = polls_at(t_low - 2);
                expect_high = polls_at(cycle + 2);
                if (longint'(data) < expect_low || longint'(data) > expect_high)
                    err($sformatf("POLLS reads %0d, model %0d to %0d", data, expect_low, expect_high));
            end
            default: begin
                int which;
                which = int'((addr - 12'h040) >> 2);
                if (which == C_POLLS)
                    ;
                else if (!counts_unknown && !h_count[which].held(longint'(data), t_low, cycle))
                    err($sformatf("counter %h reads %0d, model %0d", addr, data, count[which]));
            end
        endcase
    endfunction

    // one request, checked at its first beat against what the slot must issue
    function automatic void first_beat(int s);
        bit write;
        longint addr;
        int len;
        byte unsigned data[$];
        string entry;

        if (hreq_tag[7:4] != 4'hC) begin
            err($sformatf("request tag %02x outside 0xC0 to 0xCF", hreq_tag));
            return;
        end
        if (out_busy[s])
            err($sformatf("slot %0d: second request (tag %02x, %s %h) while one is outstanding",
                s, hreq_tag, hreq_write ? "write" : "read", hreq_addr));

        bump(hreq_write ? C_HOST_WRITES : C_HOST_READS);
        requests_seen++;
        entry = $sformatf("%s %0h %0d", hreq_write ? "W" : "R", hreq_addr, hreq_len);

        // a request first offered after its slot stopped
        if (!running[s]) begin
            if (grace_valid[s] && offer_since <= grace_until[s] && !out_busy[s]) begin
                if (hreq_write != grace_write[s] || hreq_addr != 64'(grace_addr[s]) || int'(hreq_len) != grace_len[s])
                    err($sformatf("slot %0d: request %s just after its stop, expected %s %0h %0d", s, entry,
                        grace_write[s] ? "W" : "R", grace_addr[s], grace_len[s]));
            end else
                err($sformatf("slot %0d: request %s while the slot is not running", s, entry));
        end

        if (running[s] && step[s] == S_IDLE && !lost[s]) begin
            bit pending;
            if (start_after[s])
                err($sformatf("slot %0d: request %s before its outstanding response returned", s, entry));
            pending = last_event[s] >= last_clear[s] - 1 && last_event[s] >= 0 && last_event[s] <= offer_since;
            if (poll_between(last_clear[s], offer_since))
                pending = 1;
            if (!pending)
                err($sformatf("slot %0d: pass started (%s) with no interrupt, poll or start since the last one", s, entry));
            step[s] = S_USED_IDX;
            passes++;
        end
        expected(s, write, addr, len, data);
        if (running[s] && lost[s])
            ;
        else if (running[s] && (hreq_write != write || hreq_addr != 64'(addr) || int'(hreq_len) != len)) begin
            err($sformatf("slot %0d: %s in step %0d (%s), expected %s %0h %0d; the slot is not followed until it starts again",
                s, entry, step[s], step_name(step[s]), write ? "W" : "R", addr, len));
            lost[s] = 1;
            counts_unknown = 1;
        end
        if (hreq_len == 0 || hreq_len > 256 || (hreq_addr & 255) + hreq_len > 256)
            err($sformatf("slot %0d: request %s crosses a 256-byte boundary or has a bad length", s, entry));
        if (hreq_addr[63:26] != 0)
            err($sformatf("slot %0d: request %s outside the 64 MB host memory", s, entry));
        if (log_on)
            log_requests[s].push_back(entry);
        trace(s, $sformatf("%s, model step %0d, running %0d, U %0d, A %0d", entry, step[s], running[s],
              pub_u[s], pub_a[s]));

        req_expect = {};
        if (running[s] && !lost[s])
            req_expect = data;
        out_busy[s] = 1;
        out_drop[s] = !running[s] || lost[s];
        out_step[s] = running[s] && !lost[s] ? step[s] : S_IDLE;
        if (!running[s] && grace_valid[s]) begin
            out_step[s] = grace_step[s];
            req_expect = grace_data[s];
            grace_valid[s] = 0;
        end
        out_write[s] = hreq_write;
        out_addr[s] = longint'(hreq_addr);
        out_len[s] = int'(hreq_len);
        out_bytes[s] = {};
        out_beats_back[s] = 0;
        out_err[s] = 0;
        if (step[s] == S_USED_IDX && running[s])
            last_clear[s] = cycle;
        req_slot = s;
        req_beat = 0;
        req_beats = hreq_write ? ((int'(hreq_addr & 15) + int'(hreq_len) + 15) / 16) : 1;
    endfunction

    function automatic void request_beat();
        int s;
        s = req_slot;
        if (hreq_write && out_step[s] != S_IDLE) begin
            longint base;
            base = (out_addr[s] & ~longint'(15)) + 16 * req_beat;
            for (int i = 0; i < 16; i++) begin
                int offset;
                offset = int'(base + i - out_addr[s]);
                if (offset >= 0 && offset < out_len[s] && offset < req_expect.size() &&
                    hreq_data[8 * i +: 8] != req_expect[offset]) begin
                    err($sformatf("slot %0d: %s at %h byte %0d is %02x, expected %02x", s,
                        step_name(out_step[s]), out_addr[s], offset, hreq_data[8 * i +: 8], req_expect[offset]));
                    break;
                end
            end
        end
        req_beat++;
        if (hreq_last != (req_beat == req_beats))
            err($sformatf("slot %0d: last flag on beat %0d of %0d", s, req_beat, req_beats));
        in_request = !hreq_last;
    endfunction

    // a response, taken at its last beat
    function automatic void response_done(int s);
        int size;
        bit dropped;
        int was;
        size = size_of(s);
        out_busy[s] = 0;
        dropped = out_drop[s];
        was = out_step[s];
        last_done[s] = cycle;
        responses_seen++;
        if (out_write[s])
            trace(s, $sformatf("ack of step %0d%s", was, dropped ? ", dropped" : ""));
        else
            trace(s, $sformatf("read data %02x%02x of step %0d%s", out_bytes[s].size() > 1 ? out_bytes[s][1] : 0,
                  out_bytes[s].size() > 0 ? out_bytes[s][0] : 0, was, dropped ? ", dropped" : ""));

        // A dropped response raises no error. A dropped acknowledgement of an
        // avail idx write still publishes its batch, because that avail idx
        // is in host memory (our reading of the stop rule).
        if (dropped) begin
            if (was == S_AVAIL_IDX && !out_err[s] && out_write[s]) begin
                pub_a[s] = 16'(pub_a[s] + 16'(batch[s]));
                pub_u[s] = 16'(pub_u[s] + 16'(batch[s]));
                publish(s);
                bump(C_REPOSTS, batch[s]);
            end
        end else if (out_err[s])
            raise_error(1, s, was);
        else if (hrsp_ack != out_write[s])
            err($sformatf("slot %0d: %s response to a %s", s, hrsp_ack ? "write" : "read",
                out_write[s] ? "write" : "read"));
        else if (!dropped && running[s]) begin
            case (was)
                S_USED_IDX: begin
                    bit [15:0] used_idx;
                    int n;
                    used_idx = {out_bytes[s][1], out_bytes[s][0]};
                    n = int'(16'(used_idx - pub_u[s]));
                    if (n > max_new)
                        max_new = n;
                    if (n > size)
                        raise_error(2, s, S_USED_IDX);
                    else if (n == 0)
                        step[s] = ue_valid[s] && ue_value[s] == pub_u[s] ? S_IDLE : S_USED_EVENT;
                    else begin
                        n_left[s] = n;
                        batch[s] = n < 64 ? n : 64;
                        batch_done[s] = 0;
                        chunk[s] = chunk_size(s, batch[s]);
                        step[s] = S_ENTRIES;
                        batches++;
                    end
                end
                S_ENTRIES: begin
                    chunk_ids[s] = {};
                    for (int i = 0; i < chunk[s]; i++)
                        chunk_ids[s].push_back({out_bytes[s][8 * i + 1], out_bytes[s][8 * i]});
                    step[s] = S_AVAIL;
                end
                S_AVAIL: begin
                    chunks++;
                    batch_done[s] += chunk[s];
                    chunk_ids[s] = {};
                    if (batch_done[s] < batch[s]) begin
                        chunk[s] = chunk_size(s, batch[s] - batch_done[s]);
                        step[s] = S_ENTRIES;
                    end else
                        step[s] = S_AVAIL_IDX;
                end
                S_AVAIL_IDX: begin
                    pub_a[s] = 16'(pub_a[s] + 16'(batch[s]));
                    pub_u[s] = 16'(pub_u[s] + 16'(batch[s]));
                    publish(s);
                    bump(C_REPOSTS, batch[s]);
                    step[s] = S_EVENT;
                end
                S_EVENT: begin
                    bit [15:0] event_idx;
                    event_idx = {out_bytes[s][1], out_bytes[s][0]};
                    if (pub_a[s] < 16'(batch[s]) || event_idx > pub_a[s] && 16'(event_idx - pub_a[s]) > 16'd32768)
                        decisions_wrap++;
                    if (16'(pub_a[s] - event_idx - 16'd1) < 16'(batch[s])) begin
                        doorbell_due d = new();
                        d.queue = int'(cfg_queue[s]);
                        d.slot = s;
                        d.decided = cycle;
                        due.push_back(d);
                        decisions_ring++;
                    end else begin
                        bump(C_DB_SKIPPED);
                        decisions_skip++;
                    end
                    n_left[s] -= batch[s];
                    if (n_left[s] > 0) begin
                        batch[s] = n_left[s] < 64 ? n_left[s] : 64;
                        batch_done[s] = 0;
                        chunk[s] = chunk_size(s, batch[s]);
                        step[s] = S_ENTRIES;
                        batches++;
                    end else
                        step[s] = S_USED_EVENT;
                end
                S_USED_EVENT: begin
                    ue_valid[s] = 1;
                    ue_value[s] = pub_u[s];
                    step[s] = S_USED_IDX;
                end
                default: ;
            endcase
        end
        if (start_after[s] && running[s])
            begin_start(s);
    endfunction

    // doorbell writes, matched to the oldest decision of their queue
    function automatic void doorbell_begins();
        int found;
        if (!rb_write || rb_addr != 16'h0080 || rb_wdata[31:10] != 0)
            err($sformatf("register bus access %s %h data %h is not a doorbell write",
                rb_write ? "write" : "read", rb_addr, rb_wdata));
        found = -1;
        foreach (due[i])
            if (due[i].queue == int'(rb_wdata[9:0])) begin
                found = i;
                break;
            end
        if (found < 0) begin
            if (!counts_unknown)
                err($sformatf("doorbell for queue %0d with no decision to ring", rb_wdata[9:0]));
            db_slot = -1;
        end else begin
            for (int i = 0; i < found; i++)
                if (!due[i].optional && due[i].decided < due[found].decided - 2)
                    err($sformatf("doorbell for queue %0d decided at cycle %0d written before queue %0d decided at %0d",
                        due[found].queue, due[found].decided, due[i].queue, due[i].decided));
            db_slot = due[found].slot;
            due.delete(found);
        end
        db_queue = int'(rb_wdata[9:0]);
        db_active = 1;
        db_start = cycle;
    endfunction

    // the checker's own view, for the testbench
    function automatic longint counter(int which);
        return which == C_POLLS ? polls_at(cycle) : count[which];
    endfunction

    function automatic int doorbells_due();
        int n;
        n = 0;
        foreach (due[i])
            if (!due[i].optional)
                n++;
        return n;
    endfunction

    function automatic bit quiet();
        for (int s = 0; s < SLOTS; s++)
            if (out_busy[s] || start_after[s] || (running[s] && step[s] != S_IDLE && !lost[s]))
                return 0;
        return !db_active && doorbells_due() == 0 && !offering;
    endfunction

    // a final check once the testbench has let everything settle
    function automatic void check_settled(string where);
        for (int s = 0; s < SLOTS; s++) begin
            if (out_busy[s])
                err($sformatf("%s: slot %0d still has a request outstanding", where, s));
            if (running[s] && step[s] != S_IDLE && !lost[s])
                err($sformatf("%s: slot %0d stopped in step %0d (%s)", where, s, step[s], step_name(step[s])));
        end
        foreach (due[i])
            if (!due[i].optional)
                err($sformatf("%s: doorbell for queue %0d decided at cycle %0d never written", where,
                    due[i].queue, due[i].decided));
    endfunction

    longint clear_end = 0;

    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            if (hreq_valid)
                err("hreq_valid high in reset");
            if (rb_req)
                err("rb_req high in reset");
            if (win_ack)
                err("window acknowledge in reset");
            model_reset();
            // LUT RAM clearing: the first 16 cycles after reset, an access
            // then is answered once the clearing is done
            clear_end = cycle + 18;
        end else begin
            // window accesses
            if (win_req && !win_busy) begin
                win_busy = 1;
                win_start = cycle;
            end
            if (win_ack) begin
                if (!win_busy)
                    err("window acknowledge with no access");
                else if (cycle - win_start > 3 && cycle > clear_end)
                    err($sformatf("register %h acknowledged %0d cycles after the request", win_addr, cycle - win_start + 1));
                if (win_err != !listed(win_addr))
                    err($sformatf("register %h %s: rb_err %0d", win_addr, win_write ? "write" : "read", win_err));
                if (!win_err) begin
                    if (win_write)
                        reg_write(win_addr, win_wdata);
                    else
                        reg_read(win_addr, win_rdata);
                end
                win_busy = 0;
            end

            // host-side requests
            if (hreq_valid) begin
                if (offering && !in_request &&
                    (hreq_write != offer_write || hreq_addr != offer_addr || hreq_len != offer_len ||
                     hreq_tag != offer_tag || hreq_last != offer_last || (hreq_write && hreq_data != offer_data)))
                    err($sformatf("request beat changed while waiting (tag %02x)", hreq_tag));
                if (!offering)
                    offer_since = cycle;
                offering = 1;
                offer_write = hreq_write;
                offer_addr = hreq_addr;
                offer_len = hreq_len;
                offer_tag = hreq_tag;
                offer_data = hreq_data;
                offer_last = hreq_last;
            end else if (offering)
                err($sformatf("request beat withdrawn (tag %02x)", offer_tag));
            if (hreq_valid && hreq_ready) begin
                if (!in_request)
                    first_beat(int'(hreq_tag[3:0]));
                else if (hreq_tag != offer_tag || int'(hreq_tag[3:0]) != req_slot)
                    err("write beats of one request with different tags");
                request_beat();
                offering = 0;
            end

            // responses
            if (!hrsp_ready)
                err("hrsp_ready low out of reset");
            if (hrsp_valid && hrsp_ready) begin
                int s;
                s = int'(hrsp_tag[3:0]);
                if (hrsp_tag[7:4] != 4'hC || !out_busy[s]) begin
                    if (hrsp_last) begin
                        bump(C_STALE);
                        if (stale_allowed > 0)
                            stale_allowed--;
                        else
                            err($sformatf("response for tag %02x with no request outstanding", hrsp_tag));
                    end
                end else begin
                    if (hrsp_err)
                        out_err[s] = 1;
                    else if (!out_write[s]) begin
                        longint base;
                        base = (out_addr[s] & ~longint'(15)) + 16 * out_beats_back[s];
                        for (int i = 0; i < 16; i++) begin
                            int offset;
                            offset = int'(base + i - out_addr[s]);
                            if (offset >= 0 && offset < out_len[s])
                                out_bytes[s].push_back(hrsp_data[8 * i +: 8]);
                        end
                    end
                    out_beats_back[s]++;
                    if (hrsp_last)
                        response_done(s);
                end
            end

            // interrupt messages set the pending flag of running slots
            if (irq_valid && irq_ready && ctrl_irq) begin
                bit seen;
                seen = 0;
                for (int s = 0; s < SLOTS; s++)
                    if (running[s] && cfg_queue[s] == irq_queue) begin
                        last_event[s] = cycle;
                        seen = 1;
                    end
                if (seen)
                    bump(C_IRQ_SEEN);
            end

            // doorbell master
            if (rb_req && !db_active)
                doorbell_begins();
            else if (db_active && rb_req &&
                     (!rb_write || rb_addr != 16'h0080 || int'(rb_wdata[9:0]) != db_queue))
                err("doorbell access changed while waiting");
            if (!rb_req && db_active && cycle > db_start)
                err("rb_req dropped before rb_ack");
            if (rb_ack) begin
                if (!db_active)
                    err("rb_ack with no doorbell write");
                else if (rb_err)
                    raise_error(3, db_slot < 0 ? 0 : db_slot, S_DOORBELL);
                else
                    bump(C_DB_RUNG);
                db_active = 0;
            end

            // optional doorbells of stopped slots expire
            for (int i = due.size() - 1; i >= 0; i--)
                if (due[i].optional && cycle > due[i].expires)
                    due.delete(i);

            // a running slot must not sit still
            for (int s = 0; s < SLOTS; s++) begin
                if (!running[s] || out_busy[s] || start_after[s] || lost[s])
                    continue;
                if (step[s] != S_IDLE && cycle - last_done[s] > STALL_LIMIT + 200 * doorbells_due()) begin
                    err($sformatf("slot %0d: no request for %0d cycles in step %0d (%s)", s,
                        cycle - last_done[s], step[s], step_name(step[s])));
                    last_done[s] = cycle;
                end
                if (step[s] == S_IDLE && last_event[s] > last_clear[s] + 2 &&
                    cycle - last_event[s] > STALL_LIMIT + 200 * doorbells_due()) begin
                    err($sformatf("slot %0d: pending since cycle %0d, no pass started", s, last_event[s]));
                    last_event[s] = -1;
                end
            end
        end
    end

    // rb_req must fall in the cycle after rb_ack
    bit rb_ack_seen;
    always @(posedge clk) begin
        if (rst_n && rb_ack_seen && rb_req)
            err("rb_req still high in the cycle after rb_ack");
        rb_ack_seen = rst_n && rb_ack;
    end

endmodule
