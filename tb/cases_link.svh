// link loss at line rate on one port while the other port runs

int  link_outage_us = 300;
int  link_mdio_poll = 4;       // MDIO poll period in units of 1,024 core cycles
int  link_free_us = 20;        // every walk context of the port free after link_up falls
int  link_settle_us = 150;     // every head taken completed or given back after link_up falls
int  link_detect_ns = 2000;    // link_up falls after the pull or the clock stop
bit  link_watch [2];           // set from the moment the port's contexts are free

// No walk may start on a port whose link is down once its contexts are free.
always @(posedge clk_core)
    for (int port = 0; port < 2; port++) begin
        if (dut.link_up[port])
            link_watch[port] = 0;
        else if (link_watch[port] && lane_walks(2 * port) + lane_walks(2 * port + 1) > 0)
            fail("tb", $sformatf("port %0d: walk started while its link is down (TX %0d, RX %0d contexts)",
                 port, lane_walks(2 * port), lane_walks(2 * port + 1)));
    end

function automatic bit phy_rx_busy(int port);
    return port == 0 ? phy0.rx_ctl : phy1.rx_ctl;
endfunction

function automatic void phy_link(int port, bit stop_clock, bit down);
    if (port == 0) begin
        if (stop_clock) phy0.rxc_hold = down; else phy0.link_lost = down;
    end else begin
        if (stop_clock) phy1.rxc_hold = down; else phy1.link_lost = down;
    end
endfunction

// Good frames the PHY started between two times. The MAC must drop, and
// count in RX_LINK_DROP, every frame that starts while link_up is low.
function automatic int phy_frames_started(int port, realtime t0, realtime t1);
    eth_frame sent[$];
    int count;
    sent = port == 0 ? phy0.rx_sent : phy1.rx_sent;
    count = 0;
    foreach (sent[i])
        if (!sent[i].bad_fcs && sent[i].t_start > t0 && sent[i].t_start < t1)
            count++;
    return count;
endfunction

// TX and RX used entries and good TX frames of one port
function automatic void port_progress(int port, output int tx_used_n, output int rx_used_n,
                                      output longint wire_n);
    tx_used_n = 0;
    rx_used_n = 0;
    foreach (queues[id])
        if (!queues[id].broken && queues[id].lane / 2 == port) begin
            if (queues[id].lane[0])
                rx_used_n += queues[id].used_count;
            else
                tx_used_n += queues[id].used_count;
        end
    wire_n = port == 0 ? phy0.tx_frames_good : phy1.tx_frames_good;
endfunction

// One outage of a port under line-rate traffic. The cable pull keeps RXC
// running with the link status down. The clock stop holds RXC and leaves
// the PHY's link status up, so only the clock monitor can see it.
task automatic link_outage(int port, bit stop_clock);
    string     what;
    int        window;
    int        tx_lane;
    int        rx_lane;
    int        held_tx;
    int        held_rx;
    int        tx0, rx0, tx1, rx1;
    longint    wire0, wire1;
    bit [31:0] down_drops0;
    bit [31:0] down_drops1;
    int        down_inner;
    int        down_outer;
    realtime   t_start;
    realtime   t_cut;
    realtime   t_fall;
    realtime   t_free;
    realtime   t_back;
    realtime   t_up;

    what = stop_clock ? "RXC stop" : "cable pull";
    tx_lane = 2 * port;
    rx_lane = 2 * port + 1;

    // every RX context held, TX walks in flight, and a frame half way in
    t_start = $realtime;
    while ($realtime - t_start < 200us) begin
        @(posedge clk_core);
        if (lane_walks(rx_lane) == 16 && lane_walks(tx_lane) > 0 && phy_rx_busy(port))
            break;
    end
    #200ns;
    held_tx = lane_walks(tx_lane);
    held_rx = lane_walks(rx_lane);
    note("tb", $sformatf("port %0d %s with %0d TX and %0d RX walks held, RX frame on the wire %0d",
         port, what, held_tx, held_rx, phy_rx_busy(port)));
    if (held_rx < 16 || held_tx == 0 || !phy_rx_busy(port))
        fail("tb", $sformatf("port %0d %s: wanted 16 RX walks, a TX walk and a frame on the wire", port, what));

    c_rd((port == 0 ? R_ETH0 : R_ETH1) + 16'h058, down_drops0);
    t_cut = $realtime;
    window = loss_start[port].size();
    loss_start[port].push_back(t_cut - 2us);
    loss_end[port].push_back(t_cut + 1s);
    phy_link(port, stop_clock, 1);

    // link_up falls, then every walk context of the port goes free
    while (dut.link_up[port] && $realtime - t_cut < 20us)
        @(posedge clk_core);
    t_fall = $realtime;
    note("tb", $sformatf("port %0d link_up fell %0.0f ns after the %s", port, (t_fall - t_cut) / 1ns, what));
    if (t_fall - t_cut > link_detect_ns * 1ns)
        fail("tb", $sformatf("port %0d link_up fell %0.0f ns after the %s, bound %0d ns", port,
             (t_fall - t_cut) / 1ns, what, link_detect_ns));
    while (lane_walks(tx_lane) + lane_walks(rx_lane) > 0 && $realtime - t_fall < 400us)
        @(posedge clk_core);
    t_free = $realtime;
    note("tb", $sformatf("port %0d walk contexts free %0.2f us after link_up fell", port, (t_free - t_fall) / 1us));
    if (t_free - t_fall > link_free_us * 1us)
        fail("tb", $sformatf("port %0d walk contexts free %0.2f us after link_up fell, bound %0d us (TX %0d, RX %0d still held)",
             port, (t_free - t_fall) / 1us, link_free_us, lane_walks(tx_lane), lane_walks(rx_lane)));
    link_watch[port] = !dut.link_up[port];

    // Every head taken is completed or given back, so last_avail_idx comes
    // to equal used idx in each context of the port. A TX completion can
    // wait for its abort beat until the TX FIFO has drained to the wire.
    foreach (queues[id])
        if (queues[id].lane / 2 == port && !queues[id].broken) begin
            bit [2:0] state;
            bit [15:0] last_avail;
            bit [15:0] used_idx;
            do
                c_readback(id, state, last_avail, used_idx);
            while (last_avail != used_idx && $realtime - t_fall < link_settle_us * 1us);
            note("tb", $sformatf("queue %0d lane %0d during the %s: last_avail_idx %0d, used idx %0d at %0.1f us after link_up fell",
                 id, queues[id].lane, what, last_avail, used_idx, ($realtime - t_fall) / 1us));
            if (last_avail != used_idx)
                fail("tb", $sformatf("queue %0d: last_avail_idx %0d and used idx %0d differ %0d us after link_up fell",
                     id, last_avail, used_idx, link_settle_us));
        end

    while ($realtime - t_cut < link_outage_us * 1us)
        #1us;
    t_back = $realtime;
    phy_link(port, stop_clock, 0);

    // the link bit of the PHY latches low, so a pull takes two polls to clear
    while (!dut.link_up[port] && $realtime - t_back < 400us)
        @(posedge clk_core);
    t_up = $realtime;
    if (!dut.link_up[port])
        fail("tb", $sformatf("port %0d link_up still low 400 us after the %s ended", port, what));
    loss_end[port][window] = t_up + 2us;
    note("tb", $sformatf("port %0d link_up rose %0.1f us after the %s ended", port, (t_up - t_back) / 1us, what));

    // Every frame started while link_up was low is dropped at the MAC and
    // counted. The margin of 1 us covers the synchronizer and frames on the
    // wire as link_up changes.
    #5us;
    c_rd((port == 0 ? R_ETH0 : R_ETH1) + 16'h058, down_drops1);
    down_inner = phy_frames_started(port, t_fall + 1us, t_up - 1us);
    down_outer = phy_frames_started(port, t_cut - 1us, t_up + 1us);
    note("tb", $sformatf("port %0d RX_LINK_DROP +%0d over the %s, %0d to %0d frames started while link_up was low",
         port, down_drops1 - down_drops0, what, down_inner, down_outer));
    if (down_drops1 - down_drops0 < down_inner || down_drops1 - down_drops0 > down_outer)
        fail("tb", $sformatf("port %0d: RX_LINK_DROP +%0d over the %s, expected %0d to %0d",
             port, down_drops1 - down_drops0, what, down_inner, down_outer));

    // the port's traffic comes back with nothing done by the driver
    port_progress(port, tx0, rx0, wire0);
    t_start = $realtime;
    do begin
        #1us;
        port_progress(port, tx1, rx1, wire1);
    end while (!(tx1 > tx0 && rx1 > rx0 && wire1 > wire0) && $realtime - t_start < 300us);
    if (tx1 > tx0 && rx1 > rx0 && wire1 > wire0)
        note("tb", $sformatf("port %0d traffic resumed %0.1f us after link_up rose", port,
             ($realtime - t_start) / 1us));
    else
        fail("tb", $sformatf("port %0d traffic did not resume within 300 us of the %s: TX used +%0d, RX used +%0d, wire +%0d",
             port, what, tx1 - tx0, rx1 - rx0, wire1 - wire0));
    check_window_rates(1 - port, t_fall, t_up, $sformatf("during the port %0d %s", port, what));
endtask

// Both ports at line rate in both directions. A cable pull on port 0, then
// an RXC stop on port 1, each while the other port carries its traffic.
task automatic case_link();
    void'($value$plusargs("link_free_us=%d", link_free_us));
    void'($value$plusargs("link_settle_us=%d", link_settle_us));
    void'($value$plusargs("mdio_poll=%d", link_mdio_poll));

    // After a pull the PHY's link bit reads low once more, so link_up comes
    // back up to two poll periods after the PHY, and the port FIFO takes
    // the frames of that time.
    c_wr(R_ETH0 + 16'h018, {16'(link_mdio_poll), 16'd0});
    c_wr(R_ETH1 + 16'h018, {16'(link_mdio_poll), 16'd1});
    phy0.ppm = 50.0;
    phy1.ppm = -50.0;
    capture_rx = 1;
    line_rate_queues(4'b1111, case_list);
    start_rx(2'b11);
    #200us;
    for (int port = 0; port < 2; port++) begin
        link_outage(port, port == 1);
        #100us;
    end
endtask

// ---------------------------------------------------------------------------
// MDIO poll period

// Intervals between consecutive BMSR reads of one port, in core cycles. The
// read that follows the MDIO_POLL write may still have been timed by the
// old period, so the intervals start at the read after it.
task automatic expect_poll_period(int port, int first, int period, realtime core_period);
    realtime times[$];
    times = port == 0 ? phy0.bmsr_read_time : phy1.bmsr_read_time;
    if (times.size() < first + 5) begin
        fail("tb", $sformatf("port %0d: %0d BMSR reads after MDIO_POLL was written, 5 needed",
             port, times.size() - first));
        return;
    end
    for (int k = first + 2; k < first + 5; k++) begin
        real cycles;
        cycles = (times[k] - times[k - 1]) / core_period;
        note("tb", $sformatf("port %0d: BMSR reads at %0.2f and %0.2f us, %0.1f core cycles apart",
             port, times[k - 1] / 1us, times[k] / 1us, cycles));
        if (cycles < period * 1024 - 0.01 || cycles > period * 1024 + 0.01)
            fail("tb", $sformatf("port %0d: BMSR reads %0.1f core cycles apart, MDIO_POLL period %0d asks for %0d",
                 port, cycles, period, period * 1024));
    end
endtask

// Port 0 polls every 8 units and port 1 every 4, both running at once. Each
// BMSR read is timed at the PHY model's MDC edge that ends its header.
task automatic case_mdio();
    realtime core_period;
    realtime t_start;
    int first [2];

    @(posedge clk_core);
    t_start = $realtime;
    @(posedge clk_core);
    core_period = $realtime - t_start;

    c_wr(R_ETH0 + 16'h018, {16'd8, 16'd0});
    c_wr(R_ETH1 + 16'h018, {16'd4, 16'd1});
    first = '{phy0.bmsr_read_time.size(), phy1.bmsr_read_time.size()};
    t_start = $realtime;
    while ((phy0.bmsr_read_time.size() < first[0] + 5 || phy1.bmsr_read_time.size() < first[1] + 5) &&
           $realtime - t_start < 1200us)
        #1us;
    expect_poll_period(0, first[0], 8, core_period);
    expect_poll_period(1, first[1], 4, core_period);

    expect_reg_value(R_ETH0 + 16'h018, {16'd8, 16'd0}, "port 0 MDIO_POLL");

    // links still up on both ports
    c_poll(R_ETH0 + 16'h008, 32'h1, 10, "port 0 link");
    c_poll(R_ETH1 + 16'h008, 32'h1, 10, "port 1 link");
endtask
