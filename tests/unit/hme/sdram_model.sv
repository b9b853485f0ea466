// Simple SDR SDRAM model for the emulator unit test: 4 banks, 32-bit words,
// CAS latency 3, burst length 4, with command and timing checks.

module sdram_model #(
    parameter ROW_BITS_MODEL = 8,
    parameter T_RCD = 3,
    parameter T_RP  = 3,
    parameter T_RAS = 6,
    parameter T_RC  = 8,
    parameter T_RRD = 2,
    parameter T_WR  = 2,
    parameter T_RFC = 9,
    parameter T_MRD = 2,
    parameter T_REFI = 2083,
    parameter REF_POSTPONE = 8,
    parameter RESET_CLOSE = 16
) (
    input  wire        clk,
    input  wire        ctrl_rst_n,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [11:0] a,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_in,
    input  wire        dq_in_oe,
    output reg  [31:0] dq_out,
    output integer     errors
);

    localparam WORDS = 4 * (1 << ROW_BITS_MODEL) * 512;
    reg [31:0] mem [0:WORDS-1];

    longint cycle = 0;
    reg        open   [0:3];
    reg [11:0] row    [0:3];
    longint    t_act  [0:3];
    longint    t_pre  [0:3];
    longint    t_wend [0:3];
    longint    t_last_act = -100;
    longint    t_last_ref = -100;
    longint    t_mrs = -100;
    longint    refs_run = 0;
    longint    t_first_ref_gap = 0;
    bit        mode_set = 0;
    int        inhibit_run = 0;
    int        init_refs = 0;

    // scheduled read words by cycle, and the write burst under way
    bit        sched_valid [0:15];
    int        sched_addr  [0:15];
    longint    t_burst = -100;
    int        wr_left = 0;
    int        wr_addr = 0;
    bit        driving = 0;

    function automatic int word_index(input [1:0] bank, input [11:0] r, input [8:0] col);
        return {bank, r[ROW_BITS_MODEL-1:0], col};
    endfunction

    task automatic fail(input string what);
        errors = errors + 1;
        $display("[%0t] sdram_model %m: %s", $time, what);
    endtask

    initial begin
        errors = 0;
        dq_out = 32'hx;
        for (int b = 0; b < 4; b++) begin
            open[b] = 0; row[b] = 0; t_act[b] = -100; t_pre[b] = -100; t_wend[b] = -100;
        end
        for (int i = 0; i < 16; i++)
            sched_valid[i] = 0;
        for (int i = 0; i < WORDS; i++)
            mem[i] = 32'hDEAD0000 + i;
    end

    wire [3:0] command = {cs_n, ras_n, cas_n, we_n};

    // The controller's power-up wait after a reset is as long as tRAS max,
    // so a bank left open by the reset must be closed well before the wait
    // ends. The benches shorten the wait, so the model checks the rule
    // itself: every bank open when the controller's reset ends is
    // precharged within RESET_CLOSE cycles.
    reg     ctrl_rst_q = 0;
    longint t_release = -1;
    bit     open_at_release [0:3];

    always @(posedge clk) begin
        ctrl_rst_q <= ctrl_rst_n;
        if (ctrl_rst_n && !ctrl_rst_q) begin
            t_release = cycle;
            for (int b = 0; b < 4; b++)
                open_at_release[b] = open[b];
        end
        if (t_release >= 0 && cycle - t_release > RESET_CLOSE) begin
            for (int b = 0; b < 4; b++)
                if (open_at_release[b] && open[b] && t_act[b] < t_release)
                    fail($sformatf("bank %0d left open %0d cycles after the controller reset", b, cycle - t_release));
            t_release = -1;
        end
    end

    always @(posedge clk) begin
        cycle++;

        // write burst data
        if (wr_left > 0) begin
            if (!dq_in_oe && dqm != 4'hF)
                fail("write data not driven");
            for (int k = 0; k < 4; k++)
                if (!dqm[k])
                    mem[wr_addr][k*8 +: 8] = dq_in[k*8 +: 8];
            wr_addr++;
            wr_left--;
        end

        // read burst data, shown CL-1 edges after the command
        driving = 0;
        if (sched_valid[cycle % 16]) begin
            dq_out <= mem[sched_addr[cycle % 16]];
            driving = 1;
            sched_valid[cycle % 16] = 0;
        end
        if (!driving)
            dq_out <= 32'hx;
        if (driving && dq_in_oe)
            fail("bus conflict: controller drives during read data");

        // A long command inhibit is taken as a controller reset, and the
        // refresh interval is checked again from the next mode register set.
        inhibit_run = cs_n ? inhibit_run + 1 : 0;
        if (inhibit_run > 16)
            mode_set = 0;
        // At most REF_POSTPONE refreshes may be owed at tREFI (15.625 us).
        if (cke && mode_set && (cycle - t_mrs) / T_REFI - refs_run > REF_POSTPONE)
            fail("refresh interval exceeded");

        if (cke && !cs_n) begin
            if (command != 4'b0111 && cycle - t_mrs < T_MRD)
                fail("command inside tMRD");
            if (command != 4'b0111 && command != 4'b0001 && cycle - t_last_ref < T_RFC)
                fail("command inside tRFC");
            case (command)
                4'b0011: begin
                    if (!mode_set) fail("ACTIVE before mode register set");
                    if (open[ba]) fail("ACTIVE to an open bank");
                    if (cycle - t_pre[ba] < T_RP) fail("tRP violated");
                    if (cycle - t_act[ba] < T_RC) fail("tRC violated");
                    if (cycle - t_last_act < T_RRD) fail("tRRD violated");
                    if (a >= (1 << ROW_BITS_MODEL)) fail("row outside the model");
                    open[ba] = 1; row[ba] = a; t_act[ba] = cycle; t_last_act = cycle;
                end
                4'b0101, 4'b0100: begin
                    if (!open[ba]) fail("READ or WRITE to a closed bank");
                    if (cycle - t_act[ba] < T_RCD) fail("tRCD violated");
                    if (a[10]) fail("auto precharge not expected");
                    if (a[1:0] != 2'b00) fail("burst not aligned");
                    if (cycle - t_burst < 4) fail("burst interrupted");
                    t_burst = cycle;
                    if (command == 4'b0101) begin
                        for (int k = 0; k < 4; k++) begin
                            sched_valid[(cycle + 2 + k) % 16] = 1;
                            sched_addr[(cycle + 2 + k) % 16] = word_index(ba, row[ba], a[8:0]) + k;
                        end
                    end else begin
                        wr_left = 4; wr_addr = word_index(ba, row[ba], a[8:0]);
                        t_wend[ba] = cycle + 3;
                        if (!dq_in_oe) fail("write data not driven");
                        for (int k = 0; k < 4; k++)
                            if (!dqm[k])
                                mem[wr_addr][k*8 +: 8] = dq_in[k*8 +: 8];
                        wr_addr++;
                        wr_left--;
                    end
                end
                4'b0010: begin
                    for (int b = 0; b < 4; b++) begin
                        if (a[10] || ba == b) begin
                            if (open[b] && cycle - t_act[b] < T_RAS) fail("tRAS violated");
                            if (open[b] && cycle - t_wend[b] < T_WR) fail("tWR violated");
                            open[b] = 0; t_pre[b] = cycle;
                        end
                    end
                end
                4'b0001: begin
                    for (int b = 0; b < 4; b++)
                        if (open[b]) fail("REFRESH with a bank open");
                    if (cycle - t_last_ref < T_RFC) fail("tRFC violated");
                    for (int b = 0; b < 4; b++)
                        if (cycle - t_pre[b] < T_RP) fail("tRP before REFRESH violated");
                    t_last_ref = cycle;
                    if (!mode_set) init_refs++;
                    else refs_run++;
                end
                4'b0000: begin
                    for (int b = 0; b < 4; b++)
                        if (open[b]) fail("MODE with a bank open");
                    if (init_refs < 2) fail("mode set before two refreshes");
                    init_refs = 0;
                    if (a != 12'h032) fail("unexpected mode word");
                    mode_set = 1; t_mrs = cycle; t_last_ref = cycle; refs_run = 0;
                end
                default: ;
            endcase
        end
    end

endmodule
