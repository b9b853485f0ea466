// Round trip of every tile request at the tile memory port
//
// A request is timed from the cycle in which its first beat is accepted to
// the cycle in which its last response beat is taken. The emulator's target
// and release of each response are read from the channel's core side, so
// the report also says how far a response left after its own target. The
// bound is the specification's 200 core cycles, with no allowance for the
// beats of a long read.

// The netlist build has no emulator internals, so it times the port alone.
`ifndef NETLIST
`define RT_FRONT0 dut.u_channel0.u_front
`define RT_FRONT1 dut.u_channel1.u_front
`define RT_TARGETS
`endif

localparam int RT_HIST = 4096;

// Earliest release after the target and the emulator's output path. A
// read's target compare is registered, so it leaves a cycle after its
// target; a write's reach is registered a cycle ahead and it can leave at
// its target. A released response reaches the port three cycles later.
localparam int RT_RELEASE_READ = 1;
localparam int RT_RELEASE_WRITE = 0;
localparam int RT_OUTPUT_PATH = 3;

int          round_trip_bound = 200;
bit          round_trip_enforce = 1;
// faults planted in the measurement itself, to see its checks fail
string       round_trip_fault;

longint      rt_cycle;

// open request, by tag
bit          rt_open [256];
bit          rt_exempt [256];
bit          rt_programmed [256];
bit          rt_write [256];
bit          rt_targeted [256];
bit          rt_released [256];
bit          rt_late [256];
bit          rt_first_seen [256];
int          rt_channel [256];
longint      rt_addr [256];
int          rt_len [256];
longint      rt_accept [256];
realtime     rt_accept_time [256];
longint      rt_req_last [256];
longint      rt_front [256];
longint      rt_target [256];
longint      rt_release [256];
longint      rt_first [256];
int          rt_tile_held [256];
int          rt_beats [256];

// tag of each emulator entry, per channel
int          rt_entry_tag [2][64];

// results per channel, index 0 read first beat, 1 read last beat, 2 write
longint      rt_count [2][3];
int          rt_max [2][3];
longint      rt_over [2][3];
longint      rt_hist [2][3][RT_HIST];
longint      rt_worst_key [2][2];
string       rt_worst_text [2][2];

// release against target, per channel and kind (0 read, 1 write)
int          rt_release_min [2][2];
longint      rt_release_after [2][2];
longint      rt_release_late [2][2];
longint      rt_release_early [2][2];
int          rt_port_min [2][2];
longint      rt_port_after [2][2];
int          rt_target_max [2][2];
string       rt_target_text [2][2];
longint      rt_target_over [2][2];

longint      rt_excluded_reset [2];
longint      rt_excluded_programmed [2];
int          rt_programmed_open [2];
longint      rt_untargeted;
longint      rt_port_accepts;
longint      rt_opened;

initial begin
    void'($value$plusargs("round_trip_bound=%d", round_trip_bound));
    void'($value$plusargs("round_trip_enforce=%d", round_trip_enforce));
    void'($value$plusargs("round_trip_fault=%s", round_trip_fault));
    for (int c = 0; c < 2; c++)
        for (int k = 0; k < 2; k++) begin
            rt_release_min[c][k] = 1 << 30;
            rt_port_min[c][k] = 1 << 30;
        end
end

function automatic string rt_requester(int tag);
    int rid;
    rid = tag >> 4;
    if (rid < 4)
        return $sformatf("fetch walk, lane %0d", rid);
    if (rid < 8)
        return $sformatf("mover, lane %0d", rid - 4);
    if (rid < 12)
        return $sformatf("reorderer, lane %0d", rid - 8);
    return $sformatf("fetch ring, lane %0d", rid - 12);
endfunction

function automatic string rt_describe(int tag, longint done);
    string text;
    string kind;
    kind = rt_write[tag] ? "write" : "read";
    text = $sformatf("tag %02x (%s), %s of %0d bytes at %h, accepted at %0.2f us",
                     tag, rt_requester(tag), kind, rt_len[tag], rt_addr[tag], rt_accept_time[tag] / 1us);
    if (rt_write[tag])
        text = {text, $sformatf(", last request beat +%0d", rt_req_last[tag] - rt_accept[tag])};
    if (rt_targeted[tag])
        text = {text, $sformatf(", at the emulator +%0d, target +%0d", rt_front[tag] - rt_accept[tag],
                                rt_target[tag] - rt_accept[tag])};
    else
        text = {text, ", no target seen"};
    if (rt_released[tag]) begin
        text = {text, $sformatf(", released +%0d", rt_release[tag] - rt_accept[tag])};
        if (rt_late[tag])
            text = {text, " (counted in LATE)"};
    end
    if (rt_write[tag])
        text = {text, $sformatf(", acknowledgement +%0d", done - rt_accept[tag])};
    else
        text = {text, $sformatf(", first beat +%0d, %0d beats, last beat +%0d", rt_first[tag] - rt_accept[tag],
                                rt_beats[tag], done - rt_accept[tag])};
    text = {text, $sformatf(", response held by the tile %0d cycles", rt_tile_held[tag])};
    return text;
endfunction

function automatic void rt_add(int channel, int kind, int cycles);
    rt_count[channel][kind]++;
    if (cycles > rt_max[channel][kind])
        rt_max[channel][kind] = cycles;
    if (cycles > round_trip_bound)
        rt_over[channel][kind]++;
    rt_hist[channel][kind][cycles < RT_HIST ? cycles : RT_HIST - 1]++;
endfunction

// nearest-rank percentile from the histogram
function automatic int rt_percentile(int channel, int kind, real fraction);
    longint rank;
    longint seen;
    if (rt_count[channel][kind] == 0)
        return 0;
    rank = longint'($ceil(fraction * real'(rt_count[channel][kind])));
    if (rank < 1)
        rank = 1;
    seen = 0;
    for (int v = 0; v < RT_HIST; v++) begin
        seen += rt_hist[channel][kind][v];
        if (seen >= rank)
            return v;
    end
    return RT_HIST - 1;
endfunction

function automatic void rt_close(int tag);
    int channel;
    int kind;
    int cycles;
    channel = rt_channel[tag];
    cycles = int'(rt_cycle - rt_accept[tag]);
    rt_open[tag] = 0;
    if (rt_programmed[tag])
        rt_programmed_open[channel]--;
    if (rt_exempt[tag])
        return;
    kind = rt_write[tag] ? 1 : 0;
`ifdef RT_TARGETS
    if (!rt_targeted[tag] || !rt_released[tag]) begin
        rt_untargeted++;
        fail("round trip", $sformatf("response with no target or release seen at the emulator: %s",
                                     rt_describe(tag, rt_cycle)));
        return;
    end
    if (rt_release[tag] < rt_target[tag])
        rt_release_early[channel][kind]++;
    if (int'(rt_release[tag] - rt_target[tag]) < rt_release_min[channel][kind])
        rt_release_min[channel][kind] = int'(rt_release[tag] - rt_target[tag]);
    if (int'(rt_first[tag] - rt_release[tag]) < rt_port_min[channel][kind])
        rt_port_min[channel][kind] = int'(rt_first[tag] - rt_release[tag]);
    if (rt_late[tag])
        rt_release_late[channel][kind]++;
    if (int'(rt_target[tag] - rt_accept[tag]) > rt_target_max[channel][kind]) begin
        rt_target_max[channel][kind] = int'(rt_target[tag] - rt_accept[tag]);
        rt_target_text[channel][kind] = rt_describe(tag, rt_cycle);
    end
    if (rt_target[tag] - rt_accept[tag] > round_trip_bound)
        rt_target_over[channel][kind]++;
`endif

    if (rt_write[tag])
        rt_add(channel, 2, cycles);
    else begin
        rt_add(channel, 0, int'(rt_first[tag] - rt_accept[tag]));
        rt_add(channel, 1, cycles);
    end
    if (cycles > rt_worst_key[channel][kind]) begin
        rt_worst_key[channel][kind] = cycles;
        rt_worst_text[channel][kind] = rt_describe(tag, rt_cycle);
    end
endfunction

// The release delays are kept per tag, and the counts after the minimum are
// taken at the report, once the minimum of the whole run is known.
longint      rt_release_delay [2][2][$];
longint      rt_port_delay [2][2][$];

always @(posedge clk_core) begin
    bit front_ok [2];
    rt_cycle++;
`ifdef RT_TARGETS
    front_ok[0] = arst_sdram0_n && `RT_FRONT0.link_ok && !`RT_FRONT0.replaying;
    front_ok[1] = arst_sdram1_n && `RT_FRONT1.link_ok && !`RT_FRONT1.replaying;
`else
    front_ok[0] = arst_sdram0_n && dut.rst_sdram0_n;
    front_ok[1] = arst_sdram1_n && dut.rst_sdram1_n;
`endif

    // A core reset ends every open request, and none of them is answered.
    if (!arst_core_n) begin
        foreach (rt_open[tag])
            if (rt_open[tag]) begin
                rt_open[tag] = 0;
                if (!rt_exempt[tag])
                    rt_excluded_reset[rt_channel[tag]]++;
            end
        rt_programmed_open[0] = 0;
        rt_programmed_open[1] = 0;
    end else begin
        if (!front_ok[0] || !front_ok[1])
            foreach (rt_open[tag])
                if (rt_open[tag] && !rt_exempt[tag] && !front_ok[rt_channel[tag]]) begin
                    rt_exempt[tag] = 1;
                    rt_excluded_reset[rt_channel[tag]]++;
                end

        // acceptance at the tile port
        if (`TILE.mreq_valid && `TILE.mreq_ready)
            rt_port_accepts++;
        if (`TILE.mreq_valid && `TILE.mreq_ready && round_trip_fault != "no_request") begin
            int tag;
            tag = int'(`TILE.mreq_tag);
            if (!rt_open[tag]) begin
                int channel;
                channel = int'(^`TILE.mreq_addr[25:8]);
                rt_open[tag] = 1;
                rt_opened++;
                rt_exempt[tag] = 0;
                rt_programmed[tag] = 0;
                rt_targeted[tag] = 0;
                rt_released[tag] = 0;
                rt_late[tag] = 0;
                rt_first_seen[tag] = 0;
                rt_tile_held[tag] = 0;
                rt_beats[tag] = 0;
                rt_channel[tag] = channel;
                rt_write[tag] = `TILE.mreq_write;
                rt_addr[tag] = longint'(`TILE.mreq_addr);
                rt_len[tag] = int'(`TILE.mreq_len);
                rt_accept[tag] = rt_cycle;
                rt_accept_time[tag] = $realtime;
`ifdef RT_TARGETS
                // A request under a round trip programmed above 200 cycles
                // is exempt, and so is one accepted while such a request is
                // open on its channel, because writes are acknowledged in
                // issue order behind it. The second kind does not extend the
                // window, which closes when the last of the first kind does.
                if ((channel == 0 ? `RT_FRONT0.base_cycles + `RT_FRONT0.jitter_range :
                                    `RT_FRONT1.base_cycles + `RT_FRONT1.jitter_range) > 200) begin
                    rt_programmed[tag] = 1;
                    rt_programmed_open[channel]++;
                end
                if (rt_programmed[tag] || rt_programmed_open[channel] > 0) begin
                    rt_exempt[tag] = 1;
                    rt_excluded_programmed[channel]++;
                end
`endif
            end
            rt_req_last[tag] = rt_cycle;
        end

`ifdef RT_TARGETS
        // target and release at each channel's core side
        if (`RT_FRONT0.q_first && !`RT_FRONT0.sel_host) begin
            int tag;
            tag = int'(`RT_FRONT0.q_tag);
            rt_entry_tag[0][`RT_FRONT0.new_id] = tag;
            rt_targeted[tag] = 1;
            rt_front[tag] = rt_cycle;
            rt_target[tag] = rt_cycle + longint'(16'(`RT_FRONT0.target - `RT_FRONT0.now));
            if (round_trip_fault == "target_late")
                rt_target[tag] += 8;
        end
        if (`RT_FRONT1.q_first && !`RT_FRONT1.sel_host && round_trip_fault != "target_missing") begin
            int tag;
            tag = int'(`RT_FRONT1.q_tag);
            rt_entry_tag[1][`RT_FRONT1.new_id] = tag;
            rt_targeted[tag] = 1;
            rt_front[tag] = rt_cycle;
            rt_target[tag] = rt_cycle + longint'(16'(`RT_FRONT1.target - `RT_FRONT1.now));
        end
        if (`RT_FRONT0.rel_tile) begin
            int tag;
            tag = rt_entry_tag[0][`RT_FRONT0.rel_tile_id];
            rt_released[tag] = 1;
            rt_release[tag] = rt_cycle;
            rt_late[tag] = `RT_FRONT0.late_release;
        end
        if (`RT_FRONT1.rel_tile) begin
            int tag;
            tag = rt_entry_tag[1][`RT_FRONT1.rel_tile_id];
            rt_released[tag] = 1;
            rt_release[tag] = rt_cycle;
            rt_late[tag] = `RT_FRONT1.late_release;
        end
`endif

        // response at the tile port
        if (`TILE.mrsp_valid) begin
            int tag;
            tag = int'(`TILE.mrsp_tag);
            if (!`TILE.mrsp_ready)
                rt_tile_held[tag]++;
            else if (rt_open[tag]) begin
                rt_beats[tag]++;
                if (!rt_first_seen[tag]) begin
                    rt_first_seen[tag] = 1;
                    rt_first[tag] = rt_cycle;
                end
                if (`TILE.mrsp_last) begin
                    int kind;
                    kind = rt_write[tag] ? 1 : 0;
                    if (!rt_exempt[tag] && rt_targeted[tag] && rt_released[tag]) begin
                        rt_release_delay[rt_channel[tag]][kind].push_back(rt_release[tag] - rt_target[tag]);
                        rt_port_delay[rt_channel[tag]][kind].push_back(rt_first[tag] - rt_release[tag]);
                    end
                    rt_close(tag);
                end
            end
        end
    end
end

function automatic void report_round_trip();
    longint open_over;
    string kind_name [2];
    kind_name[0] = "reads";
    kind_name[1] = "writes";

    // open requests already past the bound count against it
    open_over = 0;
    foreach (rt_open[tag])
        if (rt_open[tag] && !rt_exempt[tag] && rt_cycle - rt_accept[tag] > round_trip_bound) begin
            open_over++;
            if (open_over <= 10)
                note("round trip", $sformatf("open at the end and past the bound: %s", rt_describe(tag, rt_cycle)));
        end

    for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 2; k++) begin
            foreach (rt_release_delay[c][k][i])
                if (rt_release_delay[c][k][i] > (k == 0 ? RT_RELEASE_READ : RT_RELEASE_WRITE))
                    rt_release_after[c][k]++;
            foreach (rt_port_delay[c][k][i])
                if (rt_port_delay[c][k][i] > RT_OUTPUT_PATH)
                    rt_port_after[c][k]++;
        end
        note("round trip", $sformatf("channel %0d reads: %0d, first beat max %0d, 99.9%% %0d, over %0d: %0d",
             c, rt_count[c][0], rt_max[c][0], rt_percentile(c, 0, 0.999), round_trip_bound, rt_over[c][0]));
        note("round trip", $sformatf("channel %0d reads: %0d, last beat max %0d, 99.9%% %0d, over %0d: %0d",
             c, rt_count[c][1], rt_max[c][1], rt_percentile(c, 1, 0.999), round_trip_bound, rt_over[c][1]));
        note("round trip", $sformatf("channel %0d writes: %0d, acknowledgement max %0d, 99.9%% %0d, over %0d: %0d",
             c, rt_count[c][2], rt_max[c][2], rt_percentile(c, 2, 0.999), round_trip_bound, rt_over[c][2]));
        for (int k = 0; k < 2; k++) begin
            note("round trip", $sformatf("channel %0d %s: target max +%0d, over %0d: %0d", c, kind_name[k],
                 rt_target_max[c][k], round_trip_bound, rt_target_over[c][k]));
            note("round trip", $sformatf("channel %0d %s: released after their target: %0d (more than %0d cycles after it, the least seen %0d), %0d counted in LATE, %0d before the target",
                 c, kind_name[k], rt_release_after[c][k], k == 0 ? RT_RELEASE_READ : RT_RELEASE_WRITE,
                 rt_release_min[c][k] == (1 << 30) ? 0 : rt_release_min[c][k],
                 rt_release_late[c][k], rt_release_early[c][k]));
            note("round trip", $sformatf("channel %0d %s: first beat more than %0d cycles after the release: %0d (the least seen %0d)",
                 c, kind_name[k], RT_OUTPUT_PATH, rt_port_after[c][k],
                 rt_port_min[c][k] == (1 << 30) ? 0 : rt_port_min[c][k]));
            if (rt_worst_text[c][k] != "")
                note("round trip", $sformatf("channel %0d worst of the %s: %s", c, kind_name[k], rt_worst_text[c][k]));
            if (rt_target_text[c][k] != "")
                note("round trip", $sformatf("channel %0d latest target of the %s: %s", c, kind_name[k], rt_target_text[c][k]));
        end
        note("round trip", $sformatf("channel %0d: %0d requests open across a domain reset and %0d under or behind BASE plus JITTER above 200, not held to the bound",
             c, rt_excluded_reset[c], rt_excluded_programmed[c]));
    end

    if (rt_port_accepts == 0)
        note("round trip", "no tile request in this run");
    else if (rt_opened == 0)
        fail("round trip", $sformatf("%0d request beats accepted at the tile port, and no tile request was measured",
                                     rt_port_accepts));
    for (int c = 0; c < 2; c++)
        for (int k = 0; k < 2; k++)
            if (rt_release_early[c][k] != 0)
                fail("round trip", $sformatf("channel %0d: %0d %s released before their target",
                                             c, rt_release_early[c][k], kind_name[k]));
    for (int c = 0; c < 2; c++) begin
        if (rt_over[c][1] + rt_over[c][2] == 0)
            continue;
        if (round_trip_enforce)
            fail("round trip", $sformatf("channel %0d: %0d reads and %0d writes over the bound of %0d core cycles, worst %0d and %0d",
                 c, rt_over[c][1], rt_over[c][2], round_trip_bound, rt_max[c][1], rt_max[c][2]));
        else
            note("round trip", $sformatf("channel %0d: %0d reads and %0d writes over the bound of %0d core cycles, worst %0d and %0d, not enforced in this run",
                 c, rt_over[c][1], rt_over[c][2], round_trip_bound, rt_max[c][1], rt_max[c][2]));
    end
    if (open_over != 0) begin
        if (round_trip_enforce)
            fail("round trip", $sformatf("%0d requests open at the end past the bound", open_over));
        else
            note("round trip", $sformatf("%0d requests open at the end past the bound, not enforced in this run", open_over));
    end
endfunction
