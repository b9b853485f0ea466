// vq_regs smoke test against a behavioural context store

`include "capua_defs.vh"

module tb_regs;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #5 clk = ~clk;

    reg          rb_req = 1'b0, rb_write = 1'b0;
    reg  [11:0]  rb_addr = 12'd0;
    reg  [31:0]  rb_wdata = 32'd0;
    wire         rb_ack, rb_err;
    wire [31:0]  rb_rdata;

    wire         qc_valid;
    reg          qc_ready = 1'b0;
    wire [9:0]   qc_queue;
    wire [3:0]   qc_op;
    wire [65:0]  qc_arg;
    reg          qr_valid = 1'b0;
    reg  [255:0] qr_entry = 256'd0;
    reg          qr_dbe = 1'b0;
    reg          init_done = 1'b0;
    reg          ecc_sbe_event = 1'b0, ecc_dbe_event = 1'b0;
    reg  [9:0]   ecc_queue = 10'd0;
    wire         ecc_inj_valid;
    wire [9:0]   ecc_inj_queue;
    wire [1:0]   ecc_inj_word;
    wire [71:0]  ecc_inj_mask;
    wire [3:0]   pd_valid;
    wire [39:0]  pd_queue;
    reg  [3:0]   pd_ready = 4'd0;
    reg  [3:0]   rp_valid = 4'd0;
    reg  [39:0]  rp_queue = 40'd0;
    reg  [3:0]   lerr_valid = 4'd0;
    reg  [39:0]  lerr_queue = 40'd0;
    reg  [15:0]  lerr_code = 16'd0;
    wire         stop_valid;
    wire [9:0]   stop_queue;
    reg  [11:0]  stop_idle = 12'hFFF;
    wire         dev_irq;
    wire         trc_valid;
    wire [47:0]  trc_event;

    vq_regs dut (
        .clk(clk), .rst_n(rst_n),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .qc_valid(qc_valid), .qc_ready(qc_ready), .qc_queue(qc_queue), .qc_op(qc_op), .qc_arg(qc_arg),
        .qr_valid(qr_valid), .qr_entry(qr_entry), .qr_sbe(1'b0), .qr_dbe(qr_dbe),
        .init_done(init_done), .ecc_sbe_event(ecc_sbe_event), .ecc_dbe_event(ecc_dbe_event),
        .ecc_queue(ecc_queue), .ecc_inj_valid(ecc_inj_valid), .ecc_inj_queue(ecc_inj_queue),
        .ecc_inj_word(ecc_inj_word), .ecc_inj_mask(ecc_inj_mask),
        .pd_valid(pd_valid), .pd_queue(pd_queue), .pd_ready(pd_ready),
        .rp_valid(rp_valid), .rp_queue(rp_queue),
        .lerr_valid(lerr_valid), .lerr_queue(lerr_queue), .lerr_code(lerr_code),
        .stop_valid(stop_valid), .stop_queue(stop_queue), .stop_idle(stop_idle),
        .dev_irq(dev_irq), .trc_valid(trc_valid), .trc_event(trc_event)
    );

    integer errors = 0;
    integer checks = 0;

    task check(input cond, input [8*64-1:0] what);
        begin
            checks = checks + 1;
            if (cond !== 1'b1) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t", what, $time);
            end
        end
    endtask

    // context store, one operation at a time, result three cycles later
    reg [255:0] ctx [0:1023];
    integer k;
    initial for (k = 0; k < 1024; k = k + 1) ctx[k] = 256'd0;

    reg        op_busy = 1'b0;
    reg [1:0]  op_delay;
    reg [9:0]  op_queue;
    reg [3:0]  op_code;
    reg [65:0] op_arg;
    reg        inject_dbe = 1'b0;

    always @(posedge clk) begin
        qr_valid <= 1'b0;
        qr_dbe   <= 1'b0;
        qc_ready <= !op_busy && init_done && !qc_ready;
        if (qc_valid && qc_ready) begin
            op_busy  <= 1'b1;
            op_delay <= 2'd2;
            op_queue <= qc_queue;
            op_code  <= qc_op;
            op_arg   <= qc_arg;
            qc_ready <= 1'b0;
        end else if (op_busy) begin
            if (op_delay != 0)
                op_delay <= op_delay - 1;
            else begin
                case (op_code)
                    `QOP_WRITE_WORD: ctx[op_queue][op_arg[65:64]*64 +: 64] = op_arg[63:0];
                    `QOP_SET_STATE:  ctx[op_queue][`CTX_STATE_HI:`CTX_STATE_LO] = op_arg[2:0];
                    default: ;
                endcase
                if (inject_dbe)
                    ctx[op_queue][`CTX_STATE_HI:`CTX_STATE_LO] = `QS_ERROR;
                qr_valid <= 1'b1;
                qr_entry <= ctx[op_queue];
                qr_dbe   <= inject_dbe;
                op_busy  <= 1'b0;
            end
        end
    end

    // trace log
    reg [47:0] events [0:255];
    integer event_count = 0;
    always @(posedge clk)
        if (trc_valid) begin
            events[event_count] = trc_event;
            event_count = event_count + 1;
        end

    reg [31:0] rdata;
    reg        rerr;

    // reference for the lane error and ECC counters
    reg         stress = 1'b0;
    reg  [31:0] ref_count [0:5];
    reg  [31:0] expect_read;
    integer     counter_index;

    initial for (counter_index = 0; counter_index < 6; counter_index = counter_index + 1)
        ref_count[counter_index] = 32'd0;

    function [11:0] counter_address(input integer index);
        counter_address = (index < 4) ? 12'h120 + 4 * index : (index == 4) ? 12'h108 : 12'h10C;
    endfunction

    // an access is taken in its first cycle
    reg  rb_req_seen = 1'b0;
    wire rb_first = rb_req && !rb_req_seen;
    always @(posedge clk) rb_req_seen <= rb_req;

    always @(posedge clk) begin
        for (counter_index = 0; counter_index < 6; counter_index = counter_index + 1) begin
            if (rb_first && !rb_write && rb_addr == counter_address(counter_index))
                expect_read = ref_count[counter_index];
            if (rb_first && rb_write && rb_addr == counter_address(counter_index))
                ref_count[counter_index] = 32'd0;
            else if (counter_index < 4 ? lerr_valid[counter_index] :
                     counter_index == 4 ? ecc_sbe_event : ecc_dbe_event)
                ref_count[counter_index] = ref_count[counter_index] + 32'd1;
        end
    end

    always @(negedge clk)
        if (stress) begin
            lerr_valid    = $urandom;
            lerr_queue    = {$urandom, $urandom};
            ecc_sbe_event = $urandom % 3 != 0;
            ecc_dbe_event = $urandom % 3 == 0;
            ecc_queue     = $urandom;
        end

    task access(input write, input [11:0] addr, input [31:0] wdata);
        begin
            @(posedge clk);
            rb_req   <= 1'b1;
            rb_write <= write;
            rb_addr  <= addr;
            rb_wdata <= wdata;
            @(posedge clk);
            while (!rb_ack) @(posedge clk);
            rdata  = rb_rdata;
            rerr   = rb_err;
            rb_req <= 1'b0;
        end
    endtask

    task wr(input [11:0] addr, input [31:0] wdata);
        access(1'b1, addr, wdata);
    endtask

    task rd(input [11:0] addr);
        access(1'b0, addr, 32'd0);
    endtask

    task wait_idle;
        begin
            rd(12'h004);
            while (rdata[2]) rd(12'h004);
        end
    endtask

    task setup(input [9:0] queue, input [1:0] lane, input [63:0] desc, input [63:0] avail,
               input [63:0] used, input [3:0] size_log2, input [10:0] vector);
        begin
            wr(12'h010, {22'd0, queue});
            wr(12'h020, desc[31:0]);
            wr(12'h024, desc[63:32]);
            wr(12'h028, avail[31:0]);
            wr(12'h02C, avail[63:32]);
            wr(12'h030, used[31:0]);
            wr(12'h034, used[63:32]);
            wr(12'h038, {5'd0, vector, 6'd0, 2'b11, 2'd0, lane, size_log2});
            wr(12'h014, 32'd1);
            wait_idle;
        end
    endtask

    task doorbell(input [9:0] queue);
        wr(12'h080, {22'd0, queue});
    endtask

    // wait for a lane's pending queue, take it, return it
    reg [9:0] taken;
    task take(input integer lane, input integer limit);
        integer n;
        begin
            n = 0;
            taken = 10'h3FF;
            @(negedge clk);
            while (!pd_valid[lane] && n < limit) begin
                @(negedge clk);
                n = n + 1;
            end
            if (pd_valid[lane]) begin
                taken = pd_queue[lane*10 +: 10];
                pd_ready[lane] = 1'b1;
                @(negedge clk);
                pd_ready[lane] = 1'b0;
            end
        end
    endtask

    reg [255:0] e;
    integer race_offset, race_rotate;

    initial begin
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        // reset and initialisation
        rd(12'h000);
        check(rdata == 32'h5651010A && !rerr, "ID value");
        rd(12'h004);
        check(rdata[0] == 1'b0, "init_done low before the context sweep");
        doorbell(10'd5);
        repeat (1100) @(posedge clk);
        init_done <= 1'b1;
        rd(12'h004);
        check(rdata[0] == 1'b1, "init_done after both sweeps");
        check(pd_valid == 4'd0, "doorbell before init ignored");
        rd(12'h0F0);
        check(rerr && rdata == 32'd0, "unlisted offset gives rb_err");

        // set-up writes the whole entry
        setup(10'd5, 2'd2, 64'h0000_1234_5678_9AB0, 64'h0000_8000_0000_0002, 64'h0000_FFFF_FFFF_FFFC,
              4'd8, 11'h123);
        rd(12'h004);
        check(rdata[3] == 1'b0, "enable succeeds");
        e = ctx[5];
        check(e[`CTX_DESC_HI:`CTX_DESC_LO] == 44'h1234_5678_9AB, "desc_addr field");
        check(e[`CTX_AVAIL_HI:`CTX_AVAIL_LO] == 47'h4000_0000_0001, "avail_addr field");
        check(e[`CTX_USED_HI:`CTX_USED_LO] == 46'h3FFF_FFFF_FFFF, "used_addr field");
        check(e[`CTX_VEC_HI:`CTX_VEC_LO] == 11'h123 && e[`CTX_SIZE_HI:`CTX_SIZE_LO] == 4'd8, "vector and size");
        check(e[`CTX_LANE_HI:`CTX_LANE_LO] == 2'd2 && e[`CTX_F_EVIDX] && e[`CTX_F_INDIRECT], "lane and features");
        check(e[`CTX_STATE_HI:`CTX_STATE_LO] == `QS_ENABLED, "state enabled");
        check(e[`CTX_LAST_HI:`CTX_LAST_LO] == 0 && e[`CTX_UIDX_HI:`CTX_UIDX_LO] == 0 &&
              e[`CTX_SHADOW_HI:`CTX_SHADOW_LO] == 0 && e[`CTX_SIGNAL_HI:`CTX_SIGNAL_LO] == 0 &&
              e[`CTX_MOD_HI:`CTX_MOD_LO] == 0, "indices zero");

        // readback restores the staging registers
        ctx[5][`CTX_LAST_HI:`CTX_LAST_LO] = 16'hBEEF;
        wr(12'h020, 32'd0);
        wr(12'h024, 32'd0);
        wr(12'h038, 32'd0);
        wr(12'h014, 32'd3);
        wait_idle;
        rd(12'h020); check(rdata == 32'h5678_9AB0, "readback desc low");
        rd(12'h024); check(rdata == 32'h0000_1234, "readback desc high");
        rd(12'h02C); check(rdata == 32'h0000_8000, "readback avail high");
        rd(12'h030); check(rdata == 32'hFFFF_FFFC, "readback used low");
        rd(12'h038); check(rdata == {5'd0, 11'h123, 6'd0, 2'b11, 2'd0, 2'd2, 4'd8}, "readback config");
        rd(12'h040); check(rdata == `QS_ENABLED, "readback state");
        rd(12'h044); check(rdata == 32'h0000_BEEF, "readback last_avail_idx");

        // set-up refused on an enabled queue and on bad addresses
        wr(12'h014, 32'd1);
        wait_idle;
        rd(12'h004);
        check(rdata[3] && rdata[7:4] == 4'd3, "enable of an enabled queue fails");
        wr(12'h010, 32'd6);
        wr(12'h020, 32'h10);
        wr(12'h024, 32'h0001_0000);
        wr(12'h014, 32'd1);
        wait_idle;
        rd(12'h004);
        check(rdata[3] && rdata[7:4] == 4'd1, "address at 2^48 fails");
        wr(12'h024, 32'd0);
        wr(12'h030, 32'h2);
        wr(12'h014, 32'd1);
        wait_idle;
        rd(12'h004);
        check(rdata[3] && rdata[7:4] == 4'd2, "misaligned used ring fails");
        check(ctx[6] == 256'd0, "refused set-up leaves the entry alone");

        // doorbells into the pending set
        doorbell(10'd5);
        doorbell(10'd5);
        doorbell(10'd7);
        take(2, 20);
        check(taken == 10'd5, "queue 5 pending on lane 2");
        repeat (10) @(posedge clk);
        check(pd_valid == 4'd0, "second doorbell while pending has no effect");

        // doorbell that meets a take still being recorded, at every offset
        // and with the round-robin pointer before and after the lane
        for (race_offset = 0; race_offset < 4; race_offset = race_offset + 1)
            for (race_rotate = 0; race_rotate < 2; race_rotate = race_rotate + 1) begin
                doorbell(10'd5);
                @(negedge clk);
                while (!pd_valid[2]) @(negedge clk);
                if (race_rotate) begin
                    rp_valid[3] = 1'b1;
                    rp_queue[30 +: 10] = 10'd1000;
                    @(negedge clk);
                    rp_valid[3] = 1'b0;
                end
                repeat (race_offset) @(negedge clk);
                pd_ready[2] = 1'b1;
                rb_req   <= 1'b1;
                rb_write <= 1'b1;
                rb_addr  <= 12'h080;
                rb_wdata <= 32'd5;
                @(negedge clk);
                pd_ready[2] = 1'b0;
                while (!rb_ack) @(negedge clk);
                rb_req <= 1'b0;
                take(2, 20);
                check(taken == 10'd5, "doorbell meeting a take pends the queue again");
                repeat (10) @(posedge clk);
                check(pd_valid == 4'd0, "no duplicate after the race");
            end

        // re-queue from the slice
        @(negedge clk);
        rp_valid[2] = 1'b1;
        rp_queue[20 +: 10] = 10'd5;
        @(negedge clk);
        rp_valid[2] = 1'b0;
        take(2, 20);
        check(taken == 10'd5, "re-queue pends the queue again");
        @(negedge clk);
        rp_valid[1] = 1'b1;
        rp_queue[10 +: 10] = 10'd5;
        @(negedge clk);
        rp_valid[1] = 1'b0;
        repeat (10) @(posedge clk);
        check(pd_valid == 4'd0, "re-queue from the wrong lane is ignored");

        // several queues on one lane are served in arrival order
        setup(10'd9, 2'd2, 64'h1000, 64'h2000, 64'h3000, 4'd4, 11'h7FF);
        setup(10'd1023, 2'd2, 64'h1000, 64'h2000, 64'h3000, 4'd4, 11'h7FF);
        doorbell(10'd1023);
        doorbell(10'd9);
        doorbell(10'd5);
        take(2, 20);
        check(taken == 10'd1023, "first pending queue first");
        take(2, 20);
        check(taken == 10'd9, "second pending queue second");
        take(2, 20);
        check(taken == 10'd5, "third pending queue third");
        rd(12'h188);
        check(rdata == 32'd21, "lane 2 doorbell count");
        rd(12'h198);
        check(rdata == 32'd21, "lane 2 take count");

        // stop waits for every lane unit
        wr(12'h010, 32'd5);
        stop_idle = 12'hFFF;
        fork
            wr(12'h014, 32'd2);
            begin
                @(posedge stop_valid);
                stop_idle[7] = 1'b0;
            end
        join
        repeat (20) @(posedge clk);
        check(stop_valid && stop_queue == 10'd5, "stop_valid held for the queue");
        check(ctx[5][`CTX_STATE_HI:`CTX_STATE_LO] == `QS_STOPPING, "state stopping while units busy");
        rd(12'h004);
        check(rdata[2], "busy during stop");
        stop_idle[7] = 1'b1;
        wait_idle;
        check(!stop_valid, "stop_valid dropped");
        check(ctx[5][`CTX_STATE_HI:`CTX_STATE_LO] == `QS_DISABLED, "state disabled after stop");
        doorbell(10'd5);
        repeat (10) @(posedge clk);
        check(pd_valid == 4'd0, "doorbell after stop ignored");

        // a queue moved to another lane while still pending
        doorbell(10'd9);
        repeat (5) @(posedge clk);
        wr(12'h010, 32'd9);
        wr(12'h014, 32'd2);
        wait_idle;
        setup(10'd9, 2'd0, 64'h1000, 64'h2000, 64'h3000, 4'd4, 11'h7FF);
        doorbell(10'd9);
        take(0, 20);
        check(taken == 10'd9, "moved queue pends on its new lane");
        take(2, 20);
        check(taken == 10'd9, "stale entry left on the old lane");
        doorbell(10'd9);
        take(0, 20);
        check(taken == 10'd9, "stale take does not clear the new pending bit");

        // errors
        @(negedge clk);
        lerr_valid[3] = 1'b1;
        lerr_queue[30 +: 10] = 10'd77;
        lerr_code[12 +: 4] = `WERR_NEXT_RANGE;
        @(negedge clk);
        lerr_valid[3] = 1'b0;
        repeat (3) @(posedge clk);
        check(dev_irq, "dev_irq on a lane error");
        rd(12'h104);
        check(rdata == {12'd0, `WERR_NEXT_RANGE, 6'd0, 10'd77}, "error queue and code");
        rd(12'h12C);
        check(rdata == 32'd1, "lane 3 error count");
        wr(12'h100, 32'h2);
        repeat (3) @(posedge clk);
        check(!dev_irq, "dev_irq clears with the cause");

        @(negedge clk);
        ecc_dbe_event = 1'b1;
        ecc_queue = 10'd300;
        @(negedge clk);
        ecc_dbe_event = 1'b0;
        rd(12'h100);
        check(rdata == 32'd1, "double-bit error cause");
        rd(12'h110);
        check(rdata == {15'd0, 1'b1, 6'd0, 10'd300}, "last ECC event");
        rd(12'h10C);
        check(rdata == 32'd1, "double-bit count");

        // ECC injection arm
        wr(12'h144, 32'h0000_0003);
        wr(12'h148, 32'h8000_0000);
        wr(12'h14C, 32'h0000_00A5);
        fork
            wr(12'h140, 32'h8002_0155);
            begin
                @(posedge ecc_inj_valid);
                @(negedge clk);
                check(ecc_inj_queue == 10'h155 && ecc_inj_word == 2'd2 &&
                      ecc_inj_mask == 72'hA5_8000_0000_0000_0003, "injection fields");
            end
        join

        // enable refused on a double-bit error
        inject_dbe = 1'b1;
        wr(12'h010, 32'd12);
        wr(12'h014, 32'd1);
        wait_idle;
        inject_dbe = 1'b0;
        rd(12'h004);
        check(rdata[3] && rdata[7:4] == 4'd4, "enable with a double-bit error fails");

        // device reset stops every queue
        wr(12'h008, 32'd1);
        rd(12'h004);
        check(rdata[2], "busy during device reset");
        wait_idle;
        check(ctx[1023][`CTX_STATE_HI:`CTX_STATE_LO] == `QS_DISABLED &&
              ctx[9][`CTX_STATE_HI:`CTX_STATE_LO] == `QS_DISABLED &&
              ctx[12][`CTX_STATE_HI:`CTX_STATE_LO] == `QS_DISABLED, "device reset disables every queue");
        rd(12'h100);
        check(rdata == 32'd0, "device reset clears the causes");

        // trace: first doorbell event and a state event
        begin : find_events
            integer n, first_db, found_stop, outcomes;
            first_db = -1;
            found_stop = 0;
            outcomes = 0;
            for (n = event_count - 1; n >= 0; n = n - 1) begin
                if (events[n][47:42] == `EV_DOORBELL)
                    first_db = n;
                if (events[n][47:42] == `EV_DOORBELL && events[n][39:30] == 10'd5)
                    outcomes = outcomes | (1 << events[n][1:0]);
                if (events[n][47:42] == `EV_QSTATE && events[n][39:30] == 10'd5 &&
                    events[n][2:0] == `QS_STOPPING && events[n][41:40] == 2'd2)
                    found_stop = 1;
            end
            check(first_db >= 0 && events[first_db][39:30] == 10'd5 && events[first_db][41:40] == 2'd2 &&
                  events[first_db][15:0] == 16'd0, "first doorbell traced as queued");
            check(outcomes == 7, "queued, pending and ignored doorbells traced");
            check(found_stop == 1, "stopping state traced");
        end

        // counters under load: lane errors and ECC events in most cycles,
        // reads and clears at every phase against a reference count
        begin : counter_load
            integer n, pick, wait_cycles;
            for (n = 0; n < 6; n = n + 1)
                wr(counter_address(n), 32'd0);
            stress = 1'b1;
            for (n = 0; n < 400; n = n + 1) begin
                pick = $urandom % 6;
                wait_cycles = $urandom % 17;
                repeat (wait_cycles) @(posedge clk);
                if ($urandom % 8 == 0)
                    wr(counter_address(pick), 32'd0);
                else begin
                    rd(counter_address(pick));
                    check(rdata === expect_read, "counter under load");
                end
            end
            stress = 1'b0;
            @(negedge clk);
            lerr_valid = 4'd0;
            ecc_sbe_event = 1'b0;
            ecc_dbe_event = 1'b0;
            for (n = 0; n < 6; n = n + 1) begin
                rd(counter_address(n));
                check(rdata === ref_count[n] && ref_count[n] != 32'd0, "counter at rest");
            end
        end

        if (errors == 0)
            $display("PASS tb_regs: %0d checks", checks);
        else
            $fatal(1, "FAIL tb_regs: %0d of %0d checks failed", errors, checks);
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "FAIL tb_regs: timeout");
    end

endmodule
