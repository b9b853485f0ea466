// tile register block: ENABLE refusals, READBACK, lane counters, a write
// dropped while busy, a device reset, an ENABLE that finds a double-bit
// error and a queue with vector 0x7FF, each checked against the tile
// register map

localparam longint   REGS_MEM = 64'h0060_0000;
localparam int       REGS_QUEUE = 20;
localparam bit [2:0] REGS_DISABLED = 3'd0, REGS_ENABLED = 3'd1;

task automatic regs_stage(input longint desc, input longint avail, input longint used);
    c_wr(R_TILE + 16'h010, REGS_QUEUE);
    c_wr(R_TILE + 16'h020, 32'(desc));
    c_wr(R_TILE + 16'h024, 32'(desc >> 32));
    c_wr(R_TILE + 16'h028, 32'(avail));
    c_wr(R_TILE + 16'h02C, 32'(avail >> 32));
    c_wr(R_TILE + 16'h030, 32'(used));
    c_wr(R_TILE + 16'h034, 32'(used >> 32));
    // 16 entries on lane 0, both features, vector 5
    c_wr(R_TILE + 16'h038, {5'd0, 11'd5, 6'd0, 1'b1, 1'b1, 2'd0, 2'd0, 4'd4});
endtask

task automatic regs_enable(input longint desc, input longint avail, input longint used,
                           input bit [3:0] reason, input string what);
    bit [31:0] status;
    regs_stage(desc, avail, used);
    c_command(REGS_QUEUE, 1, status);
    if (status[3] != (reason != 0) || status[7:4] != reason)
        fail("tb", $sformatf("regs %s: STATUS %h, expected cmd_fail %0d and reason %0d",
             what, status, reason != 0, reason));
endtask

task automatic regs_expect_state(input bit [2:0] expected, input string what);
    bit [2:0] state;
    bit [15:0] last_avail;
    bit [15:0] used_idx;
    c_readback(REGS_QUEUE, state, last_avail, used_idx);
    if (state != expected || last_avail != 0 || used_idx != 0)
        fail("tb", $sformatf("regs %s: state %0d, last_avail_idx %0d, used idx %0d, expected state %0d and zero indices",
             what, state, last_avail, used_idx, expected));
endtask

task automatic case_regs();
    localparam longint DESC = REGS_MEM;
    localparam longint AVAIL = REGS_MEM + 16'h400;
    localparam longint USED = REGS_MEM + 16'h800;
    byte unsigned zeros[$];
    bit [31:0] status;

    for (int i = 0; i < 256; i++)
        zeros.push_back(8'h00);
    host.write_bytes(AVAIL, zeros);
    host.write_bytes(USED, zeros);

    // refused set-ups leave the queue disabled
    regs_enable(64'h0001_0000_0000_0000 + DESC, AVAIL, USED, 4'd1, "descriptor table at 2^48");
    regs_enable(DESC, 64'h0001_0000_0000_0000 + AVAIL, USED, 4'd1, "avail ring at 2^48");
    regs_enable(DESC + 8, AVAIL, USED, 4'd2, "descriptor table 8 bytes off");
    regs_enable(DESC, AVAIL + 1, USED, 4'd2, "avail ring 1 byte off");
    regs_enable(DESC, AVAIL, USED + 2, 4'd2, "used ring 2 bytes off");
    regs_expect_state(REGS_DISABLED, "after the refusals");

    // a good set-up, then a second ENABLE
    regs_enable(DESC, AVAIL, USED, 4'd0, "ENABLE");
    regs_expect_state(REGS_ENABLED, "after ENABLE");
    expect_reg_value(R_TILE + 16'h020, 32'(DESC), "QDESC_LO after READBACK");
    expect_reg_value(R_TILE + 16'h028, 32'(AVAIL), "QAVAIL_LO after READBACK");
    expect_reg_value(R_TILE + 16'h030, 32'(USED), "QUSED_LO after READBACK");
    regs_enable(DESC, AVAIL, USED, 4'd3, "second ENABLE");

    // One doorbell on the dry queue makes it pending once and its slice takes
    // it once. Any write clears a lane counter.
    for (int lane = 0; lane < 4; lane++) begin
        c_wr(R_TILE + 16'h180 + 16'(4 * lane), 32'h0);
        c_wr(R_TILE + 16'h190 + 16'(4 * lane), 32'h0);
        expect_reg_value(R_TILE + 16'h120 + 16'(4 * lane), 32'h0, $sformatf("LERR_COUNT%0d", lane));
    end
    c_wr(R_TILE + 16'h080, REGS_QUEUE);
    #30us;
    expect_reg_value(R_TILE + 16'h180, 32'd1, "DB_COUNT0 after one doorbell");
    expect_reg_value(R_TILE + 16'h190, 32'd1, "TAKE_COUNT0 after one doorbell");
    for (int lane = 1; lane < 4; lane++) begin
        expect_reg_value(R_TILE + 16'h180 + 16'(4 * lane), 32'h0, $sformatf("DB_COUNT%0d", lane));
        expect_reg_value(R_TILE + 16'h190 + 16'(4 * lane), 32'h0, $sformatf("TAKE_COUNT%0d", lane));
    end
    c_wr(R_TILE + 16'h180, 32'h1234);
    expect_reg_value(R_TILE + 16'h180, 32'h0, "DB_COUNT0 after a write");
    c_wr(R_TILE + 16'h080, REGS_QUEUE);
    #30us;

    // A device reset stops the queue and clears every counter. A QSEL write
    // while it runs is dropped and sets STATUS.dropped.
    c_wr(R_TILE + 16'h008, 32'h1);
    c_wr(R_TILE + 16'h010, 32'd7);
    c_rd(R_TILE + 16'h004, status);
    if (!status[2] || !status[8])
        fail("tb", $sformatf("regs device reset: STATUS %h, expected busy and dropped", status));
    c_wait_not_busy(status);
    expect_reg_value(R_TILE + 16'h010, REGS_QUEUE, "QSEL after the dropped write");
    c_wr(R_TILE + 16'h004, 32'h100);
    c_rd(R_TILE + 16'h004, status);
    if (status[8])
        fail("tb", $sformatf("regs: STATUS %h, dropped not cleared by a write of one", status));
    expect_reg_value(R_TILE + 16'h180, 32'h0, "DB_COUNT0 after the device reset");
    expect_reg_value(R_TILE + 16'h190, 32'h0, "TAKE_COUNT0 after the device reset");
    expect_reg_value(R_TILE + 16'h100, 32'h0, "ERR_CAUSE after the device reset");
    regs_expect_state(REGS_DISABLED, "after the device reset");

    // the queue can be set up again
    regs_enable(DESC, AVAIL, USED, 4'd0, "ENABLE after the device reset");
    regs_expect_state(REGS_ENABLED, "after the new ENABLE");

    regs_enable_dbe();
    regs_no_vector();
endtask

// ---------------------------------------------------------------------------
// double-bit error found by ENABLE

localparam int     REGS_DBE_QUEUE = 21;
localparam longint REGS_DBE_BASE = 64'h0061_0000;

function automatic bit [31:0] regs_config(vq_queue q);
    return {5'd0, 11'(q.vector), 6'd0, 1'b1, 1'b1, 2'd0, 2'(q.lane), 4'($clog2(q.size))};
endfunction

// Queue 21 is set up once and stopped, so its context holds known values.
// ENABLE with new staging values then takes a double-bit error planted in
// data word 0 (bits 3 and 4, descriptor address bits 7 and 8) by its own
// context read. The entry must stay as read, in QS_ERROR, with fail reason
// 4 and no lane table entry. STOP and a new ENABLE then bring the queue
// back, and four TX chains must complete through it.
task automatic regs_enable_dbe();
    localparam longint STAGED = REGS_MEM + 64'h1000;
    vq_queue   old;
    vq_queue   q;
    bit [31:0] status;
    bit [31:0] value;
    byte unsigned zeros[$];
    realtime   t_start;

    old = new_queue(REGS_DBE_QUEUE, 0, 3, REGS_DBE_BASE);
    snoop_register(old);
    c_setup(old);
    c_command(REGS_DBE_QUEUE, 2, status);
    regs_expect_queue_state(REGS_DBE_QUEUE, REGS_DISABLED, "after its first STOP");

    // new staging values: other rings, lane 2, vector 9
    for (int i = 0; i < 256; i++)
        zeros.push_back(8'h00);
    host.write_bytes(STAGED + 16'h400, zeros);
    host.write_bytes(STAGED + 16'h800, zeros);
    c_wr(R_TILE + 16'h010, REGS_DBE_QUEUE);
    c_wr(R_TILE + 16'h020, 32'(STAGED));
    c_wr(R_TILE + 16'h024, 32'h0);
    c_wr(R_TILE + 16'h028, 32'(STAGED + 16'h400));
    c_wr(R_TILE + 16'h02C, 32'h0);
    c_wr(R_TILE + 16'h030, 32'(STAGED + 16'h800));
    c_wr(R_TILE + 16'h034, 32'h0);
    c_wr(R_TILE + 16'h038, {5'd0, 11'd9, 6'd0, 1'b1, 1'b1, 2'd0, 2'd2, 4'd3});

    c_wr(R_TILE + 16'h100, 32'h7);
    c_wr(R_TILE + 16'h10C, 32'h0);
    c_wr(R_TILE + 16'h144, 32'h0000_0018);
    c_wr(R_TILE + 16'h148, 32'h0);
    c_wr(R_TILE + 16'h14C, 32'h0);
    c_wr(R_TILE + 16'h140, 32'h8000_0000 | REGS_DBE_QUEUE);
    c_command(REGS_DBE_QUEUE, 1, status);
    if (!status[3] || status[7:4] != 4'd4)
        fail("tb", $sformatf("regs ENABLE over a double-bit error: STATUS %h, expected cmd_fail 1 and reason 4",
             status));
    expect_reg_value(R_TILE + 16'h10C, 32'd1, "ECC_DBE_COUNT after the ENABLE");
    expect_reg_value(R_TILE + 16'h110, 32'h0001_0000 | REGS_DBE_QUEUE, "ECC_LAST after the ENABLE");
    expect_reg_value(R_TILE + 16'h104, 32'h0009_0000 | REGS_DBE_QUEUE, "ERR_QUEUE after the ENABLE");
    c_rd(R_TILE + 16'h100, value);
    if (!value[0] || !dut.dev_irq)
        fail("tb", $sformatf("regs ENABLE over a double-bit error: ERR_CAUSE %h, dev_irq %0d", value, dut.dev_irq));

    // The entry as read, in QS_ERROR. Word 0 keeps the two flipped bits,
    // because a double-bit error is not corrected, and the rings, QCFG and
    // indices are the old ones.
    c_command(REGS_DBE_QUEUE, 3, status);
    if (status[3])
        fail("tb", $sformatf("regs READBACK after the failed ENABLE: STATUS %h", status));
    expect_reg_value(R_TILE + 16'h040, 32'd3, "QSTATE after the failed ENABLE");
    expect_reg_value(R_TILE + 16'h020, 32'(old.desc_addr ^ 64'h180), "QDESC_LO after the failed ENABLE");
    expect_reg_value(R_TILE + 16'h024, 32'(old.desc_addr >> 32), "QDESC_HI after the failed ENABLE");
    expect_reg_value(R_TILE + 16'h028, 32'(old.avail_addr), "QAVAIL_LO after the failed ENABLE");
    expect_reg_value(R_TILE + 16'h02C, 32'(old.avail_addr >> 32), "QAVAIL_HI after the failed ENABLE");
    expect_reg_value(R_TILE + 16'h030, 32'(old.used_addr), "QUSED_LO after the failed ENABLE");
    expect_reg_value(R_TILE + 16'h034, 32'(old.used_addr >> 32), "QUSED_HI after the failed ENABLE");
    expect_reg_value(R_TILE + 16'h038, regs_config(old), "QCFG after the failed ENABLE");
    expect_reg_value(R_TILE + 16'h044, 32'h0, "QAVAILIDX after the failed ENABLE");
    expect_reg_value(R_TILE + 16'h048, 32'h0, "QUSEDIDX after the failed ENABLE");

    // no lane takes a doorbell for the queue
    for (int lane = 0; lane < 4; lane++) begin
        c_wr(R_TILE + 16'h180 + 16'(4 * lane), 32'h0);
        c_wr(R_TILE + 16'h190 + 16'(4 * lane), 32'h0);
    end
    c_wr(R_TILE + 16'h080, REGS_DBE_QUEUE);
    #30us;
    for (int lane = 0; lane < 4; lane++) begin
        expect_reg_value(R_TILE + 16'h180 + 16'(4 * lane), 32'h0,
                         $sformatf("DB_COUNT%0d after a doorbell on the failed queue", lane));
        expect_reg_value(R_TILE + 16'h190 + 16'(4 * lane), 32'h0,
                         $sformatf("TAKE_COUNT%0d after a doorbell on the failed queue", lane));
    end

    // recovery
    c_wr(R_TILE + 16'h100, 32'h7);
    c_wr(R_TILE + 16'h10C, 32'h0);
    c_command(REGS_DBE_QUEUE, 2, status);
    if (status[3])
        fail("tb", $sformatf("regs STOP of the queue in error: STATUS %h", status));
    regs_expect_queue_state(REGS_DBE_QUEUE, REGS_DISABLED, "after the STOP that follows the error");
    if (dut.dev_irq)
        fail("tb", "regs: dev_irq high after ERR_CAUSE was cleared");
    renew_queue(old, REGS_DBE_BASE + 64'h0001_0000, q);
    post_some(q, 4);
    t_start = $realtime;
    while (q.used_count < 4 && $realtime - t_start < 200us) begin
        int reaped;
        #5us;
        c_reap(q, reaped);
    end
    if (q.used_count != 4)
        fail("tb", $sformatf("regs queue %0d: %0d of 4 TX chains completed after its recovery", q.id, q.used_count));
    else
        note("tb", $sformatf("regs queue %0d: 4 TX chains completed after its recovery", q.id));
endtask

task automatic regs_expect_queue_state(input int id, input bit [2:0] expected, input string what);
    bit [2:0]  state;
    bit [15:0] last_avail;
    bit [15:0] used_idx;
    c_readback(id, state, last_avail, used_idx);
    if (state != expected)
        fail("tb", $sformatf("regs queue %0d %s: state %0d, expected %0d", id, what, state, expected));
endtask

// ---------------------------------------------------------------------------
// a queue with vector 0x7FF

localparam int REGS_QUIET_QUEUE = 22;
localparam int REGS_LOUD_QUEUE = 23;

// interrupt decisions of the reorderer that the snoop has seen for a queue
function automatic int regs_decisions(vq_queue q);
    return q.irq_suppressed + q.irq_no_vector + q.irq_expected.size() + q.irq_received;
endfunction

// Two TX queues on lane 0, both with VIRTIO_F_EVENT_IDX and used_event 0,
// one with vector 0x7FF and one with a vector of its own. One chain posted
// on each must complete and ask for an interrupt by the event-index rule.
// The queue with vector 0x7FF must get no message at the tile's port or at
// the PC, and the other exactly one.
task automatic regs_no_vector();
    vq_queue   quiet;
    vq_queue   loud;
    realtime   t_start;
    int        reaped;

    quiet = new_queue(REGS_QUIET_QUEUE, 0, 3, 64'h0063_0000);
    quiet.vector = 11'h7FF;
    snoop_register(quiet);
    c_setup(quiet);
    loud = new_queue(REGS_LOUD_QUEUE, 0, 3, 64'h0064_0000);
    snoop_register(loud);
    c_setup(loud);

    // The driver writes used_event when it reaps, so it waits until the
    // reorderers have read used_event 0 and made their decisions.
    post_some(quiet, 1);
    post_some(loud, 1);
    t_start = $realtime;
    while ((regs_decisions(quiet) < 1 || regs_decisions(loud) < 1) && $realtime - t_start < 200us)
        #1us;
    #20us;
    c_reap(quiet, reaped);
    c_reap(loud, reaped);

    note("tb", $sformatf("regs queues %0d and %0d: used %0d and %0d, tile interrupts %0d and %0d, at the PC %0d and %0d",
         quiet.id, loud.id, quiet.used_count, loud.used_count, tile_irq_count[quiet.id], tile_irq_count[loud.id],
         quiet.irq_received, loud.irq_received));
    if (quiet.used_count != 1 || loud.used_count != 1)
        fail("tb", $sformatf("regs: %0d and %0d used entries on queues %0d and %0d, expected 1 each",
             quiet.used_count, loud.used_count, quiet.id, loud.id));
    if (quiet.irq_no_vector != 1)
        fail("tb", $sformatf("regs queue %0d: %0d completions asked for an interrupt, expected 1",
             quiet.id, quiet.irq_no_vector));
    if (tile_irq_count[quiet.id] != 0 || quiet.irq_received != 0)
        fail("tb", $sformatf("regs queue %0d with vector 0x7FF: %0d interrupt messages at the tile, %0d at the PC",
             quiet.id, tile_irq_count[quiet.id], quiet.irq_received));
    if (tile_irq_count[loud.id] != 1 || loud.irq_received != 1)
        fail("tb", $sformatf("regs queue %0d with vector %0d: %0d interrupt messages at the tile, %0d at the PC, expected 1",
             loud.id, loud.vector, tile_irq_count[loud.id], loud.irq_received));
endtask
