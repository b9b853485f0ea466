// SDR SDRAM controller of one emulator channel, open page over four banks.
// Reads wait in one queue per bank and writes in one queue in issue order,
// which is drained in runs. Accesses move through three registers (sel, nxt,
// cur): cur issues its bursts of four words while the bank of nxt is
// precharged and activated in the command slots between bursts.

module hme_sdc #(
    parameter INIT_WAIT     = 13334,
    parameter INIT_REFRESH  = 8,
    parameter T_RCD         = 3,
    parameter T_RP          = 3,
    parameter T_RAS         = 6,
    parameter T_RC          = 9,
    parameter T_WR          = 2,
    parameter T_RFC         = 9,
    parameter T_RRD         = 2,
    parameter T_MRD         = 2,
    parameter T_REFI        = 2000,
    parameter CAS_LATENCY   = 3,
    parameter RD_LAT        = 5,
    parameter WR_RUN        = 4,
    parameter WR_RUN_MAX    = 4,
    parameter WR_AGE        = 48
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         queue_rst_n,
    input  wire         core_alive,
    output reg  [1:0]   epoch,
    output reg          init_done,
    output reg          core_ok,

    // requests {epoch, id, addr, len}
    input  wire         rq_valid,
    output wire         rq_ready,
    input  wire [42:0]  rq_data,
    // completions {epoch, id}
    output wire         cq_valid,
    output wire [7:0]   cq_data,

    output wire         wm_en,
    output wire [8:0]   wm_addr,
    input  wire [127:0] wm_data,
    output wire         rm_en,
    output wire [8:0]   rm_addr,
    output wire [127:0] rm_data,

    input  wire         clear_counters,
    output wire [127:0] counters_gray,

    // pad side, registered in the I/O cells by the caller
    output wire         pad_cke,
    output wire [3:0]   pad_cmd,
    output wire [1:0]   pad_ba,
    output wire [11:0]  pad_a,
    output wire [3:0]   pad_dqm,
    output wire [31:0]  pad_dq_o,
    output wire         pad_dq_oe,
    input  wire [31:0]  pad_dq_i
);

    localparam [3:0] CMD_INHIBIT = 4'b1111;
    localparam [3:0] CMD_NOP     = 4'b0111;
    localparam [3:0] CMD_ACT     = 4'b0011;
    localparam [3:0] CMD_READ    = 4'b0101;
    localparam [3:0] CMD_WRITE   = 4'b0100;
    localparam [3:0] CMD_PRE     = 4'b0010;
    localparam [3:0] CMD_REF     = 4'b0001;
    localparam [3:0] CMD_MRS     = 4'b0000;

    // burst length 4, sequential, CAS latency, burst writes
    localparam [11:0] MODE_WORD = {5'd0, CAS_LATENCY[2:0], 4'b0010};
    localparam RD_TO_WR = CAS_LATENCY + 4 + 1;

    // access record: write, epoch, bank, row, column beat, beats-1, first byte, last byte
    localparam AW = 1 + 2 + 2 + 12 + 7 + 4 + 4 + 4 + 6;

    // initialisation
    localparam [2:0] S_WAIT = 3'd0, S_PRE = 3'd1, S_REF = 3'd2, S_MRS = 3'd3, S_MRD = 3'd4, S_RUN = 3'd5;
    reg [2:0]  init_state;
    reg [15:0] init_count;
    reg [3:0]  init_refs;
    wire run = (init_state == S_RUN);

    // request intake
    wire [1:0]  in_epoch = rq_data[42:41];
    wire        in_urgent = rq_data[40];
    wire [5:0]  in_id    = rq_data[39:34];
    wire [24:0] in_addr  = rq_data[33:9];
    wire [8:0]  in_len   = rq_data[8:0];
    wire [8:0]  in_last  = {5'd0, in_addr[3:0]} + in_len - 9'd1;
    wire [AW-1:0] in_record = {in_id[5], in_epoch, in_addr[9:8], in_addr[24:13],
                               in_addr[12:10], in_addr[7:4], in_last[7:4], in_addr[3:0],
                               in_last[3:0], in_id};

    reg  [AW-1:0] table_mem [0:63];
    wire [3:0] rq_full;
    /* verilator lint_off UNUSEDSIGNAL */
    // read queue fill levels, kept for debug visibility only
    wire [23:0] rq_count;
    wire [5:0]  uq_count;
    // a request never crosses a 256-byte block, so bit 8 of the last byte is zero
    wire unused_last = in_last[8];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0] rq_empty;
    wire [4:0] rq_head [0:3];
    wire       wq_full;
    wire       uq_full;
    wire       uq_empty;
    wire [4:0] uq_head;
    wire       wq_empty;
    wire [4:0] wq_head;
    wire [5:0] wq_count;

    wire in_write = in_id[5];
    wire [1:0] in_bank = in_addr[9:8];
    wire in_room = in_write ? ~wq_full : in_urgent ? ~uq_full : ~rq_full[in_bank];
    assign rq_ready = run & in_room;
    wire in_take = rq_valid & rq_ready & (in_epoch == epoch);

    always @(posedge clk) begin
        if (in_take)
            table_mem[in_id] <= in_record;
    end

    // selection
    reg  wr_mode;
    reg  [3:0] wr_run;
    reg  [7:0] wr_age;
    reg  [1:0] last_bank;
    reg  sel_valid;
    reg  [AW-1:0] sel;
    reg  nxt_valid;
    reg  [AW-1:0] nxt;
    reg  cur_valid;
    reg  [AW-1:0] cur;
    reg  [3:0] cur_beat;

    wire reads_pending = ~&rq_empty;
    wire [1:0] rr0 = last_bank + 2'd1;
    wire [1:0] rr1 = last_bank + 2'd2;
    wire [1:0] rr2 = last_bank + 2'd3;
    wire [1:0] rr3 = last_bank;
    wire [1:0] pick_bank = ~rq_empty[rr0] ? rr0 : ~rq_empty[rr1] ? rr1 : ~rq_empty[rr2] ? rr2 : rr3;
    wire pick_urgent = ~uq_empty;
    wire [5:0] pick_id = pick_urgent ? {1'b0, uq_head} : wr_mode ? {1'b1, wq_head} : {1'b0, rq_head[pick_bank]};
    wire pick_any = pick_urgent | (wr_mode ? ~wq_empty : reads_pending);
    wire [AW-1:0] pick_record = table_mem[pick_id];
    wire pick_stale = (pick_record[AW-2:AW-3] != epoch);

    wire promote;
    wire sel_move = sel_valid & (~nxt_valid | promote);
    wire sel_open = ~sel_valid | sel_move;
    wire pick = run & sel_open & pick_any;
    wire [3:0] rq_pop = (pick & ~pick_urgent & ~wr_mode) ? (4'b0001 << pick_bank) : 4'b0000;
    wire wq_pop = pick & ~pick_urgent & wr_mode;
    wire uq_pop = pick & pick_urgent;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_readq
            hme_fifo #(.WIDTH(5), .DEPTH_LOG2(5)) u_q (
                .clk(clk), .rst_n(queue_rst_n),
                .push(in_take & ~in_write & ~in_urgent & (in_bank == b)), .push_data(in_id[4:0]),
                .pop(rq_pop[b]), .head(rq_head[b]),
                .empty(rq_empty[b]), .full(rq_full[b]), .count(rq_count[b*6 +: 6])
            );
        end
    endgenerate

    hme_fifo #(.WIDTH(5), .DEPTH_LOG2(5)) u_urgentq (
        .clk(clk), .rst_n(queue_rst_n),
        .push(in_take & ~in_write & in_urgent), .push_data(in_id[4:0]),
        .pop(uq_pop), .head(uq_head),
        .empty(uq_empty), .full(uq_full), .count(uq_count)
    );

    hme_fifo #(.WIDTH(5), .DEPTH_LOG2(5)) u_writeq (
        .clk(clk), .rst_n(queue_rst_n),
        .push(in_take & in_write), .push_data(in_id[4:0]),
        .pop(wq_pop), .head(wq_head),
        .empty(wq_empty), .full(wq_full), .count(wq_count)
    );

    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            wr_mode   <= 1'b0;
            wr_run    <= 4'd0;
            wr_age    <= 8'd0;
            last_bank <= 2'd0;
        end else begin
            if (wr_mode || wq_empty)
                wr_age <= 8'd0;
            else if (wr_age != 8'hFF)
                wr_age <= wr_age + 1'b1;

            if (!wr_mode) begin
                if (!wq_empty && (wq_count >= WR_RUN || !reads_pending || wr_age >= WR_AGE)) begin
                    wr_mode <= 1'b1;
                    wr_run  <= 4'd0;
                end
            end else if (wq_empty || (wr_run >= WR_RUN_MAX && reads_pending) ||
                         (wq_pop && wq_count == 6'd1)) begin
                wr_mode <= 1'b0;
            end
            if (wq_pop && wr_run != 4'hF)
                wr_run <= wr_run + 1'b1;
            if (|rq_pop)
                last_bank <= pick_bank;
        end
    end

    // field access
    wire        cur_write = cur[AW-1];
    wire [1:0]  cur_epoch = cur[AW-2:AW-3];
    wire [1:0]  cur_bank  = cur[AW-4:AW-5];
    wire [11:0] cur_row   = cur[AW-6:AW-17];
    wire [6:0]  cur_colb  = cur[AW-18:AW-24];
    wire [3:0]  cur_nb1   = cur[AW-25:AW-28];
    wire [3:0]  cur_first = cur[AW-29:AW-32];
    wire [3:0]  cur_lastb = cur[AW-33:AW-36];
    wire [5:0]  cur_id    = cur[5:0];
    wire [1:0]  nxt_epoch = nxt[AW-2:AW-3];
    wire [1:0]  nxt_bank  = nxt[AW-4:AW-5];
    wire [11:0] nxt_row   = nxt[AW-6:AW-17];
    wire [1:0]  sel_epoch = sel[AW-2:AW-3];

    wire nxt_stale = nxt_valid & (nxt_epoch != epoch);
    wire sel_stale = sel_valid & (sel_epoch != epoch);
    wire cur_stale = cur_valid & (cur_epoch != epoch);

    // bank state and timers
    reg [3:0]  bank_open;
    reg [11:0] bank_row [0:3];
    reg [3:0]  t_rcd [0:3];
    reg [3:0]  t_ras [0:3];
    reg [3:0]  t_rc  [0:3];
    reg [3:0]  t_rrd;
    reg [3:0]  t_rd;
    reg [3:0]  t_wr;
    reg [15:0] t_refi;
    reg        ref_due;

    wire [3:0] rcd_ok = {t_rcd[3] == 0, t_rcd[2] == 0, t_rcd[1] == 0, t_rcd[0] == 0};
    wire [3:0] ras_ok = {t_ras[3] == 0, t_ras[2] == 0, t_ras[1] == 0, t_ras[0] == 0};
    wire [3:0] rc_ok  = {t_rc[3] == 0,  t_rc[2] == 0,  t_rc[1] == 0,  t_rc[0] == 0};
    wire rrd_ok = (t_rrd == 0);

    // write data for the next write burst
    reg         wbuf_valid;
    reg         wfetch;
    reg [127:0] wbuf;

    // command choice
    wire cur_hit = bank_open[cur_bank] & (bank_row[cur_bank] == cur_row);
    wire nxt_hit = bank_open[nxt_bank] & (bank_row[nxt_bank] == nxt_row);
    wire ref_hold = ref_due & ~cur_valid;
    wire cur_last = (cur_beat == cur_nb1);

    wire do_ref_pre = run & ref_hold & (|bank_open) & (&ras_ok);
    wire do_ref     = run & ref_hold & ~(|bank_open) & (&rc_ok);
    wire do_burst   = run & cur_valid & cur_hit & rcd_ok[cur_bank] &
                      (cur_write ? (t_wr == 0 && wbuf_valid) : (t_rd == 0));
    wire do_cur_pre = run & cur_valid & ~cur_hit & bank_open[cur_bank] & ras_ok[cur_bank];
    wire do_cur_act = run & cur_valid & ~bank_open[cur_bank] & rc_ok[cur_bank] & rrd_ok;
    wire nxt_prep   = run & ~ref_due & nxt_valid & ~nxt_stale & ~nxt_hit &
                      ~(cur_valid & (nxt_bank == cur_bank)) &
                      ~do_burst & ~do_cur_pre & ~do_cur_act;
    wire do_nxt_pre = nxt_prep & bank_open[nxt_bank] & ras_ok[nxt_bank];
    wire do_nxt_act = nxt_prep & ~bank_open[nxt_bank] & rc_ok[nxt_bank] & rrd_ok;

    wire do_act = do_cur_act | do_nxt_act;
    wire do_pre = do_cur_pre | do_nxt_pre;
    wire [1:0]  cmd_bank = (do_cur_act | do_cur_pre | do_burst) ? cur_bank : nxt_bank;
    wire [11:0] cmd_row  = (do_cur_act | do_cur_pre) ? cur_row : nxt_row;

    assign promote = nxt_valid & ~nxt_stale & ~ref_due & (~cur_valid | (do_burst & cur_last));

    // initialisation commands
    wire all_rc_ok = &rc_ok;
    wire init_pre = (init_state == S_PRE);
    wire init_ref = (init_state == S_REF) & all_rc_ok;
    wire init_mrs = (init_state == S_MRS) & all_rc_ok;

    reg [3:0]  cmd;
    reg [1:0]  cmd_ba;
    reg [11:0] cmd_a;
    always @(*) begin
        cmd    = (init_state == S_WAIT) ? CMD_INHIBIT : CMD_NOP;
        cmd_ba = 2'd0;
        cmd_a  = 12'd0;
        if (init_pre || do_ref_pre) begin
            cmd   = CMD_PRE;
            cmd_a = 12'h400;
        end else if (init_ref || do_ref) begin
            cmd = CMD_REF;
        end else if (init_mrs) begin
            cmd   = CMD_MRS;
            cmd_a = MODE_WORD;
        end else if (do_burst) begin
            cmd    = cur_write ? CMD_WRITE : CMD_READ;
            cmd_ba = cur_bank;
            cmd_a  = {3'd0, cur_colb, 2'b00};
        end else if (do_act) begin
            cmd    = CMD_ACT;
            cmd_ba = cmd_bank;
            cmd_a  = cmd_row;
        end else if (do_pre) begin
            cmd    = CMD_PRE;
            cmd_ba = cmd_bank;
        end
    end

    // write data shifter
    reg [95:0] wshift;
    reg [11:0] wmask_shift;
    reg [1:0]  wwords;
    reg [15:0] wmask;

    function [15:0] beat_mask;
        input [3:0] beat;
        input [3:0] last_beat;
        input [3:0] first;
        input [3:0] lastb;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                beat_mask[k] = (beat == 4'd0 && k < first) || (beat == last_beat && k > lastb);
        end
    endfunction

    wire        write_issue = do_burst & cur_write;
    wire [31:0] dq_next   = write_issue ? wbuf[31:0] : wshift[31:0];
    wire [3:0]  dqm_next  = !run ? 4'hF : write_issue ? wmask[3:0] : (wwords != 2'd0) ? wmask_shift[3:0] : 4'h0;
    wire        dq_oe_next = write_issue | (wwords != 2'd0);

    assign pad_cke   = 1'b1;
    assign pad_cmd   = cmd;
    assign pad_ba    = cmd_ba;
    assign pad_a     = cmd_a;
    assign pad_dqm   = dqm_next;
    assign pad_dq_o  = dq_next;
    assign pad_dq_oe = dq_oe_next;

    assign wm_en   = cur_valid & cur_write & ~wbuf_valid & ~wfetch;
    assign wm_addr = {cur_id[4:0], cur_beat};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wbuf_valid  <= 1'b0;
            wfetch      <= 1'b0;
            wbuf        <= 128'd0;
            wmask       <= 16'd0;
            wshift      <= 96'd0;
            wmask_shift <= 12'd0;
            wwords      <= 2'd0;
        end else begin
            wfetch <= wm_en;
            if (wfetch) begin
                wbuf_valid <= 1'b1;
                wbuf       <= wm_data;
                wmask      <= beat_mask(cur_beat, cur_nb1, cur_first, cur_lastb);
            end
            if (write_issue) begin
                wbuf_valid  <= 1'b0;
                wshift      <= wbuf[127:32];
                wmask_shift <= wmask[15:4];
                wwords      <= 2'd3;
            end else if (wwords != 2'd0) begin
                wshift      <= {32'd0, wshift[95:32]};
                wmask_shift <= {4'd0, wmask_shift[11:4]};
                wwords      <= wwords - 1'b1;
            end
        end
    end

    // access registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_valid <= 1'b0;
            sel       <= {AW{1'b0}};
            nxt_valid <= 1'b0;
            nxt       <= {AW{1'b0}};
            cur_valid <= 1'b0;
            cur       <= {AW{1'b0}};
            cur_beat  <= 4'd0;
        end else begin
            if (pick)
                sel_valid <= ~pick_stale;
            else if (sel_move || sel_stale)
                sel_valid <= 1'b0;
            if (pick)
                sel <= pick_record;

            if (sel_move && !sel_stale) begin
                nxt_valid <= 1'b1;
                nxt       <= sel;
            end else if (promote || nxt_stale) begin
                nxt_valid <= 1'b0;
            end

            if (promote) begin
                cur_valid <= 1'b1;
                cur       <= nxt;
                cur_beat  <= 4'd0;
            end else if (do_burst) begin
                cur_beat <= cur_beat + 1'b1;
                cur[AW-18:AW-24] <= cur_colb + 1'b1;
                if (cur_last)
                    cur_valid <= 1'b0;
            end
        end
    end

    // timers
    function [3:0] hold_at_least;
        input [3:0] current;
        input [3:0] value;
        begin
            hold_at_least = (current > value) ? current - 1'b1 : value;
        end
    endfunction

    function [3:0] count_down;
        input [3:0] current;
        begin
            count_down = (current == 4'd0) ? 4'd0 : current - 1'b1;
        end
    endfunction

    integer k;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_open <= 4'd0;
            t_rrd     <= 4'd0;
            t_rd      <= 4'd0;
            t_wr      <= 4'd0;
            for (k = 0; k < 4; k = k + 1) begin
                bank_row[k] <= 12'd0;
                t_rcd[k]    <= 4'd0;
                t_ras[k]    <= 4'd0;
                t_rc[k]     <= 4'd0;
            end
        end else begin
            t_rrd <= do_act ? T_RRD[3:0] - 1'b1 : count_down(t_rrd);
            if (do_burst && cur_write) begin
                t_wr <= 4'd3;
                t_rd <= 4'd3;
            end else if (do_burst) begin
                t_rd <= 4'd3;
                t_wr <= RD_TO_WR[3:0] - 1'b1;
            end else begin
                t_rd <= count_down(t_rd);
                t_wr <= count_down(t_wr);
            end
            for (k = 0; k < 4; k = k + 1) begin
                t_rcd[k] <= count_down(t_rcd[k]);
                t_ras[k] <= count_down(t_ras[k]);
                t_rc[k]  <= count_down(t_rc[k]);
                if (do_act && cmd_bank == k[1:0]) begin
                    bank_open[k] <= 1'b1;
                    bank_row[k]  <= cmd_row;
                    t_rcd[k]     <= T_RCD[3:0] - 1'b1;
                    t_ras[k]     <= T_RAS[3:0] - 1'b1;
                    t_rc[k]      <= T_RC[3:0] - 1'b1;
                end
                if (do_pre && cmd_bank == k[1:0]) begin
                    bank_open[k] <= 1'b0;
                    t_rc[k]      <= hold_at_least(t_rc[k], T_RP[3:0] - 1'b1);
                end
                if (init_pre || do_ref_pre) begin
                    bank_open[k] <= 1'b0;
                    t_rc[k]      <= hold_at_least(t_rc[k], T_RP[3:0] - 1'b1);
                end
                if (init_ref || do_ref)
                    t_rc[k] <= T_RFC[3:0] - 1'b1;
                if (init_mrs)
                    t_rc[k] <= T_MRD[3:0] - 1'b1;
                if (do_burst && cur_bank == k[1:0])
                    t_ras[k] <= hold_at_least(t_ras[k], cur_write ? 4'd3 + T_WR[3:0] - 1'b1 : 4'd3);
            end
        end
    end

    // initialisation and refresh timing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_state <= S_WAIT;
            init_count <= INIT_WAIT[15:0];
            init_refs  <= INIT_REFRESH[3:0];
            init_done  <= 1'b0;
            t_refi     <= T_REFI[15:0];
            ref_due    <= 1'b0;
        end else begin
            case (init_state)
                S_WAIT: begin
                    if (init_count == 16'd0)
                        init_state <= S_PRE;
                    else
                        init_count <= init_count - 1'b1;
                end
                S_PRE: init_state <= S_REF;
                S_REF: begin
                    if (init_ref) begin
                        init_refs <= init_refs - 1'b1;
                        if (init_refs == 4'd1)
                            init_state <= S_MRS;
                    end
                end
                S_MRS: if (init_mrs) init_state <= S_MRD;
                S_MRD: if (all_rc_ok) begin
                    init_state <= S_RUN;
                    init_done  <= 1'b1;
                end
                default: ;
            endcase

            if (run) begin
                if (t_refi == 16'd0) begin
                    t_refi  <= T_REFI[15:0];
                    ref_due <= 1'b1;
                end else begin
                    t_refi <= t_refi - 1'b1;
                end
                if (do_ref)
                    ref_due <= 1'b0;
            end
        end
    end

    // read capture and completions
    reg [RD_LAT-1:0] mark_read;
    reg [RD_LAT-1:0] mark_write;
    reg [12:0]       mark_info [0:RD_LAT-1];
    reg [1:0]        cap_words;
    reg              cap_busy;
    reg [12:0]       cap_info;
    reg [95:0]       cap_data;

    // info {epoch, id, beat, last}
    integer m;
    wire [12:0] issue_info = {cur_epoch, cur_id, cur_beat, cur_last};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_read  <= {RD_LAT{1'b0}};
            mark_write <= {RD_LAT{1'b0}};
            for (m = 0; m < RD_LAT; m = m + 1)
                mark_info[m] <= 13'd0;
        end else begin
            mark_read  <= {mark_read[RD_LAT-2:0],  do_burst & ~cur_write};
            mark_write <= {mark_write[RD_LAT-2:0], do_burst & cur_write & cur_last};
            mark_info[0] <= issue_info;
            for (m = 1; m < RD_LAT; m = m + 1)
                mark_info[m] <= mark_info[m-1];
        end
    end

    wire cap_start = mark_read[RD_LAT-1];
    wire cap_end   = cap_busy & (cap_words == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_busy  <= 1'b0;
            cap_words <= 2'd0;
            cap_info  <= 13'd0;
            cap_data  <= 96'd0;
        end else begin
            if (cap_start) begin
                cap_busy  <= 1'b1;
                cap_words <= 2'd1;
                cap_info  <= mark_info[RD_LAT-1];
                cap_data  <= {64'd0, pad_dq_i};
            end else if (cap_busy) begin
                cap_words <= cap_words + 1'b1;
                if (cap_words == 2'd1)
                    cap_data[63:32] <= pad_dq_i;
                if (cap_words == 2'd2)
                    cap_data[95:64] <= pad_dq_i;
                if (cap_words == 2'd3)
                    cap_busy <= 1'b0;
            end
        end
    end

    assign rm_en   = cap_end;
    assign rm_addr = {cap_info[9:5], cap_info[4:1]};
    assign rm_data = {pad_dq_i, cap_data};

    wire read_done  = cap_end & cap_info[0];
    wire write_done = mark_write[RD_LAT-1];
    wire [7:0] done_tag = read_done ? cap_info[12:5] : mark_info[RD_LAT-1][12:5];
    assign cq_valid = (read_done | write_done) & (done_tag[7:6] == epoch);
    assign cq_data  = done_tag;

    // core reset epoch and readiness
    reg core_alive_q;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive_q <= 1'b0;
            epoch        <= 2'd0;
            core_ok      <= 1'b0;
        end else begin
            core_alive_q <= core_alive;
            if (core_alive_q && !core_alive)
                epoch <= {epoch[0], ~epoch[1]};
            core_ok <= core_alive & init_done & ~cur_stale & ~nxt_stale & ~sel_stale;
        end
    end

    // counters
    reg [31:0] count_busy, count_act, count_turn, count_ref;
    reg [31:0] gray_busy, gray_act, gray_turn, gray_ref;
    reg        last_dir_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_busy     <= 32'd0;
            count_act      <= 32'd0;
            count_turn     <= 32'd0;
            count_ref      <= 32'd0;
            gray_busy      <= 32'd0;
            gray_act       <= 32'd0;
            gray_turn      <= 32'd0;
            gray_ref       <= 32'd0;
            last_dir_write <= 1'b0;
        end else begin
            if (do_burst)
                last_dir_write <= cur_write;
            if (clear_counters) begin
                count_busy <= 32'd0;
                count_act  <= 32'd0;
                count_turn <= 32'd0;
                count_ref  <= 32'd0;
            end else begin
                if (cur_valid || ref_hold)
                    count_busy <= count_busy + 1'b1;
                if (do_act)
                    count_act <= count_act + 1'b1;
                if (do_burst && cur_write != last_dir_write)
                    count_turn <= count_turn + 1'b1;
                if (do_ref)
                    count_ref <= count_ref + 1'b1;
            end
            gray_busy <= count_busy ^ (count_busy >> 1);
            gray_act  <= count_act  ^ (count_act  >> 1);
            gray_turn <= count_turn ^ (count_turn >> 1);
            gray_ref  <= count_ref  ^ (count_ref  >> 1);
        end
    end

    assign counters_gray = {gray_ref, gray_turn, gray_act, gray_busy};

endmodule
