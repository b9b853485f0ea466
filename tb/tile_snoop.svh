// tile memory port snoop: event-index decisions of the completion reorderers
//
// A used idx write by a reorderer opens a group (old, new) once it is
// acknowledged. The reorderer's following used_event read closes the oldest
// open group of that queue, and the rule decides whether an interrupt
// message must follow. A queue with vector 0x7FF takes none. Interrupt
// messages from the USB side are matched against these decisions, so a
// spurious or a missing one is an error.

bit          snoop_write [256];
longint      snoop_addr [256];
int          snoop_len [256];
bit [127:0]  snoop_data [256];
bit          snoop_open [256];
int          used_idx_queue [longint];
int          used_event_queue [longint];
bit [15:0]   device_used [int];
bit [15:0]   group_old [int][$];
bit [15:0]   group_new [int][$];
longint      irq_spurious;
longint      irq_sent_total;
longint      irq_suppressed_total;

// RX payload bytes as the movers wrote them, by host address, kept once the
// write is acknowledged
bit [127:0]  mover_beats [256][$];
byte unsigned rx_shadow [longint];
bit          capture_rx;

function automatic void snoop_register(vq_queue q);
    used_idx_queue[q.used_addr + 2] = q.id;
    used_event_queue[used_event_addr(q)] = q.id;
    device_used[q.id] = 0;
endfunction

function automatic void keep_mover_write(longint addr, int len, bit [127:0] beats[$]);
    longint base;
    base = addr & ~longint'(15);
    foreach (beats[b])
        for (int i = 0; i < 16; i++) begin
            longint byte_addr;
            byte_addr = base + 16 * b + i;
            if (byte_addr >= addr && byte_addr < addr + len)
                rx_shadow[byte_addr] = beats[b][8 * i +: 8];
        end
endfunction

function automatic bit [15:0] snoop_halfword(bit [127:0] beat, longint addr);
    int offset;
    offset = int'(addr & 15);
    return {beat[8 * (offset + 1) +: 8], beat[8 * offset +: 8]};
endfunction

always @(posedge clk_core) begin
    if (`TILE.mreq_valid && `TILE.mreq_ready) begin
        int tag;
        tag = int'(`TILE.mreq_tag);
        if (!snoop_open[tag]) begin
            snoop_open[tag] = 1;
            snoop_write[tag] = `TILE.mreq_write;
            snoop_addr[tag] = longint'(`TILE.mreq_addr);
            snoop_len[tag] = int'(`TILE.mreq_len);
            snoop_data[tag] = `TILE.mreq_data;
            mover_beats[tag] = {};
            // The agent can read a used idx as soon as it is written, which
            // is up to LEAD cycles before the acknowledgement, so its entries
            // are taken at the request. They were all acknowledged before.
            if (agent_mode && (tag >> 4) >= 8 && (tag >> 4) < 12 && `TILE.mreq_write && `TILE.mreq_len == 2 &&
                used_idx_queue.exists(longint'(`TILE.mreq_addr)))
                agent_group(used_idx_queue[longint'(`TILE.mreq_addr)],
                            snoop_halfword(`TILE.mreq_data, longint'(`TILE.mreq_addr)));
        end
        if (capture_rx && `TILE.mreq_write && (tag >> 4) >= 4 && (tag >> 4) < 8)
            mover_beats[tag].push_back(`TILE.mreq_data);
        if (agent_mode && `TILE.mreq_write && (tag >> 4) >= 8 && (tag >> 4) < 12)
            mover_beats[tag].push_back(`TILE.mreq_data);
    end

    if (`TILE.mrsp_valid && `TILE.mrsp_ready && `TILE.mrsp_last) begin
        int tag;
        int rid;
        longint addr;
        tag = int'(`TILE.mrsp_tag);
        rid = tag >> 4;
        addr = snoop_addr[tag];
        if (!snoop_open[tag])
            fail("snoop", $sformatf("tile response for tag %02x with no request outstanding", tag));
        snoop_open[tag] = 0;

        if (capture_rx && rid >= 4 && rid < 8 && snoop_write[tag] && `TILE.mrsp_ack && !`TILE.mrsp_err)
            keep_mover_write(addr, snoop_len[tag], mover_beats[tag]);

        if (agent_mode && rid >= 8 && rid < 12 && snoop_write[tag] && `TILE.mrsp_ack && !`TILE.mrsp_err)
            agent_used_entries(addr, snoop_len[tag], mover_beats[tag]);

        if (rid >= 8 && rid < 12 && !`TILE.mrsp_err) begin
            // used idx write acknowledged: a group opens
            if (snoop_write[tag] && snoop_len[tag] == 2 && used_idx_queue.exists(addr)) begin
                int id;
                bit [15:0] value;
                id = used_idx_queue[addr];
                value = snoop_halfword(snoop_data[tag], addr);
                group_old[id].push_back(device_used[id]);
                group_new[id].push_back(value);
                device_used[id] = value;
            end

            // used_event read: the decision for the oldest open group
            if (!snoop_write[tag] && used_event_queue.exists(addr)) begin
                int id;
                bit [15:0] event_idx;
                bit [15:0] old_idx;
                bit [15:0] new_idx;
                vq_queue q;
                id = used_event_queue[addr];
                q = queues[id];
                event_idx = snoop_halfword(`TILE.mrsp_data, addr);
                if (group_new[id].size() == 0)
                    fail("snoop", $sformatf("queue %0d: used_event read before any used idx was acknowledged", id));
                else begin
                    old_idx = group_old[id].pop_front();
                    new_idx = group_new[id].pop_front();
                    if (event_idx != 0 && !(event_idx inside {q.event_history}))
                        fail("snoop", $sformatf("queue %0d: used_event read as %0d, never written", id, event_idx));
                    if (!notify_needed(new_idx, event_idx, old_idx)) begin
                        q.irq_suppressed++;
                        irq_suppressed_total++;
                    end else if (q.vector == 11'h7FF)
                        q.irq_no_vector++;
                    else begin
                        q.irq_expected.push_back(new_idx);
                        irq_sent_total++;
                    end
                end
            end
        end
    end
end

// interrupt messages at the tile's port, counted by queue
longint      tile_irq_count [1024];

always @(posedge clk_core)
    if (`TILE.irq_valid && `TILE.irq_ready) begin
        tile_irq_count[int'(`TILE.irq_queue)]++;
        if (`TILE.irq_vector == 11'h7FF)
            fail("snoop", $sformatf("queue %0d: interrupt message with vector 0x7FF", `TILE.irq_queue));
    end

// interrupt messages from the bridge
initial begin
    forever begin
        @(posedge clk_usb);
        while (usb.irq_queue.size() > 0) begin
            int id;
            int vector;
            id = int'(usb.irq_queue.pop_front());
            vector = int'(usb.irq_vector.pop_front());
            void'(usb.irq_time.pop_front());
            if (!queues.exists(id)) begin
                fail("ref", $sformatf("interrupt for queue %0d that was never set up", id));
                continue;
            end
            if (vector != queues[id].vector)
                fail("ref", $sformatf("queue %0d: interrupt vector %0d, configured %0d", id, vector, queues[id].vector));
            if (queues[id].irq_expected.size() == 0) begin
                fail("ref", $sformatf("queue %0d: spurious interrupt, the event-index rule asked for none", id));
                irq_spurious++;
            end else
                void'(queues[id].irq_expected.pop_front());
            queues[id].irq_received++;
            queues[id].irq_flag = 1;
        end
    end
end

// RX streams into the tile: the key of every frame taken whole. A flush
// closes the stream, and the mover drops a frame it had begun.
int          rx_beat [2];
longint      rx_key_bytes [2];
realtime     rx_taken_at [2][$];
longint      rx_taken_key [2][$];

always @(posedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
        if (dut.rx_flush[p])
            rx_beat[p] = 0;
        else if (dut.rx_valid[p] && dut.rx_ready[p]) begin
            bit [31:0] word;
            word = dut.rx_data[32 * p +: 32];
            for (int b = 0; b < 4; b++) begin
                int index;
                index = 4 * rx_beat[p] + b;
                if (index >= 14 && index < 22)
                    rx_key_bytes[p][8 * (index - 14) +: 8] = word[8 * b +: 8];
            end
            rx_beat[p]++;
            if (dut.rx_last[p]) begin
                rx_taken_time[rx_key_bytes[p]] = $realtime;
                rx_taken_at[p].push_back($realtime);
                rx_taken_key[p].push_back(rx_key_bytes[p]);
                rx_beat[p] = 0;
            end
        end
    end
end

// Where a line-rate run waits: per lane, the cycles in which each stream
// holds a beat that is not taken, and the tile tags open per requester,
// counted while profile_on is set.
bit          profile_on;
longint      profile_cycles;
longint      walk_idle [4];        // no walk offered to the mover
longint      walk_behind [4];      // of those, a finished walk waits in the slice
longint      launch_idle [4];      // a walk context free, the ring engine not launching
longint      walk_held [4];        // walk offered, mover not ready
longint      cpl_held [4];         // completion offered, reorderer not ready
longint      rx_slots_full [2];    // RX mover: every walk slot in use
longint      rx_tags_full [2];     // RX mover: every write tag open
longint      port_held [12];       // request offered, arbiter not ready
longint      mreq_held;            // tile request offered, emulator not ready
longint      rx_held [2];          // RX beat offered, tile not ready
longint      tx_idle [2];          // TX port ready, no beat from the tile
longint      open_sum [16];        // open tags per requester id, summed over cycles

`define PROFILE_LANE(n) \
    if (!`TILE.g_lane[n].wk_valid) walk_idle[n]++; \
    else if (!`TILE.g_lane[n].wk_ready) walk_held[n]++; \
    if (!`TILE.g_lane[n].wk_valid && |(`TILE.g_lane[n].u_fetch.active & `TILE.g_lane[n].u_fetch.done)) \
        walk_behind[n]++; \
    if (`TILE.g_lane[n].u_fetch.have_free && `TILE.g_lane[n].u_fetch.rs_state != 5'd11) launch_idle[n]++; \
    if (`TILE.g_lane[n].cp_valid && !`TILE.g_lane[n].cp_ready) cpl_held[n]++;

always @(posedge clk_core) begin
    if (profile_on) begin
        profile_cycles++;
        `PROFILE_LANE(0)
        `PROFILE_LANE(1)
        `PROFILE_LANE(2)
        `PROFILE_LANE(3)
        if (`TILE.g_lane[1].u_mover.g_rx.rx.ws_full) rx_slots_full[0]++;
        if (`TILE.g_lane[3].u_mover.g_rx.rx.ws_full) rx_slots_full[1]++;
        if (`TILE.g_lane[1].u_mover.g_rx.rx.tag_free == 16'd0) rx_tags_full[0]++;
        if (`TILE.g_lane[3].u_mover.g_rx.rx.tag_free == 16'd0) rx_tags_full[1]++;
        for (int i = 0; i < 12; i++)
            if (`TILE.rq_valid[i] && !`TILE.rq_ready[i])
                port_held[i]++;
        if (`TILE.mreq_valid && !`TILE.mreq_ready)
            mreq_held++;
        for (int p = 0; p < 2; p++) begin
            if (dut.rx_valid[p] && !dut.rx_ready[p])
                rx_held[p]++;
            if (`TILE.tx_ready[p] && !`TILE.tx_valid[p])
                tx_idle[p]++;
        end
        for (int t = 0; t < 256; t++)
            if (snoop_open[t])
                open_sum[t >> 4]++;
    end
end

function automatic void clear_profile();
    profile_cycles = 0;
    mreq_held = 0;
    foreach (walk_idle[i]) begin
        walk_idle[i] = 0;
        walk_behind[i] = 0;
        launch_idle[i] = 0;
        walk_held[i] = 0;
        cpl_held[i] = 0;
    end
    foreach (port_held[i])
        port_held[i] = 0;
    foreach (rx_held[i]) begin
        rx_held[i] = 0;
        tx_idle[i] = 0;
        rx_slots_full[i] = 0;
        rx_tags_full[i] = 0;
    end
    foreach (open_sum[i])
        open_sum[i] = 0;
endfunction

function automatic void report_profile();
    real cycles;
    cycles = profile_cycles > 0 ? real'(profile_cycles) : 1.0;
    note("profile", $sformatf("%0d core cycles profiled", profile_cycles));
    for (int lane = 0; lane < 4; lane++) begin
        note("profile", $sformatf("lane %0d: no walk offered %0.1f%%, walk held by the mover %0.1f%%, completion held by the reorderer %0.1f%%",
             lane, 100.0 * walk_idle[lane] / cycles, 100.0 * walk_held[lane] / cycles, 100.0 * cpl_held[lane] / cycles));
        note("profile", $sformatf("lane %0d: no walk offered while a finished walk waits in the slice %0.1f%%",
             lane, 100.0 * walk_behind[lane] / cycles));
        note("profile", $sformatf("lane %0d: a walk context free while the ring engine is not launching %0.1f%%",
             lane, 100.0 * launch_idle[lane] / cycles));
        note("profile", $sformatf("lane %0d: held at the arbiter: fetch %0.1f%%, mover %0.1f%%, reorderer %0.1f%%",
             lane, 100.0 * port_held[lane] / cycles, 100.0 * port_held[4 + lane] / cycles,
             100.0 * port_held[8 + lane] / cycles));
        note("profile", $sformatf("lane %0d: mean open tags: walks %0.2f, ring %0.2f, mover %0.2f, reorderer %0.2f",
             lane, open_sum[lane] / cycles, open_sum[12 + lane] / cycles, open_sum[4 + lane] / cycles,
             open_sum[8 + lane] / cycles));
    end
    for (int lane = 1; lane < 4; lane += 2)
        note("profile", $sformatf("lane %0d: RX mover with every walk slot in use %0.1f%%, every write tag open %0.1f%%",
             lane, 100.0 * rx_slots_full[lane / 2] / cycles, 100.0 * rx_tags_full[lane / 2] / cycles));
    note("profile", $sformatf("tile request held by the emulator %0.1f%%", 100.0 * mreq_held / cycles));
    for (int p = 0; p < 2; p++)
        note("profile", $sformatf("port %0d: RX beat held by the tile %0.1f%%, TX ready with no beat %0.1f%%",
             p, 100.0 * rx_held[p] / cycles, 100.0 * tx_idle[p] / cycles));
endfunction
