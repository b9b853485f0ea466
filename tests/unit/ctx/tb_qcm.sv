// vq_qcm smoke test: init sweep, field writes, clients colliding on one
// queue, random traffic against a reference store, ECC injection

`include "capua_defs.vh"

module tb_qcm;

    localparam CLIENTS = 9;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #5 clk = ~clk;

    reg  [CLIENTS-1:0]     qc_valid = 0;
    wire [CLIENTS-1:0]     qc_ready;
    reg  [CLIENTS*10-1:0]  qc_queue = 0;
    reg  [CLIENTS*4-1:0]   qc_op = 0;
    reg  [CLIENTS*66-1:0]  qc_arg = 0;
    wire [CLIENTS-1:0]     qr_valid, qr_sbe, qr_dbe;
    wire [CLIENTS*256-1:0] qr_entry;
    wire                   init_done;
    wire                   ecc_sbe_event, ecc_dbe_event;
    wire [9:0]             ecc_queue;
    reg                    ecc_inj_valid = 1'b0;
    reg  [9:0]             ecc_inj_queue = 10'd0;
    reg  [1:0]             ecc_inj_word = 2'd0;
    reg  [71:0]            ecc_inj_mask = 72'd0;

    vq_qcm #(.CLIENTS(CLIENTS)) dut (
        .clk(clk), .rst_n(rst_n),
        .qc_valid(qc_valid), .qc_ready(qc_ready), .qc_queue(qc_queue), .qc_op(qc_op), .qc_arg(qc_arg),
        .qr_valid(qr_valid), .qr_entry(qr_entry), .qr_sbe(qr_sbe), .qr_dbe(qr_dbe),
        .init_done(init_done),
        .ecc_sbe_event(ecc_sbe_event), .ecc_dbe_event(ecc_dbe_event), .ecc_queue(ecc_queue),
        .ecc_inj_valid(ecc_inj_valid), .ecc_inj_queue(ecc_inj_queue), .ecc_inj_word(ecc_inj_word),
        .ecc_inj_mask(ecc_inj_mask)
    );

    integer errors = 0;
    integer checks = 0;

    task check(input cond, input [8*64-1:0] what);
        begin
            checks = checks + 1;
            if (cond !== 1'b1) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("FAIL %0s at %0t", what, $time);
            end
        end
    endtask

    // reference store, updated at acceptance
    reg [255:0] ref_ctx [0:1023];
    integer k;
    initial for (k = 0; k < 1024; k = k + 1) ref_ctx[k] = 256'd0;

    function [255:0] apply(input [255:0] entry, input [3:0] op, input [65:0] arg);
        begin
            apply = entry;
            case (op)
                `QOP_WRITE_WORD: apply[arg[65:64]*64 +: 64] = arg[63:0];
                `QOP_SET_LAST:   apply[`CTX_LAST_HI:`CTX_LAST_LO] = arg[15:0];
                `QOP_SET_SHADOW: apply[`CTX_SHADOW_HI:`CTX_SHADOW_LO] = arg[15:0];
                `QOP_SET_USED: begin
                    apply[`CTX_UIDX_HI:`CTX_UIDX_LO]     = arg[15:0];
                    apply[`CTX_SIGNAL_HI:`CTX_SIGNAL_LO] = arg[31:16];
                end
                `QOP_SET_STATE:
                    if (!arg[7] || entry[`CTX_STATE_HI:`CTX_STATE_LO] == arg[6:4])
                        apply[`CTX_STATE_HI:`CTX_STATE_LO] = arg[2:0];
                default: ;
            endcase
            apply[63]      = 1'b0;
            apply[127]     = 1'b0;
            apply[191:190] = 2'b00;
        end
    endfunction

    // expected results per client, in acceptance order
    reg [255:0] expect_entry [0:CLIENTS-1][0:63];
    reg         expect_check [0:CLIENTS-1][0:63];
    integer     expect_head [0:CLIENTS-1];
    integer     expect_tail [0:CLIENTS-1];
    integer     results = 0;
    integer     sbe_seen = 0, dbe_seen = 0, sbe_events = 0, dbe_events = 0;
    reg  [9:0]  last_ecc_queue;
    integer     c;

    initial for (c = 0; c < CLIENTS; c = c + 1) begin
        expect_head[c] = 0;
        expect_tail[c] = 0;
    end

    // checking of entry contents is off for an entry with a planted
    // double-bit error, whose data is not defined
    reg [1023:0] unknown = 0;

    // handshakes of this edge, for the stimulus one step later
    reg [CLIENTS-1:0] accepted = 0;

    always @(posedge clk) begin
        accepted = qc_valid & qc_ready;
        for (c = 0; c < CLIENTS; c = c + 1) begin
            if (qc_valid[c] && qc_ready[c]) begin
                ref_ctx[qc_queue[c*10 +: 10]] = apply(ref_ctx[qc_queue[c*10 +: 10]], qc_op[c*4 +: 4],
                                                      qc_arg[c*66 +: 66]);
                expect_entry[c][expect_tail[c] % 64] = ref_ctx[qc_queue[c*10 +: 10]];
                expect_check[c][expect_tail[c] % 64] = !unknown[qc_queue[c*10 +: 10]];
                expect_tail[c] = expect_tail[c] + 1;
            end
            if (qr_valid[c]) begin
                results = results + 1;
                check(expect_head[c] != expect_tail[c], "result without an operation");
                if (expect_check[c][expect_head[c] % 64] && !qr_dbe[c])
                    check(qr_entry[c*256 +: 256] == expect_entry[c][expect_head[c] % 64], "result entry");
                expect_head[c] = expect_head[c] + 1;
                if (qr_sbe[c]) sbe_seen = sbe_seen + 1;
                if (qr_dbe[c]) dbe_seen = dbe_seen + 1;
            end
        end
        if (ecc_sbe_event) sbe_events = sbe_events + 1;
        if (ecc_dbe_event) dbe_events = dbe_events + 1;
        if (ecc_sbe_event || ecc_dbe_event) last_ecc_queue = ecc_queue;
    end

    // one operation on one client, waits for acceptance
    task op(input integer client, input [9:0] queue, input [3:0] code, input [65:0] arg);
        begin
            @(negedge clk);
            qc_valid[client] = 1'b1;
            qc_queue[client*10 +: 10] = queue;
            qc_op[client*4 +: 4] = code;
            qc_arg[client*66 +: 66] = arg;
            @(posedge clk);
            #1;
            while (!accepted[client]) begin
                @(posedge clk);
                #1;
            end
            qc_valid[client] = 1'b0;
        end
    endtask

    task drain;
        integer n, d;
        begin
            n = 0;
            for (d = 0; d < CLIENTS; d = d + 1)
                while (expect_head[d] != expect_tail[d] && n < 1000) begin
                    @(posedge clk);
                    n = n + 1;
                end
            check(n < 1000, "results drained");
            @(negedge clk);
        end
    endtask

    // last result of client 0
    reg [255:0] last0;
    reg         last0_sbe, last0_dbe;
    always @(posedge clk)
        if (qr_valid[0]) begin
            last0     <= qr_entry[255:0];
            last0_sbe <= qr_sbe[0];
            last0_dbe <= qr_dbe[0];
        end

    integer cycles, q, w, round, n;
    reg [255:0] pattern;

    initial begin
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;

        // initialisation sweep, no client accepted until done
        qc_valid[0] = 1'b1;
        qc_queue[9:0] = 10'd7;
        qc_op[3:0] = `QOP_READ;
        cycles = 0;
        while (!init_done && cycles < 5000) begin
            @(posedge clk);
            check(!accepted[0] || init_done, "no client accepted during the sweep");
            cycles = cycles + 1;
        end
        qc_valid[0] = 1'b0;
        $display("init sweep took %0d cycles", cycles);
        check(init_done && cycles <= 600, "sweep done within 600 cycles");
        drain;

        // every entry reads zero after the sweep
        for (q = 0; q < 1024; q = q + 1)
            op(q % CLIENTS, q, `QOP_READ, 66'd0);
        drain;
        check(sbe_seen == 0 && dbe_seen == 0, "swept entries are clean");

        // every word at full width on the edge queues
        foreach (pattern[i]) pattern[i] = i[0] ^ i[3];
        for (q = 0; q < 4; q = q + 1)
            for (w = 0; w < 4; w = w + 1)
                op(0, (q < 2) ? q : 1020 + q, `QOP_WRITE_WORD, {w[1:0], ~pattern[w*64 +: 64]});
        op(0, 10'd1, `QOP_SET_LAST, 66'hFFFF);
        op(0, 10'd1, `QOP_SET_SHADOW, 66'hFFFE);
        op(0, 10'd1, `QOP_SET_USED, 66'hFFFD_FFFC);
        op(0, 10'd1, `QOP_SET_STATE, {58'd0, 1'b1, 3'd7, 1'b0, 3'd2});
        op(0, 10'd1, `QOP_SET_STATE, {58'd0, 1'b1, 3'd5, 1'b0, 3'd1});
        op(0, 10'd1022, `QOP_READ, 66'd0);
        drain;
        pattern = ~pattern;
        pattern[63] = 1'b0;
        pattern[127] = 1'b0;
        pattern[191:190] = 2'b00;
        check(last0 == pattern, "queue 1022 holds its words");

        // two clients on one queue in the same cycle, then back to back
        for (round = 0; round < 20; round = round + 1) begin
            @(negedge clk);
            qc_valid = 0;
            qc_valid[1] = 1'b1; qc_queue[10 +: 10] = 10'd40; qc_op[4 +: 4] = `QOP_SET_LAST;
            qc_arg[66 +: 66] = round;
            qc_valid[5] = 1'b1; qc_queue[50 +: 10] = 10'd40; qc_op[20 +: 4] = `QOP_SET_USED;
            qc_arg[330 +: 66] = round * 3;
            qc_valid[3] = 1'b1; qc_queue[30 +: 10] = 10'd41; qc_op[12 +: 4] = `QOP_SET_SHADOW;
            qc_arg[198 +: 66] = round * 5;
            while (qc_valid[1] || qc_valid[5] || qc_valid[3]) begin
                @(posedge clk);
                #1;
                qc_valid = qc_valid & ~accepted;
            end
        end
        drain;

        // random traffic from every client
        for (round = 0; round < 3000; round = round + 1) begin
            @(negedge clk);
            for (n = 0; n < CLIENTS; n = n + 1)
                if (!qc_valid[n] && ($random & 1)) begin
                    qc_valid[n] = 1'b1;
                    qc_queue[n*10 +: 10] = ($random & 1) ? ($random & 10'h007) : $random;
                    qc_op[n*4 +: 4] = $unsigned($random) % 6;
                    qc_arg[n*66 +: 66] = {$random, $random, $random};
                end
            @(posedge clk);
            #1;
            qc_valid = qc_valid & ~accepted;
        end
        while (qc_valid != 0) begin
            @(posedge clk);
            #1;
            qc_valid = qc_valid & ~accepted;
        end
        drain;

        // single-bit error planted in word 2 of queue 33
        sbe_seen = 0;
        sbe_events = 0;
        @(negedge clk);
        ecc_inj_valid = 1'b1; ecc_inj_queue = 10'd33; ecc_inj_word = 2'd2; ecc_inj_mask = 72'd1 << 17;
        @(negedge clk);
        ecc_inj_valid = 1'b0;
        op(0, 10'd33, `QOP_SET_LAST, 66'h1234);
        op(0, 10'd33, `QOP_READ, 66'd0);
        drain;
        check(last0_sbe && !last0_dbe && sbe_events == 1 && last_ecc_queue == 10'd33, "single-bit error corrected");
        op(0, 10'd33, `QOP_READ, 66'd0);
        drain;
        check(!last0_sbe && sbe_events == 1, "corrected entry written back");

        // double-bit error planted in word 0 of queue 34
        dbe_events = 0;
        @(negedge clk);
        ecc_inj_valid = 1'b1; ecc_inj_queue = 10'd34; ecc_inj_word = 2'd0; ecc_inj_mask = 72'h3 << 40;
        @(negedge clk);
        ecc_inj_valid = 1'b0;
        op(0, 10'd34, `QOP_READ, 66'd0);
        unknown[34] = 1'b1;
        op(0, 10'd34, `QOP_READ, 66'd0);
        drain;
        check(last0_dbe && dbe_events == 1 && last_ecc_queue == 10'd34, "double-bit error reported");
        check(last0[`CTX_STATE_HI:`CTX_STATE_LO] == `QS_ERROR, "double-bit error puts the queue in error");
        op(0, 10'd34, `QOP_READ, 66'd0);
        drain;
        check(!last0_dbe && last0[`CTX_STATE_HI:`CTX_STATE_LO] == `QS_ERROR, "error state written back");

        check(results > 4000, "results returned");
        if (errors == 0)
            $display("PASS tb_qcm: %0d checks, %0d results", checks, results);
        else
            $fatal(1, "FAIL tb_qcm: %0d of %0d checks failed", errors, checks);
        $finish;
    end

    initial begin
        #5000000;
        $fatal(1, "FAIL tb_qcm: timeout");
    end

endmodule
