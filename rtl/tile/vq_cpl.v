// Completion reorderer. Completions of one queue that arrive back to back are
// gathered into a group, and up to four groups of different queues are in
// flight at once. A group reads its context, writes its used entries, waits
// for their acknowledgements, writes used idx, waits again, records the new
// used idx in the context and only then reads used_event (or the avail flags)
// to decide on the interrupt. A group of a queue starts only when the
// previous group of that queue has made its interrupt decision.

`include "capua_defs.vh"

module vq_cpl #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clk_en,
    output wire         busy,

    input  wire         cp_valid,
    output wire         cp_ready,
    input  wire [9:0]   cp_queue,
    input  wire [15:0]  cp_head,
    input  wire [7:0]   cp_seq,
    input  wire [31:0]  cp_len,
    input  wire         cp_error,
    input  wire [3:0]   cp_err_code,

    output reg          qc_valid,
    input  wire         qc_ready,
    output reg  [9:0]   qc_queue,
    output reg  [3:0]   qc_op,
    output reg  [65:0]  qc_arg,
    input  wire         qr_valid,
    input  wire [255:0] qr_entry,
    input  wire         qr_sbe,
    input  wire         qr_dbe,

    output reg          rq_valid,
    input  wire         rq_ready,
    output reg          rq_write,
    output reg  [63:0]  rq_addr,
    output reg  [8:0]   rq_len,
    output reg  [7:0]   rq_tag,
    output wire [127:0] rq_data,
    output wire         rq_last,
    input  wire         rs_valid,
    output wire         rs_ready,
    input  wire [7:0]   rs_tag,
    input  wire         rs_ack,
    input  wire         rs_err,
    input  wire [127:0] rs_data,
    input  wire         rs_last,

    output reg          irq_valid,
    input  wire         irq_ready,
    output reg  [9:0]   irq_queue,
    output reg  [10:0]  irq_vector,

    output reg          lerr_valid,
    output reg  [9:0]   lerr_queue,
    output reg  [3:0]   lerr_code,

    input  wire         stop_valid,
    input  wire [9:0]   stop_queue,
    output wire         stop_idle,

    output reg          trc_valid,
    output reg  [47:0]  trc_event
);

    localparam G = 4;                       // groups in flight
    localparam [3:0] RID = `RID_CPL0 + LANE[3:0];
    localparam [1:0] LANE_ID = LANE[1:0];
    localparam [5:0] GROUP_MAX = 6'd32;

    // group phases
    localparam [3:0] P_FREE    = 4'd0,
                     P_FILL    = 4'd1,      // gathering, context read not sent
                     P_RD      = 4'd2,      // context read sent
                     P_WR      = 4'd4,      // used entry writes
                     P_WR_WAIT = 4'd5,
                     P_TRACE   = 4'd3,      // used entry events, once the writes are acknowledged
                     P_IDX     = 4'd6,      // used idx write
                     P_IDX_WAIT = 4'd7,
                     P_IDX_EV  = 4'd8,
                     P_SU      = 4'd9,      // QOP_SET_USED
                     P_SU_WAIT = 4'd10,
                     P_EV      = 4'd11,     // used_event or flags read
                     P_EV_WAIT = 4'd12,
                     P_DEC     = 4'd13,
                     P_BAD     = 4'd14;

    integer i;
    integer k;

    // group state

    reg  [3:0]  ph       [0:G-1];
    reg  [9:0]  g_queue  [0:G-1];
    reg  [5:0]  g_n      [0:G-1];
    reg  [6:0]  g_word   [0:G-1];      // next used-ring word to write
    reg  [1:0]  g_piece  [0:G-1];
    reg  [2:0]  g_acks   [0:G-1];
    reg         g_err    [0:G-1];
    reg  [3:0]  g_code   [0:G-1];
    reg         g_notify [0:G-1];
    reg         g_dep    [0:G-1];      // an older group of the queue is live
    reg  [1:0]  g_dep_on [0:G-1];
    reg         g_newest [0:G-1];

    // queue of each group, kept again for the context and output selects
    reg  [9:0]  queue_ctx [0:G-1];
    reg  [9:0]  queue_out [0:G-1];

    // intake

    reg         open_valid;
    reg  [1:0]  open_slot;
    reg         have_free;
    reg  [1:0]  free_slot;
    reg         same_live;
    reg  [1:0]  same_slot;

    always @(*) begin
        have_free = 1'b0;
        free_slot = 2'd0;
        same_live = 1'b0;
        same_slot = 2'd0;
        for (i = G - 1; i >= 0; i = i - 1) begin
            if (ph[i] == P_FREE) begin
                have_free = 1'b1;
                free_slot = i[1:0];
            end
            if (ph[i] != P_FREE && g_newest[i] && g_queue[i] == cp_queue) begin
                same_live = 1'b1;
                same_slot = i[1:0];
            end
        end
    end

    // The open group is always the newest live group of its queue, so the
    // queue match found above stands in for a compare against its queue.
    wire join_open = open_valid && ph[open_slot] == P_FILL && same_live && same_slot == open_slot &&
                     g_n[open_slot] != GROUP_MAX;
    // An error completion that carries a code waits while an earlier report
    // is still being made.
    reg         rep_valid;
    wire        cp_report = cp_error && cp_err_code != `WERR_NONE;
    assign cp_ready = cp_error ? !(cp_report && rep_valid) : (join_open || have_free);
    wire cp_take  = cp_valid && cp_ready && !cp_error;
    wire [1:0] cp_slot = join_open ? open_slot : free_slot;
    wire [4:0] cp_index = join_open ? g_n[open_slot][4:0] : 5'd0;

    always @(posedge clk)
        if (clk_en && cp_take && !join_open) begin
            queue_ctx[free_slot] <= cp_queue;
            queue_out[free_slot] <= cp_queue;
        end

    // Used entries. Heads and lengths are each kept twice, one row per entry,
    // so that a beat reads the two entries it touches from separate copies and
    // each data lane picks a head or a length without rotating words.

    wire [6:0]  entry_waddr = {cp_slot, cp_index};
    reg         bank_re;
    reg  [5:0]  beat_first;             // group word in data lane 0, mod 64
    reg  [1:0]  m_slot;
    wire [4:0]  beat_entry = beat_first[5:1];
    wire [4:0]  beat_next  = beat_first[5:1] + 5'd1;
    wire [15:0] head_a, head_b;
    wire [31:0] len_a, len_b;
    wire [7:0]  seq_rdata;
    reg  [6:0]  seq_raddr;

    vq_sram_1r1w #(.WIDTH(16), .DEPTH_LOG2(7)) head_bank_a (
        .clk(clk), .ce(clk_en),
        .we(cp_take), .waddr(entry_waddr), .wdata(cp_head),
        .re(bank_re), .raddr({m_slot, beat_entry + {4'd0, beat_first[0]}}), .rdata(head_a)
    );

    vq_sram_1r1w #(.WIDTH(16), .DEPTH_LOG2(7)) head_bank_b (
        .clk(clk), .ce(clk_en),
        .we(cp_take), .waddr(entry_waddr), .wdata(cp_head),
        .re(bank_re), .raddr({m_slot, beat_next + {4'd0, beat_first[0]}}), .rdata(head_b)
    );

    vq_sram_1r1w #(.WIDTH(32), .DEPTH_LOG2(7)) len_bank_a (
        .clk(clk), .ce(clk_en),
        .we(cp_take), .waddr(entry_waddr), .wdata(cp_len),
        .re(bank_re), .raddr({m_slot, beat_entry}), .rdata(len_a)
    );

    vq_sram_1r1w #(.WIDTH(32), .DEPTH_LOG2(7)) len_bank_b (
        .clk(clk), .ce(clk_en),
        .we(cp_take), .waddr(entry_waddr), .wdata(cp_len),
        .re(bank_re), .raddr({m_slot, beat_next}), .rdata(len_b)
    );

    vq_sram_1r1w #(.WIDTH(8), .DEPTH_LOG2(7)) seq_bank (
        .clk(clk), .ce(clk_en),
        .we(cp_take), .waddr(entry_waddr), .wdata(cp_seq),
        .re(1'b1), .raddr(seq_raddr), .rdata(seq_rdata)
    );

    // context operations, one slot at a time

    reg  [3:0]  rf_slot [0:3];          // result order: slot, set-used and report flags
    reg  [2:0]  rf_wr, rf_rd;
    wire        qc_free = !qc_valid || qc_ready;
    reg         qc_pick_v;
    reg  [1:0]  qc_pick;
    reg         qc_pick_su;
    always @(*) begin
        qc_pick_v  = 1'b0;
        qc_pick    = 2'd0;
        qc_pick_su = 1'b0;
        for (i = G - 1; i >= 0; i = i - 1)
            if ((ph[i] == P_FILL && !g_dep[i]) || ph[i] == P_SU) begin
                qc_pick_v  = 1'b1;
                qc_pick    = i[1:0];
                qc_pick_su = ph[i] == P_SU;
            end
    end
    // mover error report: the queue is put into error, then reported on lerr
    reg         rep_sent, rep_done;
    reg  [9:0]  rep_queue;
    reg  [3:0]  rep_code;
    wire rep_go = rep_valid && !rep_sent && qc_free && (rf_wr - rf_rd) != 3'd4;
    wire qc_go = qc_free && qc_pick_v && (rf_wr - rf_rd) != 3'd4 && !rep_go;
    wire [3:0] rf_head = rf_slot[rf_rd[1:0]];

    wire [15:0] ctx_used_idx = qr_entry[`CTX_UIDX_HI:`CTX_UIDX_LO];
    wire [2:0]  ctx_state    = qr_entry[`CTX_STATE_HI:`CTX_STATE_LO];
    wire        ctx_ok       = !qr_dbe && (ctx_state == `QS_ENABLED || ctx_state == `QS_STOPPING);
    wire [3:0]  ctx_size     = qr_entry[`CTX_SIZE_HI:`CTX_SIZE_LO];
    wire        ctx_evidx    = qr_entry[`CTX_F_EVIDX];
    wire        ctx_no_vector = qr_entry[`CTX_VEC_HI:`CTX_VEC_LO] == 11'h7FF;
    wire unused_ctx = &{1'b0, qr_sbe, qr_entry[`CTX_DESC_HI:`CTX_DESC_LO], qr_entry[`CTX_LANE_HI:`CTX_LANE_LO],
                        qr_entry[`CTX_F_INDIRECT], qr_entry[63], qr_entry[`CTX_LAST_HI:`CTX_LAST_LO],
                        qr_entry[127], qr_entry[191:190], qr_entry[`CTX_SHADOW_HI:`CTX_SHADOW_LO],
                        qr_entry[`CTX_SIGNAL_HI:`CTX_SIGNAL_LO], qr_entry[`CTX_MOD_HI:`CTX_MOD_LO]};

    // group fields taken from the context

    wire        ctx_load = qr_valid && !rf_head[3] && !rf_head[2] && ctx_ok;
    wire [5:0]  ctx_n    = g_n[rf_head[1:0]];
    wire [15:0] ctx_new  = ctx_used_idx + {10'd0, ctx_n};

    // used_event (or the avail flags) in 2-byte units
    wire [46:0] ctx_event = qr_entry[`CTX_AVAIL_HI:`CTX_AVAIL_LO] +
                            (ctx_evidx ? 47'd2 + (47'd1 << ctx_size) : 47'd0);

    // Static fields sit in small memories written once per group, one copy per
    // reader, because a copy costs less than a four-way select of the bits.
    reg  [134:0] grp_engine [0:G-1];    // used ring, event address, size, old, new, entries
    reg  [32:0]  grp_out    [0:G-1];    // old, vector, entries
    reg  [26:0]  grp_rsp    [0:G-1];    // no vector, new, event-index flag, event halfword, entries
    reg  [15:0]  grp_ctx    [0:G-1];    // new

    always @(posedge clk)
        if (clk_en && ctx_load) begin
            grp_engine[rf_head[1:0]] <= {qr_entry[`CTX_USED_HI:`CTX_USED_LO], ctx_event, ctx_size,
                                         ctx_used_idx, ctx_new, ctx_n};
            grp_out[rf_head[1:0]]    <= {ctx_used_idx, qr_entry[`CTX_VEC_HI:`CTX_VEC_LO], ctx_n};
            grp_rsp[rf_head[1:0]]    <= {ctx_no_vector, ctx_new, ctx_evidx, ctx_event[2:0], ctx_n};
            grp_ctx[rf_head[1:0]]    <= ctx_new;
        end

    // memory engine

    localparam [2:0] M_IDLE = 3'd0, M_CALC = 3'd1, M_ADDR = 3'd2, M_BEATS = 3'd3, M_ONE = 3'd4;
    reg  [2:0]  ms;
    reg         m_pick_v;
    reg  [1:0]  m_pick;
    reg         m_pick_wr, m_pick_idx;
    always @(*) begin
        m_pick_v   = 1'b0;
        m_pick     = 2'd0;
        m_pick_wr  = 1'b0;
        m_pick_idx = 1'b0;
        for (i = G - 1; i >= 0; i = i - 1)
            if ((ph[i] == P_WR && g_word[i] != {g_n[i], 1'b0}) || ph[i] == P_IDX || ph[i] == P_EV) begin
                m_pick_v   = 1'b1;
                m_pick     = i[1:0];
                m_pick_wr  = ph[i] == P_WR;
                m_pick_idx = ph[i] == P_IDX;
            end
    end

    wire [1:0]  m_read = ms == M_IDLE ? m_pick : m_slot;
    wire [45:0] m_used;
    wire [46:0] m_event;
    wire [3:0]  m_size;
    wire [15:0] m_old, m_new;
    wire [5:0]  m_n;
    assign {m_used, m_event, m_size, m_old, m_new, m_n} = grp_engine[m_read];

    // piece arithmetic, two register stages
    reg  [15:0] c_pos;
    reg         c_half;
    reg  [6:0]  c_rem_group;
    reg  [16:0] c_rem_ring;
    reg  [5:0]  c_first;
    reg  [45:0] c_word;                 // used ring address of the piece, in words

    // The later stages work from copies taken at the pick, so that no timing
    // path runs from the pick through the group memory into them.
    reg  [45:0] c_used;
    reg  [3:0]  c_size;
    reg  [5:0]  c_n;
    reg  [6:0]  m_words;
    reg  [3:0]  m_beat, m_last;
    reg         m_odd;
    reg  [15:0] m_idx;
    reg         m_piece;

    wire [6:0]  w_now     = g_word[m_read];
    wire [15:0] ring_size = 16'd1 << c_size;
    wire [15:0] ring_pos  = c_pos & (ring_size - 16'd1);
    wire [45:0] word_next = c_used + {29'd0, ring_pos, c_half} + 46'd1;
    wire [6:0]  to_block  = 7'd64 - {1'b0, c_word[5:0]};
    reg  [6:0]  piece_words;
    always @(*) begin
        piece_words = c_rem_group;
        if ({10'd0, piece_words} > c_rem_ring)
            piece_words = c_rem_ring[6:0];
        if (piece_words > to_block)
            piece_words = to_block;
    end
    wire [7:0]  piece_end  = {4'd0, c_word[1:0], 2'b00} + {piece_words[5:0], 2'b00} - 8'd1;  // wraps for 256 bytes
    wire        unused_end = &{1'b0, piece_end[3:0], stop_valid};

    wire beat_go = rq_valid && rq_ready;

    always @(*) begin
        beat_first = c_first;
        bank_re    = 1'b0;
        if (ms == M_ADDR) begin
            bank_re = 1'b1;
        end else if (ms == M_BEATS && beat_go && m_beat != m_last) begin
            bank_re = 1'b1;
            beat_first = c_first + 6'd4;
        end
    end

    // Lane 0 and 2 carry heads when the first word is even and lengths when it
    // is odd. The used idx rides in the upper half of every lane, because
    // bytes outside the request are ignored.
    wire [15:0] lane_hi_a = m_piece ? (len_a[31:16] & {16{m_odd}}) : m_idx;
    wire [15:0] lane_hi_b = m_piece ? (len_b[31:16] & {16{m_odd}}) : m_idx;
    wire [15:0] lane_hi_c = m_piece ? (len_a[31:16] & {16{!m_odd}}) : m_idx;
    wire [15:0] lane_hi_d = m_piece ? (len_b[31:16] & {16{!m_odd}}) : m_idx;
    assign rq_data = {lane_hi_d, m_odd ? head_b : len_b[15:0],
                      lane_hi_b, m_odd ? len_b[15:0] : head_b,
                      lane_hi_c, m_odd ? head_a : len_a[15:0],
                      lane_hi_a, m_odd ? len_a[15:0] : head_a};
    assign rq_last = m_beat == m_last;
    assign rs_ready = 1'b1;

    // responses

    wire        rsp_take = rs_valid && rs_last;
    wire [1:0]  rsp_slot = rs_tag[3:2];
    wire [15:0] rsp_new;
    wire        rsp_evidx;
    wire [2:0]  rsp_half;
    wire [5:0]  rsp_n;
    wire        rsp_no_vector;
    assign {rsp_no_vector, rsp_new, rsp_evidx, rsp_half, rsp_n} = grp_rsp[rsp_slot];
    reg  [15:0] ev_value;
    reg         ev_valid;
    reg  [1:0]  ev_slot;
    reg  [15:0] ev_ahead, ev_span;
    reg         ev_flags, ev_no_irq;
    wire unused_rs = &{1'b0, rs_tag[7:4], rs_tag[1:0], rs_ack};

    always @(*) begin
        ev_value = 16'd0;
        for (i = 0; i < 8; i = i + 1)
            if (rsp_half == i[2:0])
                ev_value = rs_data[i*16 +: 16];
    end

    // shared outputs: trace, interrupt, error report

    reg         tr_busy;
    reg  [1:0]  tr_slot;
    reg  [4:0]  tr_k;
    reg  [5:0]  tr_n;
    reg         dec_v, idxev_v, bad_v, trace_v;
    reg  [1:0]  dec_s, idxev_s, bad_s, trace_s;
    always @(*) begin
        dec_v = 1'b0;   dec_s = 2'd0;
        idxev_v = 1'b0; idxev_s = 2'd0;
        bad_v = 1'b0;   bad_s = 2'd0;
        trace_v = 1'b0; trace_s = 2'd0;
        for (i = G - 1; i >= 0; i = i - 1) begin
            if (ph[i] == P_DEC)    begin dec_v = 1'b1;   dec_s = i[1:0];   end
            if (ph[i] == P_IDX_EV) begin idxev_v = 1'b1; idxev_s = i[1:0]; end
            if (ph[i] == P_BAD)    begin bad_v = 1'b1;   bad_s = i[1:0];   end
            if (ph[i] == P_TRACE && !(tr_busy && tr_slot == i[1:0])) begin
                trace_v = 1'b1;
                trace_s = i[1:0];
            end
        end
    end
    wire irq_free = !irq_valid || irq_ready;
    wire dec_go   = dec_v && (irq_free || !g_notify[dec_s]);
    wire idxev_go = idxev_v && !dec_go;
    wire bad_go   = bad_v && !dec_go && !idxev_go;
    wire trace_go = tr_busy && !dec_go && !idxev_go && !bad_go;

    // one slot feeds every output in a cycle
    wire [1:0]  out_slot = dec_go ? dec_s : idxev_go ? idxev_s : bad_go ? bad_s : tr_slot;
    wire [15:0] out_old;
    wire [10:0] out_vector;
    wire [5:0]  out_n;
    assign {out_old, out_vector, out_n} = grp_out[out_slot];
    wire [9:0]  out_queue = queue_out[out_slot];
    wire [15:0] out_index = out_old + {10'd0, trace_go ? {1'b0, tr_k} : out_n};

    wire tr_last  = trace_go && {1'b0, tr_k} + 6'd1 == tr_n;

    // Used entry events go out once every entry write of the group is
    // acknowledged, so a capture shows each entry visible before its used idx.
    wire       tr_claim = (!tr_busy || tr_last) && trace_v;
    wire [1:0] tr_next  = trace_s;

    // The sequence memory is read one cycle ahead of the event that needs it.
    always @(*)
        if (tr_busy && !tr_last)
            seq_raddr = {tr_slot, trace_go ? tr_k + 5'd1 : tr_k};
        else
            seq_raddr = {tr_next, 5'd0};

    // a group ends: dependants may start
    reg [G-1:0] done_now;
    always @(*) begin
        for (i = 0; i < G; i = i + 1)
            done_now[i] = (dec_go && dec_s == i[1:0]) || (bad_go && bad_s == i[1:0]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < G; k = k + 1) begin
                ph[k]       <= P_FREE;
                g_n[k]      <= 6'd0;
                g_dep[k]    <= 1'b0;
                g_newest[k] <= 1'b0;
                g_acks[k]   <= 3'd0;
            end
            open_valid <= 1'b0;
            open_slot  <= 2'd0;
            rep_valid  <= 1'b0;
            rep_sent   <= 1'b0;
            rep_done   <= 1'b0;
            qc_valid   <= 1'b0;
            rf_wr      <= 3'd0;
            rf_rd      <= 3'd0;
            ms         <= M_IDLE;
            rq_valid   <= 1'b0;
            m_piece    <= 1'b0;
            ev_valid   <= 1'b0;
            tr_busy    <= 1'b0;
            irq_valid  <= 1'b0;
            lerr_valid <= 1'b0;
            trc_valid  <= 1'b0;
        end else if (clk_en) begin

            // take a completion
            if (cp_take) begin
                if (join_open)
                    g_n[open_slot] <= g_n[open_slot] + 6'd1;
                else begin
                    ph[free_slot]       <= P_FILL;
                    g_queue[free_slot]  <= cp_queue;
                    g_n[free_slot]      <= 6'd1;
                    g_err[free_slot]    <= 1'b0;
                    g_newest[free_slot] <= 1'b1;
                    g_dep[free_slot]    <= same_live && !done_now[same_slot];
                    g_dep_on[free_slot] <= same_slot;
                    if (same_live)
                        g_newest[same_slot] <= 1'b0;
                    open_valid <= 1'b1;
                    open_slot  <= free_slot;
                end
            end

            for (k = 0; k < G; k = k + 1)
                if (g_dep[k] && done_now[g_dep_on[k]])
                    g_dep[k] <= 1'b0;

            if (cp_valid && cp_ready && cp_report) begin
                rep_valid <= 1'b1;
                rep_queue <= cp_queue;
                rep_code  <= cp_err_code;
            end

            // context operations
            if (qc_valid && qc_ready)
                qc_valid <= 1'b0;
            if (qc_go) begin
                qc_valid <= 1'b1;
                qc_queue <= queue_ctx[qc_pick];
                rf_slot[rf_wr[1:0]] <= {1'b0, qc_pick_su, qc_pick};
                rf_wr    <= rf_wr + 3'd1;
                if (qc_pick_su) begin
                    qc_op  <= `QOP_SET_USED;
                    qc_arg <= {34'd0, grp_ctx[qc_pick], grp_ctx[qc_pick]};
                    ph[qc_pick] <= P_SU_WAIT;
                end else begin
                    qc_op  <= `QOP_READ;
                    qc_arg <= 66'd0;
                    ph[qc_pick] <= P_RD;
                    if (open_valid && open_slot == qc_pick && !(cp_take && join_open))
                        open_valid <= 1'b0;
                end
            end
            if (rep_go) begin
                qc_valid <= 1'b1;
                qc_queue <= rep_queue;
                qc_op    <= `QOP_SET_STATE;
                qc_arg   <= {58'd0, 1'b1, `QS_ENABLED, 1'b0, `QS_ERROR};
                rf_slot[rf_wr[1:0]] <= 4'b1000;
                rf_wr    <= rf_wr + 3'd1;
                rep_sent <= 1'b1;
            end
            if (qr_valid) begin
                rf_rd <= rf_rd + 3'd1;
                if (rf_head[3])
                    rep_done <= 1'b1;
                else if (rf_head[2])
                    ph[rf_head[1:0]] <= P_EV;
                else if (!ctx_ok) begin
                    ph[rf_head[1:0]]     <= P_BAD;
                    // A queue already in error was reported when it was put
                    // there, and a second report would hide that code in
                    // ERR_QUEUE, so the group ends quietly.
                    g_code[rf_head[1:0]] <= qr_dbe ? `WERR_ECC :
                                            ctx_state == `QS_ERROR ? `WERR_NONE : `WERR_QSTATE;
                end else begin
                    ph[rf_head[1:0]]       <= P_WR;
                    g_word[rf_head[1:0]]   <= 7'd0;
                    g_piece[rf_head[1:0]]  <= 2'd0;
                end
            end

            // memory engine
            case (ms)
            M_IDLE:
                if (m_pick_v) begin
                    m_slot <= m_pick;
                    if (m_pick_wr) begin
                        // entry k = w / 2 sits at ring position (old + k) mod size
                        c_pos       <= m_old + {10'd0, w_now[6:1]};
                        c_used      <= m_used;
                        c_size      <= m_size;
                        c_n         <= m_n;
                        c_half      <= w_now[0];
                        c_rem_group <= {m_n, 1'b0} - w_now;
                        ms <= M_CALC;
                    end else begin
                        ms <= M_ONE;
                        m_piece  <= 1'b0;
                        m_beat   <= 4'd0;
                        m_last   <= 4'd0;
                        rq_valid <= 1'b1;
                        rq_tag   <= {RID, m_pick, 2'd0};
                        rq_len   <= 9'd2;
                        if (m_pick_idx) begin
                            rq_write <= 1'b1;
                            rq_addr  <= {16'd0, m_used, 2'b10};
                            m_idx    <= m_new;
                            ph[m_pick] <= P_IDX_WAIT;
                        end else begin
                            rq_write <= 1'b0;
                            rq_addr  <= {16'd0, m_event, 1'b0};
                            ph[m_pick] <= P_EV_WAIT;
                        end
                    end
                end

            M_CALC: begin
                c_rem_ring <= {ring_size - ring_pos, 1'b0} - {16'd0, c_half};
                c_word     <= word_next;
                c_first    <= w_now[5:0] - {4'd0, word_next[1:0]};
                ms <= M_ADDR;
            end

            M_ADDR: begin
                // piece_words is ready; bank rows of beat 0 are read now
                rq_valid <= 1'b1;
                rq_write <= 1'b1;
                rq_addr  <= {16'd0, c_word, 2'b00};
                rq_len   <= {piece_words, 2'b00};
                rq_tag   <= {RID, m_slot, g_piece[m_slot]};
                m_words  <= piece_words;
                m_piece  <= 1'b1;
                m_beat   <= 4'd0;
                m_last   <= piece_end[7:4];
                m_odd    <= c_first[0];
                ms       <= M_BEATS;
            end

            M_BEATS:
                if (beat_go) begin
                    if (m_beat == m_last) begin
                        rq_valid <= 1'b0;
                        g_word[m_slot]  <= w_now + m_words;
                        g_piece[m_slot] <= g_piece[m_slot] + 2'd1;
                        if (w_now + m_words == {c_n, 1'b0})
                            ph[m_slot] <= P_WR_WAIT;
                        ms <= M_IDLE;
                    end else begin
                        m_beat  <= m_beat + 4'd1;
                        c_first <= c_first + 6'd4;
                    end
                end

            default:
                if (beat_go) begin
                    rq_valid <= 1'b0;
                    ms <= M_IDLE;
                end
            endcase

            // The event-index compare is registered on its own, behind the
            // subtractions, to keep the response path short.
            // It comes before the response below, which may load the next compare.
            if (ev_valid) begin
                ev_valid <= 1'b0;
                g_notify[ev_slot] <= ev_flags ? !ev_no_irq : (ev_ahead < ev_span);
                ph[ev_slot] <= P_DEC;
            end

            // acknowledgements and reads
            for (k = 0; k < G; k = k + 1)
                g_acks[k] <= g_acks[k] + ((ms == M_BEATS && beat_go && m_beat == m_last && m_slot == k[1:0]) ? 3'd1 : 3'd0)
                                       - ((rsp_take && rsp_slot == k[1:0] && (ph[k] == P_WR || ph[k] == P_WR_WAIT)) ? 3'd1 : 3'd0);
            if (rsp_take) begin
                if (rs_err) begin
                    g_err[rsp_slot]  <= 1'b1;
                    g_code[rsp_slot] <= `WERR_MEM;
                end
                if (ph[rsp_slot] == P_IDX_WAIT)
                    ph[rsp_slot] <= rs_err ? P_BAD : P_IDX_EV;
                if (ph[rsp_slot] == P_EV_WAIT) begin
                    if (rs_err)
                        ph[rsp_slot] <= P_BAD;
                    else begin
                        // New - old is the group size. A queue with vector
                        // 0x7FF takes the flags path with interrupts off, so
                        // it gets no message and its decision is traced as
                        // suppressed.
                        ev_valid <= 1'b1;
                        ev_slot  <= rsp_slot;
                        ev_flags <= !rsp_evidx || rsp_no_vector;
                        ev_ahead <= rsp_new - ev_value - 16'd1;
                        ev_span  <= {10'd0, rsp_n};
                        ev_no_irq <= ev_value[0] || rsp_no_vector;
                    end
                end
            end
            for (k = 0; k < G; k = k + 1)
                if (ph[k] == P_WR_WAIT && g_acks[k] == 3'd0)
                    ph[k] <= g_err[k] ? P_BAD : P_TRACE;

            // outputs
            trc_valid  <= 1'b0;
            lerr_valid <= 1'b0;
            if (irq_valid && irq_ready)
                irq_valid <= 1'b0;

            if (dec_go) begin
                trc_valid <= 1'b1;
                trc_event <= {g_notify[dec_s] ? `EV_IRQ_SENT : `EV_IRQ_SUPPR, LANE_ID, out_queue,
                              8'd0, out_n, out_index};
                if (g_notify[dec_s]) begin
                    irq_valid  <= 1'b1;
                    irq_queue  <= out_queue;
                    irq_vector <= out_vector;
                end
                ph[dec_s] <= P_FREE;
                g_newest[dec_s] <= 1'b0;
            end else if (idxev_go) begin
                trc_valid <= 1'b1;
                trc_event <= {`EV_USED_IDX, LANE_ID, out_queue, 8'd0, out_n, out_index};
                ph[idxev_s] <= P_SU;
            end else if (bad_go) begin
                lerr_valid <= g_code[bad_s] != `WERR_NONE;
                lerr_queue <= out_queue;
                lerr_code  <= g_code[bad_s];
                ph[bad_s]  <= P_FREE;
                g_newest[bad_s] <= 1'b0;
                if (open_valid && open_slot == bad_s)
                    open_valid <= 1'b0;
            end else if (trace_go) begin
                trc_valid <= 1'b1;
                trc_event <= {`EV_USED_ENTRY, LANE_ID, out_queue, 6'd0, seq_rdata, out_index};
                if (tr_last) begin
                    tr_busy <= 1'b0;
                    ph[tr_slot] <= P_IDX;
                end else
                    tr_k <= tr_k + 5'd1;
            end

            if (rep_done && !bad_go) begin
                lerr_valid <= 1'b1;
                lerr_queue <= rep_queue;
                lerr_code  <= rep_code;
                rep_valid  <= 1'b0;
                rep_sent   <= 1'b0;
                rep_done   <= 1'b0;
            end

            if (tr_claim) begin
                tr_busy <= 1'b1;
                tr_slot <= tr_next;
                tr_n    <= g_n[tr_next];
                tr_k    <= 5'd0;
            end
        end
    end

    // queue stop

    reg stop_busy;
    always @(*) begin
        stop_busy = rep_valid && rep_queue == stop_queue;
        for (i = 0; i < G; i = i + 1)
            if (ph[i] != P_FREE && g_queue[i] == stop_queue)
                stop_busy = 1'b1;
    end
    assign stop_idle = !stop_busy;

    reg any_live;
    always @(*) begin
        any_live = 1'b0;
        for (i = 0; i < G; i = i + 1)
            if (ph[i] != P_FREE && !(ph[i] == P_FILL && g_dep[i]))
                any_live = 1'b1;
    end

    assign busy = any_live || qc_valid || rq_valid || ms != M_IDLE || ev_valid || irq_valid ||
                  trc_valid || lerr_valid || (rf_wr != rf_rd) || rep_valid;

endmodule
