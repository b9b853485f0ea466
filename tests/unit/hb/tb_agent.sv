// Reposting agent unit testbench: host memory with random latency and
// out-of-order returns, a doorbell slave, interrupt messages and a tile
// model that takes avail entries and returns used entries as the fetch
// slice and the reorderer do. agent_check judges every request.

`timescale 1ns / 1ps

module tb_agent;

    import tb_pkg::*;

    logic clk = 0;
    logic rst_n = 0;
    always #10ns clk = !clk;

    longint cycle;
    always @(posedge clk) cycle++;

    // DUT ports
    logic         win_req = 0, win_write = 0;
    logic [11:0]  win_addr = 0;
    logic [31:0]  win_wdata = 0;
    wire          win_ack, win_err;
    wire  [31:0]  win_rdata;
    wire          rb_req, rb_write;
    wire  [15:0]  rb_addr;
    wire  [31:0]  rb_wdata;
    logic         rb_ack = 0, rb_err = 0;
    wire          hreq_valid, hreq_write, hreq_last;
    logic         hreq_ready = 0;
    wire  [63:0]  hreq_addr;
    wire  [8:0]   hreq_len;
    wire  [7:0]   hreq_tag;
    wire  [127:0] hreq_data;
    logic         hrsp_valid = 0, hrsp_ack = 0, hrsp_err = 0, hrsp_last = 0;
    wire          hrsp_ready;
    logic [7:0]   hrsp_tag = 0;
    logic [127:0] hrsp_data = 0;
    logic         irq_valid = 0, irq_ready = 0;
    logic [9:0]   irq_queue = 0;

    hb_agent dut (
        .clk(clk), .rst_n(rst_n),
        .win_req(win_req), .win_write(win_write), .win_addr(win_addr), .win_wdata(win_wdata),
        .win_ack(win_ack), .win_rdata(win_rdata), .win_err(win_err),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_err(rb_err),
        .hreq_valid(hreq_valid), .hreq_ready(hreq_ready), .hreq_write(hreq_write), .hreq_addr(hreq_addr),
        .hreq_len(hreq_len), .hreq_tag(hreq_tag), .hreq_data(hreq_data), .hreq_last(hreq_last),
        .hrsp_valid(hrsp_valid), .hrsp_ready(hrsp_ready), .hrsp_tag(hrsp_tag), .hrsp_ack(hrsp_ack),
        .hrsp_err(hrsp_err), .hrsp_data(hrsp_data), .hrsp_last(hrsp_last),
        .irq_valid(irq_valid), .irq_ready(irq_ready), .irq_queue(irq_queue)
    );

    // The host round trip here reaches 240 cycles, and sixteen slots can
    // queue behind one another, so a slot may wait well beyond the
    // checker's default before its next request.
    agent_check #(.NAME("check"), .STALL_LIMIT(20000)) chk (
        .clk(clk), .rst_n(rst_n),
        .win_req(win_req), .win_write(win_write), .win_addr(win_addr), .win_wdata(win_wdata),
        .win_ack(win_ack), .win_rdata(win_rdata), .win_err(win_err),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_err(rb_err),
        .hreq_valid(hreq_valid), .hreq_ready(hreq_ready), .hreq_write(hreq_write), .hreq_addr(hreq_addr),
        .hreq_len(hreq_len), .hreq_tag(hreq_tag), .hreq_data(hreq_data), .hreq_last(hreq_last),
        .hrsp_valid(hrsp_valid), .hrsp_ready(hrsp_ready), .hrsp_tag(hrsp_tag), .hrsp_ack(hrsp_ack),
        .hrsp_err(hrsp_err), .hrsp_data(hrsp_data), .hrsp_last(hrsp_last),
        .irq_valid(irq_valid), .irq_ready(irq_ready), .irq_queue(irq_queue)
    );

    // register window master
    bit reg_lock;

    task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
        while (reg_lock)
            @(posedge clk);
        reg_lock = 1;
        // inputs change 1 ns after the edge, away from the DUT's sampling
        @(posedge clk);
        #1ns;
        win_req = 1;
        win_write = write;
        win_addr = addr;
        win_wdata = wdata;
        forever begin
            @(posedge clk);
            if (win_ack)
                break;
        end
        rdata = win_rdata;
        error = win_err;
        #1ns;
        win_req = 0;
        reg_lock = 0;
    endtask

    task automatic reg_wr(input bit [11:0] addr, input bit [31:0] data);
        bit [31:0] unused;
        bit error;
        reg_access(1, addr, data, unused, error);
        if (error)
            fail("tb", $sformatf("write of %h to %h completed with rb_err", data, addr));
    endtask

    task automatic reg_rd(input bit [11:0] addr, output bit [31:0] data);
        bit error;
        reg_access(0, addr, 0, data, error);
        if (error)
            fail("tb", $sformatf("read of %h completed with rb_err", addr));
    endtask

    task automatic expect_reg(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask = '1);
        bit [31:0] data;
        reg_rd(addr, data);
        if ((data & mask) != (value & mask))
            fail("tb", $sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
    endtask

    localparam bit [11:0] A_ID = 12'h000, A_CTRL = 12'h004, A_POLL = 12'h008, A_STATUS = 12'h00C,
                          A_ENABLE = 12'h010, A_SLOT_BUSY = 12'h014, A_REPOSTS = 12'h040,
                          A_HOST_READS = 12'h044, A_HOST_WRITES = 12'h048, A_DB_RUNG = 12'h04C,
                          A_DB_SKIPPED = 12'h050, A_IRQ_SEEN = 12'h054, A_POLLS = 12'h058, A_STALE = 12'h05C;

    function automatic bit [11:0] slot_reg(int s, int offset);
        return 12'(12'h100 + 32 * s + offset);
    endfunction

    // host memory
    byte unsigned mem [longint];

    function automatic bit [15:0] mem16(longint addr);
        return {mem.exists(addr + 1) ? mem[addr + 1] : 8'h00, mem.exists(addr) ? mem[addr] : 8'h00};
    endfunction

    function automatic void put16(longint addr, bit [15:0] value);
        mem[addr] = value[7:0];
        mem[addr + 1] = value[15:8];
    endfunction

    function automatic void put32(longint addr, bit [31:0] value);
        for (int i = 0; i < 4; i++)
            mem[addr + i] = value[8 * i +: 8];
    endfunction

    class mem_request;
        bit           write;
        longint       addr;
        int           len;
        bit [7:0]     tag;
        byte unsigned wdata[$];
        byte unsigned rdata[$];
        longint       t_access;
        longint       t_release;
        bit           accessed;
        bit           err;
        bit           held;
        int           step;
    endclass

    mem_request pending_ops[$];
    mem_request released[$];
    mem_request receiving;
    mem_request sending;
    int         send_beat;
    int         lat_min = 2;
    int         lat_max = 60;
    int         ready_percent = 75;
    int         err_step [16];        // inject hrsp_err on the slot's next request of this step
    int         hold_step [16];       // hold the response of the slot's next request of this step
    mem_request held_op [16];
    longint     mem_requests;

    // per-slot ring layout as the testbench set it, to name a request's step
    longint     slot_avail [16];
    longint     slot_used [16];
    int         slot_size [16];

    function automatic int step_of(mem_request op);
        int s;
        s = int'(op.tag[3:0]);
        if (op.tag[7:4] != 4'hC || slot_size[s] == 0)
            return 0;
        if (!op.write && op.addr == slot_used[s] + 2)
            return 1;
        if (!op.write && op.addr == slot_used[s] + 4 + 8 * slot_size[s])
            return 5;
        if (!op.write && op.addr >= slot_used[s] + 4)
            return 2;
        if (op.write && op.addr == slot_avail[s] + 2)
            return 4;
        if (op.write && op.addr == slot_avail[s] + 4 + 2 * slot_size[s])
            return 6;
        if (op.write)
            return 3;
        return 0;
    endfunction

    function automatic void schedule(mem_request op);
        int s;
        int latency;
        s = int'(op.tag[3:0]);
        op.step = step_of(op);
        latency = urand_range(lat_min, lat_max);
        // one request in eight takes up to four times as long
        if (urand_range(0, 7) == 0)
            latency = urand_range(lat_max, 4 * lat_max);
        op.t_release = cycle + latency;
        op.t_access = cycle + urand_range(0, latency);
        if (op.step != 0 && err_step[s] == op.step) begin
            op.err = 1;
            op.accessed = 1;
            err_step[s] = 0;
        end
        if (op.step != 0 && hold_step[s] == op.step) begin
            op.held = 1;
            held_op[s] = op;
            hold_step[s] = 0;
        end
        pending_ops.push_back(op);
        mem_requests++;
    endfunction

    function automatic int beats_of(mem_request op);
        return op.write || op.err ? 1 : (int'(op.addr & 15) + op.len + 15) / 16;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_ops = {};
            released = {};
            receiving = null;
            sending = null;
            hreq_ready <= 0;
            hrsp_valid <= 0;
            for (int s = 0; s < 16; s++)
                held_op[s] = null;
        end else begin
            // requests
            if (hreq_valid && hreq_ready) begin
                mem_request op;
                if (receiving == null) begin
                    op = new();
                    op.write = hreq_write;
                    op.addr = longint'(hreq_addr);
                    op.len = int'(hreq_len);
                    op.tag = hreq_tag;
                    receiving = op;
                end
                op = receiving;
                if (op.write) begin
                    longint base;
                    base = (op.addr & ~longint'(15)) + 16 * ((op.wdata.size() + int'(op.addr & 15) + 15) / 16);
                    if (op.wdata.size() == 0)
                        base = op.addr & ~longint'(15);
                    for (int i = 0; i < 16; i++)
                        if (base + i >= op.addr && base + i < op.addr + op.len)
                            op.wdata.push_back(hreq_data[8 * i +: 8]);
                end
                if (hreq_last) begin
                    schedule(op);
                    receiving = null;
                end
            end
            hreq_ready <= urand_range(1, 100) <= ready_percent;

            // accesses at a random time before the release
            for (int i = 0; i < pending_ops.size(); i++) begin
                mem_request op;
                op = pending_ops[i];
                if (!op.accessed && cycle >= op.t_access) begin
                    op.accessed = 1;
                    if (op.write)
                        foreach (op.wdata[k])
                            mem[op.addr + k] = op.wdata[k];
                    else
                        for (int k = 0; k < op.len; k++)
                            op.rdata.push_back(mem.exists(op.addr + k) ? mem[op.addr + k] : 8'h00);
                end
            end
            for (int i = 0; i < pending_ops.size(); i++)
                if (pending_ops[i].accessed && !pending_ops[i].held && cycle >= pending_ops[i].t_release) begin
                    released.push_back(pending_ops[i]);
                    pending_ops.delete(i);
                    i--;
                end

            // response beats, each response whole
            if (hrsp_valid && hrsp_ready) begin
                send_beat++;
                if (send_beat == beats_of(sending))
                    sending = null;
            end
            if (sending == null && released.size() > 0) begin
                sending = released.pop_front();
                send_beat = 0;
            end
            if (sending != null) begin
                bit [127:0] data;
                longint base;
                byte unsigned bytes[$];
                longint start;
                int len;
                data = {$urandom, $urandom, $urandom, $urandom};
                base = (sending.addr & ~longint'(15)) + 16 * send_beat;
                bytes = sending.rdata;
                start = sending.addr;
                len = sending.len;
                if (!sending.write && !sending.err)
                    for (int i = 0; i < 16; i++) begin
                        int offset;
                        offset = int'(base + i - start);
                        if (offset >= 0 && offset < len)
                            data[8 * i +: 8] = bytes[offset];
                    end
                hrsp_valid <= 1;
                hrsp_tag <= sending.tag;
                hrsp_ack <= sending.write;
                hrsp_err <= sending.err;
                hrsp_data <= data;
                hrsp_last <= send_beat == beats_of(sending) - 1;
            end else begin
                hrsp_valid <= 0;
                hrsp_last <= 0;
            end
        end
    end

    function automatic void release_held(int s);
        if (held_op[s] != null) begin
            held_op[s].held = 0;
            held_op[s] = null;
        end
    endfunction

    function automatic void inject_stale(bit [7:0] tag);
        mem_request op = new();
        op.write = 1;
        op.tag = tag;
        op.accessed = 1;
        op.t_release = cycle;
        released.push_back(op);
    endfunction

    // tile model: one per queue
    class tile_queue;
        int           queue;
        int           size;
        longint       avail;
        longint       used;
        bit [15:0]    last_avail;
        bit [15:0]    used_idx;
        int           expect_heads[$];   // avail order the agent must publish
        int           held[$];
        longint       due[$];
        int           buffers;
        bit           doorbell;
        bit           polling;           // fetch on a timer, random avail_event
        bit           frozen;            // complete nothing
        int           done_min = 20;
        int           done_max = 400;
        int           group_max = 8;
        longint       completed;
        longint       fetches;
        longint       irq_sent;
        longint       irq_held;
    endclass

    tile_queue tiles [int];
    bit        tile_stop;

    bit [9:0]  irq_fifo[$];
    longint    irq_total;

    function automatic bit notify_needed(bit [15:0] new_idx, bit [15:0] event_idx, bit [15:0] old_idx);
        return 16'(new_idx - event_idx - 16'd1) < 16'(new_idx - old_idx);
    endfunction

    task automatic tile_fetch(tile_queue t);
        forever begin
            int waited;
            waited = 0;
            while (!t.doorbell && !(t.polling && waited >= 150) && !tile_stop) begin
                @(posedge clk);
                waited++;
            end
            if (tile_stop)
                return;
            t.doorbell = 0;
            t.fetches++;
            repeat (urand_range(5, 60)) @(posedge clk);
            forever begin
                bit [15:0] avail_idx;
                avail_idx = mem16(t.avail + 2);
                if (16'(avail_idx - t.last_avail) > t.size - t.held.size())
                    fail("tile", $sformatf("queue %0d: avail idx %0d with %0d taken and %0d buffers held of %0d",
                         t.queue, avail_idx, t.last_avail, t.held.size(), t.size));
                while (t.last_avail != avail_idx) begin
                    int head;
                    int want;
                    head = int'(mem16(t.avail + 4 + 2 * (int'(t.last_avail) % t.size)));
                    want = t.expect_heads.size() > 0 ? t.expect_heads.pop_front() : -1;
                    if (head != want)
                        fail("tile", $sformatf("queue %0d: avail entry %0d holds head %0d, expected %0d",
                             t.queue, t.last_avail, head, want));
                    foreach (t.held[i])
                        if (t.held[i] == head)
                            fail("tile", $sformatf("queue %0d: head %0d posted while the tile holds it", t.queue, head));
                    t.held.push_back(head);
                    t.due.push_back(cycle + urand_range(t.done_min, t.done_max));
                    t.last_avail++;
                end
                if (t.polling) begin
                    // any avail_event, so that both doorbell decisions and the index wrap are exercised
                    put16(t.used + 4 + 8 * t.size, 16'(t.last_avail + 16'(urand_range(-90, 90))));
                    break;
                end
                put16(t.used + 4 + 8 * t.size, t.last_avail);
                repeat (urand_range(2, 40)) @(posedge clk);
                if (mem16(t.avail + 2) == t.last_avail)
                    break;
            end
        end
    endtask

    task automatic tile_complete(tile_queue t);
        forever begin
            int k;
            int limit;
            bit [15:0] old_idx;
            bit [15:0] event_idx;
            @(posedge clk);
            if (tile_stop)
                return;
            if (t.frozen || t.held.size() == 0 || t.due[0] > cycle)
                continue;
            limit = urand_range(1, t.group_max);
            k = 0;
            old_idx = t.used_idx;
            while (k < limit && t.held.size() > 0 && t.due[0] <= cycle) begin
                int head;
                longint entry;
                head = t.held.pop_front();
                void'(t.due.pop_front());
                entry = t.used + 4 + 8 * (int'(t.used_idx) % t.size);
                // id bits 31:16 and len are not the agent's to use
                put32(entry, {16'($urandom), 16'(head)});
                put32(entry + 4, $urandom);
                t.used_idx++;
                t.expect_heads.push_back(head);
                t.completed++;
                k++;
            end
            repeat (urand_range(0, 3)) @(posedge clk);
            put16(t.used + 2, t.used_idx);
            repeat (urand_range(1, 30)) @(posedge clk);
            event_idx = mem16(t.avail + 4 + 2 * t.size);
            if (notify_needed(t.used_idx, event_idx, old_idx)) begin
                irq_fifo.push_back(10'(t.queue));
                t.irq_sent++;
            end else
                t.irq_held++;
        end
    endtask

    // interrupt messages, taken by a bridge model with random ready
    always @(posedge clk) begin
        if (!rst_n) begin
            irq_valid <= 0;
            irq_ready <= 0;
        end else begin
            bit busy;
            busy = irq_valid && !irq_ready;
            if (!busy) begin
                if (irq_fifo.size() > 0) begin
                    irq_valid <= 1;
                    irq_queue <= irq_fifo.pop_front();
                    irq_total++;
                end else
                    irq_valid <= 0;
            end
            irq_ready <= urand_range(0, 9) < 6;
        end
    end

    // doorbell slave: random acknowledge latency, rb_err on request
    int     rb_latency = 6;
    bit     rb_hold;
    bit     rb_err_next;
    bit     rb_in_access;
    int     rb_wait;
    longint doorbells_taken;

    always @(posedge clk) begin
        rb_ack <= 0;
        rb_err <= 0;
        if (!rst_n)
            rb_in_access = 0;
        else if (rb_ack)
            rb_in_access = 0;
        else if (rb_req) begin
            if (!rb_in_access) begin
                rb_in_access = 1;
                rb_wait = urand_range(0, rb_latency);
            end
            if (rb_hold)
                ;
            else if (rb_wait == 0) begin
                rb_ack <= 1;
                rb_err <= rb_err_next;
                if (!rb_err_next && rb_write && rb_addr == 16'h0080 && tiles.exists(int'(rb_wdata[9:0]))) begin
                    tiles[int'(rb_wdata[9:0])].doorbell = 1;
                    doorbells_taken++;
                end
                rb_err_next = 0;
            end else
                rb_wait--;
        end
    end

    // queue and slot set-up
    longint next_base = 64'h0010_0000;

    task automatic setup_slot(int s, int queue, int size_log2, int buffers, bit [15:0] start_idx,
                              output tile_queue t);
        int size;
        int heads[$];
        size = 1 << size_log2;
        t = new();
        t.queue = queue;
        t.size = size;
        t.buffers = buffers;
        // ring offsets inside their 256-byte blocks vary from slot to slot
        t.avail = next_base + 2 * urand_range(0, 127);
        t.used = (t.avail + 6 + 2 * size + 255) & ~longint'(255);
        t.used += 4 * urand_range(0, 63);
        next_base = (t.used + 8 * size + 6 + 4095) & ~longint'(4095);
        t.last_avail = start_idx;
        t.used_idx = start_idx;

        // distinct heads below the size, posted in a random order
        for (int i = 0; i < size; i++)
            heads.push_back(i);
        heads.shuffle();
        for (int i = 0; i < buffers; i++) begin
            put16(t.avail + 4 + 2 * (int'(16'(start_idx + 16'(i))) % size), 16'(heads[i]));
            t.expect_heads.push_back(heads[i]);
        end
        put16(t.avail + 2, 16'(start_idx + 16'(buffers)));
        put16(t.used + 2, start_idx);
        put16(t.used + 4 + 8 * size, start_idx);
        put16(t.avail + 4 + 2 * size, start_idx);
        tiles[queue] = t;
        slot_avail[s] = t.avail;
        slot_used[s] = t.used;
        slot_size[s] = size;

        reg_wr(slot_reg(s, 0), {12'd0, 4'(size_log2), 6'd0, 10'(queue)});
        reg_wr(slot_reg(s, 4), 32'(t.avail));
        reg_wr(slot_reg(s, 8), 32'(t.avail >> 32));
        reg_wr(slot_reg(s, 12), 32'(t.used));
        reg_wr(slot_reg(s, 16), 32'(t.used >> 32));
        reg_wr(slot_reg(s, 20), 16'(start_idx + 16'(buffers)));
        reg_wr(slot_reg(s, 24), start_idx);
    endtask

    task automatic start_tiles();
        tile_stop = 0;
        foreach (tiles[q]) begin
            automatic tile_queue t = tiles[q];
            fork
                tile_fetch(t);
                tile_complete(t);
            join_none
        end
    endtask

    task automatic stop_tiles();
        tile_stop = 1;
        repeat (80) @(posedge clk);
        tiles.delete();
    endtask

    // wait until the tile holds every buffer, then until the agent is quiet,
    // with the poll timer off so that no pass starts
    bit [2:0] ctrl_now;

    task automatic settle(string where, int limit_cycles = 200000);
        int waited;
        int quiet_for;
        bit all_held;
        foreach (tiles[q])
            tiles[q].frozen = 1;
        waited = 0;
        all_held = 0;
        while (waited < limit_cycles && !all_held) begin
            @(posedge clk);
            waited++;
            all_held = irq_fifo.size() == 0 && !irq_valid;
            foreach (tiles[q])
                if (tiles[q].held.size() != tiles[q].buffers)
                    all_held = 0;
        end
        if (ctrl_now[2])
            reg_wr(A_CTRL, {29'd0, ctrl_now & 3'b011});
        quiet_for = 0;
        while (waited < limit_cycles && quiet_for < 400) begin
            @(posedge clk);
            waited++;
            quiet_for = chk.quiet() ? quiet_for + 1 : 0;
        end
        if (!all_held || quiet_for < 400) begin
            foreach (tiles[q])
                note("tb", $sformatf("queue %0d: %0d of %0d buffers held, used idx %0d, last avail %0d",
                     q, tiles[q].held.size(), tiles[q].buffers, tiles[q].used_idx, tiles[q].last_avail));
            fail("tb", $sformatf("%s: the tile does not hold every buffer or the agent is not quiet after %0d cycles",
                 where, limit_cycles));
        end
        chk.check_settled(where);
        if (ctrl_now[2])
            reg_wr(A_CTRL, {29'd0, ctrl_now});
    endtask

    task automatic thaw();
        foreach (tiles[q])
            tiles[q].frozen = 0;
    endtask

    task automatic read_counters(output bit [31:0] values [8]);
        for (int i = 0; i < 8; i++)
            reg_rd(12'(A_REPOSTS + 4 * i), values[i]);
    endtask

    function automatic longint tiles_completed();
        longint n;
        n = 0;
        foreach (tiles[q])
            n += tiles[q].completed;
        return n;
    endfunction

    // register map, reset values, masks and errors
    task automatic test_registers();
        bit [31:0] data;
        bit error;
        bit [11:0] unlisted [] = '{12'h018, 12'h01C, 12'h03C, 12'h060, 12'h0FC, 12'h300, 12'h7FC, 12'hFFC};

        expect_reg(A_ID, 32'h4147_0110);
        expect_reg(A_CTRL, 0);
        expect_reg(A_POLL, 32'h0000_0FFF);
        expect_reg(A_STATUS, 0);
        expect_reg(A_ENABLE, 0);
        expect_reg(A_SLOT_BUSY, 0);
        for (int i = 0; i < 8; i++)
            expect_reg(12'(A_REPOSTS + 4 * i), 0);
        for (int s = 0; s < 16; s++)
            for (int r = 0; r < 8; r++)
                expect_reg(slot_reg(s, 4 * r), 0);

        // bits not listed read as zero
        reg_wr(A_POLL, 32'hFFFF_FFFF);
        expect_reg(A_POLL, 32'h00FF_FFFF);
        reg_wr(A_POLL, 32'h0000_0FFF);
        reg_wr(A_ENABLE, 32'hFFFF_FFFF);
        expect_reg(A_ENABLE, 32'h0000_FFFF);
        reg_wr(A_ENABLE, 0);
        reg_wr(A_CTRL, 32'hFFFF_FFF8);
        expect_reg(A_CTRL, 0);
        for (int r = 0; r < 7; r++)
            reg_wr(slot_reg(9, 4 * r), 32'hFFFF_FFFF);
        expect_reg(slot_reg(9, 0), 32'h000F_03FF);
        expect_reg(slot_reg(9, 4), 32'hFFFF_FFFE);
        expect_reg(slot_reg(9, 8), 32'h0000_FFFF);
        expect_reg(slot_reg(9, 12), 32'hFFFF_FFFC);
        expect_reg(slot_reg(9, 16), 32'h0000_FFFF);
        expect_reg(slot_reg(9, 20), 32'h0000_FFFF);
        expect_reg(slot_reg(9, 24), 32'h0000_FFFF);
        for (int r = 0; r < 7; r++)
            reg_wr(slot_reg(9, 4 * r), 0);

        // read-only registers ignore writes without rb_err
        reg_wr(A_ID, 32'h1234_5678);
        reg_wr(A_SLOT_BUSY, 32'hFFFF);
        reg_wr(A_REPOSTS, 32'h55);
        reg_wr(A_STALE, 32'h55);
        reg_wr(slot_reg(4, 28), 32'hFFFF_FFFF);
        expect_reg(A_ID, 32'h4147_0110);
        expect_reg(A_REPOSTS, 0);
        expect_reg(A_STALE, 0);
        expect_reg(slot_reg(4, 28), 0);

        // unlisted offsets complete with rb_err and read zero
        foreach (unlisted[i]) begin
            reg_access(0, unlisted[i], 0, data, error);
            if (!error || data != 0)
                fail("tb", $sformatf("read of unlisted offset %h: rb_err %0d data %h", unlisted[i], error, data));
            reg_access(1, unlisted[i], 32'hFFFF_FFFF, data, error);
            if (!error)
                fail("tb", $sformatf("write to unlisted offset %h without rb_err", unlisted[i]));
        end
        note("tb", "registers: reset values, masks, read-only and unlisted offsets done");
    endtask

    // the example of the specification, request by request
    task automatic test_example();
        tile_queue t;
        string want [$] = '{"R 20002 2", "R 207d4 28", "W 101f8 8", "R 207f4 12", "W 10200 4",
                            "R 20004 108", "W 10004 28", "W 10002 2", "R 20804 2", "W 10204 2", "R 20002 2"};
        int heads [$];
        t = new();
        t.queue = 5;
        t.size = 256;
        t.avail = 64'h10000;
        t.used = 64'h20000;
        t.buffers = 20;
        t.last_avail = 506;
        t.used_idx = 270;
        t.frozen = 1;

        // distinct heads, since a head returns only once while it is out
        for (int i = 0; i < 256; i++)
            heads.push_back(i);
        heads.shuffle();
        heads = heads[0:19];
        for (int i = 0; i < 20; i++) begin
            put32(t.used + 4 + 8 * ((250 + i) % 256), {16'hBEEF, 16'(heads[i])});
            put32(t.used + 8 + 8 * ((250 + i) % 256), 32'd64);
            t.expect_heads.push_back(heads[i]);
        end
        put16(t.used + 2, 270);
        put16(t.avail + 2, 506);
        put16(t.used + 4 + 8 * 256, 506);
        tiles[5] = t;
        slot_avail[0] = t.avail;
        slot_used[0] = t.used;
        slot_size[0] = 256;
        reg_wr(slot_reg(0, 0), {12'd0, 4'd8, 6'd0, 10'd5});
        reg_wr(slot_reg(0, 4), 32'h10000);
        reg_wr(slot_reg(0, 8), 0);
        reg_wr(slot_reg(0, 12), 32'h20000);
        reg_wr(slot_reg(0, 16), 0);
        reg_wr(slot_reg(0, 20), 506);
        reg_wr(slot_reg(0, 24), 250);
        chk.log_requests[0] = {};
        chk.log_on = 1;
        start_tiles();
        reg_wr(A_ENABLE, 32'h1);
        reg_wr(A_CTRL, 32'h1);
        repeat (3000) @(posedge clk);
        chk.log_on = 0;
        begin
            bit same;
            same = chk.log_requests[0].size() == want.size();
            foreach (want[i])
                if (i < chk.log_requests[0].size() && chk.log_requests[0][i] != want[i])
                    same = 0;
            if (!same) begin
                fail("tb", "the example's requests differ from the specification");
                foreach (chk.log_requests[0][i])
                    note("tb", $sformatf("request %0d: %s", i, chk.log_requests[0][i]));
            end
        end
        foreach (heads[i])
            if (mem16(t.avail + 4 + 2 * ((506 + i) % 256)) != heads[i])
                fail("tb", $sformatf("example: avail entry %0d holds %0d, expected %0d", 506 + i,
                     mem16(t.avail + 4 + 2 * ((506 + i) % 256)), heads[i]));
        expect_reg(slot_reg(0, 20), 526);
        expect_reg(slot_reg(0, 24), 270);
        expect_reg(A_REPOSTS, 20);
        if (mem16(t.avail + 4 + 2 * 256) != 270)
            fail("tb", "example: used_event is not 270");
        reg_wr(A_CTRL, 0);
        reg_wr(A_ENABLE, 0);
        repeat (200) @(posedge clk);
        chk.check_settled("example");
        stop_tiles();
        note("tb", "example of the specification: requests as listed");
    endtask

    // interrupt messages for other queues, and register reads under load
    bit noise_stop;

    task automatic traffic_noise(int slots);
        bit [31:0] value;
        while (!noise_stop) begin
            repeat (urand_range(100, 900)) @(posedge clk);
            if (noise_stop)
                break;
            if (urand_range(0, 1) == 0)
                irq_fifo.push_back(10'(urand_range(0, 1023)));
            case (urand_range(0, 3))
                0: reg_rd(12'(A_REPOSTS + 4 * urand_range(0, 7)), value);
                1: reg_rd(A_STATUS, value);
                2: reg_rd(slot_reg(urand_range(0, slots - 1), 4 * urand_range(0, 7)), value);
                default: reg_rd(A_SLOT_BUSY, value);
            endcase
        end
    endtask

    // many slots under traffic; returns after each queue completed at least
    // min_done entries
    task automatic run_traffic(string what, int slots, bit [2:0] ctrl, bit polling_tile, int min_done,
                               bit near_wrap, int limit_cycles = 2000000);
        tile_queue t;
        int log2s [] = '{0, 1, 2, 4, 5, 6, 8, 10, 15, 3, 7, 9, 5, 6, 2, 8};
        bit [31:0] count_before [8];
        bit [31:0] count_after [8];
        int waited;
        bit done;

        for (int s = 0; s < slots; s++) begin
            int size_log2;
            int buffers;
            bit [15:0] start_idx;
            size_log2 = log2s[s];
            buffers = size_log2 == 15 ? 300 : urand_range((1 << size_log2) / 2 + 1, 1 << size_log2);
            start_idx = near_wrap ? 16'(65536 - urand_range(1, 3 * buffers)) : 16'($urandom);
            setup_slot(s, 100 + 37 * s, size_log2, buffers, start_idx, t);
            t.polling = polling_tile;
            if (size_log2 >= 8) begin
                // bursts of completions, so that a pass finds more than 64 entries
                t.group_max = 100;
                t.done_min = 200;
                t.done_max = 900;
            end
        end
        read_counters(count_before);
        start_tiles();
        reg_wr(A_ENABLE, 32'((1 << slots) - 1));
        ctrl_now = ctrl;
        reg_wr(A_CTRL, {29'd0, ctrl});

        fork
            traffic_noise(slots);
        join_none
        waited = 0;
        done = 0;
        while (!done && waited < limit_cycles) begin
            repeat (1000) @(posedge clk);
            waited += 1000;
            done = 1;
            foreach (tiles[q])
                if (tiles[q].completed < min_done)
                    done = 0;
        end
        if (!done) begin
            foreach (tiles[q])
                note("tb", $sformatf("queue %0d: %0d completed", q, tiles[q].completed));
            fail("tb", $sformatf("%s: a queue completed fewer than %0d entries in %0d cycles", what, min_done, limit_cycles));
        end
        noise_stop = 1;
        settle(what);
        noise_stop = 0;
        read_counters(count_after);
        if (count_after[0] - count_before[0] != tiles_completed())
            fail("tb", $sformatf("%s: REPOSTS grew by %0d, the tile completed %0d", what, count_after[0] - count_before[0],
                 tiles_completed()));
        foreach (tiles[q])
            for (int s = 0; s < slots; s++)
                if (100 + 37 * s == q) begin
                    expect_reg(slot_reg(s, 24), tiles[q].used_idx);
                    expect_reg(slot_reg(s, 20), tiles[q].last_avail);
                end
        note("tb", $sformatf("%s: %0d entries reposted, %0d doorbells rung, %0d skipped, %0d interrupts seen, %0d polls, %0d host reads, %0d host writes",
             what, count_after[0] - count_before[0], count_after[3] - count_before[3], count_after[4] - count_before[4], count_after[5] - count_before[5],
             count_after[6] - count_before[6], count_after[1] - count_before[1], count_after[2] - count_before[2]));
        ctrl_now = 0;
        reg_wr(A_CTRL, 0);
        reg_wr(A_ENABLE, 0);
        repeat (100) @(posedge clk);
        chk.check_settled(what);
        stop_tiles();
    endtask

    // stop and start at every step, with the response held
    task automatic test_stop();
        tile_queue t;
        bit [31:0] value;
        for (int s = 0; s < 4; s++) begin
            setup_slot(s, 200 + s, 4 + s, 12 + 4 * s, 16'(65536 - 40 * s - 7), t);
            t.group_max = 4;
        end
        start_tiles();
        reg_wr(A_ENABLE, 32'hF);
        reg_wr(A_CTRL, 32'h3);
        for (int k = 1; k <= 6; k++) begin
            int s;
            int waited;
            bit [31:0] queue_before;
            s = k % 4;
            hold_step[s] = k;
            waited = 0;
            while (held_op[s] == null && waited < 200000) begin
                @(posedge clk);
                waited++;
            end
            if (held_op[s] == null) begin
                fail("tb", $sformatf("stop test: slot %0d never issued step %0d", s, k));
                hold_step[s] = 0;
                continue;
            end
            repeat (20) @(posedge clk);
            expect_reg(slot_reg(s, 28), {20'd0, 1'b0, 1'b1, 6'd0, 1'b0, 3'(k)}, 32'h0000_0407);
            // disabling (or stopping the agent) with the response held
            if (k == 3) begin
                reg_wr(A_CTRL, 32'h2);
            end else
                reg_wr(A_ENABLE, 32'hF & ~(32'h1 << s));
            expect_reg(A_SLOT_BUSY, 32'h1 << s, 32'h1 << s);
            expect_reg(A_STATUS, 32'h1, 32'h1);
            reg_rd(slot_reg(s, 0), queue_before);
            reg_wr(slot_reg(s, 0), 32'h3FF);
            reg_wr(slot_reg(s, 20), 32'h1234);
            expect_reg(slot_reg(s, 0), queue_before);
            repeat (300) @(posedge clk);
            release_held(s);
            waited = 0;
            do begin
                reg_rd(A_SLOT_BUSY, value);
                waited++;
            end while (value[s] && waited < 1000);
            if (value[s])
                fail("tb", $sformatf("stop test: SLOT_BUSY of slot %0d stays set after its response", s));
            repeat (200) @(posedge clk);
            if (k == 3)
                reg_wr(A_CTRL, 32'h3);
            else
                reg_wr(A_ENABLE, 32'hF);
            repeat (urand_range(500, 3000)) @(posedge clk);
        end
        note("tb", "stop and start with a response held in every step done");

        // a start doorbell that waits for the master shows step 7 and the start bit
        reg_wr(A_ENABLE, 32'h3);
        repeat (8000) @(posedge clk);
        rb_hold = 1;
        reg_wr(A_ENABLE, 32'hB);
        repeat (30) @(posedge clk);
        reg_wr(A_ENABLE, 32'hF);
        repeat (30) @(posedge clk);
        if (!rb_req)
            fail("tb", "start doorbell test: the master is not busy");
        expect_reg(slot_reg(2, 28), {20'd0, 1'b0, 1'b0, 1'b1, 6'd0, 3'd7}, 32'h0000_0207);
        expect_reg(A_STATUS, 32'h1, 32'h1);
        rb_hold = 0;
        settle("stop test");
        reg_wr(A_CTRL, 0);
        reg_wr(A_ENABLE, 0);
        repeat (100) @(posedge clk);
        stop_tiles();
    endtask

    // error kinds 1 to 3, the clear while busy, and the restart
    task automatic wait_error(int kind, int s, int at_step);
        bit [31:0] value;
        int waited;
        waited = 0;
        do begin
            reg_rd(A_STATUS, value);
            waited++;
        end while (!value[1] && waited < 20000);
        if (value[1] != 1 || value[5:4] != 2'(kind) || value[19:16] != 4'(s) || value[10:8] != 3'(at_step))
            fail("tb", $sformatf("STATUS %h, expected error kind %0d slot %0d step %0d", value, kind, s, at_step));
    endtask

    task automatic clear_error();
        bit [31:0] value;
        int waited;
        waited = 0;
        do begin
            reg_rd(A_STATUS, value);
            waited++;
        end while (value[0] && waited < 20000);
        // handed-over doorbells of the stopped slots are written by now
        repeat (4400) @(posedge clk);
        reg_wr(A_STATUS, 32'h2);
        expect_reg(A_STATUS, 0, 32'h2);
    endtask

    task automatic test_errors();
        tile_queue t;
        bit [31:0] value;
        for (int s = 0; s < 6; s++) begin
            setup_slot(s, 300 + s, 3 + s, 6 + s, 16'($urandom), t);
            t.group_max = 3;
        end
        start_tiles();
        reg_wr(A_ENABLE, 32'h3F);
        reg_wr(A_CTRL, 32'h3);
        repeat (5000) @(posedge clk);

        // kind 1 in each step, with another slot's response held so that the
        // first clear is refused
        for (int k = 1; k <= 6; k++) begin
            int s;
            int other;
            int waited;
            s = k - 1;
            other = (s + 3) % 6;
            hold_step[other] = 1;
            waited = 0;
            while (held_op[other] == null && waited < 100000) begin
                @(posedge clk);
                waited++;
            end
            err_step[s] = k;
            wait_error(1, s, k);
            expect_reg(A_STATUS, 32'h1, 32'h1);
            reg_wr(A_STATUS, 32'h2);
            expect_reg(A_STATUS, 32'h2, 32'h2);
            expect_reg(A_ENABLE, 32'h3F);
            release_held(other);
            hold_step[other] = 0;
            err_step[s] = 0;
            clear_error();
            repeat (urand_range(2000, 6000)) @(posedge clk);
        end

        // kind 2: used idx more than the size ahead
        t = tiles[302];
        t.frozen = 1;
        repeat (3000) @(posedge clk);
        value = mem16(t.used + 2);
        put16(t.used + 2, 16'(t.used_idx + 16'(t.size) + 16'd1));
        irq_fifo.push_back(10'(302));
        wait_error(2, 2, 1);
        put16(t.used + 2, t.used_idx);
        t.frozen = 0;
        clear_error();
        repeat (5000) @(posedge clk);

        // kind 3: the doorbell write completes with rb_err, with every
        // other slot quiet so that the start doorbell is the one to fail
        foreach (tiles[q])
            tiles[q].frozen = 1;
        repeat (20000) @(posedge clk);
        rb_err_next = 1;
        reg_wr(A_ENABLE, 32'h3F & ~32'h10);
        reg_wr(A_ENABLE, 32'h3F);
        wait_error(3, 4, 7);
        foreach (tiles[q])
            tiles[q].frozen = 0;
        clear_error();
        repeat (5000) @(posedge clk);
        thaw();
        settle("error test");
        reg_wr(A_CTRL, 0);
        reg_wr(A_ENABLE, 0);
        repeat (100) @(posedge clk);
        stop_tiles();
        note("tb", "error kinds 1 to 3 done");
    endtask

    // stale responses, then a core reset in mid-traffic
    task automatic test_stale_and_reset();
        tile_queue t;
        bit [31:0] stale_before;
        reg_rd(A_STALE, stale_before);
        chk.stale_allowed = 2;
        inject_stale(8'hC5);
        inject_stale(8'hD3);
        repeat (50) @(posedge clk);
        expect_reg(A_STALE, stale_before + 2);

        for (int s = 0; s < 8; s++)
            setup_slot(s, 400 + s, 4, 10, 16'($urandom), t);
        start_tiles();
        reg_wr(A_POLL, 32'd500);
        reg_wr(A_ENABLE, 32'hFF);
        reg_wr(A_CTRL, 32'h7);
        repeat (20000) @(posedge clk);
        @(posedge clk);
        #1ns;
        rst_n = 0;
        tile_stop = 1;
        repeat (5) @(posedge clk);
        #1ns;
        rst_n = 1;
        repeat (80) @(posedge clk);
        tiles.delete();
        irq_fifo = {};
        expect_reg(A_CTRL, 0);
        expect_reg(A_POLL, 32'h0FFF);
        expect_reg(A_ENABLE, 0);
        expect_reg(A_STATUS, 0);
        for (int i = 0; i < 8; i++)
            expect_reg(12'(A_REPOSTS + 4 * i), 0);
        for (int r = 0; r < 7; r++)
            expect_reg(slot_reg(3, 4 * r), 0);
        repeat (500) @(posedge clk);
        chk.check_settled("after the core reset");
        note("tb", "stale responses and core reset done");
    endtask

    initial begin
        void'($value$plusargs("error_limit=%d", error_limit));
        repeat (5) @(posedge clk);
        #1ns;
        rst_n = 1;
        repeat (5) @(posedge clk);

        test_registers();
        test_example();
        run_traffic("interrupts, 16 slots", 16, 3'b011, 0, 300, 0);
        run_traffic("interrupts, index wrap", 8, 3'b011, 0, 400, 1);
        reg_wr(A_POLL, 32'd300);
        run_traffic("poll only, any avail_event", 12, 3'b101, 1, 300, 1);
        reg_wr(A_POLL, 32'd2000);
        run_traffic("interrupts and poll", 16, 3'b111, 0, 300, 0);
        reg_wr(A_POLL, 32'h0FFF);
        test_stop();
        test_errors();
        test_stale_and_reset();

        note("tb", $sformatf("checker: %0d requests, %0d passes, %0d batches, %0d chunks, %0d doorbell decisions to ring, %0d skipped, %0d near the index wrap",
             chk.requests_seen, chk.passes, chk.batches, chk.chunks, chk.decisions_ring, chk.decisions_skip,
             chk.decisions_wrap));
        if (chk.decisions_ring == 0 || chk.decisions_skip == 0 || chk.decisions_wrap == 0)
            fail("tb", "a doorbell outcome or the index wrap was never decided");
        if (chk.max_new <= 64)
            fail("tb", "no pass found more than 64 entries");
        $display("%0t tb_agent: finished, errors %0d", $time, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #400ms;
        fail("tb", "time-out");
        $display("FAIL");
        $finish;
    end

endmodule
