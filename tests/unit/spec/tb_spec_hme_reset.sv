// host-memory emulator: domain resets alone, ordering and range, at its ports

`timescale 1ns / 1ps
`include "capua_defs.vh"

module tb_spec_hme_reset;

    import tb_pkg::*;

    localparam int INIT_WAIT = 400;             // sd_clk cycles, shortened power-up wait
    localparam int REGION = 32'h0010_0000;      // test region base
    localparam int BLOCKS = 256;                // 256-byte blocks in the region
    localparam int TILE = 0, HOST = 1;

    // clocks and resets
    logic clk = 1'b0, sd_clk = 1'b0;
    always #10 clk = ~clk;
    always #3.75 sd_clk = ~sd_clk;
    logic rst_n = 1'b1;
    logic [1:0] sd_rst_n = 2'b11;
    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // The SDRAMs get their clock once the pads have been driven for a few
    // cycles, as the forwarded clock pin would. Before that the output cells
    // hold their power-up value, which an SDRAM would take as commands.
    logic sdram_clk_on = 1'b0;
    wire  sdram_clk = sd_clk & sdram_clk_on;
    initial begin
        repeat (4) @(negedge sd_clk);
        sdram_clk_on = 1'b1;
    end

    // upstream ports, 0 tile and 1 host
    logic [1:0]   req_valid = '0, req_write = '0, req_last = '0;
    logic [63:0]  req_addr [2];
    logic [8:0]   req_len [2];
    logic [7:0]   req_tag [2];
    logic [127:0] req_data [2];
    wire  [1:0]   req_ready;
    wire  [1:0]   rsp_valid, rsp_ack, rsp_err, rsp_last;
    logic [1:0]   rsp_ready = '0;
    wire  [7:0]   rsp_tag [2];
    wire  [127:0] rsp_data [2];

    // split to channel, per side
    wire [1:0]   sp_req_valid [2], sp_req_ready [2], sp_rsp_valid [2], sp_rsp_ready [2];
    wire [1:0]   sp_rsp_ack [2], sp_rsp_err [2], sp_rsp_last [2];
    wire         sp_req_write [2], sp_req_last [2];
    wire [63:0]  sp_req_addr [2];
    wire [8:0]   sp_req_len [2];
    wire [7:0]   sp_req_tag [2];
    wire [127:0] sp_req_data [2];
    wire [15:0]  sp_rsp_tag [2];
    wire [255:0] sp_rsp_data [2];

    for (genvar side = 0; side < 2; side++) begin : g_split
        hme_split u_split (
            .clk(clk), .rst_n(rst_n),
            .up_req_valid(req_valid[side]), .up_req_ready(req_ready[side]), .up_req_write(req_write[side]),
            .up_req_addr(req_addr[side]), .up_req_len(req_len[side]), .up_req_tag(req_tag[side]),
            .up_req_data(req_data[side]), .up_req_last(req_last[side]),
            .up_rsp_valid(rsp_valid[side]), .up_rsp_ready(rsp_ready[side]), .up_rsp_tag(rsp_tag[side]),
            .up_rsp_ack(rsp_ack[side]), .up_rsp_err(rsp_err[side]), .up_rsp_data(rsp_data[side]),
            .up_rsp_last(rsp_last[side]),
            .ch_req_valid(sp_req_valid[side]), .ch_req_ready(sp_req_ready[side]), .ch_req_write(sp_req_write[side]),
            .ch_req_addr(sp_req_addr[side]), .ch_req_len(sp_req_len[side]), .ch_req_tag(sp_req_tag[side]),
            .ch_req_data(sp_req_data[side]), .ch_req_last(sp_req_last[side]),
            .ch_rsp_valid(sp_rsp_valid[side]), .ch_rsp_ready(sp_rsp_ready[side]), .ch_rsp_tag(sp_rsp_tag[side]),
            .ch_rsp_ack(sp_rsp_ack[side]), .ch_rsp_err(sp_rsp_err[side]), .ch_rsp_data(sp_rsp_data[side]),
            .ch_rsp_last(sp_rsp_last[side])
        );
    end

    // channels, their register buses and SDRAMs
    logic [1:0]  rb_req = '0, rb_write = '0;
    logic [11:0] rb_addr [2];
    logic [31:0] rb_wdata [2];
    wire  [1:0]  rb_ack, rb_err;
    wire  [31:0] rb_rdata [2];

    for (genvar c = 0; c < 2; c++) begin : g_channel
        wire        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
        wire [1:0]  sd_ba;
        wire [11:0] sd_a;
        wire [3:0]  sd_dqm;
        wire [31:0] sd_dq_o, sd_dq_i;

        hme_channel #(.CHANNEL(c), .INIT_WAIT(INIT_WAIT), .RD_LAT(5)) u_channel (
            .clk(clk), .rst_n(rst_n), .sd_clk(sd_clk), .sd_rst_n(sd_rst_n[c]), .sd_rst_copy_n(sd_rst_n[c]),
            .treq_valid(sp_req_valid[TILE][c]), .treq_ready(sp_req_ready[TILE][c]),
            .treq_write(sp_req_write[TILE]), .treq_addr(sp_req_addr[TILE]), .treq_len(sp_req_len[TILE]),
            .treq_tag(sp_req_tag[TILE]), .treq_data(sp_req_data[TILE]), .treq_last(sp_req_last[TILE]),
            .trsp_valid(sp_rsp_valid[TILE][c]), .trsp_ready(sp_rsp_ready[TILE][c]),
            .trsp_tag(sp_rsp_tag[TILE][c*8 +: 8]), .trsp_ack(sp_rsp_ack[TILE][c]), .trsp_err(sp_rsp_err[TILE][c]),
            .trsp_data(sp_rsp_data[TILE][c*128 +: 128]), .trsp_last(sp_rsp_last[TILE][c]),
            .hreq_valid(sp_req_valid[HOST][c]), .hreq_ready(sp_req_ready[HOST][c]),
            .hreq_write(sp_req_write[HOST]), .hreq_addr(sp_req_addr[HOST]), .hreq_len(sp_req_len[HOST]),
            .hreq_tag(sp_req_tag[HOST]), .hreq_data(sp_req_data[HOST]), .hreq_last(sp_req_last[HOST]),
            .hrsp_valid(sp_rsp_valid[HOST][c]), .hrsp_ready(sp_rsp_ready[HOST][c]),
            .hrsp_tag(sp_rsp_tag[HOST][c*8 +: 8]), .hrsp_ack(sp_rsp_ack[HOST][c]), .hrsp_err(sp_rsp_err[HOST][c]),
            .hrsp_data(sp_rsp_data[HOST][c*128 +: 128]), .hrsp_last(sp_rsp_last[HOST][c]),
            .rb_req(rb_req[c]), .rb_write(rb_write[c]), .rb_addr(rb_addr[c]), .rb_wdata(rb_wdata[c]),
            .rb_ack(rb_ack[c]), .rb_rdata(rb_rdata[c]), .rb_err(rb_err[c]),
            .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n), .sd_we_n(sd_we_n),
            .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm), .sd_dq_o(sd_dq_o), .sd_dq_oe(sd_dq_oe),
            .sd_dq_i(sd_dq_i)
        );

        sdram_model #(.NAME(c == 0 ? "sdram0" : "sdram1"), .T_INIT(2500.0)) u_sdram (
            .clk(sdram_clk), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
            .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq_o(sd_dq_o), .dq_oe(sd_dq_oe), .dq_i(sd_dq_i)
        );
    end

    // ------------------------------------------------------------------
    // checks and counts

    int errors_here = 0;
    function automatic void error(string what);
        errors_here++;
        if (errors_here <= 40)
            $display("%0t ERROR %s", $time, what);
    endfunction

    function automatic int channel_of(logic [63:0] addr);
        return int'(^addr[25:8]);
    endfunction

    function automatic bit in_memory(logic [63:0] addr);
        return addr < 64'd1 << `HOST_MEM_BITS;
    endfunction

    function automatic int beats_of(logic [63:0] addr, logic [8:0] len);
        return (int'(addr[3:0]) + int'(len) + 15) / 16;
    endfunction

    // reference contents of the test region, unknown bytes are not compared
    logic [7:0] shadow [REGION : REGION + BLOCKS * 256 - 1];
    bit         known  [REGION : REGION + BLOCKS * 256 - 1];

    // requests out per port and tag
    typedef struct packed {
        logic        write;
        logic [63:0] addr;
        logic [8:0]  len;
    } req_t;

    bit           busy      [2][256];
    req_t         out_req   [2][256];
    logic [127:0] out_data  [2][256][16];
    longint       out_time  [2][256];       // acceptance cycle, -1 while not accepted
    int           out_base  [2][256];
    int           out_got   [2][256];
    int           blk_reads [BLOCKS];
    int           blk_writes[BLOCKS];

    // tile writes per channel in acceptance order, as rings of tags
    logic [7:0]   write_order [2][64];
    int           write_head [2], write_count [2];

    int           cur_base = 50;
    int           answered [2], accepted [2];
    int           inversions = 0;
    longint       last_read_accept = -1;
    int           latency_min = 1 << 30, latency_max = 0;
    int           errors_answered = 0;

    // stream rule and contiguity on the response ports
    bit           rsp_mid [2];
    logic [7:0]   rsp_mid_tag [2];

    // ------------------------------------------------------------------
    // request drivers

    bit           gen_on [2];
    int           gen_channel [2];          // -1 for any
    int           gen_rate [2];             // percent of cycles that start a request
    int           gen_write_percent [2];
    bit           gen_full_blocks [2];      // 256-byte requests only
    int           tag_limit [2];
    int           next_tag [2];

    bit           dir_pending [2];
    req_t         dir_req [2];
    logic [7:0]   dir_tag [2];
    bit           dir_tag_given [2];
    logic [7:0]   dir_last_tag [2];

    bit           offering [2];
    logic [7:0]   offer_tag [2];
    int           offer_beat [2], offer_beats [2];

    function automatic bit block_free(int blk, bit write);
        return write ? (blk_reads[blk] == 0 && blk_writes[blk] == 0) : blk_writes[blk] == 0;
    endfunction

    function automatic int free_tag(int p);
        for (int k = 0; k < tag_limit[p]; k++) begin
            int t;
            t = (next_tag[p] + k) % tag_limit[p];
            if (!busy[p][t]) begin
                next_tag[p] = (t + 1) % tag_limit[p];
                return t;
            end
        end
        return -1;
    endfunction

    // Books a request: tag busy, block counts, write data into the shadow.
    function automatic void book(int p, int tag, req_t r);
        busy[p][tag] = 1'b1;
        out_req[p][tag] = r;
        out_time[p][tag] = -1;
        out_got[p][tag] = 0;
        if (r.write)
            for (int b = 0; b < beats_of(r.addr, r.len); b++)
                out_data[p][tag][b] = {$urandom, $urandom, $urandom, $urandom};
        if (in_memory(r.addr) && r.addr >= REGION && r.addr < REGION + BLOCKS * 256) begin
            int blk;
            blk = int'(r.addr - REGION) / 256;
            if (r.write) begin
                blk_writes[blk]++;
                for (int i = 0; i < int'(r.len); i++) begin
                    int a, b;
                    a = int'(r.addr) + i;
                    b = (a - int'({r.addr[63:4], 4'd0})) / 16;
                    shadow[a] = out_data[p][tag][b][(a % 16) * 8 +: 8];
                    known[a] = 1'b1;
                end
            end else
                blk_reads[blk]++;
        end
    endfunction

    function automatic void unbook(int p, int tag);
        req_t r;
        r = out_req[p][tag];
        busy[p][tag] = 1'b0;
        if (in_memory(r.addr) && r.addr >= REGION && r.addr < REGION + BLOCKS * 256) begin
            int blk;
            blk = int'(r.addr - REGION) / 256;
            if (r.write)
                blk_writes[blk]--;
            else
                blk_reads[blk]--;
        end
    endfunction

    function automatic bit generate_request(int p);
        req_t r;
        int tag, blk, offset;
        bit found;
        tag = free_tag(p);
        if (tag < 0)
            return 0;
        r.write = $urandom_range(99) < gen_write_percent[p];
        found = 0;
        for (int k = 0; k < 16 && !found; k++) begin
            blk = $urandom_range(BLOCKS - 1);
            if (block_free(blk, r.write) &&
                    (gen_channel[p] < 0 || channel_of(REGION + blk * 256) == gen_channel[p]))
                found = 1;
        end
        if (!found)
            return 0;
        if (gen_full_blocks[p]) begin
            offset = 0;
            r.len = 9'd256;
        end else begin
            offset = $urandom_range(255);
            r.len = 9'($urandom_range(256 - offset - 1) + 1);
        end
        r.addr = REGION + blk * 256 + offset;
        book(p, tag, r);
        offer_tag[p] = 8'(tag);
        return 1;
    endfunction

    // offer state to the port signals
    function automatic void present(int p);
        req_t r;
        r = out_req[p][offer_tag[p]];
        req_valid[p] <= 1'b1;
        req_write[p] <= r.write;
        req_addr[p] <= r.addr;
        req_len[p] <= r.len;
        req_tag[p] <= offer_tag[p];
        req_data[p] <= r.write ? out_data[p][offer_tag[p]][offer_beat[p]] : 128'd0;
        req_last[p] <= !r.write || offer_beat[p] == offer_beats[p] - 1;
    endfunction

    // Books and drives a request at once, between clock edges, so that it is
    // offered at the very next edge.
    function automatic void offer_now(int p, int tag, req_t r);
        book(p, tag, r);
        offer_tag[p] = 8'(tag);
        dir_last_tag[p] = 8'(tag);
        offering[p] = 1'b1;
        offer_beat[p] = 0;
        offer_beats[p] = r.write ? beats_of(r.addr, r.len) : 1;
        present(p);
    endfunction

    // forget everything the reset core side held
    function automatic void core_reset_forget();
        for (int p = 0; p < 2; p++) begin
            for (int t = 0; t < 256; t++)
                if (busy[p][t]) begin
                    req_t r;
                    r = out_req[p][t];
                    if (r.write && r.addr >= REGION && r.addr < REGION + BLOCKS * 256)
                        for (int i = 0; i < int'(r.len); i++)
                            known[int'(r.addr) + i] = 1'b0;
                    unbook(p, t);
                end
            offering[p] = 1'b0;
            dir_pending[p] = 1'b0;
            rsp_mid[p] = 1'b0;
            write_count[p] = 0;
        end
        cur_base = 50;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                // response beats
                if (rsp_valid[p] && rsp_ready[p])
                    take_response(p);

                // request beats
                if (req_valid[p] && req_ready[p]) begin
                    if (offer_beat[p] == 0) begin
                        req_t r;
                        r = out_req[p][offer_tag[p]];
                        out_time[p][offer_tag[p]] = cycle;
                        out_base[p][offer_tag[p]] = cur_base;
                        accepted[p]++;
                        if (p == TILE && r.write && in_memory(r.addr)) begin
                            int c;
                            c = channel_of(r.addr);
                            write_order[c][(write_head[c] + write_count[c]) % 64] = offer_tag[p];
                            write_count[c]++;
                        end
                    end
                    offer_beat[p]++;
                    if (offer_beat[p] == offer_beats[p])
                        offering[p] = 1'b0;
                end

                // next beat or next request
                if (!(req_valid[p] && !req_ready[p])) begin
                    if (!offering[p]) begin
                        if (dir_pending[p]) begin
                            int tag;
                            tag = dir_tag_given[p] ? int'(dir_tag[p]) : free_tag(p);
                            if (tag >= 0 && !busy[p][tag]) begin
                                book(p, tag, dir_req[p]);
                                offer_tag[p] = 8'(tag);
                                dir_last_tag[p] = 8'(tag);
                                dir_pending[p] = 1'b0;
                                offering[p] = 1'b1;
                            end
                        end else if (gen_on[p] && $urandom_range(99) < gen_rate[p])
                            offering[p] = generate_request(p);
                        if (offering[p]) begin
                            offer_beat[p] = 0;
                            offer_beats[p] = out_req[p][offer_tag[p]].write ?
                                beats_of(out_req[p][offer_tag[p]].addr, out_req[p][offer_tag[p]].len) : 1;
                        end
                    end
                    if (offering[p])
                        present(p);
                    else
                        req_valid[p] <= 1'b0;
                end
            end
        end
        rsp_ready <= {$urandom_range(9) != 0, $urandom_range(9) != 0};
    end

    task automatic take_response(int p);
        logic [7:0] tag;
        req_t r;
        int k;
        tag = rsp_tag[p];
        if (rsp_mid[p] && tag != rsp_mid_tag[p])
            error($sformatf("port %0d: beat of tag %02h inside the response of tag %02h", p, tag, rsp_mid_tag[p]));
        if (!busy[p][tag] || out_time[p][tag] < 0) begin
            error($sformatf("port %0d: response for tag %02h, which is not outstanding", p, tag));
            rsp_mid[p] = 1'b0;
            return;
        end
        r = out_req[p][tag];
        k = out_got[p][tag];
        if (k == 0 && p == TILE) begin
            longint latency;
            latency = cycle - out_time[p][tag];
            if (latency < out_base[p][tag])
                error($sformatf("tile tag %02h answered %0d cycles after acceptance, BASE is %0d",
                                tag, latency, out_base[p][tag]));
            if (latency < latency_min) latency_min = int'(latency);
            if (latency > latency_max) latency_max = int'(latency);
        end
        if (!in_memory(r.addr)) begin
            errors_answered++;
            if (!rsp_err[p] || !rsp_last[p] || rsp_ack[p] != r.write)
                error($sformatf("port %0d tag %02h at 0x%h: err %0d last %0d ack %0d for a %s outside memory",
                                p, tag, r.addr, rsp_err[p], rsp_last[p], rsp_ack[p], r.write ? "write" : "read"));
        end else if (r.write) begin
            if (!rsp_ack[p] || rsp_err[p] || !rsp_last[p])
                error($sformatf("port %0d tag %02h write answered with ack %0d err %0d last %0d",
                                p, tag, rsp_ack[p], rsp_err[p], rsp_last[p]));
            if (p == TILE) begin
                int c;
                c = channel_of(r.addr);
                if (write_count[c] == 0 || write_order[c][write_head[c]] != tag)
                    error($sformatf("channel %0d tile write tag %02h acknowledged ahead of tag %02h",
                                    c, tag, write_order[c][write_head[c]]));
                if (write_count[c] != 0) begin
                    write_head[c] = (write_head[c] + 1) % 64;
                    write_count[c]--;
                end
            end
        end else begin
            if (rsp_ack[p] || rsp_err[p] || rsp_last[p] != (k == beats_of(r.addr, r.len) - 1))
                error($sformatf("port %0d tag %02h read beat %0d: ack %0d err %0d last %0d, %0d beats expected",
                                p, tag, k, rsp_ack[p], rsp_err[p], rsp_last[p], beats_of(r.addr, r.len)));
            for (int i = 0; i < 16; i++) begin
                longint a;
                a = longint'({r.addr[63:4], 4'd0}) + 16 * k + i;
                if (a >= r.addr && a < r.addr + r.len && a >= REGION && a < REGION + BLOCKS * 256 &&
                        known[int'(a)] && rsp_data[p][i*8 +: 8] != shadow[int'(a)]) begin
                    error($sformatf("port %0d tag %02h read of 0x%h: byte 0x%h is %02h, expected %02h",
                                    p, tag, r.addr, a, rsp_data[p][i*8 +: 8], shadow[int'(a)]));
                    break;
                end
            end
            if (p == TILE && k == 0) begin
                if (out_time[p][tag] < last_read_accept)
                    inversions++;
                if (out_time[p][tag] > last_read_accept)
                    last_read_accept = out_time[p][tag];
            end
        end
        out_got[p][tag]++;
        rsp_mid[p] = !rsp_last[p];
        rsp_mid_tag[p] = tag;
        if (rsp_last[p]) begin
            answered[p]++;
            unbook(p, tag);
        end
    endtask

    // stream rule on the response ports
    bit           rsp_held [2];
    logic [137:0] rsp_prev [2];
    always @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            logic [137:0] now;
            now = {rsp_tag[p], rsp_ack[p], rsp_err[p], rsp_data[p], rsp_last[p]};
            if (rst_n && rsp_held[p] && (!rsp_valid[p] || now != rsp_prev[p]))
                error($sformatf("port %0d response withdrawn or changed count_before it was taken", p));
            rsp_held[p] = rst_n && rsp_valid[p] && !rsp_ready[p];
            rsp_prev[p] = now;
        end
    end

    // No transfer while the logic behind a port is in reset. The SDRAM reset
    // reaches the core-side ports through a synchronizer, and the
    // specification gives no bound for that, so the testbench allows
    // SD_RESET_CROSSING core cycles and reports what it saw.
    localparam int SD_RESET_CROSSING = 8;
    int sd_reset_cycles [2];
    int ready_after_sd_reset = 0;
    int taken_after_sd_reset = 0;
    always @(posedge clk) begin
        if (!rst_n && (req_ready != '0 || rsp_valid != '0))
            error($sformatf("core reset: request ready 0x%0h or response valid 0x%0h", req_ready, rsp_valid));
        for (int c = 0; c < 2; c++) begin
            if (!sd_rst_n[c]) begin
                sd_reset_cycles[c]++;
                if (sp_req_ready[TILE][c] || sp_req_ready[HOST][c]) begin
                    if (sd_reset_cycles[c] > SD_RESET_CROSSING)
                        error($sformatf("SDRAM reset of channel %0d: still ready %0d core cycles after the assertion",
                                        c, sd_reset_cycles[c]));
                    if (sd_reset_cycles[c] > ready_after_sd_reset)
                        ready_after_sd_reset = sd_reset_cycles[c];
                    if ((sp_req_valid[TILE][c] && sp_req_ready[TILE][c]) ||
                            (sp_req_valid[HOST][c] && sp_req_ready[HOST][c]))
                        taken_after_sd_reset++;
                end
            end else
                sd_reset_cycles[c] = 0;
        end
    end

    // ------------------------------------------------------------------
    // register bus, one access at a time per channel

    task automatic rb_access(int c, bit write, logic [11:0] offset, logic [31:0] wdata, output logic [31:0] rdata);
        int waited;
        @(posedge clk);
        rb_req[c] <= 1'b1;
        rb_write[c] <= write;
        rb_addr[c] <= offset;
        rb_wdata[c] <= wdata;
        waited = 0;
        @(posedge clk);
        while (!rb_ack[c] && waited < 200) begin
            waited++;
            @(posedge clk);
        end
        if (!rb_ack[c])
            error($sformatf("channel %0d register 0x%03h never acknowledged", c, offset));
        else if (rb_err[c])
            error($sformatf("channel %0d register 0x%03h completed with rb_err", c, offset));
        rdata = rb_rdata[c];
        rb_req[c] <= 1'b0;
    endtask

    task automatic reg_write(int c, logic [11:0] offset, logic [31:0] value);
        logic [31:0] unused;
        rb_access(c, 1'b1, offset, value, unused);
    endtask

    task automatic reg_read(int c, logic [11:0] offset, output logic [31:0] value);
        rb_access(c, 1'b0, offset, 32'd0, value);
    endtask

    localparam logic [11:0] R_STATUS = 12'h004, R_BASE = 12'h010, R_JITTER = 12'h014, R_SEED = 12'h018,
                            R_LATE = 12'h050, R_REQUESTS = 12'h054, R_REPLAYS = 12'h058,
                            R_WORK_LIMIT = 12'h020;

    // ------------------------------------------------------------------
    // sequence steps

    task automatic wait_ready(string what);
        logic [31:0] status;
        for (int c = 0; c < 2; c++) begin
            int polls;
            polls = 0;
            reg_read(c, R_STATUS, status);
            while (!status[0] && polls < 2000) begin
                reg_read(c, R_STATUS, status);
                polls++;
            end
            if (!status[0])
                error($sformatf("%s: channel %0d never showed SD_READY", what, c));
        end
    endtask

    function automatic int outstanding_on(int c);
        int n;
        n = 0;
        for (int p = 0; p < 2; p++)
            for (int t = 0; t < 256; t++)
                if (busy[p][t] && out_time[p][t] >= 0 && in_memory(out_req[p][t].addr) &&
                        channel_of(out_req[p][t].addr) == c)
                    n++;
        return n;
    endfunction

    function automatic int outstanding_all();
        int n;
        n = 0;
        for (int p = 0; p < 2; p++)
            for (int t = 0; t < 256; t++)
                n += busy[p][t];
        return n;
    endfunction

    task automatic drain(string what, int limit);
        int waited;
        gen_on[TILE] = 1'b0;
        gen_on[HOST] = 1'b0;
        waited = 0;
        while ((outstanding_all() != 0 || offering[TILE] || offering[HOST] ||
                dir_pending[TILE] || dir_pending[HOST]) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (outstanding_all() != 0)
            error($sformatf("%s: %0d requests never answered", what, outstanding_all()));
    endtask

    // one directed request, waiting for its answer
    task automatic directed(int p, bit write, logic [63:0] addr, logic [8:0] len);
        int waited;
        dir_req[p] = '{write: write, addr: addr, len: len};
        dir_tag_given[p] = 1'b0;
        dir_pending[p] = 1'b1;
        waited = 0;
        while (dir_pending[p] && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        while (busy[p][dir_last_tag[p]] && waited < 5000) begin
            @(posedge clk);
            waited++;
        end
        if (dir_pending[p] || busy[p][dir_last_tag[p]])
            error($sformatf("port %0d directed %0s of 0x%h not answered", p, write ? "write" : "read", addr));
    endtask

    task automatic run_traffic(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // full readback of the region from the host port
    task automatic check_region(string what);
        int count_before;
        count_before = errors_here;
        for (int blk = 0; blk < BLOCKS; blk++)
            directed(HOST, 1'b0, REGION + blk * 256, 9'd256);
        drain(what, 5000);
        if (errors_here != count_before)
            $display("%0t %s: region readback found errors", $time, what);
    endtask

    // ------------------------------------------------------------------
    // sequence

    int seed;
    logic [31:0] value;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int p = 0; p < 2; p++) begin
            gen_on[p] = 1'b0;
            gen_channel[p] = -1;
            gen_rate[p] = 100;
            gen_write_percent[p] = 50;
            gen_full_blocks[p] = 1'b0;
            next_tag[p] = 0;
        end
        tag_limit[TILE] = 256;
        tag_limit[HOST] = 128;

        #1;
        rst_n = 1'b0;
        sd_rst_n = 2'b00;
        repeat (6) @(posedge sd_clk);
        sd_rst_n <= 2'b11;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        wait_ready("power-up");

        // preload the region from the host port
        for (int blk = 0; blk < BLOCKS; blk++)
            directed(HOST, 1'b1, REGION + blk * 256, 9'd256);
        drain("preload", 2000);
        check_region("preload");

        // ordering: base latency and jitter through the registers
        begin
            logic [31:0] base_value, jitter_value;
            for (int c = 0; c < 2; c++) begin
                reg_write(c, R_BASE, 32'd80);
                reg_write(c, R_JITTER, 32'd300);
                reg_write(c, R_SEED, 32'(seed));
                reg_read(c, R_BASE, base_value);
                reg_read(c, R_JITTER, jitter_value);
                if (base_value != 80 || jitter_value != 300)
                    error($sformatf("channel %0d BASE %0d JITTER %0d after writing 80 and 300", c, base_value, jitter_value));
            end
            cur_base = 80;
        end

        // reads of different tags, then a write-read mix, both ports
        gen_write_percent[TILE] = 0;
        gen_rate[TILE] = 100;
        gen_on[TILE] = 1'b1;
        run_traffic(200);
        drain("ordering reads", 5000);
        if (inversions < 10)
            error($sformatf("only %0d tile reads returned ahead of an earlier one", inversions));
        $display("%0t ordering: %0d tile reads returned ahead of an earlier read, latency %0d to %0d",
                 $time, inversions, latency_min, latency_max);

        gen_write_percent[TILE] = 60;
        gen_rate[HOST] = 30;
        gen_on[TILE] = 1'b1;
        gen_on[HOST] = 1'b1;
        run_traffic(3000);
        drain("ordering mix", 5000);

        // a read issued after the acknowledgement sees the write, from
        // either port, to the same and to the other channel
        for (int k = 0; k < 24; k++) begin
            int writer, reader, blk, offset;
            logic [63:0] addr;
            writer = k % 2;
            reader = (k / 2) % 2;
            blk = $urandom_range(BLOCKS - 1);
            offset = $urandom_range(240);
            addr = REGION + blk * 256 + offset;
            directed(writer, 1'b1, addr, 9'(16));
            dir_req[reader] = '{write: 1'b0, addr: addr, len: 9'(16)};
            dir_tag_given[reader] = 1'b0;
            dir_pending[reader] = 1'b1;
            drain("read after acknowledgement", 2000);
        end

        // outside the emulated memory: err, one beat, no SDRAM access. The
        // alias 2^26 + a of a preloaded address a must not change it.
        begin
            logic [63:0] alias_addr;
            alias_addr = REGION + 3 * 256 + 16;
            for (int p = 0; p < 2; p++) begin
                directed(p, 1'b1, (64'd1 << 26) + alias_addr, 9'd64);
                directed(p, 1'b0, (64'd1 << 26) + alias_addr, 9'd64);
                directed(p, 1'b1, 64'd1 << 26, 9'd1);
                directed(p, 1'b0, (64'd1 << 26) + 64'h100, 9'd256);
                directed(p, 1'b1, 64'hFFFF_FFFF_FFFF_FF00, 9'd256);
                directed(p, 1'b0, 64'h8000_0000_0000_0000 + alias_addr, 9'd16);
                directed(p, 1'b0, 64'h0000_0001_0000_0000 + alias_addr, 9'd16);
            end
            directed(TILE, 1'b0, alias_addr, 9'd64);
            directed(HOST, 1'b0, alias_addr, 9'd64);
            if (errors_answered != 14)
                error($sformatf("%0d requests outside memory answered, 14 sent", errors_answered));
        end
        drain("range", 5000);

        // SDRAM reset of each channel alone at full rate, worst-case round trip.
        // Both reset steps fill the channels on purpose, so the tile port is
        // not held for queued work from here on.
        for (int c = 0; c < 2; c++) begin
            reg_write(c, R_BASE, 32'd50);
            reg_write(c, R_JITTER, 32'd150);
            reg_write(c, R_WORK_LIMIT, 32'd2047);
        end
        cur_base = 50;
        for (int victim = 0; victim < 2; victim++)
            sdram_reset_alone(victim);

        // core reset alone with the controller queues full
        core_reset_alone();

        check_region("final");

        for (int c = 0; c < 2; c++) begin
            reg_read(c, R_LATE, value);
            $display("channel %0d LATE %0d after the core reset", c, value);
        end
        if (tb_pkg::errors != 0)
            error($sformatf("%0d SDRAM model violations", tb_pkg::errors));
        $display("ports ready up to %0d core cycles into an SDRAM reset, %0d requests taken then",
                 ready_after_sd_reset, taken_after_sd_reset);
        $display("hme: tile %0d accepted %0d answered, host %0d accepted %0d answered, seed %0d",
                 accepted[TILE], answered[TILE], accepted[HOST], answered[HOST], seed);
        if (errors_here == 0)
            $display("PASS tb_spec_hme_reset");
        else
            $display("FAIL tb_spec_hme_reset: %0d errors", errors_here);
        $finish;
    end

    task automatic sdram_reset_alone(int victim);
        int count_before, held, waited;
        logic [31:0] replays;
        longint release_cycle, first_accept;
        logic [7:0] first_tag;

        reg_read(victim, R_REPLAYS, replays);
        count_before = int'(replays);

        gen_write_percent[TILE] = 50;
        gen_rate[TILE] = 100;
        gen_full_blocks[TILE] = 1'b0;
        gen_channel[TILE] = -1;
        gen_rate[HOST] = 20;
        gen_on[TILE] = 1'b1;
        gen_on[HOST] = 1'b1;
        run_traffic(400);
        waited = 0;
        while (outstanding_on(victim) < 20 && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        held = outstanding_on(victim);
        if (held < 20)
            error($sformatf("channel %0d: only %0d requests outstanding at its SDRAM reset", victim, held));

        // the host port goes quiet first, so its next request is a fresh one
        gen_on[HOST] = 1'b0;
        while (offering[HOST])
            @(posedge clk);

        // assert at a random point, hold 20 cycles, release on sd_clk
        #($urandom_range(7000) * 1ps);
        sd_rst_n[victim] = 1'b0;
        repeat (20) @(posedge sd_clk);
        sd_rst_n[victim] <= 1'b1;

        // a host write to the reset channel, offered from the release on,
        // so the first core edge after it already sees it
        #1;
        first_tag = 8'(free_tag(HOST));
        offer_now(HOST, first_tag, '{write: 1'b1,
                  addr: REGION + (victim == channel_of(REGION) ? 0 : 256) + 32, len: 9'd32});
        @(posedge clk);
        release_cycle = cycle;
        waited = 0;
        while (out_time[HOST][first_tag] < 0 && waited < 5000) begin
            @(posedge clk);
            waited++;
        end
        first_accept = out_time[HOST][first_tag];
        // A reset of the SDRAM domain alone is a warm start with no power-up
        // wait: PRECHARGE ALL, tRP, eight refreshes of tRFC and the mode
        // register load, at least 3 + 8 x 9 + 2 = 77 sd_clk cycles, or 29
        // core cycles.
        if (first_accept < 0 || first_accept - release_cycle < 29)
            error($sformatf("channel %0d accepted the first request %0d cycles after its SDRAM reset",
                            victim, first_accept - release_cycle));
        gen_on[HOST] = 1'b1;

        run_traffic(1500);
        drain($sformatf("SDRAM reset of channel %0d", victim), 20000);
        reg_read(victim, R_REPLAYS, replays);
        $display("%0t channel %0d SDRAM reset with %0d outstanding, first request accepted after %0d cycles, %0d replays",
                 $time, victim, held, first_accept - release_cycle, int'(replays) - count_before);
        if (int'(replays) == count_before)
            error($sformatf("channel %0d: no request was replayed after its SDRAM reset", victim));
        check_region($sformatf("after the SDRAM reset of channel %0d", victim));
    endtask

    task automatic core_reset_alone();
        int waited, stalled, old_tag;
        longint release_cycle;
        req_t old_req;
        logic [31:0] status;

        // fill channel 0 with 256-byte reads and writes until it refuses
        gen_full_blocks[TILE] = 1'b1;
        gen_channel[TILE] = 0;
        gen_write_percent[TILE] = 50;
        gen_rate[TILE] = 100;
        gen_on[TILE] = 1'b1;
        stalled = 0;
        waited = 0;
        while (stalled < 8 && waited < 5000) begin
            @(posedge clk);
            stalled = (req_valid[TILE] && !req_ready[TILE]) ? stalled + 1 : 0;
            waited++;
        end
        reg_read(0, R_STATUS, status);
        if (status[14:8] < 32)
            error($sformatf("channel 0 holds only %0d requests count_before the core reset", status[14:8]));

        // a tile read that is still out gives the reused tag
        old_tag = -1;
        for (int t = 0; t < 256 && old_tag < 0; t++)
            if (busy[TILE][t] && out_time[TILE][t] >= 0 && !out_req[TILE][t].write)
                old_tag = t;
        if (old_tag < 0) begin
            error("no tile read outstanding at the core reset");
            old_tag = 0;
        end
        old_req = out_req[TILE][old_tag];

        #($urandom_range(19000) * 1ps);
        rst_n = 1'b0;
        gen_on[TILE] = 1'b0;
        core_reset_forget();
        repeat (3) @(posedge clk);

        // Release between edges with the same-tag read already driven, so
        // the first edge out of reset sees it. Same tag, another block of
        // channel 0, one beat.
        #1;
        rst_n = 1'b1;
        begin
            int blk;
            blk = (int'(old_req.addr - REGION) / 256 + 2) % BLOCKS;
            while (channel_of(REGION + blk * 256) != 0)
                blk = (blk + 1) % BLOCKS;
            offer_now(TILE, old_tag, '{write: 1'b0, addr: REGION + blk * 256 + 16, len: 9'd16});
        end
        @(posedge clk);
        release_cycle = cycle;
        waited = 0;
        while (out_time[TILE][old_tag] < 0 && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        if (out_time[TILE][old_tag] < 0 || out_time[TILE][old_tag] - release_cycle > 48)
            error($sformatf("same-tag read accepted %0d cycles after the core reset, 48 allowed",
                            out_time[TILE][old_tag] - release_cycle));
        $display("%0t core reset with %0d requests held on channel 0: tag %02h reused, accepted %0d cycles after release",
                 $time, status[14:8], old_tag, out_time[TILE][old_tag] - release_cycle);

        // traffic again on both ports, every answer must match
        gen_full_blocks[TILE] = 1'b0;
        gen_channel[TILE] = -1;
        gen_on[TILE] = 1'b1;
        gen_on[HOST] = 1'b1;
        run_traffic(1500);
        drain("after the core reset", 20000);
    endtask

    initial begin
        #20ms;
        $display("FAIL tb_spec_hme_reset: timeout");
        $finish;
    end

endmodule
