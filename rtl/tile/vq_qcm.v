// Queue-context manager.
//
// Each bank (even queues, odd queues) holds 512 entries of four Hsiao
// (72,64) code words and runs one read-modify-write pipeline shared by every
// client: issue (round-robin grant and SRAM read), then read, correct, apply,
// encode and write, one stage each. A queue that is anywhere in stages 1 to 5
// of its bank, the writing stage included, is not granted, so every
// operation reads the result of the one before it and no read meets a write
// of its own address. After reset a sweep writes encoded zero to every entry
// before any client is accepted.

`include "capua_defs.vh"

module vq_qcm #(
    parameter CLIENTS = 9
) (
    input  wire                    clk,
    input  wire                    rst_n,

    input  wire [CLIENTS-1:0]      qc_valid,
    output wire [CLIENTS-1:0]      qc_ready,
    input  wire [CLIENTS*10-1:0]   qc_queue,
    input  wire [CLIENTS*4-1:0]    qc_op,
    input  wire [CLIENTS*66-1:0]   qc_arg,
    output wire [CLIENTS-1:0]      qr_valid,
    output wire [CLIENTS*256-1:0]  qr_entry,
    output wire [CLIENTS-1:0]      qr_sbe,
    output wire [CLIENTS-1:0]      qr_dbe,

    output wire                    init_done,
    output reg                     ecc_sbe_event,
    output reg                     ecc_dbe_event,
    output reg  [9:0]              ecc_queue,

    input  wire                    ecc_inj_valid,
    input  wire [9:0]              ecc_inj_queue,
    input  wire [1:0]              ecc_inj_word,
    input  wire [71:0]             ecc_inj_mask
);

    localparam CW = (CLIENTS > 1) ? $clog2(CLIENTS) : 1;

    // ------------------------------------------------------------------
    // initialisation sweep

    reg        sweep_active;
    reg  [8:0] sweep_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_addr   <= 9'd0;
        end else if (sweep_active) begin
            sweep_addr <= sweep_addr + 9'd1;
            if (sweep_addr == 9'd511)
                sweep_active <= 1'b0;
        end
    end

    assign init_done = !sweep_active;

    // Write data clear. Each code word of a bank clears its write data on a
    // copy of sweep_active of its own, so that no net reaches all 576 SRAM
    // data pins. Copy w is w + 1 cycles late, and the bank 1 copies are kept
    // inverted, which keeps synthesis from merging them. A late copy is
    // harmless because the first client write comes five cycles after the
    // first grant, and no grant is made before the sweep ends.
    reg  [3:0] sweep_tail;
    reg  [3:0] sweep_tail_n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_tail   <= 4'hf;
            sweep_tail_n <= 4'h0;
        end else begin
            sweep_tail   <= {sweep_tail[2:0], sweep_active};
            sweep_tail_n <= {sweep_tail_n[2:0], !sweep_active};
        end
    end

    // ------------------------------------------------------------------
    // injection arm, taken by the next write of the queue in either bank

    reg        inj_armed;
    reg  [9:0] inj_queue;
    reg  [1:0] inj_word;
    reg [71:0] inj_mask;
    wire [1:0] inj_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inj_armed <= 1'b0;
            inj_queue <= 10'd0;
            inj_word  <= 2'd0;
            inj_mask  <= 72'd0;
        end else if (ecc_inj_valid) begin
            inj_armed <= 1'b1;
            inj_queue <= ecc_inj_queue;
            inj_word  <= ecc_inj_word;
            inj_mask  <= ecc_inj_mask;
        end else if (|inj_taken)
            inj_armed <= 1'b0;
    end

    // ------------------------------------------------------------------
    // client requests seen a cycle ahead
    // Each bank compares a client's queue with its pipeline one cycle ahead,
    // so that the comparison is a flop when the bank arbitrates. A request is
    // therefore eligible from the cycle after it is first offered. A request
    // that was offered and not accepted in the cycle before is unchanged,
    // because a source holds its operation until qc_ready, so the comparison
    // made then still holds.

    reg  [CLIENTS-1:0]    held;
    reg  [CLIENTS*10-1:0] queue_seen;
    wire [CLIENTS-1:0]    asking = qc_valid & held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            held <= {CLIENTS{1'b0}};
        else
            held <= qc_valid & ~qc_ready;
    end

    always @(posedge clk)
        queue_seen <= qc_queue;

    // ------------------------------------------------------------------
    // banks

    wire [CLIENTS-1:0] grant_bank [0:1];
    wire [1:0]         result_valid;
    wire [CW-1:0]      result_client [0:1];
    wire [255:0]       result_entry [0:1];
    wire [1:0]         result_sbe, result_dbe;
    wire [9:0]         result_queue [0:1];

    genvar b, m, w;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            wire bank_bit = (b == 1);

            // pipeline stages 1 to 5
            reg  [5:1]      st_valid;
            reg  [8:0]      st_index  [1:5];
            reg  [CW-1:0]   st_client [1:5];
            reg  [3:0]      st_op     [1:3];
            reg  [65:0]     st_arg    [1:3];

            // issue: eligible clients, then round robin from a sticky pointer
            // The grant is one-hot and the read address an AND-OR of the
            // client queues, to keep the issue path short.
            reg  [CLIENTS-1:0] eligible;
            reg  [CLIENTS-1:0] above_last;
            reg  [CW-1:0]      pointer;
            reg                pointer_asks;
            reg  [CLIENTS-1:0] masked, grant;
            reg  [CW-1:0]      grant_index;
            reg  [8:0]         issue_index;
            reg  [3:0]         issue_op;
            reg  [65:0]        issue_arg;
            reg  [CLIENTS-1:0] in_flight;   // the client's queue is in stages 1 to 5
            wire               grant_valid = |eligible;
            integer c, stage, word_index, client, ahead;

            // The stages that become 1 to 5 at the next edge are the issue
            // and stages 1 to 4.
            always @(posedge clk)
                for (client = 0; client < CLIENTS; client = client + 1) begin
                    in_flight[client] <= grant_valid && issue_index == qc_queue[client*10+1 +: 9];
                    for (ahead = 1; ahead <= 4; ahead = ahead + 1)
                        if (st_valid[ahead] && st_index[ahead] == qc_queue[client*10+1 +: 9])
                            in_flight[client] <= 1'b1;
                end

            always @(*) begin
                for (c = 0; c < CLIENTS; c = c + 1)
                    eligible[c] = asking[c] && !in_flight[c] && qc_queue[c*10] == bank_bit && !sweep_active;

                above_last = ~(({{(CLIENTS-1){1'b0}}, 1'b1} << pointer) - 1'b1);
                pointer_asks = asking[pointer] && qc_queue[pointer*10] == bank_bit;
                masked = eligible & above_last;

                // The first client at or above the pointer and the first one
                // overall are found side by side, to keep the issue path short.
                grant  = (|masked) ? (masked & ~(masked - 1'b1)) : (eligible & ~(eligible - 1'b1));

                issue_index = 9'd0;
                issue_op    = 4'd0;
                issue_arg   = 66'd0;
                grant_index = {CW{1'b0}};
                for (c = 0; c < CLIENTS; c = c + 1)
                    if (grant[c]) begin
                        issue_index = issue_index | queue_seen[c*10+1 +: 9];
                        issue_op    = issue_op | qc_op[c*4 +: 4];
                        issue_arg   = issue_arg | qc_arg[c*66 +: 66];
                        grant_index = grant_index | c[CW-1:0];
                    end
            end

            assign grant_bank[b] = grant;

            // SRAMs, word w in columns 2w and 2w+1
            wire [287:0] read_code;
            reg  [287:0] write_code;
            wire         write_enable = sweep_active || st_valid[5];
            wire [8:0]   write_addr   = sweep_active ? sweep_addr : st_index[5];
            wire [3:0]   word_clear   = (b == 0) ? sweep_tail : ~sweep_tail_n;

            for (m = 0; m < 8; m = m + 1) begin : g_sram
                vq_sram_1r1w #(.WIDTH(36), .DEPTH_LOG2(9)) u_sram (
                    .clk(clk), .ce(1'b1),
                    .we(write_enable), .waddr(write_addr),
                    .wdata(word_clear[m/2] ? 36'd0 : write_code[m*36 +: 36]),
                    .re(grant_valid), .raddr(issue_index), .rdata(read_code[m*36 +: 36])
                );
            end

            // stage 2: raw code words
            reg  [287:0] raw_code;

            // stage 3: corrected entry
            wire [255:0] corrected;
            wire [3:0]   word_sbe, word_dbe;
            reg  [255:0] st3_entry;
            reg          st3_sbe, st3_dbe;

            for (w = 0; w < 4; w = w + 1) begin : g_dec
                vq_ecc_dec u_dec (
                    .code(raw_code[w*72 +: 72]), .data(corrected[w*64 +: 64]),
                    .sbe(word_sbe[w]), .dbe(word_dbe[w])
                );
            end

            // stage 4: entry after the operation
            reg  [255:0] applied;
            reg  [255:0] st4_entry;
            reg          st4_sbe, st4_dbe;
            wire [2:0]   cur_state = st3_entry[`CTX_STATE_HI:`CTX_STATE_LO];

            // A whole-word write is decoded once per word, so each bit is a
            // two-way select before the field updates.
            wire         apply_op   = !st3_dbe;
            wire [3:0]   word_write = (apply_op && st_op[3] == `QOP_WRITE_WORD) ?
                                      (4'd1 << st_arg[3][65:64]) : 4'd0;

            always @(*) begin
                for (word_index = 0; word_index < 4; word_index = word_index + 1)
                    applied[word_index*64 +: 64] = word_write[word_index] ? st_arg[3][63:0] :
                                                                           st3_entry[word_index*64 +: 64];
                if (st3_dbe)
                    applied[`CTX_STATE_HI:`CTX_STATE_LO] = `QS_ERROR;
                else begin
                    case (st_op[3])
                        `QOP_SET_LAST:   applied[`CTX_LAST_HI:`CTX_LAST_LO] = st_arg[3][15:0];
                        `QOP_SET_SHADOW: applied[`CTX_SHADOW_HI:`CTX_SHADOW_LO] = st_arg[3][15:0];
                        `QOP_SET_USED: begin
                            applied[`CTX_UIDX_HI:`CTX_UIDX_LO]     = st_arg[3][15:0];
                            applied[`CTX_SIGNAL_HI:`CTX_SIGNAL_LO] = st_arg[3][31:16];
                        end
                        `QOP_SET_STATE:
                            if (!st_arg[3][7] || cur_state == st_arg[3][6:4])
                                applied[`CTX_STATE_HI:`CTX_STATE_LO] = st_arg[3][2:0];
                        default: ;
                    endcase
                end
                // reserved bits stay zero
                applied[63]      = 1'b0;
                applied[127]     = 1'b0;
                applied[191:190] = 2'b00;
            end

            // stage 5: code words to write and the result
            wire [31:0]  check_bits;
            reg  [255:0] st5_entry;
            reg  [31:0]  st5_check;
            reg          st5_sbe, st5_dbe;

            for (w = 0; w < 4; w = w + 1) begin : g_enc
                vq_ecc_enc u_enc (.data(st4_entry[w*64 +: 64]), .check(check_bits[w*8 +: 8]));
            end

            wire take_mask = inj_armed && st_valid[5] && {st_index[5], bank_bit} == inj_queue;
            assign inj_taken[b] = take_mask;

            always @(*) begin
                for (word_index = 0; word_index < 4; word_index = word_index + 1)
                    write_code[word_index*72 +: 72] =
                        {st5_check[word_index*8 +: 8], st5_entry[word_index*64 +: 64]} ^
                        ((take_mask && inj_word == word_index[1:0]) ? inj_mask : 72'd0);
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    st_valid <= 5'd0;
                    pointer  <= {CW{1'b0}};
                end else begin
                    st_valid <= {st_valid[4:1], grant_valid};

                    // The pointer stays on a client that asks for this bank
                    // but is blocked by the in-flight table. Following the
                    // last grant instead lets grants on other queues of the
                    // bank pass that client for ever.
                    if (grant_valid && (grant_index == pointer || !pointer_asks))
                        pointer <= (grant_index == CLIENTS - 1) ? {CW{1'b0}} : grant_index + 1'b1;
                end
            end

            always @(posedge clk) begin
                st_index[1]  <= issue_index;
                st_client[1] <= grant_index;
                st_op[1]     <= issue_op;
                st_arg[1]    <= issue_arg;
                for (stage = 2; stage <= 5; stage = stage + 1) begin
                    st_index[stage]  <= st_index[stage-1];
                    st_client[stage] <= st_client[stage-1];
                end
                st_op[2]  <= st_op[1];
                st_op[3]  <= st_op[2];
                st_arg[2] <= st_arg[1];
                st_arg[3] <= st_arg[2];

                raw_code  <= read_code;
                st3_entry <= corrected;
                st3_sbe   <= |word_sbe;
                st3_dbe   <= |word_dbe;
                st4_entry <= applied;
                st4_sbe   <= st3_sbe;
                st4_dbe   <= st3_dbe;
                st5_entry <= st4_entry;
                st5_check <= check_bits;
                st5_sbe   <= st4_sbe;
                st5_dbe   <= st4_dbe;
            end

`ifndef SYNTHESIS
            // the early comparison against the one it replaces
            reg [CLIENTS-1:0] in_flight_now;
            integer check_client, check_stage, report_client;

            always @(*)
                for (check_client = 0; check_client < CLIENTS; check_client = check_client + 1) begin
                    in_flight_now[check_client] = 1'b0;
                    for (check_stage = 1; check_stage <= 5; check_stage = check_stage + 1)
                        if (st_valid[check_stage] &&
                            st_index[check_stage] == qc_queue[check_client*10+1 +: 9])
                            in_flight_now[check_client] = 1'b1;
                end

            always @(posedge clk)
                for (report_client = 0; report_client < CLIENTS; report_client = report_client + 1)
                    if (asking[report_client] &&
                        (in_flight[report_client] != in_flight_now[report_client] ||
                         queue_seen[report_client*10 +: 10] != qc_queue[report_client*10 +: 10]))
                        $error("vq_qcm: bank %0d sees client %0d's queue %0d a cycle late as %0d, in flight %b for %b",
                               b, report_client, qc_queue[report_client*10 +: 10],
                               queue_seen[report_client*10 +: 10], in_flight[report_client],
                               in_flight_now[report_client]);

            always @(posedge clk)
                if (st_valid[5] && |word_clear)
                    $error("vq_qcm: bank %0d writes queue %0d while its write data is cleared",
                           b, {st_index[5], bank_bit});
`endif

            assign result_valid[b]  = st_valid[5];
            assign result_client[b] = st_client[5];
            assign result_entry[b]  = st5_entry;
            assign result_sbe[b]    = st5_sbe;
            assign result_dbe[b]    = st5_dbe;
            assign result_queue[b]  = {st_index[5], bank_bit};
        end
    endgenerate

    // ------------------------------------------------------------------
    // handshakes and results

    assign qc_ready = grant_bank[0] | grant_bank[1];

    genvar r;
    generate
        for (r = 0; r < CLIENTS; r = r + 1) begin : g_result
            wire from1 = result_valid[1] && result_client[1] == r;
            wire from0 = result_valid[0] && result_client[0] == r;
            assign qr_valid[r]            = from0 | from1;
            assign qr_entry[r*256 +: 256] = from1 ? result_entry[1] : result_entry[0];
            assign qr_sbe[r]              = from1 ? result_sbe[1] : from0 & result_sbe[0];
            assign qr_dbe[r]              = from1 ? result_dbe[1] : from0 & result_dbe[0];
        end
    endgenerate

    // ------------------------------------------------------------------
    // ECC events, one per cycle
    // An event of bank 1 that meets one of bank 0 waits a cycle in a hold.

    wire [1:0] event_any = (result_sbe | result_dbe) & result_valid;
    reg        held_valid, held_dbe;
    reg  [9:0] held_queue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ecc_sbe_event <= 1'b0;
            ecc_dbe_event <= 1'b0;
            ecc_queue     <= 10'd0;
            held_valid    <= 1'b0;
            held_dbe      <= 1'b0;
            held_queue    <= 10'd0;
        end else begin
            ecc_sbe_event <= 1'b0;
            ecc_dbe_event <= 1'b0;
            if (event_any[0]) begin
                ecc_sbe_event <= !result_dbe[0];
                ecc_dbe_event <= result_dbe[0];
                ecc_queue     <= result_queue[0];
            end else if (held_valid) begin
                ecc_sbe_event <= !held_dbe;
                ecc_dbe_event <= held_dbe;
                ecc_queue     <= held_queue;
            end else if (event_any[1]) begin
                ecc_sbe_event <= !result_dbe[1];
                ecc_dbe_event <= result_dbe[1];
                ecc_queue     <= result_queue[1];
            end

            if (event_any[1] && (event_any[0] || held_valid)) begin
                held_valid <= 1'b1;
                held_dbe   <= result_dbe[1];
                held_queue <= result_queue[1];
            end else if (!event_any[0])
                held_valid <= 1'b0;
        end
    end

endmodule
