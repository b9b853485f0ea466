// Core side of one emulator channel. Every accepted request takes one of 32
// read or 32 write entries and gets a target time. Reads are sent to the
// SDRAM domain at once and tile writes LEAD cycles before their target, and
// responses leave at the target time from the entry's data slot. Tile reads
// that fall due in one cycle form a release group, and groups leave in the
// order they fell due; tile writes are acknowledged in issue order. Entries
// stay until answered, so after an SDRAM-domain reset the unanswered ones are
// sent again in issue order from the issue ring and the slot memory.

module hme_front #(
    parameter CHANNEL = 0,
    parameter TW = 12
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         treq_valid,
    output wire         treq_ready,
    input  wire         treq_write,
    input  wire [63:0]  treq_addr,
    input  wire [8:0]   treq_len,
    input  wire [7:0]   treq_tag,
    input  wire [127:0] treq_data,
    input  wire         treq_last,
    output wire         trsp_valid,
    input  wire         trsp_ready,
    output wire [7:0]   trsp_tag,
    output wire         trsp_ack,
    output wire         trsp_err,
    output wire [127:0] trsp_data,
    output wire         trsp_last,

    input  wire         hreq_valid,
    output wire         hreq_ready,
    input  wire         hreq_write,
    input  wire [63:0]  hreq_addr,
    input  wire [8:0]   hreq_len,
    input  wire [7:0]   hreq_tag,
    input  wire [127:0] hreq_data,
    input  wire         hreq_last,
    output wire         hrsp_valid,
    input  wire         hrsp_ready,
    output wire [7:0]   hrsp_tag,
    output wire         hrsp_ack,
    output wire         hrsp_err,
    output wire [127:0] hrsp_data,
    output wire         hrsp_last,

    input  wire         rb_req,
    input  wire         rb_write,
    input  wire [11:0]  rb_addr,
    input  wire [31:0]  rb_wdata,
    output reg          rb_ack,
    output reg  [31:0]  rb_rdata,
    output reg          rb_err,

    // requests to the SDRAM domain {slack, epoch, due, id, addr, last byte}
    output wire         dq_valid,
    input  wire         dq_ready,
    output wire [50:0]  dq_data,
    // completions from the SDRAM domain {epoch, id}
    input  wire         cq_valid,
    output wire         cq_ready,
    input  wire [7:0]   cq_data,

    // write data slots
    output wire         wm_en,
    output wire [8:0]   wm_addr,
    output wire [127:0] wm_data,
    // read data slots
    output wire         rm_en,
    output wire         rm_zero,
    output wire [8:0]   rm_addr,
    input  wire [127:0] rm_data,

    // SDRAM domain state, synchronized
    input  wire         sd_alive,
    input  wire         sd_ready,
    input  wire [1:0]   sd_epoch,
    input  wire [159:0] sd_counters_gray,
    output reg          clear_counters
);

    localparam NE = 64;
    localparam RING_LOG2 = 7;
    localparam LW = 16;

    // state of the SDRAM link
    wire link_ok = sd_alive & sd_ready;
    reg  replaying;

    // registers
    reg [TW-1:0] base_cycles;
    reg [TW-1:0] jitter_range;
    reg [TW-1:0] lead_cycles;
    reg [10:0]   work_limit;
    reg [31:0]   seed;
    reg [31:0]   count_late;
    reg [31:0]   count_requests;
    reg [31:0]   count_replays;
    reg [15:0]   host_wait_max;
    reg [6:0]    in_use;

    // Reads compare the low TW bits of the cycle count with their target.
    // Write targets are kept LW bits wide so an overdue write still reads as
    // due after an SDRAM reset that lasts longer than the target range.
    reg [LW-1:0] now;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            now <= {LW{1'b0}};
        else
            now <= now + 1'b1;
    end

    // entry state, id = {write, slot}
    reg [NE-1:0] e_busy;
    reg [NE-1:0] e_sent;
    reg [NE-1:0] e_done;
    // Generation of each entry, flipped at every acceptance. A send queue
    // entry keeps the generation it was written with, so an entry that was
    // answered and freed before it was sent, or freed and taken again, is
    // seen as stale when it comes up and is dropped without a send.
    reg [NE-1:0] e_gen;
    reg [31:0]   e_host;

    // per-entry metadata, written at acceptance
    // The three tables sit in block RAM with registered reads. An entry is
    // written only while it is free and read only while it is held, so a
    // read never meets a write to the same entry and no bypass is needed.
    (* ram_style = "block", no_rw_check *) reg [32:0] meta_addr [0:NE-1];
    (* ram_style = "block", no_rw_check *) reg [12:0] meta_tile [0:NE-1];
    (* ram_style = "block", no_rw_check *) reg [28:0] meta_host [0:NE-1];
    reg [RING_LOG2-1:0] ring_pos [0:NE-1];

    // issue ring
    reg [5:0] ring [0:(1<<RING_LOG2)-1];
    reg [RING_LOG2:0] ring_head;
    reg [RING_LOG2:0] ring_tail;
    reg [RING_LOG2:0] replay_ptr;
    wire [RING_LOG2:0] ring_fill = ring_tail - ring_head;
    wire ring_full = ring_fill[RING_LOG2];

    // tile writes {slot, target}, read at the send and the acknowledgement pointer
    reg [5+LW:0] wq_tile_send [0:31];
    reg [4+LW:0] wq_tile_ack  [0:31];
    reg [LW-1:0] wq_tile_after [0:31];
    reg [5:0] wqt_tail, wqt_whole, wqt_send, wqt_ack;
    // host writes, sent at once
    reg [5:0] wq_host_send [0:31];
    reg [4:0] wq_host_ack  [0:31];
    reg [5:0] wqh_tail, wqh_whole, wqh_send, wqh_ack;
    // reads in issue order {slot, target}, sent at once
    reg [5+LW:0] rdq [0:31];
    reg [5:0] rdq_tail, rdq_head;

    function [4:0] first_set;
        input [31:0] v;
        integer k;
        begin
            first_set = 5'd0;
            for (k = 31; k >= 0; k = k - 1)
                if (v[k])
                    first_set = k[4:0];
        end
    endfunction

    // jitter samples
    reg  [31:0] lfsr;
    reg  [TW-1:0] jitter_mask;
    reg  [TW-1:0] jit_store [0:3];
    reg  [2:0] jit_wr, jit_rd;
    wire [2:0] jit_fill = jit_wr - jit_rd;
    wire jit_avail = (jit_fill != 3'd0);
    wire [TW-1:0] jit_head = jit_store[jit_rd[1:0]];
    wire [TW-1:0] jit_candidate = lfsr[TW-1:0] & jitter_mask;
    wire jit_take = (jit_fill != 3'd4) && (jit_candidate <= jitter_range);

    // The store keeps BASE plus the sample, saturated, less the cycle that a
    // tile request spends in the input stage, so the target is still counted
    // from acceptance at the port. The delay is at least one cycle, so a tile
    // read is never due in its acceptance cycle and reaches the release
    // groups only through its target compare.
    wire [TW:0]   jit_sum = {1'b0, base_cycles} + {1'b0, jit_candidate};
    wire [TW-1:0] jit_delay = jit_sum[TW] ? {TW{1'b1}} :
                              (jit_sum[TW-1:1] == {(TW-1){1'b0}}) ? {{(TW-1){1'b0}}, 1'b1} :
                              jit_sum[TW-1:0] - 1'b1;
    reg  jit_flush;
    reg  jit_clear;

    function [31:0] lfsr_advance;
        input [31:0] s;
        integer k;
        reg [31:0] v;
        begin
            v = s;
            for (k = 0; k < 16; k = k + 1)
                v = v[0] ? ((v >> 1) ^ 32'h80200003) : (v >> 1);
            lfsr_advance = v;
        end
    endfunction

    // tile request input stage
    // Every tile request is registered here before the acceptance logic, so
    // nothing from the tile port reaches it in the same cycle. treq_ready is
    // a register term gated by the link state: the skid register takes the
    // request that arrives while the stage is held, and ready drops until it
    // moves on.
    reg          tin_valid;
    reg          tin_write;
    reg [26:0]   tin_addr;
    reg [8:0]    tin_len;
    reg [7:0]    tin_tag;
    reg [127:0]  tin_data;
    reg          tin_last;
    reg          skid_valid;
    reg          skid_write;
    reg [26:0]   skid_addr;
    reg [8:0]    skid_len;
    reg [7:0]    skid_tag;
    reg [127:0]  skid_data;
    reg          skid_last;

    // acceptance, both ports
    reg       in_req;
    reg       in_port;
    reg [4:0] in_slot;
    reg [3:0] in_beat;
    reg       prefer_host;

    wire sel_host = in_req ? in_port : (hreq_valid & (prefer_host | ~tin_valid));

    wire         q_valid = sel_host ? hreq_valid : tin_valid;
    wire         q_write = sel_host ? hreq_write : tin_write;
    // A tile address keeps bits 25:0 and, in bit 26, whether any bit above
    // the memory is set, which is all that the channel uses of it.
    wire [26:0]  treq_addr_kept = {|treq_addr[63:26], treq_addr[25:0]};
    wire [63:0]  q_addr  = sel_host ? hreq_addr  : {37'd0, tin_addr};
    wire [8:0]   q_len   = sel_host ? hreq_len   : tin_len;
    wire [7:0]   q_tag   = sel_host ? hreq_tag   : tin_tag;
    wire [127:0] q_data  = sel_host ? hreq_data  : tin_data;
    wire         q_last  = sel_host ? hreq_last  : tin_last;

    wire [31:0] rd_free = ~e_busy[31:0];
    wire [31:0] wr_free = ~e_busy[63:32];
    wire slot_avail = q_write ? (|wr_free) : (|rd_free);
    wire [4:0] new_slot = q_write ? first_set(wr_free) : first_set(rd_free);
    wire [5:0] new_id = {q_write, new_slot};
    wire       new_gen = ~e_gen[new_id];

    wire open_new = link_ok & ~replaying & slot_avail & ~ring_full & (sel_host | jit_avail);
    // The later beats of a write already accepted also wait while the
    // SDRAM domain is down, so that no port takes a transfer through a reset.
    wire q_ready = (in_req & link_ok) | open_new;
    wire q_fire  = q_valid & q_ready;
    wire q_first = q_fire & ~in_req;

    wire tin_take = tin_valid & ~sel_host & q_ready;
    wire tin_push = treq_valid & treq_ready;
    reg    work_full;
    assign treq_ready = link_ok & ~replaying & ~skid_valid & ~work_full;
    assign hreq_ready = sel_host & q_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tin_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (!tin_valid || tin_take) begin
            tin_valid  <= skid_valid | tin_push;
            skid_valid <= 1'b0;
        end else if (tin_push) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!tin_valid || tin_take) begin
            if (skid_valid)
                {tin_write, tin_addr, tin_len, tin_tag, tin_data, tin_last} <=
                    {skid_write, skid_addr, skid_len, skid_tag, skid_data, skid_last};
            else
                {tin_write, tin_addr, tin_len, tin_tag, tin_data, tin_last} <=
                    {treq_write, treq_addr_kept, treq_len, treq_tag, treq_data, treq_last};
        end else if (tin_push) begin
            {skid_write, skid_addr, skid_len, skid_tag, skid_data, skid_last} <=
                {treq_write, treq_addr_kept, treq_len, treq_tag, treq_data, treq_last};
        end
    end

    // target time
    reg  [TW-1:0] write_hold;
    wire [TW-1:0] delay_tile = (tin_write && write_hold > jit_head) ? write_hold : jit_head;
    wire [TW-1:0] delay = sel_host ? {TW{1'b0}} : delay_tile;
    wire [LW-1:0] target = now + {{(LW-TW){1'b0}}, delay};

    wire       addr_err = |q_addr[63:26];
    wire [8:0] last_byte = {5'd0, q_addr[3:0]} + q_len - 9'd1;
    wire [24:0] local_addr = {q_addr[25:9], q_addr[7:0]};
    /* verilator lint_off UNUSEDSIGNAL */
    // bit 8 selects the channel and is dropped from the channel address,
    // and a request inside one 256-byte block keeps last_byte below 256
    wire       unused_addr = q_addr[8] ^ last_byte[8] ^ (^rb_addr[1:0]);
    /* verilator lint_on UNUSEDSIGNAL */

    wire [4:0] slot_now = in_req ? in_slot : new_slot;

    // Write slot port
    // The slots are read on sd_clk, so a core reset must not move the write
    // address under a write. Address and data are registered without reset,
    // and a reset can only cut the enable of a write into its own slot, which
    // has not been sent. A write is sent a cycle after its last beat, when the
    // registered write of that beat lands.
    reg         wm_en_q;
    reg [8:0]   wm_addr_q;
    reg [127:0] wm_data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wm_en_q <= 1'b0;
        else
            wm_en_q <= q_fire & q_write;
    end

    always @(posedge clk) begin
        wm_addr_q <= {slot_now, in_req ? in_beat : 4'd0};
        wm_data_q <= q_data;
    end

    assign wm_en   = wm_en_q;
    assign wm_addr = wm_addr_q;
    assign wm_data = wm_data_q;

    always @(posedge clk) begin
        if (q_first) begin
            meta_addr[new_id] <= {local_addr, last_byte[7:0]};
            meta_tile[new_id] <= {q_tag, last_byte[7:4], addr_err};
            meta_host[new_id] <= {now, q_tag, last_byte[7:4], addr_err};
            ring_pos[new_id]  <= ring_tail[RING_LOG2-1:0];
            ring[ring_tail[RING_LOG2-1:0]] <= new_id;
            if (!q_write)
                rdq[rdq_tail[4:0]] <= {new_gen, new_slot, target};
            if (q_write && !sel_host) begin
                wq_tile_send[wqt_tail[4:0]] <= {new_gen, new_slot, target};
                wq_tile_ack[wqt_tail[4:0]]  <= {new_slot, target};
                wq_tile_after[wqt_tail[4:0]] <= target;
            end
            if (q_write && sel_host) begin
                wq_host_send[wqh_tail[4:0]] <= {new_gen, new_slot};
                wq_host_ack[wqh_tail[4:0]]  <= new_slot;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_req      <= 1'b0;
            in_port     <= 1'b0;
            in_slot     <= 5'd0;
            in_beat     <= 4'd0;
            prefer_host <= 1'b0;
            write_hold  <= {TW{1'b0}};
            ring_tail   <= {(RING_LOG2+1){1'b0}};
            wqt_tail    <= 6'd0;
            wqh_tail    <= 6'd0;
            wqt_whole   <= 6'd0;
            wqh_whole   <= 6'd0;
            rdq_tail    <= 6'd0;
        end else begin
            if (write_hold != {TW{1'b0}})
                write_hold <= write_hold - 1'b1;
            if (q_fire) begin
                in_req  <= ~q_last;
                in_port <= sel_host;
                in_slot <= slot_now;
                in_beat <= (in_req ? in_beat : 4'd0) + 1'b1;
            end
            // A write may be sent only once its last beat is in the slot,
            // because the controller can fetch any beat as soon as it is sent.
            if (q_fire && q_write && q_last) begin
                if (sel_host)
                    wqh_whole <= wqh_whole + 1'b1;
                else
                    wqt_whole <= wqt_whole + 1'b1;
            end
            if (q_first) begin
                prefer_host <= ~sel_host;
                ring_tail   <= ring_tail + 1'b1;
                if (q_write && !sel_host) begin
                    wqt_tail   <= wqt_tail + 1'b1;
                    write_hold <= delay_tile - 1'b1;
                end
                if (q_write && sel_host)
                    wqh_tail <= wqh_tail + 1'b1;
                if (!q_write)
                    rdq_tail <= rdq_tail + 1'b1;
            end
        end
    end

    // jitter sample store
    always @(posedge clk) begin
        if (jit_take)
            jit_store[jit_wr[1:0]] <= jit_delay;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr   <= 32'd1;
            jit_wr <= 3'd0;
            jit_rd <= 3'd0;
        end else if (jit_flush) begin
            lfsr   <= (seed == 32'd0) ? 32'd1 : seed;
            jit_wr <= 3'd0;
            jit_rd <= 3'd0;
        end else if (jit_clear) begin
            lfsr   <= lfsr_advance(lfsr);
            jit_wr <= jit_rd;
        end else begin
            lfsr <= lfsr_advance(lfsr);
            if (jit_take)
                jit_wr <= jit_wr + 1'b1;
            if (q_first && !sel_host)
                jit_rd <= jit_rd + 1'b1;
        end
    end

    // read release groups
    // Each tile read compares its target with the cycle count once. The reads
    // that meet it in one cycle get the next group number, and groups leave
    // in number order, so reads leave in target order even when the port is
    // busy or a read is late.
    reg [TW-1:0] r_target [0:31];
    reg [31:0]   r_wait;
    reg [31:0]   r_due;
    reg [31:0]   r_late;
    reg [5:0]    r_group [0:31];
    reg [31:0]   r_out;
    reg [5:0]    group_fill;
    reg [5:0]    group_out;
    reg          fill_at_out;
    reg          fill_at_next;

    wire [31:0] group_here;
    wire [31:0] hit;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_read
            assign hit[i] = r_wait[i] & (r_target[i] == now[TW-1:0]);
            assign group_here[i] = r_due[i] & r_out[i];

            always @(posedge clk) begin
                if (q_first && !q_write && new_slot == i)
                    r_target[i] <= target[TW-1:0];
                if (hit[i])
                    r_group[i] <= group_fill;
            end
        end
    endgenerate

    // tile write heads
    wire [5+LW:0] tw_send_head = wq_tile_send[wqt_send[4:0]];
    wire [4+LW:0] tw_ack_head  = wq_tile_ack[wqt_ack[4:0]];
    wire [5:0]    tw_send_id   = {1'b1, tw_send_head[4+LW:LW]};
    wire [5:0]    tw_ack_id    = {1'b1, tw_ack_head[4+LW:LW]};
    wire [LW-1:0] tw_send_slack = tw_send_head[LW-1:0] - now;
    wire tw_send_near = tw_send_slack[LW-1] | (tw_send_slack <= {{(LW-TW){1'b0}}, lead_cycles});

    // Acknowledgement reach, registered a cycle ahead
    // The head's slack is taken against the next cycle count (now + ~now is
    // -1) for the head as it stands, for the entry after it in case the
    // head leaves this cycle, and for a write pushed into either place.
    reg  tw_ack_reach;
    wire [5:0]    wqt_ack_after = wqt_ack + 1'b1;
    wire [LW-1:0] tw_after_head = wq_tile_after[wqt_ack_after[4:0]];
    wire [LW-1:0] head_left  = tw_ack_head[LW-1:0] + ~now;
    wire [LW-1:0] after_left = tw_after_head + ~now;
    wire head_reach  = head_left[LW-1] | (head_left == {LW{1'b0}});
    wire after_reach = after_left[LW-1] | (after_left == {LW{1'b0}});
    wire push_reach  = (delay_tile <= {{(TW-1){1'b0}}, 1'b1});
    wire tile_push   = q_first & q_write & ~sel_host;
    reg  tw_send_due;
    reg  tw_ack_due;
    reg  tw_ack_late;

    // dispatch: replay walk, reads, tile writes, host writes
    reg       d_valid;
    reg [5:0] d_id;
    wire      d_push = d_valid & dq_ready;
    wire      d_free = ~d_valid | d_push;

    wire [RING_LOG2-1:0] ring_read = replaying ? replay_ptr[RING_LOG2-1:0] : ring_head[RING_LOG2-1:0];
    wire [5:0] ring_id = ring[ring_read];
    wire ring_current = (ring_pos[ring_id] == ring_read);

    // Replay walk lookup, registered
    // The ring and position reads for the entry at replay_ptr are made a
    // cycle before the entry is used, so the walk takes two cycles an entry
    // and its two chained RAM reads stay off the pick. No entry is accepted
    // during a replay, so a loaded lookup cannot go stale.
    reg       walk_ready;
    reg [5:0] walk_id;
    reg       walk_current;
    wire walk_end  = (replay_ptr == ring_tail);
    wire walk_live = walk_current & e_sent[walk_id];
    wire walk_step = link_ok & replaying & walk_ready & d_free & ~walk_end;

    wire [5:0] hw_send_head = wq_host_send[wqh_send[4:0]];
    wire [5:0] hw_send_id = {1'b1, hw_send_head[4:0]};
    wire [5+LW:0] rd_head = rdq[rdq_head[4:0]];
    wire [5:0] rd_id = {1'b0, rd_head[4+LW:LW]};
    wire rd_ok  = (rdq_head != rdq_tail);
    wire twr_ok = (wqt_send != wqt_whole) & (tw_send_due | tw_send_near);
    wire hwr_ok = (wqh_send != wqh_whole);

    wire run_ok    = link_ok & ~replaying & d_free;
    wire pick_walk = walk_step & walk_live;
    // A host write that found the send register taken by a read or a tile
    // write goes first in the next cycle, so its send wait is bounded.
    reg  host_turn;
    wire pick_rd   = run_ok & rd_ok & ~host_turn;
    wire pick_twr  = run_ok & ~rd_ok & twr_ok & ~host_turn;
    wire pick_hwr  = run_ok & (host_turn | ~rd_ok & ~twr_ok & hwr_ok);
    wire pick      = pick_walk | pick_rd | pick_twr | pick_hwr;
    wire [5:0] pick_id = pick_walk ? walk_id : pick_rd ? rd_id : pick_twr ? tw_send_id : hw_send_id;

    // Requests outside the memory were marked done at acceptance and are
    // taken off the send queues without going to the SDRAM. While the SDRAM
    // domain is down such a request can be answered and freed before its
    // queue entry comes up, and that entry is then stale.
    // A replayed entry was sent before, so it is never one of these. The
    // other heads are looked up in parallel, off the path through the pick.
    wire rd_live  = e_busy[rd_id] & (e_gen[rd_id] == rd_head[5+LW]) & ~e_done[rd_id];
    wire twr_live = e_busy[tw_send_id] & (e_gen[tw_send_id] == tw_send_head[5+LW]) & ~e_done[tw_send_id];
    wire hwr_live = e_busy[hw_send_id] & (e_gen[hw_send_id] == hw_send_head[5]) & ~e_done[hw_send_id];
    wire pick_send = pick_walk | (pick_rd & rd_live) | (pick_twr & twr_live) | (pick_hwr & hwr_live);

    // Slack to the target goes with the request, saturated at 255 cycles.
    // Host requests and replays are due at once.
    wire [LW-1:0] pick_left = pick_rd ? rd_head[LW-1:0] - now : tw_send_slack;
    wire pick_due = pick_walk | pick_hwr | pick_left[LW-1] | (pick_left == {LW{1'b0}});
    wire [7:0] pick_slack = (|pick_left[LW-2:8]) ? 8'hFF : pick_left[7:0];
    reg        d_due;
    reg  [7:0] d_slack;

    // read with the pick, so it holds the entry in d_id
    reg  [32:0] d_meta_q;
    always @(posedge clk) begin
        if (pick)
            d_meta_q <= meta_addr[pick_id];
    end
    wire [33:0] d_meta = {d_meta_q[32:8], 1'b0, d_meta_q[7:0]};
    assign dq_valid = d_valid;
    assign dq_data  = {d_slack, sd_epoch, d_due, d_id, d_meta};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid     <= 1'b0;
            d_id        <= 6'd0;
            d_due       <= 1'b0;
            d_slack     <= 8'd0;
            wqt_send    <= 6'd0;
            wqh_send    <= 6'd0;
            rdq_head    <= 6'd0;
            replaying   <= 1'b1;
            replay_ptr  <= {(RING_LOG2+1){1'b0}};
            tw_send_due <= 1'b0;
            host_turn   <= 1'b0;
            walk_ready   <= 1'b0;
            walk_id      <= 6'd0;
            walk_current <= 1'b0;
        end else begin
            walk_ready   <= link_ok & replaying & ~walk_step;
            walk_id      <= ring_id;
            walk_current <= ring_current;
            if (!link_ok) begin
                d_valid    <= 1'b0;
                replaying  <= 1'b1;
                replay_ptr <= ring_head;
            end else begin
                if (d_push)
                    d_valid <= 1'b0;
                // d is free whenever a pick is made, so its fields load on
                // every pick and only d_valid waits for the outside check.
                if (pick_send)
                    d_valid <= 1'b1;
                if (pick) begin
                    d_id    <= pick_id;
                    d_due   <= pick_due;
                    d_slack <= pick_slack;
                end
                if (walk_step)
                    replay_ptr <= replay_ptr + 1'b1;
                if (replaying && walk_end)
                    replaying <= 1'b0;
            end
            if (pick_twr) begin
                wqt_send    <= wqt_send + 1'b1;
                tw_send_due <= 1'b0;
            end else if (wqt_send != wqt_tail && tw_send_near) begin
                tw_send_due <= 1'b1;
            end
            if (pick_hwr)
                wqh_send <= wqh_send + 1'b1;
            host_turn <= link_ok & ~replaying & hwr_ok & ~pick_hwr;
            if (pick_rd)
                rdq_head <= rdq_head + 1'b1;
        end
    end

    // completions
    assign cq_ready = 1'b1;
    wire [5:0] cq_id = cq_data[5:0];
    wire cq_hit = cq_valid & (cq_data[7:6] == sd_epoch) & e_sent[cq_id];

    // Work queued in the SDRAM domain
    // Each access sent and not yet completed counts its bursts and one more
    // for its row and turnaround. Above WORK_LIMIT the tile port takes no new
    // request, because a channel that is offered more than it can carry
    // would otherwise let every queued access run past its target. An SDRAM
    // reset drops the queued work, and the replay counts it again.
    reg  [3:0] work_bursts [0:NE-1];
    reg  [10:0] work_queued;
    reg        work_sent;
    reg        work_done;
    reg  [3:0] work_sent_bursts;
    reg  [3:0] work_done_bursts;
    always @(posedge clk) begin
        if (q_first)
            work_bursts[new_id] <= last_byte[7:4];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work_sent        <= 1'b0;
            work_done        <= 1'b0;
            work_sent_bursts <= 4'd0;
            work_done_bursts <= 4'd0;
            work_queued      <= 11'd0;
            work_full        <= 1'b0;
        end else begin
            work_sent        <= d_push;
            work_done        <= cq_hit;
            work_sent_bursts <= work_bursts[d_id];
            work_done_bursts <= work_bursts[cq_id];
            if (!link_ok)
                work_queued <= 11'd0;
            else
                work_queued <= work_queued + (work_sent ? {7'd0, work_sent_bursts} + 11'd2 : 11'd0)
                                           - (work_done ? {7'd0, work_done_bursts} + 11'd2 : 11'd0);
            work_full <= (work_queued > work_limit);
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && link_ok && work_done && !work_sent && work_queued < {7'd0, work_done_bursts} + 11'd2)
            $fatal(1, "ERROR hme_front: queued work %0d below a completion of %0d", work_queued, work_done_bursts + 2);
    end
`endif

    // release engines, port 0 tile, port 1 host
    reg  [1:0]  r_busy;
    reg  [5:0]  r_id    [0:1];
    reg  [3:0]  r_beat  [0:1];
    reg  [12:0] r_meta  [0:1];
    wire [3:0]  r_beats [0:1];
    wire [7:0]  r_tag   [0:1];
    reg  [1:0]  r_ack;
    wire [1:0]  r_err = {r_meta[1][0], r_meta[0][0]};

    wire [31:0] rd_ready_tile = group_here & e_done[31:0];
    wire [31:0] rd_ready_host = e_done[31:0] & e_host & e_busy[31:0];
    wire [5:0]  hw_ack_id = {1'b1, wq_host_ack[wqh_ack[4:0]]};
    wire tack_ok = (wqt_ack != wqt_tail) & (tw_ack_due | tw_ack_reach) & e_done[tw_ack_id];
    wire hack_ok = (wqh_ack != wqh_send) & e_done[hw_ack_id];

    wire rel_tile = ~r_busy[0] & (tack_ok | (|rd_ready_tile));
    wire rel_host = ~r_busy[1] & (hack_ok | (|rd_ready_host));
    wire [5:0] rel_tile_id = tack_ok ? tw_ack_id : {1'b0, first_set(rd_ready_tile)};
    wire [5:0] rel_host_id = hack_ok ? hw_ack_id : {1'b0, first_set(rd_ready_host)};

    // The metadata read at the release is the engine's tag, length and
    // error for as long as the engine is busy.
    reg [15:0] r_host_stamp;
    always @(posedge clk) begin
        if (rel_tile)
            r_meta[0] <= meta_tile[rel_tile_id];
        if (rel_host)
            {r_host_stamp, r_meta[1]} <= meta_host[rel_host_id];
    end

    // Worst host wait, from the acceptance of a host request to the release
    // of its response. The wait is taken a cycle after the release and
    // compared with the largest one a cycle later.
    reg        host_released;
    reg        host_measured;
    reg [15:0] host_wait;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_released <= 1'b0;
            host_measured <= 1'b0;
            host_wait     <= 16'd0;
        end else begin
            host_released <= rel_host;
            host_measured <= host_released;
            host_wait     <= now - r_host_stamp - 16'd1;
        end
    end
    assign r_tag[0]   = r_meta[0][12:5];
    assign r_tag[1]   = r_meta[1][12:5];
    assign r_beats[0] = (r_ack[0] | r_meta[0][0]) ? 4'd0 : r_meta[0][4:1];
    assign r_beats[1] = (r_ack[1] | r_meta[1][0]) ? 4'd0 : r_meta[1][4:1];

    // A group is finished when none of its reads is still due.
    wire group_next = ~|group_here & (group_out != group_fill);

    // Group compares, registered a cycle ahead
    // r_out marks the reads of the group now leaving. It is worked out from
    // next-cycle values with both outcomes of group_next compared in
    // parallel, so the group advance no longer waits for 32 compares.
    wire [5:0] group_after = group_out + 1'b1;
    wire [5:0] fill_after  = group_fill + {5'd0, |hit};
    wire [5:0] out_after   = group_next ? group_after : group_out;
    integer j;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_out        <= 32'd0;
            fill_at_out  <= 1'b1;
            fill_at_next <= 1'b0;
        end else begin
            for (j = 0; j < 32; j = j + 1) begin
                if (hit[j])
                    r_out[j] <= group_next ? fill_at_next : fill_at_out;
                else if (group_next)
                    r_out[j] <= (r_group[j] == group_after);
            end
            fill_at_out  <= (fill_after == out_after);
            fill_at_next <= (fill_after == out_after + 1'b1);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_fill  <= 6'd0;
            group_out   <= 6'd0;
            tw_ack_due  <= 1'b0;
            tw_ack_late <= 1'b0;
            tw_ack_reach <= 1'b0;
        end else begin
            if (rel_tile && tack_ok)
                tw_ack_reach <= (tile_push && wqt_tail == wqt_ack_after) ? push_reach : after_reach;
            else
                tw_ack_reach <= (tile_push && wqt_tail == wqt_ack) ? push_reach : head_reach;
            if (|hit)
                group_fill <= group_fill + 1'b1;
            if (group_next)
                group_out <= group_out + 1'b1;

            if (rel_tile && tack_ok) begin
                tw_ack_due  <= 1'b0;
                tw_ack_late <= 1'b0;
            end else if (wqt_ack != wqt_tail && tw_ack_reach && !tw_ack_due) begin
                tw_ack_due  <= 1'b1;
                tw_ack_late <= ~e_done[tw_ack_id];
            end
        end
    end

    // beat fetch and output queues
    wire [2:0]   oq_count [0:1];
    wire [1:0]   oq_empty;
    /* verilator lint_off UNUSEDSIGNAL */
    // fetch is throttled by count, so full is never reached
    wire [1:0]   oq_full;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [138:0] oq_head  [0:1];
    reg          m_valid;
    reg          m_port;
    reg  [10:0]  m_info;
    reg          fetch_prefer;

    wire [1:0] fetch_want;
    assign fetch_want[0] = r_busy[0] & ({1'b0, oq_count[0]} + {3'd0, m_valid & ~m_port} < 4'd4);
    assign fetch_want[1] = r_busy[1] & ({1'b0, oq_count[1]} + {3'd0, m_valid &  m_port} < 4'd4);
    wire fetch_port = (fetch_want[0] & fetch_want[1]) ? fetch_prefer : fetch_want[1];
    wire fetch = |fetch_want;
    wire fetch_last = (r_beat[fetch_port] == r_beats[fetch_port]);
    wire [5:0] fetch_id = r_id[fetch_port];

    assign rm_en   = fetch;
    assign rm_addr = {fetch_id[4:0], r_beat[fetch_port]};

    // acknowledgements and errors carry zero data, cleared by the slot read
    assign rm_zero = r_ack[fetch_port] | r_err[fetch_port];
    wire [138:0] oq_in = {m_info[10:3], m_info[2], m_info[1], rm_data, m_info[0]};

    hme_fifo #(.WIDTH(139), .DEPTH_LOG2(2)) u_oq_tile (
        .clk(clk), .rst_n(rst_n), .clear(1'b0),
        .push(m_valid & ~m_port), .push_data(oq_in),
        .pop(trsp_valid & trsp_ready), .head(oq_head[0]),
        .empty(oq_empty[0]), .full(oq_full[0]), .count(oq_count[0])
    );
    hme_fifo #(.WIDTH(139), .DEPTH_LOG2(2)) u_oq_host (
        .clk(clk), .rst_n(rst_n), .clear(1'b0),
        .push(m_valid & m_port), .push_data(oq_in),
        .pop(hrsp_valid & hrsp_ready), .head(oq_head[1]),
        .empty(oq_empty[1]), .full(oq_full[1]), .count(oq_count[1])
    );

    assign trsp_valid = ~oq_empty[0];
    assign {trsp_tag, trsp_ack, trsp_err, trsp_data, trsp_last} = oq_head[0];
    assign hrsp_valid = ~oq_empty[1];
    assign {hrsp_tag, hrsp_ack, hrsp_err, hrsp_data, hrsp_last} = oq_head[1];

    integer p;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_busy       <= 2'b00;
            r_ack        <= 2'b00;
            wqt_ack      <= 6'd0;
            wqh_ack      <= 6'd0;
            m_valid      <= 1'b0;
            m_port       <= 1'b0;
            m_info       <= 11'd0;
            fetch_prefer <= 1'b0;
            for (p = 0; p < 2; p = p + 1) begin
                r_id[p]    <= 6'd0;
                r_beat[p]  <= 4'd0;
            end
        end else begin
            if (rel_tile) begin
                r_busy[0]  <= 1'b1;
                r_id[0]    <= rel_tile_id;
                r_beat[0]  <= 4'd0;
                r_ack[0]   <= rel_tile_id[5];
                if (tack_ok)
                    wqt_ack <= wqt_ack + 1'b1;
            end
            if (rel_host) begin
                r_busy[1]  <= 1'b1;
                r_id[1]    <= rel_host_id;
                r_beat[1]  <= 4'd0;
                r_ack[1]   <= rel_host_id[5];
                if (hack_ok)
                    wqh_ack <= wqh_ack + 1'b1;
            end

            m_valid <= fetch;
            if (fetch) begin
                fetch_prefer <= ~fetch_port;
                m_port     <= fetch_port;
                m_info     <= {r_tag[fetch_port], r_ack[fetch_port], r_err[fetch_port], fetch_last};
                r_beat[fetch_port] <= r_beat[fetch_port] + 1'b1;
                if (fetch_last)
                    r_busy[fetch_port] <= 1'b0;
            end
        end
    end

`ifndef SYNTHESIS
    // direct form of the acknowledgement reach, checked every cycle
    wire [LW-1:0] ack_slack_direct = tw_ack_head[LW-1:0] - now;
    wire ack_reach_direct = ack_slack_direct[LW-1] | (ack_slack_direct == {LW{1'b0}});
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && wqt_ack != wqt_tail && tw_ack_reach != ack_reach_direct)
            $fatal(1, "ERROR hme_front: registered write reach %0d, direct %0d", tw_ack_reach, ack_reach_direct);
    end

    // the metadata tables have no bypass, so a used read must never meet a write
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && q_first && ((pick_send && pick_id == new_id) ||
                                 (rel_tile && rel_tile_id == new_id) ||
                                 (rel_host && rel_host_id == new_id)))
            $fatal(1, "ERROR hme_front: metadata of entry %0d read as it is written", new_id);
    end
`endif

    // entry state updates
    wire [NE-1:0] alloc_mask = q_first ? ({{(NE-1){1'b0}}, 1'b1} << new_id) : {NE{1'b0}};
    wire [NE-1:0] send_mask  = pick_send ? ({{(NE-1){1'b0}}, 1'b1} << pick_id) : {NE{1'b0}};
    wire [NE-1:0] cq_mask    = cq_hit ? ({{(NE-1){1'b0}}, 1'b1} << cq_id) : {NE{1'b0}};
    wire [NE-1:0] rel_mask   = (rel_tile ? ({{(NE-1){1'b0}}, 1'b1} << rel_tile_id) : {NE{1'b0}}) |
                               (rel_host ? ({{(NE-1){1'b0}}, 1'b1} << rel_host_id) : {NE{1'b0}});
    wire [NE-1:0] free_mask  = (fetch && fetch_last) ? ({{(NE-1){1'b0}}, 1'b1} << fetch_id) : {NE{1'b0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_busy <= {NE{1'b0}};
            e_sent <= {NE{1'b0}};
            e_done <= {NE{1'b0}};
            e_host <= 32'd0;
            e_gen  <= {NE{1'b0}};
            r_wait <= 32'd0;
            r_due  <= 32'd0;
            r_late <= 32'd0;
        end else begin
            e_busy <= (e_busy | alloc_mask) & ~free_mask;
            e_gen  <= e_gen ^ alloc_mask;
            e_sent <= (e_sent & ~alloc_mask & ~cq_mask) | send_mask;
            e_done <= ((e_done & ~alloc_mask) | cq_mask | (addr_err ? alloc_mask : {NE{1'b0}})) & ~rel_mask;
            if (q_first && !q_write)
                e_host[new_slot] <= sel_host;
            r_wait <= (r_wait | ((q_first && !q_write && !sel_host) ? alloc_mask[31:0] : 32'd0)) & ~hit;
            r_due  <= (r_due | hit) & ~rel_mask[31:0];
            r_late <= (r_late & ~alloc_mask[31:0]) | (hit & ~e_done[31:0]);
        end
    end

    // issue ring head, skips answered entries
    wire head_dead = (ring_head != ring_tail) & (~e_busy[ring_id] | ~ring_current);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ring_head <= {(RING_LOG2+1){1'b0}};
        else if (head_dead && !replaying)
            ring_head <= ring_head + 1'b1;
    end

    // counters
    wire late_release = rel_tile & (tack_ok ? tw_ack_late : r_late[rel_tile_id[4:0]]);
    wire [6:0] use_up   = {6'd0, q_first};
    wire [6:0] use_down = {6'd0, fetch & fetch_last};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_use <= 7'd0;
        else
            in_use <= in_use + use_up - use_down;
    end

    // The counters are cleared synchronously, by the clear or by a flag that
    // the reset sets, so the clear takes the flip-flops' reset input and
    // costs no logic per bit. No counter can step in the first cycle after
    // the reset, which the flag still clears.
    reg counter_zero;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            counter_zero <= 1'b1;
        else
            counter_zero <= 1'b0;
    end

    // A late release is counted a cycle after it, to keep the release
    // choice off the counter enables. One that meets a clear is dropped, as
    // it was when it was counted at once.
    reg late_counted;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            late_counted <= 1'b0;
        else
            late_counted <= late_release & ~clear_counters;
    end

    always @(posedge clk) begin
        if (counter_zero || clear_counters) begin
            count_late     <= 32'd0;
            count_requests <= 32'd0;
            count_replays  <= 32'd0;
            host_wait_max  <= 16'd0;
        end else begin
            if (host_measured && host_wait > host_wait_max)
                host_wait_max <= host_wait;
            if (late_counted)
                count_late <= count_late + 1'b1;
            if (q_first)
                count_requests <= count_requests + 1'b1;
            if (pick_walk)
                count_replays <= count_replays + 1'b1;
        end
    end

    // register bus
    function [31:0] gray_to_binary;
        input [31:0] g;
        integer k;
        begin
            gray_to_binary[31] = g[31];
            for (k = 30; k >= 0; k = k - 1)
                gray_to_binary[k] = gray_to_binary[k+1] ^ g[k];
        end
    endfunction

    wire [9:0] rb_word = rb_addr[11:2];
    wire [2:0]  counter_index = (rb_word[4:0] == 5'h17) ? 3'd4 : {1'b0, rb_word[1:0]};
    wire [31:0] counter_gray = sd_counters_gray[counter_index*32 +: 32];
    wire [31:0] counter_binary = gray_to_binary(counter_gray);
    reg  [31:0] rb_value;
    reg         rb_known;
    reg         rb_writable;

    // Every register sits below word 0x20, so the value is chosen from the
    // low five bits and the upper ones only decide whether the word exists.
    always @(*) begin
        rb_value    = 32'd0;
        rb_known    = 1'b1;
        rb_writable = 1'b0;
        case (rb_word[4:0])
            5'h00: rb_value = 32'h484D4500 | CHANNEL;
            5'h01: rb_value = {17'd0, in_use, 5'd0, replaying, ~link_ok, link_ok};
            5'h02: rb_writable = 1'b1;
            5'h04: begin rb_value = {{(32-TW){1'b0}}, base_cycles};  rb_writable = 1'b1; end
            5'h05: begin rb_value = {{(32-TW){1'b0}}, jitter_range}; rb_writable = 1'b1; end
            5'h06: begin rb_value = seed;                           rb_writable = 1'b1; end
            5'h07: begin rb_value = {{(32-TW){1'b0}}, lead_cycles};  rb_writable = 1'b1; end
            5'h08: begin rb_value = {21'd0, work_limit};             rb_writable = 1'b1; end
            5'h10: rb_value = counter_binary;
            5'h11: rb_value = counter_binary;
            5'h12: rb_value = counter_binary;
            5'h13: rb_value = counter_binary;
            5'h14: rb_value = count_late;
            5'h15: rb_value = count_requests;
            5'h16: rb_value = count_replays;
            5'h17: rb_value = counter_binary;
            5'h18: rb_value = {16'd0, host_wait_max};
            default: rb_known = 1'b0;
        endcase
        if (rb_word[9:5] != 5'd0)
            rb_known = 1'b0;
    end

    wire rb_take = rb_req & ~rb_ack;
    wire rb_wr_ok = rb_take & rb_write & rb_known & rb_writable;

    function [TW-1:0] smear;
        input [TW-1:0] v;
        integer k;
        begin
            smear = v;
            for (k = 1; k < TW; k = k * 2)
                smear = smear | (smear >> k);
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_ack         <= 1'b0;
            rb_rdata       <= 32'd0;
            rb_err         <= 1'b0;
            base_cycles    <= 12'd50;
            jitter_range   <= 12'd150;
            jitter_mask    <= smear(12'd150);
            lead_cycles    <= 12'd160;
            work_limit     <= 11'd51;
            seed           <= 32'd1;
            clear_counters <= 1'b0;
            jit_flush      <= 1'b0;
            jit_clear      <= 1'b0;
        end else begin
            rb_ack         <= rb_take;
            rb_rdata       <= (rb_take && !rb_write && rb_known) ? rb_value : 32'd0;
            rb_err         <= rb_take & (~rb_known | (rb_write & ~rb_writable));
            clear_counters <= rb_wr_ok & (rb_word == 10'h002) & rb_wdata[0];
            jit_flush      <= rb_wr_ok & ((rb_word == 10'h005) | (rb_word == 10'h006));
            jit_clear      <= rb_wr_ok & (rb_word == 10'h004);
            if (rb_wr_ok) begin
                case (rb_word)
                    10'h004: base_cycles <= rb_wdata[TW-1:0];
                    10'h005: begin
                        jitter_range <= rb_wdata[TW-1:0];
                        jitter_mask  <= smear(rb_wdata[TW-1:0]);
                    end
                    10'h006: seed <= rb_wdata;
                    10'h007: lead_cycles <= rb_wdata[TW-1:0];
                    10'h008: work_limit  <= rb_wdata[10:0];
                    default: ;
                endcase
            end
        end
    end

endmodule
