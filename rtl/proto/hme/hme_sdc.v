// SDR SDRAM controller of one emulator channel, open page over four banks.
// Every queued access carries its slack, the time left to its release
// deadline less the latency still ahead of it, counted down in units of two
// core cycles. Reads wait in a pool and a pipelined minimum tree finds the one
// with the least slack; writes wait in one queue in issue order and are
// drained in runs. A picked access moves through sel, nxt (its bank is
// prepared in the slots between bursts) and cur (one burst per beat).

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
    parameter REF_POSTPONE  = 8,
    parameter CAS_LATENCY   = 3,
    parameter RD_LAT        = 5,
    parameter WR_RUN        = 4,
    parameter SLACK_FIXED   = 9,
    parameter RUN_SLACK     = 24,
    parameter REF_SLACK     = 12,
    parameter HOST_HOLD     = 96,
    parameter SWAP_MARGIN   = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    // A second copy of rst_n from the same synchronizer, for the intake,
    // pools and queues, because one net would reach about 1,500 flops.
    input  wire         rst_copy_n,
    input  wire         core_alive,
    output reg  [1:0]   epoch,
    output reg          init_done,
    output reg          core_ok,

    // requests {slack, epoch, due, id, addr, last byte}
    input  wire         rq_valid,
    output wire         rq_ready,
    input  wire [50:0]  rq_data,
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
    output wire [159:0] counters_gray,

    // pad side, registered again in the I/O cells by the caller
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

    // The command register sits between the decision and the output cell, so
    // read data reaches the input cell one cycle later than RD_LAT counts,
    // and two fabric registers after the input cell add two more.
    localparam CAP_LAT = RD_LAT + 3;

    // access record: write, epoch, bank, row, column beat, beats-1, first byte, last byte, id
    localparam AW = 1 + 2 + 2 + 12 + 7 + 4 + 4 + 4 + 6;

    // initialisation, one-hot
    localparam I_WAIT = 0, I_PRE = 1, I_REF = 2, I_MRS = 3, I_MRD = 4, I_RUN = 5;
    reg [5:0]  init_state;
    reg        core_alive_q;
    reg [15:0] init_count;
    reg        init_count_zero;
    reg [3:0]  init_refs;
    wire run = init_state[I_RUN];

    // Slack unit of two core cycles: the phase gains 3 every cycle and the
    // unit ticks when it passes 16, so 16/3 sd_clk cycles per unit.
    reg [3:0] unit_phase;
    reg       unit_tick;
    reg [9:0] unit_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unit_phase <= 4'd0;
            unit_tick  <= 1'b0;
            unit_now   <= 10'd0;
        end else begin
            {unit_tick, unit_phase} <= {1'b0, unit_phase} + 5'd3;
            if (unit_tick)
                unit_now <= unit_now + 1'b1;
        end
    end

    // intake
    reg        in_valid;
    reg [50:0] in_data;

    // The front holds at most 32 reads and 32 writes with distinct ids, so no
    // queue below can overflow and the intake never waits.
    // Requests are taken only once the SDRAM is initialised, so no access
    // exists before run and the pick and command logic need not test it.
    assign rq_ready = run;

    // Core reset flush
    // A core reset empties the intake, the read pool, the write and due
    // queues and the pick flags through core_alive, which is synchronized to
    // this clock. They must not be cleared asynchronously, because such a
    // clear lands anywhere in the clock period: p_read could fall while sel
    // takes a picked record, and sel would keep part of it. The registered
    // heads, flags and tree behind the queues are left to settle, which takes
    // them five cycles. The flush holds the pick off for at least seven, as
    // the core reset lasts two core cycles, core_alive is low for six sd_clk
    // cycles of it at the least and the flush waits one more for core_alive_q.
    wire flush = ~(core_alive & core_alive_q);

    always @(posedge clk or negedge rst_copy_n) begin
        if (!rst_copy_n)
            in_valid <= 1'b0;
        else
            in_valid <= rq_valid & run & ~flush;
    end

    always @(posedge clk)
        in_data <= rq_data;

    wire [7:0]  in_slack  = in_data[50:43];
    wire [1:0]  in_epoch  = in_data[42:41];
    wire        in_due    = in_data[40];
    wire [5:0]  in_id     = in_data[39:34];
    wire [24:0] in_addr   = in_data[33:9];
    wire [7:0]  in_last   = in_data[7:0];
    wire        in_write  = in_id[5];
    // The bank is the block number XORed with the next three pairs of
    // address bits. Buffers at a power-of-two stride of 2 to 32 KB then
    // spread over the four banks instead of all starting in bank 0, and a
    // 256-byte block still stays in one row of one bank.
    wire [1:0]  in_bank   = in_addr[9:8] ^ in_addr[11:10] ^ in_addr[13:12] ^ in_addr[15:14];
    wire [AW-1:0] in_record = {in_write, in_epoch, in_bank, in_addr[24:13],
                               in_addr[12:10], in_addr[7:4], in_last[7:4], in_addr[3:0],
                               in_last[3:0], in_id};
    /* verilator lint_off UNUSEDSIGNAL */
    // a request stays inside one 256-byte block, so bit 8 of its last byte
    // is clear; the front sends slack in core cycles
    wire unused_last = in_data[8] ^ in_slack[0];
    /* verilator lint_on UNUSEDSIGNAL */

    // Slack on arrival: the front's figure less the fixed latency around the
    // access and three quarters of a unit per burst, zero when already due.
    // The cost and the difference take a stage each, so the pool and the
    // write queue take an access two cycles after its record is written.
    function [4:0] burst_cost;
        input [3:0] beats_less_one;
        reg [4:0] beats;
        begin
            beats = {1'b0, beats_less_one} + 5'd1;
            burst_cost = beats - {2'b00, beats[4:2]} + SLACK_FIXED[4:0];
        end
    endfunction

    reg        cost_valid;
    reg        cost_write;
    reg  [4:0] cost_slot;
    reg  [1:0] cost_bank;
    reg        cost_due;
    reg  [6:0] cost_half;
    reg  [4:0] cost_bursts;

    reg        add_valid;
    reg        add_write;
    reg  [4:0] add_slot;
    reg  [1:0] add_bank;
    reg        add_due;
    reg  [6:0] add_units;

    // Host requests, replays and requests past their target come in due.
    // They are held at RUN_SLACK, so a tile access that runs short of slack
    // goes ahead of them, and one with more waits. A due access that has
    // waited HOST_HOLD units is overdue and goes ahead of every tile access,
    // which bounds its wait whatever the tile load.
    wire [7:0] cost_left = {1'b0, cost_half} - {3'b000, cost_bursts};
    wire [6:0] cost_units = cost_due ? RUN_SLACK[6:0] : cost_left[7] ? 7'd0 : cost_left[6:0];

    // A request of an old core epoch is dropped here, a cycle after intake.
    always @(posedge clk or negedge rst_copy_n) begin
        if (!rst_copy_n) begin
            cost_valid <= 1'b0;
            add_valid  <= 1'b0;
        end else begin
            cost_valid <= in_valid & ~flush & (in_epoch == epoch);
            add_valid  <= cost_valid & ~flush;
        end
    end

    always @(posedge clk) begin
        cost_write  <= in_write;
        cost_slot   <= in_id[4:0];
        cost_bank   <= in_bank;
        cost_due    <= in_due;
        cost_half   <= in_slack[7:1];
        cost_bursts <= burst_cost(in_last[7:4]);
        add_write   <= cost_write;
        add_slot    <= cost_slot;
        add_bank    <= cost_bank;
        add_due     <= cost_due;
        add_units   <= cost_units;
    end

    (* ram_style = "block", no_rw_check *) reg [AW-1:0] table_mem [0:63];
    always @(posedge clk) begin
        if (in_valid)
            table_mem[in_id] <= in_record;
    end

    // read pool
    reg  [31:0] pool_valid;
    reg  [6:0]  pool_slack [0:31];
    reg  [1:0]  pool_bank  [0:31];
    reg  [31:0] pool_aside;
    reg  [31:0] pool_fixed;
    reg  [1:0]  last_bank;
    reg         p_valid;
    reg         p_read;
    reg  [5:0]  p_id;
    reg         sel_valid;
    reg         nxt_valid;
    reg  [13:0] best;
    reg  [5:0]  second;
    reg         best_odd;
    wire [4:0]  pick_read_id;
    wire        pick_next_read;

    wire [4:0]  best_id = best[4:0];
    wire [31:0] pool_take = pick_next_read ? (32'd1 << pick_read_id) : 32'd0;
    // The record is read in the cycle after the pick, from the registered
    // entry number, which keeps the pick off the block RAM address. An
    // access is picked no earlier than three cycles after its record is
    // written, so the read never meets that write.
    reg  [AW-1:0] p_record;
    wire [5:0]    p_id_next;
    wire [6:0]    p_slack_next;
    reg  [6:0]    p_slack;
    always @(posedge clk) begin
        p_id     <= p_id_next;
        p_slack  <= p_slack_next;
        p_record <= table_mem[p_id];
    end

    // Slack counts down through gates, not a subtract, because a subtract
    // gave each of the 32 pool entries a carry chain of its own. The callers
    // hold a slack of zero.
    function [6:0] count_down;
        input [6:0] v;
        integer k;
        reg borrow;
        begin
            borrow = 1'b1;
            for (k = 0; k < 7; k = k + 1) begin
                count_down[k] = v[k] ^ borrow;
                borrow = borrow & ~v[k];
            end
        end
    endfunction

    integer r;
    always @(posedge clk or negedge rst_copy_n) begin
        if (!rst_copy_n) begin
            pool_valid <= 32'd0;
            pool_aside <= 32'd0;
        end else begin
            pool_valid <= (pool_valid | ((add_valid && !add_write) ? (32'd1 << add_slot) : 32'd0)) &
                          ~pool_take & {32{~flush}};
            // A read to the bank of the last pick cannot be prepared under
            // it, so it waits while another bank has work and it has slack.
            // Only reads with RUN_SLACK or more are set aside, so the tree
            // never hides a read that would end a write run.
            for (r = 0; r < 32; r = r + 1)
                pool_aside[r] <= (pool_bank[r] == last_bank) & (pool_slack[r] >= RUN_SLACK);
        end
    end

    integer n;
    always @(posedge clk) begin
        for (n = 0; n < 32; n = n + 1) begin
            if (add_valid && !add_write && add_slot == n[4:0]) begin
                pool_slack[n] <= add_units;
                pool_bank[n]  <= add_bank;
                pool_fixed[n] <= add_due;
            end else if (unit_tick && pool_slack[n] != 7'd0 && !pool_fixed[n]) begin
                pool_slack[n] <= count_down(pool_slack[n]);
            end
        end
    end

    // minimum tree, {absent, aside, slack, id}, one compare per stage
    // The even and the odd places form the two halves of the tree, and the
    // last stage keeps the best of each, ordered. Ties go to the lower index.
    function [13:0] lesser;
        input [13:0] a;
        input [13:0] b;
        begin
            lesser = (b[13:5] < a[13:5]) ? b : a;
        end
    endfunction

    wire [13:0] leaf [0:31];
    reg  [13:0] level1 [0:15];
    reg  [13:0] level2 [0:7];
    reg  [13:0] level3 [0:3];
    reg  [13:0] level4 [0:1];

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_leaf
            localparam [4:0] PLACE = (g < 16) ? 2 * g : 2 * (g - 16) + 1;
            assign leaf[g] = {~pool_valid[PLACE], pool_aside[PLACE], pool_slack[PLACE], PLACE};
        end
    endgenerate

    integer t;
    always @(posedge clk or negedge rst_copy_n) begin
        if (!rst_copy_n) begin
            for (t = 0; t < 16; t = t + 1)
                level1[t] <= 14'h3FFF;
            for (t = 0; t < 8; t = t + 1)
                level2[t] <= 14'h3FFF;
            for (t = 0; t < 4; t = t + 1)
                level3[t] <= 14'h3FFF;
            level4[0] <= 14'h3FFF;
            level4[1] <= 14'h3FFF;
            best      <= 14'h3FFF;
            second    <= 6'h3F;
            best_odd  <= 1'b0;
        end else begin
            for (t = 0; t < 16; t = t + 1)
                level1[t] <= lesser(leaf[2*t], leaf[2*t+1]);
            for (t = 0; t < 8; t = t + 1)
                level2[t] <= lesser(level1[2*t], level1[2*t+1]);
            for (t = 0; t < 4; t = t + 1)
                level3[t] <= lesser(level2[2*t], level2[2*t+1]);
            level4[0] <= lesser(level3[0], level3[1]);
            level4[1] <= lesser(level3[2], level3[3]);
            best_odd  <= level4[1][13:5] < level4[0][13:5];
            best      <= (level4[1][13:5] < level4[0][13:5]) ? level4[1] : level4[0];
            second    <= (level4[1][13:5] < level4[0][13:5]) ? {level4[0][13], level4[0][4:0]} :
                                                                   {level4[1][13], level4[1][4:0]};
        end
    end

    // write queues {deadline, id}
    wire       wq_empty;
    wire [14:0] wq_head;
    wire [5:0] wq_count;
    /* verilator lint_off UNUSEDSIGNAL */
    // ids are unique, so the queue never fills
    wire       wq_full;
    // the aside bit only orders the tree
    wire       unused_aside = best[12];
    /* verilator lint_on UNUSEDSIGNAL */
    // The heads' deadlines are registered before their slack is worked
    // out, so the slacks follow the heads two cycles late. They only steer
    // when write runs start and end and which queue goes first, never
    // whether a queue holds a write.
    reg  [9:0] wq_deadline;
    reg  [9:0] dwq_deadline;
    wire [9:0] wq_left  = wq_deadline - unit_now;
    wire [9:0] dwq_left = dwq_deadline - unit_now;
    reg  [6:0] wq_slack;
    reg  [6:0] dwq_slack;
    wire       pick_write;

    // Tile writes with slack wait in u_writeq, due writes in u_duewq, so a
    // due write never queues behind tile writes that are not yet pressed.
    // Due reads wait in the pool, and u_duerq keeps their order and the
    // time each becomes overdue. An entry whose read was picked from the
    // tree is dropped from it when it reaches the head.
    wire       drq_empty;
    wire [14:0] drq_head;
    /* verilator lint_off UNUSEDSIGNAL */
    wire       drq_full;
    wire [5:0] drq_count;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        read_force;
    reg        drq_stale;
    wire       drq_pop;

    hme_fifo #(.WIDTH(15), .DEPTH_LOG2(5)) u_duerq (
        .clk(clk), .rst_n(rst_copy_n), .clear(flush),
        .push(add_valid & ~add_write & add_due), .push_data({unit_now + HOST_HOLD[9:0], add_slot}),
        .pop(drq_pop), .head(drq_head),
        .empty(drq_empty), .full(drq_full), .count(drq_count)
    );

    wire       dwq_empty;
    wire [14:0] dwq_head;
    wire [5:0] dwq_count;
    /* verilator lint_off UNUSEDSIGNAL */
    wire       dwq_full;
    /* verilator lint_on UNUSEDSIGNAL */
    // The head slots of both write queues are registered, and a head is
    // taken only if its queue held it in the cycle before and did not pop
    // it. This keeps the queue reads off the table address.
    reg        due_before;
    reg  [4:0] wq_id;
    reg  [4:0] dwq_id;
    reg        wq_id_ok;
    reg        dwq_id_ok;
    wire       take_due = dwq_id_ok & (~wq_id_ok | due_before);
    wire       pick_due_write = pick_write & take_due;

    hme_fifo #(.WIDTH(15), .DEPTH_LOG2(5)) u_writeq (
        .clk(clk), .rst_n(rst_copy_n), .clear(flush),
        .push(add_valid & add_write & ~add_due), .push_data({unit_now + {3'd0, add_units}, add_slot}),
        .pop(pick_write & ~take_due), .head(wq_head),
        .empty(wq_empty), .full(wq_full), .count(wq_count)
    );

    hme_fifo #(.WIDTH(15), .DEPTH_LOG2(5)) u_duewq (
        .clk(clk), .rst_n(rst_copy_n), .clear(flush),
        .push(add_valid & add_write & add_due), .push_data({unit_now + HOST_HOLD[9:0], add_slot}),
        .pop(pick_due_write), .head(dwq_head),
        .empty(dwq_empty), .full(dwq_full), .count(dwq_count)
    );

    // pick
    // A read pick shows in the tree output five cycles later, so the half it
    // came from is held that long after it. While the half of the best read
    // is held, the best read of the other half may be picked. Writes start
    // a run when the first write is due no later than the best read, when
    // no read waits, or when WR_RUN are queued and the reads have
    // RUN_SLACK. A run ends after WR_RUN writes, or earlier for a read under
    // RUN_SLACK, once that read is due first. An overdue due read ends a run
    // after the write under way, and an overdue due write starts one that
    // lasts until it has gone.
    reg        wr_mode;
    reg  [3:0] wr_run;
    localparam READ_HOLD = 5;
    reg  [2:0] hold_even;
    reg  [2:0] hold_odd;

    // The head-against-read compare and the queue count are registered, so
    // they lag the tree output and the queue by a cycle. They only steer
    // the order, never what a command may do.
    reg        write_first;
    reg        writes_many;

    reg        write_overdue;

    wire       reads_pending = ~best[13];
    wire [6:0] read_slack    = best[11:5];
    wire       read_pressed  = reads_pending & (read_slack < RUN_SLACK);
    reg        drq_popped;
    reg        drq_held;
    reg  [9:0] drq_deadline;
    reg  [4:0] drq_id;
    reg  [31:0] drq_onehot;
    wire       use_force     = read_force & ~drq_popped;
    wire       read_overdue  = use_force;
    wire       writes_empty  = wq_empty & dwq_empty;
    wire       run_start = ~writes_empty &
                           (write_overdue | ~read_overdue & (~reads_pending | write_first |
                                                             (writes_many & (read_slack >= RUN_SLACK))));
    wire       run_end   = writes_empty |
                           (~write_overdue & (read_overdue | (reads_pending & ~write_first &
                                                              ((wr_run >= WR_RUN) | read_pressed))));
    // The next access is picked only once nxt is empty or cur is down to its
    // last two bursts, so that a read that falls short of slack while a long
    // access runs can still be picked ahead of the access after it.
    reg        pick_soon;
    wire       pick_free = ~p_valid & ~p_read & ~sel_valid & pick_soon;
    assign     p_id_next = pick_write ? {1'b1, take_due ? dwq_id : wq_id} :
                                        {1'b0, pick_read_id};
    wire       best_free   = best_odd ? (hold_odd == 3'd0) : (hold_even == 3'd0);
    wire       second_free = best_odd ? (hold_even == 3'd0) : (hold_odd == 3'd0);
    wire       use_best    = reads_pending & best_free;
    wire       use_second  = ~second[5] & second_free;
    assign     pick_read_id   = use_force ? drq_id : use_best ? best_id : second[4:0];
    assign     pick_next_read = pick_free & (use_force | ~wr_mode & (use_best | use_second));
    wire       pick_odd       = use_force ? drq_id[0] : use_best ? best_odd : ~best_odd;
    assign     pick_write = pick_free & wr_mode & (wq_id_ok | dwq_id_ok) & ~use_force;
    assign     drq_pop    = (pick_free & use_force) | (drq_stale & ~drq_popped);
    // Slack of the picked access, as far as the pick knows it. A read taken
    // from the other half of the tree or by force, and a due write, are
    // given RUN_SLACK or less, so no access is ever moved back past them.
    assign     p_slack_next = pick_write ? (take_due ? 7'd0 : wq_slack) :
                              (use_force | ~use_best) ? RUN_SLACK[6:0] : read_slack;
    wire [9:0] drq_left   = drq_deadline - unit_now;

    always @(posedge clk or negedge rst_copy_n) begin
        if (!rst_copy_n) begin
            wr_mode   <= 1'b0;
            wr_run    <= 4'd0;
            wq_slack  <= 7'd0;
            dwq_slack <= 7'd0;
            wq_deadline  <= 10'd0;
            dwq_deadline <= 10'd0;
            due_before    <= 1'b0;
            wq_id         <= 5'd0;
            dwq_id        <= 5'd0;
            wq_id_ok      <= 1'b0;
            dwq_id_ok     <= 1'b0;
            write_overdue <= 1'b0;
            read_force    <= 1'b0;
            drq_stale     <= 1'b0;
            drq_popped    <= 1'b0;
            drq_held      <= 1'b0;
            drq_deadline  <= 10'd0;
            drq_id        <= 5'd0;
            drq_onehot    <= 32'd0;
            write_first <= 1'b0;
            writes_many <= 1'b0;
            hold_even <= 3'd0;
            hold_odd  <= 3'd0;
            last_bank <= 2'd0;
            p_valid   <= 1'b0;
            p_read    <= 1'b0;
        end else begin
            // tile writes stop at 1 unit, due writes count down to 0
            wq_deadline  <= wq_head[14:5];
            dwq_deadline <= dwq_head[14:5];
            wq_slack     <= (wq_left[9] || wq_left == 10'd0) ? 7'd1 : (|wq_left[8:7]) ? 7'd127 : wq_left[6:0];
            dwq_slack    <= (dwq_left[9] || dwq_left == 10'd0) ? 7'd0 : RUN_SLACK[6:0];
            due_before    <= dwq_slack <= wq_slack;
            wq_id         <= wq_head[4:0];
            dwq_id        <= dwq_head[4:0];
            wq_id_ok      <= ~wq_empty & ~(pick_write & ~take_due);
            dwq_id_ok     <= ~dwq_empty & ~pick_due_write;
            write_overdue <= ~dwq_empty & (dwq_slack == 7'd0);
            // The head of the due read queue is registered, and its flags
            // are worked out from that copy in the next cycle. A pop
            // changes the head, so the flags stand only if no pop came in
            // either cycle, and a pick changes the pool, but no pick
            // follows another within two cycles.
            drq_held     <= ~drq_empty;
            drq_deadline <= drq_head[14:5];
            drq_id       <= drq_head[4:0];
            drq_onehot   <= 32'd1 << drq_head[4:0];
            read_force   <= drq_held & ~drq_popped & |(drq_onehot & pool_valid) &
                            (drq_left[9] | (drq_left == 10'd0));
            drq_stale    <= drq_held & ~drq_popped & ~|(drq_onehot & pool_valid);
            drq_popped   <= drq_pop;
            write_first   <= (~dwq_empty & (dwq_slack <= read_slack)) | (~wq_empty & (wq_slack <= read_slack));
            writes_many   <= (wq_count >= WR_RUN) | (dwq_count >= WR_RUN);

            if (!wr_mode && run_start) begin
                wr_mode <= 1'b1;
                wr_run  <= 4'd0;
            end else if (wr_mode && run_end) begin
                wr_mode <= 1'b0;
            end
            if (pick_write && wr_run != 4'hF)
                wr_run <= wr_run + 1'b1;

            if (pick_next_read && !pick_odd)
                hold_even <= READ_HOLD[2:0];
            else if (hold_even != 3'd0)
                hold_even <= hold_even - 1'b1;
            if (pick_next_read && pick_odd)
                hold_odd <= READ_HOLD[2:0];
            else if (hold_odd != 3'd0)
                hold_odd <= hold_odd - 1'b1;

            p_valid <= (pick_next_read | pick_write) & ~flush;
            p_read  <= p_valid & ~flush;
            if (p_read)
                last_bank <= p_record[AW-4:AW-5];
        end
    end

    // access stages
    reg  [AW-1:0] sel;
    reg  [AW-1:0] nxt;
    reg           nxt_stale;
    reg           nxt_match;
    reg           nxt_fresh;
    reg           cur_valid;
    reg  [AW-1:0] cur;
    reg           cur_match;
    reg           cur_live;
    reg  [3:0]    cur_beat;
    reg           cur_last;
    reg  [6:0]    cur_col;
    reg           ref_due;

    wire [1:0]  sel_epoch = sel[AW-2:AW-3];
    wire [1:0]  sel_bank  = sel[AW-4:AW-5];
    wire [1:0]  nxt_epoch = nxt[AW-2:AW-3];
    wire [1:0]  nxt_bank  = nxt[AW-4:AW-5];
    wire [11:0] nxt_row   = nxt[AW-6:AW-17];
    wire [3:0]  nxt_nb1   = nxt[AW-25:AW-28];
    wire        cur_write = cur[AW-1];
    wire        sel_write = sel[AW-1];
    wire        nxt_write = nxt[AW-1];
    wire [1:0]  cur_epoch = cur[AW-2:AW-3];
    wire [1:0]  cur_bank  = cur[AW-4:AW-5];
    wire [11:0] cur_row   = cur[AW-6:AW-17];
    wire [3:0]  cur_nb1   = cur[AW-25:AW-28];
    wire [3:0]  cur_first = cur[AW-29:AW-32];
    wire [3:0]  cur_lastb = cur[AW-33:AW-36];
    wire [5:0]  cur_id    = cur[5:0];

    // bank state
    reg [3:0]  bank_open;
    reg [11:0] bank_row [0:3];
    // Bank timers are thermometer codes: a command ORs in as many ones as
    // it needs cycles, every cycle shifts one out, and the timer has run
    // out when bit 0 is clear. Each bit is then one LUT from the command.
    localparam RCD_W = (T_RCD > 3) ? T_RCD - 1 : 2;
    localparam RAS_W = (T_RAS > T_WR + 3) ? ((T_RAS > 4) ? T_RAS - 1 : 3) : T_WR + 2;
    localparam RC_W  = (T_RC > T_RFC) ? T_RC - 1 : T_RFC - 1;
    localparam RRD_W = (T_RRD > 3) ? T_RRD - 1 : 2;

    function [15:0] ones;
        input integer bits;
        integer i;
        begin
            ones = 16'd0;
            for (i = 0; i < 16; i = i + 1)
                if (i < bits)
                    ones[i] = 1'b1;
        end
    endfunction

    localparam [15:0] ON_RCD = ones(T_RCD - 1);
    localparam [15:0] ON_RAS = ones(T_RAS - 1);
    localparam [15:0] ON_RC  = ones(T_RC - 1);
    localparam [15:0] ON_RFC = ones(T_RFC - 1);
    localparam [15:0] ON_MRD = ones(T_MRD - 1);
    localparam [15:0] ON_RP  = ones(T_RP - 1);
    localparam [15:0] ON_RRD = ones(T_RRD - 1);
    localparam [15:0] ON_WRH = ones(T_WR + 2);
    localparam [15:0] ON_RDH = ones(3);

    reg [RCD_W-1:0] rcd_t [0:3];
    reg [RAS_W-1:0] ras_t [0:3];
    reg [RC_W-1:0]  rc_t  [0:3];
    reg [RRD_W-1:0] rrd_t;
    wire [3:0] rcd_ok;
    wire [3:0] ras_ok;
    wire [3:0] rc_ok;
    wire [3:0] ras_soon;
    wire [3:0] rc_soon;
    wire       rrd_ok = ~rrd_t[0];
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank_ok
            assign rcd_ok[b]   = ~rcd_t[b][0];
            assign ras_ok[b]   = ~ras_t[b][0];
            assign rc_ok[b]    = ~rc_t[b][0];
            assign ras_soon[b] = ~ras_t[b][1];
            assign rc_soon[b]  = ~rc_t[b][1];
        end
    endgenerate
    reg [3:0]  rd_count;
    reg [3:0]  wr_count;
    reg        rd_ok;
    reg        wr_ok;

    // write data for the next write burst
    reg         wbuf_valid;
    reg         wfetch;
    reg [127:0] wbuf;
    reg [15:0]  wmask;

    // command choice
    // PRECHARGE and ACTIVE are decided from flags that each access keeps,
    // worked out a cycle ahead from the bank timers alone. They hold only if
    // no PRECHARGE, ACTIVE, REFRESH or mode load went out in the cycle
    // before, so cur and nxt issue none in the cycle after such a command.
    // tRP, tRCD and tRRD are longer than that cycle, so it costs little.
    reg  cur_pre_ok;
    reg  cur_act_ok;
    reg  nxt_pre_ok;
    reg  nxt_act_ok;
    wire cmd_after;
    wire act_free;
    reg  [3:0] cur_act_bank;
    reg  [3:0] cur_pre_bank;
    reg  [3:0] nxt_act_bank;
    reg  [3:0] nxt_pre_bank;

    wire cb_open   = bank_open[cur_bank];
    wire nb_open   = bank_open[nxt_bank];
    wire same_bank = cur_valid & (nxt_bank == cur_bank);

    wire cur_ready = cur_match & cb_open;
    wire cur_pre_go = cur_live & ~cmd_after & ~cur_match;
    wire cur_act_go = cur_live & act_free;
    wire do_cur_pre = cur_pre_go & cur_pre_ok;
    wire do_cur_act = cur_act_go & cur_act_ok;
    wire cur_cmd    = do_cur_pre | do_cur_act;

    // Burst decision, registered a cycle ahead
    // The burst and the slot ownership of cur are worked out from the bank
    // timers and flags as they will stand next cycle. While cur stays valid
    // only cur itself commands its bank, and an ACTIVE or a PRECHARGE from cur
    // leaves the bank closed or the row unmatched for the next cycle, so the
    // present flags stand in for the next ones. A promote holds cur for a
    // cycle, so nothing is decided for it ahead. cur_match is exact whenever
    // cur_sure is set, so no row compare sits in front of these registers.
    reg  burst_go;
    reg  may_cmd_go;
    reg  cur_sure;
    wire do_burst    = burst_go;
    wire cur_may_cmd = may_cmd_go;

    wire cur_stays   = cur_valid & cur_sure & ~(do_burst & cur_last);
    wire match_ahead = cur_match & cb_open;
    wire rd_ahead    = ~do_burst & (rd_count <= 4'd1);
    wire wr_ahead    = ~do_burst & (wr_count <= 4'd1);
    wire ok_ahead    = cur_write ? wr_ahead : rd_ahead;
    wire wbuf_ahead  = wbuf_valid | wfetch;
    wire burst_ahead = cur_stays & match_ahead & ~rcd_t[cur_bank][1] &
                       ok_ahead & (~cur_write | wbuf_ahead);
    wire may_cmd_ahead = cur_stays & ~do_cur_act & (~match_ahead | ok_ahead);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_go   <= 1'b0;
            may_cmd_go <= 1'b0;
        end else begin
            burst_go   <= burst_ahead;
            may_cmd_go <= may_cmd_ahead;
        end
    end

    // The next access may use a slot only where cur cannot command at all:
    // a ready cur waits for its burst spacing, an unready cur owns the slot.
    // nxt_base holds the terms that do not depend on the command choice,
    // taken a cycle ahead. It leaves out the hold after an ACTIVE of nxt,
    // which cmd_after covers.
    reg  nxt_base;
    wire ref_due_next;
    wire nxt_live = nxt_base & ~cur_may_cmd;
    wire nxt_pre_go = nxt_live & ~cmd_after & ~nxt_match;
    wire nxt_act_go = nxt_live & act_free;
    wire do_nxt_pre = nxt_pre_go & nxt_pre_ok;
    wire do_nxt_act = nxt_act_go & nxt_act_ok;

    // Idle bank close
    // A bank that no access in sel, nxt or cur is for is closed in a slot
    // that neither cur nor nxt can use. Most accesses miss their row, so the
    // next one to that bank then needs only its ACTIVE, which fits under a
    // single burst of the access before it. The banks that may close are
    // worked out a cycle ahead, and the slot from registered flags only.
    reg  [3:0] idle_bank;
    reg        idle_any;
    wire nxt_quiet  = ~nxt_base | (~nxt_act_ok & (nxt_match | ~nxt_pre_ok));
    wire idle_slot  = idle_any & ~cur_may_cmd & nxt_quiet;
    wire do_idle_pre = idle_slot & ~cmd_after;

    // Refresh and initialisation take their bank conditions a cycle ahead
    // too, under the same hold after a command. A burst holds off the
    // PRECHARGE of a refresh for a cycle, since it extends tRAS.
    reg  all_pre_ok;
    reg  all_idle_ok;
    wire ref_hold   = ref_due & ~cur_valid;
    wire all_ras_ok = &ras_ok;
    wire all_rc_ok  = &rc_ok;
    reg  ref_pre_want;
    reg  ref_want;
    wire do_ref_pre = ref_pre_want & ~cmd_after;
    wire do_ref     = ref_want & ~cmd_after;

    // Warm start
    // warm is set once the SDRAM has been initialised and has no reset, so it
    // survives a reset of this domain alone. The rows left open by the
    // traffic that the reset cut are then closed in the first cycle after
    // the release, and the power-up wait is skipped: the SDRAM kept its
    // contents and mode but got no refresh meanwhile, and a 100 us wait on
    // top of the refreshes already owed ran past the eight that may be
    // postponed. The initial refreshes that follow catch up. A first start
    // is unchanged.
    reg  warm;
    reg  warm_closed;
    wire warm_pre = init_state[I_WAIT] & warm & ~warm_closed;

    // power-up value of the flip-flop
    initial warm = 1'b0;

    always @(posedge clk) begin
        if (init_done)
            warm <= 1'b1;
    end

    wire init_pre = init_state[I_PRE];
    wire init_ref = init_state[I_REF] & ~cmd_after & all_idle_ok;
    wire init_mrs = init_state[I_MRS] & ~cmd_after & all_idle_ok;
    wire pre_all  = init_pre | do_ref_pre | warm_pre;
    wire ref_any  = init_ref | do_ref;

    wire do_act = do_cur_act | do_nxt_act;
    wire [3:0] act_bank = ({4{cur_act_go}} & cur_act_bank) | ({4{nxt_act_go}} & nxt_act_bank);
    wire [3:0] pre_bank = ({4{cur_pre_go}} & cur_pre_bank) | ({4{nxt_pre_go}} & nxt_pre_bank) |
                          ({4{do_idle_pre}} & idle_bank) | {4{pre_all}};

    wire promote   = nxt_valid & ~nxt_stale & ~cur_valid & ~ref_due;
    wire nxt_drop  = nxt_valid & nxt_stale;
    wire nxt_open  = ~nxt_valid | promote | nxt_drop;
    wire sel_move  = sel_valid & nxt_open;

    // Overtake
    // A picked access that is SWAP_MARGIN units shorter of slack than the
    // one in nxt changes places with it while nxt waits, so a long access
    // that has time in hand does not hold a pressed read for its whole
    // length. Only an access with more than RUN_SLACK is moved back, and two
    // writes never change places, which keeps writes in order and bounds the
    // wait of due requests. The decision is taken a cycle ahead, with one
    // unit more, since a unit may tick in between.
    reg  [6:0] sel_slack;
    reg  [6:0] nxt_slack;
    reg        swap_q;
    wire swap     = swap_q & ~nxt_open;
    wire nxt_load = sel_move | swap;

    // A bank may close in the next cycle if it is open past tRAS and tWR
    // and no access in sel, nxt or cur is for it. No bank closes while a
    // picked record is on its way to sel, because that record comes out of
    // the access table's block RAM too late to be compared.
    wire [3:0] busy_banks = ({4{cur_valid}} & (4'b0001 << cur_bank)) | ({4{nxt_valid}} & (4'b0001 << nxt_bank)) |
                            ({4{sel_valid}} & (4'b0001 << sel_bank));
    wire [3:0] idle_free  = {4{run & ~p_valid & ~p_read & ~ref_due_next}} & bank_open & ras_soon & ~busy_banks;

    // A burst of cur also holds off a PRECHARGE from nxt to the same bank,
    // which is possible in the cycle after cur's last burst.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_pre_ok <= 1'b0;
            cur_act_ok <= 1'b0;
            nxt_pre_ok <= 1'b0;
            nxt_act_ok <= 1'b0;
            cur_act_bank <= 4'd0;
            cur_pre_bank <= 4'd0;
            nxt_act_bank <= 4'd0;
            nxt_pre_bank <= 4'd0;
            all_pre_ok <= 1'b0;
            all_idle_ok <= 1'b0;
            ref_pre_want <= 1'b0;
            ref_want     <= 1'b0;
            idle_bank    <= 4'd0;
            idle_any     <= 1'b0;
        end else begin
            cur_pre_ok <= cb_open & ras_soon[cur_bank];
            cur_act_ok <= ~cb_open & rc_soon[cur_bank];
            nxt_pre_ok <= nb_open & ras_soon[nxt_bank] & ~(do_burst & (cur_bank == nxt_bank));
            nxt_act_ok <= ~nb_open & rc_soon[nxt_bank];
            cur_act_bank <= {4{~cb_open}} & rc_soon & (4'b0001 << cur_bank);
            cur_pre_bank <= {4{cb_open}} & ras_soon & (4'b0001 << cur_bank);
            nxt_act_bank <= {4{~nb_open}} & rc_soon & (4'b0001 << nxt_bank);
            nxt_pre_bank <= {4{nb_open & ~(do_burst & (cur_bank == nxt_bank))}} & ras_soon & (4'b0001 << nxt_bank);
            all_pre_ok <= (|bank_open) & (&ras_soon) & ~do_burst;
            // A refresh goes out a cycle after its conditions hold. While a
            // refresh is due and no access is in cur, no ACTIVE can start,
            // so the conditions still hold unless a command went out.
            ref_pre_want <= run & ref_hold & ~cmd_after & all_pre_ok;
            // one bank at a time, the lowest that may close
            idle_bank <= idle_free & ~(idle_free << 1) & ~(idle_free << 2) & ~(idle_free << 3);
            idle_any  <= |idle_free;
            ref_want     <= run & ref_hold & ~cmd_after & all_idle_ok;
            all_idle_ok <= ~(|bank_open) & (&rc_soon);
        end
    end

    // command register, {cs_n, ras_n, cas_n, we_n}
    wire cmd_pre = pre_all | do_cur_pre | do_nxt_pre | do_idle_pre;
    reg [3:0]  cmd_q;

    // RAS# low on the command register marks the cycle after a PRECHARGE,
    // ACTIVE, REFRESH or mode load.
    assign cmd_after = ~cmd_q[2];
    assign act_free  = cmd_q[2] & rrd_ok;
    reg [1:0]  ba_q;
    wire [1:0] idle_bank_number = {idle_bank[3] | idle_bank[2], idle_bank[3] | idle_bank[1]};
    reg [11:0] a_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_q <= CMD_INHIBIT;
            ba_q  <= 2'd0;
            a_q   <= 12'd0;
        end else begin
            // The bank and row follow the registered slot owner, not the
            // command itself. cur commands only in a slot that it owns, and
            // nxt never does, so the address differs only under a NOP.
            ba_q  <= cur_may_cmd ? cur_bank : idle_slot ? idle_bank_number : nxt_bank;
            a_q   <= do_burst ? {3'd0, cur_col, 2'b00} : (cur_may_cmd ? cur_row : nxt_row);
            // A PRECHARGE reads only A10, so A10 is cleared where the bank
            // is open and the row bits are left as they are, which keeps the
            // slot decision of nxt out of the address path.
            a_q[10] <= ~do_burst & (cur_may_cmd ? cur_row[10] & ~cb_open : ~idle_slot & nxt_row[10] & ~nb_open);
            if (pre_all)
                a_q <= 12'h400;
            else if (init_mrs)
                a_q <= MODE_WORD;

            // At most one command is chosen in a cycle, so each command pin
            // is an OR of the commands that drive it low.
            cmd_q <= {init_state[I_WAIT] & ~pre_all,
                      ~(cmd_pre | ref_any | init_mrs | do_act),
                      ~(ref_any | init_mrs | do_burst),
                      ~(cmd_pre | init_mrs | (do_burst & cur_write))};
        end
    end

    // write data and masks, aligned with the command register
    reg [95:0] wshift;
    reg [11:0] wmask_shift;
    reg [1:0]  wwords;
    reg [31:0] dq_q;
    reg [3:0]  dqm_q;
    reg        dq_oe_q;

    function [15:0] beat_mask;
        input first_beat;
        input last_beat;
        input [3:0] first;
        input [3:0] lastb;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                beat_mask[k] = (first_beat && k < first) || (last_beat && k > lastb);
        end
    endfunction

    wire write_issue = do_burst & cur_write;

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
            dq_q        <= 32'd0;
            dqm_q       <= 4'hF;
            dq_oe_q     <= 1'b0;
        end else begin
            wfetch <= wm_en;
            if (wfetch) begin
                wbuf_valid <= 1'b1;
                wbuf       <= wm_data;
                wmask      <= beat_mask(cur_beat == 4'd0, cur_last, cur_first, cur_lastb);
            end
            // The shifter follows wbuf while idle, so a WRITE only starts the count.
            if (write_issue)
                wbuf_valid <= 1'b0;
            if (wwords == 2'd0) begin
                wshift      <= wbuf[127:32];
                wmask_shift <= wmask[15:4];
                wwords      <= write_issue ? 2'd3 : 2'd0;
            end else begin
                // The top word is held rather than cleared, which saves a
                // LUT a bit. It never reaches dq_q before the next load.
                wshift      <= {wshift[95:64], wshift[95:32]};
                wmask_shift <= {wmask_shift[11:8], wmask_shift[11:4]};
                wwords      <= wwords - 1'b1;
            end

            dq_q    <= (wwords != 2'd0) ? wshift[31:0] : wbuf[31:0];
            dqm_q   <= !run ? 4'hF : (wwords != 2'd0) ? wmask_shift[3:0] : write_issue ? wmask[3:0] : 4'h0;
            dq_oe_q <= write_issue | (wwords != 2'd0);
        end
    end

    // The reset reaches the pads around the registers, so the output cells
    // take command inhibit, DQM high and no drive on the first edge in reset
    // whatever the registers hold at power-up.
    assign pad_cke   = 1'b1;
    assign pad_cmd   = cmd_q | {4{~rst_n}};
    assign pad_ba    = ba_q;
    assign pad_a     = a_q;
    assign pad_dqm   = dqm_q | {4{~rst_n}};
    assign pad_dq_o  = dq_q;
    assign pad_dq_oe = dq_oe_q & rst_n;

    // access stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_valid <= 1'b0;
            sel       <= {AW{1'b0}};
            sel_slack <= 7'd0;
            nxt_slack <= 7'd0;
            swap_q    <= 1'b0;
            pick_soon <= 1'b1;
            nxt_valid <= 1'b0;
            nxt       <= {AW{1'b0}};
            nxt_stale <= 1'b0;
            nxt_match <= 1'b0;
            nxt_fresh <= 1'b0;
            nxt_base  <= 1'b0;
            cur_valid <= 1'b0;
            cur       <= {AW{1'b0}};
            cur_match <= 1'b0;
            cur_sure  <= 1'b0;
            cur_live  <= 1'b0;
            cur_beat  <= 4'd0;
            cur_last  <= 1'b0;
            cur_col   <= 7'd0;
        end else begin
            // An access of an old epoch is dropped from nxt, which keeps the
            // block RAM output off the compare.
            if (p_read) begin
                sel_valid <= 1'b1;
                sel       <= p_record;
                sel_slack <= p_slack;
            end else if (swap) begin
                sel       <= nxt;
                sel_slack <= nxt_slack;
            end else if (sel_move) begin
                sel_valid <= 1'b0;
            end else if (unit_tick && sel_slack != 7'd0) begin
                sel_slack <= count_down(sel_slack);
            end
            swap_q <= sel_valid & nxt_valid & ~p_read & ~nxt_load & ~nxt_open & ~swap_q &
                      ~(sel_write & nxt_write) & (nxt_slack > RUN_SLACK + 1) &
                      ({1'b0, sel_slack} + SWAP_MARGIN < {1'b0, nxt_slack});
            pick_soon <= (~nxt_valid | ~cur_valid | promote | (cur_nb1 - cur_beat <= 4'd1)) & ~flush;

            // Row matches are compared from registered state, so each is
            // one cycle old; an access is held for the cycle after it loads
            // and after an ACTIVE to its bank, when the match is not yet valid.
            if (nxt_load) begin
                nxt_valid <= 1'b1;
                nxt       <= sel;
                nxt_slack <= sel_slack;
                nxt_stale <= (sel_epoch != epoch);
            end else begin
                if (unit_tick && nxt_slack != 7'd0)
                    nxt_slack <= count_down(nxt_slack);
                if (promote || nxt_drop)
                    nxt_valid <= 1'b0;
                nxt_stale <= (nxt_epoch != epoch);
            end
            nxt_match <= (bank_row[nxt_bank] == nxt_row);
            nxt_fresh <= ~nxt_load & ~do_nxt_act & ~(do_cur_act & (cur_bank == nxt_bank));
            nxt_base  <= ~ref_due_next & ~nxt_load & nxt_valid & ~promote & ~nxt_drop &
                         (nxt_epoch == epoch) & ~(cur_valid & ~(do_burst & cur_last) & (nxt_bank == cur_bank));

            if (promote) begin
                cur_valid <= 1'b1;
                cur       <= nxt;
                cur_beat  <= 4'd0;
                cur_last  <= (nxt_nb1 == 4'd0);
                cur_col   <= nxt[AW-18:AW-24];
            end else if (do_burst) begin
                cur_beat <= cur_beat + 1'b1;
                cur_col  <= cur_col + 1'b1;
                cur_last <= (cur_beat + 4'd1 == cur_nb1);
                if (cur_last)
                    cur_valid <= 1'b0;
            end
            // On a promote the match of nxt is carried over, and it is sure
            // only if nxt was fresh. Otherwise cur waits a cycle more and
            // takes the match that nxt_match then holds for it. Later only
            // an ACTIVE of cur itself can change the row of its bank.
            if (promote) begin
                cur_match <= do_nxt_act | nxt_match;
                cur_sure  <= do_nxt_act | nxt_fresh;
            end else begin
                cur_match <= cur_sure ? (do_cur_act | cur_match) : nxt_match;
                cur_sure  <= 1'b1;
            end
            // cur_live stands for cur_valid and the hold after a load
            // or an ACTIVE of cur, taken a cycle ahead.
            cur_live  <= cur_valid & ~(do_burst & cur_last) & ~promote & ~do_cur_act & cur_sure;
        end
    end

    // timers
    // A burst holds its bank open for its four words, a write for tWR more.
    wire [RAS_W-1:0] burst_hold = cur_write ? ON_WRH[RAS_W-1:0] : ON_RDH[RAS_W-1:0];
    integer k;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_open <= 4'd0;
            rrd_t     <= {RRD_W{1'b0}};
            rd_count  <= 4'd0;
            wr_count  <= 4'd0;
            rd_ok     <= 1'b1;
            wr_ok     <= 1'b1;
            for (k = 0; k < 4; k = k + 1) begin
                bank_row[k] <= 12'd0;
                rcd_t[k]    <= {RCD_W{1'b0}};
                ras_t[k]    <= {RAS_W{1'b0}};
                rc_t[k]     <= {RC_W{1'b0}};
            end
        end else begin
            rrd_t <= (rrd_t >> 1) | (do_act ? ON_RRD[RRD_W-1:0] : {RRD_W{1'b0}});

            // burst spacing: four cycles after any burst, a read-to-write gap
            if (do_burst) begin
                rd_count <= 4'd3;
                rd_ok    <= 1'b0;
                wr_count <= cur_write ? 4'd3 : RD_TO_WR[3:0] - 4'd1;
                wr_ok    <= 1'b0;
            end else begin
                rd_count <= (rd_count == 4'd0) ? 4'd0 : rd_count - 1'b1;
                rd_ok    <= (rd_count <= 4'd1);
                wr_count <= (wr_count == 4'd0) ? 4'd0 : wr_count - 1'b1;
                wr_ok    <= (wr_count <= 4'd1);
            end

            for (k = 0; k < 4; k = k + 1) begin
                if (act_bank[k]) begin
                    bank_open[k] <= 1'b1;
                    bank_row[k]  <= do_cur_act ? cur_row : nxt_row;
                end
                if (pre_bank[k])
                    bank_open[k] <= 1'b0;
                rcd_t[k] <= (rcd_t[k] >> 1) | (act_bank[k] ? ON_RCD[RCD_W-1:0] : {RCD_W{1'b0}});
                ras_t[k] <= (ras_t[k] >> 1) | (act_bank[k] ? ON_RAS[RAS_W-1:0] : {RAS_W{1'b0}}) |
                            ((do_burst && cur_bank == k[1:0]) ? burst_hold : {RAS_W{1'b0}});
                rc_t[k]  <= (rc_t[k] >> 1) | (act_bank[k] ? ON_RC[RC_W-1:0] : {RC_W{1'b0}}) |
                            (ref_any ? ON_RFC[RC_W-1:0] : {RC_W{1'b0}}) |
                            (init_mrs ? ON_MRD[RC_W-1:0] : {RC_W{1'b0}}) |
                            (pre_bank[k] ? ON_RP[RC_W-1:0] : {RC_W{1'b0}});
            end
        end
    end

    // initialisation and refresh timing
    // A refresh falls due every T_REFI cycles and is issued when the queued
    // accesses can spare it, or at once when REF_POSTPONE are owed.
    reg [10:0] refi_count;
    reg [3:0]  ref_owed;
    wire ref_quiet = (~reads_pending | (read_slack >= REF_SLACK)) &
                     (wq_empty | (wq_slack >= REF_SLACK)) & (dwq_empty | (dwq_slack >= REF_SLACK)) &
                     ~p_valid & ~p_read & ~sel_valid & ~nxt_valid;
    wire ref_tick  = run & (refi_count == 11'd0);
    reg  ref_ask;
    assign ref_due_next = ~do_ref & (ref_due | ref_ask);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_state      <= 6'b000001;
            init_count      <= INIT_WAIT[15:0];
            init_count_zero <= 1'b0;
            init_refs       <= INIT_REFRESH[3:0];
            init_done       <= 1'b0;
            warm_closed     <= 1'b0;
            refi_count      <= T_REFI[10:0];
            ref_owed        <= 4'd0;
            ref_due         <= 1'b0;
            ref_ask         <= 1'b0;
        end else begin
            init_count      <= (init_count == 16'd0) ? 16'd0 : init_count - 1'b1;
            init_count_zero <= (init_count <= 16'd1);
            if (init_state[I_WAIT] && (init_count_zero || warm_closed))
                init_state <= 6'b000010;
            if (warm_pre)
                warm_closed <= 1'b1;
            if (init_state[I_PRE])
                init_state <= 6'b000100;
            if (init_ref) begin
                init_refs <= init_refs - 1'b1;
                if (init_refs == 4'd1)
                    init_state <= 6'b001000;
            end
            if (init_mrs)
                init_state <= 6'b010000;
            if (init_state[I_MRD] && all_rc_ok) begin
                init_state <= 6'b100000;
                init_done  <= 1'b1;
            end

            if (run)
                refi_count <= ref_tick ? T_REFI[10:0] : refi_count - 1'b1;
            ref_owed <= ref_owed + {3'd0, ref_tick} - {3'd0, do_ref};
            ref_due <= ref_due_next;
            ref_ask <= (ref_owed != 4'd0) & ~do_ref & (ref_quiet | (ref_owed >= REF_POSTPONE));
        end
    end

    // read capture and completions, timed from the command register

    // Read data pass two fabric registers after the input cell, so that the
    // read-slot RAM and the capture registers may sit anywhere. With one
    // register, the routed image of 84aa91b placed it by the capture logic
    // and the net from the input cell was 7.4 to 8.5 ns on seeds 2 and 4.
    // Neither register is reset, like the input cell's data.
    reg [31:0] dq_pad_q;
    reg [31:0] dq_in_q;
    always @(posedge clk) begin
        dq_pad_q <= pad_dq_i;
        dq_in_q  <= dq_pad_q;
    end
    reg [CAP_LAT-1:0] mark_read;
    reg [CAP_LAT-1:0] mark_write;
    reg [12:0]        mark_info [0:CAP_LAT-1];
    reg [1:0]         cap_words;
    reg               cap_busy;
    reg [12:0]        cap_info;
    reg [95:0]        cap_data;

    // info {epoch, id, beat, last}
    integer m;
    wire [12:0] issue_info = {cur_epoch, cur_id, cur_beat, cur_last};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_read  <= {CAP_LAT{1'b0}};
            mark_write <= {CAP_LAT{1'b0}};
            for (m = 0; m < CAP_LAT; m = m + 1)
                mark_info[m] <= 13'd0;
        end else begin
            mark_read  <= {mark_read[CAP_LAT-2:0],  do_burst & ~cur_write};
            mark_write <= {mark_write[CAP_LAT-2:0], do_burst & cur_write & cur_last};
            mark_info[0] <= issue_info;
            for (m = 1; m < CAP_LAT; m = m + 1)
                mark_info[m] <= mark_info[m-1];
        end
    end

    // The last word is flagged a cycle ahead, so the completion FIFO's write
    // side starts one LUT level from a flop.
    wire cap_start = mark_read[CAP_LAT-1];
    reg  cap_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_busy  <= 1'b0;
            cap_end   <= 1'b0;
            cap_words <= 2'd0;
            cap_info  <= 13'd0;
            cap_data  <= 96'd0;
        end else begin
            cap_end <= ~cap_start & cap_busy & (cap_words == 2'd2);
            if (cap_start) begin
                cap_busy  <= 1'b1;
                cap_words <= 2'd1;
                cap_info  <= mark_info[CAP_LAT-1];
                cap_data[31:0] <= dq_in_q;
            end else if (cap_busy) begin
                cap_words <= cap_words + 1'b1;
                if (cap_words == 2'd1)
                    cap_data[63:32] <= dq_in_q;
                if (cap_words == 2'd2)
                    cap_data[95:64] <= dq_in_q;
                if (cap_words == 2'd3)
                    cap_busy <= 1'b0;
            end
        end
    end

    assign rm_en   = cap_end;
    assign rm_addr = {cap_info[9:5], cap_info[4:1]};
    assign rm_data = {dq_in_q, cap_data};

    // Completion, registered a cycle ahead
    // The completion of the next cycle is known now: the capture end is
    // flagged ahead, the write marks are a shift register and the epoch
    // steps only on a core reset seen now. The FIFO write side then starts
    // at a flop, and the completion leaves in the same cycle as before.
    wire       read_done_ahead  = ~cap_start & cap_busy & (cap_words == 2'd2) & cap_info[0];
    wire       write_done_ahead = mark_write[CAP_LAT-2];
    wire [7:0] done_tag_ahead   = read_done_ahead ? cap_info[12:5] : mark_info[CAP_LAT-2][12:5];
    wire [1:0] epoch_ahead      = (core_alive_q && !core_alive) ? {epoch[0], ~epoch[1]} : epoch;
    reg        done_valid;
    reg  [7:0] done_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_tag   <= 8'd0;
        end else begin
            done_valid <= (read_done_ahead | write_done_ahead) & (done_tag_ahead[7:6] == epoch_ahead);
            done_tag   <= done_tag_ahead;
        end
    end

    assign cq_valid = done_valid;
    assign cq_data  = done_tag;

`ifndef SYNTHESIS
    // direct forms, checked against the registered ones every cycle
    wire read_done_direct  = cap_end & cap_info[0];
    wire write_done_direct = mark_write[CAP_LAT-1];
    wire [7:0] tag_direct  = read_done_direct ? cap_info[12:5] : mark_info[CAP_LAT-1][12:5];
    wire cq_valid_direct   = (read_done_direct | write_done_direct) & (tag_direct[7:6] == epoch);
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && (cq_valid != cq_valid_direct || (cq_valid && cq_data != tag_direct)))
            $fatal(1, "ERROR hme_sdc: registered completion %0d tag %0h, direct %0d %0h",
                   cq_valid, cq_data, cq_valid_direct, tag_direct);
    end

    // cur_match is exact while cur_sure is set, and nxt_base is the
    // direct form less the hold after an ACTIVE of nxt
    reg loaded;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            loaded <= 1'b0;
        else
            loaded <= nxt_load;
    end
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && cur_valid && cur_sure && cur_match != (bank_row[cur_bank] == cur_row))
            $fatal(1, "ERROR hme_sdc: row match of cur %0d, direct %0d", cur_match, bank_row[cur_bank] == cur_row);
        if (rst_n && run && nxt_base != (nxt_valid & ~loaded & ~nxt_stale & ~same_bank & ~ref_due))
            $fatal(1, "ERROR hme_sdc: nxt_base %0d, direct %0d", nxt_base,
                   nxt_valid & ~loaded & ~nxt_stale & ~same_bank & ~ref_due);
    end

    // one command a cycle, and the pins carry it as the priority form would
    reg [3:0] cmd_direct;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_direct <= CMD_INHIBIT;
        end else begin
            cmd_direct <= init_state[I_WAIT] ? CMD_INHIBIT : CMD_NOP;
            if (pre_all)
                cmd_direct <= CMD_PRE;
            else if (ref_any)
                cmd_direct <= CMD_REF;
            else if (init_mrs)
                cmd_direct <= CMD_MRS;
            else if (do_burst)
                cmd_direct <= cur_write ? CMD_WRITE : CMD_READ;
            else if (do_act)
                cmd_direct <= CMD_ACT;
            else if (do_cur_pre || do_nxt_pre || do_idle_pre)
                cmd_direct <= CMD_PRE;
        end
    end
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && ({3'd0, cmd_pre} + {3'd0, ref_any} + {3'd0, init_mrs} + {3'd0, do_burst} + {3'd0, do_act}) > 4'd1)
            $fatal(1, "ERROR hme_sdc: commands meet, pre %0d ref %0d mrs %0d burst %0d act %0d",
                   cmd_pre, ref_any, init_mrs, do_burst, do_act);
        if (rst_n && cmd_q != cmd_direct)
            $fatal(1, "ERROR hme_sdc: command %b, priority form %b", cmd_q, cmd_direct);
    end

    // the per-bank copies of the flags, and the free slot for an ACTIVE
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && act_free && (cmd_after || !rrd_ok))
            $fatal(1, "ERROR hme_sdc: ACTIVE slot free after a command or inside tRRD");
        if (rst_n && cur_live && (cur_act_bank != ({3'd0, cur_act_ok} << cur_bank) ||
                                  cur_pre_bank != ({3'd0, cur_pre_ok} << cur_bank)))
            $fatal(1, "ERROR hme_sdc: bank flags of cur disagree");
        if (rst_n && nxt_live && (nxt_act_bank != ({3'd0, nxt_act_ok} << nxt_bank) ||
                                  nxt_pre_bank != ({3'd0, nxt_pre_ok} << nxt_bank)))
            $fatal(1, "ERROR hme_sdc: bank flags of nxt disagree");
    end

    // so must the refresh and initialisation conditions
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && !cmd_after && ((ref_hold || init_state[I_REF] || init_state[I_MRS]) &&
                                    (all_pre_ok != ((|bank_open) & all_ras_ok) ||
                                     all_idle_ok != (~(|bank_open) & all_rc_ok))))
            $fatal(1, "ERROR hme_sdc: refresh flags %0d %0d, direct %0d %0d", all_pre_ok, all_idle_ok,
                   (|bank_open) & all_ras_ok, ~(|bank_open) & all_rc_ok);
    end

    // The bank flags of cur and nxt must give the bank timers' own answer
    // in every cycle that does not follow a command. A PRECHARGE flag only
    // counts while the row does not match, because a burst of the access
    // itself extends tRAS without clearing it.
    wire cur_pre_direct = cb_open & ras_ok[cur_bank];
    wire cur_act_direct = ~cb_open & rc_ok[cur_bank];
    wire nxt_pre_direct = nb_open & ras_ok[nxt_bank];
    wire nxt_act_direct = ~nb_open & rc_ok[nxt_bank];
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && !cmd_after && ((cur_live && ((!cur_match && cur_pre_ok != cur_pre_direct) || cur_act_ok != cur_act_direct)) ||
                                    (nxt_live && ((!nxt_match && nxt_pre_ok != nxt_pre_direct) || nxt_act_ok != nxt_act_direct))))
            $fatal(1, "ERROR hme_sdc: bank flags cur %0d %0d nxt %0d %0d, direct %0d %0d %0d %0d",
                   cur_pre_ok, cur_act_ok, nxt_pre_ok, nxt_act_ok,
                   cur_pre_direct, cur_act_direct, nxt_pre_direct, nxt_act_direct);
    end

    wire burst_direct = cur_live & cur_ready & rcd_ok[cur_bank] &
                        (cur_write ? (wr_ok & wbuf_valid) : rd_ok);
    wire may_cmd_direct = cur_live & (~cur_ready | (cur_write ? wr_ok : rd_ok));
    wire cap_end_direct = cap_busy & (cap_words == 2'd3);
    // an overtake never reorders two writes and moves back only an access
    // with more than RUN_SLACK
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && swap && ((sel_write && nxt_write) || nxt_slack <= RUN_SLACK || !sel_valid || !nxt_valid))
            $fatal(1, "ERROR hme_sdc: overtake of %0d units by %0d units, writes %0d %0d",
                   nxt_slack, sel_slack, nxt_write, sel_write);
    end

    // an idle close meets no other command and closes a bank that is open
    // past tRAS and tWR and that no picked access is for
    wire [3:0] idle_direct = bank_open & ras_ok & ~busy_banks;
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && do_idle_pre && (cur_cmd || do_burst || do_nxt_pre || do_nxt_act || pre_all || ref_any || init_mrs ||
                                     (idle_bank & ~idle_direct) != 4'd0 || $countones(idle_bank) != 1))
            $fatal(1, "ERROR hme_sdc: idle close of banks %b, may close %b", idle_bank, idle_direct);
    end

    // the address takes the slot owner, so a command must come from it
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && ((cur_cmd || do_burst) && !cur_may_cmd || (do_nxt_pre || do_nxt_act) && cur_may_cmd))
            $fatal(1, "ERROR hme_sdc: command from an access that does not own the slot");
    end

    always @(posedge clk or negedge rst_n) begin
        if (rst_n && (burst_go != burst_direct || may_cmd_go != may_cmd_direct ||
                      cap_end != cap_end_direct))
            $fatal(1, "ERROR hme_sdc: registered burst %0d slot %0d end %0d, direct %0d %0d %0d",
                   burst_go, may_cmd_go, cap_end, burst_direct, may_cmd_direct, cap_end_direct);
    end

    // a flush leaves the intake, pool, queues and pick idle
    reg flush_q;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            flush_q <= 1'b0;
        else
            flush_q <= flush;
    end
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && flush_q && !flush &&
                (in_valid || cost_valid || add_valid || pool_valid != 32'd0 || !best[13] || !second[5] ||
                 !wq_empty || !dwq_empty || !drq_empty || wq_id_ok || dwq_id_ok || read_force ||
                 drq_held || wr_mode || p_valid || p_read))
            $fatal(1, "ERROR hme_sdc: intake, pool or pick still busy at the end of a core reset flush");
    end

    // the access table has no bypass, so a picked record must not be written
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && in_valid && p_valid && in_id == p_id)
            $fatal(1, "ERROR hme_sdc: record %0d picked as it is written", in_id);
    end
`endif

    // core reset epoch and readiness
    reg cur_stale;
    reg flight_stale;
    integer f;
    reg flight_old;
    always @(*) begin
        flight_old = cap_busy & (cap_info[12:11] != epoch);
        for (f = 0; f < CAP_LAT; f = f + 1)
            flight_old = flight_old | ((mark_read[f] | mark_write[f]) & (mark_info[f][12:11] != epoch));
    end

    // The epoch has no reset. A reset of this domain alone then leaves it
    // where the core side's copy is, so that copy never passes through a
    // mix of old and new bits while completions still reach the core.
    always @(posedge clk) begin
        if (core_alive_q && !core_alive)
            epoch <= {epoch[0], ~epoch[1]};
    end

    // power-up value of the epoch
    initial epoch = 2'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive_q <= 1'b0;
            core_ok      <= 1'b0;
            cur_stale    <= 1'b0;
            flight_stale <= 1'b0;
        end else begin
            core_alive_q <= core_alive;
            cur_stale    <= cur_valid & (cur_epoch != epoch);
            flight_stale <= flight_old;
            // Only an access already under way is waited for, because it still
            // reads a write slot or fills a read slot; older ones in sel and
            // nxt are dropped by their epoch.
            core_ok <= core_alive & core_alive_q & init_done & ~cur_stale & ~flight_stale;
        end
    end

    // counters
    reg [31:0] count_busy, count_act, count_turn, count_ref, count_burst;
    reg [31:0] gray_busy, gray_act, gray_turn, gray_ref, gray_burst;
    reg        last_dir_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gray_busy      <= 32'd0;
            gray_act       <= 32'd0;
            gray_turn      <= 32'd0;
            gray_ref       <= 32'd0;
            gray_burst     <= 32'd0;
            last_dir_write <= 1'b0;
        end else begin
            if (do_burst)
                last_dir_write <= cur_write;
            gray_busy <= count_busy ^ (count_busy >> 1);
            gray_act  <= count_act  ^ (count_act  >> 1);
            gray_turn <= count_turn ^ (count_turn >> 1);
            gray_ref  <= count_ref  ^ (count_ref  >> 1);
            gray_burst <= count_burst ^ (count_burst >> 1);
        end
    end

    // Cleared synchronously, as on the core side, by the clear or by a flag
    // that the reset sets.
    reg counter_zero;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            counter_zero <= 1'b1;
        else
            counter_zero <= 1'b0;
    end

    always @(posedge clk) begin
        if (counter_zero || clear_counters) begin
            count_busy <= 32'd0;
            count_act  <= 32'd0;
            count_turn <= 32'd0;
            count_ref  <= 32'd0;
            count_burst <= 32'd0;
        end else begin
            if (cur_valid || ref_hold)
                count_busy <= count_busy + 1'b1;
            if (do_act)
                count_act <= count_act + 1'b1;
            if (do_burst && cur_write != last_dir_write)
                count_turn <= count_turn + 1'b1;
            if (do_ref)
                count_ref <= count_ref + 1'b1;
            if (do_burst)
                count_burst <= count_burst + 1'b1;
        end
    end

    assign counters_gray = {gray_burst, gray_ref, gray_turn, gray_act, gray_busy};

endmodule
