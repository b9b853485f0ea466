// context initialisation from random SRAM contents, all 1,024 queues set up

`timescale 1ns / 1ps
`include "capua_defs.vh"

module tb_spec_random_init;

    `include "spec_ctx.svh"

    // Clients 1 to 8 each hold a READ from the first cycle, before init_done.
    // The queues are spread over both banks and both ends of each bank.
    reg [9:0] early_queue [1:8];
    initial begin
        early_queue[1] = 10'd0;
        early_queue[2] = 10'd1;
        early_queue[3] = 10'd510;
        early_queue[4] = 10'd511;
        early_queue[5] = 10'd512;
        early_queue[6] = 10'd513;
        early_queue[7] = 10'd1022;
        early_queue[8] = 10'd1023;
    end

    integer accepted_early = 0;
    integer results_early = 0;
    integer init_cycle = -1;
    integer cycle = 0;
    integer ecc_events = 0;
    reg dev_irq_seen = 1'b0;
    integer c;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n && (|qc_ready || |qr_valid))
            error($sformatf("ready 0x%03h or result 0x%03h during reset", qc_ready, qr_valid));
        if (rst_n) begin
            if (!init_done && |(qc_ready & {tb_qc_valid, regs_qc_valid})) begin
                accepted_early = accepted_early + 1;
                error($sformatf("client operation accepted before init_done, ready 0x%03h", qc_ready));
            end
            if (init_done && init_cycle < 0)
                init_cycle = cycle;
            if (ecc_sbe_event || ecc_dbe_event) begin
                ecc_events = ecc_events + 1;
                error($sformatf("ECC event on queue %0d (sbe %0d dbe %0d)", ecc_queue, ecc_sbe_event, ecc_dbe_event));
            end
            if (dev_irq && !dev_irq_seen) begin
                dev_irq_seen <= 1'b1;
                error("dev_irq raised");
            end
        end

        // early reads: drop valid once taken, check the zero entry
        for (c = 1; c < CLIENTS; c = c + 1) begin
            if (tb_qc_valid[c] && qc_ready[c])
                tb_qc_valid[c] <= 1'b0;
            if (rst_n && qr_valid[c]) begin
                results_early = results_early + 1;
                check(qr_entry[c*256 +: 256] == 256'd0 && !qr_sbe[c] && !qr_dbe[c],
                      $sformatf("first read of queue %0d: sbe %0d dbe %0d entry %064h", early_queue[c],
                                qr_sbe[c], qr_dbe[c], qr_entry[c*256 +: 256]));
            end
        end
    end

    setup_t     setups [0:1023];
    reg [31:0]  status, value;
    integer     q, polls, seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        for (c = 1; c < CLIENTS; c = c + 1) begin
            tb_qc_valid[c] = 1'b1;
            tb_qc_queue[c*10 +: 10] = early_queue[c];
            tb_qc_op[c*4 +: 4] = `QOP_READ;
            tb_qc_arg[c*66 +: 66] = {$urandom, $urandom, $urandom};
        end

        // reset asserted as at power-up, after the random initial state
        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        // A queue command written before init_done waits for it. The
        // staging writes go in first, so the command is seen early.
        setups[700] = setup_random();
        write_staging(setups[700]);
        rb_wr(R_QSEL, 32'd700);
        rb_wr(R_QCMD, {30'd0, CMD_ENABLE});
        rb_rd(R_STATUS, status);
        check(!init_done, "init_done rose before the early command was written");
        check(!status[0], $sformatf("STATUS 0x%08h shows init_done before the sweep ended", status));

        polls = 0;
        while (!init_done && polls < 20000) begin
            @(posedge clk);
            polls = polls + 1;
        end
        check(init_done, "init_done never rose");
        wait_not_busy(status);
        check(status[0] && !status[3], $sformatf("early ENABLE: STATUS 0x%08h", status));
        check(results_early == CLIENTS - 1, $sformatf("%0d of %0d early reads answered", results_early, CLIENTS - 1));

        // every queue set up with random legal values, then read back
        for (q = 0; q < 1024; q = q + 1) begin
            if (q != 700) begin
                setups[q] = setup_random();
                enable(q[9:0], setups[q], FAIL_NONE);
            end
        end
        for (q = 0; q < 1024; q = q + 1)
            readback_check(q[9:0], entry_of(setups[q]), "random init");

        rb_rd(R_ECC_SBE, value);
        check(value == 0, $sformatf("ECC_SBE_COUNT %0d", value));
        rb_rd(R_ECC_DBE, value);
        check(value == 0, $sformatf("ECC_DBE_COUNT %0d", value));
        rb_rd(R_ERR_CAUSE, value);
        check(value == 0, $sformatf("ERR_CAUSE 0x%08h", value));
        rb_rd(R_STATUS, status);
        check(!status[1], $sformatf("STATUS.dev_err set, 0x%08h", status));

        $display("init_done in cycle %0d after reset, seed %0d", init_cycle - 4, seed);
        if (errors == 0)
            $display("PASS tb_spec_random_init");
        else
            $display("FAIL tb_spec_random_init: %0d errors", errors);
        $finish;
    end

    initial begin
        #100_000_000;
        $display("FAIL tb_spec_random_init: timeout");
        $finish;
    end

endmodule
