// directed top-level cases, chosen with +scenario=<name> like the base scenarios

// The simulator copies a timed task into every place that calls it, and the
// scenario process had grown too large to compile. The heavy driver steps of
// these cases therefore run in one process each and are reached through a
// request, and each case is written so that it calls a step from one place.
typedef enum {STEP_WRITE, STEP_READ, STEP_SETUP, STEP_POST, STEP_REAP} case_step_kind;

class case_step;
    case_step_kind kind;
    vq_queue       q;
    bit [15:0]     address;
    bit [31:0]     value;
    int            count;
    bit            done;
endclass

case_step  reg_steps[$];
case_step  setup_steps[$];
case_step  post_steps[$];
case_step  reap_steps[$];
vq_queue   service_starts[$];

initial forever begin
    case_step step;
    while (reg_steps.size() == 0)
        @(posedge clk_core);
    step = reg_steps.pop_front();
    if (step.kind == STEP_WRITE)
        reg_wr(step.address, step.value);
    else
        reg_rd(step.address, step.value);
    step.done = 1;
end

initial forever begin
    case_step step;
    while (setup_steps.size() == 0)
        @(posedge clk_core);
    step = setup_steps.pop_front();
    setup_queue(step.q);
    layout_queue(step.q);
    step.done = 1;
end

initial forever begin
    case_step step;
    while (post_steps.size() == 0)
        @(posedge clk_core);
    step = post_steps.pop_front();
    post_ready(step.q);
    step.done = 1;
end

initial forever begin
    case_step step;
    while (reap_steps.size() == 0)
        @(posedge clk_core);
    step = reap_steps.pop_front();
    reap_block(step.q, step.count);
    step.done = 1;
end

initial forever begin
    while (service_starts.size() == 0)
        @(posedge clk_core);
    begin
        automatic vq_queue q = service_starts.pop_front();
        fork
            service_line_rate(q);
        join_none
    end
end

task automatic step_run(case_step step, ref case_step steps[$]);
    steps.push_back(step);
    while (!step.done)
        @(posedge clk_core);
endtask

task automatic c_wr(input bit [15:0] address, input bit [31:0] value);
    case_step step = new();
    step.kind = STEP_WRITE;
    step.address = address;
    step.value = value;
    step_run(step, reg_steps);
endtask

task automatic c_rd(input bit [15:0] address, output bit [31:0] value);
    case_step step = new();
    step.kind = STEP_READ;
    step.address = address;
    step_run(step, reg_steps);
    value = step.value;
endtask

// set up and lay out a queue of the line-rate driver
task automatic c_setup(vq_queue q);
    case_step step = new();
    step.kind = STEP_SETUP;
    step.q = q;
    step_run(step, setup_steps);
endtask

task automatic c_post(vq_queue q);
    case_step step = new();
    step.kind = STEP_POST;
    step.q = q;
    step_run(step, post_steps);
endtask

task automatic c_reap(vq_queue q, output int reaped);
    case_step step = new();
    step.kind = STEP_REAP;
    step.q = q;
    step_run(step, reap_steps);
    reaped = step.count;
endtask

function automatic void start_service(vq_queue list[$]);
    foreach (list[i])
        service_starts.push_back(list[i]);
endfunction

// the queues whose progress the watchdog and the drain follow
function automatic void traffic_begin(vq_queue list[$]);
    traffic_list = list;
    last_progress = $realtime;
    traffic_on = 1;
endfunction

task automatic c_wait_not_busy(output bit [31:0] status);
    for (int tries = 0; tries < 5000; tries++) begin
        c_rd(R_TILE + 16'h004, status);
        if (!status[2])
            return;
    end
    fail("tb", "tile STATUS.busy stuck");
endtask

// a queue command on the queue in QSEL; the status after it
task automatic c_command(input int id, input int command, output bit [31:0] status);
    c_wr(R_TILE + 16'h010, id);
    c_wr(R_TILE + 16'h014, command);
    c_wait_not_busy(status);
endtask

// state, last_avail_idx and used idx of a queue's context, through READBACK
task automatic c_readback(input int id, output bit [2:0] state, output bit [15:0] last_avail,
                          output bit [15:0] used_idx);
    bit [31:0] value;
    c_command(id, 3, value);
    if (value[3])
        fail("tb", $sformatf("READBACK of queue %0d failed, STATUS %h", id, value));
    c_rd(R_TILE + 16'h040, value);
    state = value[2:0];
    c_rd(R_TILE + 16'h044, value);
    last_avail = value[15:0];
    c_rd(R_TILE + 16'h048, value);
    used_idx = value[15:0];
endtask

task automatic expect_reg_value(input bit [15:0] address, input bit [31:0] value, input string what);
    bit [31:0] read_value;
    c_rd(address, read_value);
    if (read_value != value)
        fail("tb", $sformatf("%s: register %h reads %h, expected %h", what, address, read_value, value));
endtask

task automatic c_poll(input bit [15:0] address, input bit [31:0] mask, input int limit_us, input string what);
    bit [31:0] value;
    realtime t_start;
    t_start = $realtime;
    forever begin
        c_rd(address, value);
        if ((value & mask) == mask)
            return;
        if ($realtime - t_start > limit_us * 1us) begin
            fail("tb", $sformatf("%s: register %h still %h after %0d us", what, address, value, limit_us));
            return;
        end
        #2us;
    end
endtask

// what a case leaves for the common ending
vq_queue  case_list[$];
realtime  case_t_traffic;

`include "cases_link.svh"
`include "cases_reset.svh"
`include "cases_ctx.svh"
`include "cases_order.svh"
`include "cases_usb.svh"
`include "cases_regs.svh"

// Each case runs in a process of its own, started by name, so that no one
// process of the simulator holds every case.
string    case_name;
bit       case_done;

`define CASE_PROCESS(NAME, TASK) \
    initial begin \
        while (case_name != NAME) \
            @(posedge clk_core); \
        TASK(); \
        case_done = 1; \
    end

`CASE_PROCESS("link", case_link)
`CASE_PROCESS("memreset", case_memreset)
`CASE_PROCESS("ecc", case_ecc)
`CASE_PROCESS("allqueues", case_all_queues)
`CASE_PROCESS("stop", case_stop)
`CASE_PROCESS("stall", case_stall)
`CASE_PROCESS("window", case_window)
`CASE_PROCESS("malrate", case_malrate)
`CASE_PROCESS("usb", case_usb)
`CASE_PROCESS("regs", case_regs)
`CASE_PROCESS("mdio", case_mdio)

task automatic run_case(string name);
    case (name)
        "link", "memreset", "ecc", "allqueues", "stop", "stall", "window", "malrate", "usb", "regs", "mdio": ;
        default: begin
            fail("tb", {"unknown scenario ", name});
            return;
        end
    endcase
    bring_up();
    case_name = name;
    while (!case_done)
        @(posedge clk_core);
    finish_traffic(case_list, 2000);
    if (case_list.size() > 0)
        report_rates(case_t_traffic);
    check_port_counters();
    report_missing_rx(0);
    report_missing_rx(1);
    final_checks();
endtask

// where each RX frame that final_checks will report was last seen
function automatic void report_missing_rx(int port);
    eth_frame sent[$];
    sent = port == 0 ? phy0.rx_sent : phy1.rx_sent;
    foreach (sent[i]) begin
        longint key;
        key = frame_key(sent[i].data);
        if (!sent[i].bad_fcs && !rx_received.exists(key) && !rx_may_be_lost(port, sent[i]))
            note("tb", $sformatf("port %0d RX frame %h on the wire %0.1f to %0.1f us, %s", port, key,
                 sent[i].t_start / 1us, sent[i].t_end / 1us,
                 rx_taken_time.exists(key) ? $sformatf("taken by the tile at %0.1f us", rx_taken_time[key] / 1us)
                                           : "never taken by the tile"));
    end
endfunction

// a good frame dropped at a full port FIFO, with what the port's RX lane holds
always @(posedge clk_rx0)
    if (dut.u_eth0.rx_ev_nospace)
        note("tb", $sformatf("port 0 RX FIFO full, good frame dropped; lane 1 holds %0d walks, link_up %0d",
             lane_walks(1), dut.link_up[0]));

always @(posedge clk_rx1)
    if (dut.u_eth1.rx_ev_nospace)
        note("tb", $sformatf("port 1 RX FIFO full, good frame dropped; lane 3 holds %0d walks, link_up %0d",
             lane_walks(3), dut.link_up[1]));

// walk contexts in use in one lane's fetch slice
function automatic int lane_walks(int lane);
    case (lane)
        0: return $countones(`TILE.g_lane[0].u_fetch.active);
        1: return $countones(`TILE.g_lane[1].u_fetch.active);
        2: return $countones(`TILE.g_lane[2].u_fetch.active);
        default: return $countones(`TILE.g_lane[3].u_fetch.active);
    endcase
endfunction

// queues of the line-rate driver on the lanes selected, set up and started
task automatic line_rate_queues(input bit [3:0] lanes, output vq_queue list[$]);
    list = {};
    for (int n = 0; n < 4 * queues_per_lane; n++) begin
        vq_queue q;
        if (!lanes[n % 4])
            continue;
        q = new_queue(n, n % 4, queue_log2, 64'h0040_0000 * (n + 1));
        q.frame_min = frame_min;
        q.frame_max = frame_max;
        q.shapes_mixed = mixed;
        q.event_ahead = event_ahead;
        q.to_post = q.lane[0] ? 0 : tx_frames;
        snoop_register(q);
        c_setup(q);
        list.push_back(q);
    end
    note("ref", "queues laid out");
    publish_check = 1;
    case_t_traffic = $realtime;
    traffic_begin(list);
    start_service(list);
endtask

// new TX and RX used entries and good TX frames on both ports
task automatic expect_ports_resume(string what, int limit_us);
    int tx0 [2], rx0 [2], tx1 [2], rx1 [2];
    longint wire0 [2], wire1 [2];
    realtime t_start;
    bit resumed;
    for (int port = 0; port < 2; port++)
        port_progress(port, tx0[port], rx0[port], wire0[port]);
    t_start = $realtime;
    do begin
        #1us;
        resumed = 1;
        for (int port = 0; port < 2; port++) begin
            port_progress(port, tx1[port], rx1[port], wire1[port]);
            if (!(tx1[port] > tx0[port] && rx1[port] > rx0[port] && wire1[port] > wire0[port]))
                resumed = 0;
        end
    end while (!resumed && $realtime - t_start < limit_us * 1us);
    if (resumed)
        note("tb", $sformatf("traffic resumed on both ports %0.1f us after the %s", ($realtime - t_start) / 1us, what));
    else
        fail("tb", $sformatf("traffic did not resume within %0d us of the %s: TX used +%0d +%0d, RX used +%0d +%0d, wire +%0d +%0d",
             limit_us, what, tx1[0] - tx0[0], tx1[1] - tx0[1], rx1[0] - rx0[0], rx1[1] - rx0[1],
             wire1[0] - wire0[0], wire1[1] - wire0[1]));
endtask

// RX frames on the ports selected until traffic_done
task automatic start_rx(bit [1:0] ports);
    traffic_done = 0;
    fork
        if (ports[0])
            rx_generator(0, 1 << 30);
        if (ports[1])
            rx_generator(1, 1 << 30);
    join_none
endtask

// every TX frame posted is on the wire, or was completed while its port was down
function automatic bit tx_settled();
    foreach (tx_expect[key])
        if (!tx_wire.exists(key)) begin
            int port;
            port = queues[int'(key >> 32)].lane / 2;
            if (!tx_used.exists(key) || !in_loss_window(port, tx_post_time[key], tx_used_time[key]))
                return 0;
        end
    return 1;
endfunction

// no new TX chains or RX frames, then wait for the rest to drain
task automatic finish_traffic(vq_queue list[$], int limit_us);
    realtime t_start;
    traffic_done = 1;
    foreach (list[i])
        if (!list[i].lane[0])
            list[i].to_post = 0;
    t_start = $realtime;
    while ($realtime - last_progress < 100us && $realtime - t_start < limit_us * 1us) begin
        if (drained(list))
            if (tx_settled())
                break;
        #1us;
    end
    if (!drained(list))
        fail("ref", "traffic stopped before it drained");
    else if (!tx_settled())
        fail("ref", "TX frames neither on the wire nor dropped inside a loss window when traffic stopped");
    #20us;
    foreach (list[i])
        list[i].stop = 1;
    #5us;
    traffic_on = 0;
endtask

// Frames dropped at a full RX FIFO are a loss on any port. LATE is reported
// only: a domain reset or a stall lengthens the round trip on purpose.
task automatic check_port_counters();
    bit [31:0] value;
    for (int channel = 0; channel < 2; channel++) begin
        c_rd((channel == 0 ? R_HME0 : R_HME1) + 16'h050, value);
        note("ref", $sformatf("hme%0d LATE %0d", channel, value));
    end
    for (int port = 0; port < 2; port++) begin
        c_rd((port == 0 ? R_ETH0 : R_ETH1) + 16'h054, value);
        if (value != 0)
            fail("ref", $sformatf("port %0d dropped %0d good RX frames for want of FIFO space", port, value));
    end
    foreach (queues[id])
        note("ref", $sformatf("queue %0d lane %0d: used %0d, doorbells %0d, skipped %0d, irq %0d, suppressed %0d",
             id, queues[id].lane, queues[id].used_count, queues[id].doorbells,
             queues[id].doorbells_skipped, queues[id].irq_received, queues[id].irq_suppressed));
endtask

// Share of line rate of the frames that end inside a window, against the
// same frames back to back with 24 bytes of FCS, preamble and gap each.
function automatic real window_rate(realtime times[$], int lengths[$], realtime t0, realtime t1,
                                    output int count);
    int first;
    int last;
    real ideal_ns;
    first = -1;
    last = -1;
    foreach (times[i])
        if (times[i] >= t0 && times[i] <= t1) begin
            if (first < 0)
                first = i;
            last = i;
        end
    count = first < 0 ? 0 : last - first + 1;
    if (count < 2)
        return 0.0;
    ideal_ns = 0.0;
    for (int i = first + 1; i <= last; i++)
        ideal_ns += 8.0 * (lengths[i] + 24);
    return 100.0 * ideal_ns / ((times[last] - times[first]) / 1ns);
endfunction

// both directions of a port at line rate over a window, with enough frames to tell
function automatic void check_window_rates(int port, realtime t0, realtime t1, string what);
    int lengths[$];
    for (int direction = 0; direction < 2; direction++) begin
        int count;
        real percent;
        string name;
        name = $sformatf("port %0d %s %s", port, direction == 0 ? "TX" : "RX", what);
        if (direction == 0)
            percent = window_rate(tx_wire_time[port], tx_wire_length[port], t0, t1, count);
        else begin
            foreach (rx_taken_key[port][i])
                lengths.push_back(rx_expect.exists(rx_taken_key[port][i]) ?
                                  rx_expect[rx_taken_key[port][i]].size() : 0);
            percent = window_rate(rx_taken_at[port], lengths, t0, t1, count);
        end
        note("ref", $sformatf("%s: %0d frames, %0.2f%% of line rate", name, count, percent));
        if (count < 20)
            fail("ref", $sformatf("%s: %0d frames, too few to measure a rate", name, count));
        else if (percent < rate_min_percent)
            fail("ref", $sformatf("%s at %0.2f%% of line rate, below %0d%%", name, percent, rate_min_percent));
    end
endfunction
