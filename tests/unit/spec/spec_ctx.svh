// vq_regs on vq_qcm, register and client tasks, included inside a
// testbench module

    reg clk = 1'b0;
    always #10 clk = ~clk;
    reg rst_n = 1'b1;

    // register bus
    reg         rb_req = 1'b0, rb_write = 1'b0;
    reg  [11:0] rb_addr = 12'd0;
    reg  [31:0] rb_wdata = 32'd0;
    wire        rb_ack, rb_err;
    wire [31:0] rb_rdata;

    `include "spec_common.svh"

    // context clients: 0 is vq_regs, 1 to 8 are driven by the testbench
    localparam CLIENTS = 9;

    wire          regs_qc_valid;
    wire [9:0]    regs_qc_queue;
    wire [3:0]    regs_qc_op;
    wire [65:0]   regs_qc_arg;
    reg  [CLIENTS-1:1]     tb_qc_valid = 0;
    reg  [CLIENTS*10-1:10] tb_qc_queue = 0;
    reg  [CLIENTS*4-1:4]   tb_qc_op = 0;
    reg  [CLIENTS*66-1:66] tb_qc_arg = 0;

    wire [CLIENTS-1:0]     qc_ready, qr_valid, qr_sbe, qr_dbe;
    wire [CLIENTS*256-1:0] qr_entry;
    wire init_done, ecc_sbe_event, ecc_dbe_event, dev_irq;
    wire [9:0] ecc_queue;
    wire ecc_inj_valid;
    wire [9:0] ecc_inj_queue;
    wire [1:0] ecc_inj_word;
    wire [71:0] ecc_inj_mask;

    vq_regs u_regs (
        .clk(clk), .rst_n(rst_n),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .qc_valid(regs_qc_valid), .qc_ready(qc_ready[0]), .qc_queue(regs_qc_queue),
        .qc_op(regs_qc_op), .qc_arg(regs_qc_arg),
        .qr_valid(qr_valid[0]), .qr_entry(qr_entry[255:0]), .qr_sbe(qr_sbe[0]), .qr_dbe(qr_dbe[0]),
        .init_done(init_done), .ecc_sbe_event(ecc_sbe_event), .ecc_dbe_event(ecc_dbe_event),
        .ecc_queue(ecc_queue),
        .ecc_inj_valid(ecc_inj_valid), .ecc_inj_queue(ecc_inj_queue), .ecc_inj_word(ecc_inj_word),
        .ecc_inj_mask(ecc_inj_mask),
        .pd_valid(), .pd_queue(), .pd_ready(4'd0), .rp_valid(4'd0), .rp_queue(40'd0),
        .lerr_valid(4'd0), .lerr_queue(40'd0), .lerr_code(16'd0),
        .stop_valid(), .stop_queue(), .stop_idle(12'hFFF),
        .dev_irq(dev_irq), .trc_valid(), .trc_event()
    );

    vq_qcm #(.CLIENTS(CLIENTS)) u_qcm (
        .clk(clk), .rst_n(rst_n),
        .qc_valid({tb_qc_valid, regs_qc_valid}),
        .qc_ready(qc_ready),
        .qc_queue({tb_qc_queue, regs_qc_queue}),
        .qc_op({tb_qc_op, regs_qc_op}),
        .qc_arg({tb_qc_arg, regs_qc_arg}),
        .qr_valid(qr_valid), .qr_entry(qr_entry), .qr_sbe(qr_sbe), .qr_dbe(qr_dbe),
        .init_done(init_done),
        .ecc_sbe_event(ecc_sbe_event), .ecc_dbe_event(ecc_dbe_event), .ecc_queue(ecc_queue),
        .ecc_inj_valid(ecc_inj_valid), .ecc_inj_queue(ecc_inj_queue), .ecc_inj_word(ecc_inj_word),
        .ecc_inj_mask(ecc_inj_mask)
    );

    // register offsets
    localparam [11:0] R_STATUS = 12'h004, R_QSEL = 12'h010, R_QCMD = 12'h014,
                      R_QDESC_LO = 12'h020, R_QDESC_HI = 12'h024,
                      R_QAVAIL_LO = 12'h028, R_QAVAIL_HI = 12'h02C,
                      R_QUSED_LO = 12'h030, R_QUSED_HI = 12'h034, R_QCFG = 12'h038,
                      R_QSTATE = 12'h040, R_QAVAILIDX = 12'h044, R_QUSEDIDX = 12'h048,
                      R_QMOD = 12'h04C, R_ERR_CAUSE = 12'h100,
                      R_ECC_SBE = 12'h108, R_ECC_DBE = 12'h10C;
    localparam [1:0] CMD_ENABLE = 2'd1, CMD_STOP = 2'd2, CMD_READBACK = 2'd3;
    localparam [3:0] FAIL_NONE = 4'd0, FAIL_ADDR_RANGE = 4'd1, FAIL_ADDR_ALIGN = 4'd2,
                     FAIL_NOT_DISABLED = 4'd3;

    // queue set-up as the driver sees it
    typedef struct packed {
        logic [63:0] desc;
        logic [63:0] avail;
        logic [63:0] used;
        logic [3:0]  size_log2;
        logic [1:0]  lane;
        logic        feat_event_idx;
        logic        feat_indirect;
        logic [10:0] msi_vector;
    } setup_t;

    function automatic setup_t setup_max();
        setup_t s;
        s.desc = 64'h0000_FFFF_FFFF_FFF0;
        s.avail = 64'h0000_FFFF_FFFF_FFFE;
        s.used = 64'h0000_FFFF_FFFF_FFFC;
        s.size_log2 = 4'd15;
        s.lane = 2'd3;
        s.feat_event_idx = 1'b1;
        s.feat_indirect = 1'b1;
        s.msi_vector = 11'h7FE;
        return s;
    endfunction

    function automatic setup_t setup_zero();
        setup_t s;
        s.desc = 64'd0;
        s.avail = 64'd0;
        s.used = 64'd0;
        s.size_log2 = 4'd0;
        s.lane = 2'd0;
        s.feat_event_idx = 1'b0;
        s.feat_indirect = 1'b0;
        s.msi_vector = 11'd0;
        return s;
    endfunction

    function automatic setup_t setup_random();
        setup_t s;
        s.desc = {16'd0, $urandom, $urandom} & 64'h0000_FFFF_FFFF_FFF0;
        s.avail = {16'd0, $urandom, $urandom} & 64'h0000_FFFF_FFFF_FFFE;
        s.used = {16'd0, $urandom, $urandom} & 64'h0000_FFFF_FFFF_FFFC;
        s.size_log2 = $urandom % 16;
        s.lane = $urandom;
        s.feat_event_idx = $urandom;
        s.feat_indirect = $urandom;
        s.msi_vector = $urandom;
        return s;
    endfunction

    // entry as the field map places the set-up, indices zero, state enabled
    function automatic [255:0] entry_of(input setup_t s);
        reg [255:0] e;
        e = 256'd0;
        e[`CTX_DESC_HI:`CTX_DESC_LO] = s.desc[47:4];
        e[`CTX_VEC_HI:`CTX_VEC_LO] = s.msi_vector;
        e[`CTX_SIZE_HI:`CTX_SIZE_LO] = s.size_log2;
        e[`CTX_LANE_HI:`CTX_LANE_LO] = s.lane;
        e[`CTX_F_EVIDX] = s.feat_event_idx;
        e[`CTX_F_INDIRECT] = s.feat_indirect;
        e[`CTX_AVAIL_HI:`CTX_AVAIL_LO] = s.avail[47:1];
        e[`CTX_USED_HI:`CTX_USED_LO] = s.used[47:2];
        e[`CTX_STATE_HI:`CTX_STATE_LO] = `QS_ENABLED;
        return e;
    endfunction

    // register-side tasks

    task automatic wait_not_busy(output [31:0] status);
        integer polls;
        polls = 0;
        rb_rd(R_STATUS, status);
        while (status[2] && polls < 5000) begin
            rb_rd(R_STATUS, status);
            polls = polls + 1;
        end
        if (status[2])
            error("STATUS.busy never fell");
    endtask

    task automatic write_staging(input setup_t s);
        rb_wr(R_QDESC_LO, s.desc[31:0]);
        rb_wr(R_QDESC_HI, s.desc[63:32]);
        rb_wr(R_QAVAIL_LO, s.avail[31:0]);
        rb_wr(R_QAVAIL_HI, s.avail[63:32]);
        rb_wr(R_QUSED_LO, s.used[31:0]);
        rb_wr(R_QUSED_HI, s.used[63:32]);
        rb_wr(R_QCFG, {5'd0, s.msi_vector, 6'd0, s.feat_indirect, s.feat_event_idx, 2'd0, s.lane, s.size_log2});
    endtask

    task automatic command(input [9:0] queue, input [1:0] cmd, output [31:0] status);
        reg [31:0] unused;
        wait_not_busy(unused);
        rb_wr(R_QSEL, {22'd0, queue});
        rb_wr(R_QCMD, {30'd0, cmd});
        wait_not_busy(status);
    endtask

    task automatic enable(input [9:0] queue, input setup_t s, input [3:0] expect_reason);
        reg [31:0] status;
        reg [31:0] unused;
        wait_not_busy(unused);
        write_staging(s);
        command(queue, CMD_ENABLE, status);
        if (expect_reason == FAIL_NONE)
            check(!status[3], $sformatf("queue %0d ENABLE failed, reason %0d", queue, status[7:4]));
        else
            check(status[3] && status[7:4] == expect_reason,
                  $sformatf("queue %0d ENABLE: cmd_fail %0d reason %0d, expected reason %0d",
                            queue, status[3], status[7:4], expect_reason));
    endtask

    // READBACK and compare every register with the expected entry
    task automatic readback_check(input [9:0] queue, input [255:0] want, input string label);
        reg [31:0] status, value;
        reg [63:0] address;
        command(queue, CMD_READBACK, status);
        check(!status[3], $sformatf("%s: queue %0d READBACK failed, reason %0d", label, queue, status[7:4]));

        rb_rd(R_QDESC_LO, address[31:0]);
        rb_rd(R_QDESC_HI, address[63:32]);
        check(address == {16'd0, want[`CTX_DESC_HI:`CTX_DESC_LO], 4'd0},
              $sformatf("%s: queue %0d desc 0x%016h, expected 0x%016h", label, queue, address,
                        {16'd0, want[`CTX_DESC_HI:`CTX_DESC_LO], 4'd0}));
        rb_rd(R_QAVAIL_LO, address[31:0]);
        rb_rd(R_QAVAIL_HI, address[63:32]);
        check(address == {16'd0, want[`CTX_AVAIL_HI:`CTX_AVAIL_LO], 1'd0},
              $sformatf("%s: queue %0d avail 0x%016h, expected 0x%016h", label, queue, address,
                        {16'd0, want[`CTX_AVAIL_HI:`CTX_AVAIL_LO], 1'd0}));
        rb_rd(R_QUSED_LO, address[31:0]);
        rb_rd(R_QUSED_HI, address[63:32]);
        check(address == {16'd0, want[`CTX_USED_HI:`CTX_USED_LO], 2'd0},
              $sformatf("%s: queue %0d used 0x%016h, expected 0x%016h", label, queue, address,
                        {16'd0, want[`CTX_USED_HI:`CTX_USED_LO], 2'd0}));

        rb_rd(R_QCFG, value);
        check(value == {5'd0, want[`CTX_VEC_HI:`CTX_VEC_LO], 6'd0, want[`CTX_F_INDIRECT],
                        want[`CTX_F_EVIDX], 2'd0, want[`CTX_LANE_HI:`CTX_LANE_LO],
                        want[`CTX_SIZE_HI:`CTX_SIZE_LO]},
              $sformatf("%s: queue %0d QCFG 0x%08h", label, queue, value));
        rb_rd(R_QSTATE, value);
        check(value == {29'd0, want[`CTX_STATE_HI:`CTX_STATE_LO]},
              $sformatf("%s: queue %0d QSTATE 0x%08h, expected %0d", label, queue, value,
                        want[`CTX_STATE_HI:`CTX_STATE_LO]));
        rb_rd(R_QAVAILIDX, value);
        check(value == {want[`CTX_SHADOW_HI:`CTX_SHADOW_LO], want[`CTX_LAST_HI:`CTX_LAST_LO]},
              $sformatf("%s: queue %0d QAVAILIDX 0x%08h", label, queue, value));
        rb_rd(R_QUSEDIDX, value);
        check(value == {want[`CTX_SIGNAL_HI:`CTX_SIGNAL_LO], want[`CTX_UIDX_HI:`CTX_UIDX_LO]},
              $sformatf("%s: queue %0d QUSEDIDX 0x%08h", label, queue, value));
        rb_rd(R_QMOD, value);
        check(value == {3'd0, want[`CTX_MOD_HI:`CTX_MOD_LO]},
              $sformatf("%s: queue %0d QMOD 0x%08h", label, queue, value));
    endtask

    // client port tasks, on client 1

    task automatic qop(input [9:0] queue, input [3:0] op, input [65:0] arg, output [255:0] entry);
        integer wait_cycles;
        @(posedge clk);
        tb_qc_valid[1] <= 1'b1;
        tb_qc_queue[10 +: 10] <= queue;
        tb_qc_op[4 +: 4] <= op;
        tb_qc_arg[66 +: 66] <= arg;
        @(posedge clk);
        while (!qc_ready[1])
            @(posedge clk);
        tb_qc_valid[1] <= 1'b0;
        wait_cycles = 0;
        while (!qr_valid[1] && wait_cycles < 100) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (!qr_valid[1])
            error($sformatf("no result for op %0d on queue %0d", op, queue));
        entry = qr_entry[256 +: 256];
        check(!qr_sbe[1] && !qr_dbe[1], $sformatf("op %0d on queue %0d reported sbe %0d dbe %0d",
                                                    op, queue, qr_sbe[1], qr_dbe[1]));
    endtask

    task automatic qread(input [9:0] queue, output [255:0] entry);
        qop(queue, `QOP_READ, 66'd0, entry);
    endtask

    task automatic compare_entry(input [9:0] queue, input [255:0] got, input [255:0] want,
                                 input string label);
        if (got !== want) begin
            error($sformatf("%s: queue %0d entry differs in bits 0x%064h", label, queue, got ^ want));
            $display("    got      %064h", got);
            $display("    expected %064h", want);
        end
    endtask

    // reserved bits of the field map
    localparam [255:0] RESERVED = (256'd1 << 63) | (256'd1 << 127) | (256'd1 << 190) | (256'd1 << 191);
