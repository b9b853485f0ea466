// context field map round trip through vq_regs and vq_qcm

`timescale 1ns / 1ps
`include "capua_defs.vh"

module tb_spec_fieldmap;

    `include "spec_ctx.svh"

    // results never go to an idle client
    always @(posedge clk)
        if (rst_n && |qr_valid[CLIENTS-1:2])
            error($sformatf("result valid on idle clients 0x%03h", qr_valid));

    // queues under test and their zeroed neighbours
    localparam integer NQ = 6;
    reg [9:0] queues [0:NQ-1];
    initial begin
        queues[0] = 10'd0;
        queues[1] = 10'd1;
        queues[2] = 10'd2;
        queues[3] = 10'd1021;
        queues[4] = 10'd1022;
        queues[5] = 10'd1023;
    end

    // queues with the maximum set-up in each pass, the others zero
    function automatic bit is_max(input integer pass, input [9:0] queue);
        if (pass == 0)
            return queue == 10'd0 || queue == 10'd1023;
        else if (pass == 1)
            return queue == 10'd1 || queue == 10'd1022;
        return 1'b0;
    endfunction

    reg [255:0] expect_entry [0:NQ-1];
    reg [255:0] got, background;
    reg [31:0]  status, value;
    reg [65:0]  arg;
    reg [63:0]  word;
    reg [2:0]   state;
    setup_t     s;
    integer     pass, k, w, round;

    initial begin
        if (!$value$plusargs("seed=%d", k))
            k = 1;
        void'($urandom(k));

        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        k = 0;
        while (!init_done && k < 5000) begin
            @(posedge clk);
            k = k + 1;
        end
        check(init_done, "init_done never rose");
        rb_rd(R_STATUS, status);
        while (!status[0] && k < 10000) begin
            rb_rd(R_STATUS, status);
            k = k + 1;
        end
        check(status[0], "STATUS.init_done never rose");

        // set-up, readback and direct read in three passes: maximum on
        // 0 and 1023, maximum on 1 and 1022, then random legal values
        for (pass = 0; pass < 3; pass = pass + 1) begin
            for (k = 0; k < NQ; k = k + 1) begin
                s = pass == 2 ? setup_random() : is_max(pass, queues[k]) ? setup_max() : setup_zero();
                expect_entry[k] = entry_of(s);
                enable(queues[k], s, FAIL_NONE);
            end
            for (k = 0; k < NQ; k = k + 1) begin
                readback_check(queues[k], expect_entry[k], $sformatf("pass %0d set-up", pass));
                qread(queues[k], got);
                compare_entry(queues[k], got, expect_entry[k], $sformatf("pass %0d client read", pass));
            end

            // running fields at their maximum through the client port,
            // checked through the registers
            for (k = 0; k < NQ; k = k + 1) begin
                if (pass == 2 || is_max(pass, queues[k])) begin
                    arg = pass == 2 ? {$urandom, $urandom, $urandom} : {66{1'b1}};
                    qop(queues[k], `QOP_SET_LAST, arg, got);
                    expect_entry[k][`CTX_LAST_HI:`CTX_LAST_LO] = arg[15:0];
                    arg = pass == 2 ? {$urandom, $urandom, $urandom} : {66{1'b1}};
                    qop(queues[k], `QOP_SET_SHADOW, arg, got);
                    expect_entry[k][`CTX_SHADOW_HI:`CTX_SHADOW_LO] = arg[15:0];
                    arg = pass == 2 ? {$urandom, $urandom, $urandom} : {66{1'b1}};
                    qop(queues[k], `QOP_SET_USED, arg, got);
                    expect_entry[k][`CTX_UIDX_HI:`CTX_UIDX_LO] = arg[15:0];
                    expect_entry[k][`CTX_SIGNAL_HI:`CTX_SIGNAL_LO] = arg[31:16];
                    compare_entry(queues[k], got, expect_entry[k], $sformatf("pass %0d index ops", pass));

                    word = expect_entry[k][255:192];
                    word[63:35] = pass == 2 ? $urandom : {29{1'b1}};
                    qop(queues[k], `QOP_WRITE_WORD, {2'd3, word}, got);
                    expect_entry[k][255:192] = word;
                    compare_entry(queues[k], got, expect_entry[k], $sformatf("pass %0d moderation", pass));
                end
            end
            for (k = 0; k < NQ; k = k + 1) begin
                readback_check(queues[k], expect_entry[k], $sformatf("pass %0d running fields", pass));
                qread(queues[k], got);
                compare_entry(queues[k], got, expect_entry[k], $sformatf("pass %0d running fields", pass));
            end

            // STOP leaves everything but the state
            for (k = 0; k < NQ; k = k + 1) begin
                command(queues[k], CMD_STOP, status);
                check(!status[3], $sformatf("STOP of queue %0d failed, reason %0d", queues[k], status[7:4]));
                expect_entry[k][`CTX_STATE_HI:`CTX_STATE_LO] = `QS_DISABLED;
            end
            for (k = 0; k < NQ; k = k + 1) begin
                readback_check(queues[k], expect_entry[k], $sformatf("pass %0d stopped", pass));
            end
        end

        // rejects leave the disabled entry as it was
        begin : rejects
            setup_t bad;
            reg [63:0] range_values [0:3];
            integer field;
            range_values[0] = 64'h0001_0000_0000_0000;
            range_values[1] = 64'h0001_0000_0000_0010;
            range_values[2] = 64'h8000_0000_0000_0000;
            range_values[3] = 64'hFFFF_FFFF_FFFF_FFF0;
            for (field = 0; field < 3; field = field + 1) begin
                for (w = 0; w < 4; w = w + 1) begin
                    bad = setup_max();
                    if (field == 0) bad.desc = range_values[w];
                    if (field == 1) bad.avail = range_values[w];
                    if (field == 2) bad.used = range_values[w];
                    enable(10'd2, bad, FAIL_ADDR_RANGE);
                    readback_check(10'd2, expect_entry[2], $sformatf("range reject field %0d value %0d", field, w));
                end
            end
            for (w = 1; w < 16; w = w + 1) begin
                bad = setup_max();
                bad.desc = 64'h0000_1234_5678_9AB0 | w;
                enable(10'd1021, bad, FAIL_ADDR_ALIGN);
                readback_check(10'd1021, expect_entry[3], $sformatf("desc alignment %0d", w));
            end
            bad = setup_max();
            bad.avail = 64'h0000_8000_0000_0001;
            enable(10'd1021, bad, FAIL_ADDR_ALIGN);
            readback_check(10'd1021, expect_entry[3], "avail alignment");
            for (w = 1; w < 4; w = w + 1) begin
                bad = setup_max();
                bad.used = 64'h0000_8000_0000_0000 | w;
                enable(10'd1021, bad, FAIL_ADDR_ALIGN);
                readback_check(10'd1021, expect_entry[3], $sformatf("used alignment %0d", w));
            end

            // ENABLE on an enabled queue, then a good command clears cmd_fail
            s = setup_zero();
            enable(10'd2, s, FAIL_NONE);
            bad = setup_max();
            enable(10'd2, bad, FAIL_NOT_DISABLED);
            readback_check(10'd2, entry_of(s), "ENABLE of an enabled queue");
            rb_rd(R_STATUS, status);
            check(!status[3] && status[7:4] == FAIL_NONE, $sformatf("cmd_fail not cleared by READBACK, STATUS 0x%08h", status));
        end

        // client port: each write and set touches only its bits
        for (round = 0; round < 8; round = round + 1) begin
            for (k = 0; k < NQ; k = k + 1) begin
                for (w = 0; w < 4; w = w + 1) begin
                    word = {$urandom, $urandom};
                    qop(queues[k], `QOP_WRITE_WORD, {2'(w), word}, got);
                    background[w*64 +: 64] = word;
                end
                background = background & ~RESERVED;
                compare_entry(queues[k], got, background, "WRITE_WORD result");
                qread(queues[k], got);
                compare_entry(queues[k], got, background, "WRITE_WORD then READ");

                // upper argument bits are random and must be ignored
                arg = {$urandom, $urandom, $urandom};
                qop(queues[k], `QOP_SET_LAST, arg, got);
                background[`CTX_LAST_HI:`CTX_LAST_LO] = arg[15:0];
                compare_entry(queues[k], got, background, "SET_LAST");

                arg = {$urandom, $urandom, $urandom};
                qop(queues[k], `QOP_SET_SHADOW, arg, got);
                background[`CTX_SHADOW_HI:`CTX_SHADOW_LO] = arg[15:0];
                compare_entry(queues[k], got, background, "SET_SHADOW");

                arg = {$urandom, $urandom, $urandom};
                qop(queues[k], `QOP_SET_USED, arg, got);
                background[`CTX_UIDX_HI:`CTX_UIDX_LO] = arg[15:0];
                background[`CTX_SIGNAL_HI:`CTX_SIGNAL_LO] = arg[31:16];
                compare_entry(queues[k], got, background, "SET_USED");

                // unconditional, conditional met, conditional missed
                arg = {$urandom, $urandom, $urandom};
                arg[7] = 1'b0;
                qop(queues[k], `QOP_SET_STATE, arg, got);
                background[`CTX_STATE_HI:`CTX_STATE_LO] = arg[2:0];
                compare_entry(queues[k], got, background, "SET_STATE unconditional");

                state = background[`CTX_STATE_HI:`CTX_STATE_LO];
                arg = {$urandom, $urandom, $urandom};
                arg[7] = 1'b1;
                arg[6:4] = state;
                qop(queues[k], `QOP_SET_STATE, arg, got);
                background[`CTX_STATE_HI:`CTX_STATE_LO] = arg[2:0];
                compare_entry(queues[k], got, background, "SET_STATE condition met");

                state = background[`CTX_STATE_HI:`CTX_STATE_LO];
                arg = {$urandom, $urandom, $urandom};
                arg[7] = 1'b1;
                arg[6:4] = state ^ (3'd1 + ($urandom % 7));
                qop(queues[k], `QOP_SET_STATE, arg, got);
                compare_entry(queues[k], got, background, "SET_STATE condition missed");

                qread(queues[k], got);
                compare_entry(queues[k], got, background, "READ after sets");
                expect_entry[k] = background;
            end

            // neighbours kept their own entries
            for (k = 0; k < NQ; k = k + 1) begin
                qread(queues[k], got);
                compare_entry(queues[k], got, expect_entry[k], "neighbour after client ops");
            end
        end

        // single field at a time: every bit of each set field, walking one
        for (k = 0; k < 16; k = k + 1) begin
            for (w = 0; w < 4; w = w + 1)
                qop(10'd512, `QOP_WRITE_WORD, {2'(w), 64'd0}, got);
            qop(10'd512, `QOP_SET_LAST, 66'd1 << k, got);
            compare_entry(10'd512, got, 256'd1 << (`CTX_LAST_LO + k), "SET_LAST walking one");
            qop(10'd512, `QOP_SET_LAST, 66'd0, got);
            qop(10'd512, `QOP_SET_SHADOW, 66'd1 << k, got);
            compare_entry(10'd512, got, 256'd1 << (`CTX_SHADOW_LO + k), "SET_SHADOW walking one");
            qop(10'd512, `QOP_SET_SHADOW, 66'd0, got);
            qop(10'd512, `QOP_SET_USED, 66'd1 << k, got);
            compare_entry(10'd512, got, 256'd1 << (`CTX_UIDX_LO + k), "SET_USED used idx walking one");
            qop(10'd512, `QOP_SET_USED, 66'd1 << (16 + k), got);
            compare_entry(10'd512, got, 256'd1 << (`CTX_SIGNAL_LO + k), "SET_USED signalled walking one");
            qop(10'd512, `QOP_SET_USED, 66'd0, got);
            if (k < 3) begin
                qop(10'd512, `QOP_SET_STATE, 66'd1 << k, got);
                compare_entry(10'd512, got, 256'd1 << (`CTX_STATE_LO + k), "SET_STATE walking one");
            end
        end

        // no ECC event along the way
        rb_rd(R_ECC_SBE, value);
        check(value == 0, $sformatf("ECC_SBE_COUNT %0d", value));
        rb_rd(R_ECC_DBE, value);
        check(value == 0, $sformatf("ECC_DBE_COUNT %0d", value));
        rb_rd(R_ERR_CAUSE, value);
        check(value == 0, $sformatf("ERR_CAUSE 0x%08h", value));

        if (errors == 0)
            $display("PASS tb_spec_fieldmap");
        else
            $display("FAIL tb_spec_fieldmap: %0d errors", errors);
        $finish;
    end

    reg dev_irq_seen = 1'b0;
    always @(posedge clk)
        if (rst_n && dev_irq && !dev_irq_seen) begin
            dev_irq_seen <= 1'b1;
            error("dev_irq raised");
        end

    initial begin
        #200_000_000;
        $display("FAIL tb_spec_fieldmap: timeout");
        $finish;
    end

endmodule
