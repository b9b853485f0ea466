// Directed smoke test of the host-memory emulator: both channels behind the
// tile-side and host-side splits, each channel on its own SDRAM model.
`timescale 1ns/1ps

module hme_tb;

    localparam INIT_WAIT = 400;
    localparam TILE = 0;
    localparam HOST = 1;

    // Only an access under way is finished after a core reset: 16 bursts and
    // the capture (about 27 core cycles) and the synchronizers on both sides.
    localparam READY_AFTER_RESET = 48;

    reg clk = 0;
    reg [1:0] sd_clk = 2'b00;
    always #10 clk = ~clk;
    always #3.75 sd_clk[0] = ~sd_clk[0];
    always #3.7501 sd_clk[1] = ~sd_clk[1];

    reg rst_n = 0;
    reg [1:0] sd_rst_n = 2'b00;

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    integer errors = 0;
    task automatic fail(input string what);
        errors = errors + 1;
        if (errors < 40 || what.substr(0, 7) == "not idl")
            $display("[%0t] ERROR %s", $time, what);
    endtask

    // upstream ports, 0 tile, 1 host
    logic [1:0]   rq_valid;
    wire  [1:0]   rq_ready;
    logic [1:0]   rq_write;
    logic [63:0]  rq_addr [0:1];
    logic [8:0]   rq_len  [0:1];
    logic [7:0]   rq_tag  [0:1];
    logic [127:0] rq_data [0:1];
    logic [1:0]   rq_last;
    wire  [1:0]   rs_valid;
    logic [1:0]   rs_ready;
    wire  [7:0]   rs_tag  [0:1];
    wire  [1:0]   rs_ack;
    wire  [1:0]   rs_err;
    wire  [127:0] rs_data [0:1];
    wire  [1:0]   rs_last;

    // split to channels, index [port]
    wire [1:0]   c_req_valid [0:1];
    wire [1:0]   c_req_ready [0:1];
    wire         c_req_write [0:1];
    wire [63:0]  c_req_addr  [0:1];
    wire [8:0]   c_req_len   [0:1];
    wire [7:0]   c_req_tag   [0:1];
    wire [127:0] c_req_data  [0:1];
    wire         c_req_last  [0:1];
    wire [1:0]   c_rsp_valid [0:1];
    wire [1:0]   c_rsp_ready [0:1];
    wire [15:0]  c_rsp_tag   [0:1];
    wire [1:0]   c_rsp_ack   [0:1];
    wire [1:0]   c_rsp_err   [0:1];
    wire [255:0] c_rsp_data  [0:1];
    wire [1:0]   c_rsp_last  [0:1];

    genvar p, c;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_split
            hme_split u_split (
                .clk(clk), .rst_n(rst_n),
                .up_req_valid(rq_valid[p]), .up_req_ready(rq_ready[p]), .up_req_write(rq_write[p]),
                .up_req_addr(rq_addr[p]), .up_req_len(rq_len[p]), .up_req_tag(rq_tag[p]),
                .up_req_data(rq_data[p]), .up_req_last(rq_last[p]),
                .up_rsp_valid(rs_valid[p]), .up_rsp_ready(rs_ready[p]), .up_rsp_tag(rs_tag[p]),
                .up_rsp_ack(rs_ack[p]), .up_rsp_err(rs_err[p]), .up_rsp_data(rs_data[p]),
                .up_rsp_last(rs_last[p]),
                .ch_req_valid(c_req_valid[p]), .ch_req_ready(c_req_ready[p]), .ch_req_write(c_req_write[p]),
                .ch_req_addr(c_req_addr[p]), .ch_req_len(c_req_len[p]), .ch_req_tag(c_req_tag[p]),
                .ch_req_data(c_req_data[p]), .ch_req_last(c_req_last[p]),
                .ch_rsp_valid(c_rsp_valid[p]), .ch_rsp_ready(c_rsp_ready[p]), .ch_rsp_tag(c_rsp_tag[p]),
                .ch_rsp_ack(c_rsp_ack[p]), .ch_rsp_err(c_rsp_err[p]), .ch_rsp_data(c_rsp_data[p]),
                .ch_rsp_last(c_rsp_last[p])
            );
        end
    endgenerate

    // register bus, per channel
    logic [1:0]  rb_req;
    logic        rb_write;
    logic [11:0] rb_addr;
    logic [31:0] rb_wdata;
    wire  [1:0]  rb_ack;
    wire  [31:0] rb_rdata [0:1];
    wire  [1:0]  rb_err;

    integer model_errors [0:1];

    generate
        for (c = 0; c < 2; c = c + 1) begin : g_chan
            wire        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
            wire [1:0]  ba;
            wire [11:0] a;
            wire [3:0]  dqm;
            wire [31:0] dq_o, dq_i;

            hme_channel #(.CHANNEL(c), .INIT_WAIT(INIT_WAIT)) u_ch (
                .clk(clk), .rst_n(rst_n), .sd_clk(sd_clk[c]), .sd_rst_n(sd_rst_n[c]), .sd_rst_copy_n(sd_rst_n[c]),
                .treq_valid(c_req_valid[TILE][c]), .treq_ready(c_req_ready[TILE][c]),
                .treq_write(c_req_write[TILE]), .treq_addr(c_req_addr[TILE]), .treq_len(c_req_len[TILE]),
                .treq_tag(c_req_tag[TILE]), .treq_data(c_req_data[TILE]), .treq_last(c_req_last[TILE]),
                .trsp_valid(c_rsp_valid[TILE][c]), .trsp_ready(c_rsp_ready[TILE][c]),
                .trsp_tag(c_rsp_tag[TILE][c*8 +: 8]), .trsp_ack(c_rsp_ack[TILE][c]), .trsp_err(c_rsp_err[TILE][c]),
                .trsp_data(c_rsp_data[TILE][c*128 +: 128]), .trsp_last(c_rsp_last[TILE][c]),
                .hreq_valid(c_req_valid[HOST][c]), .hreq_ready(c_req_ready[HOST][c]),
                .hreq_write(c_req_write[HOST]), .hreq_addr(c_req_addr[HOST]), .hreq_len(c_req_len[HOST]),
                .hreq_tag(c_req_tag[HOST]), .hreq_data(c_req_data[HOST]), .hreq_last(c_req_last[HOST]),
                .hrsp_valid(c_rsp_valid[HOST][c]), .hrsp_ready(c_rsp_ready[HOST][c]),
                .hrsp_tag(c_rsp_tag[HOST][c*8 +: 8]), .hrsp_ack(c_rsp_ack[HOST][c]), .hrsp_err(c_rsp_err[HOST][c]),
                .hrsp_data(c_rsp_data[HOST][c*128 +: 128]), .hrsp_last(c_rsp_last[HOST][c]),
                .rb_req(rb_req[c]), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
                .rb_ack(rb_ack[c]), .rb_rdata(rb_rdata[c]), .rb_err(rb_err[c]),
                .sd_cke(cke), .sd_cs_n(cs_n), .sd_ras_n(ras_n), .sd_cas_n(cas_n), .sd_we_n(we_n),
                .sd_ba(ba), .sd_a(a), .sd_dqm(dqm), .sd_dq_o(dq_o), .sd_dq_oe(dq_oe), .sd_dq_i(dq_i)
            );

            sdram_model u_mem (
                .clk(sd_clk[c]), .ctrl_rst_n(sd_rst_n[c]), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
                .ba(ba), .a(a), .dqm(dqm), .dq_in(dq_o), .dq_in_oe(dq_oe), .dq_out(dq_i),
                .errors(model_errors[c])
            );
        end
    endgenerate

    // read queue entries of channel 0 that come up after their request
    // was answered and freed
    int stale_entries = 0;
    always @(posedge clk) begin
        if (rst_n && g_chan[0].u_ch.u_front.pick_rd &&
            !(g_chan[0].u_ch.u_front.e_busy[g_chan[0].u_ch.u_front.rd_id] &&
              g_chan[0].u_ch.u_front.e_gen[g_chan[0].u_ch.u_front.rd_id] ==
                  g_chan[0].u_ch.u_front.rd_head[5+16]))
            stale_entries++;
    end

    // The controller picks a read only while it is in the pool.
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_pick_check
            always @(posedge sd_clk[c]) begin
                if (g_chan[c].u_ch.u_sdc.rst_n && g_chan[c].u_ch.u_sdc.pick_next_read &&
                    !g_chan[c].u_ch.u_sdc.pool_valid[g_chan[c].u_ch.u_sdc.pick_read_id])
                    fail($sformatf("channel %0d picked read %0d that is not queued", c,
                                   g_chan[c].u_ch.u_sdc.pick_read_id));
            end
        end
    endgenerate

    // Every request sent to the SDRAM domain belongs to an entry that is
    // still held.
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_send_check
            always @(posedge clk) begin
                if (rst_n && g_chan[c].u_ch.u_front.dq_valid && g_chan[c].u_ch.u_front.dq_ready &&
                    !g_chan[c].u_ch.u_front.e_busy[g_chan[c].u_ch.u_front.d_id])
                    fail($sformatf("channel %0d sent entry %0d, which holds no request", c,
                                   g_chan[c].u_ch.u_front.d_id));
            end
        end
    endgenerate

    // reference memory, bytes written by the test
    localparam MEM_BYTES = 4 * 1024 * 1024;
    byte unsigned ref_mem [0:MEM_BYTES-1];
    bit           known   [0:MEM_BYTES-1];
    // Writes not yet acknowledged, per byte. A read that overlaps one, at its
    // acceptance or while it is outstanding, may return the bytes from before
    // or after that write, as the ordering rules of the memory ports allow,
    // so its data is not compared.
    byte unsigned pending [0:MEM_BYTES-1];
    bit           racy    [2][256];
    int           racy_reads = 0;

    function automatic byte unsigned data_byte(input int seed, input longint addr);
        int unsigned h;
        h = seed * 32'h9E3779B1 ^ int'(addr) * 32'h85EBCA6B;
        h = h ^ (h >> 15);
        h = h * 32'hC2B2AE35;
        return h[23:16];
    endfunction

    // request queues
    typedef struct {
        bit     write;
        longint addr;
        int     len;
        int     tag;
        int     seed;
    } req_t;

    req_t   txq [2][$];
    int     beat_now [2];
    bit     eager [2];

    // outstanding state per port and tag
    bit     ost_active [2][256];
    bit     tag_busy   [2][256];
    bit     ost_write  [2][256];
    longint ost_addr   [2][256];
    int     ost_len    [2][256];
    longint ost_time   [2][256];
    longint ost_order  [2][256];
    int     ost_beats  [2][256];
    int     ost_seen   [2][256];
    longint order_next = 0;
    int     ack_order [2][2][$];

    bit     check_upper = 0;
    bit     host_probe = 0;
    longint host_probe_max = 0;
    // cycles in which channel 0 held a tile request at its port
    bit     count_held = 0;
    longint held_cycles = 0;
    always @(posedge clk)
        if (count_held && c_req_valid[TILE][0] && !c_req_ready[TILE][0])
            held_cycles++;
    int     base_now = 50;
    int     jitter_now = 150;
    longint lat_min = 1 << 30;
    longint lat_max = 0;
    int     out_of_order = 0;
    int     answered = 0;

    function automatic int beats_of(input longint addr, input int len);
        return ((addr & 15) + len + 15) / 16;
    endfunction

    function automatic bit is_err(input longint addr);
        return addr >= (64'd1 << 26);
    endfunction

    function automatic int channel_of(input longint addr);
        return ^addr[25:8];
    endfunction

    // The controller's bank is addr[10:9] XORed with addr[12:11], addr[14:13]
    // and addr[16:15]. This sets addr[10:9] so that the block lands in bank 0.
    function automatic longint in_bank0(input longint addr);
        longint a;
        a = addr;
        a[10:9] = a[12:11] ^ a[14:13] ^ a[16:15];
        return a;
    endfunction

    function automatic int free_tag(input int port);
        int t;
        t = $urandom % 256;
        for (int k = 0; k < 256; k++) begin
            if (!tag_busy[port][(t + k) % 256])
                return (t + k) % 256;
        end
        return -1;
    endfunction

    task automatic enqueue(input int port, input bit write, input longint addr, input int len,
                           input int tag_want = -1);
        req_t r;
        int t;
        t = (tag_want >= 0) ? tag_want : free_tag(port);
        while (t < 0) begin
            @(posedge clk);
            t = free_tag(port);
        end
        tag_busy[port][t] = 1;
        r.write = write;
        r.addr = addr;
        r.len = len;
        r.tag = t;
        r.seed = $urandom;
        if (write && !is_err(addr)) begin
            for (longint b = addr; b < addr + len; b++) begin
                ref_mem[b] = data_byte(r.seed, b);
                known[b] = 1;
                pending[b]++;
            end
            for (int q = 0; q < 2; q++)
                for (int k = 0; k < 256; k++)
                    if (ost_active[q][k] && !ost_write[q][k] &&
                        ost_addr[q][k] < addr + len && addr < ost_addr[q][k] + ost_len[q][k])
                        racy[q][k] = 1;
        end
        txq[port].push_back(r);
    endtask

    // drivers
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_drive
            always @(posedge clk) begin
                if (!rst_n) begin
                    rq_valid[p] <= 1'b0;
                    beat_now[p] = 0;
                end else begin
                    automatic bit fire = rq_valid[p] && rq_ready[p];
                    automatic bit hold = rq_valid[p] && !rq_ready[p];
                    if (fire) begin
                        automatic req_t r = txq[p][0];
                        eager[p] = 0;
                        if (beat_now[p] == 0) begin
                            ost_active[p][r.tag] = 1;
                            racy[p][r.tag] = 0;
                            if (!r.write && !is_err(r.addr))
                                for (longint b = r.addr; b < r.addr + r.len; b++)
                                    if (pending[b] != 0)
                                        racy[p][r.tag] = 1;
                            ost_write[p][r.tag] = r.write;
                            ost_addr[p][r.tag] = r.addr;
                            ost_len[p][r.tag] = r.len;
                            ost_time[p][r.tag] = cycle;
                            ost_order[p][r.tag] = order_next++;
                            ost_beats[p][r.tag] = 0;
                            ost_seen[p][r.tag] = 0;
                            if (r.write)
                                ack_order[p][channel_of(r.addr)].push_back(r.tag);
                        end
                        if (rq_last[p]) begin
                            void'(txq[p].pop_front());
                            beat_now[p] = 0;
                        end else begin
                            beat_now[p] = beat_now[p] + 1;
                        end
                    end
                    if (!hold) begin
                        if (txq[p].size() > 0 && (eager[p] || ($urandom % 100) < 80)) begin
                            automatic req_t r = txq[p][0];
                            automatic int nb = r.write ? beats_of(r.addr, r.len) : 1;
                            automatic logic [127:0] d = '0;
                            for (int i = 0; i < 16; i++)
                                d[i*8 +: 8] = data_byte(r.seed, (r.addr & ~64'd15) + 16 * beat_now[p] + i);
                            rq_valid[p] <= 1'b1;
                            rq_write[p] <= r.write;
                            rq_addr[p]  <= r.addr;
                            rq_len[p]   <= r.len[8:0];
                            rq_tag[p]   <= r.tag[7:0];
                            rq_data[p]  <= d;
                            rq_last[p]  <= (beat_now[p] == nb - 1);
                        end else begin
                            rq_valid[p] <= 1'b0;
                        end
                    end
                end
            end

            // response monitor
            always @(posedge clk) begin
                rs_ready[p] <= ($urandom % 100) < 85;
                if (rst_n && rs_valid[p] && rs_ready[p]) begin
                    automatic int t = rs_tag[p];
                    if (!ost_active[p][t]) begin
                        fail($sformatf("port %0d response for tag %0d that is not outstanding", p, t));
                    end else begin
                        automatic longint a = ost_addr[p][t];
                        automatic int l = ost_len[p][t];
                        automatic bit e = is_err(a);
                        automatic int nb = (e || ost_write[p][t]) ? 1 : beats_of(a, l);
                        if (rs_ack[p] != ost_write[p][t])
                            fail($sformatf("port %0d tag %0d ack %0d for write %0d", p, t, rs_ack[p], ost_write[p][t]));
                        if (rs_err[p] != e)
                            fail($sformatf("port %0d tag %0d err %0d expected %0d", p, t, rs_err[p], e));
                        if (ost_beats[p][t] == 0) begin
                            automatic longint lat = cycle - ost_time[p][t];
                            if (p == HOST && host_probe && lat > host_probe_max)
                                host_probe_max = lat;
                            if (p == TILE) begin
                                if (lat < base_now)
                                    fail($sformatf("tag %0d returned after %0d cycles, below base %0d", t, lat, base_now));
                                if (check_upper && lat > base_now + jitter_now + 64)
                                    fail($sformatf("tag %0d returned after %0d cycles, above base+jitter", t, lat));
                                if (lat < lat_min) lat_min = lat;
                                if (lat > lat_max) lat_max = lat;
                                if (!ost_write[p][t])
                                    for (int k = 0; k < 256; k++)
                                        if (ost_active[p][k] && !ost_write[p][k] && ost_order[p][k] < ost_order[p][t]) begin
                                            out_of_order++;
                                            break;
                                        end
                            end
                            if (ost_write[p][t] && !e)
                                for (longint b = a; b < a + l; b++)
                                    pending[b]--;
                            if (!ost_write[p][t] && racy[p][t])
                                racy_reads++;
                            if (ost_write[p][t]) begin
                                automatic int ch = channel_of(a);
                                if (ack_order[p][ch].size() == 0 || ack_order[p][ch][0] != t)
                                    fail($sformatf("port %0d channel %0d ack for tag %0d out of issue order", p, ch, t));
                                else
                                    void'(ack_order[p][ch].pop_front());
                            end
                        end
                        if (!ost_write[p][t] && !e && !racy[p][t]) begin
                            for (int i = 0; i < 16; i++) begin
                                automatic longint b = (a & ~64'd15) + 16 * ost_beats[p][t] + i;
                                if (b >= a && b < a + l && b < MEM_BYTES && known[b] &&
                                    rs_data[p][i*8 +: 8] != ref_mem[b])
                                    fail($sformatf("port %0d tag %0d byte %h read %h expected %h", p, t, b,
                                                   rs_data[p][i*8 +: 8], ref_mem[b]));
                            end
                        end
                        ost_beats[p][t]++;
                        if (rs_last[p] != (ost_beats[p][t] == nb))
                            fail($sformatf("port %0d tag %0d last at beat %0d of %0d", p, t, ost_beats[p][t], nb));
                        if (rs_last[p]) begin
                            ost_active[p][t] = 0;
                            tag_busy[p][t] = 0;
                            answered++;
                        end
                    end
                end
            end
        end
    endgenerate

    function automatic int outstanding(input int port);
        int n = 0;
        for (int k = 0; k < 256; k++)
            n += ost_active[port][k];
        return n;
    endfunction

    task automatic wait_idle(input int limit);
        int n = 0;
        while ((txq[0].size() + txq[1].size() + outstanding(0) + outstanding(1)) != 0) begin
            @(posedge clk);
            n++;
            if (n > limit) begin
                fail($sformatf("not idle after %0d cycles: %0d tile and %0d host outstanding",
                               limit, outstanding(0), outstanding(1)));
                return;
            end
        end
    endtask

    task automatic rb(input int ch, input bit write, input int addr, input int wdata,
                      output int rdata, output bit err);
        @(posedge clk);
        rb_req[ch] <= 1'b1;
        rb_write   <= write;
        rb_addr    <= addr[11:0];
        rb_wdata   <= wdata;
        do @(posedge clk); while (!rb_ack[ch]);
        rdata = rb_rdata[ch];
        err = rb_err[ch];
        rb_req[ch] <= 1'b0;
    endtask

    int rd;
    bit er;

    task automatic reg_expect(input int ch, input int addr, input int value);
        rb(ch, 0, addr, 0, rd, er);
        if (er || rd != value)
            fail($sformatf("channel %0d register %h read %h err %0d expected %h", ch, addr, rd, er, value));
    endtask

    task automatic reg_write(input int ch, input int addr, input int value);
        rb(ch, 1, addr, value, rd, er);
        if (er)
            fail($sformatf("channel %0d register %h write error", ch, addr));
    endtask

    task automatic wait_ready(input int limit);
        int n = 0;
        bit ok = 0;
        while (!ok) begin
            ok = 1;
            for (int ch = 0; ch < 2; ch++) begin
                rb(ch, 0, 12'h004, 0, rd, er);
                ok = ok & rd[0];
            end
            n++;
            if (n > limit) begin
                fail("channels not ready");
                return;
            end
        end
    endtask

    // random request inside one 256-byte block of [lo, hi)
    task automatic random_request(input int port, input bit write, input longint lo, input longint hi,
                                  input int max_len);
        longint blk = lo + (($urandom % ((hi - lo) / 256)) * 256);
        int off = $urandom % 256;
        int len = 1 + $urandom % max_len;
        if (off + len > 256)
            len = 256 - off;
        enqueue(port, write, blk + off, len);
    endtask

    // the specification's bound on the wait of a host request, none held
    localparam int HOST_BOUND = 440;
    localparam longint REGION_A = 64'h0000_0000;
    localparam longint REGION_B = 64'h0010_0000;
    localparam longint REGION_C = 64'h0020_0000;
    localparam longint REGION_D = 64'h0030_0000;
    localparam longint REGION_SIZE = 64'h0002_0000;

    // fixed-size request at a random aligned place that stays in its block
    task automatic sized_request(input int port, input bit write, input longint lo, input int len);
        longint blk = lo + (($urandom % (REGION_SIZE / 256)) * 256);
        int off = (len >= 16) ? 16 * ($urandom % ((256 - len) / 16 + 1)) : 8 * ($urandom % 32);
        enqueue(port, write, blk + off, len);
    endtask

    int sum_before, sum_after, count0, count1;
    int stale_tag;
    longint release_cycle;
    int queued [2];
    int lead_mix;

    initial begin
        rb_req = 0;
        rb_write = 0;
        rb_addr = 0;
        rb_wdata = 0;
        rs_ready = 2'b11;
        for (int k = 0; k < 2; k++) begin
            rq_addr[k] = 0; rq_len[k] = 0; rq_tag[k] = 0; rq_data[k] = 0;
        end
        rq_write = 0;
        rq_last = 0;

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge sd_clk[0]) sd_rst_n[0] <= 1'b1;
        @(posedge sd_clk[1]) sd_rst_n[1] <= 1'b1;

        // registers and initialisation
        reg_expect(0, 12'h000, 32'h484D4500);
        reg_expect(1, 12'h000, 32'h484D4501);
        reg_expect(0, 12'h010, 50);
        reg_expect(0, 12'h014, 150);
        reg_expect(0, 12'h020, 51);
        rb(0, 0, 12'h0FC, 0, rd, er);
        if (!er) fail("unlisted register did not return an error");
        rb(0, 1, 12'h040, 1, rd, er);
        if (!er) fail("write to a read-only counter did not return an error");
        wait_ready(2000);
        $display("[%0t] channels initialised", $time);

        // writes then reads, both ports, jittered returns
        for (int n = 0; n < 96; n++)
            random_request(TILE, 1, REGION_A, REGION_A + REGION_SIZE, 256);
        for (int n = 0; n < 32; n++)
            random_request(HOST, 1, REGION_A + REGION_SIZE, REGION_A + 2 * REGION_SIZE, 256);
        wait_idle(20000);
        reg_write(0, 12'h008, 1);
        reg_write(1, 12'h008, 1);
        for (int n = 0; n < 128; n++)
            random_request(TILE, 0, REGION_A, REGION_A + 2 * REGION_SIZE, 256);
        for (int n = 0; n < 32; n++)
            random_request(HOST, 0, REGION_A, REGION_A + 2 * REGION_SIZE, 256);
        wait_idle(20000);
        $display("[%0t] write/read: latency %0d to %0d cycles, %0d reads returned out of order",
                 $time, lat_min, lat_max, out_of_order);
        if (out_of_order == 0)
            fail("no read returned out of order");
        rb(0, 0, 12'h054, 0, count0, er);
        rb(1, 0, 12'h054, 0, count1, er);
        if (count0 + count1 != 160)
            fail($sformatf("request counters %0d + %0d, expected 160", count0, count1));

        // write visibility: a host read after the tile acknowledgement sees the write
        for (int n = 0; n < 24; n++) begin
            longint a;
            a = REGION_B + 256 * ($urandom % 64) + 16 * ($urandom % 4);
            enqueue(TILE, 1, a, 32);
            wait_idle(2000);
            enqueue(HOST, 0, a, 32);
            wait_idle(2000);
        end
        $display("[%0t] visibility after acknowledgement done", $time);

        // addresses outside the emulated memory
        enqueue(TILE, 0, 64'h0400_0000, 16);
        enqueue(TILE, 1, 64'h1_0000_0100, 8);
        enqueue(HOST, 0, 64'hFFFF_FFFF_FFFF_FF00, 4);
        wait_idle(2000);

        // An out-of-range tile read accepted as the SDRAM domain of its
        // channel goes down is answered at its target time while the domain
        // is still down. Its queue entry must not be sent once it is back.
        // The reset reaches the core side through a two-flop synchronizer,
        // so it is asserted in the cycle in which the read is offered to the
        // channel, which then accepts it and queues it before it stops.
        eager[TILE] = 1;
        enqueue(TILE, 0, 64'h0400_0000, 16);
        do @(negedge clk); while (!c_req_valid[TILE][0]);
        sd_rst_n[0] <= 1'b0;
        repeat (600) @(posedge sd_clk[0]);
        if (outstanding(TILE) != 0)
            fail("out-of-range read not answered while the SDRAM domain was down");
        @(posedge sd_clk[0]) sd_rst_n[0] <= 1'b1;
        wait_ready(4000);
        random_request(TILE, 0, REGION_A, REGION_A + REGION_SIZE, 16);
        wait_idle(2000);
        if (stale_entries == 0)
            fail("no stale read queue entry met after the SDRAM reset");
        $display("[%0t] out-of-range read answered while the SDRAM domain was down, %0d stale entry dropped",
                 $time, stale_entries);

        // SDRAM reset of channel 0 with requests outstanding. The two reset
        // cases fill the channels on purpose, so WORK_LIMIT is lifted until
        // the core reset sets it back.
        reg_write(0, 12'h020, 2047);
        reg_write(1, 12'h020, 2047);
        reg_write(0, 12'h01C, 200);
        for (int n = 0; n < 48; n++)
            enqueue(TILE, n % 4 == 0, (n % 4 == 0 ? REGION_B : REGION_A) + 256 * ($urandom % 256), 256);
        for (int n = 0; n < 8; n++)
            random_request(HOST, 1, REGION_B + REGION_SIZE, REGION_B + 2 * REGION_SIZE, 64);
        for (int n = 0; n < 400 && outstanding(TILE) < 24; n++)
            @(posedge clk);
        $display("[%0t] SDRAM reset with %0d tile and %0d host requests outstanding",
                 $time, outstanding(TILE), outstanding(HOST));
        if (outstanding(TILE) < 20)
            fail("fewer than 20 requests outstanding at the SDRAM reset");
        @(posedge sd_clk[0]) sd_rst_n[0] <= 1'b0;
        repeat (40) @(posedge sd_clk[0]);
        @(posedge sd_clk[0]) sd_rst_n[0] <= 1'b1;
        @(posedge clk);
        random_request(TILE, 0, REGION_A, REGION_A + REGION_SIZE, 64);
        random_request(TILE, 1, REGION_B, REGION_B + REGION_SIZE, 64);
        wait_idle(20000);
        rb(0, 0, 12'h058, 0, rd, er);
        $display("[%0t] replays on channel 0: %0d", $time, rd);
        if (rd == 0)
            fail("no request replayed after the SDRAM reset");
        for (int n = 0; n < 64; n++)
            enqueue(HOST, 0, REGION_B + 256 * n, 256);
        for (int n = 0; n < 64; n++)
            enqueue(HOST, 0, REGION_B + REGION_SIZE + 256 * n, 256);
        wait_idle(20000);

        // known data for the reads after the core reset
        for (int n = 0; n < 64; n++)
            enqueue(TILE, 1, REGION_D + 256 * n, 256);
        wait_idle(20000);

        // core reset with the controller queues full, and a read with an
        // outstanding tag in the first cycle after release
        for (int n = 0; n < 64; n++)
            enqueue(TILE, 0, REGION_A + 256 * n, 256);
        for (int n = 0; n < 2000 && outstanding(TILE) < 56; n++)
            @(posedge clk);
        repeat (8) @(posedge clk);
        queued[0] = $countones(g_chan[0].u_ch.u_sdc.pool_valid);
        queued[1] = $countones(g_chan[1].u_ch.u_sdc.pool_valid);
        stale_tag = -1;
        for (int k = 0; k < 256; k++)
            if (ost_active[TILE][k] && stale_tag < 0)
                stale_tag = k;
        $display("[%0t] core reset with %0d requests outstanding, %0d and %0d reads queued in the controllers, reusing tag %0d",
                 $time, outstanding(TILE), queued[0], queued[1], stale_tag);
        if (queued[0] < 16 || queued[1] < 16 || stale_tag < 0)
            fail("controller queues not full at the core reset");
        @(posedge clk) rst_n <= 1'b0;
        for (int q = 0; q < 2; q++) begin
            txq[q].delete();
            for (int k = 0; k < 256; k++) begin
                ost_active[q][k] = 0;
                tag_busy[q][k] = 0;
            end
            for (int ch = 0; ch < 2; ch++)
                ack_order[q][ch].delete();
        end
        answered = 0;
        repeat (4) @(posedge clk);
        enqueue(TILE, 0, REGION_D + 256 * 5 + 32, 48, stale_tag);
        for (int n = 0; n < 63; n++)
            enqueue(TILE, 0, REGION_D + 256 * (n < 5 ? n : n + 1), 256);
        eager[TILE] = 1;

        // Released between edges, so the first edge that sees it is the one
        // where the driver raises valid.
        @(negedge clk) rst_n = 1'b1;
        @(posedge clk);
        #1;
        if (!rq_valid[TILE] || rq_tag[TILE] != stale_tag[7:0])
            fail("reused tag not offered in the first cycle after the core reset");
        release_cycle = cycle;
        while (!ost_active[TILE][stale_tag] && cycle - release_cycle < 2000)
            @(posedge clk);
        $display("[%0t] reused tag accepted %0d cycles after the core reset", $time, cycle - release_cycle);
        if (cycle - release_cycle > READY_AFTER_RESET)
            fail($sformatf("reused tag accepted %0d cycles after the core reset, limit %0d",
                           cycle - release_cycle, READY_AFTER_RESET));
        wait_idle(20000);
        if (answered != 64)
            fail($sformatf("%0d responses after the core reset, expected 64", answered));
        repeat (400) @(posedge clk);
        $display("[%0t] core reset done, %0d responses matched", $time, answered);

        // 64-byte frame mix at the worst-case round trip: 2.75 accesses and
        // about 114 bytes per packet and channel, a packet every 16.8 core cycles
        wait_ready(2000);
        if ($value$plusargs("lead=%d", lead_mix)) begin
            reg_write(0, 12'h01C, lead_mix);
            reg_write(1, 12'h01C, lead_mix);
        end
        reg_write(0, 12'h018, $urandom);
        reg_write(1, 12'h018, $urandom);
        reg_write(0, 12'h008, 1);
        reg_write(1, 12'h008, 1);
        check_upper = 1;
        for (int n = 0; n < 3000; n++) begin
            int kind;
            kind = $urandom % 100;
            if (kind < 18)
                sized_request(TILE, 0, REGION_A, 76);
            else if (kind < 36)
                sized_request(TILE, 1, REGION_C, 76);
            else if (kind < 66)
                sized_request(TILE, 0, REGION_A, 16);
            else if (kind < 84)
                sized_request(TILE, 1, REGION_C, 8);
            else if (kind < 92)
                sized_request(TILE, 0, REGION_A, 64);
            else
                sized_request(HOST, $urandom % 2, REGION_C + REGION_SIZE, 16);
            repeat (n % 3 == 0 ? 4 : 3) @(posedge clk);
        end
        wait_idle(40000);
        for (int ch = 0; ch < 2; ch++) begin
            int busy, act, turn, late, req, refr, bursts;
            rb(ch, 0, 12'h040, 0, busy, er);
            rb(ch, 0, 12'h044, 0, act, er);
            rb(ch, 0, 12'h048, 0, turn, er);
            rb(ch, 0, 12'h050, 0, late, er);
            rb(ch, 0, 12'h054, 0, req, er);
            rb(ch, 0, 12'h04C, 0, refr, er);
            rb(ch, 0, 12'h05C, 0, bursts, er);
            $display("[%0t] channel %0d mix: requests %0d busy %0d activates %0d turnarounds %0d refreshes %0d bursts %0d late %0d",
                     $time, ch, req, busy, act, turn, refr, bursts, late);
            if (late != 0)
                fail($sformatf("channel %0d released %0d responses late", ch, late));
            if (act == 0 || busy == 0 || refr == 0 || bursts == 0)
                fail($sformatf("channel %0d counters did not move", ch));
            // the words of an access's last burst may follow its busy cycles
            if (4 * bursts > busy + 3 * req)
                fail($sformatf("channel %0d counted %0d bursts in %0d busy cycles", ch, bursts, busy));
        end

        // A burst of host writes to one bank of channel 0, each to a new
        // row, with short-slack tile reads in among them. The burst takes
        // the channel several times longer to write than to send, and no
        // tile read may be late because of it.
        reg_write(0, 12'h010, 50);
        reg_write(0, 12'h014, 0);
        wait_idle(2000);
        reg_write(0, 12'h008, 1);
        for (int n = 0; n < 28; n++) begin
            longint a;
            a = in_bank0(REGION_B + 64'h4000 * n);
            if (channel_of(a) != 0)
                a = a ^ 64'h100;
            enqueue(HOST, 1, a, 64);
            if (n % 4 == 3) begin
                a = REGION_A + 256 * ($urandom % 512) + 16 * ($urandom % 16);
                if (channel_of(a) != 0)
                    a = a ^ 64'h100;
                enqueue(TILE, 0, a, 16);
            end
            repeat (3) @(posedge clk);
        end
        wait_idle(20000);
        begin
            int late, req;
            rb(0, 0, 12'h050, 0, late, er);
            rb(0, 0, 12'h054, 0, req, er);
            $display("[%0t] channel 0 host burst: requests %0d late %0d", $time, req, late);
            if (req != 35)
                fail($sformatf("host burst sent %0d requests to channel 0, expected 35", req));
            if (late != 0)
                fail($sformatf("channel 0 released %0d responses late under the host burst", late));
        end

        // Tile reads of 64 bytes offered back to back to channel 0 at the
        // worst-case round trip, about twice what the channel carries. The
        // port must hold the tile at WORK_LIMIT and release nothing late.
        reg_write(0, 12'h010, 50);
        reg_write(0, 12'h014, 150);
        wait_idle(2000);
        reg_write(0, 12'h008, 1);
        held_cycles = 0;
        count_held = 1;
        for (int n = 0; n < 600; n++) begin
            longint a;
            a = REGION_A + 256 * ($urandom % 512) + 64 * ($urandom % 4);
            if (channel_of(a) != 0)
                a = a ^ 64'h100;
            enqueue(TILE, 0, a, 64);
        end
        wait_idle(40000);
        count_held = 0;
        begin
            int late;
            rb(0, 0, 12'h050, 0, late, er);
            $display("[%0t] channel 0 tile overload: late %0d, tile port held %0d cycles", $time, late, held_cycles);
            if (late != 0)
                fail($sformatf("channel 0 released %0d responses late under a tile overload", late));
            if (held_cycles == 0)
                fail("the tile port was never held under a tile overload");
        end

        // Host reads one at a time under a tile load three times what the
        // channel can carry, with the tile reads short of slack from the
        // start. Each host read must be answered within the specification's
        // bound for a host request with no other due request held (HOST_BOUND
        // core cycles to the release, and a few more to the port here), and
        // HOST_WAIT must show a wait within it. WORK_LIMIT is lifted, so
        // that the tile reads pile up in the SDRAM domain as they would
        // without it.
        check_upper = 0;
        base_now = 20;
        jitter_now = 0;
        reg_write(0, 12'h010, 20);
        reg_write(0, 12'h014, 0);
        reg_write(0, 12'h020, 2047);
        wait_idle(2000);
        reg_write(0, 12'h008, 1);
        for (int n = 0; n < 300; n++) begin
            longint a;
            a = REGION_A + 256 * ($urandom % 512);
            if (channel_of(a) != 0)
                a = a ^ 64'h100;
            enqueue(TILE, 0, a, 256);
        end
        repeat (400) @(posedge clk);
        host_probe = 1;
        for (int n = 0; n < 8; n++) begin
            longint a;
            a = REGION_C + 256 * ($urandom % 64) + 16 * ($urandom % 16);
            if (channel_of(a) != 0)
                a = a ^ 64'h100;
            enqueue(HOST, 0, a, 16, 200 + n);
            while (tag_busy[HOST][200 + n])
                @(posedge clk);
            repeat (150) @(posedge clk);
        end
        host_probe = 0;
        wait_idle(40000);
        begin
            int host_wait;
            rb(0, 0, 12'h060, 0, host_wait, er);
            $display("[%0t] channel 0 host wait under tile overload: HOST_WAIT %0d, at the port %0d, bound %0d",
                     $time, host_wait, host_probe_max, HOST_BOUND);
            if (host_wait == 0 || host_wait > HOST_BOUND)
                fail($sformatf("HOST_WAIT %0d outside 1 to %0d", host_wait, HOST_BOUND));
            if (host_probe_max > HOST_BOUND + 16)
                fail($sformatf("host read answered after %0d cycles at the port, bound %0d", host_probe_max, HOST_BOUND));
        end

        if (model_errors[0] != 0 || model_errors[1] != 0)
            fail($sformatf("SDRAM model reported %0d and %0d errors", model_errors[0], model_errors[1]));
        $display("[%0t] %0d responses checked, %0d errors, %0d reads not compared as they met an unacknowledged write",
                 $time, answered, errors, racy_reads);
        if (errors != 0) begin
            $display("FAIL");
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL: time-out");
        $fatal(1);
    end

endmodule
