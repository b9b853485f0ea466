// SDRAM domain resets at full rate, and a TX frame in the first cycle after a tx reset

int  memreset_outstanding = 20;    // tile requests open on the channel at its reset

// Both channels' ports must hold ready low through their own SDRAM reset.
int  sdram_reset_cycles [2];

always @(posedge clk_core) begin
    sdram_reset_cycles[0] = arst_sdram0_n ? 0 : sdram_reset_cycles[0] + 1;
    sdram_reset_cycles[1] = arst_sdram1_n ? 0 : sdram_reset_cycles[1] + 1;
    for (int c = 0; c < 2; c++)
        if (sdram_reset_cycles[c] > RESET_GRACE && (dut.t_req_ready[c] || dut.h_req_ready[c]))
            fail("tb", $sformatf("channel %0d ready high during the sdram%0d reset", c, c));
end

function automatic void open_on_channel(int channel, ref int tags[$]);
    tags = {};
    foreach (snoop_open[tag])
        if (snoop_open[tag] && (^snoop_addr[tag][25:8]) == channel)
            tags.push_back(tag);
endfunction

function automatic void sdram_reset_pin(int channel, bit value);
    if (channel == 0)
        arst_sdram0_n = value;
    else
        arst_sdram1_n = value;
endfunction

function automatic bit sdram_reset_synced(int channel);
    return channel == 0 ? dut.rst_sdram0_n : dut.rst_sdram1_n;
endfunction

// Reset one SDRAM domain once enough tile requests are open on its channel.
// Every one of them must be answered, once, and a driver read waiting at the
// channel's host port must be there in the first core cycle after release.
task automatic sdram_full_reset(int channel);
    byte unsigned data[$];
    int tags[$];
    int most;
    realtime t_start;
    realtime t_release;
    longint scratch;

    scratch = channel == 0 ? SCRATCH0 : SCRATCH1;
    pattern(10 + channel, data);
    host.write_bytes(scratch, data);

    t_start = $realtime;
    most = 0;
    while ($realtime - t_start < 200us) begin
        @(posedge clk_core);
        #1ns;
        open_on_channel(channel, tags);
        if (tags.size() > most)
            most = tags.size();
        if (tags.size() >= memreset_outstanding)
            break;
    end
    sdram_reset_pin(channel, 0);
    traffic_on = 0;
    note("tb", $sformatf("sdram%0d reset with %0d tile requests outstanding on channel %0d", channel,
         tags.size(), channel));
    if (tags.size() < memreset_outstanding)
        fail("tb", $sformatf("sdram%0d: at most %0d tile requests outstanding in 200 us, %0d wanted",
             channel, most, memreset_outstanding));

    fork
        first_cycle_read(scratch, 10 + channel, $sformatf("sdram%0d", channel));
    join_none
    #2us;
    sdram_reset_pin(channel, 1);
    while (!sdram_reset_synced(channel))
        @(posedge clk_core);
    t_release = $realtime;
    if (!dut.h_req_valid[channel])
        fail("tb", $sformatf("no driver request waiting at channel %0d when the sdram%0d reset ended",
             channel, channel));
    while (!dut.t_req_ready[channel] && $realtime - t_release < 400us)
        @(posedge clk_core);
    note("tb", $sformatf("channel %0d ready %0.1f us after the sdram%0d reset ended", channel,
         ($realtime - t_release) / 1us, channel));
    wait (first_read_done);

    t_start = $realtime;
    while (tags.size() > 0 && $realtime - t_start < 400us) begin
        foreach (tags[i])
            if (!snoop_open[tags[i]]) begin
                tags.delete(i);
                break;
            end
        #20ns;
    end
    if (tags.size() > 0)
        fail("tb", $sformatf("%0d tile requests outstanding at the sdram%0d reset never answered, first tag %02x",
             tags.size(), channel, tags[0]));
    else
        note("tb", $sformatf("every tile request open at the sdram%0d reset answered %0.1f us after the release",
             channel, ($realtime - t_release) / 1us));
    last_progress = $realtime;
    traffic_on = 1;
endtask

// TX stream of port 0 from the first cycle of tx_ready after the tx reset:
// whether a beat was there, and the key of the frame it starts
bit      tx_first_armed;
bit      tx_first_taking;
int      tx_first_beat;
longint  tx_first_key;
bit      tx_first_seen;
bit      tx_first_valid;
bit      tx_first_abort;

always @(posedge clk_core) begin
    if (tx_first_armed && dut.tx_ready[0]) begin
        tx_first_armed = 0;
        tx_first_seen = 1;
        tx_first_valid = dut.tx_valid[0];
        tx_first_taking = dut.tx_valid[0];
        tx_first_beat = 0;
        tx_first_key = 0;
    end
    if (tx_first_taking && dut.tx_valid[0] && dut.tx_ready[0]) begin
        for (int b = 0; b < 4; b++) begin
            int index;
            index = 4 * tx_first_beat + b;
            if (index >= 14 && index < 22)
                tx_first_key[8 * (index - 14) +: 8] = dut.tx_data[8 * b +: 8];
        end
        tx_first_beat++;
        if (dut.tx_last[0]) begin
            tx_first_taking = 0;
            tx_first_abort = dut.tx_abort[0];
        end
    end
end

// Port 0 is left with no TX walk, so that the frame posted during the reset
// waits at the port and is taken in the first cycle of tx_ready. Port 1
// keeps sending and its frame on the wire is cut.
task automatic tx_first_cycle_reset(vq_queue list[$]);
    int saved [int];
    realtime t_start;
    realtime t_release;
    int window;
    bit wait_for_beat;

    wait_for_beat = !$test$plusargs("tx_first_early");
    foreach (list[i])
        if (list[i].lane == 0) begin
            saved[i] = list[i].to_post;
            list[i].to_post = 0;
        end
    t_start = $realtime;
    while ($realtime - t_start < 300us) begin
        bit idle;
        idle = lane_walks(0) == 0 && !dut.tx_valid[0] && !`TILE.g_lane[0].cp_valid;
        foreach (saved[i])
            if (list[i].posted.size() > 0)
                idle = 0;
        if (idle)
            break;
        #100ns;
    end
    if (lane_walks(0) != 0 || dut.tx_valid[0])
        fail("tb", "lane 0 still busy 300 us after its posts stopped");

    phy0.expect_cut_tx = 1;
    phy1.expect_cut_tx = 1;
    window = loss_start[0].size();
    for (int port = 0; port < 2; port++) begin
        loss_start[port].push_back($realtime - 2us);
        loss_end[port].push_back($realtime + 1s);
    end
    arst_tx_n = 0;
    #2us;
    foreach (saved[i]) begin
        list[i].to_post = saved[i];
        list[i].irq_flag = 1;
    end

    // the first beat of the next frame waits at the port in reset
    t_start = $realtime;
    while (wait_for_beat && !dut.tx_valid[0] && $realtime - t_start < 100us)
        @(posedge clk_core);
    if (wait_for_beat && !dut.tx_valid[0])
        fail("tb", "no port 0 TX beat offered within 100 us of the posts in the tx reset");
    #1us;
    tx_first_seen = 0;
    tx_first_armed = 1;
    arst_tx_n = 1;
    @(posedge dut.rst_tx_n);
    t_release = $realtime;
    while (!tx_first_seen && $realtime - t_release < 10us)
        @(posedge clk_core);
    for (int port = 0; port < 2; port++)
        loss_end[port][window] = $realtime + 2us;
    if (!tx_first_seen)
        fail("tb", "port 0 tx_ready did not rise within 10 us of the tx reset");
    else if (!tx_first_valid)
        fail("tb", "no port 0 TX beat taken in the first cycle of tx_ready after the tx reset");
    else
        note("tb", $sformatf("port 0 TX beat taken in the first cycle of tx_ready, %0.0f ns after the tx reset ended",
             ($realtime - t_release) / 1ns));

    // that frame must reach the wire whole, with its bytes as posted
    t_start = $realtime;
    while (!(!tx_first_taking && tx_wire.exists(tx_first_key)) && $realtime - t_start < 100us)
        #100ns;
    if (tx_first_valid) begin
        if (tx_first_abort)
            fail("tb", $sformatf("the frame taken in the first cycle after the tx reset was aborted (key %h)",
                 tx_first_key));
        else if (!tx_wire.exists(tx_first_key))
            fail("tb", $sformatf("the frame taken in the first cycle after the tx reset (key %h) never reached the wire",
                 tx_first_key));
        else
            note("tb", $sformatf("frame %h taken in the first cycle after the tx reset reached the wire", tx_first_key));
    end
    #10us;
    phy0.expect_cut_tx = 0;
    phy1.expect_cut_tx = 0;
endtask

// 64-byte frames at line rate on TX and 1 Mpps on RX of both ports. Each
// SDRAM domain is reset alone with 20 or more requests open on its channel,
// sdram1 first, then the tx domain with a frame placed at its release.
task automatic case_memreset();
    void'($value$plusargs("memreset_outstanding=%d", memreset_outstanding));
    phy0.ppm = 50.0;
    phy1.ppm = -50.0;
    capture_rx = 1;
    line_rate_queues(4'b1111, case_list);
    start_rx(2'b11);
    #100us;
    for (int step = 0; step < 3; step++) begin
        if (step < 2)
            sdram_full_reset(1 - step);
        else
            tx_first_cycle_reset(case_list);
        expect_ports_resume(step == 0 ? "sdram1 reset" : step == 1 ? "sdram0 reset" : "tx reset", 300);
        #50us;
    end
endtask
