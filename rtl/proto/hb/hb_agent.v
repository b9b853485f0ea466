// Buffer-reposting agent. Sixteen queue slots each reap the used ring of one
// tile queue on an interrupt message or a poll, post the same heads again in
// the avail ring, publish avail idx, ring the doorbell when avail_event asks
// for it and rewrite used_event. The slots run independently with one
// host-side request each under tag 0xC0 + slot. One shared engine serves
// them: it takes a finished response (or a slot with work to start), loads
// the slot's state from LUT RAM, decides the next step and issues its
// request. Used-entry ids go straight from the response beats into a chunk
// store laid out as the avail write's beats, two chunks deep.

module hb_agent (
    input  wire          clk,
    input  wire          rst_n,

    // register window 0x6
    input  wire          win_req,
    input  wire          win_write,
    input  wire [11:0]   win_addr,
    input  wire [31:0]   win_wdata,
    output reg           win_ack,
    output reg  [31:0]   win_rdata,
    output reg           win_err,

    // register bus master, doorbells
    output wire          rb_req,
    output wire          rb_write,
    output wire [15:0]   rb_addr,
    output wire [31:0]   rb_wdata,
    input  wire          rb_ack,
    input  wire          rb_err,

    // host-side port
    output wire          hreq_valid,
    input  wire          hreq_ready,
    output reg           hreq_write,
    output reg  [63:0]   hreq_addr,
    output reg  [8:0]    hreq_len,
    output wire [7:0]    hreq_tag,
    output reg  [127:0]  hreq_data,
    output wire          hreq_last,
    input  wire          hrsp_valid,
    output wire          hrsp_ready,
    input  wire [7:0]    hrsp_tag,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire          hrsp_ack,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          hrsp_err,
    input  wire [127:0]  hrsp_data,
    input  wire          hrsp_last,

    // interrupt messages taken by the bridge
    input  wire          irq_valid,
    input  wire          irq_ready,
    input  wire [9:0]    irq_queue
);

    localparam [2:0] ST_IDLE        = 3'd0,
                     ST_USED_IDX    = 3'd1,
                     ST_ENTRIES_RD  = 3'd2,
                     ST_ENTRIES_WR  = 3'd3,
                     ST_AVAIL_IDX   = 3'd4,
                     ST_AVAIL_EVENT = 3'd5,
                     ST_USED_EVENT  = 3'd6,
                     ST_DOORBELL    = 3'd7;

    localparam [2:0] E_IDLE  = 3'd0,
                     E_LOAD  = 3'd1,
                     E_EVAL  = 3'd2,
                     E_P1    = 3'd3,
                     E_P2    = 3'd4,
                     E_P3    = 3'd5,
                     E_WB    = 3'd6,
                     E_ISSUE = 3'd7;

    integer i;

    // ------------------------------------------------------------------
    // control registers and slot flags
    // ------------------------------------------------------------------

    reg         ctrl_run;
    reg         ctrl_irq;
    reg         ctrl_poll;
    reg  [23:0] poll_period;
    reg  [15:0] enable;

    reg         err_flag;
    reg  [1:0]  err_kind;
    reg  [2:0]  err_step;
    reg  [3:0]  err_slot;

    reg  [159:0] slot_queue;

    reg  [15:0] pending;
    reg  [15:0] start;
    reg  [15:0] stop_seen;
    reg  [15:0] active;
    reg  [15:0] waiting;
    reg  [15:0] queued;
    reg  [15:0] buf_wait;
    reg  [15:0] event_ok;
    reg  [15:0] running_d;
    reg  [2:0]  read_offset [0:15];   // halfword of a 2-byte read in its beat

    wire [15:0] running = (ctrl_run && !err_flag) ? enable : 16'd0;

    reg  [2:0]  state;
    reg  [3:0]  cur_slot;

    wire [15:0] engine_holds = (state != E_IDLE) ? (16'd1 << cur_slot) : 16'd0;
    wire [15:0] slot_busy    = active | waiting | queued | engine_holds;

    reg         db_busy;
    wire        agent_busy = (|slot_busy) || db_busy;

    // LUT RAMs are cleared after reset, one address a cycle
    reg  [4:0]  init_count;
    wire        init_busy = !init_count[4];

    // ------------------------------------------------------------------
    // register window
    // ------------------------------------------------------------------

    wire       slave_cycle = win_req && !win_ack && !init_busy;
    wire       slot_window = (win_addr[11:8] == 4'h1) || (win_addr[11:8] == 4'h2);
    wire [3:0] slave_slot  = {win_addr[9], win_addr[7:5]};
    wire [2:0] slave_reg   = win_addr[4:2];
    wire       slave_slot_free = !enable[slave_slot] && !slot_busy[slave_slot];

    // per-slot memories, one read address shared by the window and the engine
    wire [3:0] ram_slot = slave_cycle ? slave_slot : cur_slot;

    reg  [13:0] mem_queue    [0:15];      // size_log2, queue
    reg  [30:0] mem_avail_lo [0:15];
    reg  [15:0] mem_avail_hi [0:15];
    reg  [29:0] mem_used_lo  [0:15];
    reg  [15:0] mem_used_hi  [0:15];
    reg  [15:0] mem_avail_idx [0:15];
    reg  [15:0] mem_used_idx  [0:15];
    reg  [38:0] mem_work     [0:15];      // rest, batch, done, chunk, step

    wire [13:0] rd_queue    = mem_queue[ram_slot];
    wire [30:0] rd_avail_lo = mem_avail_lo[ram_slot];
    wire [15:0] rd_avail_hi = mem_avail_hi[ram_slot];
    wire [29:0] rd_used_lo  = mem_used_lo[ram_slot];
    wire [15:0] rd_used_hi  = mem_used_hi[ram_slot];
    wire [15:0] rd_avail_idx = mem_avail_idx[ram_slot];
    wire [15:0] rd_used_idx  = mem_used_idx[ram_slot];
    wire [38:0] rd_work     = mem_work[ram_slot];

    wire cfg_write = slave_cycle && win_write && slot_window && slave_slot_free;

    // A slot register write lands in its memory a cycle later, from
    // registers that are zero after reset, so that the clearing sweep needs
    // no data gating.
    reg         cw_valid;
    reg  [3:0]  cw_slot;
    reg  [2:0]  cw_reg;
    reg  [31:0] cw_data;
    wire [3:0]  cw_addr = init_busy ? init_count[3:0] : cw_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cw_valid <= 1'b0;
            cw_slot  <= 4'd0;
            cw_reg   <= 3'd0;
            cw_data  <= 32'd0;
        end else begin
            cw_valid <= cfg_write;
            if (cfg_write) begin
                cw_slot <= slave_slot;
                cw_reg  <= slave_reg;
                cw_data <= win_wdata;
            end
        end
    end

    // Counters live in a LUT RAM. Events gather in small accumulators and
    // one adder folds them in, a counter a cycle, so a read lags its events
    // by at most a few cycles.
    reg  [31:0] mem_count [0:7];
    reg  [2:0]  fold_index;
    wire        count_read  = slave_cycle && !slot_window && win_addr[11:5] == 7'h02;
    wire [2:0]  count_addr  = count_read ? win_addr[4:2] : fold_index;
    wire [31:0] count_value = mem_count[count_addr];

    // read data as an AND-OR of one-hot selected sources
    wire [7:0]  slot_sel   = slot_window ? (8'd1 << slave_reg) : 8'd0;
    wire        global_low = !slot_window && win_addr[11:5] == 7'h00;
    wire [5:0]  global_sel = (global_low && win_addr[4:2] < 3'd6) ? (6'd1 << win_addr[4:2]) : 6'd0;
    wire        count_sel  = !slot_window && win_addr[11:5] == 7'h02;
    wire        read_error = !slot_window && !count_sel && !(global_low && win_addr[4:2] < 3'd6);

    wire [31:0] slot_status = {20'd0, event_ok[slave_slot], waiting[slave_slot] || queued[slave_slot],
                               start[slave_slot], pending[slave_slot], 5'd0,
                               start[slave_slot] ? ST_DOORBELL : rd_work[2:0]};
    wire [31:0] agent_status = {12'd0, err_slot, 5'd0, err_step, 2'd0, err_kind, 2'd0, err_flag, agent_busy};

    wire [31:0] read_value =
        ({32{slot_sel[0]}}   & {12'd0, rd_queue[13:10], 6'd0, rd_queue[9:0]}) |
        ({32{slot_sel[1]}}   & {rd_avail_lo, 1'b0}) |
        ({32{slot_sel[2]}}   & {16'd0, rd_avail_hi}) |
        ({32{slot_sel[3]}}   & {rd_used_lo, 2'b00}) |
        ({32{slot_sel[4]}}   & {16'd0, rd_used_hi}) |
        ({32{slot_sel[5]}}   & {16'd0, rd_avail_idx}) |
        ({32{slot_sel[6]}}   & {16'd0, rd_used_idx}) |
        ({32{slot_sel[7]}}   & slot_status) |
        ({32{global_sel[0]}} & 32'h4147_0110) |
        ({32{global_sel[1]}} & {29'd0, ctrl_poll, ctrl_irq, ctrl_run}) |
        ({32{global_sel[2]}} & {8'd0, poll_period}) |
        ({32{global_sel[3]}} & agent_status) |
        ({32{global_sel[4]}} & {16'd0, enable}) |
        ({32{global_sel[5]}} & {16'd0, slot_busy}) |
        ({32{count_sel}}     & count_value);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_ack   <= 1'b0;
            win_rdata <= 32'd0;
            win_err   <= 1'b0;
        end else begin
            win_ack <= slave_cycle;
            if (slave_cycle) begin
                win_rdata <= (win_write || read_error) ? 32'd0 : read_value;
                win_err   <= read_error;
            end
        end
    end

    // ------------------------------------------------------------------
    // interrupt snoop and poll timer
    // ------------------------------------------------------------------

    // queue numbers also kept in flops for the parallel match
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : queue_number
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    slot_queue[10*slot +: 10] <= 10'd0;
                else if (cw_valid && cw_reg == 3'd0 && cw_slot == slot)
                    slot_queue[10*slot +: 10] <= cw_data[9:0];
            end
        end
    endgenerate

    reg  [15:0] irq_match;
    always @(*) begin
        for (i = 0; i < 16; i = i + 1)
            irq_match[i] = irq_valid && irq_ready && ctrl_irq && running[i] &&
                           (slot_queue[10*i +: 10] == irq_queue);
    end

    reg  [23:0] poll_count;
    wire        poll_fire = ctrl_run && ctrl_poll && (poll_count == poll_period);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            poll_count <= 24'd0;
        else if (!(ctrl_run && ctrl_poll) || poll_fire)
            poll_count <= 24'd0;
        else
            poll_count <= poll_count + 24'd1;
    end

    // ------------------------------------------------------------------
    // chunk store: 8 columns of halfwords, row = {chunk, beat}
    // ------------------------------------------------------------------

    reg  [1:0]  buf_valid;
    reg  [1:0]  buf_reading;
    reg  [7:0]  buf_owner;       // 4 bits a chunk
    reg  [3:0]  buf_first;       // first id's byte offset in its beat, bits 3:2
    reg  [5:0]  buf_h0;          // first avail halfword in the write's first beat
    reg  [11:0] buf_count;       // ids in the chunk

    // response side
    wire [3:0]  rsp_slot  = hrsp_tag[3:0];
    wire        rsp_mine  = hrsp_tag[7:4] == 4'hC;
    wire        rsp_live  = hrsp_valid && rsp_mine && waiting[rsp_slot];

    wire [1:0]  rsp_hit;
    assign rsp_hit[0] = buf_valid[0] && buf_reading[0] && buf_owner[3:0] == rsp_slot;
    assign rsp_hit[1] = buf_valid[1] && buf_reading[1] && buf_owner[7:4] == rsp_slot;
    wire        rsp_chunk = rsp_live && |rsp_hit && !hrsp_err;
    wire        rsp_buf   = rsp_hit[1];

    wire [1:0]  rsp_first = rsp_buf ? buf_first[3:2] : buf_first[1:0];
    wire [2:0]  rsp_h0    = rsp_buf ? buf_h0[5:3] : buf_h0[2:0];
    wire [5:0]  rsp_count = rsp_buf ? buf_count[11:6] : buf_count[5:0];

    reg  [3:0]  rsp_beat;

    // ids sit at byte 0/8 or 4/12 of each beat, the first beat may hold one
    wire [5:0]  hi_index = {1'b0, rsp_beat, 1'b0} + {5'd0, !rsp_first[1]};
    wire [5:0]  lo_index = hi_index - 6'd1;
    wire        lo_ok    = !(rsp_beat == 4'd0 && rsp_first[1]) && (lo_index < rsp_count);
    wire        hi_ok    = hi_index < rsp_count;
    wire [15:0] lo_id    = rsp_first[0] ? hrsp_data[47:32]  : hrsp_data[15:0];
    wire [15:0] hi_id    = rsp_first[0] ? hrsp_data[111:96] : hrsp_data[79:64];
    wire [5:0]  lo_half  = {3'd0, rsp_h0} + lo_index;
    wire [5:0]  hi_half  = lo_half + 6'd1;

    wire [3:0]   chunk_row;
    wire [127:0] chunk_beat;

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : chunk_column
            reg  [15:0] halfword [0:15];
            wire        take_lo = rsp_chunk && lo_ok && lo_half[2:0] == column;
            wire        take_hi = rsp_chunk && hi_ok && hi_half[2:0] == column;

            always @(posedge clk) begin
                if (take_lo)
                    halfword[{rsp_buf, lo_half[5:3]}] <= lo_id;
                else if (take_hi)
                    halfword[{rsp_buf, hi_half[5:3]}] <= hi_id;
            end

            assign chunk_beat[16*column +: 16] = halfword[chunk_row];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rsp_beat <= 4'd0;
        else if (hrsp_valid)
            rsp_beat <= hrsp_last ? 4'd0 : rsp_beat + 4'd1;
    end

    assign hrsp_ready = rst_n;

    // finished responses wait here for the engine
    wire [2:0]  rsp_offset = read_offset[rsp_slot];
    wire [15:0] rsp_value  = hrsp_data[{rsp_offset, 4'b0000} +: 16];
    wire        event_push = rsp_live && hrsp_last;
    wire        event_valid;
    wire [20:0] event_data;
    reg         event_pop;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        event_full;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  pushed;
    wire [4:0]  taken;

    hb_sync_fifo #(.WIDTH(21), .DEPTH_LOG2(4)) u_events (
        .clk(clk), .rst_n(rst_n),
        .wr_valid(event_push), .wr_data({rsp_slot, hrsp_err, rsp_value}), .full(event_full),
        .rd_valid(event_valid), .rd_ready(event_pop), .rd_data(event_data),
        .wr_ptr(pushed), .rd_ptr(taken)
    );

    // ------------------------------------------------------------------
    // engine
    // ------------------------------------------------------------------

    reg         cur_event;
    reg         cur_error;
    reg  [15:0] cur_value;

    // slot state as loaded
    reg  [3:0]  ld_size;
    reg  [9:0]  ld_queue;
    reg  [47:1] ld_avail;
    reg  [47:2] ld_used;
    reg  [15:0] ld_a;
    reg  [15:0] ld_u;
    reg  [15:0] ld_rest;
    reg  [6:0]  ld_batch;
    reg  [6:0]  ld_done;
    reg  [5:0]  ld_chunk;
    reg  [2:0]  ld_step;

    wire [16:0] size_full = 17'd1 << ld_size;
    wire [15:0] size_mask = size_full[15:0] - 16'd1;

    // slots with work and no response to wait for
    wire        free_chunk = !(&buf_valid);
    wire [15:0] stop_now   = stop_seen | ~running;
    wire [15:0] go = ~waiting & ~queued &
                     ((stop_now & active) |
                      (running & start) |
                      (running & ~active & pending) |
                      (running & active & buf_wait & {16{free_chunk}}));

    // Doorbells must be handed over in decision order, and a start decides
    // its doorbell when the slot starts. Each start therefore notes how
    // many responses had been queued by then (the event FIFO's write
    // pointer), and once the engine has taken that many it goes ahead of
    // every later response.
    reg  [79:0] start_mark;       // 5 bits a slot
    reg  [15:0] ahead_clear;
    wire [15:0] start_due   = running & start & ~waiting & ~queued & ahead_clear;
    wire        start_first = |start_due;

    // Slots that start together ring in any order, so a fixed priority
    // will do here and keeps the round robin below off this path.
    reg  [3:0]  start_pick;
    always @(*) begin : pick_start
        integer k;
        start_pick = 4'd0;
        for (k = 15; k >= 0; k = k - 1)
            if (start_due[k])
                start_pick = k[3:0];
    end

    // Round robin from rr_next. The flags are rotated down by rr_next, the
    // lowest set bit is found, and rr_next is added back.
    reg  [3:0]  rr_next;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] go_twice   = {go, go} >> rr_next;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] go_rotated = go_twice[15:0];
    wire        go_found   = |go;
    reg  [3:0]  go_offset;
    always @(*) begin : pick_slot
        integer k;
        go_offset = 4'd0;
        for (k = 15; k >= 0; k = k - 1)
            if (go_rotated[k])
                go_offset = k[3:0];
    end
    wire [3:0]  go_pick = rr_next + go_offset;

    // decision for the loaded slot
    wire        s_stop     = stop_now[cur_slot];
    wire        s_running  = running[cur_slot];
    wire        s_start    = start[cur_slot];
    wire        s_active   = active[cur_slot];
    wire        s_pending  = pending[cur_slot];
    wire        s_bufwait  = buf_wait[cur_slot];
    wire        s_event_ok = event_ok[cur_slot];
    wire        s_owns0    = buf_valid[0] && buf_owner[3:0] == cur_slot;
    wire        s_owns1    = buf_valid[1] && buf_owner[7:4] == cur_slot;

    wire [15:0] new_count  = cur_value - ld_u;
    wire [15:0] rest_in    = (ld_step == ST_USED_IDX) ? new_count : ld_rest;
    wire [6:0]  batch_new  = (rest_in > 16'd64) ? 7'd64 : rest_in[6:0];
    wire [6:0]  done_next  = ld_done + {1'b0, ld_chunk};
    wire [15:0] ring_gap   = ld_a - cur_value - 16'd1;
    wire [15:0] a_plus_batch = ld_a + {9'd0, ld_batch};
    wire [15:0] u_plus_batch = ld_u + {9'd0, ld_batch};
    wire        ring       = ring_gap < {9'd0, ld_batch};

    reg  [2:0]  nx_step;
    reg  [15:0] nx_a;
    reg  [15:0] nx_u;
    reg  [15:0] nx_rest;
    reg  [6:0]  nx_batch;
    reg  [6:0]  nx_done;
    reg         nx_issue;       // issue the request of nx_step
    reg         nx_idle;        // the slot leaves its pass
    reg         nx_publish;
    reg         nx_start;       // start of a pass: active, start and stop flags
    reg         nx_event_ok;
    reg         nx_forget;
    reg         nx_doorbell;
    reg         nx_skipped;
    reg         nx_error;
    reg  [1:0]  nx_err_kind;
    reg  [2:0]  nx_err_step;

    always @(*) begin
        nx_step     = ld_step;
        nx_a        = ld_a;
        nx_u        = ld_u;
        nx_rest     = ld_rest;
        nx_batch    = ld_batch;
        nx_done     = ld_done;
        nx_issue    = 1'b0;
        nx_idle     = 1'b0;
        nx_publish  = 1'b0;
        nx_start    = 1'b0;
        nx_event_ok = 1'b0;
        nx_forget   = 1'b0;
        nx_doorbell = 1'b0;
        nx_skipped  = 1'b0;
        nx_error    = 1'b0;
        nx_err_kind = 2'd0;
        nx_err_step = ld_step;

        if (cur_event) begin
            if (s_stop) begin
                // an avail idx write that made it to memory still publishes
                nx_idle = 1'b1;
                if (ld_step == ST_AVAIL_IDX && !cur_error) begin
                    nx_a       = a_plus_batch;
                    nx_u       = u_plus_batch;
                    nx_publish = 1'b1;
                    nx_forget  = 1'b1;
                end
            end else if (cur_error) begin
                nx_error    = 1'b1;
                nx_err_kind = 2'd1;
                nx_idle     = 1'b1;
            end else begin
                case (ld_step)
                    ST_USED_IDX: begin
                        if ({1'b0, new_count} > size_full) begin
                            nx_error    = 1'b1;
                            nx_err_kind = 2'd2;
                            nx_idle     = 1'b1;
                        end else if (new_count == 16'd0) begin
                            if (s_event_ok)
                                nx_idle = 1'b1;
                            else begin
                                nx_step  = ST_USED_EVENT;
                                nx_issue = 1'b1;
                            end
                        end else begin
                            nx_batch = batch_new;
                            nx_rest  = rest_in - {9'd0, batch_new};
                            nx_done  = 7'd0;
                            nx_step  = ST_ENTRIES_RD;
                            nx_issue = 1'b1;
                        end
                    end
                    ST_ENTRIES_RD: begin
                        nx_step  = ST_ENTRIES_WR;
                        nx_issue = 1'b1;
                    end
                    ST_ENTRIES_WR: begin
                        nx_done  = done_next;
                        nx_step  = (done_next == ld_batch) ? ST_AVAIL_IDX : ST_ENTRIES_RD;
                        nx_issue = 1'b1;
                    end
                    ST_AVAIL_IDX: begin
                        nx_a       = a_plus_batch;
                        nx_u       = u_plus_batch;
                        nx_publish = 1'b1;
                        nx_forget  = 1'b1;
                        nx_step    = ST_AVAIL_EVENT;
                        nx_issue   = 1'b1;
                    end
                    ST_AVAIL_EVENT: begin
                        nx_doorbell = ring;
                        nx_skipped  = !ring;
                        nx_issue    = 1'b1;
                        if (ld_rest != 16'd0) begin
                            nx_batch = batch_new;
                            nx_rest  = rest_in - {9'd0, batch_new};
                            nx_done  = 7'd0;
                            nx_step  = ST_ENTRIES_RD;
                        end else
                            nx_step  = ST_USED_EVENT;
                    end
                    ST_USED_EVENT: begin
                        nx_event_ok = 1'b1;
                        nx_step     = ST_USED_IDX;
                        nx_issue    = 1'b1;
                    end
                    default: nx_idle = 1'b1;
                endcase
            end
        end else begin
            if (s_stop && s_active) begin
                nx_idle = 1'b1;
            end else if (!s_running) begin
                nx_idle = 1'b0;
            end else if (s_start) begin
                nx_start    = 1'b1;
                nx_forget   = 1'b1;
                nx_doorbell = 1'b1;
                nx_step     = ST_USED_IDX;
                nx_issue    = 1'b1;
            end else if (!s_active && s_pending) begin
                nx_start = 1'b1;
                nx_step  = ST_USED_IDX;
                nx_issue = 1'b1;
            end else if (s_active && s_bufwait) begin
                nx_step  = ST_ENTRIES_RD;
                nx_issue = 1'b1;
            end
        end

        if (nx_idle)
            nx_step = ST_IDLE;
    end

    wire eval_go   = !(nx_doorbell && db_busy);
    wire need_buf  = nx_issue && nx_step == ST_ENTRIES_RD;
    wire park      = need_buf && !free_chunk;
    wire take_buf  = need_buf && free_chunk;
    wire new_buf   = buf_valid[0];          // first free chunk

    // working values after the decision
    reg  [2:0]  w_step;
    reg  [15:0] w_a;
    reg  [15:0] w_u;
    reg  [15:0] w_rest;
    reg  [6:0]  w_batch;
    reg  [6:0]  w_done;
    reg         w_issue;
    reg         w_publish;
    reg         w_buf;

    // request preparation
    reg  [15:0] p_used_pos;
    reg  [15:0] p_avail_pos;
    reg  [15:0] p_used_end;
    reg  [15:0] p_avail_end;
    reg  [4:0]  p_used_slot;     // 8-byte slot of the first used entry in its block
    reg  [6:0]  p_avail_half;    // halfword of the first avail entry in its block
    reg  [6:0]  p_left;
    reg  [18:0] p_offset;
    reg         p_on_used;
    reg  [5:0]  p_chunk;
    reg  [47:0] p_addr;

    wire [6:0]  used_end_7  = (p_used_end  > 16'd64) ? 7'd64 : p_used_end[6:0];
    wire [6:0]  avail_end_7 = (p_avail_end > 16'd64) ? 7'd64 : p_avail_end[6:0];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  used_block_off  = {ld_used[7:2], 2'b00} + 8'd4 + {p_used_pos[4:0], 3'b000};
    wire [7:0]  avail_block_off = {ld_avail[7:1], 1'b0} + 8'd4 + {p_avail_pos[6:0], 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]  used_fit    = 7'd32 - {2'd0, p_used_slot};
    wire [7:0]  avail_fit_8 = 8'd128 - {1'b0, p_avail_half};
    wire [6:0]  avail_fit   = (avail_fit_8 > 8'd64) ? 7'd64 : avail_fit_8[6:0];

    reg  [6:0]  chunk_min;
    always @(*) begin
        chunk_min = 7'd32;
        if (p_left < chunk_min)      chunk_min = p_left;
        if (used_end_7 < chunk_min)  chunk_min = used_end_7;
        if (avail_end_7 < chunk_min) chunk_min = avail_end_7;
        if (used_fit < chunk_min)    chunk_min = used_fit;
        if (avail_fit < chunk_min)   chunk_min = avail_fit;
    end

    // request being issued
    reg  [3:0]  issue_beat;
    reg  [3:0]  issue_last;
    reg  [2:0]  issue_step;
    reg         issue_buf;

    wire [5:0]  step_chunk = (w_step == ST_ENTRIES_WR) ? ld_chunk : p_chunk;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  write_end  = {3'd0, p_avail_half[2:0]} + step_chunk - 6'd1;   // last halfword
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [15:0] p_value;
    reg         p_two_byte;
    wire [127:0] issue_data = p_two_byte ? {8{p_value}} : chunk_beat;

    wire        chunk_owner_buf = s_owns1;
    assign chunk_row = {issue_buf, (state == E_ISSUE) ? issue_beat[2:0] + 3'd1 : 3'd0};

    wire issue_fire = hreq_valid && hreq_ready;
    wire issue_done = issue_fire && hreq_last;

    assign hreq_valid = (state == E_ISSUE);
    assign hreq_tag   = {4'hC, cur_slot};
    assign hreq_last  = (issue_beat == issue_last);

    // doorbell master
    reg  [9:0]  db_queue;
    reg  [3:0]  db_slot;

    assign rb_req   = db_busy;
    assign rb_write = 1'b1;
    assign rb_addr  = 16'h0080;
    assign rb_wdata = {22'd0, db_queue};

    wire eval_step = (state == E_EVAL) && eval_go;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= E_IDLE;
            cur_slot    <= 4'd0;
            cur_event   <= 1'b0;
            cur_error   <= 1'b0;
            cur_value   <= 16'd0;
            rr_next     <= 4'd0;
            ld_size     <= 4'd0;
            ld_queue    <= 10'd0;
            ld_avail    <= 47'd0;
            ld_used     <= 46'd0;
            ld_a        <= 16'd0;
            ld_u        <= 16'd0;
            ld_rest     <= 16'd0;
            ld_batch    <= 7'd0;
            ld_done     <= 7'd0;
            ld_chunk    <= 6'd0;
            ld_step     <= 3'd0;
            w_step      <= 3'd0;
            w_a         <= 16'd0;
            w_u         <= 16'd0;
            w_rest      <= 16'd0;
            w_batch     <= 7'd0;
            w_done      <= 7'd0;
            w_issue     <= 1'b0;
            w_publish   <= 1'b0;
            w_buf       <= 1'b0;
            p_used_pos  <= 16'd0;
            p_avail_pos <= 16'd0;
            p_used_end  <= 16'd0;
            p_avail_end <= 16'd0;
            p_used_slot  <= 5'd0;
            p_avail_half <= 7'd0;
            p_left      <= 7'd0;
            p_offset    <= 19'd0;
            p_on_used   <= 1'b0;
            p_chunk     <= 6'd0;
            p_addr      <= 48'd0;
            p_value     <= 16'd0;
            p_two_byte  <= 1'b0;
            issue_beat  <= 4'd0;
            issue_last  <= 4'd0;
            issue_step  <= 3'd0;
            hreq_write  <= 1'b0;
            hreq_addr   <= 64'd0;
            hreq_len    <= 9'd0;
            event_pop   <= 1'b0;
        end else begin
            event_pop <= 1'b0;

            case (state)
                E_IDLE: begin
                    if (!init_busy && start_first) begin
                        cur_slot  <= start_pick;
                        cur_event <= 1'b0;
                        cur_error <= 1'b0;
                        state     <= E_LOAD;
                    end else if (!init_busy && event_valid && !event_pop) begin
                        cur_slot  <= event_data[20:17];
                        cur_event <= 1'b1;
                        cur_error <= event_data[16];
                        cur_value <= event_data[15:0];
                        event_pop <= 1'b1;
                        state     <= E_LOAD;
                    end else if (!init_busy && go_found && !event_valid) begin
                        cur_slot  <= go_pick;
                        cur_event <= 1'b0;
                        cur_error <= 1'b0;
                        rr_next   <= go_pick + 4'd1;
                        state     <= E_LOAD;
                    end
                end

                E_LOAD: begin
                    if (!slave_cycle) begin
                        ld_size  <= rd_queue[13:10];
                        ld_queue <= rd_queue[9:0];
                        ld_avail <= {rd_avail_hi, rd_avail_lo};
                        ld_used  <= {rd_used_hi, rd_used_lo};
                        ld_a     <= rd_avail_idx;
                        ld_u     <= rd_used_idx;
                        ld_rest  <= rd_work[38:23];
                        ld_batch <= rd_work[22:16];
                        ld_done  <= rd_work[15:9];
                        ld_chunk <= rd_work[8:3];
                        ld_step  <= rd_work[2:0];
                        state    <= E_EVAL;
                    end
                end

                E_EVAL: begin
                    if (eval_go) begin
                        w_step    <= nx_step;
                        w_a       <= nx_a;
                        w_u       <= nx_u;
                        w_rest    <= nx_rest;
                        w_batch   <= nx_batch;
                        w_done    <= nx_done;
                        w_issue   <= nx_issue && !park;
                        w_publish <= nx_publish;
                        w_buf     <= take_buf ? new_buf : chunk_owner_buf;
                        state     <= (nx_issue && !park) ? E_P1 : E_WB;
                    end
                end

                E_P1: begin
                    p_used_pos  <= (w_u + {9'd0, w_done}) & size_mask;
                    p_avail_pos <= (w_a + {9'd0, w_done}) & size_mask;
                    state       <= E_P2;
                end

                E_P2: begin
                    p_used_end  <= size_full[15:0] - p_used_pos;
                    p_avail_end <= size_full[15:0] - p_avail_pos;
                    p_used_slot  <= used_block_off[7:3];
                    p_avail_half <= avail_block_off[7:1];
                    p_left      <= w_batch - w_done;
                    case (w_step)
                        ST_USED_IDX:    begin p_on_used <= 1'b1; p_offset <= 19'd2; end
                        ST_ENTRIES_RD:  begin p_on_used <= 1'b1;
                                              p_offset <= {p_used_pos, 3'b000} + 19'd4; end
                        ST_ENTRIES_WR:  begin p_on_used <= 1'b0;
                                              p_offset <= {2'd0, p_avail_pos, 1'b0} + 19'd4; end
                        ST_AVAIL_IDX:   begin p_on_used <= 1'b0; p_offset <= 19'd2; end
                        ST_AVAIL_EVENT: begin p_on_used <= 1'b1;
                                              p_offset <= {size_full[15:0], 3'b000} + 19'd4; end
                        default:        begin p_on_used <= 1'b0;
                                              p_offset <= {2'd0, size_full[15:0], 1'b0} + 19'd4; end
                    endcase
                    state <= E_P3;
                end

                E_P3: begin
                    p_chunk    <= chunk_min[5:0];
                    p_value    <= (w_step == ST_AVAIL_IDX) ? a_plus_batch : w_u;
                    p_two_byte <= (w_step != ST_ENTRIES_WR);
                    p_addr  <= (p_on_used ? {ld_used, 2'b00} : {ld_avail, 1'b0}) + {29'd0, p_offset};
                    state   <= E_WB;
                end

                E_WB: begin
                    if (!slave_cycle && !cw_valid) begin
                        if (w_issue) begin
                            hreq_write <= (w_step == ST_ENTRIES_WR) || (w_step == ST_AVAIL_IDX) ||
                                          (w_step == ST_USED_EVENT);
                            hreq_addr  <= {16'd0, p_addr};
                            case (w_step)
                                ST_ENTRIES_RD: hreq_len <= {p_chunk, 3'b000} - 9'd4;
                                ST_ENTRIES_WR: hreq_len <= {2'd0, ld_chunk, 1'b0};
                                default:       hreq_len <= 9'd2;
                            endcase
                            issue_beat <= 4'd0;
                            issue_last <= (w_step == ST_ENTRIES_WR) ? {1'b0, write_end[5:3]} : 4'd0;
                            issue_step <= w_step;
                            state      <= E_ISSUE;
                        end else
                            state      <= E_IDLE;
                    end
                end

                default: begin
                    if (issue_fire) begin
                        issue_beat <= issue_beat + 4'd1;
                        if (hreq_last)
                            state <= E_IDLE;
                    end
                end
            endcase
        end
    end

    wire        engine_write = (state == E_WB) && !slave_cycle && !cw_valid;

    // request data, loaded for the first beat and after each accepted beat
    wire load_data = (engine_write && w_issue) || (state == E_ISSUE && issue_fire);

    always @(posedge clk)
        if (load_data)
            hreq_data <= issue_data;

    // read side of the chunk store follows the issue buffer from E_WB on
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            issue_buf <= 1'b0;
        else if (state == E_P3)
            issue_buf <= w_buf;
    end

    // ------------------------------------------------------------------
    // memory writes: clearing sweep, window and engine
    // ------------------------------------------------------------------

    wire [5:0]  work_chunk   = (w_step == ST_ENTRIES_RD) ? p_chunk : ld_chunk;

    wire cw_here = init_busy || cw_valid;

    always @(posedge clk) begin
        if (cw_here && (init_busy || cw_reg == 3'd0)) mem_queue[cw_addr]    <= {cw_data[19:16], cw_data[9:0]};
        if (cw_here && (init_busy || cw_reg == 3'd1)) mem_avail_lo[cw_addr] <= cw_data[31:1];
        if (cw_here && (init_busy || cw_reg == 3'd2)) mem_avail_hi[cw_addr] <= cw_data[15:0];
        if (cw_here && (init_busy || cw_reg == 3'd3)) mem_used_lo[cw_addr]  <= cw_data[31:2];
        if (cw_here && (init_busy || cw_reg == 3'd4)) mem_used_hi[cw_addr]  <= cw_data[15:0];
    end

    // the engine writes only when the window is not writing
    wire       idx_engine = engine_write && w_publish;
    wire [3:0] idx_addr   = idx_engine ? cur_slot : cw_addr;

    always @(posedge clk) begin
        if (idx_engine || (cw_here && (init_busy || cw_reg == 3'd5)))
            mem_avail_idx[idx_addr] <= idx_engine ? w_a : cw_data[15:0];
        if (idx_engine || (cw_here && (init_busy || cw_reg == 3'd6)))
            mem_used_idx[idx_addr] <= idx_engine ? w_u : cw_data[15:0];
    end

    // the working values are still zero while the sweep runs
    always @(posedge clk)
        if (init_busy || engine_write)
            mem_work[init_busy ? init_count[3:0] : cur_slot] <= {w_rest, w_batch, w_done, work_chunk, w_step};

    // ------------------------------------------------------------------
    // flags, chunks, doorbell, errors and control
    // ------------------------------------------------------------------

    wire [15:0] cur_bit     = 16'd1 << cur_slot;
    wire        issue_first = issue_fire && issue_beat == 4'd0;

    always @(posedge clk)
        if (issue_first)
            read_offset[cur_slot] <= hreq_addr[3:1];
    wire [15:0] issued_used = (issue_first && issue_step == ST_USED_IDX) ? cur_bit : 16'd0;
    wire [15:0] clear_stop  = (eval_step && (nx_idle || nx_start)) ? cur_bit : 16'd0;

    // responses queued and taken, and where each start stands among them
    wire [15:0] start_new = running & ~running_d;

    always @(posedge clk or negedge rst_n) begin : start_order
        integer k;
        if (!rst_n) begin
            start_mark  <= 80'd0;
            ahead_clear <= 16'd0;
        end else begin
            for (k = 0; k < 16; k = k + 1) begin
                if (start_new[k])
                    start_mark[5*k +: 5] <= pushed;
                ahead_clear[k] <= !start_new[k] && (ahead_clear[k] || taken == start_mark[5*k +: 5]);
            end
        end
    end

    wire        engine_error = eval_step && nx_error && !err_flag;
    wire        db_error     = db_busy && rb_ack && rb_err && !err_flag && !engine_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_count  <= 5'd0;
            ctrl_run    <= 1'b0;
            ctrl_irq    <= 1'b0;
            ctrl_poll   <= 1'b0;
            poll_period <= 24'h000FFF;
            enable      <= 16'd0;
            err_flag    <= 1'b0;
            err_kind    <= 2'd0;
            err_step    <= 3'd0;
            err_slot    <= 4'd0;
            pending     <= 16'd0;
            start       <= 16'd0;
            stop_seen   <= 16'hFFFF;
            active      <= 16'd0;
            waiting     <= 16'd0;
            queued      <= 16'd0;
            buf_wait    <= 16'd0;
            event_ok    <= 16'd0;
            running_d   <= 16'd0;
            buf_valid   <= 2'b00;
            buf_reading <= 2'b00;
            buf_owner   <= 8'd0;
            buf_first   <= 4'd0;
            buf_h0      <= 6'd0;
            buf_count   <= 12'd0;
            db_busy     <= 1'b0;
            db_queue    <= 10'd0;
            db_slot     <= 4'd0;
        end else begin
            if (init_busy)
                init_count <= init_count + 5'd1;

            // window writes
            if (slave_cycle && win_write && !slot_window) begin
                case (win_addr)
                    12'h004: begin
                        ctrl_run  <= win_wdata[0];
                        ctrl_irq  <= win_wdata[1];
                        ctrl_poll <= win_wdata[2];
                    end
                    12'h008: poll_period <= win_wdata[23:0];
                    12'h010: enable <= win_wdata[15:0];
                    default: ;
                endcase
            end

            // running edges
            running_d <= running;
            start     <= running & (start | (running & ~running_d)) &
                         ~((eval_step && nx_start) ? cur_bit : 16'd0);
            stop_seen <= ~running | (stop_seen & ~clear_stop);

            // reap requests
            pending <= running & ((pending & ~issued_used) | irq_match | {16{poll_fire}});

            // requests and responses
            if (issue_first)
                waiting <= waiting | cur_bit;
            if (event_push)
                waiting[rsp_slot] <= 1'b0;
            queued <= (queued | (event_push ? (16'd1 << rsp_slot) : 16'd0)) &
                      ~((event_pop) ? (16'd1 << event_data[20:17]) : 16'd0);

            // engine decisions
            if (eval_step) begin
                if (nx_idle)
                    active[cur_slot] <= 1'b0;
                if (nx_start)
                    active[cur_slot] <= 1'b1;
                buf_wait[cur_slot] <= park;
                // used_event holds U until U moves or the slot starts again
                if (nx_forget)
                    event_ok[cur_slot] <= 1'b0;
                if (nx_event_ok)
                    event_ok[cur_slot] <= 1'b1;
                if (nx_idle && s_owns0)
                    buf_valid[0] <= 1'b0;
                if (nx_idle && s_owns1)
                    buf_valid[1] <= 1'b0;
                if (take_buf) begin
                    buf_valid[new_buf] <= 1'b1;
                    if (new_buf)
                        buf_owner[7:4] <= cur_slot;
                    else
                        buf_owner[3:0] <= cur_slot;
                end
                if (nx_doorbell) begin
                    db_busy  <= 1'b1;
                    db_queue <= ld_queue;
                    db_slot  <= cur_slot;
                end
            end

            // chunk read details, known once the request is prepared
            if (engine_write && w_issue && w_step == ST_ENTRIES_RD) begin
                if (w_buf) begin
                    buf_first[3:2]  <= p_addr[3:2];
                    buf_h0[5:3]     <= p_avail_half[2:0];
                    buf_count[11:6] <= p_chunk;
                end else begin
                    buf_first[1:0]  <= p_addr[3:2];
                    buf_h0[2:0]     <= p_avail_half[2:0];
                    buf_count[5:0]  <= p_chunk;
                end
            end

            if (issue_first && issue_step == ST_ENTRIES_RD)
                buf_reading[issue_buf] <= 1'b1;
            if (event_push && rsp_hit[0])
                buf_reading[0] <= 1'b0;
            if (event_push && rsp_hit[1])
                buf_reading[1] <= 1'b0;
            if (issue_done && issue_step == ST_ENTRIES_WR)
                buf_valid[issue_buf] <= 1'b0;

            // doorbell write
            if (db_busy && rb_ack)
                db_busy <= 1'b0;

            // errors, the first one is kept
            if (engine_error) begin
                err_flag <= 1'b1;
                err_kind <= nx_err_kind;
                err_step <= nx_err_step;
                err_slot <= cur_slot;
            end else if (db_error) begin
                err_flag <= 1'b1;
                err_kind <= 2'd3;
                err_step <= ST_DOORBELL;
                err_slot <= db_slot;
            end else if (slave_cycle && win_write && win_addr == 12'h00C && win_wdata[1] && !agent_busy)
                err_flag <= 1'b0;

        end
    end

    // ------------------------------------------------------------------
    // counters
    // ------------------------------------------------------------------

    wire [6:0]  count_event;
    assign count_event[0] = issue_first && !hreq_write;
    assign count_event[1] = issue_first && hreq_write;
    assign count_event[2] = db_busy && rb_ack && !rb_err;
    assign count_event[3] = eval_step && nx_skipped;
    assign count_event[4] = |irq_match;
    assign count_event[5] = poll_fire;
    assign count_event[6] = hrsp_valid && hrsp_last && !rsp_live;

    wire [6:0]  repost_event = (eval_step && nx_publish) ? ld_batch : 7'd0;

    reg  [9:0]  gather_reposts;
    reg  [34:0] gather_events;       // 5 bits a counter, REPOSTS excluded
    wire        fold = !init_busy && !count_read;
    wire [2:0]  fold_other = fold_index - 3'd1;
    reg  [4:0]  fold_events;
    always @(*) begin : pick_gather
        integer k;
        fold_events = 5'd0;
        for (k = 0; k < 7; k = k + 1)
            if (fold_other == k[2:0])
                fold_events = gather_events[5*k +: 5];
    end
    wire [31:0] fold_amount = (fold_index == 3'd0) ? {22'd0, gather_reposts} : {27'd0, fold_events};

    always @(posedge clk) begin
        if (init_busy)
            mem_count[init_count[2:0]] <= 32'd0;
        else if (fold)
            mem_count[fold_index] <= count_value + fold_amount;
    end

    always @(posedge clk or negedge rst_n) begin : gather
        integer k;
        if (!rst_n) begin
            fold_index     <= 3'd0;
            gather_reposts <= 10'd0;
            gather_events  <= 35'd0;
        end else begin
            if (fold)
                fold_index <= fold_index + 3'd1;
            gather_reposts <= ((fold && fold_index == 3'd0) ? 10'd0 : gather_reposts) +
                              {3'd0, repost_event};
            for (k = 0; k < 7; k = k + 1)
                gather_events[5*k +: 5] <= ((fold && fold_index != 3'd0 && fold_other == k[2:0]) ? 5'd0 : gather_events[5*k +: 5]) +
                                           {4'd0, count_event[k]};
        end
    end

endmodule
