// RX payload mover. A walk is taken only once a frame is waiting, and its
// writable segments are kept so that the walk can be reused when the frame
// does not fit or is flushed. The 12-byte header and the frame bytes are
// packed into lines of a staging buffer, one 256-byte slot per tag, and each
// block-bounded piece is written to host memory once it is complete. A walk
// completes in walk order after every write of its frame is acknowledged.

`include "capua_defs.vh"

module vq_mover_rx #(
    parameter LANE = 1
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
    output reg  [31:0]  cp_len,
    output reg          cp_error,
    output reg  [3:0]   cp_err_code,

    output reg          rq_valid,
    input  wire         rq_ready,
    output reg  [63:0]  rq_addr,
    output reg  [8:0]   rq_len,
    output reg  [7:0]   rq_tag,
    output wire [127:0] rq_data,
    output wire         rq_last,
    input  wire         rs_valid,
    output wire         rs_ready,
    input  wire [7:0]   rs_tag,
    input  wire         rs_err,
    input  wire         rs_last,

    input  wire         port_rx_valid,
    output reg          port_rx_ready,
    input  wire [31:0]  port_rx_data,
    input  wire [1:0]   port_rx_bytes,
    input  wire         port_rx_last,
    input  wire         rx_flush,
    output reg          rx_flush_ack,

    input  wire         stop_valid,
    input  wire [9:0]   stop_queue,
    output wire         stop_idle,

    output reg          trc_valid,
    output reg  [47:0]  trc_event
);

    localparam [3:0] RID = `RID_MOVER0 + LANE[3:0];
    localparam [1:0] LANE_ID = LANE[1:0];

    // Dropped frames are traced with a type of our own until the shared
    // event list has one for them.

    localparam [10:0] LEN_CAP = 11'd2047;   // above the largest header plus frame

    integer i;
    integer k;

    // walk slots, in walk order

    // The stop check compares the queue of every slot, so ws_queue stays in
    // flops. Completions read the same field from a copy that maps to LUT RAM.
    reg  [9:0]  ws_queue [0:7];
    reg  [9:0]  ws_cpl_queue [0:7];
    reg  [15:0] ws_head  [0:7];
    reg  [7:0]  ws_seq   [0:7];
    reg  [10:0] ws_len   [0:7];
    reg  [4:0]  ws_pend  [0:7];
    reg  [7:0]  ws_used, ws_closed, ws_err, ws_bad;
    reg  [3:0]  ws_wr, ws_rd;
    wire        ws_full = (ws_wr - ws_rd) == 4'd8;
    wire [2:0]  head_slot = ws_rd[2:0];

    // held walk and its writable segments

    reg  [6:0]  seg_count;
    reg         seg_ready;
    wire [74:0] seg_word;
    reg         walk_held, walk_all, discard;
    reg  [9:0]  walk_queue;
    reg  [15:0] walk_head;
    reg  [7:0]  walk_seq;
    reg  [2:0]  walk_slot;

    // frame engine

    localparam [1:0] F_IDLE = 2'd0, F_RUN = 2'd1, F_DRAIN = 2'd2;
    reg  [1:0]   fs;

    reg  [31:0]  src_word;
    reg  [1:0]   src_off;
    reg  [2:0]   src_cnt;
    reg          src_end;            // the word holds the last frame byte
    reg          src_end_taken;
    reg  [1:0]   hdr_words;
    reg  [10:0]  frame_bytes;

    reg          dst_valid;
    reg  [63:0]  dst_addr;
    reg  [10:0]  dst_left;
    reg  [6:0]   dst_index;
    reg  [127:0] line;

    reg          chunk_open;
    reg  [3:0]   chunk_tag;
    reg  [63:0]  chunk_addr;
    reg  [8:0]   chunk_len;

    reg  [15:0]  tag_free;
    reg  [2:0]   tag_slot [0:15];

    reg          start_pend, done_pend, drop_pend;
    reg  [47:0]  start_event, done_event, drop_event;

    // The frame engine sees the head of a two-beat input register as rx_*.
    reg          in_head_valid, in_next_valid, in_tail;
    reg  [34:0]  in_head, in_next;
    wire         rx_valid = in_head_valid;
    wire [31:0]  rx_data  = in_head[31:0];
    wire [1:0]   rx_bytes = in_head[33:32];
    wire         rx_last  = in_head[34];

    // take walks

    wire stop_hit  = stop_valid && stop_queue == wk_queue;
    wire new_walk  = !walk_held && !discard && fs == F_IDLE && !ws_full && !start_pend;
    wire take_bad  = new_walk && (wk_error || stop_hit);
    wire take_good = new_walk && !wk_error && !stop_hit && rx_valid && !rx_flush;
    wire taking    = walk_held && !walk_all;

    assign wk_ready = discard || taking || take_bad || take_good;
    wire   wk_take  = wk_valid && wk_ready;
    wire   seg_keep = wk_write && wk_len != 32'd0 && seg_count != 7'd64;

    // frame start and held-walk stop

    wire held_stop   = walk_held && fs == F_IDLE && stop_valid && stop_queue == walk_queue;
    wire flush_seen  = rx_flush && !rx_flush_ack;
    wire frame_go    = fs == F_IDLE && walk_held && !held_stop && !flush_seen && rx_valid &&
                       ws_pend[walk_slot] == 5'd0 && !start_pend;

    // byte move
    // A move takes at most the four bytes of one source word, so the room
    // left in the line and in the segment are kept in flops saturated at
    // four, and the move size needs no carry chain on the destination.

    reg  [2:0]  line_room;
    reg         line_room_all;       // line_room is the whole room to the line end
    reg  [2:0]  seg_room;
    reg         seg_room_all;        // seg_room is the whole rest of the segment

    wire [2:0]  room_min = (line_room < seg_room) ? line_room : seg_room;
    wire [2:0]  move_n3  = (src_cnt < room_min) ? src_cnt : room_min;
    wire [4:0]  move_n   = {2'd0, move_n3};

    function [3:0] line_room_of(input [3:0] low);
        line_room_of = (low >= 4'd12) ? {1'b1, 3'd0 - low[2:0]} : {1'b0, 3'd4};
    endfunction

    function [3:0] seg_room_of(input [10:0] left);
        seg_room_of = (left <= 11'd4) ? {1'b1, left[2:0]} : {1'b0, 3'd4};
    endfunction

    wire        tag_ok     = chunk_open || (|tag_free);
    wire        src_have   = src_cnt != 3'd0;
    wire        move       = fs == F_RUN && !flush_seen && src_have && dst_valid && tag_ok;
    wire        src_empty  = move && move_n[2:0] == src_cnt;
    wire        line_full  = line_room_all && move_n3 == line_room;
    wire        seg_done   = seg_room_all && move_n3 == seg_room;
    wire        frame_done = src_empty && src_end;
    wire        block_end  = line_full && dst_addr[7:4] == 4'hf;
    wire        chunk_end  = move && (block_end || seg_done || frame_done);
    wire        line_write = move && (line_full || seg_done || frame_done);

    reg  [3:0]  alloc_tag;
    always @(*) begin
        alloc_tag = 4'd0;
        for (i = 15; i >= 0; i = i - 1)
            if (tag_free[i])
                alloc_tag = i[3:0];
    end
    wire [3:0]  use_tag = chunk_open ? chunk_tag : alloc_tag;

    // source bytes rotated onto the line
    wire [1:0]  rot = dst_addr[1:0] - src_off;
    reg  [31:0] rot_word;
    reg  [1:0]  rot_from;
    reg  [127:0] line_next;
    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            rot_from = i[1:0] - rot;
            rot_word[i*8 +: 8] = src_word[rot_from*8 +: 8];
        end
        for (i = 0; i < 16; i = i + 1)
            line_next[i*8 +: 8] = ({1'b0, i[3:0] - dst_addr[3:0]} < move_n) ?
                                  rot_word[(i % 4)*8 +: 8] : line[i*8 +: 8];
    end

    // out of space: every segment is used and bytes remain
    wire need_seg  = fs == F_RUN && !dst_valid;
    wire seg_there = {1'b0, dst_index} < {1'b0, seg_count};
    wire overflow  = need_seg && !seg_there && walk_all;

    // source refill, header words first
    wire src_next = fs == F_RUN && (!src_have || src_empty) && !src_end_taken;
    wire rx_take  = src_next && hdr_words == 2'd3 && rx_valid && !flush_seen && !overflow;
    wire rx_ready = rx_take || (fs == F_DRAIN && !flush_seen);

    wire drop_frame = (fs != F_IDLE && flush_seen) || overflow;
    wire seg_load   = need_seg && seg_there && seg_ready && !drop_frame;

    // Input register. Port beats land in two beat registers, so rx_ready
    // towards the port is a flop and the port's beats reach only flops, and
    // the port's FIFO logic is no longer in the engine's paths. A frame's
    // beats are taken only after the engine has ended the frame before it,
    // so the register never holds beats of two frames and a flush drops the
    // same frames as it would without the register.
    wire        in_push   = port_rx_valid && port_rx_ready;
    wire        in_shift  = !in_head_valid || (rx_valid && rx_ready);
    wire [34:0] in_beat   = {port_rx_last, port_rx_bytes, port_rx_data};
    wire        frame_end = frame_done || (overflow && src_end_taken) ||
                            (fs == F_DRAIN && rx_valid && rx_last && !flush_seen);
    wire        tail_next = (in_tail && !flush_seen && !frame_end) || (in_push && port_rx_last);
    wire        next_next = !flush_seen && (in_shift ? (in_next_valid && in_push) : (in_next_valid || in_push));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_head_valid <= 1'b0;
            in_next_valid <= 1'b0;
            in_tail       <= 1'b0;
            port_rx_ready <= 1'b0;
        end else if (clk_en) begin
            if (flush_seen)
                in_head_valid <= in_push;
            else if (in_shift)
                in_head_valid <= in_next_valid || in_push;
            in_next_valid <= next_next;
            in_tail       <= tail_next;
            port_rx_ready <= !next_next && !tail_next;
        end
    end

    always @(posedge clk) begin
        if (clk_en) begin
            if (flush_seen || in_shift)
                in_head <= (!flush_seen && in_next_valid) ? in_next : in_beat;
            if (in_push)
                in_next <= in_beat;
        end
    end

    // write queue and issue

    reg  [63:0] iq_addr [0:15];
    reg  [8:0]  iq_len  [0:15];
    reg  [3:0]  iq_tag  [0:15];
    reg  [4:0]  iq_wr, iq_rd;
    wire        iq_empty = iq_wr == iq_rd;

    reg         issuing;
    reg  [3:0]  issue_beat, issue_last;
    wire        beat_go    = rq_valid && rq_ready;
    wire        issue_done = beat_go && issue_beat == issue_last;
    wire        issue_pop  = !iq_empty && (!issuing || issue_done);
    wire [3:0]  pop_tag    = iq_tag[iq_rd[3:0]];
    wire [63:0] pop_addr   = iq_addr[iq_rd[3:0]];
    wire [8:0]  pop_len    = iq_len[iq_rd[3:0]];
    wire [7:0]  pop_end    = {4'd0, pop_addr[3:0]} + pop_len[7:0] - 8'd1;   // wraps to 255 for 256 bytes
    wire [3:0]  pop_last   = pop_end[7:4];
    wire        unused_end = &{1'b0, pop_end[3:0]};
    wire        sram_re    = issue_pop || (beat_go && !issue_done);
    wire [7:0]  sram_raddr = issue_pop ? {pop_tag, pop_addr[7:4]} : {rq_tag[3:0], rq_addr[7:4] + issue_beat + 4'd1};

    assign rq_last  = issue_beat == issue_last;
    assign rs_ready = 1'b1;

    // acknowledgements

    wire        ack_take = rs_valid && rs_last;
    wire [3:0]  ack_tag  = rs_tag[3:0];
    wire [2:0]  ack_slot = tag_slot[ack_tag];
    wire        unused_rid = &{1'b0, rs_tag[7:4]};

    // completion of the oldest walk
    wire cpl_go = ws_used[head_slot] && ws_closed[head_slot] && ws_pend[head_slot] == 5'd0 &&
                  (!cp_valid || cp_ready) && !done_pend;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_held    <= 1'b0;
            walk_all     <= 1'b0;
            discard      <= 1'b0;
            seg_count    <= 7'd0;
            ws_wr        <= 4'd0;
            ws_rd        <= 4'd0;
            ws_used      <= 8'd0;
            ws_closed    <= 8'd0;
            ws_err       <= 8'd0;
            ws_bad       <= 8'd0;
            fs           <= F_IDLE;
            src_cnt      <= 3'd0;
            src_end      <= 1'b0;
            src_end_taken <= 1'b0;
            hdr_words    <= 2'd0;
            dst_valid    <= 1'b0;
            dst_index    <= 7'd0;
            chunk_open   <= 1'b0;
            tag_free     <= 16'hffff;
            iq_wr        <= 5'd0;
            iq_rd        <= 5'd0;
            issuing      <= 1'b0;
            rq_valid     <= 1'b0;
            cp_valid     <= 1'b0;
            rx_flush_ack <= 1'b0;
            start_pend   <= 1'b0;
            done_pend    <= 1'b0;
            drop_pend    <= 1'b0;
            trc_valid    <= 1'b0;
            for (k = 0; k < 8; k = k + 1)
                ws_pend[k] <= 5'd0;
        end else if (clk_en) begin
            rx_flush_ack <= flush_seen;

            // walk intake
            if (wk_take) begin
                if (discard) begin
                    if (wk_last)
                        discard <= 1'b0;
                end else if (taking) begin
                    if (seg_keep)
                        seg_count <= seg_count + 7'd1;
                    if (wk_last)
                        walk_all <= 1'b1;
                end else begin
                    ws_wr <= ws_wr + 4'd1;
                    ws_used[ws_wr[2:0]] <= 1'b1;
                    ws_bad[ws_wr[2:0]]  <= 1'b0;
                    if (take_bad) begin
                        ws_closed[ws_wr[2:0]] <= 1'b1;
                        ws_err[ws_wr[2:0]]    <= 1'b1;
                        discard <= !wk_last;
                    end else begin
                        ws_closed[ws_wr[2:0]] <= 1'b0;
                        ws_err[ws_wr[2:0]]    <= 1'b0;
                        walk_held  <= 1'b1;
                        walk_all   <= wk_last;
                        walk_queue <= wk_queue;
                        walk_head  <= wk_head;
                        walk_seq   <= wk_seq;
                        walk_slot  <= ws_wr[2:0];
                        seg_count  <= seg_keep ? 7'd1 : 7'd0;
                    end
                end
            end

            // a held walk of a stopped queue completes as discarded
            if (held_stop) begin
                walk_held <= 1'b0;
                discard   <= !walk_all;
                ws_closed[walk_slot] <= 1'b1;
                ws_err[walk_slot]    <= 1'b1;
            end

            // frame start
            if (frame_go) begin
                fs            <= F_RUN;
                hdr_words     <= 2'd0;
                src_cnt       <= 3'd0;
                src_end       <= 1'b0;
                src_end_taken <= 1'b0;
                frame_bytes   <= 11'd0;
                dst_valid     <= 1'b0;
                dst_index     <= 7'd0;
                start_pend    <= 1'b1;
                start_event   <= {`EV_MOVE_START, LANE_ID, walk_queue, 6'd0, walk_seq, walk_head};
            end

            // next segment
            if (seg_load) begin
                dst_valid <= 1'b1;
                dst_addr  <= seg_word[74:11];
                dst_left  <= seg_word[10:0];
                dst_index <= dst_index + 7'd1;
                {line_room_all, line_room} <= line_room_of(seg_word[14:11]);
                {seg_room_all, seg_room}   <= seg_room_of(seg_word[10:0]);
            end

            // next source word
            if (src_next && !drop_frame) begin
                if (hdr_words != 2'd3) begin
                    src_word  <= hdr_words == 2'd2 ? 32'h0001_0000 : 32'd0;
                    src_off   <= 2'd0;
                    src_cnt   <= 3'd4;
                    hdr_words <= hdr_words + 2'd1;
                end else if (rx_take) begin
                    src_word    <= rx_data;
                    src_off     <= 2'd0;
                    src_cnt     <= rx_last ? {1'b0, rx_bytes} + 3'd1 : 3'd4;
                    src_end     <= rx_last;
                    src_end_taken <= rx_last;
                    frame_bytes <= frame_bytes + (rx_last ? {9'd0, rx_bytes} + 11'd1 : 11'd4);
                end else if (src_empty)
                    src_cnt <= 3'd0;
            end else if (move) begin
                src_cnt <= src_cnt - move_n[2:0];
                src_off <= src_off + move_n[1:0];
            end

            // bytes onto the line
            if (move) begin
                line      <= line_next;
                dst_addr  <= dst_addr + {59'd0, move_n};
                dst_left  <= dst_left - {6'd0, move_n};
                {line_room_all, line_room} <= line_room_of(dst_addr[3:0] + {1'b0, move_n3});
                {seg_room_all, seg_room}   <= seg_room_of(dst_left - {8'd0, move_n3});
                if (seg_done)
                    dst_valid <= 1'b0;
                if (!chunk_open) begin
                    chunk_open <= 1'b1;
                    chunk_tag  <= alloc_tag;
                    chunk_addr <= dst_addr;
                    tag_free[alloc_tag] <= 1'b0;
                end
                chunk_len <= (chunk_open ? chunk_len : 9'd0) + {4'd0, move_n};
                if (chunk_end)
                    chunk_open <= 1'b0;
            end

            // The frame can end before the rest of a long chain has arrived,
            // so the remaining segments are discarded.
            if (frame_done) begin
                fs <= F_IDLE;
                walk_held <= 1'b0;
                discard   <= !walk_all && !(wk_take && wk_last);
                ws_closed[walk_slot] <= 1'b1;
                ws_len[walk_slot]    <= frame_bytes + `HDR_BYTES;
            end

            // drop: the walk stays for the next whole frame
            if (drop_frame) begin
                fs <= (overflow && !src_end_taken && !flush_seen) ? F_DRAIN : F_IDLE;
                dst_valid  <= 1'b0;
                chunk_open <= 1'b0;
                if (chunk_open)
                    tag_free[chunk_tag] <= 1'b1;
                drop_pend  <= 1'b1;
                drop_event <= {`EV_MOVE_DROP, LANE_ID, walk_queue, 6'd0, walk_seq, walk_head};
            end
            if (fs == F_DRAIN && rx_valid && rx_last && !flush_seen)
                fs <= F_IDLE;
            if (fs == F_DRAIN && flush_seen)
                fs <= F_IDLE;

            // write queue
            if (chunk_end && !drop_frame)
                iq_wr <= iq_wr + 5'd1;

            // issue
            if (issue_pop) begin
                issuing    <= 1'b1;
                rq_valid   <= 1'b1;
                rq_addr    <= pop_addr;
                rq_len     <= pop_len;
                rq_tag     <= {RID, pop_tag};
                issue_beat <= 4'd0;
                issue_last <= pop_last;
                iq_rd      <= iq_rd + 5'd1;
            end else if (issue_done) begin
                issuing  <= 1'b0;
                rq_valid <= 1'b0;
            end else if (beat_go)
                issue_beat <= issue_beat + 4'd1;

            // acknowledgements free tags
            if (ack_take) begin
                tag_free[ack_tag] <= 1'b1;
                if (rs_err)
                    ws_bad[ack_slot] <= 1'b1;
            end
            for (k = 0; k < 8; k = k + 1)
                ws_pend[k] <= ws_pend[k] + ((chunk_end && !drop_frame && walk_slot == k[2:0]) ? 5'd1 : 5'd0)
                                         - ((ack_take && ack_slot == k[2:0]) ? 5'd1 : 5'd0);

            // completion
            if (cp_valid && cp_ready)
                cp_valid <= 1'b0;
            if (cpl_go) begin
                cp_valid  <= 1'b1;
                cp_queue  <= ws_cpl_queue[head_slot];
                cp_head   <= ws_head[head_slot];
                cp_seq    <= ws_seq[head_slot];
                cp_len    <= (ws_err[head_slot] || ws_bad[head_slot]) ? 32'd0 : {21'd0, ws_len[head_slot]};
                cp_error  <= ws_err[head_slot] || ws_bad[head_slot];
                cp_err_code <= (ws_bad[head_slot] && !ws_err[head_slot]) ? `WERR_MEM : `WERR_NONE;
                ws_used[head_slot] <= 1'b0;
                ws_rd     <= ws_rd + 4'd1;
                done_pend <= 1'b1;
                done_event <= {`EV_MOVE_DONE, LANE_ID, ws_cpl_queue[head_slot], 6'd0,
                               ws_seq[head_slot], ws_head[head_slot]};
            end

            // trace port
            trc_valid <= done_pend || drop_pend || start_pend;
            if (done_pend) begin
                trc_event <= done_event;
                done_pend <= 1'b0;
            end else if (drop_pend) begin
                trc_event <= drop_event;
                drop_pend <= 1'b0;
            end else if (start_pend) begin
                trc_event  <= start_event;
                start_pend <= 1'b0;
            end
        end
    end

    // storage without reset

    always @(posedge clk) begin
        if (clk_en) begin
            if (wk_take && !discard && !taking) begin
                ws_queue[ws_wr[2:0]] <= wk_queue;
                ws_cpl_queue[ws_wr[2:0]] <= wk_queue;
                ws_head[ws_wr[2:0]]  <= wk_head;
                ws_seq[ws_wr[2:0]]   <= wk_seq;
            end
            if (chunk_end && !drop_frame) begin
                iq_addr[iq_wr[3:0]] <= chunk_open ? chunk_addr : dst_addr;
                iq_len[iq_wr[3:0]]  <= (chunk_open ? chunk_len : 9'd0) + {4'd0, move_n};
                iq_tag[iq_wr[3:0]]  <= use_tag;
                tag_slot[use_tag]   <= walk_slot;
            end
        end
    end

    // Segment store. The word at the next segment index is read every cycle,
    // and seg_ready says that the word now on seg_word was read after it
    // was written. A segment that arrives just as the frame needs it is
    // therefore taken one cycle later than from flops.

    wire        seg_we    = wk_take && !discard && (taking || take_good) && seg_keep;
    wire [5:0]  seg_waddr = taking ? seg_count[5:0] : 6'd0;
    wire [10:0] seg_wlen  = wk_len > {21'd0, LEN_CAP} ? LEN_CAP : wk_len[10:0];
    wire [6:0]  seg_next  = frame_go ? 7'd0 : seg_load ? dst_index + 7'd1 : dst_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            seg_ready <= 1'b0;
        else if (clk_en)
            seg_ready <= seg_next < seg_count;
    end

    vq_sram_1r1w #(.WIDTH(75), .DEPTH_LOG2(6)) segs (
        .clk(clk), .ce(clk_en),
        .we(seg_we), .waddr(seg_waddr), .wdata({wk_addr, seg_wlen}),
        .re(1'b1), .raddr(seg_next[5:0]), .rdata(seg_word)
    );

    // staging buffer

    vq_sram_1r1w #(.WIDTH(128), .DEPTH_LOG2(8)) stage (
        .clk(clk), .ce(clk_en),
        .we(line_write && !drop_frame), .waddr({use_tag, dst_addr[7:4]}), .wdata(line_next),
        .re(sram_re), .raddr(sram_raddr), .rdata(rq_data)
    );

    // queue stop

    reg stop_busy;
    always @(*) begin
        stop_busy = cp_valid && cp_queue == stop_queue;
        for (i = 0; i < 8; i = i + 1)
            if (ws_used[i] && ws_queue[i] == stop_queue)
                stop_busy = 1'b1;
    end

    assign stop_idle = !stop_busy;

    wire head_ready = ws_used[head_slot] && ws_closed[head_slot] && ws_pend[head_slot] == 5'd0;

    assign busy = fs != F_IDLE || discard || taking || !iq_empty || issuing || cp_valid ||
                  trc_valid || start_pend || done_pend || drop_pend || rx_flush_ack || head_ready ||
                  held_stop || (in_head_valid && walk_held);

`ifndef SYNTHESIS
    // the saturated room flops against the destination they stand for
    wire [4:0] check_line = 5'd16 - {1'b0, dst_addr[3:0]};
    wire       line_wrong = line_room_all != (check_line <= 5'd4) ||
                            {2'd0, line_room} != (check_line < 5'd4 ? check_line : 5'd4);
    wire       seg_wrong  = seg_room_all != (dst_left <= 11'd4) ||
                            {8'd0, seg_room} != (dst_left < 11'd4 ? dst_left : 11'd4);

    always @(posedge clk)
        if (clk_en && dst_valid && (line_wrong || seg_wrong))
            $error("vq_mover_rx: room %b%0d and %b%0d for address %h with %0d bytes left",
                   line_room_all, line_room, seg_room_all, seg_room, dst_addr, dst_left);
`endif

endmodule
