// fetch slice of one lane

`include "capua_defs.vh"

// The ring engine takes a pending queue, reads its context, avail idx and a
// batch of avail entries, and launches every head into a free walk context.
// The walk pipeline (response register, decode, address) turns each returned
// descriptor into a segment in the segment SRAM and the next descriptor read,
// so walks finish in any order. Finished walks are handed to the mover whole,
// oldest first, each with the next sequence number of the lane. A finished
// walk passes unfinished walks of other queues, but never an older walk of
// its own queue.
module vq_fetch #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clk_en,
    output wire         busy,
    input  wire         pd_valid,
    input  wire [9:0]   pd_queue,
    output wire         pd_ready,
    output wire         rp_valid,
    output wire [9:0]   rp_queue,
    output wire         qc_valid,
    input  wire         qc_ready,
    output wire [9:0]   qc_queue,
    output wire [3:0]   qc_op,
    output wire [65:0]  qc_arg,
    input  wire         qr_valid,
    input  wire [255:0] qr_entry,
    input  wire         qr_sbe,
    input  wire         qr_dbe,
    output wire         rq_valid,
    input  wire         rq_ready,
    output wire         rq_write,
    output wire [63:0]  rq_addr,
    output wire [8:0]   rq_len,
    output wire [7:0]   rq_tag,
    output wire [127:0] rq_data,
    output wire         rq_last,
    input  wire         rs_valid,
    output wire         rs_ready,
    input  wire [7:0]   rs_tag,
    input  wire         rs_ack,
    input  wire         rs_err,
    input  wire [127:0] rs_data,
    input  wire         rs_last,
    output wire         wk_valid,
    input  wire         wk_ready,
    output wire [9:0]   wk_queue,
    output wire [15:0]  wk_head,
    output wire [7:0]   wk_seq,
    output wire [63:0]  wk_addr,
    output wire [31:0]  wk_len,
    output wire         wk_write,
    output wire         wk_last,
    output wire         wk_error,
    output wire [3:0]   wk_err_code,
    input  wire         link_up,
    output wire         lerr_valid,
    output wire [9:0]   lerr_queue,
    output wire [3:0]   lerr_code,
    input  wire         stop_valid,
    input  wire [9:0]   stop_queue,
    output wire         stop_idle,
    output wire         trc_valid,
    output wire [47:0]  trc_event
);

    localparam [1:0]  LANE_ID    = LANE[1:0];
    localparam [3:0]  RID_WALK   = `RID_WALK0 + {2'd0, LANE_ID};
    localparam [3:0]  RID_RING   = `RID_RING0 + {2'd0, LANE_ID};
    localparam        IS_TX      = (LANE % 2) == 0;

    // walk error codes not in capua_defs.vh

    localparam [6:0]  VISIT_MAX  = 7'd32;
    localparam [6:0]  DESC_LIMIT = `CHAIN_LIMIT;
    localparam [11:0] TX_LIMIT   = `TX_CHAIN_MAX;
    localparam [3:0]  RP_GAP     = 4'd9;

    localparam [1:0]  K_NEXT   = 2'd0;
    localparam [1:0]  K_END    = 2'd1;
    localparam [1:0]  K_FOLLOW = 2'd2;
    localparam [1:0]  K_ERR    = 2'd3;

    localparam [4:0]  S_IDLE   = 5'd0;
    localparam [4:0]  S_CTX    = 5'd1;
    localparam [4:0]  S_CTXW   = 5'd2;
    localparam [4:0]  S_IDX    = 5'd3;
    localparam [4:0]  S_IDXW   = 5'd4;
    localparam [4:0]  S_SHADOW = 5'd5;
    localparam [4:0]  S_EVT    = 5'd6;
    localparam [4:0]  S_EVTW   = 5'd7;
    localparam [4:0]  S_RING   = 5'd8;
    localparam [4:0]  S_RING2  = 5'd9;
    localparam [4:0]  S_RINGW  = 5'd10;
    localparam [4:0]  S_LAUNCH = 5'd11;
    localparam [4:0]  S_LAST   = 5'd12;
    localparam [4:0]  S_CLOSE  = 5'd13;
    localparam [4:0]  S_RB     = 5'd14;
    localparam [4:0]  S_RBOP   = 5'd15;
    localparam [4:0]  S_IDXR   = 5'd16;

    function [47:0] trace_word;
        input [5:0]  kind;
        input [9:0]  queue;
        input [13:0] seq;
        input [15:0] index;
        trace_word = {kind, LANE_ID, queue, seq, index};
    endfunction

    // oldest of a set of walk contexts, from the launch age matrix
    function [4:0] oldest;
        input [15:0]  set;
        input [255:0] age;
        integer k;
        begin
            oldest = 5'd0;
            for (k = 15; k >= 0; k = k - 1)
                if (set[k] && !(|(age[16*k +: 16] & set)))
                    oldest = {1'b1, k[3:0]};
        end
    endfunction

    function [6:0] min_count;
        input [6:0] a;
        input [6:0] b;
        min_count = a < b ? a : b;
    endfunction

    function [6:0] clamp32;
        input [16:0] a;
        clamp32 = |a[16:5] ? 7'd32 : {2'b00, a[4:0]};
    endfunction

    // ------------------------------------------------------------------
    // declarations

    reg         ready_on;
    reg         link_q;

    reg         r_valid;
    reg         r_walk;
    reg  [3:0]  r_low;
    reg         r_err;
    reg         r_ack;
    reg         r_last;
    reg [127:0] r_data;

    reg  [15:0] active;
    reg  [15:0] done;
    reg  [15:0] errf;
    reg  [15:0] poison;
    reg  [15:0] drop;
    reg  [15:0] err_pend;
    reg  [15:0] stop_match;
    reg [159:0] ctx_queue_v;
    reg   [9:0] queue_mem [0:15];
    reg   [3:0] code_mem [0:15];

    // launch order: bit 16k+j of older is set when walk j was launched
    // before walk k. Each queue's walks form a list from its leader (the
    // oldest) to its tail, linked by next_ctx.
    reg [255:0] older;
    reg  [15:0] leader;
    reg  [15:0] tail;
    reg  [15:0] has_next;
    reg  [63:0] next_ctx;
    reg         ho_pick_ok;
    reg   [3:0] ho_pick;
    reg         rb_pick_ok;
    reg   [3:0] rb_pick;

    reg  [15:0] head_mem [0:15];
    reg  [15:0] pos_mem [0:15];
    reg  [62:0] walk_mem [0:15];
    reg   [6:0] segs_mem [0:15];

    reg         start_valid;
    reg   [3:0] start_ctx;
    reg  [15:0] start_head;
    reg  [43:0] start_dbase;
    reg  [16:0] start_limit;
    reg         start_find;
    reg         start_bad;

    reg         a_valid;
    reg   [1:0] a_kind;
    reg   [3:0] a_ctx;
    reg   [3:0] a_code;
    reg         a_report;
    reg  [43:0] a_base;
    reg  [15:0] a_idx;
    reg  [37:0] a_walk;
    reg   [5:0] a_seg_idx;
    reg  [71:0] a_seg;
    reg   [1:0] a_ev;
    reg  [15:0] a_ev_index;
    reg         a_ev_ind;

    reg         pz_valid;
    reg   [9:0] pz_queue;
    reg         drop_req;
    reg         scan_drop;
    reg         scan_busy;
    reg   [3:0] scan_j;
    reg   [9:0] scan_q;
    reg   [3:0] scan_bad;

    reg         rq_valid_r;
    reg         rq_write_r;
    reg  [48:0] rq_addr_r;
    reg   [8:0] rq_len_r;
    reg   [7:0] rq_tag_r;
    reg  [15:0] rq_wval_r;

    reg         qc_valid_r;
    reg   [9:0] qc_queue_r;
    reg   [3:0] qc_op_r;
    reg  [65:0] qc_arg_r;
    reg   [5:0] outstanding;
    reg         lerr_valid_r;
    reg   [9:0] lerr_queue_r;
    reg   [3:0] lerr_code_r;

    reg   [4:0] rs_state;
    reg   [9:0] cur_q;
    reg  [43:0] cur_dbase;
    reg   [3:0] cur_slog;
    reg         cur_fevt;
    reg         cur_find;
    reg  [46:0] cur_avail_a;
    reg  [45:0] cur_used_a;
    reg  [15:0] cur_last;
    reg  [15:0] cur_avail;
    reg         after_evt;
    reg   [6:0] budget;
    reg   [6:0] bat_n;
    reg   [6:0] bat_i;
    reg   [2:0] bat_hoff;
    reg   [2:0] bat_beat;
    reg         beat_wait;
    reg  [16:0] rg_to_end;
    reg  [15:0] rg_rem;
    reg         rd_acc;
    reg         ab_link;
    reg         ab_stop;
    reg         ab_err;
    reg         close_err;
    reg         close_rp;
    reg         ring_err_pend;
    reg   [9:0] ring_err_queue;
    reg         ring_rq_valid;
    reg         ring_rq_write;
    reg  [47:0] ring_rq_addr;
    reg   [8:0] ring_rq_len;
    reg   [3:0] ring_rq_low;
    reg  [15:0] ring_rq_val;
    reg         rp_valid_r;
    reg   [9:0] rp_queue_r;
    reg   [3:0] rp_gap;
    reg   [3:0] rb_ctx;
    reg   [9:0] rb_q;
    reg  [15:0] rb_pos;

    reg         ho_busy;
    reg         ho_token;
    reg   [3:0] ho_ctx;
    reg   [3:0] ho_code;
    reg   [9:0] ho_q;
    reg  [15:0] ho_head;
    reg   [6:0] ho_segs;
    reg   [6:0] ho_k;
    reg         wk_valid_r;
    reg         ho_taken;
    reg   [7:0] seq_r;

    reg   [3:0] lost;
    reg   [1:0] trc_rr;
    reg         trc_valid_r;
    reg  [47:0] trc_event_r;

    reg   [1:0] stop_age;
    reg   [9:0] stop_q_prev;
    reg         stop_idle_r;

    // ------------------------------------------------------------------
    // link and response register

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_on <= 1'b0;
            link_q <= 1'b0;
        end else if (clk_en) begin
            ready_on <= 1'b1;
            link_q <= link_up;
        end
    end

    assign rs_ready = ready_on;

    wire rs_fire = rs_valid && ready_on;
    wire rs_mine = rs_tag[7:4] == RID_WALK || rs_tag[7:4] == RID_RING;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
            r_walk <= 1'b0;
            r_low <= 4'd0;
            r_err <= 1'b0;
            r_ack <= 1'b0;
            r_last <= 1'b0;
        end else if (clk_en) begin
            r_valid <= rs_fire && rs_mine;
            if (rs_fire) begin
                r_walk <= rs_tag[7:4] == RID_WALK;
                r_low <= rs_tag[3:0];
                r_err <= rs_err;
                r_ack <= rs_ack;
                r_last <= rs_last;
            end
        end
    end

    always @(posedge clk) begin
        if (clk_en && rs_fire)
            r_data <= rs_data;
    end

    wire d_in = r_valid && r_walk;
    wire ring_rsp = r_valid && !r_walk;

    // ------------------------------------------------------------------
    // descriptor decode

    wire [3:0]   d_ctx = r_low;
    // Walk context: the table base and index limit are those of the main
    // table until the walk follows an indirect descriptor, then those of the
    // indirect table.
    wire [34:0]  walk_rdata;
    wire [62:0]  walk_word = walk_mem[d_ctx];
    wire         d_in_ind = walk_rdata[34];
    wire         d_find = walk_rdata[33];
    wire [16:0]  d_limit = walk_rdata[32:16];
    wire [15:0]  d_cur = walk_rdata[15:0];
    wire [6:0]   d_segs = walk_word[62:56];
    wire [11:0]  d_txsum = walk_word[55:44];
    wire [43:0]  d_tbase = walk_word[43:0];

    wire [63:0]  ds_addr = r_data[63:0];
    wire [31:0]  ds_len = r_data[95:64];
    wire         ds_f_next = r_data[96];
    wire         ds_f_write = r_data[97];
    wire         ds_f_ind = r_data[98];
    wire [15:0]  ds_next = r_data[127:112];

    // descriptors read so far, the indirect one included
    wire [6:0]   ds_count = d_segs + {6'd0, d_in_ind} + 7'd1;
    wire         ds_at_limit = ds_count >= DESC_LIMIT;
    wire         ds_next_ok = {1'b0, ds_next} < d_limit;
    wire         ds_addr_high = |ds_addr[63:48];
    wire [12:0]  ds_sum = {1'b0, d_txsum} + {1'b0, ds_len[11:0]};
    wire [11:0]  ds_txsum = (|ds_len[31:12] || ds_sum[12]) ? 12'hFFF : ds_sum[11:0];
    wire         ds_tx_over = IS_TX && ds_txsum > TX_LIMIT;
    wire [21:0]  ds_len22 = |ds_len[31:22] ? 22'h3FFFFF : ds_len[21:0];
    wire [16:0]  ds_ind_lim = |ds_len[31:20] ? 17'h10000 : {1'b0, ds_len[19:4]};

    reg [1:0] ds_kind;
    reg [3:0] ds_code;

    always @* begin
        ds_kind = K_ERR;
        ds_code = `WERR_NONE;
        if (r_err)
            ds_code = `WERR_MEM;
        else if (ds_f_ind) begin
            if (d_in_ind)
                ds_code = `WERR_NESTED;
            else if (ds_f_next)
                ds_code = `WERR_IND_NEXT;
            else if (!d_find)
                ds_code = `WERR_IND_FEAT;
            else if (ds_len == 32'd0 || ds_len[3:0] != 4'd0)
                ds_code = `WERR_IND_LEN;
            else if (ds_addr_high || ds_addr[3:0] != 4'd0)
                ds_code = `WERR_ADDR;
            else if (ds_at_limit)
                ds_code = `WERR_CHAIN_LONG;
            else
                ds_kind = K_FOLLOW;
        end else begin
            if (ds_addr_high)
                ds_code = `WERR_ADDR;
            else if (ds_tx_over)
                ds_code = `WERR_TX_BYTES;
            else if (ds_f_next && !ds_next_ok)
                ds_code = `WERR_NEXT_RANGE;
            else if (ds_f_next && ds_at_limit)
                ds_code = `WERR_CHAIN_LONG;
            else if (ds_f_next)
                ds_kind = K_NEXT;
            else
                ds_kind = K_END;
        end
    end

    // ------------------------------------------------------------------
    // request queue of walks waiting to issue

    wire [48:0] rqf_head;
    wire        rqf_empty;
    wire        rqf_full;
    wire [3:0]  iq_ctx = rqf_head[48:45];
    wire [44:0] iq_addr = rqf_head[44:0];
    wire        iq_pz = poison[iq_ctx] || stop_match[iq_ctx];

    wire rq_free = !rq_valid_r || rq_ready;
    wire ring_rq_take = ring_rq_valid && rq_free;
    wire scan_hold = |err_pend || scan_busy || drop_req;
    wire issue_walk = !rqf_empty && !iq_pz && rq_free && !ring_rq_valid && !scan_hold;
    wire issue_poison = !rqf_empty && iq_pz && !d_in && !scan_hold;
    wire start_take = start_valid && !d_in && !issue_poison;

    // ------------------------------------------------------------------
    // address stage

    wire [44:0] a_next = {1'b0, a_base} + {29'd0, a_idx};
    wire a_push = a_valid && (a_kind == K_NEXT || a_kind == K_FOLLOW);
    wire a_seg_we = a_valid && (a_kind == K_NEXT || a_kind == K_END);
    wire a_dyn_we = a_valid && a_kind != K_ERR;
    wire a_done = a_valid && (a_kind == K_END || a_kind == K_ERR);
    wire a_err = a_valid && a_kind == K_ERR;
    wire a_rep = a_err && a_report;

    // Part of the walk context is read as the response arrives, so it is
    // ready with the response register. Only 16 words of the block RAM are
    // used. A context is never read in the cycle it is written, because its
    // next response comes after the read that the write queues.
    vq_sram_1r1w #(.WIDTH(35), .DEPTH_LOG2(9)) walk_ram (
        .clk(clk), .ce(clk_en),
        .we(a_dyn_we), .waddr({5'd0, a_ctx}), .wdata({a_walk[37:19], a_idx}),
        .re(rs_fire), .raddr({5'd0, rs_tag[3:0]}), .rdata(walk_rdata)
    );

    vq_fetch_fifo #(.WIDTH(49), .DEPTH_LOG2(4)) request_fifo (
        .clk(clk), .rst_n(rst_n), .clk_en(clk_en),
        .push(a_push), .push_data({a_ctx, a_next}),
        .pop(issue_walk || issue_poison), .head(rqf_head),
        .empty(rqf_empty), .full(rqf_full)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            a_valid <= 1'b0;
        else if (clk_en)
            a_valid <= d_in || issue_poison || start_take;
    end

    // Decode has the stage to itself whenever a response is in, because
    // responses are never held back; poisoned walks and new walks fill gaps.
    always @(posedge clk) begin
        if (clk_en) begin
            if (d_in) begin
                a_kind <= ds_kind;
                a_ctx <= d_ctx;
                a_code <= ds_code;
                a_report <= 1'b1;
                a_base <= ds_f_ind ? ds_addr[47:4] : d_tbase;
                a_idx <= ds_f_ind ? 16'd0 : ds_next;
                a_walk <= {d_in_ind | ds_f_ind,
                           d_find,
                           ds_f_ind ? ds_ind_lim : d_limit,
                           d_segs + {6'd0, !ds_f_ind},
                           ds_f_ind ? d_txsum : ds_txsum};
                a_seg_idx <= d_segs[5:0];
                a_seg <= {!ds_f_next, ds_f_write, ds_len22, ds_addr[47:0]};
                a_ev <= ds_kind == K_ERR ? 2'd2 : 2'd1;
                a_ev_index <= ds_kind == K_ERR ? {12'd0, ds_code} : d_cur;
                a_ev_ind <= d_in_ind;
            end else if (issue_poison) begin
                a_kind <= K_ERR;
                a_ctx <= iq_ctx;
                a_code <= `WERR_QSTATE;
                a_report <= 1'b0;
                a_ev <= 2'd2;
                a_ev_index <= {12'd0, `WERR_QSTATE};
                a_ev_ind <= 1'b0;
            end else begin
                a_kind <= start_bad ? K_ERR : K_FOLLOW;
                a_ctx <= start_ctx;
                a_code <= `WERR_HEAD_RANGE;
                a_report <= 1'b1;
                a_base <= start_dbase;
                a_idx <= start_head;
                a_walk <= {1'b0, start_find, start_limit, 7'd0, 12'd0};
                a_ev <= start_bad ? 2'd2 : 2'd0;
                a_ev_index <= {12'd0, `WERR_HEAD_RANGE};
                a_ev_ind <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (clk_en && a_dyn_we) begin
            walk_mem[a_ctx] <= {a_walk[18:0], a_base};
            segs_mem[a_ctx] <= a_walk[18:12];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pz_valid <= 1'b0;
            pz_queue <= 10'd0;
        end else if (clk_en) begin
            pz_valid <= a_rep;
            pz_queue <= queue_mem[a_ctx];
        end
    end

    // ------------------------------------------------------------------
    // segment store and hand-over

    wire [71:0] seg_rdata;
    wire [3:0]  ho_h = ho_pick;
    wire        ho_fifo_full;
    wire        ho_can = !ho_busy && ho_pick_ok && done[ho_h] && !err_pend[ho_h] && !scan_hold &&
                         rs_state != S_RB && rs_state != S_RBOP;
    wire        ho_drop = ho_can && (drop[ho_h] || stop_match[ho_h]);
    wire        ho_start = ho_can && !drop[ho_h] && !stop_match[ho_h] && (IS_TX || link_q) && !ho_fifo_full;
    wire        ho_tok_h = errf[ho_h] || poison[ho_h];
    wire        wk_fire = wk_valid_r && wk_ready;
    // An RX walk offered to the mover but not yet taken is withdrawn when the
    // link drops, because the mover takes no walk without a frame and the
    // rollback must see it. A walk of a queue being stopped is withdrawn too,
    // because an RX mover holding another queue's walk may not take it until
    // a frame arrives, and the stop must not wait for one.
    wire        stop_cancel = ho_busy && !ho_taken && !wk_fire && stop_match[ho_ctx];
    wire        ho_cancel = !IS_TX && !link_q && ho_busy && !ho_token && !ho_taken && !wk_fire ||
                            stop_cancel;
    wire        seg_re = ho_busy && !ho_cancel && !ho_token && ho_k != ho_segs && (!wk_valid_r || wk_ready);
    wire        ho_end = ho_busy && wk_fire && (ho_token || ho_k == ho_segs);
    wire        ho_free = ho_drop || ho_end;
    wire [3:0]  ho_free_ctx = ho_busy ? ho_ctx : ho_h;

    // Next walk to hand over, picked a cycle ahead. The pick leaves out the
    // walk in the hand-over and the one taken this cycle. A picked walk stays
    // finished, error-free and its queue's leader until it is taken, so the
    // registered pick is never stale, only possibly not the oldest.
    wire [15:0] ho_busy_mask = ho_busy ? (16'd1 << ho_ctx) : 16'd0;
    wire [15:0] ho_take_mask = (ho_start || ho_drop) ? (16'd1 << ho_h) : 16'd0;

    // The walk after one freed in this cycle is its queue's leader from the
    // next edge, but the pick made now starts the next hand-over, so it
    // counts as leader already. Without it two backed-up queues alternate
    // one walk at a time and split the reorderer's groups into single entries.
    wire [15:0] ho_next_mask = (ho_free && has_next[ho_free_ctx]) ?
                               (16'd1 << next_ctx[4*ho_free_ctx +: 4]) : 16'd0;
    wire [15:0] ho_ready_set = active & done & ~err_pend & (leader | ho_next_mask) &
                               ~ho_busy_mask & ~ho_take_mask;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ho_pick_ok <= 1'b0;
            ho_pick <= 4'd0;
            rb_pick_ok <= 1'b0;
            rb_pick <= 4'd0;
        end else if (clk_en) begin
            {ho_pick_ok, ho_pick} <= oldest(ho_ready_set, older);
            {rb_pick_ok, rb_pick} <= IS_TX ? 5'd0 : oldest(active & ~drop, older);
        end
    end

    vq_sram_1r1w #(.WIDTH(72), .DEPTH_LOG2(10)) segment_ram (
        .clk(clk), .ce(clk_en),
        .we(a_seg_we), .waddr({a_ctx, a_seg_idx}), .wdata(a_seg),
        .re(seg_re), .raddr({ho_ctx, ho_k[5:0]}), .rdata(seg_rdata)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ho_busy <= 1'b0;
            ho_token <= 1'b0;
            ho_ctx <= 4'd0;
            ho_code <= 4'd0;
            ho_q <= 10'd0;
            ho_head <= 16'd0;
            ho_segs <= 7'd0;
            ho_k <= 7'd0;
            wk_valid_r <= 1'b0;
            ho_taken <= 1'b0;
            seq_r <= 8'd0;
        end else if (clk_en) begin
            if (ho_start) begin
                ho_busy <= 1'b1;
                ho_ctx <= ho_h;
                ho_q <= queue_mem[ho_h];
                ho_head <= head_mem[ho_h];
                ho_token <= ho_tok_h;
                ho_code <= errf[ho_h] ? code_mem[ho_h] : `WERR_QSTATE;
                ho_segs <= segs_mem[ho_h];
                ho_k <= 7'd0;
            end
            if (ho_start && ho_tok_h)
                wk_valid_r <= 1'b1;
            else if (seg_re)
                wk_valid_r <= 1'b1;
            else if (wk_fire)
                wk_valid_r <= 1'b0;
            if (seg_re)
                ho_k <= ho_k + 7'd1;
            if (ho_end) begin
                ho_busy <= 1'b0;
                seq_r <= seq_r + 8'd1;
            end

            if (ho_start)
                ho_taken <= 1'b0;
            else if (wk_fire)
                ho_taken <= 1'b1;

            if (ho_cancel) begin
                ho_busy <= 1'b0;
                wk_valid_r <= 1'b0;
                ho_k <= 7'd0;
            end
        end
    end

    assign wk_valid = wk_valid_r;
    assign wk_queue = ho_q;
    assign wk_head = ho_head;
    assign wk_seq = seq_r;
    assign wk_addr = {16'd0, ho_token ? 48'd0 : seg_rdata[47:0]};
    assign wk_len = {10'd0, ho_token ? 22'd0 : seg_rdata[69:48]};
    assign wk_write = wk_valid_r && !ho_token && seg_rdata[70];
    assign wk_last = wk_valid_r && (ho_token || seg_rdata[71]);
    assign wk_error = wk_valid_r && ho_token;
    assign wk_err_code = wk_error ? ho_code : `WERR_NONE;

    // ------------------------------------------------------------------
    // walk context flags and launch order

    wire [15:0] free_mask = ~active;
    wire        have_free = |free_mask;
    reg  [3:0]  free_ctx;

    always @* begin : find_free
        integer k;
        free_ctx = 4'd0;
        for (k = 15; k >= 0; k = k - 1)
            if (free_mask[k])
                free_ctx = k[3:0];
    end

    wire        err_any = ring_err_pend || |err_pend;
    reg  [3:0]  eis_ctx;

    always @* begin : find_error
        integer k;
        eis_ctx = 4'd0;
        for (k = 15; k >= 0; k = k - 1)
            if (err_pend[k])
                eis_ctx = k[3:0];
    end

    wire qc_free = !qc_valid_r || qc_ready;
    // A walk's error report reads the queue through the scan port, so it
    // waits while a scan runs.
    wire walk_err_ready = |err_pend && !scan_busy;
    wire err_ready = ring_err_pend || walk_err_ready;
    wire eis_take = err_ready && qc_free;
    wire eis_ring = eis_take && ring_err_pend;
    wire eis_walk = eis_take && !ring_err_pend;

    wire stop_hit = stop_valid && stop_queue == cur_q;
    wire pz_hit = pz_valid && pz_queue == cur_q;
    wire abort_now = ab_link || ab_stop || ab_err || !link_q || stop_hit || pz_hit;
    wire want_rp = ab_link || !link_q || close_rp;

    wire        ring_ev_full;
    wire        start_room = !start_valid || start_take;
    // Batch buffer in block RAM. Its read address follows the head the next
    // cycle will take, so the beat is ready when that head is launched. A
    // beat is readable the second cycle after its write, because the read in
    // the write cycle itself is undefined; beat_wait covers that cycle.
    wire [5:0]  launch_hw = {3'd0, bat_hoff} + {1'b0, bat_i[4:0]};
    wire [2:0]  launch_beat_next = launch_hw[5:3] + {2'd0, &launch_hw[2:0]};
    wire [127:0] launch_beat;
    wire [15:0] launch_head = launch_beat[{launch_hw[2:0], 4'd0} +: 16];
    wire        beat_we = (rs_state == S_RINGW || rs_state == S_IDXW) && ring_rsp && !r_err;
    wire [15:0] launch_pos = cur_last + {9'd0, bat_i};
    wire [16:0] cur_size = 17'd1 << cur_slog;
    wire        launch_bad = {1'b0, launch_head} >= cur_size;
    wire        launch_fire = rs_state == S_LAUNCH && bat_i != bat_n && !abort_now &&
                              have_free && start_room && !ring_ev_full && !beat_wait;

    vq_sram_1r1w #(.WIDTH(128), .DEPTH_LOG2(9)) beat_ram (
        .clk(clk), .ce(clk_en),
        .we(beat_we), .waddr({6'd0, bat_beat}), .wdata(r_data),
        .re(1'b1), .raddr({6'd0, launch_fire ? launch_beat_next : launch_hw[5:3]}),
        .rdata(launch_beat)
    );

    wire        ring_qc_take;
    wire        rb_mark = !IS_TX && rs_state == S_RBOP && ring_qc_take;

    // Poisoning of later walks after a reported error, and dropping of a
    // rolled-back queue's walks. The walk contexts are scanned one per cycle
    // against the queue (and for poisoning the bad walk's sequence number).
    // No descriptor read is issued, no walk handed over and the rollback
    // pass does not move on from an error's detection until its scan is
    // done, so the result is that of a parallel check. A bad walk is scanned
    // from the cycle its error report is taken, and the port that reads its
    // queue for the report and the scan also serves the rollback pass.
    wire        rb_read = !scan_busy && !(|err_pend);
    wire [3:0]  rb_c = rb_pick;
    wire        rb_live = active[rb_c] && !drop[rb_c];
    wire [3:0]  scan_addr = scan_busy ? scan_j : (rb_read ? rb_c : eis_ctx);
    wire [9:0]  scan_queue_j = queue_mem[scan_addr];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_req <= 1'b0;
            scan_drop <= 1'b0;
            scan_busy <= 1'b0;
            scan_j <= 4'd0;
            scan_q <= 10'd0;
            scan_bad <= 4'd0;
        end else if (clk_en) begin
            if (eis_walk || !scan_busy && drop_req) begin
                scan_busy <= 1'b1;
                scan_j <= 4'd0;
                scan_drop <= !IS_TX && !eis_walk;
                scan_q <= eis_walk ? scan_queue_j : rb_q;
                scan_bad <= eis_ctx;
            end
            if (scan_busy) begin
                scan_j <= scan_j + 4'd1;
                if (scan_j == 4'd15) begin
                    scan_busy <= 1'b0;
                    if (scan_drop)
                        drop_req <= 1'b0;
                end
            end
            if (rb_mark)
                drop_req <= 1'b1;
        end
    end

    // the newest walk of the launching queue, and the walk freed this cycle
    wire [15:0] same_queue;
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_same_queue
            assign same_queue[g] = ctx_queue_v[g*10 +: 10] == cur_q;
        end
    endgenerate

    wire [15:0] queue_tail = active & tail & same_queue;
    wire [15:0] free_now = ho_free ? (16'd1 << ho_free_ctx) : 16'd0;
    wire [3:0]  free_next = next_ctx[4*ho_free_ctx +: 4];

    always @(posedge clk or negedge rst_n) begin : context_flags
        integer k;
        if (!rst_n) begin
            active <= 16'd0;
            done <= 16'd0;
            errf <= 16'd0;
            poison <= 16'd0;
            drop <= 16'd0;
            err_pend <= 16'd0;
            leader <= 16'd0;
            tail <= 16'd0;
            has_next <= 16'd0;
        end else if (clk_en) begin
            if (scan_busy && active[scan_j] && scan_queue_j == scan_q) begin
                if (!scan_drop && older[{scan_j, scan_bad}])
                    poison[scan_j] <= 1'b1;
                if (scan_drop)
                    drop[scan_j] <= 1'b1;
            end
            if (a_done)
                done[a_ctx] <= 1'b1;
            if (a_err)
                errf[a_ctx] <= 1'b1;
            if (eis_walk)
                err_pend[eis_ctx] <= 1'b0;
            if (a_rep)
                err_pend[a_ctx] <= 1'b1;
            if (ho_free) begin
                active[ho_free_ctx] <= 1'b0;
                if (has_next[ho_free_ctx])
                    leader[free_next] <= 1'b1;
            end
            // A stopped queue's walks that the mover has not begun to take are
            // discarded where they stand, so the stop never waits for the walks
            // ahead of them in the hand-over.
            for (k = 0; k < 16; k = k + 1)
                if (stop_valid && active[k] && stop_match[k] &&
                    !(ho_busy && ho_ctx == k[3:0] && (ho_taken || wk_fire)))
                    drop[k] <= 1'b1;
            if (launch_fire) begin
                active[free_ctx] <= 1'b1;
                done[free_ctx] <= 1'b0;
                errf[free_ctx] <= 1'b0;
                poison[free_ctx] <= 1'b0;
                drop[free_ctx] <= 1'b0;
                err_pend[free_ctx] <= 1'b0;

                // A tail freed in this cycle was also its queue's leader.
                leader[free_ctx] <= !(|(queue_tail & ~free_now));
                tail[free_ctx] <= 1'b1;
                has_next[free_ctx] <= 1'b0;
                for (k = 0; k < 16; k = k + 1) begin
                    if (queue_tail[k]) begin
                        tail[k] <= 1'b0;
                        has_next[k] <= 1'b1;
                    end
                end
            end
        end
    end

    // launch age rows and columns
    wire [15:0] launch_sel = launch_fire ? (16'd1 << free_ctx) : 16'd0;

    generate
        for (g = 0; g < 256; g = g + 1) begin : g_older
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    older[g] <= 1'b0;
                else if (clk_en && launch_sel[g / 16])
                    older[g] <= active[g % 16];
                else if (clk_en && launch_sel[g % 16])
                    older[g] <= 1'b0;
            end
        end
    endgenerate

    always @(posedge clk) begin : context_links
        integer k;
        if (clk_en && launch_fire)
            for (k = 0; k < 16; k = k + 1)
                if (queue_tail[k])
                    next_ctx[4*k +: 4] <= free_ctx;
    end

    always @(posedge clk) begin : context_fields
        integer k;
        if (clk_en && launch_fire) begin
            for (k = 0; k < 16; k = k + 1) begin
                if (free_ctx == k[3:0])
                    ctx_queue_v[k*10 +: 10] <= cur_q;
            end
        end
    end

    always @(posedge clk) begin
        if (clk_en && launch_fire) begin
            queue_mem[free_ctx] <= cur_q;
            head_mem[free_ctx] <= launch_head;
            pos_mem[free_ctx] <= launch_pos;
        end
    end

    always @(posedge clk) begin
        if (clk_en && a_err)
            code_mem[a_ctx] <= a_code;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_valid <= 1'b0;
            start_ctx <= 4'd0;
            start_head <= 16'd0;
            start_dbase <= 44'd0;
            start_limit <= 17'd0;
            start_find <= 1'b0;
            start_bad <= 1'b0;
        end else if (clk_en) begin
            if (launch_fire) begin
                start_valid <= 1'b1;
                start_ctx <= free_ctx;
                start_head <= launch_head;
                start_dbase <= cur_dbase;
                start_limit <= cur_size;
                start_find <= cur_find;
                start_bad <= launch_bad;
            end else if (start_take) begin
                start_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // memory requests

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rq_valid_r <= 1'b0;
            rq_write_r <= 1'b0;
            rq_addr_r <= 49'd0;
            rq_len_r <= 9'd0;
            rq_tag_r <= 8'd0;
            rq_wval_r <= 16'd0;
        end else if (clk_en && rq_free) begin
            rq_valid_r <= ring_rq_valid || (!rqf_empty && !iq_pz && !scan_hold);
            if (ring_rq_valid) begin
                rq_write_r <= ring_rq_write;
                rq_addr_r <= {1'b0, ring_rq_addr};
                rq_len_r <= ring_rq_len;
                rq_tag_r <= {RID_RING, ring_rq_low};
                rq_wval_r <= ring_rq_val;
            end else begin
                rq_write_r <= 1'b0;
                rq_addr_r <= {iq_addr, 4'd0};
                rq_len_r <= 9'd16;
                rq_tag_r <= {RID_WALK, iq_ctx};
            end
        end
    end

    assign rq_valid = rq_valid_r;
    assign rq_write = rq_write_r;
    assign rq_addr = {15'd0, rq_addr_r};
    assign rq_len = rq_len_r;
    assign rq_tag = rq_tag_r;
    assign rq_data = {8{rq_wval_r}};
    assign rq_last = 1'b1;

    // ------------------------------------------------------------------
    // context operations, error reports first

    reg        ring_qc_req;
    reg [3:0]  ring_qc_op;
    reg [15:0] ring_qc_arg;
    reg [9:0]  ring_qc_queue;
    wire       rp_room = rp_gap == 4'd0;
    wire [15:0] last_new = cur_last + {9'd0, bat_i};

    always @* begin
        ring_qc_req = 1'b0;
        ring_qc_op = `QOP_READ;
        ring_qc_arg = 16'd0;
        ring_qc_queue = cur_q;
        case (rs_state)
            S_CTX:    ring_qc_req = !abort_now && !qc_valid_r && outstanding == 6'd0;
            S_SHADOW: begin
                ring_qc_req = 1'b1;
                ring_qc_op = `QOP_SET_SHADOW;
                ring_qc_arg = cur_avail;
            end
            S_LAST: begin
                ring_qc_req = bat_i != 7'd0;
                ring_qc_op = `QOP_SET_LAST;
                ring_qc_arg = last_new;
            end
            S_RBOP: begin
                ring_qc_req = !ring_ev_full && rp_room;
                ring_qc_op = `QOP_SET_LAST;
                ring_qc_arg = rb_pos;
                ring_qc_queue = rb_q;
            end
            default: ;
        endcase
    end

    assign ring_qc_take = ring_qc_req && qc_free && !err_any;
    wire qc_hs = qc_valid_r && qc_ready;

    wire [9:0] eis_queue = ring_err_pend ? ring_err_queue : scan_queue_j;
    wire [3:0] eis_code = ring_err_pend ? `WERR_MEM : code_mem[eis_ctx];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qc_valid_r <= 1'b0;
            qc_queue_r <= 10'd0;
            qc_op_r <= 4'd0;
            qc_arg_r <= 66'd0;
            outstanding <= 6'd0;
            lerr_valid_r <= 1'b0;
            lerr_queue_r <= 10'd0;
            lerr_code_r <= 4'd0;
        end else if (clk_en) begin
            lerr_valid_r <= 1'b0;
            if (qc_free) begin
                qc_valid_r <= err_ready || ring_qc_req && !err_any;
                if (err_ready) begin
                    qc_queue_r <= eis_queue;
                    qc_op_r <= `QOP_SET_STATE;
                    qc_arg_r <= {58'd0, 1'b1, `QS_ENABLED, 1'b0, `QS_ERROR};
                    lerr_valid_r <= 1'b1;
                    lerr_queue_r <= eis_queue;
                    lerr_code_r <= eis_code;
                end else begin
                    qc_queue_r <= ring_qc_queue;
                    qc_op_r <= ring_qc_op;
                    qc_arg_r <= {50'd0, ring_qc_arg};
                end
            end
            outstanding <= outstanding + {5'd0, qc_hs} - {5'd0, qr_valid};
        end
    end

    assign qc_valid = qc_valid_r;
    assign qc_queue = qc_queue_r;
    assign qc_op = qc_op_r;
    assign qc_arg = qc_arg_r;
    assign lerr_valid = lerr_valid_r;
    assign lerr_queue = lerr_queue_r;
    assign lerr_code = lerr_code_r;

    // ------------------------------------------------------------------
    // ring engine

    // every ring address comes from one adder, in halfwords
    wire [15:0] ring_p = cur_last & (cur_size[15:0] - 16'd1);
    wire        ring_evt = rs_state == S_EVT;
    wire [46:0] ring_base = ring_evt ? {cur_used_a, 1'b0} : cur_avail_a;
    wire [18:0] ring_off = ring_evt ? {cur_size, 2'b10} :
                           rs_state == S_RING ? {2'b00, ring_p} + 19'd2 : 19'd1;
    wire [46:0] ring_sum = ring_base + {28'd0, ring_off};
    wire [47:0] ring_addr = {ring_sum, 1'b0};
    wire        ring_addr_load = (rs_state == S_IDX || rs_state == S_EVT) && !abort_now && !ring_ev_full ||
                                 rs_state == S_RING && !abort_now;
    wire [8:0]  to_bound = (9'd256 - {1'b0, ring_rq_addr[7:0]}) >> 1;
    wire [6:0]  ring_n = min_count(min_count(budget, clamp32({1'b0, rg_rem})),
                                   min_count(clamp32(rg_to_end), clamp32({8'd0, to_bound})));
    wire        pd_ready_w = ready_on && rs_state == S_IDLE && link_q;
    wire        rb_need = !IS_TX && !link_q && |(active & ~drop) && !ho_busy;

    assign pd_ready = pd_ready_w;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_state <= S_IDLE;
            cur_q <= 10'd0;
            cur_dbase <= 44'd0;
            cur_slog <= 4'd0;
            cur_fevt <= 1'b0;
            cur_find <= 1'b0;
            cur_avail_a <= 47'd0;
            cur_used_a <= 46'd0;
            cur_last <= 16'd0;
            cur_avail <= 16'd0;
            after_evt <= 1'b0;
            budget <= 7'd0;
            bat_n <= 7'd0;
            bat_i <= 7'd0;
            bat_hoff <= 3'd0;
            bat_beat <= 3'd0;
            rg_to_end <= 17'd0;
            rg_rem <= 16'd0;
            rd_acc <= 1'b0;
            ab_link <= 1'b0;
            ab_stop <= 1'b0;
            ab_err <= 1'b0;
            close_err <= 1'b0;
            close_rp <= 1'b0;
            ring_err_pend <= 1'b0;
            ring_err_queue <= 10'd0;
            ring_rq_valid <= 1'b0;
            ring_rq_write <= 1'b0;
            ring_rq_len <= 9'd0;
            ring_rq_low <= 4'd0;
            ring_rq_val <= 16'd0;
            rp_valid_r <= 1'b0;
            rp_queue_r <= 10'd0;
            rp_gap <= 4'd0;
            rb_ctx <= 4'd0;
            rb_q <= 10'd0;
            rb_pos <= 16'd0;
        end else if (clk_en) begin
            rp_valid_r <= 1'b0;
            if (rp_gap != 4'd0)
                rp_gap <= rp_gap - 4'd1;
            if (ring_rq_take)
                ring_rq_valid <= 1'b0;
            if (eis_ring)
                ring_err_pend <= 1'b0;
            if (rs_state != S_IDLE) begin
                if (!link_q)
                    ab_link <= 1'b1;
                if (stop_hit)
                    ab_stop <= 1'b1;
                if (pz_hit)
                    ab_err <= 1'b1;
            end

            case (rs_state)
                S_IDLE: begin
                    if (rb_need) begin
                        rs_state <= S_RB;
                    end else if (pd_valid && pd_ready_w) begin
                        cur_q <= pd_queue;
                        ab_link <= 1'b0;
                        ab_stop <= 1'b0;
                        ab_err <= 1'b0;
                        close_err <= 1'b0;
                        close_rp <= 1'b0;
                        if (!(stop_valid && stop_queue == pd_queue))
                            rs_state <= S_CTX;
                    end
                end

                // context read; the result is the first one from the cycle the
                // read is accepted, because nothing else is outstanding then
                S_CTX: begin
                    if (abort_now)
                        rs_state <= S_CLOSE;
                    else if (ring_qc_take) begin
                        rd_acc <= 1'b0;
                        rs_state <= S_CTXW;
                    end
                end

                S_CTXW: begin
                    if (qc_hs && qc_op_r == `QOP_READ)
                        rd_acc <= 1'b1;
                    if ((rd_acc || qc_hs) && qr_valid) begin
                        cur_dbase <= qr_entry[`CTX_DESC_HI:`CTX_DESC_LO];
                        cur_slog <= qr_entry[`CTX_SIZE_HI:`CTX_SIZE_LO];
                        cur_fevt <= qr_entry[`CTX_F_EVIDX];
                        cur_find <= qr_entry[`CTX_F_INDIRECT];
                        cur_avail_a <= qr_entry[`CTX_AVAIL_HI:`CTX_AVAIL_LO];
                        cur_used_a <= qr_entry[`CTX_USED_HI:`CTX_USED_LO];
                        cur_last <= qr_entry[`CTX_LAST_HI:`CTX_LAST_LO];
                        budget <= VISIT_MAX;
                        after_evt <= 1'b0;
                        if (qr_dbe || qr_entry[`CTX_STATE_HI:`CTX_STATE_LO] != `QS_ENABLED ||
                            qr_entry[`CTX_LANE_HI:`CTX_LANE_LO] != LANE_ID)
                            rs_state <= S_IDLE;
                        else
                            rs_state <= S_IDX;
                    end
                end

                // avail idx
                S_IDX: begin
                    if (abort_now)
                        rs_state <= S_CLOSE;
                    else if (!ring_ev_full) begin
                        ring_rq_valid <= 1'b1;
                        ring_rq_write <= 1'b0;
                        ring_rq_len <= 9'd2;
                        ring_rq_low <= 4'd0;
                        bat_i <= 7'd0;
                        bat_beat <= 3'd0;
                        bat_hoff <= ring_addr[3:1];
                        rs_state <= S_IDXW;
                    end
                end

                // The avail idx beat goes through the batch buffer so that
                // its halfword is picked by the same select as a head.
                S_IDXW: begin
                    if (ring_rsp) begin
                        if (r_err) begin
                            close_err <= 1'b1;
                            rs_state <= S_CLOSE;
                        end else begin
                            rs_state <= S_IDXR;
                        end
                    end
                end

                S_IDXR: begin
                    if (!beat_wait) begin
                        cur_avail <= launch_head;
                        rs_state <= S_SHADOW;
                    end
                end

                S_SHADOW: begin
                    if (ring_qc_take) begin
                        if (abort_now)
                            rs_state <= S_CLOSE;
                        else if (cur_avail == cur_last)
                            rs_state <= (after_evt || !cur_fevt) ? S_IDLE : S_EVT;
                        else
                            rs_state <= S_RING;
                    end
                end

                // dry queue: publish avail_event, then read avail idx again
                S_EVT: begin
                    if (abort_now)
                        rs_state <= S_CLOSE;
                    else if (!ring_ev_full) begin
                        ring_rq_valid <= 1'b1;
                        ring_rq_write <= 1'b1;
                        ring_rq_len <= 9'd2;
                        ring_rq_low <= 4'd2;
                        ring_rq_val <= cur_avail;
                        rs_state <= S_EVTW;
                    end
                end

                S_EVTW: begin
                    if (ring_rsp && (r_ack || r_err)) begin
                        if (r_err) begin
                            close_err <= 1'b1;
                            rs_state <= S_CLOSE;
                        end else begin
                            after_evt <= 1'b1;
                            rs_state <= S_IDX;
                        end
                    end
                end

                // avail entries
                S_RING: begin
                    if (abort_now)
                        rs_state <= S_CLOSE;
                    else begin
                        rg_to_end <= cur_size - {1'b0, ring_p};
                        rg_rem <= cur_avail - cur_last;
                        rs_state <= S_RING2;
                    end
                end

                S_RING2: begin
                    bat_n <= ring_n;
                    bat_i <= 7'd0;
                    bat_beat <= 3'd0;
                    bat_hoff <= ring_rq_addr[3:1];
                    ring_rq_valid <= 1'b1;
                    ring_rq_write <= 1'b0;
                    ring_rq_len <= {1'b0, ring_n, 1'b0};
                    ring_rq_low <= 4'd1;
                    rs_state <= S_RINGW;
                end

                S_RINGW: begin
                    if (ring_rsp) begin
                        if (r_err) begin
                            close_err <= 1'b1;
                            rs_state <= S_CLOSE;
                        end else begin
                            bat_beat <= bat_beat + 3'd1;
                            if (r_last)
                                rs_state <= S_LAUNCH;
                        end
                    end
                end

                S_LAUNCH: begin
                    if (launch_fire)
                        bat_i <= bat_i + 7'd1;
                    if (bat_i == bat_n || abort_now)
                        rs_state <= S_LAST;
                end

                // A visit that has used its budget ends and the queue goes
                // back into the pending set, unless no other queue of the
                // lane is pending. Ending it then would only add a context
                // read and an avail idx read before the next batch.
                S_LAST: begin
                    if (bat_i == 7'd0)
                        rs_state <= S_CLOSE;
                    else if (ring_qc_take) begin
                        cur_last <= last_new;
                        budget <= (budget == bat_i && !pd_valid) ? VISIT_MAX : budget - bat_i;
                        bat_i <= 7'd0;
                        if (abort_now)
                            rs_state <= S_CLOSE;
                        else if (budget == bat_i && pd_valid) begin
                            close_rp <= 1'b1;
                            rs_state <= S_CLOSE;
                        end else if (cur_avail != last_new)
                            rs_state <= S_RING;
                        else begin
                            after_evt <= 1'b0;
                            rs_state <= S_IDX;
                        end
                    end
                end

                S_CLOSE: begin
                    if ((!close_err || !ring_err_pend) && (!want_rp || rp_room)) begin
                        if (close_err) begin
                            ring_err_pend <= 1'b1;
                            ring_err_queue <= cur_q;
                        end
                        if (want_rp) begin
                            rp_valid_r <= 1'b1;
                            rp_queue_r <= cur_q;
                            rp_gap <= RP_GAP;
                        end
                        rs_state <= S_IDLE;
                    end
                end

                // RX link loss: give back every held head, the oldest walk
                // not yet dropped first, then the rest of its queue is
                // dropped. The registered pick may name a walk dropped in
                // the cycle before, so it is checked again here.
                S_RB: begin
                    if (drop_req || !rb_read)
                        rs_state <= S_RB;
                    else if (link_q || !rb_pick_ok)
                        rs_state <= S_IDLE;
                    else if (rb_live) begin
                        rb_ctx <= rb_c;
                        rb_q <= scan_queue_j;
                        rb_pos <= pos_mem[rb_c];
                        rs_state <= S_RBOP;
                    end
                end

                S_RBOP: begin
                    if (ring_qc_take) begin
                        rp_valid_r <= 1'b1;
                        rp_queue_r <= rb_q;
                        rp_gap <= RP_GAP;
                        rs_state <= S_RB;
                    end
                end

                default: rs_state <= S_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (clk_en && ring_addr_load)
            ring_rq_addr <= ring_addr;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_wait <= 1'b0;
        else if (clk_en)
            beat_wait <= beat_we;
    end

    assign rp_valid = rp_valid_r;
    assign rp_queue = rp_queue_r;

    // ------------------------------------------------------------------
    // trace

    // The queues hold only the fields that vary. A ring event keeps a 2-bit
    // kind, and the hand-over queue drops the sequence number because its
    // entries leave in sequence order; a counter of its pops restores it.
    localparam [1:0] R_START = 2'd0;
    localparam [1:0] R_IDX   = 2'd1;
    localparam [1:0] R_EVENT = 2'd2;
    localparam [1:0] R_BACK  = 2'd3;

    reg        ring_ev_push;
    reg [31:0] ring_ev;

    always @* begin
        ring_ev_push = 1'b0;
        ring_ev = {R_START, cur_q, free_ctx, launch_pos};
        if (launch_fire) begin
            ring_ev_push = 1'b1;
        end else if (rs_state == S_IDXR && !beat_wait) begin
            ring_ev_push = 1'b1;
            ring_ev = {R_IDX, cur_q, 4'd0, launch_head};
        end else if (rs_state == S_EVTW && ring_rsp && r_ack && !r_err) begin
            ring_ev_push = 1'b1;
            ring_ev = {R_EVENT, cur_q, 4'd0, cur_avail};
        end else if (rb_mark) begin
            ring_ev_push = 1'b1;
            ring_ev = {R_BACK, rb_q, rb_ctx, rb_pos};
        end
    end

    wire        a_ev_push = a_valid && a_ev != 2'd0;
    wire [9:0]  a_queue = queue_mem[a_ctx];
    wire [31:0] a_event = {a_ev == 2'd2, a_ev_ind && a_ev != 2'd2, a_queue, a_ctx, a_ev_index};
    // The hand-over event is pushed when the walk has gone, into the slot
    // that ho_start reserved, so a withdrawn RX walk leaves no event.
    wire [29:0] ho_event = {ho_q, ho_ctx, ho_head};

    wire [31:0] a_fifo_head;
    wire [31:0] ring_fifo_head;
    wire [29:0] ho_fifo_head;
    wire        a_fifo_empty;
    wire        a_fifo_full;
    wire        ring_fifo_empty;
    wire        ho_fifo_empty;
    wire [3:0]  trc_cand = {lost != 4'd0, !ho_fifo_empty, !ring_fifo_empty, !a_fifo_empty};
    reg  [1:0]  trc_pick;
    reg         trc_any;
    reg  [1:0]  trc_slot;
    reg  [7:0]  trc_seq;

    always @* begin : trace_pick
        integer k;
        trc_any = 1'b0;
        trc_pick = 2'd0;
        trc_slot = 2'd0;
        for (k = 0; k < 4; k = k + 1) begin
            trc_slot = trc_rr + k[1:0];
            if (!trc_any && trc_cand[trc_slot]) begin
                trc_any = 1'b1;
                trc_pick = trc_slot;
            end
        end
    end

    vq_fetch_fifo #(.WIDTH(32), .DEPTH_LOG2(3)) walk_trace_fifo (
        .clk(clk), .rst_n(rst_n), .clk_en(clk_en),
        .push(a_ev_push), .push_data(a_event),
        .pop(trc_any && trc_pick == 2'd0), .head(a_fifo_head),
        .empty(a_fifo_empty), .full(a_fifo_full)
    );

    vq_fetch_fifo #(.WIDTH(32), .DEPTH_LOG2(3)) ring_trace_fifo (
        .clk(clk), .rst_n(rst_n), .clk_en(clk_en),
        .push(ring_ev_push), .push_data(ring_ev),
        .pop(trc_any && trc_pick == 2'd1), .head(ring_fifo_head),
        .empty(ring_fifo_empty), .full(ring_ev_full)
    );

    vq_fetch_fifo #(.WIDTH(30), .DEPTH_LOG2(3)) handover_trace_fifo (
        .clk(clk), .rst_n(rst_n), .clk_en(clk_en),
        .push(ho_end), .push_data(ho_event),
        .pop(trc_any && trc_pick == 2'd2), .head(ho_fifo_head),
        .empty(ho_fifo_empty), .full(ho_fifo_full)
    );

    // trace word of the picked queue; queue, walk context and index sit at
    // the same place in every queue entry
    reg  [29:0] trc_body;
    reg  [5:0]  trc_kind;

    always @* begin
        case (trc_pick)
            2'd0:    trc_body = a_fifo_head[29:0];
            2'd1:    trc_body = ring_fifo_head[29:0];
            2'd2:    trc_body = ho_fifo_head;
            default: trc_body = {26'd0, lost};
        endcase
        case (trc_pick)
            2'd0:    trc_kind = a_fifo_head[31] ? `EV_WALK_ERROR : `EV_DESC;
            2'd2:    trc_kind = `EV_WALK_END;
            2'd3:    trc_kind = `EV_LOST;
            default:
                case (ring_fifo_head[31:30])
                    R_START: trc_kind = `EV_WALK_START;
                    R_IDX:   trc_kind = `EV_AVAIL_IDX;
                    R_EVENT: trc_kind = `EV_AVAIL_EVENT;
                    default: trc_kind = `EV_ROLLBACK;
                endcase
        endcase
    end

    wire        trc_end = trc_pick == 2'd2;
    wire [13:0] trc_seq_field = trc_end ? {2'd0, trc_body[19:16], trc_seq} :
                                {9'd0, trc_pick == 2'd0 && a_fifo_head[30], trc_body[19:16]};

    // Only decode events can be lost, since the ring engine and the
    // hand-over wait for room; a loss is marked with EV_LOST and its count.
    // The round robin reaches a waiting count within four cycles and at
    // most one event is lost per cycle, so the count never passes 5 and
    // four bits saturating at 15 give the same value as sixteen.
    wire a_lost = a_ev_push && a_fifo_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost <= 4'd0;
            trc_rr <= 2'd0;
            trc_valid_r <= 1'b0;
            trc_event_r <= 48'd0;
            trc_seq <= 8'd0;
        end else if (clk_en) begin
            trc_valid_r <= trc_any;
            if (trc_any) begin
                trc_rr <= trc_pick + 2'd1;
                trc_event_r <= trace_word(trc_kind, trc_body[29:20], trc_seq_field, trc_body[15:0]);
            end
            if (trc_any && trc_pick == 2'd2)
                trc_seq <= trc_seq + 8'd1;
            if (trc_any && trc_pick == 2'd3)
                lost <= {3'd0, a_lost};
            else if (a_lost && lost != 4'hF)
                lost <= lost + 4'd1;
        end
    end

    assign trc_valid = trc_valid_r;
    assign trc_event = trc_event_r;

    // ------------------------------------------------------------------
    // queue stop

    wire visit_q = rs_state != S_IDLE && rs_state != S_RB && rs_state != S_RBOP &&
                   cur_q == stop_queue;
    // An operation already accepted by the context manager is ordered ahead
    // of the register block's own writes at the end of the stop.
    wire stop_hold = |(active & stop_match & ~(drop & done & ~err_pend)) ||
                     (ho_busy && ho_q == stop_queue) || visit_q ||
                     (rs_state == S_RBOP && rb_q == stop_queue) ||
                     (qc_valid_r && qc_queue_r == stop_queue) ||
                     (ring_err_pend && ring_err_queue == stop_queue);

    always @(posedge clk or negedge rst_n) begin : stop_track
        integer k;
        if (!rst_n) begin
            stop_match <= 16'd0;
            stop_age <= 2'd0;
            stop_q_prev <= 10'd0;
            stop_idle_r <= 1'b0;
        end else if (clk_en) begin
            // A context launched in this cycle still shows its old queue in
            // ctx_queue_v, and a match from it would drop the new walk. The
            // launching queue is never the stopped one, so it is masked.
            for (k = 0; k < 16; k = k + 1)
                stop_match[k] <= stop_valid && ctx_queue_v[k*10 +: 10] == stop_queue &&
                                 !(launch_fire && free_ctx == k[3:0]);
            stop_q_prev <= stop_queue;
            if (!stop_valid || stop_queue != stop_q_prev)
                stop_age <= 2'd0;
            else if (stop_age != 2'd3)
                stop_age <= stop_age + 2'd1;
            stop_idle_r <= stop_valid && stop_age != 2'd0 && stop_queue == stop_q_prev && !stop_hold;
        end
    end

    assign stop_idle = stop_idle_r;

    // ------------------------------------------------------------------
    // clock-gate request

    assign busy = !ready_on || rs_state != S_IDLE || |active || r_valid || a_valid ||
                  start_valid || pz_valid || scan_hold || !rqf_empty || rq_valid_r || ring_rq_valid ||
                  qc_valid_r || outstanding != 6'd0 || err_any || ho_busy || wk_valid_r ||
                  !a_fifo_empty || !ring_fifo_empty || !ho_fifo_empty || trc_valid_r ||
                  lost != 4'd0 || rp_valid_r || lerr_valid_r || stop_age != 2'd0 ||
                  stop_idle_r || link_q != link_up;

    // The request queue holds one entry per walk context at most, so it never
    // fills; qr_sbe and the unused context fields need no action here.
    wire unused_ok = &{1'b0, rqf_full, qr_sbe, qr_entry[255:227], qr_entry[223:174],
                       qr_entry[63], qr_entry[54:44], qr_entry[127], r_data[111:99]};

endmodule
