// line-rate runs driven by the reposting agent, included in tb_top
//
// The testbench lays the chains and the first avail ring out once, sets the
// agent up over USB and lets it keep every queue full. The model learns the
// avail order from the agent's own writes at its host-side port, and the
// used entries from the reorderers' writes at the tile memory port.

localparam bit [15:0] R_AGENT = 16'h6000;

int      agent_ctrl = 3;            // RUN and IRQ
int      agent_poll = 4095;
int      slot_bytes = 4096;         // buffer stride, one chain a slot
int      table_offset = 3072;
int      balance_percent;           // 0, or the largest busy imbalance allowed between the channels

// the agent's port, judged against its specification
agent_check #(.NAME("agent")) agent_chk (
    .clk(clk_core), .rst_n(dut.rst_core_n),
    .win_req(dut.u_agent.win_req), .win_write(dut.u_agent.win_write), .win_addr(dut.u_agent.win_addr),
    .win_wdata(dut.u_agent.win_wdata), .win_ack(dut.u_agent.win_ack), .win_rdata(dut.u_agent.win_rdata),
    .win_err(dut.u_agent.win_err),
    .rb_req(dut.u_agent.rb_req), .rb_write(dut.u_agent.rb_write), .rb_addr(dut.u_agent.rb_addr),
    .rb_wdata(dut.u_agent.rb_wdata), .rb_ack(dut.u_agent.rb_ack), .rb_err(dut.u_agent.rb_err),
    .hreq_valid(dut.u_agent.hreq_valid), .hreq_ready(dut.u_agent.hreq_ready), .hreq_write(dut.u_agent.hreq_write),
    .hreq_addr(dut.u_agent.hreq_addr), .hreq_len(dut.u_agent.hreq_len), .hreq_tag(dut.u_agent.hreq_tag),
    .hreq_data(dut.u_agent.hreq_data), .hreq_last(dut.u_agent.hreq_last),
    .hrsp_valid(dut.u_agent.hrsp_valid), .hrsp_ready(dut.u_agent.hrsp_ready), .hrsp_tag(dut.u_agent.hrsp_tag),
    .hrsp_ack(dut.u_agent.hrsp_ack), .hrsp_err(dut.u_agent.hrsp_err), .hrsp_data(dut.u_agent.hrsp_data),
    .hrsp_last(dut.u_agent.hrsp_last),
    .irq_valid(dut.u_agent.irq_valid), .irq_ready(dut.u_agent.irq_ready), .irq_queue(dut.u_agent.irq_queue)
);

// chains by head, and the heads in avail order still to reach the wire
vq_item  chain_of [int][int];
int      wire_due [int][$];
int      wire_count [int];
int      tx_used_count [int];
bit [15:0] used_order [int][$];      // ids as the reorderers wrote them, not yet reposted
bit [15:0] avail_shadow [int][int];  // avail entries the agent wrote, by ring position
longint  agent_published;
longint  readback_words;             // words of the RX readbacks while measuring
bit      ag_count_on;

// bytes the reorderers wrote into the used rings, by address; an entry can
// straddle two writes where the ring crosses a 256-byte block
byte unsigned used_bytes [longint];

// used entries to check, in order
int      group_queue [$];
bit [31:0] group_id [$];
bit [31:0] group_len [$];

function automatic bit in_used_ring(longint addr);
    foreach (queues[id])
        if (addr >= queues[id].used_addr + 4 && addr < queues[id].used_addr + 4 + 8 * queues[id].size)
            return 1;
    return 0;
endfunction

// a reorderer's used entry write, acknowledged
function automatic void agent_used_entries(longint addr, int len, bit [127:0] beats[$]);
    longint base;
    if (!in_used_ring(addr))
        return;
    base = addr & ~longint'(15);
    for (int i = 0; i < len; i++) begin
        int offset;
        int beat;
        bit [127:0] word;
        offset = int'(addr - base) + i;
        beat = offset / 16;
        word = beats[beat];
        used_bytes[addr + i] = word[8 * (offset % 16) +: 8];
    end
endfunction

// a used idx write issued: the entries below it are due
bit [15:0] used_written [int];       // used idx as the reorderer last wrote it

function automatic void agent_group(int id, bit [15:0] new_idx);
    vq_queue q;
    bit [15:0] old_idx;
    q = queues[id];
    old_idx = used_written.exists(id) ? used_written[id] : 16'd0;
    used_written[id] = new_idx;
    for (bit [15:0] idx = old_idx; idx != new_idx; idx++) begin
        longint entry_addr;
        bit [63:0] entry;
        bit missing;
        entry_addr = q.used_addr + 4 + 8 * (int'(idx) % q.size);
        missing = 0;
        for (int i = 0; i < 8; i++) begin
            if (!used_bytes.exists(entry_addr + i))
                missing = 1;
            else begin
                entry[8 * i +: 8] = used_bytes[entry_addr + i];
                used_bytes.delete(entry_addr + i);
            end
        end
        if (missing) begin
            fail("ref", $sformatf("queue %0d: used idx %0d published before the entry at %0d was written", id,
                 new_idx, idx));
            continue;
        end
        group_queue.push_back(id);
        group_id.push_back(entry[31:0]);
        group_len.push_back(entry[63:32]);
        used_order[id].push_back(entry[15:0]);
    end
endfunction

// Used entries in order. RX payload comes from the mover's writes, and a
// sample is read back through the host port without waiting, because the
// agent reposts the buffer a few round trips later.
task automatic agent_check_groups();
    forever begin
        @(posedge clk_core);
        while (group_queue.size() > 0) begin
            int id;
            bit [31:0] used_id;
            bit [31:0] len;
            id = group_queue.pop_front();
            used_id = group_id.pop_front();
            len = group_len.pop_front();
            agent_check_used(queues[id], used_id, len);
        end
    end
endtask

task automatic agent_check_used(vq_queue q, bit [31:0] id, bit [31:0] len);
    vq_item item;
    if (q.posted.size() == 0) begin
        fail("ref", $sformatf("queue %0d: used entry id %0d with nothing posted", q.id, id));
        return;
    end
    item = q.posted.pop_front();
    if (id != item.head)
        fail("ref", $sformatf("queue %0d: used id %0d, expected head %0d", q.id, id, item.head));
    if (!item.rx) begin
        if (len != 0)
            fail("ref", $sformatf("queue %0d: TX used length %0d", q.id, len));
        tx_used_count[q.id]++;
    end else if (len > RX_CAPACITY || len < 12 + 60)
        fail("ref", $sformatf("queue %0d: RX used length %0d", q.id, len));
    else begin
        byte unsigned data[$];
        byte unsigned frame[$];
        longint key;
        agent_rx_bytes(q, item, int'(len), data);
        for (int i = 0; i < 10; i++)
            if (data[i] != 0)
                fail("ref", $sformatf("queue %0d: RX header byte %0d is %02x", q.id, i, data[i]));
        if ({data[11], data[10]} != 16'd1)
            fail("ref", $sformatf("queue %0d: RX num_buffers %0d", q.id, {data[11], data[10]}));
        frame = data[12 : data.size() - 1];
        key = frame_key(frame);
        if (!rx_expect.exists(key))
            fail("ref", $sformatf("queue %0d: RX buffer holds no frame that was sent (key %h)", q.id, key));
        else if (rx_received.exists(key))
            fail("ref", $sformatf("queue %0d: frame %h delivered twice", q.id, key));
        else if (rx_expect[key] != frame)
            fail("ref", $sformatf("queue %0d: RX frame %h differs from the frame sent", q.id, key));
        else begin
            rx_received[key] = 1;
            if (key <= q.last_rx_seq)
                fail("ref", $sformatf("queue %0d: RX frame %h out of order", q.id, key));
            q.last_rx_seq = key;
        end
    end
    q.used_count++;
    used_total++;
    last_progress = $realtime;
endtask

task automatic agent_rx_bytes(vq_queue q, vq_item item, int len, ref byte unsigned data[$]);
    int left;
    int missing;
    data = {};
    left = len;
    missing = 0;
    foreach (item.seg_addr[i]) begin
        int take;
        take = left < item.seg_len[i] ? left : item.seg_len[i];
        for (int k = 0; k < take; k++) begin
            longint addr;
            addr = item.seg_addr[i] + k;
            if (rx_shadow.exists(addr)) begin
                data.push_back(rx_shadow[addr]);
                rx_shadow.delete(addr);
            end else begin
                data.push_back(8'h00);
                missing++;
            end
        end
        left -= take;
    end
    if (missing > 0)
        fail("ref", $sformatf("queue %0d: %0d of the %0d bytes of RX head %0d were never written by the mover",
             q.id, missing, len, item.head));
    if (urand_range(1, rx_sample) == 1) begin
        automatic byte unsigned want[$] = data;
        automatic vq_item chain = item;
        automatic int id = q.id;
        rx_readbacks++;
        fork
            agent_readback(id, chain, want);
        join_none
    end
endtask

task automatic agent_readback(int id, vq_item item, byte unsigned want[$]);
    int left;
    left = want.size();
    foreach (item.seg_addr[i]) begin
        byte unsigned piece[$];
        int take;
        int base;
        take = left < item.seg_len[i] ? left : item.seg_len[i];
        base = want.size() - left;
        if (take > 0) begin
            if (ag_count_on)
                readback_words += (item.seg_addr[i] + take + 3) / 4 - item.seg_addr[i] / 4;
            host.read_bytes(item.seg_addr[i], take, piece);
            foreach (piece[k])
                if (piece[k] != want[base + k]) begin
                    fail("ref", $sformatf("queue %0d: RX head %0d byte %0d reads %02x through the host port, the mover wrote %02x",
                         id, item.head, base + k, piece[k], want[base + k]));
                    break;
                end
        end
        left -= take;
    end
endtask

// the agent's host-side port: avail entries, avail idx and used_event as
// they become visible, and the words and requests it costs
bit [7:0]    ag_open [16];
bit          ag_write [16];
longint      ag_addr [16];
int          ag_len [16];
bit [127:0]  ag_beats [16][$];
bit          ag_in_request;
int          ag_slot;
longint      ag_requests;
longint      ag_words;
longint      ag_requests_by_step [7];

function automatic int queue_of_avail(longint addr, output int kind);
    // kind 1: avail entries, 2: avail idx, 3: used_event
    foreach (queues[id]) begin
        vq_queue q = queues[id];
        if (addr == q.avail_addr + 2) begin
            kind = 2;
            return id;
        end
        if (addr == used_event_addr(q)) begin
            kind = 3;
            return id;
        end
        if (addr >= q.avail_addr + 4 && addr < q.avail_addr + 4 + 2 * q.size) begin
            kind = 1;
            return id;
        end
    end
    kind = 0;
    return -1;
endfunction

function automatic bit [15:0] beat_half(bit [127:0] beats[$], longint base, longint addr);
    int offset;
    int beat_low;
    int beat_high;
    bit [127:0] low;
    bit [127:0] high;
    offset = int'(addr - base);
    beat_low = offset / 16;
    beat_high = (offset + 1) / 16;
    low = beats[beat_low];
    high = beats[beat_high];
    return {high[8 * ((offset + 1) % 16) +: 8], low[8 * (offset % 16) +: 8]};
endfunction

// heads published by an avail idx write: each must be the next used id
function automatic void agent_publish(int id, bit [15:0] new_idx);
    vq_queue q;
    q = queues[id];
    while (q.avail_idx != new_idx) begin
        int pos;
        int head;
        pos = int'(q.avail_idx) % q.size;
        if (!avail_shadow[id].exists(pos)) begin
            fail("ref", $sformatf("queue %0d: avail idx %0d published with no avail entry written at %0d", id,
                 new_idx, q.avail_idx));
            head = -1;
        end else
            head = int'(avail_shadow[id][pos]);
        if (used_order[id].size() == 0)
            fail("ref", $sformatf("queue %0d: head %0d reposted with no used entry to repost", id, head));
        else if (used_order[id].pop_front() != 16'(head))
            fail("ref", $sformatf("queue %0d: avail entry %0d reposts head %0d out of used order", id, q.avail_idx, head));
        if (!chain_of[id].exists(head))
            fail("ref", $sformatf("queue %0d: avail entry %0d names head %0d, which starts no chain", id, q.avail_idx, head));
        else begin
            q.posted.push_back(chain_of[id][head]);
            if (!q.lane[0])
                wire_due[id].push_back(head);
        end
        if (q.avail_idx == 16'hFFFF)
            q.avail_wraps++;
        q.avail_idx++;
        agent_published++;
    end
endfunction

always @(posedge clk_core) begin
    if (!dut.rst_core_n) begin
        for (int s = 0; s < 16; s++)
            ag_open[s] = 0;
        ag_in_request = 0;
    end else if (agent_mode) begin
        if (dut.u_agent.hreq_valid && dut.u_agent.hreq_ready) begin
            if (!ag_in_request) begin
                int s;
                s = int'(dut.u_agent.hreq_tag[3:0]);
                ag_slot = s;
                ag_open[s] = 1;
                ag_write[s] = dut.u_agent.hreq_write;
                ag_addr[s] = longint'(dut.u_agent.hreq_addr);
                ag_len[s] = int'(dut.u_agent.hreq_len);
                ag_beats[s] = {};
                if (ag_count_on) begin
                    ag_requests++;
                    ag_words += (ag_addr[s] + ag_len[s] + 3) / 4 - ag_addr[s] / 4;
                end
            end
            if (dut.u_agent.hreq_write)
                ag_beats[ag_slot].push_back(dut.u_agent.hreq_data);
            ag_in_request = !dut.u_agent.hreq_last;

            // a used_event value may be read as soon as it is written, so it
            // is known from the write's last beat on
            if (dut.u_agent.hreq_write && dut.u_agent.hreq_last) begin
                int kind;
                int id;
                id = queue_of_avail(ag_addr[ag_slot], kind);
                if (kind == 3) begin
                    queues[id].event_history.push_back(beat_half(ag_beats[ag_slot], ag_addr[ag_slot] & ~longint'(15),
                                                                 ag_addr[ag_slot]));
                    if (queues[id].event_history.size() > 8)
                        void'(queues[id].event_history.pop_front());
                end
            end
        end
        if (dut.u_agent.hrsp_valid && dut.u_agent.hrsp_ready && dut.u_agent.hrsp_last &&
            dut.u_agent.hrsp_tag[7:4] == 4'hC && ag_open[dut.u_agent.hrsp_tag[3:0]]) begin
            int s;
            s = int'(dut.u_agent.hrsp_tag[3:0]);
            ag_open[s] = 0;
            if (ag_write[s] && dut.u_agent.hrsp_ack && !dut.u_agent.hrsp_err) begin
                int kind;
                int id;
                longint base;
                id = queue_of_avail(ag_addr[s], kind);
                base = ag_addr[s] & ~longint'(15);
                if (kind == 1)
                    for (longint a = ag_addr[s]; a < ag_addr[s] + ag_len[s]; a += 2)
                        avail_shadow[id][int'((a - queues[id].avail_addr - 4) / 2)] = beat_half(ag_beats[s], base, a);
                else if (kind == 2)
                    agent_publish(id, beat_half(ag_beats[s], base, ag_addr[s]));
            end
        end
    end
end

// TX frames on the wire: every buffer holds one fixed frame whose key names
// its queue and head, and each queue's frames follow its avail order
function automatic void agent_check_wire(int port, eth_frame frame);
    longint key;
    int id;
    int head;
    if (frame.bad_fcs) begin
        fail("ref", $sformatf("port %0d: bad TX frame", port));
        return;
    end
    key = frame_key(frame.data);
    id = int'(key >> 32);
    head = int'(key & 64'hFFFF_FFFF);
    if (!queues.exists(id) || !chain_of[id].exists(head)) begin
        fail("ref", $sformatf("port %0d: TX frame with key %h names no posted chain", port, key));
        return;
    end
    if (queues[id].lane / 2 != port)
        fail("ref", $sformatf("TX frame %h left on port %0d", key, port));
    if (wire_due[id].size() == 0)
        fail("ref", $sformatf("port %0d: TX frame %h with no chain of its queue posted", port, key));
    else if (wire_due[id].pop_front() != head)
        fail("ref", $sformatf("port %0d: TX frame %h out of the avail order of queue %0d", port, key, id));
    if (chain_of[id][head].frame != frame.data)
        fail("ref", $sformatf("port %0d: TX frame %h differs from its buffers", port, key));
    wire_count[id]++;
    tx_wire_time[port].push_back(frame.t_end);
    tx_wire_length[port].push_back(frame.data.size());
    last_progress = $realtime;
endfunction

// every descriptor of the queue in a chain, TX frames keyed by queue and
// head, and every chain posted in the first avail ring
task automatic layout_queue_agent(vq_queue q);
    mem_op ops[$];
    byte unsigned ring_bytes[$];
    int count;
    q.fixed_layout = 1;
    count = 0;
    while (q.free_desc.size() >= (q.shapes_mixed ? 4 : 2) || (single_desc && q.free_desc.size() > 0)) begin
        vq_item item;
        byte unsigned bytes[$];
        int head;
        item = new();
        item.rx = q.lane[0];
        head = q.free_desc[0];
        if (item.rx)
            lay_chain(q, item, bytes, RX_CAPACITY, ops);
        else begin
            item.key = (longint'(q.id) << 32) | head;
            make_frame(q.lane / 2, item.key, urand_range(q.frame_min, q.frame_max), item.frame);
            for (int i = 0; i < 12; i++)
                bytes.push_back(8'h00);
            foreach (item.frame[i])
                bytes.push_back(item.frame[i]);
            lay_chain(q, item, bytes, bytes.size(), ops);
        end
        if (item.head != head)
            fail("tb", "chain head is not the first free descriptor");
        chain_of[q.id][item.head] = item;
        q.posted.push_back(item);
        if (!item.rx)
            wire_due[q.id].push_back(item.head);
        ring_bytes.push_back(8'(item.head));
        ring_bytes.push_back(8'(item.head >> 8));
        count++;
    end
    host.wait_all(ops);
    host.write_bytes(avail_ring(q, 0), ring_bytes);
    q.avail_idx = 16'(count);
    host.write16(q.avail_addr + 2, q.avail_idx);
    wire_count[q.id] = 0;
    tx_used_count[q.id] = 0;
endtask

// agent slot set-up and start, over USB as the lab PC does it
task automatic agent_setup(vq_queue list[$]);
    bit [31:0] value;
    bit [15:0] enable;
    reg_rd(R_AGENT + 16'h000, value);
    if (value != 32'h4147_0110)
        fail("ref", $sformatf("agent ID reads %h", value));
    enable = 0;
    foreach (list[i]) begin
        vq_queue q = list[i];
        bit [15:0] slot;
        slot = R_AGENT + 16'h100 + 16'(32 * i);
        reg_wr(slot + 16'h00, {12'd0, 4'($clog2(q.size)), 6'd0, 10'(q.id)});
        reg_wr(slot + 16'h04, 32'(q.avail_addr));
        reg_wr(slot + 16'h08, 32'(q.avail_addr >> 32));
        reg_wr(slot + 16'h0C, 32'(q.used_addr));
        reg_wr(slot + 16'h10, 32'(q.used_addr >> 32));
        reg_wr(slot + 16'h14, q.avail_idx);
        reg_wr(slot + 16'h18, 0);
        enable[i] = 1;
    end
    reg_wr(R_AGENT + 16'h008, agent_poll);
    reg_wr(R_AGENT + 16'h010, enable);
    reg_wr(R_AGENT + 16'h004, agent_ctrl);
endtask

task automatic agent_counters(string when);
    bit [31:0] value [8];
    string names [8] = '{"REPOSTS", "HOST_READS", "HOST_WRITES", "DB_RUNG", "DB_SKIPPED", "IRQ_SEEN", "POLLS", "STALE_RSP"};
    string line;
    line = "";
    for (int i = 0; i < 8; i++) begin
        reg_rd(R_AGENT + 16'h040 + 16'(4 * i), value[i]);
        line = {line, $sformatf(" %s %0d", names[i], value[i])};
    end
    note("agent", {when, ":", line});
    reg_rd(R_AGENT + 16'h00C, value[0]);
    if (value[0][1])
        fail("agent", $sformatf("agent stopped with STATUS %h", value[0]));
endtask

// walks in flight per lane and trace events per frame, over the traffic
bit     snoop_in_write;             // the tile's request beats after the first
longint walk_sum [4];
int     walk_max [4];
longint trace_events;
longint trace_by_type [64];
longint tile_requests;
longint tile_words;
bit     measure_on;

always @(posedge clk_core) begin
    if (measure_on) begin
        int n;
        n = $countones(`TILE.g_lane[0].u_fetch.active);
        walk_sum[0] += n;
        if (n > walk_max[0]) walk_max[0] = n;
        n = $countones(`TILE.g_lane[1].u_fetch.active);
        walk_sum[1] += n;
        if (n > walk_max[1]) walk_max[1] = n;
        n = $countones(`TILE.g_lane[2].u_fetch.active);
        walk_sum[2] += n;
        if (n > walk_max[2]) walk_max[2] = n;
        n = $countones(`TILE.g_lane[3].u_fetch.active);
        walk_sum[3] += n;
        if (n > walk_max[3]) walk_max[3] = n;
        for (int s = 0; s < 13; s++)
            if (dut.trc_valid[s]) begin
                trace_events++;
                trace_by_type[int'(dut.trc_event[48 * s + 42 +: 6])]++;
            end
        if (`TILE.mreq_valid && `TILE.mreq_ready && !snoop_in_write) begin
            longint addr;
            addr = longint'(`TILE.mreq_addr);
            tile_requests++;
            tile_words += (addr + longint'(`TILE.mreq_len) + 3) / 4 - addr / 4;
        end
    end
    if (`TILE.mreq_valid && `TILE.mreq_ready)
        snoop_in_write = !`TILE.mreq_last;
end

longint measure_cycles;
longint packets_before;
longint sd_beats_before [2];
bit [31:0] busy_before [2];
longint host_before;
longint frames_before;

function automatic longint frames_moved();
    longint n;
    n = 0;
    for (int port = 0; port < 2; port++)
        n += tx_wire_time[port].size() + rx_taken_at[port].size();
    return n;
endfunction

task automatic measure_start();
    bit [31:0] value;
    read_channel_counters(counters_before);
    sd_beats_before[0] = sdram0.reads + sdram0.writes;
    sd_beats_before[1] = sdram1.reads + sdram1.writes;
    host_before = host.requests;
    frames_before = frames_moved();
    packets_before = used_total;
    ag_requests = 0;
    ag_words = 0;
    tile_requests = 0;
    tile_words = 0;
    readback_words = 0;
    trace_events = 0;
    ag_count_on = 1;
    measure_on = 1;
endtask

// figures per frame moved, against the budget of the specification
task automatic measure_report();
    bit [31:0] after [2][5];
    longint beats [2];
    real frames;
    real busy [2];
    real cycles;
    ag_count_on = 0;
    measure_on = 0;
    read_channel_counters(after);
    beats[0] = sdram0.reads + sdram0.writes - sd_beats_before[0];
    beats[1] = sdram1.reads + sdram1.writes - sd_beats_before[1];
    // per packet, a packet being one used entry the tile wrote; frames at
    // the ports run ahead of it by what the TX FIFOs take in
    frames = real'(used_total - packets_before);
    if (frames < 1.0)
        frames = 1.0;
    note("measure", $sformatf("%0.0f packets (used entries) and %0d frames at the ports over %0d core cycles",
         frames, frames_moved() - frames_before, measure_cycles));
    for (int c = 0; c < 2; c++) begin
        busy[c] = real'(after[c][0] - counters_before[c][0]);
        note("measure", $sformatf("sdram%0d: %0.2f busy cycles and %0.2f data beats per packet, efficiency %0.1f%%, %0.2f activates and %0.2f turnarounds per packet, %0.2f requests per packet",
             c, busy[c] / frames, beats[c] / frames, 100.0 * beats[c] / (busy[c] > 0 ? busy[c] : 1.0),
             (after[c][1] - counters_before[c][1]) / frames, (after[c][2] - counters_before[c][2]) / frames,
             (after[c][3] - counters_before[c][3]) / frames));
    end
    for (int c = 0; c < 2; c++)
        note("measure", $sformatf("sdram%0d: data efficiency from the channel's own counters %0.1f%% (four words a burst over busy cycles)",
             c, 400.0 * (after[c][4] - counters_before[c][4]) / (busy[c] > 0 ? busy[c] : 1.0)));
    note("measure", $sformatf("both channels: %0.2f busy cycles and %0.2f data beats per packet, against 44.8 channel cycles per packet at 64-byte line rate",
         (busy[0] + busy[1]) / frames, (beats[0] + beats[1]) / frames));
    note("measure", $sformatf("requests per packet: tile %0.2f, agent %0.2f, testbench readback %0.2f",
         tile_requests / frames, ag_requests / frames, (host.requests - host_before) / frames));
    note("measure", $sformatf("agent cost per packet: %0.2f words in %0.3f requests, budget 2.75 words in 0.375 requests",
         ag_words / frames, ag_requests / frames));
    note("measure", $sformatf("words requested per packet: tile %0.2f, agent %0.2f, readback %0.2f, so %0.2f of the data beats carry no requested word",
         tile_words / frames, ag_words / frames, readback_words / frames,
         (beats[0] + beats[1] - tile_words - ag_words - readback_words) / frames));
    cycles = measure_cycles > 0 ? real'(measure_cycles) : 1.0;
    for (int lane = 0; lane < 4; lane++)
        note("measure", $sformatf("lane %0d: walks in flight %0.2f on average, %0d at most", lane,
             walk_sum[lane] / cycles, walk_max[lane]));
    note("measure", $sformatf("trace events per packet: %0.2f (doorbell %0.2f, avail idx %0.2f, walk start %0.2f, descriptor %0.2f, walk end %0.2f, move start %0.2f, move done %0.2f, used entry %0.2f, used idx %0.2f, interrupt %0.2f, suppressed %0.2f, avail_event %0.2f, lost %0d)",
         trace_events / frames, trace_by_type[1] / frames, trace_by_type[2] / frames, trace_by_type[3] / frames,
         trace_by_type[4] / frames, trace_by_type[5] / frames, trace_by_type[7] / frames, trace_by_type[8] / frames,
         trace_by_type[9] / frames, trace_by_type[10] / frames, trace_by_type[11] / frames, trace_by_type[12] / frames,
         trace_by_type[13] / frames, trace_by_type[63]));
    if (balance_percent > 0) begin
        real low;
        real high;
        low = busy[0] < busy[1] ? busy[0] : busy[1];
        high = busy[0] < busy[1] ? busy[1] : busy[0];
        note("measure", $sformatf("channel balance: %0.1f%% between the busy counts", 100.0 * (high - low) / high));
        if (high - low > high * balance_percent / 100.0)
            fail("ref", $sformatf("channel busy counts %0.0f and %0.0f differ by more than %0d%%", busy[0], busy[1],
                 balance_percent));
    end
endtask

always @(posedge clk_core)
    if (measure_on)
        measure_cycles++;

// every whole RX frame sent has arrived
function automatic bit rx_drained();
    if (phy0.rx_queue.size() > 0 || phy1.rx_queue.size() > 0)
        return 0;
    foreach (phy0.rx_sent[i])
        if (!phy0.rx_sent[i].bad_fcs && !rx_received.exists(frame_key(phy0.rx_sent[i].data)))
            return 0;
    foreach (phy1.rx_sent[i])
        if (!phy1.rx_sent[i].bad_fcs && !rx_received.exists(frame_key(phy1.rx_sent[i].data)))
            return 0;
    return 1;
endfunction

// Both ports at line rate in both directions, the agent reposting. The run
// stops the agent once every TX queue sent tx_frames and every RX frame
// arrived, and then the chains it had published drain.
task automatic scenario_full_agent();
    vq_queue list[$];
    realtime t_traffic;
    bit done;

    bring_up();
    trace_start();
    phy0.ppm = 50.0;
    phy1.ppm = -50.0;
    capture_rx = 1;
    agent_mode = 1;
    for (int n = 0; n < 4 * queues_per_lane; n++) begin
        vq_queue q;
        q = new_queue(n, n % 4, queue_log2, 64'h0040_0000 * (n + 1));
        q.frame_min = frame_min;
        q.frame_max = frame_max;
        q.shapes_mixed = mixed;
        snoop_register(q);
        setup_queue(q);
        layout_queue_agent(q);
        list.push_back(q);
    end
    note("ref", "queues laid out and posted");
    fork
        agent_check_groups();
    join_none

    traffic_list = list;
    t_traffic = $realtime;
    last_progress = $realtime;
    traffic_on = 1;
    agent_setup(list);
    fork
        rx_generator(0, rx_frames);
        rx_generator(1, rx_frames);
        begin
            #100us;
            profile_on = 1;
            measure_start();
        end
    join
    // A frame the port dropped never arrives, so RX is done once every frame
    // arrived or none has been taken for 50 us.
    done = 0;
    while (!done && $realtime - last_progress < 100us) begin
        realtime last_rx;
        #2us;
        last_rx = 0;
        for (int port = 0; port < 2; port++)
            if (rx_taken_at[port].size() > 0 && rx_taken_at[port][$] > last_rx)
                last_rx = rx_taken_at[port][$];
        done = phy0.rx_queue.size() == 0 && phy1.rx_queue.size() == 0 &&
               (rx_drained() || $realtime - last_rx > 50us);
        foreach (list[i])
            if (!list[i].lane[0] && wire_count[list[i].id] < tx_frames)
                done = 0;
    end
    profile_on = 0;
    measure_report();
    agent_counters("counters before the stop");
    reg_wr(R_AGENT + 16'h004, 0);

    // the published TX chains drain
    while ($realtime - last_progress < 100us) begin
        bit left;
        #2us;
        left = 0;
        foreach (list[i])
            if (!list[i].lane[0] && (list[i].posted.size() > 0 || wire_due[list[i].id].size() > 0))
                left = 1;
        if (!left)
            break;
    end
    #20us;
    traffic_on = 0;
    trace_readout();
    report_rates(t_traffic);
    check_line_rates();
    report_profile();
    report_counters();
    agent_counters("counters at the end");
    agent_chk.check_settled("end of the run");
    note("ref", $sformatf("RX frames read back through the host port: %0d, entries reposted by the agent: %0d",
         rx_readbacks, agent_published));
    foreach (list[i]) begin
        vq_queue q = list[i];
        note("ref", $sformatf("queue %0d lane %0d: avail idx %0d, used %0d, TX on the wire %0d, TX used %0d",
             q.id, q.lane, q.avail_idx, q.used_count, wire_count[q.id], tx_used_count[q.id]));
        if (!q.lane[0] && (q.posted.size() > 0 || wire_due[q.id].size() > 0 || wire_count[q.id] != tx_used_count[q.id]))
            fail("ref", $sformatf("queue %0d: %0d chains not completed, %0d frames not on the wire, %0d on the wire against %0d used entries",
                 q.id, q.posted.size(), wire_due[q.id].size(), wire_count[q.id], tx_used_count[q.id]));
        if (q.irq_expected.size() > 0)
            fail("ref", $sformatf("queue %0d: %0d interrupts required by the event-index rule never arrived",
                 q.id, q.irq_expected.size()));
    end
    if (!done)
        fail("ref", "traffic stopped before every TX queue sent its frames and the RX frames were taken");
    final_checks();
endtask
