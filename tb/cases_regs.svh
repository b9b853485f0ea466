// tile register block: ENABLE refusals, READBACK, lane counters, a write
// dropped while busy and a device reset, each checked against the tile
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
endtask
