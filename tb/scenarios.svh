// scenarios, chosen with +scenario=<name>

string   scenario = "short";
int      timeout_us = 3000;
int      tx_frames = 100;         // per TX queue
int      rx_frames = 200;         // per port
int      rx_gap_ns = 1200;        // frame start to frame start, 0 for line rate
int      frame_min = 60;
int      frame_max = 60;
bit      mixed = 0;
int      queue_log2 = 6;
int      queues_per_lane = 2;
int      event_ahead = 3;
int      rate_min_percent = 99;
real     rate_bound [5];          // port 0 TX, port 0 RX, port 1 TX, port 1 RX, sum
bit      rate_bound_given [5];
bit      wrap_required;
bit      traffic_done;
bit      rx_keep_sending;
bit      rx_pause [2];
vq_queue traffic_list[$];

// A self-looping chain holds its lane for up to the chain limit times the
// worst round trip (64 x 4 us), so the watchdog allows that much more while
// one is open. It counts from the later of the last progress and watch_from,
// which the end of such a hold also sets.
int      lane_hold_us = 256;
int      bad_walks_open;
realtime watch_from;

// bring-up
task automatic release_resets();
    #200ns arst_usb_n = 1;
    #50ns arst_core_n = 1;
    #30ns arst_sdram0_n = 1;
    #20ns arst_sdram1_n = 1;
    #40ns arst_tx_n = 1;
    #10ns arst_rx0_n = 1;
    #10ns arst_rx1_n = 1;
endtask

task automatic expect_reg(input bit [15:0] address, input bit [31:0] value, input bit [31:0] mask);
    bit [31:0] read_value;
    reg_rd(address, read_value);
    if ((read_value & mask) != (value & mask))
        fail("ref", $sformatf("register %h reads %h, expected %h under mask %h", address, read_value, value, mask));
endtask

task automatic poll_reg(input bit [15:0] address, input bit [31:0] mask, input int limit_us, input string what);
    bit [31:0] value;
    realtime t_start;
    t_start = $realtime;
    forever begin
        reg_rd(address, value);
        if ((value & mask) == mask)
            return;
        if ($realtime - t_start > limit_us * 1us) begin
            fail("ref", $sformatf("%s: register %h still %h after %0d us", what, address, value, limit_us));
            return;
        end
        #2us;
    end
endtask

task automatic bring_up();
    release_resets();
    #2us;
    expect_reg(R_TILE + 16'h000, 32'h5651_010A, 32'hFFFF_FFFF);
    expect_reg(R_BRIDGE + 16'h000, 32'h4842_0100, 32'hFFFF_FFFF);
    expect_reg(R_HME0 + 16'h000, 32'h484D_4500, 32'hFFFF_FFFF);
    expect_reg(R_HME1 + 16'h000, 32'h484D_4501, 32'hFFFF_FFFF);
    expect_reg(R_ETH0 + 16'h000, 32'h4554_0100, 32'hFFFF_FFFF);
    expect_reg(R_ETH1 + 16'h000, 32'h4554_0101, 32'hFFFF_FFFF);

    // worst-case round trip: 1 us base and 3 us of jitter
    reg_wr(R_HME0 + 16'h010, 32'd50);
    reg_wr(R_HME0 + 16'h014, 32'd150);
    reg_wr(R_HME0 + 16'h018, 32'h1234_5677);
    reg_wr(R_HME1 + 16'h010, 32'd50);
    reg_wr(R_HME1 + 16'h014, 32'd150);
    reg_wr(R_HME1 + 16'h018, 32'h0BAD_F00D);

    // poll the PHY link bit every 4,096 core cycles
    reg_wr(R_ETH0 + 16'h018, {16'd4, 16'd0});
    reg_wr(R_ETH1 + 16'h018, {16'd4, 16'd1});
    reg_wr(R_ETH0 + 16'h004, 32'h2);
    reg_wr(R_ETH1 + 16'h004, 32'h2);

    poll_reg(R_TILE + 16'h004, 32'h1, 100, "tile init_done");
    poll_reg(R_HME0 + 16'h004, 32'h1, 300, "SDRAM 0 ready");
    poll_reg(R_HME1 + 16'h004, 32'h1, 300, "SDRAM 1 ready");
    poll_reg(R_ETH0 + 16'h008, 32'h1, 300, "port 0 link");
    poll_reg(R_ETH1 + 16'h008, 32'h1, 300, "port 1 link");
    note("ref", "bring-up complete");
endtask

// two queues per lane
task automatic traffic_queues(output vq_queue list[$]);
    for (int n = 0; n < 8; n++) begin
        vq_queue q;
        q = new_queue(n, n % 4, queue_log2, 64'h0040_0000 * (n + 1));
        q.frame_min = frame_min;
        q.frame_max = frame_max;
        q.shapes_mixed = mixed;
        q.to_post = q.lane[0] ? q.size / 4 : tx_frames;
        snoop_register(q);
        setup_queue(q);
        list.push_back(q);
    end
endtask

// Frames past the count are sent only once the tile has taken every frame
// before them, so the port FIFO does not fill at the driver's repost rate.
task automatic rx_generator(int port, int count);
    for (int n = 0; (n < count || rx_keep_sending) && !traffic_done; n++) begin
        // Keep the scan of every sent frame out of a condition that runs on
        // each frame. The simulator calls a function in a condition before
        // the terms ahead of it are known, which made this loop quadratic.
        while (n >= count && rx_keep_sending) begin
            if (port_taken_all(port))
                break;
            #1us;
        end
        while (rx_pause[port] && !traffic_done)
            #1us;
        send_rx(port, urand_range(frame_min, frame_max), 0);
        if (rx_gap_ns > 0)
            #(rx_gap_ns * 1ns);
        else
            wait (port == 0 ? phy0.rx_queue.size() < 2 : phy1.rx_queue.size() < 2);
    end
endtask

// done when every TX chain completed and every whole RX frame arrived
function automatic bit drained(vq_queue list[$]);
    foreach (list[i])
        if (!list[i].lane[0] && (list[i].posted.size() > 0 || list[i].to_post > 0))
            return 0;
    if (phy0.rx_queue.size() > 0 || phy1.rx_queue.size() > 0)
        return 0;
    foreach (phy0.rx_sent[i])
        if (!phy0.rx_sent[i].bad_fcs && !rx_received.exists(frame_key(phy0.rx_sent[i].data)) &&
            !rx_may_be_lost(0, phy0.rx_sent[i]))
            return 0;
    foreach (phy1.rx_sent[i])
        if (!phy1.rx_sent[i].bad_fcs && !rx_received.exists(frame_key(phy1.rx_sent[i].data)) &&
            !rx_may_be_lost(1, phy1.rx_sent[i]))
            return 0;
    return 1;
endfunction

task automatic drain(vq_queue list[$], int limit_us);
    realtime t_start;
    t_start = $realtime;
    while (!drained(list)) begin
        #1us;
        if ($realtime - t_start > limit_us * 1us) begin
            fail("ref", $sformatf("traffic did not drain in %0d us", limit_us));
            break;
        end
    end
    #20us;
    foreach (list[i])
        list[i].stop = 1;
    #5us;
endtask

// malformed chain on its own queue: descriptor 0 links to itself
task automatic self_loop_queue(int id, int lane, longint base = 0);
    vq_queue bad;
    byte unsigned table_bytes[$];
    bad = new_queue(id, lane, 4, base != 0 ? base : 64'h0300_0000 + 64'h10_0000 * id);
    bad.broken = 1;
    snoop_register(bad);
    setup_queue(bad);
    // 16 bytes a descriptor keep a TX chain of 64 under the 1,530-byte limit,
    // so the chain limit is the rule that breaks.
    put_desc(table_bytes, bad.buf_base, 16, F_NEXT | (lane[0] ? F_WRITE : 16'h0), 16'd0);
    host.write_bytes(bad.desc_addr, table_bytes);
    host.write16(avail_ring(bad, 0), 16'd0);
    host.write16(bad.avail_addr + 2, 16'd1);
    bad_walks_open++;
    reg_wr(R_TILE + 16'h080, id);
endtask

// one malformed chain on its own queue of 16 entries, then a doorbell
typedef enum {BAD_NEXT_RANGE, BAD_NESTED, BAD_IND_NEXT, BAD_IND_LEN, BAD_IND_NEXT_RANGE,
              BAD_TX_BYTES, BAD_HEAD_RANGE} malformation_t;

task automatic malformed_queue(int id, int lane, malformation_t kind);
    vq_queue bad;
    byte unsigned table_bytes[$];
    byte unsigned inner[$];
    longint table_addr;
    bit [15:0] write_flag;
    int head;
    bad = new_queue(id, lane, 4, 64'h0280_0000 + 64'h8_0000 * (id - 9));
    bad.broken = 1;
    snoop_register(bad);
    setup_queue(bad);
    write_flag = lane[0] ? F_WRITE : 16'h0;
    table_addr = bad.buf_base + TABLE_OFFSET;
    head = 0;
    case (kind)
        BAD_NEXT_RANGE:
            put_desc(table_bytes, bad.buf_base, 64, F_NEXT | write_flag, 16'd20);
        BAD_NESTED: begin
            put_desc(inner, bad.buf_base, 64, F_INDIRECT, 16'd0);
            put_desc(inner, bad.buf_base + 256, 64, write_flag, 16'd0);
            host.write_bytes(table_addr, inner);
            put_desc(table_bytes, table_addr, 32, F_INDIRECT, 16'd0);
        end
        BAD_IND_NEXT:
            put_desc(table_bytes, table_addr, 32, F_INDIRECT | F_NEXT, 16'd1);
        BAD_IND_LEN:
            put_desc(table_bytes, table_addr, 0, F_INDIRECT, 16'd0);
        BAD_IND_NEXT_RANGE: begin
            put_desc(inner, bad.buf_base, 64, F_NEXT | write_flag, 16'd5);
            put_desc(inner, bad.buf_base + 256, 64, write_flag, 16'd0);
            host.write_bytes(table_addr, inner);
            put_desc(table_bytes, table_addr, 32, F_INDIRECT, 16'd0);
        end
        BAD_TX_BYTES:
            put_desc(table_bytes, bad.buf_base, 1600, 16'h0, 16'd0);
        BAD_HEAD_RANGE: begin
            put_desc(table_bytes, bad.buf_base, 64, write_flag, 16'd0);
            head = 40;
        end
    endcase
    host.write_bytes(bad.desc_addr, table_bytes);
    host.write16(avail_ring(bad, 0), 16'(head));
    host.write16(bad.avail_addr + 2, 16'd1);
    reg_wr(R_TILE + 16'h080, id);
endtask

// every malformation on its own queue, one at a time because ERR_QUEUE
// holds only the last report. The RX lanes go first, and frames keep
// arriving until they are done, because an RX walk context stays held until
// a frame fills its buffer and a new head launches only into a free context.
// The queues come from a table, so that each timed task is called from one
// place here and the simulator makes one copy of it, not one a queue.
task automatic malformed_queues();
    int            ids[8]   = '{10, 13, 15, 8, 9, 11, 12, 14};
    int            lanes[8] = '{3, 1, 3, 0, 2, 0, 2, 0};
    int            codes[8] = '{4, 2, 8, 1, 2, 5, 6, 7};
    malformation_t kinds[8] = '{BAD_NESTED, BAD_IND_NEXT_RANGE, BAD_HEAD_RANGE, BAD_NEXT_RANGE,
                                BAD_NEXT_RANGE, BAD_IND_NEXT, BAD_IND_LEN, BAD_TX_BYTES};
    foreach (ids[i]) begin
        rx_keep_sending = lanes[i] % 2;
        if (codes[i] == 1)
            self_loop_queue(ids[i], lanes[i]);
        else
            malformed_queue(ids[i], lanes[i], kinds[i]);
        expect_queue_error(ids[i], codes[i]);
    end
endtask

task automatic expect_queue_error(int id, int code);
    bit [31:0] value;
    // the self-loop takes 64 dependent reads of up to 4 us each
    poll_reg(R_TILE + 16'h100, 32'h2, 400, $sformatf("queue %0d error", id));
    if (code == 1 && bad_walks_open > 0) begin
        bad_walks_open--;
        watch_from = $realtime;
    end
    reg_rd(R_TILE + 16'h104, value);
    if (value[9:0] != 10'(id) || value[19:16] != 4'(code))
        fail("ref", $sformatf("ERR_QUEUE %h, expected queue %0d code %0d", value, id, code));
    read_state(id, value);
    if (value[2:0] != 3'd3)
        fail("ref", $sformatf("queue %0d state %0d after its walk error", id, value[2:0]));
    reg_wr(R_TILE + 16'h100, 32'h2);
endtask

// reset one domain for a while; frames on the port in that window may be lost
task automatic pulse_reset(string domain, realtime hold);
    realtime t0;
    t0 = $realtime;
    if (domain == "rx0")
        mark_rx_flushed(0);
    if (domain == "rx1")
        mark_rx_flushed(1);
    case (domain)
        "rx0": arst_rx0_n = 0;
        "rx1": arst_rx1_n = 0;
        "tx": arst_tx_n = 0;
        "sdram0": arst_sdram0_n = 0;
        "sdram1": arst_sdram1_n = 0;
        "core": arst_core_n = 0;
    endcase
    #(hold);
    case (domain)
        "rx0": arst_rx0_n = 1;
        "rx1": arst_rx1_n = 1;
        "tx": arst_tx_n = 1;
        "sdram0": arst_sdram0_n = 1;
        "sdram1": arst_sdram1_n = 1;
        "core": arst_core_n = 1;
    endcase
    if (domain == "rx0" || domain == "tx") begin
        loss_start[0].push_back(t0 - 2us);
        loss_end[0].push_back($realtime + 2us);
    end
    if (domain == "rx1" || domain == "tx") begin
        loss_start[1].push_back(t0 - 2us);
        loss_end[1].push_back($realtime + 2us);
    end
    note("tb", $sformatf("%s reset released", domain));
endtask

// An rx0 reset with the port FIFO empty, and a frame whose first preamble
// byte is on the pins in the first RXC cycle after the rx domain leaves
// reset. The frame must be delivered, although it falls in the loss window.
task automatic rx0_reset_first_cycle();
    eth_frame frame;
    longint key;
    realtime t0;
    realtime t_start;

    t_start = $realtime;
    while (!port_taken_all(0) && $realtime - t_start < 400us)
        #1us;
    if (!port_taken_all(0))
        fail("tb", "port 0 frames still in the FIFO 400 us after the last was sent");
    #2us;

    // the reset clears the MAC counters
    expect_fcs_errors(0, 1);
    t0 = $realtime;
    arst_rx0_n = 0;
    #2us;
    frame = new();
    key = (longint'(2'b10) << 40) | rx_seq[0]++;
    make_frame(0, key, 60, frame.data);
    rx_expect[key] = frame.data;
    rx_required[key] = 1;
    arst_rx0_n = 1;

    // the PHY starts the frame at its next byte, on the next RXC edge
    @(posedge dut.rst_rx0_n);
    #1ns;
    phy0.send_frame(frame);
    @(posedge clk_rx0);
    if (!(phy0.rx_ctl && phy0.rxd == 4'h5))
        fail("tb", "the frame after the rx0 reset does not start in the first RXC cycle");
    loss_start[0].push_back(t0 - 2us);
    loss_end[0].push_back($realtime + 2us);
    note("tb", "rx0 reset released with a frame starting in the first cycle");
endtask

task automatic expect_fcs_errors(int port, int count);
    bit [31:0] value;
    reg_rd(port == 0 ? R_ETH0 + 16'h048 : R_ETH1 + 16'h048, value);
    if (value != count)
        fail("ref", $sformatf("port %0d counted %0d bad-FCS frames, sent %0d", port, value, count));
endtask

function automatic bit port_taken_all(int port);
    eth_frame sent[$];
    sent = port == 0 ? phy0.rx_sent : phy1.rx_sent;
    if ((port == 0 ? phy0.rx_queue.size() : phy1.rx_queue.size()) > 0)
        return 0;
    foreach (sent[i])
        if (!sent[i].bad_fcs && !rx_taken_time.exists(frame_key(sent[i].data)) && !rx_may_be_lost(port, sent[i]))
            return 0;
    return 1;
endfunction

// achieved packets per second per port, from the first post to the last progress
task automatic report_rates(realtime t_start);
    real seconds;
    int tx_count [2];
    int rx_count [2];
    seconds = (last_progress - t_start) / 1s;
    for (int port = 0; port < 2; port++)
        tx_count[port] = tx_wire_time[port].size();
    foreach (rx_received[key])
        rx_count[int'((key >> 40) & 1)]++;
    for (int port = 0; port < 2; port++)
        note("ref", $sformatf("port %0d: TX %0d frames, RX %0d frames in %0.1f us: TX %0.3f Mpps, RX %0.3f Mpps",
             port, tx_count[port], rx_count[port], seconds * 1.0e6,
             tx_count[port] / seconds / 1.0e6, rx_count[port] / seconds / 1.0e6));
endtask

// The coverage runs report late releases without failing on them, because
// their build does not run cycle for cycle as the plain one does, and the
// plain runs hold the check.
task automatic report_counters();
    bit [31:0] value;
    int late_enforce = 1;
    void'($value$plusargs("late_enforce=%d", late_enforce));
    reg_rd(R_HME0 + 16'h050, value);
    note("ref", $sformatf("hme0 LATE %0d", value));
    if (value != 0 && late_enforce != 0)
        fail("ref", $sformatf("host-memory emulator 0 released %0d responses late", value));
    reg_rd(R_HME1 + 16'h050, value);
    note("ref", $sformatf("hme1 LATE %0d", value));
    if (value != 0 && late_enforce != 0)
        fail("ref", $sformatf("host-memory emulator 1 released %0d responses late", value));
    reg_rd(R_HME0 + 16'h060, value);
    note("ref", $sformatf("hme0 HOST_WAIT %0d core cycles", value));
    reg_rd(R_HME1 + 16'h060, value);
    note("ref", $sformatf("hme1 HOST_WAIT %0d core cycles", value));
    reg_rd(R_ETH0 + 16'h054, value);
    if (value != 0)
        fail("ref", $sformatf("port 0 dropped %0d good RX frames for want of FIFO space", value));
    reg_rd(R_ETH1 + 16'h054, value);
    if (value != 0)
        fail("ref", $sformatf("port 1 dropped %0d good RX frames for want of FIFO space", value));
    foreach (queues[id])
        note("ref", $sformatf("queue %0d lane %0d: used %0d, wraps %0d, doorbells %0d, skipped %0d, irq %0d, suppressed %0d",
             id, queues[id].lane, queues[id].used_count, queues[id].wraps, queues[id].doorbells,
             queues[id].doorbells_skipped, queues[id].irq_received, queues[id].irq_suppressed));
endtask

// short frames with stalls, errors, a domain reset and drifting clocks
task automatic scenario_short();
    vq_queue list[$];
    bit [31:0] value;
    realtime t_traffic;

    bring_up();
    usb.txe_stall_percent = 20;
    usb.rxf_stall_percent = 20;
    host.rsp_stall_percent = 20;
    phy0.ppm = 100.0;
    phy0.wander_ppm = 50.0;
    phy1.ppm = -100.0;
    phy1.wander_ppm = 50.0;
    phy1.wander_period = 150.0e3;

    traffic_queues(list);
    traffic_list = list;
    foreach (list[i]) begin
        automatic vq_queue q = list[i];
        fork
            service(q);
        join_none
    end
    t_traffic = $realtime;
    last_progress = $realtime;
    traffic_on = 1;

    fork
        begin
            rx_generator(0, rx_frames);
            rx0_reset_first_cycle();
        end
        rx_generator(1, rx_frames);
        begin
            // after the rx0 reset, which clears the MAC counters
            #80us;
            send_rx(0, 60, 1);
            send_rx(1, 200, 1);
        end
        malformed_queues();
        begin
            // rx0 reset in mid-traffic, a frame right at its release
            #60us;
            pulse_reset("rx0", 2us);
            send_rx(0, 60, 0);
        end
    join
    lane_hold_case(list[0]);

    drain(list, timeout_us);
    traffic_on = 0;
    report_rates(t_traffic);
    expect_fcs_errors(1, 1);
    report_counters();
    final_checks();
endtask

// Rate over the middle 80% of one port's frames in one direction, against
// the line rate of those same frames with 24 bytes of FCS, preamble and gap.
function automatic bit check_line_rate(string what, realtime times[$], int lengths[$], output real percent);
    int first;
    int last;
    real ideal_ns;
    real achieved_ns;
    percent = 0.0;
    if (times.size() < 100) begin
        fail("ref", $sformatf("%s: %0d frames, too few to measure a rate", what, times.size()));
        return 0;
    end
    first = times.size() / 10;
    last = times.size() - 1 - times.size() / 10;
    ideal_ns = 0.0;
    for (int i = first + 1; i <= last; i++)
        ideal_ns += 8.0 * (lengths[i] + 24);
    achieved_ns = (times[last] - times[first]) / 1ns;
    percent = 100.0 * ideal_ns / achieved_ns;
    note("ref", $sformatf("%s: frames %0d to %0d of %0d, %0.1f to %0.1f us: %0.4f Mpps, line rate %0.4f Mpps, %0.2f%%",
         what, first, last, times.size(), times[first] / 1us, times[last] / 1us,
         (last - first) / achieved_ns * 1.0e3, (last - first) / ideal_ns * 1.0e3, percent));
    if (percent < rate_min_percent)
        fail("ref", $sformatf("%s at %0.2f%% of line rate, below %0d%%", what, percent, rate_min_percent));
    return 1;
endfunction

// One line for each bound given, which test-top-full64-rate reads back. A
// bound on a rate that could not be measured is not met.
function automatic void check_rate_bound(string what, bit measured, real percent, real bound);
    if (!measured) begin
        note("ref", $sformatf("line-rate bound, %s: not measured against %0.2f%%, not met", what, bound));
        fail("ref", $sformatf("%s: bound of %0.2f%% given, but the rate could not be measured", what, bound));
    end else if (percent < bound) begin
        note("ref", $sformatf("line-rate bound, %s: %0.2f%% against %0.2f%%, not met", what, percent, bound));
        fail("ref", $sformatf("%s at %0.2f%% of line rate, below its bound of %0.2f%%", what, percent, bound));
    end else
        note("ref", $sformatf("line-rate bound, %s: %0.2f%% against %0.2f%%, met", what, percent, bound));
endfunction

function automatic void check_line_rates();
    real percent [4];
    bit measured [4];
    real sum;
    bit all_measured;
    for (int port = 0; port < 2; port++) begin
        int lengths[$];
        measured[2 * port] = check_line_rate($sformatf("port %0d TX", port), tx_wire_time[port],
                                             tx_wire_length[port], percent[2 * port]);
        foreach (rx_taken_key[port][i])
            lengths.push_back(rx_expect.exists(rx_taken_key[port][i]) ? rx_expect[rx_taken_key[port][i]].size() : 0);
        measured[2 * port + 1] = check_line_rate($sformatf("port %0d RX", port), rx_taken_at[port], lengths,
                                                 percent[2 * port + 1]);
    end

    // bounds given as plusargs
    sum = 0.0;
    all_measured = 1;
    for (int i = 0; i < 4; i++) begin
        sum += percent[i];
        all_measured &= measured[i];
        if (rate_bound_given[i])
            check_rate_bound($sformatf("port %0d %s", i / 2, i % 2 ? "RX" : "TX"), measured[i], percent[i], rate_bound[i]);
    end
    if (rate_bound_given[4])
        check_rate_bound("four directions", all_measured, sum, rate_bound[4]);
endfunction

// a TX frame can still be in the port FIFO after its used entry
function automatic bit tx_all_on_wire();
    return tx_wire.size() == tx_expect.size();
endfunction

// SDRAM channel counters over the traffic, against the frames moved
bit [31:0] counters_before [2][5];
longint    host_requests_before;

// BUSY, ACTIVATES, TURNAROUNDS, REQUESTS and BURSTS
task automatic read_channel_counters(output bit [31:0] values [2][5]);
    for (int channel = 0; channel < 2; channel++)
        for (int i = 0; i < 5; i++)
            reg_rd((channel == 0 ? R_HME0 : R_HME1) + (i == 4 ? 16'h05C : i == 3 ? 16'h054 : 16'h040 + 16'(4 * i)),
                   values[channel][i]);
endtask

task automatic report_channels();
    bit [31:0] after [2][5];
    real frames;
    longint requests;
    longint busy;
    read_channel_counters(after);
    frames = 0.0;
    for (int port = 0; port < 2; port++)
        frames += tx_wire_time[port].size() + rx_taken_at[port].size();
    requests = 0;
    busy = 0;
    for (int channel = 0; channel < 2; channel++) begin
        bit [31:0] delta [5];
        for (int i = 0; i < 5; i++)
            delta[i] = after[channel][i] - counters_before[channel][i];
        requests += delta[3];
        busy += delta[0];
        note("ref", $sformatf("sdram%0d: busy %0d, activates %0d, turnarounds %0d, requests %0d, per frame moved: busy %0.1f, requests %0.2f",
             channel, delta[0], delta[1], delta[2], delta[3], delta[0] / frames, delta[3] / frames));
        note("ref", $sformatf("sdram%0d: bursts %0d, data efficiency %0.1f%% (four words a burst over busy cycles)",
             channel, delta[4], delta[0] == 0 ? 0.0 : 400.0 * delta[4] / delta[0]));
    end
    note("ref", $sformatf("both channels: %0.1f busy cycles per frame moved", busy / frames));
    note("ref", $sformatf("driver host-port requests %0d of %0d, %0.2f per frame moved",
         host.requests - host_requests_before, requests, (host.requests - host_requests_before) / frames));
endtask

// Both ports at line rate in both directions with no injected stalls and the
// RX clocks 50 ppm either side of nominal. RX payload is checked from the
// mover's writes, so the driver's own traffic stays small.
task automatic scenario_full();
    vq_queue list[$];
    realtime t_traffic;

    bring_up();
    trace_start();
    phy0.ppm = 50.0;
    phy1.ppm = -50.0;
    capture_rx = 1;

    for (int n = 0; n < 4 * queues_per_lane; n++) begin
        vq_queue q;
        q = new_queue(n, n % 4, queue_log2, 64'h0040_0000 * (n + 1));
        q.frame_min = frame_min;
        q.frame_max = frame_max;
        q.shapes_mixed = mixed;
        q.event_ahead = event_ahead;
        q.to_post = q.lane[0] ? 0 : tx_frames;
        snoop_register(q);
        setup_queue(q);
        layout_queue(q);
        list.push_back(q);
    end
    note("ref", "queues laid out");

    read_channel_counters(counters_before);
    host_requests_before = host.requests;
    traffic_list = list;
    t_traffic = $realtime;
    last_progress = $realtime;
    traffic_on = 1;
    foreach (list[i]) begin
        automatic vq_queue q = list[i];
        fork
            service_line_rate(q);
        join_none
    end
    fork
        rx_generator(0, rx_frames);
        rx_generator(1, rx_frames);
        begin
            #100us;
            profile_on = 1;
        end
    join
    profile_on = 0;

    // A lost frame never drains, so the run stops once nothing moves and
    // reports what it has.
    while (!(drained(list) && tx_all_on_wire()) && $realtime - last_progress < 100us)
        #1us;
    if (!(drained(list) && tx_all_on_wire()))
        fail("ref", "traffic stopped before it drained");
    #20us;
    foreach (list[i])
        list[i].stop = 1;
    #5us;
    traffic_on = 0;
    trace_readout();
    report_rates(t_traffic);
    check_line_rates();
    report_profile();
    report_channels();
    report_counters();
    note("ref", $sformatf("RX frames read back through the host port: %0d", rx_readbacks));
    foreach (list[i]) begin
        note("ref", $sformatf("queue %0d lane %0d: avail idx %0d, avail wraps %0d, used idx %0d, used wraps %0d",
             list[i].id, list[i].lane, list[i].avail_idx, list[i].avail_wraps, list[i].used_seen, list[i].wraps));
        if (wrap_required && (list[i].wraps == 0 || list[i].avail_wraps == 0))
            fail("ref", $sformatf("queue %0d: avail or used idx never passed 65,535", list[i].id));
    end
    final_checks();
endtask

// where each queue and port stands, for a run that stops early
function automatic void report_state();
    foreach (queues[id])
        note("ref", $sformatf("queue %0d lane %0d: posted %0d avail idx %0d, used %0d seen %0d, to post %0d, irq %0d expected %0d",
             id, queues[id].lane, queues[id].posted.size(), queues[id].avail_idx, queues[id].used_count,
             queues[id].used_seen, queues[id].to_post, queues[id].irq_received, queues[id].irq_expected.size()));
    note("ref", $sformatf("phy0: RX sent %0d waiting %0d, TX good %0d bad %0d", phy0.rx_frames_sent,
         phy0.rx_queue.size(), phy0.tx_frames_good, phy0.tx_frames_bad));
    note("ref", $sformatf("phy1: RX sent %0d waiting %0d, TX good %0d bad %0d", phy1.rx_frames_sent,
         phy1.rx_queue.size(), phy1.tx_frames_good, phy1.tx_frames_bad));
    note("ref", $sformatf("host port: %0d requests, %0d responses, %0d in flight", host.requests,
         host.responses, host.in_flight));
endfunction

// Cable pull on an idle dry RX queue. Eight buffers are posted with one
// doorbell and no frame arrives, so their walks are held. The pull takes the
// link down and the slice must give the heads back, and after the link
// returns eight frames must land in those buffers with no new doorbell.
task automatic scenario_dry();
    vq_queue q;
    bit [31:0] value;
    realtime t_pull;
    realtime t_start;
    int reaped;

    bring_up();
    q = new_queue(0, 1, 4, 64'h0040_0000);
    q.to_post = 8;
    snoop_register(q);
    setup_queue(q);
    post_batch(q, 8);
    if (q.doorbells != 1)
        fail("ref", $sformatf("%0d doorbells for the first post, expected 1", q.doorbells));
    #20us;
    read_last_avail(q.id, value);
    if (value[15:0] != 16'd8)
        fail("ref", $sformatf("queue 0: last_avail_idx %0d with eight walks held, expected 8", value[15:0]));

    // the slice gives the held heads back while the link is down
    t_pull = $realtime;
    phy0.cable_pulled = 1;
    poll_reg_clear(R_ETH0 + 16'h008, 32'h1, 20, "port 0 link down after the cable pull");
    #10us;
    read_last_avail(q.id, value);
    if (value[15:0] != 16'd0)
        fail("ref", $sformatf("queue 0: last_avail_idx %0d while the link is down, expected 0", value[15:0]));
    #10us;
    phy0.cable_pulled = 0;
    poll_reg(R_ETH0 + 16'h008, 32'h1, 300, "port 0 link after the cable returned");
    loss_start[0].push_back(t_pull);
    loss_end[0].push_back($realtime);
    note("tb", "cable returned, link up");

    for (int n = 0; n < 8; n++) begin
        send_rx(0, 60, 0);
        #1us;
    end

    t_start = $realtime;
    while (q.used_count < 8 && $realtime - t_start < 500us) begin
        reap(q, reaped);
        #2us;
    end
    if (q.used_count != 8)
        fail("ref", $sformatf("queue 0: %0d of 8 frames received after the cable returned", q.used_count));
    if (q.doorbells != 1)
        fail("ref", $sformatf("queue 0: %0d doorbells, expected 1", q.doorbells));
    reg_rd(R_ETH0 + 16'h070, value);
    note("ref", $sformatf("port 0 LINK_DOWN %0d", value));
    report_counters();
    final_checks();
endtask

task automatic read_last_avail(input int id, output bit [31:0] value);
    bit [31:0] status;
    reg_wr(R_TILE + 16'h010, id);
    reg_wr(R_TILE + 16'h014, 32'd3);
    wait_not_busy(status);
    reg_rd(R_TILE + 16'h044, value);
endtask

task automatic poll_reg_clear(input bit [15:0] address, input bit [31:0] mask, input int limit_us, input string what);
    bit [31:0] value;
    realtime t_start;
    t_start = $realtime;
    forever begin
        reg_rd(address, value);
        if ((value & mask) == 0)
            return;
        if ($realtime - t_start > limit_us * 1us) begin
            fail("ref", $sformatf("%s: register %h still %h after %0d us", what, address, value, limit_us));
            return;
        end
        #1us;
    end
endtask

task automatic watchdog();
    realtime last;
    forever begin
        #50us;
        if (traffic_on && $realtime - (watch_from > last_progress ? watch_from : last_progress) >
                          (bad_walks_open > 0 ? 100us + lane_hold_us * 1us : 100us))
            if (!drained(traffic_list))
                fail("ref", bad_walks_open > 0 ?
                     $sformatf("no used entry or TX frame for %0d us with a self-looping chain open", 100 + lane_hold_us) :
                     "no used entry or TX frame for 100 us");
        if ($realtime > timeout_us * 1us) begin
            fail("tb", $sformatf("time-out at %0d us", timeout_us));
            report_state();
            finish_run();
        end
    end
endtask

bit scenario_chosen;

initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("tx_frames=%d", tx_frames));
    void'($value$plusargs("rx_frames=%d", rx_frames));
    void'($value$plusargs("rx_gap_ns=%d", rx_gap_ns));
    void'($value$plusargs("frame_min=%d", frame_min));
    void'($value$plusargs("frame_max=%d", frame_max));
    void'($value$plusargs("mixed=%d", mixed));
    void'($value$plusargs("queue_log2=%d", queue_log2));
    void'($value$plusargs("queues_per_lane=%d", queues_per_lane));
    void'($value$plusargs("event_ahead=%d", event_ahead));
    void'($value$plusargs("rate_min_percent=%d", rate_min_percent));
    rate_bound_given[0] = $value$plusargs("rate_bound_tx0=%f", rate_bound[0]);
    rate_bound_given[1] = $value$plusargs("rate_bound_rx0=%f", rate_bound[1]);
    rate_bound_given[2] = $value$plusargs("rate_bound_tx1=%f", rate_bound[2]);
    rate_bound_given[3] = $value$plusargs("rate_bound_rx1=%f", rate_bound[3]);
    rate_bound_given[4] = $value$plusargs("rate_bound_sum=%f", rate_bound[4]);
    void'($value$plusargs("rx_sample=%d", rx_sample));
    void'($value$plusargs("poll_cycles=%d", poll_cycles));
    void'($value$plusargs("single_desc=%d", single_desc));
    void'($value$plusargs("wrap=%d", wrap_required));
    void'($value$plusargs("lane_hold_us=%d", lane_hold_us));
    void'($value$plusargs("agent=%d", agent_mode));
    void'($value$plusargs("agent_ctrl=%d", agent_ctrl));
    void'($value$plusargs("agent_poll=%d", agent_poll));
    void'($value$plusargs("balance_percent=%d", balance_percent));
    if ($value$plusargs("slot_bytes=%d", slot_bytes) && slot_bytes < 4096)
        table_offset = slot_bytes - 64;
    note("tb", $sformatf("scenario %s", scenario));
    scenario_chosen = 1;
end

// Each scenario runs in a process of its own. The simulator copies every
// timed task into the process that calls it, and one process holding all
// scenarios took most of the testbench's compile time.
`define SCENARIO_PROCESS(CHOSEN, CALL) \
    initial begin \
        wait (scenario_chosen); \
        if (CHOSEN) begin \
            CALL; \
            finish_run(); \
        end \
    end

`SCENARIO_PROCESS(scenario == "short", scenario_short())
`SCENARIO_PROCESS(scenario == "dry", scenario_dry())
`SCENARIO_PROCESS(scenario == "resets", scenario_resets())
`SCENARIO_PROCESS(scenario == "full" && agent_mode, scenario_full_agent())
`SCENARIO_PROCESS(scenario == "full" && !agent_mode, scenario_full())
`SCENARIO_PROCESS(!(scenario inside {"short", "dry", "resets", "full"}), run_case(scenario))

initial watchdog();

task automatic finish_run();
    report_round_trip();
    $display("%0t tb: scenario %s finished, errors %0d", $time, scenario, errors);
    if (errors == 0)
        $display("PASS");
    else
        $display("FAIL");
    $finish;
endtask
