// 32-bit SDR SDRAM, 4 banks x 4,096 rows x 512 columns, with timing checks

`timescale 1ns / 1ps
//
// Commands are sampled on the rising edge of the SDRAM clock pin. Read data
// is driven from T_AC after the edge before it is due until T_OH after the
// edge where it is due, and a random word is driven outside that window, so
// a controller that captures on the wrong edge reads garbage.

module sdram_model #(
    parameter string NAME        = "sdram",
    parameter int    CAS_LATENCY = 3,
    parameter real   T_CK        = 7.5,      // ns
    parameter real   T_AC        = 5.4,
    parameter real   T_OH        = 2.5,
    parameter real   T_RCD       = 18.0,
    parameter real   T_RP        = 18.0,
    parameter real   T_RAS       = 42.0,
    parameter real   T_RAS_MAX   = 100000.0,
    parameter real   T_RC        = 60.0,
    parameter real   T_RRD       = 12.0,
    parameter real   T_WR        = 15.0,
    parameter real   T_RFC       = 60.0,
    parameter int    T_MRD_CK    = 2,
    parameter real   T_INIT      = 100000.0, // power-up wait
    parameter int    INIT_REFRESH = 2,
    parameter real   T_REFI      = 15625.0,  // 64 ms / 4,096 rows
    parameter int    REF_POSTPONE = 8,       // refreshes that may be owed
    parameter real   T_REF       = 64.0e6
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [11:0] a,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_o,
    input  wire        dq_oe,
    output logic [31:0] dq_i
);

    import tb_pkg::*;

    localparam int ROWS = 4096;
    localparam int COLS = 512;

    // storage, 2^23 words
    bit [31:0] mem [0:(1 << 23) - 1];

    function automatic int word_index(int bank, int row, int col);
        return (bank << 21) | (row << 9) | col;
    endfunction

    // bank state
    bit        open_row_valid [4];
    int        open_row       [4];
    realtime   t_act          [4];
    realtime   t_pre          [4];
    realtime   t_write_end    [4];
    bit        auto_pre       [4];
    realtime   t_last_act;
    realtime   t_last_ref;
    realtime   t_last_mrs;
    int        cycle;
    int        mrs_cycle;

    // initialisation and mode
    typedef enum {POWER_UP, WAIT_PRE, WAIT_REF_MRS, READY} init_t;
    init_t     init_state;
    int        init_refreshes;
    bit        mode_set;
    int        burst_length;
    bit        single_write;

    // refresh accounting
    realtime   t_ready;
    longint    refreshes;
    realtime   row_refreshed [ROWS];
    int        refresh_row;

    // burst engine
    bit        burst_active;
    bit        burst_write;
    int        burst_bank;
    int        burst_row;
    int        burst_col;
    int        burst_left;

    // read pipeline, entry k is due k edges from now
    bit        pipe_valid [CAS_LATENCY + 1];
    bit [31:0] pipe_data  [CAS_LATENCY + 1];
    bit [3:0]  dqm_hist   [3];

    // A command is registered only when CKE was high at the edge before, and
    // the part powers up with CKE taken as low. The pins hold their
    // power-on state until the first clock edge loads them.
    bit        cke_prev;

    bit        drive_next;
    bit [3:0]  next_mask;
    bit [31:0] next_word;
    longint    reads;
    longint    writes;

    function automatic string bank_name(int bank);
        return $sformatf("%s bank %0d", NAME, bank);
    endfunction

    function automatic void violation(string what);
        fail(NAME, what);
    endfunction

    function automatic void check_gap(realtime since, real limit, string what);
        if ($realtime - since < limit * 1.0ns - 0.01ns)
            violation($sformatf("%s violated: %0.2f ns < %0.2f ns", what,
                                ($realtime - since) / 1.0ns, limit));
    endfunction

    function automatic bit all_idle();
        for (int b = 0; b < 4; b++)
            if (open_row_valid[b])
                return 0;
        return 1;
    endfunction

    // auto precharge completes when the burst is done plus tWR for writes
    function automatic void close_burst_bank();
        if (burst_active && auto_pre[burst_bank]) begin
            open_row_valid[burst_bank] = 0;
            auto_pre[burst_bank] = 0;
            t_pre[burst_bank] = burst_write ? $realtime + T_WR * 1.0ns : $realtime;
        end
        burst_active = 0;
    endfunction

    initial begin
        init_state = POWER_UP;
        burst_length = 1;
        for (int b = 0; b < 4; b++) begin
            t_act[b] = -1.0e9;
            t_pre[b] = -1.0e9;
            t_write_end[b] = -1.0e9;
        end
        t_last_act = -1.0e9;
        t_last_ref = -1.0e9;
        t_last_mrs = -1.0e9;
        mrs_cycle = -100;
        dq_i = $urandom;
    end

    localparam bit [2:0] CMD_NOP = 3'b111, CMD_ACT = 3'b011, CMD_READ = 3'b101,
                         CMD_WRITE = 3'b100, CMD_BST = 3'b110, CMD_PRE = 3'b010,
                         CMD_REF = 3'b001, CMD_MRS = 3'b000;

    always @(posedge clk) begin
        int bank;
        bit [2:0] command;
        cycle++;
        bank = int'(ba);
        command = (cs_n || !cke_prev) ? CMD_NOP : {ras_n, cas_n, we_n};
        cke_prev = cke;

        // read pipeline shifts one edge
        for (int k = 0; k < CAS_LATENCY; k++) begin
            pipe_valid[k] = pipe_valid[k + 1];
            pipe_data[k] = pipe_data[k + 1];
        end
        pipe_valid[CAS_LATENCY] = 0;

        // read data due now must not meet the controller on the bus
        if (pipe_valid[0] && dq_oe)
            violation("DQ contention: controller drives while read data is due");

        if (!cke && init_state == READY)
            violation("CKE low (power-down or self refresh) is not modelled");

        // READ, WRITE, BURST TERMINATE and PRECHARGE of its bank cut the running burst
        if (burst_active && (command == CMD_READ || command == CMD_WRITE || command == CMD_BST ||
                             (command == CMD_PRE && (a[10] || bank == burst_bank)))) begin
            if (auto_pre[burst_bank])
                violation("burst with auto precharge interrupted");
            burst_active = 0;
        end

        // burst data phase of the running burst
        if (burst_active) begin
            if (burst_write) begin
                if (!dq_oe && dqm != 4'hF)
                    violation($sformatf("write burst beat without DQ driven, %0d beats left", burst_left));
                for (int lane = 0; lane < 4; lane++)
                    if (!dqm[lane])
                        mem[word_index(burst_bank, burst_row, burst_col)][lane*8 +: 8] = dq_o[lane*8 +: 8];
                t_write_end[burst_bank] = $realtime;
                writes++;
            end else begin
                pipe_valid[CAS_LATENCY] = 1;
                pipe_data[CAS_LATENCY] = mem[word_index(burst_bank, burst_row, burst_col)];
                reads++;
            end
            burst_col = (burst_col & ~(burst_length - 1)) | ((burst_col + 1) & (burst_length - 1));
            burst_left--;
            if (burst_left == 0)
                close_burst_bank();
        end

        // commands
        if (init_state == POWER_UP && command != CMD_NOP) begin
            if ($realtime < T_INIT * 1.0ns)
                violation($sformatf("command %b during the %0.0f ns power-up wait", command, T_INIT));
            else if (command != CMD_PRE || !a[10])
                violation($sformatf("first command after power-up is %b, not PRECHARGE ALL", command));
        end

        if (cycle - mrs_cycle < T_MRD_CK && command != CMD_NOP)
            violation($sformatf("tMRD violated: command %b %0d cycles after MODE REGISTER SET", command, cycle - mrs_cycle));
        if (command != CMD_NOP && command != CMD_BST)
            check_gap(t_last_ref, T_RFC, $sformatf("tRFC (command %b after AUTO REFRESH)", command));

        case (command)
            CMD_ACT: begin
                if (init_state != READY)
                    violation("ACTIVE before initialisation is complete");
                if (open_row_valid[bank])
                    violation($sformatf("ACTIVE to %s with a row open", bank_name(bank)));
                check_gap(t_pre[bank], T_RP, $sformatf("tRP on %s", bank_name(bank)));
                check_gap(t_act[bank], T_RC, $sformatf("tRC on %s", bank_name(bank)));
                check_gap(t_last_act, T_RRD, "tRRD");
                open_row_valid[bank] = 1;
                open_row[bank] = int'(a);
                t_act[bank] = $realtime;
                t_last_act = $realtime;
            end

            CMD_READ, CMD_WRITE: begin
                if (init_state != READY || !mode_set)
                    violation("READ or WRITE before initialisation is complete");
                if (!open_row_valid[bank] || auto_pre[bank])
                    violation($sformatf("%s to %s without an open row",
                              command == CMD_READ ? "READ" : "WRITE", bank_name(bank)));
                check_gap(t_act[bank], T_RCD, $sformatf("tRCD on %s", bank_name(bank)));
                burst_active = 1;
                burst_write = command == CMD_WRITE;
                burst_bank = bank;
                burst_row = open_row[bank];
                burst_col = int'(a[8:0]);
                burst_left = (burst_write && single_write) ? 1 : burst_length;
                auto_pre[bank] = a[10];

                // first beat of a write is on the command edge
                if (burst_write) begin
                    if (!dq_oe && dqm != 4'hF)
                        violation("WRITE without DQ driven");
                    for (int lane = 0; lane < 4; lane++)
                        if (!dqm[lane])
                            mem[word_index(bank, burst_row, burst_col)][lane*8 +: 8] = dq_o[lane*8 +: 8];
                    t_write_end[bank] = $realtime;
                    writes++;
                end else begin
                    pipe_valid[CAS_LATENCY] = 1;
                    pipe_data[CAS_LATENCY] = mem[word_index(bank, burst_row, burst_col)];
                    reads++;
                end
                burst_col = (burst_col & ~(burst_length - 1)) | ((burst_col + 1) & (burst_length - 1));
                burst_left--;
                if (burst_left == 0)
                    close_burst_bank();
            end

            CMD_PRE: begin
                for (int b = 0; b < 4; b++) begin
                    if (!(a[10] || b == bank))
                        continue;
                    if (auto_pre[b])
                        violation($sformatf("PRECHARGE of %s during auto precharge", bank_name(b)));
                    if (open_row_valid[b]) begin
                        check_gap(t_act[b], T_RAS, $sformatf("tRAS on %s", bank_name(b)));
                        check_gap(t_write_end[b], T_WR, $sformatf("tWR on %s", bank_name(b)));
                        t_pre[b] = $realtime;
                    end
                    open_row_valid[b] = 0;
                end
                if (init_state == POWER_UP && a[10] && $realtime >= T_INIT * 1.0ns) begin
                    init_state = WAIT_REF_MRS;
                    init_refreshes = 0;
                    mode_set = 0;
                end
            end

            CMD_REF: begin
                if (!all_idle())
                    violation("AUTO REFRESH with a bank open");
                for (int b = 0; b < 4; b++)
                    check_gap(t_pre[b], T_RP, $sformatf("tRP before AUTO REFRESH on %s", bank_name(b)));
                if (burst_active)
                    violation("AUTO REFRESH during a burst");
                t_last_ref = $realtime;
                if (init_state == WAIT_REF_MRS) begin
                    init_refreshes++;
                    if (init_refreshes >= INIT_REFRESH && mode_set)
                        enter_ready();
                end else if (init_state == READY) begin
                    if ($realtime - row_refreshed[refresh_row] > T_REF * 1.0ns)
                        violation($sformatf("row %0d refreshed after %0.3f ms", refresh_row,
                                  ($realtime - row_refreshed[refresh_row]) / 1.0ms));
                    row_refreshed[refresh_row] = $realtime;
                    refresh_row = (refresh_row + 1) % ROWS;
                    refreshes++;
                end
            end

            CMD_MRS: begin
                if (!all_idle())
                    violation("MODE REGISTER SET with a bank open");
                if (a[6:4] != 3'(CAS_LATENCY))
                    violation($sformatf("mode register CAS latency %0d, the part runs %0d", a[6:4], CAS_LATENCY));
                if (a[3])
                    violation("interleaved burst type is not modelled");
                case (a[2:0])
                    3'd0: burst_length = 1;
                    3'd1: burst_length = 2;
                    3'd2: burst_length = 4;
                    3'd3: burst_length = 8;
                    3'd7: burst_length = COLS;
                    default: violation($sformatf("reserved burst length code %0d", a[2:0]));
                endcase
                single_write = a[9];
                mode_set = 1;
                mrs_cycle = cycle;
                if (init_state == WAIT_REF_MRS && init_refreshes >= INIT_REFRESH)
                    enter_ready();
                else if (init_state == POWER_UP)
                    violation("MODE REGISTER SET before PRECHARGE ALL");
            end

            default: ;
        endcase

        // row held open too long
        for (int b = 0; b < 4; b++)
            if (open_row_valid[b] && $realtime - t_act[b] > T_RAS_MAX * 1.0ns) begin
                violation($sformatf("tRAS max exceeded on %s", bank_name(b)));
                t_act[b] = $realtime;
            end

        // refresh rate, counted from the end of initialisation
        if (init_state == READY) begin
            longint owed;
            owed = longint'(($realtime - t_ready) / (T_REFI * 1.0ns)) - refreshes;
            if (owed > longint'(REF_POSTPONE)) begin
                violation($sformatf("refresh rate: %0d refreshes owed (tREFI %0.0f ns)", owed, T_REFI));
                refreshes = refreshes + owed;
            end
            if ($realtime - row_refreshed[refresh_row] > T_REF * 1.0ns) begin
                violation($sformatf("row %0d not refreshed within %0.0f ms", refresh_row, T_REF / 1.0e6));
                row_refreshed[refresh_row] = $realtime;
            end
        end

        // DQM has a read latency of two edges
        dqm_hist[2] = dqm_hist[1];
        dqm_hist[1] = dqm_hist[0];
        dqm_hist[0] = dqm;

        drive_next = pipe_valid[1];
        next_word = pipe_data[1];
        next_mask = dqm_hist[1];
    end

    task automatic enter_ready();
        init_state = READY;
        t_ready = $realtime;
        refreshes = 0;
        refresh_row = 0;
        for (int r = 0; r < ROWS; r++)
            row_refreshed[r] = $realtime;
        note(NAME, "initialisation complete");
    endtask

    // DQ drive window of the word due at the next edge
    initial forever begin
        @(posedge clk);
        #(T_OH * 1.0ns);
        dq_i = $urandom;
        #((T_AC - T_OH) * 1.0ns);
        if (drive_next) begin
            for (int lane = 0; lane < 4; lane++)
                dq_i[lane*8 +: 8] = next_mask[lane] ? 8'($urandom) : next_word[lane*8 +: 8];
        end
    end

endmodule
