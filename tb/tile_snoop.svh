// tile memory port snoop: event-index decisions of the completion reorderers
//
// A used idx write by a reorderer opens a group (old, new) once it is
// acknowledged. The reorderer's following used_event read closes the oldest
// open group of that queue, and the rule decides whether an interrupt
// message must follow. Interrupt messages from the USB side are matched
// against these decisions, so a spurious or a missing one is an error.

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

function automatic void snoop_register(vq_queue q);
    used_idx_queue[q.used_addr + 2] = q.id;
    used_event_queue[used_event_addr(q)] = q.id;
    device_used[q.id] = 0;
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
        end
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
                    if (notify_needed(new_idx, event_idx, old_idx)) begin
                        q.irq_expected.push_back(new_idx);
                        irq_sent_total++;
                    end else begin
                        q.irq_suppressed++;
                        irq_suppressed_total++;
                    end
                end
            end
        end
    end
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
                rx_beat[p] = 0;
            end
        end
    end
end
