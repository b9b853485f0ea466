// each domain reset alone in mid-traffic, with an access on the domain's
// port in the first cycle after its reset ends

localparam longint SCRATCH0 = 64'h03F0_0000;    // addr[25:8] parity 0: channel 0
localparam longint SCRATCH1 = 64'h03F0_0100;    // parity 1: channel 1
localparam int RESET_GRACE = 4;                  // core cycles for a reset to reach a core-side port

// No port accepts a transfer while the logic behind it is in reset. A
// core-side port learns of another domain's reset through a synchronizer,
// so it is checked from RESET_GRACE core cycles after the assertion.
int sdram0_reset_cycles, tx_reset_cycles, rx1_reset_cycles;

always @(posedge clk_core) begin
    sdram0_reset_cycles = arst_sdram0_n ? 0 : sdram0_reset_cycles + 1;
    tx_reset_cycles = arst_tx_n ? 0 : tx_reset_cycles + 1;
    rx1_reset_cycles = arst_rx1_n ? 0 : rx1_reset_cycles + 1;
    if (sdram0_reset_cycles > RESET_GRACE && (dut.t_req_ready[0] || dut.h_req_ready[0]))
        fail("tb", "channel 0 ready high during the sdram0 reset");
    if (tx_reset_cycles > RESET_GRACE && (dut.tx_ready != 2'b00))
        fail("tb", $sformatf("tx_ready %b during the tx reset", dut.tx_ready));
    if (rx1_reset_cycles > RESET_GRACE && dut.rx_valid[1])
        fail("tb", "port 1 rx_valid high during the rx1 reset");
    if (!arst_core_n && (drv_req_ready || drv_rsp_valid))
        fail("tb", "driver port ready or valid during the core reset");
end

// the bridge reads and writes nothing on the USB pins in its usb reset
int usb_reset_cycles;

always @(posedge clk_usb) begin
    usb_reset_cycles = arst_usb_n ? 0 : usb_reset_cycles + 1;
    if (usb_reset_cycles > RESET_GRACE && (!usb_rd_n || !usb_wr_n || usb_data_oe))
        fail("tb", "USB pins active during the usb reset");
end

// TX and RX used entries on both ports so far
function automatic void used_by_port(output int tx_used_n [2], output int rx_used_n [2]);
    tx_used_n = '{0, 0};
    rx_used_n = '{0, 0};
    foreach (queues[id])
        if (!queues[id].broken) begin
            if (queues[id].lane[0])
                rx_used_n[queues[id].lane / 2] += queues[id].used_count;
            else
                tx_used_n[queues[id].lane / 2] += queues[id].used_count;
        end
endfunction

// traffic resumes: new TX and RX used entries and TX frames on both ports
task automatic expect_resume(string what, int limit_us);
    int tx0 [2], rx0 [2], tx1 [2], rx1 [2];
    longint wire0 [2];
    realtime t_start;
    used_by_port(tx0, rx0);
    wire0 = '{phy0.tx_frames_good, phy1.tx_frames_good};
    t_start = $realtime;
    forever begin
        used_by_port(tx1, rx1);
        if (tx1[0] > tx0[0] && tx1[1] > tx0[1] && rx1[0] > rx0[0] && rx1[1] > rx0[1] &&
            phy0.tx_frames_good > wire0[0] && phy1.tx_frames_good > wire0[1]) begin
            note("tb", $sformatf("traffic resumed after the %s reset in %0.1f us", what,
                 ($realtime - t_start) / 1us));
            return;
        end
        if ($realtime - t_start > limit_us * 1us) begin
            fail("tb", $sformatf("traffic did not resume within %0d us of the %s reset: TX used +%0d +%0d, RX used +%0d +%0d, wire +%0d +%0d",
                 limit_us, what, tx1[0] - tx0[0], tx1[1] - tx0[1], rx1[0] - rx0[0], rx1[1] - rx0[1],
                 phy0.tx_frames_good - wire0[0], phy1.tx_frames_good - wire0[1]));
            return;
        end
        #2us;
    end
endtask

function automatic void pattern(longint seed, ref byte unsigned data[$]);
    data = {};
    for (int i = 0; i < 16; i++)
        data.push_back(8'(seed * 37 + i * 11));
endfunction

// driver port read waiting at the port when the reset ends
bit first_read_done;

task automatic first_cycle_read(longint addr, longint seed, string what);
    byte unsigned want[$];
    byte unsigned got[$];
    pattern(seed, want);
    first_read_done = 0;
    host.read_bytes(addr, 16, got);
    first_read_done = 1;
    if (got != want)
        fail("tb", $sformatf("first-cycle read of %h after the %s reset returned wrong data", addr, what));
endtask

// sdram0: requests outstanding on channel 0, each tile tag answered once,
// a driver read waiting at the port from the first cycle after release
task automatic sdram0_reset_case();
    byte unsigned data[$];
    int tags[$];
    realtime t_start;
    pattern(1, data);
    host.write_bytes(SCRATCH0, data);
    traffic_on = 0;
    arst_sdram0_n = 0;
    foreach (snoop_open[tag])
        if (snoop_open[tag] && !(^snoop_addr[tag][25:8]))
            tags.push_back(tag);
    note("tb", $sformatf("sdram0 reset with %0d tile requests outstanding on channel 0", tags.size()));
    if (tags.size() == 0)
        fail("tb", "no tile request outstanding on channel 0 at its reset");
    // the read waits at the port from before the release
    fork
        first_cycle_read(SCRATCH0, 1, "sdram0");
    join_none
    #2us;
    arst_sdram0_n = 1;
    @(posedge dut.rst_sdram0_n);
    @(posedge clk_core);
    if (!dut.h_req_valid[0])
        fail("tb", "no driver request waiting at channel 0 when the sdram0 reset ended");
    wait (first_read_done);
    note("tb", "sdram0 reset released, waiting read answered");
    t_start = $realtime;
    while (tags.size() > 0 && $realtime - t_start < 400us) begin
        foreach (tags[i])
            if (!snoop_open[tags[i]]) begin
                tags.delete(i);
                break;
            end
        #100ns;
    end
    if (tags.size() > 0)
        fail("tb", $sformatf("%0d tile requests outstanding at the sdram0 reset never answered, first tag %02x",
             tags.size(), tags[0]));
    last_progress = $realtime;
    traffic_on = 1;
    expect_resume("sdram0", 300);
endtask

// tx: frames cut with a bad FCS only, the first TX transfer after release
int  tx_first_gap = -1;

task automatic tx_reset_case();
    phy0.expect_cut_tx = 1;
    phy1.expect_cut_tx = 1;
    fork
        begin
            int cycles;
            @(posedge dut.rst_tx_n);
            cycles = 0;
            do begin
                @(posedge clk_core);
                cycles++;
            end while (!((dut.tx_valid[0] && dut.tx_ready[0]) || (dut.tx_valid[1] && dut.tx_ready[1])) && cycles < 100000);
            tx_first_gap = cycles;
        end
    join_none
    // windows before the reset, as a cut frame ends inside it
    for (int port = 0; port < 2; port++) begin
        loss_start[port].push_back($realtime - 2us);
        loss_end[port].push_back($realtime + 4us);
    end
    pulse_reset("tx", 2us);
    #20us;
    phy0.expect_cut_tx = 0;
    phy1.expect_cut_tx = 0;
    note("tb", $sformatf("first TX transfer %0d core cycles after the tx reset ended", tx_first_gap));
    expect_resume("tx", 300);
endtask

// rx1 in mid-traffic, a frame starting in the first RXC cycle after release
task automatic rx1_reset_case();
    eth_frame frame;
    longint key;
    realtime t0;
    t0 = $realtime;
    mark_rx_flushed(1);
    arst_rx1_n = 0;
    rx_pause[1] = 1;
    #2us;
    wait (phy1.rx_queue.size() == 0);
    #2us;
    frame = new();
    key = (longint'(2'b11) << 40) | rx_seq[1]++;
    make_frame(1, key, 60, frame.data);
    rx_expect[key] = frame.data;
    rx_required[key] = 1;
    arst_rx1_n = 1;
    @(posedge dut.rst_rx1_n);
    #1ns;
    phy1.send_frame(frame);
    @(posedge clk_rx1);
    if (!(phy1.rx_ctl && phy1.rxd == 4'h5))
        fail("tb", "the frame after the rx1 reset does not start in the first RXC cycle");
    loss_start[1].push_back(t0 - 2us);
    loss_end[1].push_back($realtime + 2us);
    note("tb", "rx1 reset released with a frame starting in the first cycle");
    rx_pause[1] = 0;
    expect_resume("rx1", 300);
endtask

// usb: register path quiet, a register read waiting from the first cycle
task automatic usb_reset_case();
    bit [31:0] value;
    int stall_percent;
    usb_hold = 1;
    wait (usb.expect_seq.size() == 0);
    #200ns;

    // The controller model's random RXF# stall would otherwise decide
    // whether the word is offered in the first cycle after the release.
    stall_percent = usb.rxf_stall_percent;
    usb.rxf_stall_percent = 0;
    usb.rxf_stall_left = 0;
    arst_usb_n = 0;
    #2us;
    fork
        // queued while in reset, offered at the first edge after release
        usb.reg_read(R_BRIDGE + 16'h000, value);
        begin
            #1us;
            arst_usb_n = 1;
            @(posedge dut.rst_usb_n);
            @(posedge clk_usb);
            if (usb_rxf_n)
                fail("tb", "no command word offered in the first cycle after the usb reset");
        end
    join
    usb.rxf_stall_percent = stall_percent;
    if (value != 32'h4842_0100)
        fail("tb", $sformatf("first register read after the usb reset: %h", value));
    usb_hold = 0;
    note("tb", "usb reset released, first-cycle register read answered");
    expect_resume("usb", 300);
endtask

// core: the driver stops, the tile restarts, the driver sets the queues up
// again. Nothing of the old epoch may reach the tile or the driver.
task automatic core_reset_case(vq_queue list[$]);
    byte unsigned data[$];
    realtime t0;
    int reaped;
    rx_pause[0] = 1;
    rx_pause[1] = 1;
    foreach (list[i])
        list[i].stop = 1;
    foreach (list[i])
        while (list[i].running)
            #100ns;
    foreach (list[i])
        reap(list[i], reaped);
    pattern(2, data);
    host.write_bytes(SCRATCH1, data);
    wait (host.in_flight == 0 && usb.expect_seq.size() == 0);
    traffic_on = 0;
    phy0.expect_cut_tx = 1;
    phy1.expect_cut_tx = 1;

    // everything in the tile or its FIFOs may be lost
    t0 = $realtime;
    mark_rx_flushed(0);
    mark_rx_flushed(1);
    foreach (phy0.rx_sent[i])
        if (!rx_received.exists(frame_key(phy0.rx_sent[i].data)))
            rx_flushed[frame_key(phy0.rx_sent[i].data)] = 1;
    foreach (phy1.rx_sent[i])
        if (!rx_received.exists(frame_key(phy1.rx_sent[i].data)))
            rx_flushed[frame_key(phy1.rx_sent[i].data)] = 1;
    // windows before the reset, as a TX frame it cuts ends inside it
    for (int port = 0; port < 2; port++) begin
        loss_start[port].push_back(t0 - 2us);
        loss_end[port].push_back(t0 + 4us);
    end

    // Asserted between clock edges: at an edge, the port checker and the
    // snoop would see the new reset beside the ready and request of the
    // cycle before it.
    @(negedge clk_core);
    arst_core_n = 0;
    foreach (snoop_open[tag])
        snoop_open[tag] = 0;
    fork
        first_cycle_read(SCRATCH1, 2, "core");
    join_none
    #2us;
    arst_core_n = 1;
    @(posedge dut.rst_core_n);
    @(posedge clk_core);
    if (!drv_req_valid)
        fail("tb", "no driver request waiting in the first cycle after the core reset");
    wait (first_read_done);
    note("tb", "core reset released, first-cycle read answered");
    loss_start[0].push_back(t0 - 2us);
    loss_end[0].push_back($realtime + 2us);
    loss_start[1].push_back(t0 - 2us);
    loss_end[1].push_back($realtime + 2us);

    // chains in flight are abandoned and their TX frames excused
    foreach (list[i]) begin
        vq_queue q;
        q = list[i];
        foreach (q.posted[k]) begin
            if (!q.posted[k].rx)
                tx_expect.delete(q.posted[k].key);
            q.to_post++;
        end
        q.posted = {};
        q.free_desc = {};
        for (int d = 0; d < q.size; d++)
            q.free_desc.push_back(d);
        q.avail_idx = 0;
        q.used_seen = 0;
        q.used_event = 0;
        q.irq_flag = 0;
        q.irq_expected = {};
        device_used[q.id] = 0;
        group_old[q.id] = {};
        group_new[q.id] = {};
    end

    // set-up as at bring-up
    poll_reg(R_TILE + 16'h004, 32'h1, 100, "tile init_done after the core reset");
    poll_reg(R_HME0 + 16'h004, 32'h1, 300, "SDRAM 0 ready after the core reset");
    poll_reg(R_HME1 + 16'h004, 32'h1, 300, "SDRAM 1 ready after the core reset");
    reg_wr(R_HME0 + 16'h010, 32'd50);
    reg_wr(R_HME0 + 16'h014, 32'd150);
    reg_wr(R_HME1 + 16'h010, 32'd50);
    reg_wr(R_HME1 + 16'h014, 32'd150);
    reg_wr(R_ETH0 + 16'h018, {16'd4, 16'd0});
    reg_wr(R_ETH1 + 16'h018, {16'd4, 16'd1});
    reg_wr(R_ETH0 + 16'h004, 32'h2);
    reg_wr(R_ETH1 + 16'h004, 32'h2);
    poll_reg(R_ETH0 + 16'h008, 32'h1, 300, "port 0 link after the core reset");
    poll_reg(R_ETH1 + 16'h008, 32'h1, 300, "port 1 link after the core reset");
    foreach (list[i])
        setup_queue(list[i]);
    phy0.expect_cut_tx = 0;
    phy1.expect_cut_tx = 0;
    foreach (list[i]) begin
        automatic vq_queue q = list[i];
        q.stop = 0;
        fork
            service(q);
        join_none
    end
    rx_pause[0] = 0;
    rx_pause[1] = 0;
    last_progress = $realtime;
    traffic_on = 1;
    note("tb", "queues set up again after the core reset");
    expect_resume("core", 300);
endtask

// each domain alone, then drain
task automatic scenario_resets();
    vq_queue list[$];
    realtime t_traffic;
    realtime t_traffic_end;
    int open_tags;

    bring_up();
    usb.txe_stall_percent = 20;
    usb.rxf_stall_percent = 20;
    host.rsp_stall_percent = 20;
    phy0.ppm = 100.0;
    phy0.wander_ppm = 50.0;
    phy1.ppm = -100.0;
    phy1.wander_ppm = 50.0;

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
    rx_keep_sending = 1;

    fork
        rx_generator(0, rx_frames);
        rx_generator(1, rx_frames);
        begin
            #40us;
            sdram0_reset_case();
            tx_reset_case();
            rx1_reset_case();
            usb_reset_case();
            core_reset_case(list);
            // no new TX chains, so the run drains; a post in progress
            // can take the count below 0, so it is cleared for a while
            repeat (50) begin
                foreach (list[i])
                    if (!list[i].lane[0])
                        list[i].to_post = 0;
                #1us;
            end
            rx_keep_sending = 0;
        end
    join

    drain(list, timeout_us);
    traffic_on = 0;

    // A doorbell from the driver's last pass can start a visit after the
    // queues stop, so the requests still open are given 50 us to be
    // answered once every service loop has ended. A lost one stays open.
    t_traffic_end = $realtime;
    foreach (list[i])
        while (list[i].running && $realtime - t_traffic_end < 50us)
            #100ns;
    t_traffic_end = $realtime;
    do begin
        open_tags = 0;
        foreach (snoop_open[tag])
            open_tags += snoop_open[tag];
        if (open_tags > 0)
            #100ns;
    end while (open_tags > 0 && $realtime - t_traffic_end < 50us);
    if (open_tags > 0)
        fail("tb", $sformatf("%0d tile requests never answered at the end", open_tags));
    report_rates(t_traffic);
    report_counters();
    final_checks();
endtask
