// TX payload mover. Each walk's readable segments are read from host memory
// past the 12-byte virtio-net header, in requests that stay inside one
// 256-byte block, and the data is put back in order in a buffer where every
// tag owns one 256-byte slot. Tags are used in ring order, so the streamer
// frees them in the order they were issued and packs the bytes into 32-bit
// frame beats. A walk completes only once its last beat has been accepted.

`include "capua_defs.vh"

module vq_mover_tx #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clk_en,
    output wire         busy,

    input  wire         wk_valid,
    output wire         wk_ready,
    input  wire [9:0]   wk_queue,
    input  wire [15:0]  wk_head,
    input  wire [7:0]   wk_seq,
    input  wire [63:0]  wk_addr,
    input  wire [31:0]  wk_len,
    input  wire         wk_write,
    input  wire         wk_last,
    input  wire         wk_error,

    output reg          cp_valid,
    input  wire         cp_ready,
    output reg  [9:0]   cp_queue,
    output reg  [15:0]  cp_head,
    output reg  [7:0]   cp_seq,
    output wire [31:0]  cp_len,
    output reg          cp_error,
    output reg  [3:0]   cp_err_code,

    output reg          rq_valid,
    input  wire         rq_ready,
    output reg  [63:0]  rq_addr,
    output reg  [8:0]   rq_len,
    output reg  [7:0]   rq_tag,
    input  wire         rs_valid,
    output wire         rs_ready,
    input  wire [7:0]   rs_tag,
    input  wire         rs_err,
    input  wire [127:0] rs_data,
    input  wire         rs_last,

    output reg          tx_valid,
    input  wire         tx_ready,
    output reg  [31:0]  tx_data,
    output reg  [1:0]   tx_bytes,
    output reg          tx_last,
    output reg          tx_abort,
    input  wire         tx_flush,
    output reg          tx_flush_ack,
    input  wire         link_up,

    input  wire         stop_valid,
    input  wire [9:0]   stop_queue,
    output wire         stop_idle,

    output reg          trc_valid,
    output reg  [47:0]  trc_event
);

    localparam [3:0] RID = `RID_MOVER0 + LANE[3:0];
    localparam [1:0] LANE_ID = LANE[1:0];

    integer i;

    // trace events waiting for the port

    reg        start_pend, done_pend;
    reg [47:0] start_event, done_event;

    // walk records, one per walk in flight, in walk order

    // The stop check compares the queue of every record, so wf_queue stays in
    // flops. Completions read the same field from a copy that maps to LUT RAM.
    reg  [9:0]  wf_queue  [0:15];
    reg  [9:0]  wf_cpl_queue [0:15];
    reg  [15:0] wf_head   [0:15];
    reg  [7:0]  wf_seq    [0:15];
    reg  [15:0] wf_nodata;
    reg  [15:0] wf_err;
    reg  [15:0] wf_used;
    reg  [4:0]  wf_wr, wf_rd;
    wire        wf_full  = (wf_wr - wf_rd) == 5'd16;
    wire        wf_empty = wf_wr == wf_rd;

    // read ring, entry number is the tag

    reg  [7:0]  ring_off [0:15];
    reg  [8:0]  ring_len [0:15];
    reg  [15:0] ring_done, ring_err, ring_closed, ring_final;
    reg  [4:0]  ring_wr, ring_rd;
    wire        ring_full  = (ring_wr - ring_rd) == 5'd16;
    wire        ring_empty = ring_wr == ring_rd;

    // issue side: current segment and walk

    reg         seg_valid;
    reg  [63:0] seg_addr;
    reg  [31:0] seg_left;
    reg         seg_write, seg_last;
    reg         in_walk, walk_skip, walk_err, walk_pushed;
    reg  [9:0]  walk_queue;
    reg  [15:0] walk_head;
    reg  [7:0]  walk_seq;
    reg  [3:0]  hdr_left;
    reg         open_valid;
    reg  [3:0]  open_idx;

    wire        stop_hit = stop_valid && stop_queue == wk_queue;

    assign wk_ready = !seg_valid && !start_pend;
    wire   wk_take  = wk_valid && wk_ready;

    wire [8:0]  block_room = 9'd256 - {1'b0, seg_addr[7:0]};
    wire        left_high  = |seg_left[31:9];
    wire        chunk_all  = !left_high && seg_left[8:0] <= block_room;
    wire [8:0]  chunk_len  = chunk_all ? seg_left[8:0] : block_room;
    wire        hdr_short  = !left_high && seg_left[8:4] == 5'd0 && seg_left[3:0] < hdr_left;
    wire [3:0]  hdr_step   = hdr_short ? seg_left[3:0] : hdr_left;
    wire        rq_free    = !rq_valid || rq_ready;

    wire        seg_drop   = seg_valid && (walk_skip || seg_write || seg_left == 32'd0);
    wire        seg_hdr    = seg_valid && !seg_drop && hdr_left != 4'd0;
    wire        seg_chunk  = seg_valid && !seg_drop && hdr_left == 4'd0;
    wire        chunk_go   = seg_chunk && !ring_full && rq_free && (walk_pushed || !wf_full);
    wire        walk_end   = (seg_drop && seg_last) || (chunk_go && chunk_all && seg_last);
    wire        push_nodata = seg_drop && seg_last && !walk_pushed;
    wire        end_stall  = push_nodata && wf_full;
    wire        push_data  = chunk_go && !walk_pushed;

    // One adder serves the header skip and the reads. Only the low byte of
    // the address takes the step, and the rest counts the block carry.
    wire [8:0]  seg_step   = seg_hdr ? {5'd0, hdr_step} : chunk_len;
    wire [8:0]  low_sum    = {1'b0, seg_addr[7:0]} + seg_step;
    wire [63:0] seg_next   = {seg_addr[63:8] + {55'd0, low_sum[8]}, low_sum[7:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_valid   <= 1'b0;
            in_walk     <= 1'b0;
            walk_skip   <= 1'b0;
            walk_err    <= 1'b0;
            walk_pushed <= 1'b0;
            hdr_left    <= 4'd0;
            open_valid  <= 1'b0;
            open_idx    <= 4'd0;
            rq_valid    <= 1'b0;
            ring_wr     <= 5'd0;
            wf_wr       <= 5'd0;
            start_pend  <= 1'b0;
        end else if (clk_en) begin
            if (rq_valid && rq_ready)
                rq_valid <= 1'b0;

            // take a segment
            if (wk_take) begin
                seg_valid <= 1'b1;
                seg_addr  <= wk_addr;
                seg_left  <= wk_len;
                seg_write <= wk_write;
                seg_last  <= wk_last;
                if (!in_walk) begin
                    in_walk     <= 1'b1;
                    walk_queue  <= wk_queue;
                    walk_head   <= wk_head;
                    walk_seq    <= wk_seq;
                    walk_err    <= wk_error || stop_hit;
                    walk_skip   <= wk_error || stop_hit || !link_up;
                    walk_pushed <= 1'b0;
                    hdr_left    <= `HDR_BYTES;
                    if (!wk_error && !stop_hit) begin
                        start_pend  <= 1'b1;
                        start_event <= {`EV_MOVE_START, LANE_ID, wk_queue, 6'd0, wk_seq, wk_head};
                    end
                end
            end

            // skip the header
            if (seg_hdr || chunk_go) begin
                seg_addr <= seg_next;
                seg_left <= seg_left - {23'd0, seg_step};
            end
            if (seg_hdr)
                hdr_left <= hdr_left - hdr_step;

            // issue one read
            if (chunk_go) begin
                rq_valid <= 1'b1;
                rq_addr  <= seg_addr;
                rq_len   <= chunk_len;
                rq_tag   <= {RID, ring_wr[3:0]};
                ring_wr  <= ring_wr + 5'd1;
                if (chunk_all)
                    seg_valid <= 1'b0;
                open_valid <= chunk_all && !seg_last;
                open_idx   <= ring_wr[3:0];
                if (push_data)
                    walk_pushed <= 1'b1;
            end

            if (seg_drop && !end_stall) begin
                seg_valid <= 1'b0;
                if (seg_last)
                    open_valid <= 1'b0;
            end

            if (walk_end && !end_stall)
                in_walk <= 1'b0;

            if (push_data || (push_nodata && !wf_full))
                wf_wr <= wf_wr + 5'd1;

            if (start_pend && !done_pend)
                start_pend <= 1'b0;
        end
    end

    // Every walk record is written in the same cycle as its first read, or at
    // the walk end when the walk moves nothing.
    always @(posedge clk) begin
        if (clk_en && (push_data || (push_nodata && !wf_full))) begin
            wf_queue[wf_wr[3:0]] <= walk_queue;
            wf_cpl_queue[wf_wr[3:0]] <= walk_queue;
            wf_head[wf_wr[3:0]]  <= walk_head;
            wf_seq[wf_wr[3:0]]   <= walk_seq;
        end
        if (clk_en && chunk_go) begin
            ring_off[ring_wr[3:0]] <= seg_addr[7:0];
            ring_len[ring_wr[3:0]] <= chunk_len;
        end
    end

    // responses land in the tag's slot

    reg  [3:0] rsp_line;
    wire       rsp_take = rs_valid && rs_ready;
    wire [3:0] rsp_slot = rs_tag[3:0];
    wire       unused_rid = &{1'b0, rs_tag[7:4]};
    wire [3:0] rsp_at   = ring_off[rsp_slot][7:4] + rsp_line;

    assign rs_ready = 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rsp_line <= 4'd0;
        else if (clk_en && rsp_take)
            rsp_line <= rs_last ? 4'd0 : rsp_line + 4'd1;
    end

    // streamer

    localparam [2:0] S_IDLE  = 3'd0,
                     S_FRAME = 3'd1,
                     S_ABORT = 3'd2,
                     S_DRAIN = 3'd3,
                     S_CPL   = 3'd4;

    reg  [2:0]   st;
    reg          frame_started, frame_ended;
    reg          frame_mem_err;
    reg          entry_active;
    reg  [3:0]   entry_next;        // next line of the entry to read
    reg  [3:0]   entry_lines;       // lines in the entry minus one
    reg  [3:0]   entry_first;       // first line in the slot
    reg  [3:0]   entry_end;         // last byte in the last line
    reg          line_valid;
    reg  [3:0]   line_pos, line_hi;
    reg          line_is_last;
    reg  [23:0]  acc;
    reg  [1:0]   acc_n;

    wire [127:0] line_data;
    wire [3:0]   rd_slot     = ring_rd[3:0];
    wire         entry_ready = !ring_empty && ring_done[rd_slot] && ring_closed[rd_slot];
    wire [9:0]   entry_bytes = {6'd0, ring_off[rd_slot][3:0]} + {1'b0, ring_len[rd_slot]} - 10'd1;
    wire         out_free    = !tx_valid || tx_ready;
    wire         wf_rec_nodata = wf_nodata[wf_rd[3:0]];

    // bytes taken from the line this cycle
    wire [4:0]   line_room = {1'b0, line_hi} - {1'b0, line_pos} + 5'd1;
    wire [2:0]   want      = 3'd4 - {1'b0, acc_n};
    wire [2:0]   take_n    = (line_room < {2'd0, want}) ? line_room[2:0] : want;
    wire [2:0]   word_n    = {1'b0, acc_n} + take_n;
    wire         line_done = line_room <= {2'd0, want};
    wire         frame_end = line_done && line_is_last && ring_final[rd_slot];
    reg  [31:0]  word;
    wire [31:0]  acc_word = {8'd0, acc};

    // Byte i of the beat is line byte (line_pos - acc_n + i) mod 16. One
    // rotator keeps only the bytes that the later stages can still reach.
    wire [3:0]   base = line_pos - {2'd0, acc_n};
    reg  [87:0]  rot8;
    reg  [55:0]  rot4;
    reg  [39:0]  rot2;
    reg  [31:0]  rot1;

    always @(*) begin
        for (i = 0; i < 11; i = i + 1)
            rot8[i*8 +: 8] = line_data[((i + (base[3] ? 8 : 0)) % 16)*8 +: 8];
        for (i = 0; i < 7; i = i + 1)
            rot4[i*8 +: 8] = rot8[(i + (base[2] ? 4 : 0))*8 +: 8];
        for (i = 0; i < 5; i = i + 1)
            rot2[i*8 +: 8] = rot4[(i + (base[1] ? 2 : 0))*8 +: 8];
        for (i = 0; i < 4; i = i + 1)
            rot1[i*8 +: 8] = rot2[(i + (base[0] ? 1 : 0))*8 +: 8];
        for (i = 0; i < 4; i = i + 1)
            word[i*8 +: 8] = (i < acc_n) ? acc_word[i*8 +: 8] : rot1[i*8 +: 8];
    end

    wire link_drop  = !link_up && !frame_ended;
    wire flush_drop = tx_flush && !tx_flush_ack && frame_started && !frame_ended;
    wire entry_bad  = entry_ready && ring_err[rd_slot];
    wire cause_drop = link_drop || flush_drop || (!entry_active && entry_bad);
    wire consume    = st == S_FRAME && !cause_drop && line_valid && out_free;
    wire fetch_first = st == S_FRAME && !cause_drop && !entry_active && entry_ready &&
                       !ring_err[rd_slot];
    wire fetch_more  = consume && line_done && !line_is_last;
    wire line_re     = fetch_first || fetch_more;
    wire [3:0] line_at = fetch_first ? ring_off[rd_slot][7:4] : entry_first + entry_next;
    wire release_entry = (consume && line_done && line_is_last) ||
                         (st == S_DRAIN && entry_ready);
    wire drain_last  = st == S_DRAIN && entry_ready && ring_final[rd_slot];
    wire cpl_go      = st == S_CPL && !tx_valid && (!cp_valid || cp_ready) && !done_pend;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st            <= S_IDLE;
            frame_started <= 1'b0;
            frame_ended   <= 1'b0;
            frame_mem_err <= 1'b0;
            entry_active  <= 1'b0;
            line_valid    <= 1'b0;
            acc_n         <= 2'd0;
            ring_rd       <= 5'd0;
            wf_rd         <= 5'd0;
            tx_valid      <= 1'b0;
            tx_last       <= 1'b0;
            tx_abort      <= 1'b0;
            tx_flush_ack  <= 1'b0;
            cp_valid      <= 1'b0;
            done_pend     <= 1'b0;
            trc_valid     <= 1'b0;
        end else if (clk_en) begin
            tx_flush_ack <= tx_flush && !tx_flush_ack;
            if (tx_valid && tx_ready)
                tx_valid <= 1'b0;
            if (cp_valid && cp_ready)
                cp_valid <= 1'b0;

            case (st)
            S_IDLE:
                if (!wf_empty) begin
                    frame_started <= 1'b0;
                    frame_ended   <= 1'b0;
                    frame_mem_err <= 1'b0;
                    acc_n         <= 2'd0;
                    if (wf_rec_nodata)
                        st <= S_CPL;
                    else
                        st <= link_up ? S_FRAME : S_DRAIN;
                end

            S_FRAME:
                if (cause_drop) begin
                    entry_active <= 1'b0;
                    line_valid   <= 1'b0;
                    st <= frame_started ? S_ABORT : S_DRAIN;
                end else begin
                    if (fetch_first) begin
                        entry_active <= 1'b1;
                        entry_first  <= ring_off[rd_slot][7:4];
                        entry_next   <= 4'd1;
                        entry_lines  <= entry_bytes[7:4];
                        entry_end    <= entry_bytes[3:0];
                        line_valid   <= 1'b1;
                        line_pos     <= ring_off[rd_slot][3:0];
                        line_hi      <= entry_bytes[9:4] == 6'd0 ? entry_bytes[3:0] : 4'd15;
                        line_is_last <= entry_bytes[9:4] == 6'd0;
                    end
                    if (consume) begin
                        line_pos <= line_pos + {1'b0, take_n};
                        if (word_n[2] || frame_end) begin
                            tx_valid      <= 1'b1;
                            tx_data       <= word;
                            tx_bytes      <= word_n[1:0] - 2'd1;
                            tx_last       <= frame_end;
                            tx_abort      <= 1'b0;
                            acc_n         <= 2'd0;
                            frame_started <= 1'b1;
                            frame_ended   <= frame_end;
                        end else begin
                            acc   <= word[23:0];
                            acc_n <= word_n[1:0];
                        end
                        if (fetch_more) begin
                            entry_next   <= entry_next + 4'd1;
                            line_pos     <= 4'd0;
                            line_hi      <= entry_next == entry_lines ? entry_end : 4'd15;
                            line_is_last <= entry_next == entry_lines;
                        end
                        if (line_done && line_is_last) begin
                            entry_active <= 1'b0;
                            line_valid   <= 1'b0;
                            if (ring_final[rd_slot])
                                st <= S_CPL;
                        end
                    end
                end

            S_ABORT:
                if (out_free) begin
                    tx_valid    <= 1'b1;
                    tx_last     <= 1'b1;
                    tx_abort    <= 1'b1;
                    tx_bytes    <= 2'd0;
                    frame_ended <= 1'b1;
                    st          <= S_DRAIN;
                end

            // A read that failed is never streamed, so every one is seen here.
            S_DRAIN: begin
                if (entry_ready && ring_err[rd_slot])
                    frame_mem_err <= 1'b1;
                if (drain_last)
                    st <= S_CPL;
            end

            default:
                if (cpl_go) begin
                    cp_valid  <= 1'b1;
                    cp_queue  <= wf_cpl_queue[wf_rd[3:0]];
                    cp_head   <= wf_head[wf_rd[3:0]];
                    cp_seq    <= wf_seq[wf_rd[3:0]];
                    cp_error  <= wf_err[wf_rd[3:0]] || frame_mem_err;
                    cp_err_code <= frame_mem_err ? `WERR_MEM : `WERR_NONE;
                    wf_rd     <= wf_rd + 5'd1;
                    done_pend <= 1'b1;
                    done_event <= {`EV_MOVE_DONE, LANE_ID, wf_cpl_queue[wf_rd[3:0]], 6'd0,
                                   wf_seq[wf_rd[3:0]], wf_head[wf_rd[3:0]]};
                    st <= S_IDLE;
                end
            endcase

            if (release_entry)
                ring_rd <= ring_rd + 5'd1;

            // trace port
            trc_valid <= done_pend || start_pend;
            if (done_pend) begin
                trc_event <= done_event;
                done_pend <= 1'b0;
            end else if (start_pend)
                trc_event <= start_event;
        end
    end

    assign cp_len = 32'd0;

    // ring and walk-record flags

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_done   <= 16'd0;
            ring_err    <= 16'd0;
            ring_closed <= 16'd0;
            ring_final  <= 16'd0;
            wf_nodata   <= 16'd0;
            wf_err      <= 16'd0;
            wf_used     <= 16'd0;
        end else if (clk_en) begin
            if (rsp_take && rs_last) begin
                ring_done[rsp_slot] <= 1'b1;
                ring_err[rsp_slot]  <= rs_err;
            end
            if (chunk_go) begin
                ring_done[ring_wr[3:0]]   <= 1'b0;
                ring_closed[ring_wr[3:0]] <= !(chunk_all && !seg_last);
                ring_final[ring_wr[3:0]]  <= chunk_all && seg_last;
            end
            // The last read of a segment stays open until we know whether
            // another read of the same walk follows it.
            if (open_valid && (chunk_go || (seg_drop && seg_last)))
                ring_closed[open_idx] <= 1'b1;
            if (open_valid && seg_drop && seg_last)
                ring_final[open_idx] <= 1'b1;
            if (push_data || (push_nodata && !wf_full)) begin
                wf_nodata[wf_wr[3:0]] <= push_nodata;
                wf_err[wf_wr[3:0]] <= push_nodata && walk_err;
                wf_used[wf_wr[3:0]]   <= 1'b1;
            end
            if (cpl_go)
                wf_used[wf_rd[3:0]] <= 1'b0;
        end
    end

    // reorder buffer

    vq_sram_1r1w #(.WIDTH(128), .DEPTH_LOG2(8)) rob (
        .clk(clk), .ce(clk_en),
        .we(rsp_take && !rs_err), .waddr({rsp_slot, rsp_at}), .wdata(rs_data),
        .re(line_re), .raddr({rd_slot, line_at}), .rdata(line_data)
    );

    // queue stop

    reg stop_busy;
    always @(*) begin
        stop_busy = in_walk && walk_queue == stop_queue;
        for (i = 0; i < 16; i = i + 1)
            if (wf_used[i] && wf_queue[i] == stop_queue)
                stop_busy = 1'b1;
        if (cp_valid && cp_queue == stop_queue)
            stop_busy = 1'b1;
    end

    assign stop_idle = !stop_busy;

    assign busy = seg_valid || in_walk || !wf_empty || !ring_empty || rq_valid || st != S_IDLE ||
                  tx_valid || cp_valid || trc_valid || start_pend || done_pend || tx_flush_ack;

endmodule
