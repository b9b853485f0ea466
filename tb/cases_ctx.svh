// context errors, set-up of every queue, queue stop and device reset, and the
// rate of good queues beside malformed chains

// dev_irq must stay low where a case says so
bit  dev_irq_quiet;

always @(posedge clk_core)
    if (dev_irq_quiet && dut.dev_irq) begin
        fail("tb", "dev_irq raised");
        dev_irq_quiet = 0;
    end

// the frame key in an RX chain's buffers as the mover wrote them, or -1
function automatic longint written_rx_key(vq_item item);
    longint key;
    key = 0;
    for (int i = 0; i < 8; i++) begin
        int offset;
        int start;
        bit found;
        offset = 12 + 14 + i;
        start = 0;
        found = 0;
        foreach (item.seg_addr[s]) begin
            if (offset >= start && offset < start + item.seg_len[s] &&
                rx_shadow.exists(item.seg_addr[s] + offset - start)) begin
                key |= longint'(rx_shadow[item.seg_addr[s] + offset - start]) << (8 * i);
                found = 1;
            end
            start += item.seg_len[s];
        end
        if (!found)
            return -1;
    end
    return key;
endfunction

// post the first count ready chains of a queue
task automatic post_some(vq_queue q, int count);
    vq_item kept[$];
    while (q.ready.size() > count)
        kept.push_front(q.ready.pop_back());
    if (!q.lane[0])
        q.to_post = q.ready.size();
    c_post(q);
    q.ready = {q.ready, kept};
endtask

// A new context for a queue at another place in memory, carrying on its
// frame numbering so that the reference model's order checks still hold.
task automatic renew_queue(vq_queue old, longint base, output vq_queue q);
    q = new_queue(old.id, old.lane, $clog2(old.size), base);
    q.frame_min = old.frame_min;
    q.frame_max = old.frame_max;
    q.shapes_mixed = old.shapes_mixed;
    q.event_ahead = old.event_ahead;
    q.to_post = old.to_post;
    q.tx_seq = old.tx_seq;
    q.last_rx_seq = old.last_rx_seq;
    device_used[q.id] = 0;
    group_old[q.id] = {};
    group_new[q.id] = {};
    snoop_register(q);
    c_setup(q);
endtask

// Chains posted and never completed are given up: their TX frames must
// never reach the wire, which check_wire reports as never posted.
function automatic void abandon_posted(vq_queue q);
    foreach (q.posted[k])
        if (!q.posted[k].rx) begin
            tx_expect.delete(q.posted[k].key);
            tx_post_time.delete(q.posted[k].key);
        end
    q.posted = {};
endfunction

// ---------------------------------------------------------------------------
// double-bit context error between a walk and its completion

localparam int ECC_QUEUE = 20;

// An RX walk of the queue is held for a frame while the port is paused.
// The manager is armed only then, so the first operation on the queue after
// the arm is the one named, and the operation after that finds the error.
task automatic ecc_round(vq_queue q, bit by_readback, output int used_first, output int used_last);
    bit [31:0] value;
    bit [2:0]  state;
    bit [15:0] last_avail;
    bit [15:0] used_idx;
    realtime t_start;
    int reaped;
    longint key;

    rx_pause[1] = 1;
    t_start = $realtime;
    while (!port_taken_all(1) && $realtime - t_start < 200us)
        #1us;
    used_first = q.used_count;
    post_some(q, 1);
    note("tb", $sformatf("queue %0d: one chain posted, avail idx %0d, doorbells %0d, skipped %0d", q.id,
         q.avail_idx, q.doorbells, q.doorbells_skipped));

    // the head launched and the visit over
    t_start = $realtime;
    do begin
        #2us;
        c_readback(q.id, state, last_avail, used_idx);
    end while (last_avail != q.avail_idx && $realtime - t_start < 100us);
    if (last_avail != q.avail_idx)
        fail("tb", $sformatf("queue %0d: head not launched, last_avail_idx %0d, %0d walks in lane 3", q.id,
             last_avail, lane_walks(3)));
    #20us;

    c_wr(R_TILE + 16'h144, 32'h0000_0003);
    c_wr(R_TILE + 16'h148, 32'h0);
    c_wr(R_TILE + 16'h14C, 32'h0);
    c_wr(R_TILE + 16'h140, 32'h8002_0000 | q.id);
    if (by_readback)
        c_readback(q.id, state, last_avail, used_idx);
    rx_pause[1] = 0;

    c_poll(R_TILE + 16'h100, 32'h1, 400, $sformatf("queue %0d double-bit error", q.id));
    c_rd(R_TILE + 16'h104, value);
    if (value[9:0] != 10'(q.id) || value[19:16] != 4'd9)
        fail("tb", $sformatf("ERR_QUEUE %h, expected queue %0d code 9", value, q.id));
    expect_reg_value(R_TILE + 16'h10C, 32'd1, "ECC_DBE_COUNT");
    expect_reg_value(R_TILE + 16'h110, 32'h0001_0000 | q.id, "ECC_LAST");
    if (!dut.dev_irq)
        fail("tb", "dev_irq low after the double-bit error");
    c_readback(q.id, state, last_avail, used_idx);
    if (state != 3'd3)
        fail("tb", $sformatf("queue %0d state %0d after its double-bit error", q.id, state));

    // what reached the used ring is checked, and a frame the buffer took
    // without a used entry is excused
    #20us;
    c_reap(q, reaped);
    used_last = q.used_count;
    if (q.posted.size() > 0) begin
        key = written_rx_key(q.posted[0]);
        note("tb", $sformatf("queue %0d: the chain completed with no used entry, frame %h in its buffer", q.id, key));
        if (key >= 0)
            rx_flushed[key] = 1;
    end

    // recovery: clear the cause, STOP, a new ENABLE
    c_wr(R_TILE + 16'h100, 32'h7);
    c_wr(R_TILE + 16'h10C, 32'h0);
    #2us;
    if (dut.dev_irq)
        fail("tb", "dev_irq still high after ERR_CAUSE was cleared");
    c_command(q.id, 2, value);
    c_readback(q.id, state, last_avail, used_idx);
    if (state != 3'd0)
        fail("tb", $sformatf("queue %0d state %0d after STOP", q.id, state));
endtask

// Good queues on every lane carry 64-byte traffic while the RX queue
// ECC_QUEUE on lane 3 takes a double-bit error twice: planted by the
// reorderer's own context read and found by its used idx update, then
// planted by a READBACK and found by the reorderer's context read. After
// each, STOP and ENABLE bring the queue back and frames must reach it.
task automatic case_ecc();
    vq_queue bad;
    int used_first;
    int used_last;

    capture_rx = 1;
    bad = new_queue(ECC_QUEUE, 3, 4, 64'h0300_0000);
    snoop_register(bad);
    c_setup(bad);
    line_rate_queues(4'b1111, case_list);
    start_rx(2'b11);
    #100us;

    for (int round = 0; round < 2; round++) begin
        vq_queue next;
        realtime t_start;
        ecc_round(bad, round == 1, used_first, used_last);
        note("tb", $sformatf("queue %0d double-bit error %s: %0d used entries from the chain posted",
             ECC_QUEUE, string'(round == 0 ? "from its own completion" : "from a READBACK"), used_last - used_first));
        abandon_posted(bad);
        renew_queue(bad, 64'h0300_0000 + 64'h0010_0000 * (round + 1), next);
        bad = next;
        post_some(bad, 4);
        t_start = $realtime;
        while (bad.used_count < 4 && $realtime - t_start < 300us) begin
            int reaped;
            #5us;
            c_reap(bad, reaped);
        end
        if (bad.used_count < 4)
            fail("tb", $sformatf("queue %0d: %0d of 4 frames after its recovery", ECC_QUEUE, bad.used_count));
        else
            note("tb", $sformatf("queue %0d: 4 frames received after its recovery", ECC_QUEUE));
    end

    // the recovered queue joins the traffic for the rest of the run
    case_list.push_back(bad);
    traffic_begin(case_list);
    start_service(case_list[case_list.size() - 1 : case_list.size() - 1]);
    #100us;
endtask

// ---------------------------------------------------------------------------
// all 1,024 queues set up from random initial memory

// With +ctx_random every word of the 16 context SRAMs starts random, as
// SRAM powers up, before the core reset ends. Randomising the whole design
// at once is not done, because a reset whose input starts low never sees an
// edge in two-state simulation and the emulator's own checks then stop.
// A synthesized netlist keeps no SRAM array to fill.
`ifndef NETLIST
`define CTX_FILL(b, m) \
    for (int i = 0; i < 512; i++) \
        `TILE.u_qcm.g_bank[b].g_sram[m].u_sram.mem[i] = 36'({$urandom, $urandom});
`endif

initial
    if ($test$plusargs("ctx_random")) begin
`ifndef NETLIST
        #2ps;
        `CTX_FILL(0, 0) `CTX_FILL(0, 1) `CTX_FILL(0, 2) `CTX_FILL(0, 3)
        `CTX_FILL(0, 4) `CTX_FILL(0, 5) `CTX_FILL(0, 6) `CTX_FILL(0, 7)
        `CTX_FILL(1, 0) `CTX_FILL(1, 1) `CTX_FILL(1, 2) `CTX_FILL(1, 3)
        `CTX_FILL(1, 4) `CTX_FILL(1, 5) `CTX_FILL(1, 6) `CTX_FILL(1, 7)
`else
        fail("tb", "+ctx_random needs the RTL context SRAM arrays");
`endif
    end

localparam longint ALLQ_BASE = 64'h0100_0000;

function automatic void allq_layout(int id, output longint desc, output longint avail, output longint used,
                                    output bit [31:0] config_word);
    desc = ALLQ_BASE + 64'h1_0000 * id;
    avail = desc + 64'h8000 + 2 * (id % 8);
    used = desc + 64'hC000 + 4 * (id % 16);
    config_word = {5'd0, 11'((id * 37) % 2047), 6'd0, 1'(id / 2), 1'(id / 4), 2'd0, 2'(id % 4), 4'(id % 16)};
endfunction

// Every queue is enabled through the registers with its own addresses,
// size, lane and vector, then read back. No command may fail, and no error
// cause, ECC count or dev_irq may appear.
task automatic case_all_queues();
    bit [31:0] value;
    bit [31:0] status;

    dev_irq_quiet = 1;
    expect_reg_value(R_TILE + 16'h100, 32'h0, "ERR_CAUSE after reset");

    for (int pass = 0; pass < 2; pass++)
        for (int id = 0; id < 1024; id++) begin
            longint desc, avail, used;
            bit [31:0] config_word;
            bit [15:0] address;
            bit [31:0] expected;
            allq_layout(id, desc, avail, used, config_word);

            // pass 0 enables, pass 1 reads back
            if (pass == 0)
                for (int r = 0; r < 7; r++) begin
                    address = R_TILE + 16'h020 + 16'(4 * r);
                    expected = r == 0 ? 32'(desc) : r == 2 ? 32'(avail) : r == 4 ? 32'(used) :
                               r == 6 ? config_word : 32'(0);
                    c_wr(r == 6 ? R_TILE + 16'h038 : address, expected);
                end
            c_command(id, pass == 0 ? 1 : 3, status);
            if (status[3])
                fail("tb", $sformatf("%s of queue %0d failed, STATUS %h", string'(pass == 0 ? "ENABLE" : "READBACK"),
                     id, status));
            if (pass == 1)
                for (int r = 0; r < 10; r++) begin
                    address = r < 7 ? R_TILE + 16'h020 + 16'(4 * r) : R_TILE + 16'h040 + 16'(4 * (r - 7));
                    if (r == 6)
                        address = R_TILE + 16'h038;
                    expected = r == 0 ? 32'(desc) : r == 2 ? 32'(avail) : r == 4 ? 32'(used) :
                               r == 6 ? config_word : r == 7 ? 32'd1 : 32'd0;
                    expect_reg_value(address, expected, $sformatf("queue %0d", id));
                end
            if (id % 256 == 255)
                note("tb", $sformatf("%0d queues %s", id + 1, string'(pass == 0 ? "enabled" : "read back")));
        end

    for (int r = 0; r < 3; r++)
        expect_reg_value(R_TILE + 16'h100 + 16'(r == 0 ? 0 : 4 + 4 * r), 32'h0,
                         r == 0 ? "ERR_CAUSE" : r == 1 ? "ECC_SBE_COUNT" : "ECC_DBE_COUNT");
    c_rd(R_TILE + 16'h004, value);
    if (value[1])
        fail("tb", $sformatf("STATUS.dev_err set, STATUS %h", value));
    dev_irq_quiet = 0;
endtask

// ---------------------------------------------------------------------------
// queue stop and device reset under traffic

// tile requests into the memory of a retired queue context
longint  retired_low[$];
longint  retired_high[$];
int      retired_id[$];
bit      stop_quiet [1024];

always @(posedge clk_core)
    if (`TILE.mreq_valid && `TILE.mreq_ready && !snoop_open[`TILE.mreq_tag])
        foreach (retired_low[i])
            if (`TILE.mreq_addr >= retired_low[i] && `TILE.mreq_addr < retired_high[i])
                fail("tb", $sformatf("tile %s at %h, in the memory of queue %0d after its stop",
                     string'(`TILE.mreq_write ? "write" : "read"), `TILE.mreq_addr, retired_id[i]));

function automatic void retire_memory(vq_queue q);
    retired_low.push_back(q.desc_addr);
    retired_high.push_back(q.buf_base + longint'(q.size) * SLOT_BYTES);
    retired_id.push_back(q.id);
    stop_quiet[q.id] = 1;
endfunction

// From the end of a queue's stop until the register block writes its new
// context, no lane unit may change the queue's context. A slice may still
// read it, for a doorbell that was pending, and then drops the queue.
function automatic void check_quiet(int client, bit [9:0] queue, bit [3:0] op);
    if (client == 0) begin
        if (op == `QOP_WRITE_WORD)
            stop_quiet[queue] = 0;
    end else if (stop_quiet[queue] && op != `QOP_READ)
        fail("tb", $sformatf("context operation %0d on queue %0d from lane client %0d after its stop",
             op, queue, client));
endfunction

always @(posedge clk_core)
    for (int c = 0; c < 9; c++)
        if (`TILE.qc_valid[c] && `TILE.qc_ready[c])
            check_quiet(c, `TILE.qc_queue[c*10 +: 10], `TILE.qc_op[c*4 +: 4]);

// after a stop: entries up to the final used idx checked, every required
// interrupt arrived, the rest of the posted chains given up
task automatic settle_stopped(vq_queue q);
    int reaped;
    bit [2:0]  state;
    bit [15:0] last_avail;
    bit [15:0] used_idx;
    c_readback(q.id, state, last_avail, used_idx);
    if (state != 3'd0)
        fail("tb", $sformatf("queue %0d state %0d after its stop", q.id, state));
    c_reap(q, reaped);
    #5us;
    if (q.irq_expected.size() > 0)
        fail("tb", $sformatf("queue %0d: %0d required interrupts missing after its stop", q.id,
             q.irq_expected.size()));
    note("tb", $sformatf("queue %0d stopped: %0d used entries in all, %0d chains given up", q.id,
         q.used_count, q.posted.size()));
    abandon_posted(q);
endtask

// Two queues a lane at 64 bytes. Queue 0 (TX) and queue 1 (RX) are stopped
// under traffic, one at a time, and enabled again elsewhere in memory. Then
// a device reset stops every queue while walks are in flight, and all are
// set up again. After each stop no tile request may touch the old memory.
task automatic case_stop();
    bit [31:0] status;
    realtime t_start;

    capture_rx = 1;
    line_rate_queues(4'b1111, case_list);
    start_rx(2'b11);
    #100us;

    for (int step = 0; step < 3; step++) begin
        vq_queue stopped[$];
        t_start = $realtime;
        if (step < 2) begin
            vq_queue q;
            q = case_list[step];
            stopped.push_back(q);
            q.stop = 1;
            while (q.running)
                #100ns;
            note("tb", $sformatf("STOP of queue %0d with %0d walks in lane %0d", q.id, lane_walks(q.lane), q.lane));
            c_command(q.id, 2, status);
        end else begin
            // the driver stops posting; the tile still has walks in flight
            stopped = case_list;
            foreach (stopped[i])
                stopped[i].stop = 1;
            foreach (stopped[i])
                while (stopped[i].running)
                    #100ns;
            rx_pause[0] = 1;
            rx_pause[1] = 1;
            traffic_on = 0;
            note("tb", $sformatf("device reset with %0d, %0d, %0d and %0d walks in the lanes", lane_walks(0),
                 lane_walks(1), lane_walks(2), lane_walks(3)));
            c_wr(R_TILE + 16'h008, 32'h1);
            c_wait_not_busy(status);
        end
        foreach (stopped[i])
            retire_memory(stopped[i]);
        note("tb", $sformatf("%s complete after %0.1f us", string'(step < 2 ? "queue stop" : "device reset"),
             ($realtime - t_start) / 1us));
        if (step == 2)
            expect_reg_value(R_TILE + 16'h100, 32'h0, "ERR_CAUSE after the device reset");

        foreach (stopped[i]) begin
            vq_queue next;
            vq_queue restart[$];
            settle_stopped(stopped[i]);
            renew_queue(stopped[i], 64'h0040_0000 * (stopped[i].id + 1) + 64'h0010_0000 * (step < 2 ? 1 : 2),
                        next);
            foreach (case_list[k])
                if (case_list[k].id == next.id)
                    case_list[k] = next;
            restart.push_back(next);
            start_service(restart);
        end
        traffic_begin(case_list);
        rx_pause[0] = 0;
        rx_pause[1] = 0;
        expect_ports_resume(step == 0 ? "TX queue stop" : step == 1 ? "RX queue stop" : "device reset", 300);
        #50us;
    end
endtask

// ---------------------------------------------------------------------------
// good queues at line rate beside malformed chains on the same lanes

bit  malrate_self_loop;

// Port 0 carries 64-byte frames at line rate both ways, one good queue a
// lane. Each malformation gets its own queue on the good queue's lane, one
// at a time, and over the whole stretch both directions must stay at line
// rate. The self-loop chains (64 dependent reads) run only when asked.
task automatic case_malrate();
    realtime t0;
    int ids[$];
    int lanes[$];
    int codes[$];
    malformation_t kinds[$];

    void'($value$plusargs("self_loop=%d", malrate_self_loop));
    capture_rx = 1;
    line_rate_queues(4'b0011, case_list);
    start_rx(2'b01);
    #150us;
    clear_profile();
    profile_on = 1;
    #150us;
    profile_on = 0;
    check_window_rates(0, $realtime - 150us, $realtime, "before the malformations");
    report_profile();

    ids = '{10, 13, 15, 9, 11, 12, 14};
    lanes = '{1, 1, 1, 0, 0, 0, 0};
    codes = '{4, 2, 8, 2, 5, 6, 7};
    kinds = '{BAD_NESTED, BAD_IND_NEXT_RANGE, BAD_HEAD_RANGE, BAD_NEXT_RANGE, BAD_IND_NEXT, BAD_IND_LEN,
              BAD_TX_BYTES};
    if (malrate_self_loop) begin
        ids = {ids, 8, 5};
        lanes = {lanes, 0, 1};
        codes = {codes, 1, 1};
        kinds = {kinds, BAD_NEXT_RANGE, BAD_NEXT_RANGE};
    end
    t0 = $realtime;
    clear_profile();
    profile_on = 1;
    foreach (ids[i]) begin
        bit [31:0] value;
        bit [2:0]  state;
        bit [15:0] last_avail;
        bit [15:0] used_idx;
        if (codes[i] == 1)
            self_loop_queue(ids[i], lanes[i]);
        else
            malformed_queue(ids[i], lanes[i], kinds[i]);
        // the self-loop takes 64 dependent reads of up to 4 us each
        c_poll(R_TILE + 16'h100, 32'h2, 400, $sformatf("queue %0d error", ids[i]));
        c_rd(R_TILE + 16'h104, value);
        if (value[9:0] != 10'(ids[i]) || value[19:16] != 4'(codes[i]))
            fail("ref", $sformatf("ERR_QUEUE %h, expected queue %0d code %0d", value, ids[i], codes[i]));
        c_readback(ids[i], state, last_avail, used_idx);
        if (state != 3'd3)
            fail("ref", $sformatf("queue %0d state %0d after its walk error", ids[i], state));
        c_wr(R_TILE + 16'h100, 32'h2);
    end
    profile_on = 0;
    note("tb", $sformatf("malformations reported from %0.1f to %0.1f us", t0 / 1us, $realtime / 1us));
    check_window_rates(0, t0, $realtime, "beside the malformations");
    report_profile();
endtask
