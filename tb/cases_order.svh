// publishing order: a post inside the avail_event window, and a stalled channel

// ---------------------------------------------------------------------------
// avail_event window

int      window_trials = 30;
int      window_hits_min = 5;
bit      window_write_seen;     // lane 0 avail_event write accepted by the emulator
bit      window_ack_seen;       // and acknowledged

always @(posedge clk_core) begin
    if (`TILE.mreq_valid && `TILE.mreq_ready && `TILE.mreq_write && `TILE.mreq_tag == 8'hC2) begin
        window_write_seen = 1;
        window_ack_seen = 0;
    end
    if (`TILE.mrsp_valid && `TILE.mrsp_ready && `TILE.mrsp_tag == 8'hC2 && `TILE.mrsp_ack)
        window_ack_seen = 1;
end

// One TX queue. Each time the slice finds the queue dry it writes
// avail_event, and the driver posts one chain as soon as that write is
// accepted, before it is visible. The driver's avail_event read then sees
// the old value and rings no doorbell, so only the slice's read of avail idx
// after the acknowledgement can take the chain. A chain left untaken stops
// progress, which the 100 us watchdog reports.
task automatic case_window();
    vq_queue q;
    int hits;
    int reaped;
    realtime t_start;

    void'($value$plusargs("window_trials=%d", window_trials));
    void'($value$plusargs("window_hits_min=%d", window_hits_min));

    // Tile writes become visible 10 cycles before their target time instead
    // of 160, so the avail_event write stays invisible for at least 0.8 us.
    c_wr(R_HME0 + 16'h01C, 32'd10);
    c_wr(R_HME1 + 16'h01C, 32'd10);
    q = new_queue(0, 0, 6, 64'h0040_0000);
    q.frame_min = frame_min;
    q.frame_max = frame_max;
    snoop_register(q);
    c_setup(q);
    case_list.push_back(q);
    case_t_traffic = $realtime;
    traffic_begin(case_list);

    fork
        begin
            window_write_seen = 0;
            for (int trial = 0; trial <= window_trials; trial++) begin
                int skipped;
                // the first chain rings, every later one is posted in the window
                if (trial > 0) begin
                    t_start = $realtime;
                    while (!window_write_seen && $realtime - t_start < 100us)
                        @(posedge clk_core);
                    if (!window_write_seen) begin
                        fail("tb", $sformatf("trial %0d: no avail_event write within 100 us", trial));
                        break;
                    end
                end
                window_write_seen = 0;
                skipped = q.doorbells_skipped;
                post_some(q, 1);
                if (trial > 0 && q.doorbells_skipped > skipped && !window_ack_seen)
                    hits++;
            end
        end
        while (q.used_count < window_trials + 1 && $realtime - last_progress < 100us) begin
            #2us;
            c_reap(q, reaped);
        end
    join
    note("tb", $sformatf("%0d of %0d posts made inside the avail_event window with no doorbell, %0d doorbells in all",
         hits, window_trials, q.doorbells));
    if (q.used_count != window_trials + 1)
        fail("tb", $sformatf("queue 0: %0d of %0d chains completed", q.used_count, window_trials + 1));
    if (hits < window_hits_min)
        fail("tb", $sformatf("only %0d posts inside the window, %0d wanted", hits, window_hits_min));
endtask

// ---------------------------------------------------------------------------
// one channel stalled

// When a reorderer issues a used idx write for an RX queue, no payload write
// of a mover into the buffers of the entries it publishes may still be open
// at the tile memory port: the mover hands a completion over only after its
// writes are acknowledged. The heads come from the reorderer's own writes
// of the used ring, and a head's buffers lie in its 4 KB slot.
bit            publish_check;
byte unsigned  ring_written [longint];
int            ring_beat [256];

function automatic bit payload_open(longint low, int len);
    for (int tag = 8'h40; tag < 8'h80; tag++)
        if (snoop_open[tag] && snoop_write[tag] && snoop_addr[tag] < low + len &&
            low < snoop_addr[tag] + snoop_len[tag])
            return 1;
    return 0;
endfunction

function automatic int ring_head(longint addr);
    int head;
    head = 0;
    for (int b = 0; b < 4; b++) begin
        if (!ring_written.exists(addr + b))
            return -1;
        head |= int'(ring_written[addr + b]) << (8 * b);
    end
    return head;
endfunction

always @(posedge clk_core)
    if (publish_check && `TILE.mreq_valid && `TILE.mreq_ready && `TILE.mreq_write &&
        (`TILE.mreq_tag >> 4) >= 8 && (`TILE.mreq_tag >> 4) < 12) begin
        int tag;
        longint addr;
        longint base;
        tag = int'(`TILE.mreq_tag);
        addr = longint'(`TILE.mreq_addr);
        base = (addr & ~longint'(15)) + 16 * ring_beat[tag];
        for (int b = 0; b < 16; b++)
            if (base + b >= addr && base + b < addr + `TILE.mreq_len)
                ring_written[base + b] = `TILE.mreq_data[8 * b +: 8];
        ring_beat[tag] = `TILE.mreq_last ? 0 : ring_beat[tag] + 1;

        if (used_idx_queue.exists(addr) && queues[used_idx_queue[addr]].lane[0]) begin
            vq_queue q;
            bit [15:0] new_idx;
            q = queues[used_idx_queue[addr]];
            new_idx = snoop_halfword(`TILE.mreq_data, addr);
            for (bit [15:0] i = device_used[q.id]; i != new_idx; i++) begin
                int head;
                head = ring_head(q.used_addr + 4 + 8 * (int'(i) % q.size));
                if (head < 0)
                    fail("tb", $sformatf("queue %0d: used idx %0d written before used entry %0d", q.id, new_idx, i));
                else if (payload_open(q.buf_base + longint'(head) * SLOT_BYTES, SLOT_BYTES))
                    fail("tb", $sformatf("queue %0d: used idx %0d written while a payload write to head %0d is open",
                         q.id, new_idx, head));
            end
        end
    end

int      stall_rounds = 40;
bit      stall_host [2];

// Nothing may pass the host-side port of a stalled channel. The channel's
// own acceptance is watched, so a stall that does not reach inside fails.
always @(posedge clk_core) begin
    if (stall_host[0] && dut.u_channel0.u_front.q_fire && dut.u_channel0.u_front.sel_host)
        fail("tb", "host request taken by channel 0 during its stall");
    if (stall_host[1] && dut.u_channel1.u_front.q_fire && dut.u_channel1.u_front.sel_host)
        fail("tb", "host request taken by channel 1 during its stall");
end

// The split in front of the channels passes host requests in order, so the
// host port of channel c stalls once its next request is for channel c.
task automatic stall_host_port(int channel);
    realtime t_start;
    t_start = $realtime;
    while ($realtime - t_start < 20us) begin
        @(posedge clk_core);
        if (dut.host_req_valid && (^dut.host_req_addr[25:8]) == channel)
            break;
    end
    #1ns;
    stall_host[channel] = 1;
    if (!$test$plusargs("stall_ready_only"))
        force dut.h_req_valid = 2'b00;
    force dut.h_req_ready = 2'b00;
    #2us;
    @(posedge clk_core);
    #1ns;
    release dut.h_req_valid;
    release dut.h_req_ready;
    stall_host[channel] = 0;
endtask

// 64-byte traffic on every lane with every RX buffer read back through the
// host port as soon as its used entry is seen, and the order of payload and
// used idx writes checked at the tile memory port. One channel at a time has its
// host port stalled for 2 us, or the tile's writes on it made visible 2 us
// late (BASE from 1 us to 3 us for 10 us), so a publishing step that did not
// wait for its acknowledgements would let the driver or the slice read a
// stale entry or payload.
task automatic case_stall();
    void'($value$plusargs("stall_rounds=%d", stall_rounds));

    // Tile writes become visible at most 10 cycles before their target
    // time, 1 to 4 us after issue, so visibility is jittered as well.
    c_wr(R_HME0 + 16'h01C, 32'd10);
    c_wr(R_HME1 + 16'h01C, 32'd10);
    capture_rx = 1;
    line_rate_queues(4'b1111, case_list);
    start_rx(2'b11);
    #50us;

    for (int round = 0; round < stall_rounds; round++) begin
        int channel;
        channel = (round / 2) % 2;
        if (round % 2 == 0)
            stall_host_port(channel);
        else begin
            c_wr(channel == 0 ? R_HME0 + 16'h010 : R_HME1 + 16'h010, 32'd150);
            #10us;
            c_wr(channel == 0 ? R_HME0 + 16'h010 : R_HME1 + 16'h010, 32'd50);
        end
        #5us;
    end
    note("tb", $sformatf("%0d host-port stalls and %0d tile-side delays of 2 us made",
         (stall_rounds + 1) / 2, stall_rounds / 2));
    note("ref", $sformatf("RX frames read back through the host port so far: %0d", rx_readbacks));
endtask
