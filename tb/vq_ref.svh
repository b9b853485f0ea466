// driver-side reference model, included in tb_top
//
// The driver owns the rings in emulated host memory and reaches them through
// the driver host port. Registers and doorbells go over USB. Every used
// entry is checked against what was posted, in avail order, and RX buffers
// are read back and compared byte for byte with the frame that the PHY sent.

localparam bit [15:0] R_TILE = 16'h0000, R_HME0 = 16'h1000, R_HME1 = 16'h2000;
localparam bit [15:0] R_ETH0 = 16'h3000, R_ETH1 = 16'h4000, R_BRIDGE = 16'h5000;

localparam bit [15:0] F_NEXT = 16'h1, F_WRITE = 16'h2, F_INDIRECT = 16'h4;
localparam int SLOT_BYTES = 4096;
localparam int TABLE_OFFSET = 3072;
localparam int RX_CAPACITY = 12 + 1514;

// one posted chain
class vq_item;
    int           head;
    int           descs[$];
    bit           rx;
    longint       seg_addr[$];
    int           seg_len[$];
    longint       key;             // TX frame key
    bit           expect_error;    // malformed chain, no used entry
    byte unsigned frame[$];        // TX frame as laid out, key bytes aside
endclass

class vq_queue;
    int           id;
    int           lane;
    int           size;
    int           vector;
    longint       desc_addr;
    longint       avail_addr;
    longint       used_addr;
    longint       buf_base;
    bit [15:0]    avail_idx;
    bit [15:0]    used_seen;
    bit [15:0]    used_event;
    bit [15:0]    event_history[$];
    int           free_desc[$];
    vq_item       posted[$];
    int           to_post;         // TX frames or RX buffers still to post
    int           frame_min = 60;
    int           frame_max = 60;
    bit           shapes_mixed;
    int           tx_seq;
    int           used_count;
    int           wraps;
    int           avail_wraps;
    int           doorbells;
    int           doorbells_skipped;
    int           irq_expected[$];
    int           irq_received;
    int           irq_suppressed;
    int           irq_no_vector;   // notifications that vector 0x7FF sends nowhere
    bit           irq_flag;
    bit           stop;
    bit           running;
    longint       last_rx_seq = -1;
    bit           broken;          // error queue, no service
    bit           fixed_layout;    // chains laid out once, reposted as they are
    vq_item       ready[$];        // laid-out chains waiting to be posted
    int           event_ahead = 3;
endclass

vq_queue queues [int];

// frames in flight, by key {port or queue, sequence}
byte unsigned tx_expect [longint][$];
bit           tx_used [longint];
bit           tx_wire [longint];
realtime      tx_post_time [longint];
realtime      tx_used_time [longint];
byte unsigned rx_expect [longint][$];
bit           rx_received [longint];
bit           rx_bad [longint];
longint       rx_seq [2];
longint       tx_wire_last [int];
realtime      tx_wire_time [2][$];
int           tx_wire_length [2][$];

// windows where frames may be lost, per port
realtime      loss_start [2][$];
realtime      loss_end [2][$];

// RX frames taken whole by the tile, and frames that an RX reset flushed
// out of the port FIFO before the tile had them
realtime      rx_taken_time [longint];
bit           rx_flushed [longint];
bit           rx_required [longint];    // delivered even inside a loss window

// RX frames of the fixed-layout queues are compared with the bytes the
// movers wrote, and one in rx_sample is also read back through the host port
int           rx_sample = 16;
int           poll_cycles = 500;
bit           single_desc;
bit           agent_mode;      // the reposting agent drives the rings
longint       rx_readbacks;

int           used_total;
realtime      last_progress;
bit           traffic_on;

// register access, held off while the USB side is reset
bit           usb_hold;

task automatic reg_wr(input bit [15:0] address, input bit [31:0] value);
    wait (!usb_hold);
    usb.reg_write(address, value);
endtask

task automatic reg_rd(input bit [15:0] address, output bit [31:0] value);
    wait (!usb_hold);
    usb.reg_read(address, value);
endtask

function automatic bit notify_needed(bit [15:0] new_idx, bit [15:0] event_idx, bit [15:0] old_idx);
    return 16'(new_idx - event_idx - 16'd1) < 16'(new_idx - old_idx);
endfunction

function automatic bit in_loss_window(int port, realtime t_start, realtime t_end);
    foreach (loss_start[port][i])
        if (t_end >= loss_start[port][i] && t_start <= loss_end[port][i])
            return 1;
    return 0;
endfunction

function automatic bit rx_may_be_lost(int port, eth_frame frame);
    longint key;
    key = frame_key(frame.data);
    if (rx_required.exists(key))
        return 0;
    return in_loss_window(port, frame.t_start, frame.t_end) || rx_flushed.exists(key);
endfunction

// An RX reset empties the port FIFO, so every frame sent whole that the
// tile has not taken may be lost. A frame taken in the last 200 ns may
// still be moving when the flush reaches the mover, which then drops it.
function automatic void mark_rx_flushed(int port);
    eth_frame sent[$];
    sent = port == 0 ? phy0.rx_sent : phy1.rx_sent;
    foreach (sent[i]) begin
        longint key;
        key = frame_key(sent[i].data);
        if (!sent[i].bad_fcs && (!rx_taken_time.exists(key) || $realtime - rx_taken_time[key] < 200ns))
            rx_flushed[key] = 1;
    end
endfunction

// ring layout
function automatic longint avail_ring(vq_queue q, int slot);
    return q.avail_addr + 4 + 2 * slot;
endfunction

function automatic longint used_event_addr(vq_queue q);
    return q.avail_addr + 4 + 2 * q.size;
endfunction

function automatic longint avail_event_addr(vq_queue q);
    return q.used_addr + 4 + 8 * q.size;
endfunction

function automatic vq_queue new_queue(int id, int lane, int size_log2, longint base);
    vq_queue q = new();
    q.id = id;
    q.lane = lane;
    q.size = 1 << size_log2;
    q.vector = 16 + id;
    q.desc_addr = base;
    q.avail_addr = base + 16 * q.size;
    q.used_addr = (q.avail_addr + 6 + 2 * q.size + 255) & ~longint'(255);
    q.buf_base = (q.used_addr + 6 + 8 * q.size + 4095) & ~longint'(4095);
    for (int i = 0; i < q.size; i++)
        q.free_desc.push_back(i);
    queues[id] = q;
    return q;
endfunction

// queue set-up through the tile registers
task automatic setup_queue(vq_queue q, input bit expect_fail = 0);
    bit [31:0] value;
    byte unsigned zeros[$];
    int size_log2;
    size_log2 = $clog2(q.size);

    for (int i = 0; i < 6 + 2 * q.size; i++)
        zeros.push_back(0);
    host.write_bytes(q.avail_addr, zeros);
    zeros = {};
    for (int i = 0; i < 6 + 8 * q.size; i++)
        zeros.push_back(0);
    host.write_bytes(q.used_addr, zeros);

    reg_wr(R_TILE + 16'h010, q.id);
    reg_wr(R_TILE + 16'h020, 32'(q.desc_addr));
    reg_wr(R_TILE + 16'h024, 32'(q.desc_addr >> 32));
    reg_wr(R_TILE + 16'h028, 32'(q.avail_addr));
    reg_wr(R_TILE + 16'h02C, 32'(q.avail_addr >> 32));
    reg_wr(R_TILE + 16'h030, 32'(q.used_addr));
    reg_wr(R_TILE + 16'h034, 32'(q.used_addr >> 32));
    reg_wr(R_TILE + 16'h038, {5'd0, 11'(q.vector), 6'd0, 1'b1, 1'b1, 2'd0, 2'(q.lane), 4'(size_log2)});
    reg_wr(R_TILE + 16'h014, 32'd1);
    wait_not_busy(value);
    if (value[3] && !expect_fail)
        fail("ref", $sformatf("ENABLE of queue %0d failed, STATUS %h", q.id, value));
    if (!expect_fail) begin
        read_state(q.id, value);
        if (value[2:0] != 3'd1)
            fail("ref", $sformatf("queue %0d state %0d after ENABLE", q.id, value[2:0]));
    end
endtask

// QSTATE shows the context only after a READBACK of the selected queue
task automatic read_state(input int id, output bit [31:0] state);
    bit [31:0] status;
    reg_wr(R_TILE + 16'h010, id);
    reg_wr(R_TILE + 16'h014, 32'd3);
    wait_not_busy(status);
    if (status[3])
        fail("ref", $sformatf("READBACK of queue %0d failed, STATUS %h", id, status));
    reg_rd(R_TILE + 16'h040, state);
endtask

task automatic wait_not_busy(output bit [31:0] status);
    for (int tries = 0; tries < 2000; tries++) begin
        reg_rd(R_TILE + 16'h004, status);
        if (!status[2])
            return;
    end
    fail("ref", "tile STATUS.busy stuck");
endtask

// descriptor as 16 little-endian bytes
function automatic void put_desc(ref byte unsigned table_bytes[$], input longint addr, input int len,
                                 input bit [15:0] flags, input bit [15:0] next);
    for (int i = 0; i < 8; i++)
        table_bytes.push_back(8'(addr >> (8 * i)));
    for (int i = 0; i < 4; i++)
        table_bytes.push_back(8'(len >> (8 * i)));
    table_bytes.push_back(flags[7:0]);
    table_bytes.push_back(flags[15:8]);
    table_bytes.push_back(next[7:0]);
    table_bytes.push_back(next[15:8]);
endfunction

// split total bytes into pieces, the 12-byte header first when asked
function automatic void split_lengths(int total, int pieces, bit header_alone, ref int lengths[$]);
    int left;
    lengths = {};
    left = total;
    if (header_alone) begin
        lengths.push_back(12);
        left -= 12;
        pieces--;
    end
    for (int i = 0; i < pieces - 1; i++) begin
        int piece;
        piece = left / (pieces - i);
        if (piece > 1)
            piece = urand_range(1, 2 * piece - 1);
        if (piece > left - (pieces - i - 1))
            piece = left - (pieces - i - 1);
        lengths.push_back(piece);
        left -= piece;
    end
    lengths.push_back(left);
endfunction

// write a chain for bytes (TX) or capacity (RX); returns the head or -1
task automatic build_chain(vq_queue q, vq_item item, input byte unsigned payload[$], input int capacity);
    int lengths[$];
    int pieces;
    bit indirect;
    bit header_alone;
    longint slot;
    int offset;
    byte unsigned table_bytes[$];
    bit [15:0] seg_flags;

    pieces = 1;
    indirect = 0;
    header_alone = 1;
    if (q.shapes_mixed) begin
        pieces = urand_range(2, 4);
        indirect = urand_range(0, 3) == 0;
        header_alone = urand_range(0, 4) != 0;
        if (!header_alone && pieces > 3)
            pieces = 3;
    end else
        pieces = 2;
    split_lengths(capacity, pieces, header_alone, lengths);

    // descriptors: one for an indirect chain, one per piece otherwise
    for (int i = 0; i < (indirect ? 1 : lengths.size()); i++) begin
        item.descs.push_back(q.free_desc.pop_front());
    end
    item.head = item.descs[0];
    slot = q.buf_base + longint'(item.head) * SLOT_BYTES;
    seg_flags = item.rx ? F_WRITE : 16'h0;

    // buffer pieces at 16-byte spaced offsets inside the head's slot
    offset = 0;
    foreach (lengths[i]) begin
        item.seg_addr.push_back(slot + offset);
        item.seg_len.push_back(lengths[i]);
        offset += (lengths[i] + 16 + 15) & ~15;
    end
    if (!item.rx) begin
        int taken;
        taken = 0;
        foreach (lengths[i]) begin
            host.write_bytes(item.seg_addr[i], payload[taken : taken + lengths[i] - 1]);
            taken += lengths[i];
        end
    end

    if (indirect) begin
        foreach (lengths[i])
            put_desc(table_bytes, item.seg_addr[i], lengths[i],
                     seg_flags | (i < lengths.size() - 1 ? F_NEXT : 16'h0), 16'(i + 1));
        host.write_bytes(slot + TABLE_OFFSET, table_bytes);
        table_bytes = {};
        put_desc(table_bytes, slot + TABLE_OFFSET, 16 * lengths.size(), F_INDIRECT, 16'd0);
        host.write_bytes(q.desc_addr + 16 * item.head, table_bytes);
    end else begin
        foreach (lengths[i]) begin
            table_bytes = {};
            put_desc(table_bytes, item.seg_addr[i], lengths[i],
                     seg_flags | (i < lengths.size() - 1 ? F_NEXT : 16'h0),
                     16'(i < lengths.size() - 1 ? item.descs[i + 1] : 0));
            host.write_bytes(q.desc_addr + 16 * item.descs[i], table_bytes);
        end
    end
endtask

// TX frame with its key in bytes 14 to 21
function automatic void make_frame(int port, longint key, int length, ref byte unsigned frame[$]);
    frame = {};
    for (int i = 0; i < 6; i++)
        frame.push_back(i == 5 ? 8'(port) : (i == 0 ? 8'h02 : 8'h00));
    for (int i = 0; i < 6; i++)
        frame.push_back(i == 0 ? 8'h02 : 8'(8'h10 + i));
    frame.push_back(8'h88);
    frame.push_back(8'hB5);
    for (int i = 0; i < 8; i++)
        frame.push_back(8'(key >> (8 * i)));
    while (frame.size() < length)
        frame.push_back(8'($urandom));
endfunction

function automatic longint frame_key(byte unsigned frame[$]);
    longint key;
    key = 0;
    if (frame.size() < 22)
        return -1;
    for (int i = 0; i < 8; i++)
        key |= longint'(frame[14 + i]) << (8 * i);
    return key;
endfunction

// post up to count chains, then publish avail idx and ring if asked
task automatic post_batch(vq_queue q, int count);
    vq_item batch[$];
    byte unsigned ring_bytes[$];
    bit [15:0] old_idx;
    bit [15:0] new_idx;
    bit [15:0] avail_event;

    for (int n = 0; n < count; n++) begin
        vq_item item;
        byte unsigned tx_bytes[$];
        int need;
        need = q.shapes_mixed ? 4 : 2;
        if (q.to_post == 0 || q.free_desc.size() < need)
            break;
        item = new();
        item.rx = q.lane[0];
        if (item.rx)
            build_chain(q, item, tx_bytes, RX_CAPACITY);
        else begin
            byte unsigned frame[$];
            longint key;
            key = (longint'(q.id) << 32) | q.tx_seq++;
            make_frame(q.lane / 2, key, urand_range(q.frame_min, q.frame_max), frame);
            tx_bytes = {};
            for (int i = 0; i < 12; i++)
                tx_bytes.push_back(8'h00);
            foreach (frame[i])
                tx_bytes.push_back(frame[i]);
            item.key = key;
            tx_expect[key] = frame;
            tx_post_time[key] = $realtime;
            build_chain(q, item, tx_bytes, tx_bytes.size());
        end
        batch.push_back(item);
        q.to_post--;
    end
    if (batch.size() == 0)
        return;

    // avail entries, then avail idx, each after the acknowledgements before it
    old_idx = q.avail_idx;
    foreach (batch[i]) begin
        int slot;
        slot = int'(16'(q.avail_idx + 16'(i))) % q.size;
        host.write16(avail_ring(q, slot), 16'(batch[i].head));
        q.posted.push_back(batch[i]);
    end
    new_idx = 16'(old_idx + 16'(batch.size()));
    q.avail_idx = new_idx;
    host.write16(q.avail_addr + 2, new_idx);

    host.read16(avail_event_addr(q), avail_event);
    if (notify_needed(new_idx, avail_event, old_idx)) begin
        reg_wr(R_TILE + 16'h080, q.id);
        q.doorbells++;
    end else
        q.doorbells_skipped++;
endtask

// check one used entry against the oldest posted chain
task automatic check_used(vq_queue q, bit [31:0] id, bit [31:0] len);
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
        tx_used[item.key] = 1;
        tx_used_time[item.key] = $realtime;
    end else if (len == 0) begin
        fail("ref", $sformatf("queue %0d: RX used entry for head %0d with length 0", q.id, id));
    end else begin
        byte unsigned data[$];
        byte unsigned piece[$];
        byte unsigned frame[$];
        longint key;
        int left;
        left = int'(len);
        if (q.fixed_layout)
            rx_written_bytes(q, item, int'(len), data);
        else foreach (item.seg_addr[i]) begin
            int take;
            take = left < item.seg_len[i] ? left : item.seg_len[i];
            if (take > 0) begin
                host.read_bytes(item.seg_addr[i], take, piece);
                foreach (piece[k])
                    data.push_back(piece[k]);
            end
            left -= take;
        end
        if (len > RX_CAPACITY || len < 12 + 60)
            fail("ref", $sformatf("queue %0d: RX used length %0d", q.id, len));
        else begin
            for (int i = 0; i < 10; i++)
                if (data[i] != 0)
                    fail("ref", $sformatf("queue %0d: RX header byte %0d is %02x", q.id, i, data[i]));
            if ({data[11], data[10]} != 16'd1)
                fail("ref", $sformatf("queue %0d: RX num_buffers %0d", q.id, {data[11], data[10]}));
            frame = data[12 : data.size() - 1];
            key = frame_key(frame);
            if (!rx_expect.exists(key))
                fail("ref", $sformatf("queue %0d: RX buffer holds no frame that was sent (key %h)", q.id, key));
            else if (rx_bad.exists(key))
                fail("ref", $sformatf("queue %0d: frame %h with a bad FCS was delivered", q.id, key));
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
    end
    if (q.fixed_layout)
        q.ready.push_back(item);
    else begin
        foreach (item.descs[i])
            q.free_desc.push_back(item.descs[i]);
        q.to_post += item.rx ? 1 : 0;
    end
    q.used_count++;
    used_total++;
    last_progress = $realtime;
endtask

// RX bytes of a used entry as the mover wrote them, and for a sample of
// entries the same bytes read back through the host port
task automatic rx_written_bytes(vq_queue q, vq_item item, int len, ref byte unsigned data[$]);
    int left;
    int missing;
    bit sample;
    byte unsigned piece[$];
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

    sample = urand_range(1, rx_sample) == 1;
    if (!sample)
        return;
    rx_readbacks++;
    left = len;
    foreach (item.seg_addr[i]) begin
        int take;
        int base;
        take = left < item.seg_len[i] ? left : item.seg_len[i];
        base = len - left;
        if (take > 0) begin
            host.read_bytes(item.seg_addr[i], take, piece);
            foreach (piece[k])
                if (piece[k] != data[base + k]) begin
                    fail("ref", $sformatf("queue %0d: RX head %0d byte %0d reads %02x through the host port, the mover wrote %02x",
                         q.id, item.head, base + k, piece[k], data[base + k]));
                    break;
                end
        end
        left -= take;
    end
endtask

// read the new used entries: used idx first, entries after it
task automatic reap(vq_queue q, output int reaped);
    bit [15:0] used_idx;
    reaped = 0;
    host.read16(q.used_addr + 2, used_idx);
    while (used_idx != q.used_seen) begin
        int count;
        count = int'(16'(used_idx - q.used_seen));
        if (count > q.posted.size()) begin
            fail("ref", $sformatf("queue %0d: used idx %0d runs %0d past the %0d posted chains",
                 q.id, used_idx, count, q.posted.size()));
            q.used_seen = used_idx;
            return;
        end
        for (int i = 0; i < count; i++) begin
            byte unsigned entry[$];
            int slot;
            slot = int'(16'(q.used_seen + 16'(i))) % q.size;
            host.read_bytes(q.used_addr + 4 + 8 * slot, 8, entry);
            check_used(q, {entry[3], entry[2], entry[1], entry[0]}, {entry[7], entry[6], entry[5], entry[4]});
        end
        if (16'(q.used_seen + 16'(count)) < q.used_seen)
            q.wraps++;
        q.used_seen = used_idx;
        reaped += count;

        // next interrupt after one to four more, then look again
        q.used_event = 16'(q.used_seen + 16'(urand_range(0, 3)));
        q.event_history.push_back(q.used_event);
        if (q.event_history.size() > 8)
            void'(q.event_history.pop_front());
        host.write16(used_event_addr(q), q.used_event);
        host.read16(q.used_addr + 2, used_idx);
    end
endtask

// service loop of one queue
task automatic service(vq_queue q);
    int reaped;
    q.running = 1;
    while (!q.stop) begin
        post_batch(q, urand_range(1, 8));
        reap(q, reaped);
        if (reaped == 0) begin
            int waited;
            waited = 0;
            while (!q.irq_flag && waited < 250 && !q.stop) begin
                @(posedge clk_core);
                waited++;
            end
            q.irq_flag = 0;
        end
    end
    q.running = 0;
endtask

// Line-rate driver. Chains are laid out once, and a repost rewrites only a
// TX frame's key. Host-port writes are posted and waited for as a group, so
// each step of the publishing order still starts after the acknowledgements
// of the step before.
task automatic lay_chain(vq_queue q, vq_item item, input byte unsigned payload[$], input int capacity,
                         ref mem_op ops[$]);
    int lengths[$];
    int pieces;
    bit indirect;
    bit header_alone;
    longint slot;
    int offset;
    byte unsigned table_bytes[$];
    bit [15:0] seg_flags;

    // 64-byte frames keep to two descriptors or one indirect table of two,
    // or to one descriptor with the header in the frame's buffer
    if (q.shapes_mixed) begin
        pieces = urand_range(2, 4);
        indirect = urand_range(0, 3) == 0;
        header_alone = urand_range(0, 4) != 0;
        if (!header_alone && pieces > 3)
            pieces = 3;
    end else if (single_desc) begin
        pieces = 1;
        indirect = 0;
        header_alone = 0;
    end else begin
        pieces = 2;
        indirect = urand_range(0, 3) == 0;
        header_alone = 1;
    end
    split_lengths(capacity, pieces, header_alone, lengths);

    for (int i = 0; i < (indirect ? 1 : lengths.size()); i++)
        item.descs.push_back(q.free_desc.pop_front());
    item.head = item.descs[0];
    slot = q.buf_base + longint'(item.head) * slot_bytes;
    seg_flags = item.rx ? F_WRITE : 16'h0;

    offset = 0;
    foreach (lengths[i]) begin
        item.seg_addr.push_back(slot + offset);
        item.seg_len.push_back(lengths[i]);
        offset += (lengths[i] + 16 + 15) & ~15;
    end
    if (!item.rx) begin
        int taken;
        taken = 0;
        foreach (lengths[i]) begin
            host.post_bytes(item.seg_addr[i], payload[taken : taken + lengths[i] - 1], ops);
            taken += lengths[i];
        end
    end

    if (indirect) begin
        foreach (lengths[i])
            put_desc(table_bytes, item.seg_addr[i], lengths[i],
                     seg_flags | (i < lengths.size() - 1 ? F_NEXT : 16'h0), 16'(i + 1));
        host.post_bytes(slot + table_offset, table_bytes, ops);
        table_bytes = {};
        put_desc(table_bytes, slot + table_offset, 16 * lengths.size(), F_INDIRECT, 16'd0);
        host.post_bytes(q.desc_addr + 16 * item.head, table_bytes, ops);
    end else begin
        foreach (lengths[i]) begin
            table_bytes = {};
            put_desc(table_bytes, item.seg_addr[i], lengths[i],
                     seg_flags | (i < lengths.size() - 1 ? F_NEXT : 16'h0),
                     16'(i < lengths.size() - 1 ? item.descs[i + 1] : 0));
            host.post_bytes(q.desc_addr + 16 * item.descs[i], table_bytes, ops);
        end
    end
endtask

// every descriptor of the queue goes into a chain, each TX chain with a frame
// of its own length
task automatic layout_queue(vq_queue q);
    mem_op ops[$];
    q.fixed_layout = 1;
    while (q.free_desc.size() >= (q.shapes_mixed ? 4 : 2)) begin
        vq_item item;
        byte unsigned bytes[$];
        item = new();
        item.rx = q.lane[0];
        if (item.rx)
            lay_chain(q, item, bytes, RX_CAPACITY, ops);
        else begin
            make_frame(q.lane / 2, 0, urand_range(q.frame_min, q.frame_max), item.frame);
            for (int i = 0; i < 12; i++)
                bytes.push_back(8'h00);
            foreach (item.frame[i])
                bytes.push_back(item.frame[i]);
            lay_chain(q, item, bytes, bytes.size(), ops);
        end
        q.ready.push_back(item);
    end
    host.wait_all(ops);
endtask

// bytes at an offset into a chain's buffers, split across its segments
task automatic post_buffer_bytes(vq_item item, int offset, byte unsigned data[$], ref mem_op ops[$]);
    int start;
    start = 0;
    foreach (item.seg_addr[i]) begin
        int seg_end;
        int low;
        int high;
        seg_end = start + item.seg_len[i];
        low = offset > start ? offset : start;
        high = offset + data.size() < seg_end ? offset + data.size() : seg_end;
        if (low < high)
            host.post_bytes(item.seg_addr[i] + (low - start), data[low - offset : high - offset - 1], ops);
        start = seg_end;
    end
endtask

// post every ready chain: keys, then avail entries, then avail idx
task automatic post_ready(vq_queue q);
    vq_item batch[$];
    mem_op ops[$];
    byte unsigned ring_bytes[$];
    bit [15:0] old_idx;
    bit [15:0] new_idx;
    bit [15:0] avail_event;
    int run_start;

    while (q.ready.size() > 0 && (q.lane[0] || q.to_post > 0)) begin
        vq_item item;
        item = q.ready.pop_front();
        if (!item.rx) begin
            longint key;
            byte unsigned frame[$];
            byte unsigned key_bytes[$];
            key = (longint'(q.id) << 32) | q.tx_seq++;
            frame = item.frame;
            for (int i = 0; i < 8; i++) begin
                frame[14 + i] = 8'(key >> (8 * i));
                key_bytes.push_back(frame[14 + i]);
            end
            item.key = key;
            tx_expect[key] = frame;
            tx_post_time[key] = $realtime;
            post_buffer_bytes(item, 12 + 14, key_bytes, ops);
            q.to_post--;
        end
        batch.push_back(item);
    end
    if (batch.size() == 0)
        return;
    host.wait_all(ops);

    // entries in one run, or two where the ring ends
    old_idx = q.avail_idx;
    run_start = int'(old_idx) % q.size;
    foreach (batch[i]) begin
        int slot;
        slot = int'(16'(old_idx + 16'(i))) % q.size;
        ring_bytes.push_back(8'(batch[i].head));
        ring_bytes.push_back(8'(batch[i].head >> 8));
        if (slot == q.size - 1 || i == batch.size() - 1) begin
            host.post_bytes(avail_ring(q, run_start), ring_bytes, ops);
            ring_bytes = {};
            run_start = 0;
        end
        q.posted.push_back(batch[i]);
    end
    host.wait_all(ops);

    new_idx = 16'(old_idx + 16'(batch.size()));
    if (new_idx < old_idx)
        q.avail_wraps++;
    q.avail_idx = new_idx;
    host.write16(q.avail_addr + 2, new_idx);

    host.read16(avail_event_addr(q), avail_event);
    if (notify_needed(new_idx, avail_event, old_idx)) begin
        reg_wr(R_TILE + 16'h080, q.id);
        q.doorbells++;
    end else
        q.doorbells_skipped++;
endtask

// used entries read as one block, or two where the ring ends
task automatic reap_block(vq_queue q, output int reaped);
    bit [15:0] used_idx;
    reaped = 0;
    host.read16(q.used_addr + 2, used_idx);
    while (used_idx != q.used_seen) begin
        int count;
        int first;
        byte unsigned entries[$];
        byte unsigned more[$];
        count = int'(16'(used_idx - q.used_seen));
        if (count > q.posted.size()) begin
            fail("ref", $sformatf("queue %0d: used idx %0d runs %0d past the %0d posted chains",
                 q.id, used_idx, count, q.posted.size()));
            q.used_seen = used_idx;
            return;
        end
        first = int'(q.used_seen) % q.size;
        if (first + count <= q.size)
            host.read_bytes(q.used_addr + 4 + 8 * first, 8 * count, entries);
        else begin
            host.read_bytes(q.used_addr + 4 + 8 * first, 8 * (q.size - first), entries);
            host.read_bytes(q.used_addr + 4, 8 * (first + count - q.size), more);
            foreach (more[k])
                entries.push_back(more[k]);
        end
        for (int i = 0; i < count; i++)
            check_used(q, {entries[8 * i + 3], entries[8 * i + 2], entries[8 * i + 1], entries[8 * i]},
                       {entries[8 * i + 7], entries[8 * i + 6], entries[8 * i + 5], entries[8 * i + 4]});
        if (16'(q.used_seen + 16'(count)) < q.used_seen)
            q.wraps++;
        q.used_seen = used_idx;
        reaped += count;

        q.used_event = 16'(q.used_seen + 16'(urand_range(0, q.event_ahead)));
        q.event_history.push_back(q.used_event);
        if (q.event_history.size() > 8)
            void'(q.event_history.pop_front());
        host.write16(used_event_addr(q), q.used_event);
        host.read16(q.used_addr + 2, used_idx);
    end
endtask

task automatic service_line_rate(vq_queue q);
    int reaped;
    q.running = 1;
    while (!q.stop) begin
        post_ready(q);
        reap_block(q, reaped);
        // wait for the interrupt that used_event asks for, or poll
        begin
            int waited;
            waited = 0;
            while (!q.irq_flag && waited < poll_cycles && !q.stop) begin
                @(posedge clk_core);
                waited++;
            end
            q.irq_flag = 0;
        end
    end
    q.running = 0;
endtask

// RX frames from a PHY, key {1, port, sequence}
task automatic send_rx(int port, int length, bit bad_fcs);
    eth_frame frame = new();
    longint key;
    key = (longint'(2'b10 | port) << 40) | rx_seq[port]++;
    make_frame(port, key, length, frame.data);
    frame.bad_fcs = bad_fcs;
    rx_expect[key] = frame.data;
    if (bad_fcs)
        rx_bad[key] = 1;
    if (port == 0)
        phy0.send_frame(frame);
    else
        phy1.send_frame(frame);
endtask

// TX frames seen on the wire
task automatic check_wire(int port, eth_frame frame);
    longint key;
    if (agent_mode) begin
        agent_check_wire(port, frame);
        return;
    end
    if (frame.bad_fcs) begin
        if (!in_loss_window(port, frame.t_end - 13us, frame.t_end))
            fail("ref", $sformatf("port %0d: bad TX frame outside a reset or link-loss window", port));
        return;
    end
    key = frame_key(frame.data);
    if (!tx_expect.exists(key)) begin
        fail("ref", $sformatf("port %0d: TX frame with key %h that was never posted", port, key));
        return;
    end
    if (tx_wire.exists(key))
        fail("ref", $sformatf("port %0d: TX frame %h sent twice", port, key));
    if (tx_expect[key] != frame.data)
        fail("ref", $sformatf("port %0d: TX frame %h differs from its buffers", port, key));
    if (queues[int'(key >> 32)].lane / 2 != port)
        fail("ref", $sformatf("TX frame %h left on port %0d", key, port));
    if (tx_wire_last.exists(int'(key >> 32)) && key <= tx_wire_last[int'(key >> 32)])
        fail("ref", $sformatf("port %0d: TX frame %h out of queue order", port, key));
    tx_wire_last[int'(key >> 32)] = key;
    tx_wire[key] = 1;
    tx_wire_time[port].push_back(frame.t_end);
    tx_wire_length[port].push_back(frame.data.size());
    last_progress = $realtime;
endtask

initial begin
    forever begin
        @(posedge clk_root);
        while (phy0.tx_received.size() > 0)
            check_wire(0, phy0.tx_received.pop_front());
        while (phy1.tx_received.size() > 0)
            check_wire(1, phy1.tx_received.pop_front());
    end
end

// end-of-run accounting
task automatic final_checks();
    int missing_rx, missing_tx, unsent_tx, lost_allowed, tx_dropped;
    foreach (phy0.rx_sent[i]) void'(check_rx_sent(0, phy0.rx_sent[i], lost_allowed, missing_rx));
    foreach (phy1.rx_sent[i]) void'(check_rx_sent(1, phy1.rx_sent[i], lost_allowed, missing_rx));

    // A TX frame may be dropped only while its port is down, so only a frame
    // whose time from post to used entry meets a loss window is excused.
    foreach (tx_expect[key]) begin
        int port;
        port = queues[int'(key >> 32)].lane / 2;
        if (tx_used.exists(key) && !tx_wire.exists(key)) begin
            if (!in_loss_window(port, tx_post_time[key], tx_used_time[key]))
                missing_tx++;
            else
                tx_dropped++;
        end
        if (tx_wire.exists(key) && !tx_used.exists(key))
            unsent_tx++;
    end
    if (missing_tx > 0)
        fail("ref", $sformatf("%0d TX frames completed but never seen on the wire", missing_tx));
    if (unsent_tx > 0)
        fail("ref", $sformatf("%0d TX frames seen on the wire without their used entry", unsent_tx));

    foreach (queues[id]) begin
        vq_queue q = queues[id];
        bit [15:0] used_idx;
        if (q.broken) begin
            host.read16(q.used_addr + 2, used_idx);
            if (used_idx != 0)
                fail("ref", $sformatf("queue %0d with a malformed chain has used idx %0d", id, used_idx));
            continue;
        end
        if (q.irq_expected.size() > 0)
            fail("ref", $sformatf("queue %0d: %0d interrupts required by the event-index rule never arrived",
                 id, q.irq_expected.size()));
        if (!q.lane[0] && q.posted.size() > 0)
            fail("ref", $sformatf("queue %0d: %0d TX chains never completed", id, q.posted.size()));
    end
    note("ref", $sformatf("TX frames completed but dropped in a reset or link-loss window: %0d", tx_dropped));
    note("ref", $sformatf("RX frames lost in a reset or link-loss window or a flushed port FIFO: %0d (%0d marked as in a FIFO at an RX reset)",
         lost_allowed, rx_flushed.size()));
endtask

// a whole RX frame not received is an error outside the loss windows
function automatic bit check_rx_sent(int port, eth_frame frame, ref int lost_allowed, ref int missing);
    longint key;
    key = frame_key(frame.data);
    if (frame.bad_fcs || rx_received.exists(key))
        return 1;
    if (rx_may_be_lost(port, frame)) begin
        lost_allowed++;
        return 1;
    end
    fail("ref", $sformatf("port %0d: RX frame %h sent whole but never delivered", port, key));
    return 0;
endfunction
