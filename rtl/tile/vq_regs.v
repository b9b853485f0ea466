// Register and doorbell block of the tile.
//
// Queue commands run as a small sequencer on context client 0. Doorbells,
// re-queues, takes and lane-table updates share one two-stage pipeline over
// the lane table (read, then decide and write back), and a queue that becomes
// pending is pushed into its lane's FIFO, so each lane serves its pending
// queues in the order they arrived. A take is held until the pipeline has
// cleared its pending bit, and a doorbell that meets a held take of the same
// queue pushes the queue again and cancels the clear.

`include "capua_defs.vh"

module vq_regs (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         rb_req,
    input  wire         rb_write,
    input  wire [11:0]  rb_addr,
    input  wire [31:0]  rb_wdata,
    output reg          rb_ack,
    output reg  [31:0]  rb_rdata,
    output reg          rb_err,

    output reg          qc_valid,
    input  wire         qc_ready,
    output wire [9:0]   qc_queue,
    output reg  [3:0]   qc_op,
    output reg  [65:0]  qc_arg,
    input  wire         qr_valid,
    // reserved entry bits and qr_sbe are not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0] qr_entry,
    input  wire         qr_sbe,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         qr_dbe,

    input  wire         init_done,
    input  wire         ecc_sbe_event,
    input  wire         ecc_dbe_event,
    input  wire [9:0]   ecc_queue,
    output reg          ecc_inj_valid,
    output wire [9:0]   ecc_inj_queue,
    output wire [1:0]   ecc_inj_word,
    output wire [71:0]  ecc_inj_mask,

    output wire [3:0]   pd_valid,
    output wire [39:0]  pd_queue,
    input  wire [3:0]   pd_ready,
    input  wire [3:0]   rp_valid,
    input  wire [39:0]  rp_queue,

    input  wire [3:0]   lerr_valid,
    input  wire [39:0]  lerr_queue,
    input  wire [15:0]  lerr_code,

    output reg          stop_valid,
    output reg  [9:0]   stop_queue,
    input  wire [11:0]  stop_idle,

    output reg          dev_irq,

    output reg          trc_valid,
    output reg  [47:0]  trc_event
);

    // register offsets
    localparam [11:0] A_ID        = 12'h000;
    localparam [11:0] A_STATUS    = 12'h004;
    localparam [11:0] A_CONTROL   = 12'h008;
    localparam [11:0] A_QSEL      = 12'h010;
    localparam [11:0] A_QCMD      = 12'h014;
    localparam [11:0] A_QDESC_LO  = 12'h020;
    localparam [11:0] A_QDESC_HI  = 12'h024;
    localparam [11:0] A_QAVAIL_LO = 12'h028;
    localparam [11:0] A_QAVAIL_HI = 12'h02C;
    localparam [11:0] A_QUSED_LO  = 12'h030;
    localparam [11:0] A_QUSED_HI  = 12'h034;
    localparam [11:0] A_QCFG      = 12'h038;
    localparam [11:0] A_QSTATE    = 12'h040;
    localparam [11:0] A_QAVAILIDX = 12'h044;
    localparam [11:0] A_QUSEDIDX  = 12'h048;
    localparam [11:0] A_QMOD      = 12'h04C;
    localparam [11:0] A_DOORBELL  = 12'h080;
    localparam [11:0] A_ERR_CAUSE = 12'h100;
    localparam [11:0] A_ERR_QUEUE = 12'h104;
    localparam [11:0] A_ECC_SBE   = 12'h108;
    localparam [11:0] A_ECC_DBE   = 12'h10C;
    localparam [11:0] A_ECC_LAST  = 12'h110;
    localparam [11:0] A_LERR0     = 12'h120;
    localparam [11:0] A_INJ_CTRL  = 12'h140;
    localparam [11:0] A_INJ_MASK0 = 12'h144;
    localparam [11:0] A_INJ_MASK1 = 12'h148;
    localparam [11:0] A_INJ_MASK2 = 12'h14C;
    localparam [11:0] A_DB0       = 12'h180;
    localparam [11:0] A_TAKE0     = 12'h190;

    localparam [31:0] ID_VALUE    = 32'h5651_010A;

    // queue commands and fail reasons
    localparam [1:0] CMD_ENABLE   = 2'd1;
    localparam [1:0] CMD_STOP     = 2'd2;
    localparam [1:0] CMD_READBACK = 2'd3;

    localparam [3:0] FAIL_NONE         = 4'd0;
    localparam [3:0] FAIL_ADDR_RANGE   = 4'd1;
    localparam [3:0] FAIL_ADDR_ALIGN   = 4'd2;
    localparam [3:0] FAIL_NOT_DISABLED = 4'd3;
    localparam [3:0] FAIL_ECC          = 4'd4;

    // doorbell trace outcomes
    localparam [15:0] DB_QUEUED  = 16'd0;
    localparam [15:0] DB_PENDING = 16'd1;
    localparam [15:0] DB_IGNORED = 16'd2;

    integer request_index, report_index, hold_index, entry_index, count_index;

    // ------------------------------------------------------------------
    // sequencer state

    localparam [3:0] S_IDLE      = 4'd0;
    localparam [3:0] S_READ      = 4'd1;
    localparam [3:0] S_WORD      = 4'd2;
    localparam [3:0] S_TABLE     = 4'd3;
    localparam [3:0] S_STOPPING  = 4'd4;
    localparam [3:0] S_STOP_WAIT = 4'd5;
    localparam [3:0] S_DISABLE   = 4'd6;
    localparam [3:0] S_NEXT      = 4'd7;

    reg  [3:0]  seq_state;
    reg  [1:0]  seq_cmd;
    reg         seq_reset;
    reg  [9:0]  seq_queue;
    reg  [1:0]  seq_word;
    reg         seq_sent;
    reg  [1:0]  stop_cycles;
    wire        busy = (seq_state != S_IDLE);

    // ------------------------------------------------------------------
    // registers

    reg  [9:0]  qsel;
    reg  [1:0]  qcmd_last;
    reg  [31:0] qdesc_lo, qdesc_hi, qavail_lo, qavail_hi, qused_lo, qused_hi;
    reg  [3:0]  cfg_size;
    reg  [1:0]  cfg_lane;
    reg         cfg_event_idx, cfg_indirect;
    reg  [10:0] cfg_vector;
    reg  [2:0]  rd_state;
    reg  [15:0] rd_last, rd_shadow, rd_used, rd_signal;
    reg  [28:0] rd_mod;

    reg         cmd_fail;
    reg  [3:0]  fail_reason;
    reg         dropped;

    reg  [2:0]  err_cause;
    reg  [9:0]  err_queue;
    reg  [3:0]  err_code;
    reg  [9:0]  ecc_last_queue;
    reg         ecc_last_dbe;

    reg  [9:0]  inj_queue;
    reg  [1:0]  inj_word;
    reg  [71:0] inj_mask;

    assign ecc_inj_queue = inj_queue;
    assign ecc_inj_word  = inj_word;
    assign ecc_inj_mask  = inj_mask;

    wire        tbl_ready;
    wire        status_init = init_done & tbl_ready;

    reg         tbl_req;
    reg         tbl_set;
    wire        tbl_grant;
    reg         qstate_pending;
    reg  [2:0]  qstate_value;
    reg  [1:0]  qstate_lane;
    reg  [9:0]  qstate_queue;
    reg         clear_errors;
    wire        trc_take_qstate;
    reg  [3:0]  keep_set;

    // ------------------------------------------------------------------
    // register bus decode

    reg         rb_taken;
    wire        rb_take  = rb_req && !rb_taken && !rb_ack;
    wire        rb_wr    = rb_take && rb_write;
    wire        wr_setup = rb_wr && (rb_addr == A_QSEL || rb_addr == A_QCMD || rb_addr == A_CONTROL ||
                                     rb_addr == A_INJ_CTRL ||
                                     (rb_addr >= A_QDESC_LO && rb_addr <= A_QCFG));
    wire        wr_ok    = !busy;

    reg         db_hold_valid;
    reg  [9:0]  db_hold_queue;
    wire        db_write = rb_wr && rb_addr == A_DOORBELL;
    wire        rb_stall = db_write && status_init && db_hold_valid;
    wire        rb_do    = rb_take && !rb_stall;

    // event counter addressed by the bus, read from the counter SRAM below
    localparam [3:0] C_LERR0 = 4'd0;
    localparam [3:0] C_DB0   = 4'd4;
    localparam [3:0] C_TAKE0 = 4'd8;
    localparam [3:0] C_SBE   = 4'd12;
    localparam [3:0] C_DBE   = 4'd13;
    localparam [3:0] C_NONE  = 4'd15;

    reg  [3:0]  bus_counter;

    always @(*) begin
        case (rb_addr)
            A_LERR0, A_LERR0 + 12'h4, A_LERR0 + 12'h8, A_LERR0 + 12'hC:
                         bus_counter = C_LERR0 + {2'd0, rb_addr[3:2]};
            A_DB0, A_DB0 + 12'h4, A_DB0 + 12'h8, A_DB0 + 12'hC:
                         bus_counter = C_DB0 + {2'd0, rb_addr[3:2]};
            A_TAKE0, A_TAKE0 + 12'h4, A_TAKE0 + 12'h8, A_TAKE0 + 12'hC:
                         bus_counter = C_TAKE0 + {2'd0, rb_addr[3:2]};
            A_ECC_SBE:   bus_counter = C_SBE;
            A_ECC_DBE:   bus_counter = C_DBE;
            default:     bus_counter = C_NONE;
        endcase
    end

    reg  [31:0] read_data;
    reg         read_hit;

    always @(*) begin
        read_hit  = 1'b1;
        read_data = 32'd0;
        case (rb_addr)
            A_ID:        read_data = ID_VALUE;
            A_STATUS:    read_data = {23'd0, dropped, fail_reason, cmd_fail, busy, |err_cause, status_init};
            A_CONTROL:   read_data = 32'd0;
            A_QSEL:      read_data = {22'd0, qsel};
            A_QCMD:      read_data = {30'd0, qcmd_last};
            A_QDESC_LO:  read_data = qdesc_lo;
            A_QDESC_HI:  read_data = qdesc_hi;
            A_QAVAIL_LO: read_data = qavail_lo;
            A_QAVAIL_HI: read_data = qavail_hi;
            A_QUSED_LO:  read_data = qused_lo;
            A_QUSED_HI:  read_data = qused_hi;
            A_QCFG:      read_data = {5'd0, cfg_vector, 6'd0, cfg_indirect, cfg_event_idx, 2'd0, cfg_lane, cfg_size};
            A_QSTATE:    read_data = {29'd0, rd_state};
            A_QAVAILIDX: read_data = {rd_shadow, rd_last};
            A_QUSEDIDX:  read_data = {rd_signal, rd_used};
            A_QMOD:      read_data = {3'd0, rd_mod};
            A_DOORBELL:  read_data = 32'd0;
            A_ERR_CAUSE: read_data = {29'd0, err_cause};
            A_ERR_QUEUE: read_data = {12'd0, err_code, 6'd0, err_queue};
            A_ECC_LAST:  read_data = {15'd0, ecc_last_dbe, 6'd0, ecc_last_queue};
            A_INJ_CTRL:  read_data = {14'd0, inj_word, 6'd0, inj_queue};
            A_INJ_MASK0: read_data = inj_mask[31:0];
            A_INJ_MASK1: read_data = inj_mask[63:32];
            A_INJ_MASK2: read_data = {24'd0, inj_mask[71:64]};
            default:     read_hit = bus_counter != C_NONE;
        endcase
    end

    // The answer leaves two cycles after the access is taken, from flops,
    // because the read data comes through the counter adder behind a block
    // RAM output.
    reg         rb_miss;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_taken <= 1'b0;
            rb_miss  <= 1'b0;
            rb_ack   <= 1'b0;
            rb_err   <= 1'b0;
        end else begin
            rb_taken <= rb_do;
            rb_miss  <= rb_do && !read_hit;
            rb_ack   <= rb_taken;
            rb_err   <= rb_miss;
        end
    end

    // ------------------------------------------------------------------
    // set-up registers and commands

    wire [1:0]  cmd_written = rb_wdata[1:0];
    wire        cmd_start   = rb_do && rb_write && wr_ok && rb_addr == A_QCMD && cmd_written != 2'd0;
    wire        reset_start = rb_do && rb_write && wr_ok && rb_addr == A_CONTROL && rb_wdata[0];

    wire [63:0] desc_addr  = {qdesc_hi, qdesc_lo};
    wire [63:0] avail_addr = {qavail_hi, qavail_lo};
    wire [63:0] used_addr  = {qused_hi, qused_lo};
    wire        addr_range_bad = (desc_addr[63:48] != 16'd0) || (avail_addr[63:48] != 16'd0) ||
                                 (used_addr[63:48] != 16'd0);
    wire        addr_align_bad = (desc_addr[3:0] != 4'd0) || avail_addr[0] || (used_addr[1:0] != 2'd0);

    wire [2:0]  entry_state = qr_entry[`CTX_STATE_HI:`CTX_STATE_LO];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qsel          <= 10'd0;
            qcmd_last     <= 2'd0;
            qdesc_lo      <= 32'd0;
            qdesc_hi      <= 32'd0;
            qavail_lo     <= 32'd0;
            qavail_hi     <= 32'd0;
            qused_lo      <= 32'd0;
            qused_hi      <= 32'd0;
            cfg_size      <= 4'd0;
            cfg_lane      <= 2'd0;
            cfg_event_idx <= 1'b0;
            cfg_indirect  <= 1'b0;
            cfg_vector    <= 11'h7FF;
            rd_state      <= 3'd0;
            rd_last       <= 16'd0;
            rd_shadow     <= 16'd0;
            rd_used       <= 16'd0;
            rd_signal     <= 16'd0;
            rd_mod        <= 29'd0;
            dropped       <= 1'b0;
            inj_queue     <= 10'd0;
            inj_word      <= 2'd0;
            inj_mask      <= 72'd0;
            ecc_inj_valid <= 1'b0;
        end else begin
            ecc_inj_valid <= 1'b0;

            if (rb_do && rb_write) begin
                if (wr_setup && !wr_ok)
                    dropped <= 1'b1;
                if (rb_addr == A_STATUS && rb_wdata[8])
                    dropped <= 1'b0;
                if (wr_ok) begin
                    case (rb_addr)
                        A_QSEL:      qsel      <= rb_wdata[9:0];
                        A_QCMD:      if (cmd_written != 2'd0) qcmd_last <= cmd_written;
                        A_QDESC_LO:  qdesc_lo  <= rb_wdata;
                        A_QDESC_HI:  qdesc_hi  <= rb_wdata;
                        A_QAVAIL_LO: qavail_lo <= rb_wdata;
                        A_QAVAIL_HI: qavail_hi <= rb_wdata;
                        A_QUSED_LO:  qused_lo  <= rb_wdata;
                        A_QUSED_HI:  qused_hi  <= rb_wdata;
                        A_QCFG: begin
                            cfg_size      <= rb_wdata[3:0];
                            cfg_lane      <= rb_wdata[5:4];
                            cfg_event_idx <= rb_wdata[8];
                            cfg_indirect  <= rb_wdata[9];
                            cfg_vector    <= rb_wdata[26:16];
                        end
                        A_INJ_CTRL: begin
                            inj_queue     <= rb_wdata[9:0];
                            inj_word      <= rb_wdata[17:16];
                            ecc_inj_valid <= rb_wdata[31];
                        end
                        default: ;
                    endcase
                end
                case (rb_addr)
                    A_INJ_MASK0: inj_mask[31:0]  <= rb_wdata;
                    A_INJ_MASK1: inj_mask[63:32] <= rb_wdata;
                    A_INJ_MASK2: inj_mask[71:64] <= rb_wdata[7:0];
                    default: ;
                endcase
            end

            // readback loads the staging registers from the entry
            if (seq_state == S_READ && qr_valid && seq_cmd == CMD_READBACK) begin
                qdesc_lo      <= {qr_entry[`CTX_DESC_LO+27:`CTX_DESC_LO], 4'd0};
                qdesc_hi      <= {16'd0, qr_entry[`CTX_DESC_HI:`CTX_DESC_LO+28]};
                qavail_lo     <= {qr_entry[`CTX_AVAIL_LO+30:`CTX_AVAIL_LO], 1'b0};
                qavail_hi     <= {16'd0, qr_entry[`CTX_AVAIL_HI:`CTX_AVAIL_LO+31]};
                qused_lo      <= {qr_entry[`CTX_USED_LO+29:`CTX_USED_LO], 2'd0};
                qused_hi      <= {16'd0, qr_entry[`CTX_USED_HI:`CTX_USED_LO+30]};
                cfg_size      <= qr_entry[`CTX_SIZE_HI:`CTX_SIZE_LO];
                cfg_lane      <= qr_entry[`CTX_LANE_HI:`CTX_LANE_LO];
                cfg_event_idx <= qr_entry[`CTX_F_EVIDX];
                cfg_indirect  <= qr_entry[`CTX_F_INDIRECT];
                cfg_vector    <= qr_entry[`CTX_VEC_HI:`CTX_VEC_LO];
                rd_state      <= entry_state;
                rd_last       <= qr_entry[`CTX_LAST_HI:`CTX_LAST_LO];
                rd_shadow     <= qr_entry[`CTX_SHADOW_HI:`CTX_SHADOW_LO];
                rd_used       <= qr_entry[`CTX_UIDX_HI:`CTX_UIDX_LO];
                rd_signal     <= qr_entry[`CTX_SIGNAL_HI:`CTX_SIGNAL_LO];
                rd_mod        <= qr_entry[`CTX_MOD_HI:`CTX_MOD_LO];
            end
        end
    end

    // entry words written by ENABLE, state word last
    reg  [63:0] word_data_first, word_data_next;

    always @(*) begin
        word_data_first = {1'b0, cfg_indirect, cfg_event_idx, cfg_lane, cfg_size, cfg_vector,
                           desc_addr[47:4]};
        case (seq_word)
            2'd0:    word_data_next = {17'd0, avail_addr[47:1]};
            2'd1:    word_data_next = {18'd0, used_addr[47:2]};
            default: word_data_next = {29'd0, `QS_ENABLED, 32'd0};
        endcase
    end

    // ------------------------------------------------------------------
    // command sequencer

    // stop_queue reaches every lane unit, so it is a register of its own, a
    // cycle behind seq_queue, and qc_queue goes to the context manager only.
    assign qc_queue = seq_queue;

    wire        op_done   = seq_sent && qr_valid;
    wire        all_idle  = &stop_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_state      <= S_IDLE;
            seq_cmd        <= 2'd0;
            seq_reset      <= 1'b0;
            seq_queue      <= 10'd0;
            stop_queue     <= 10'd0;
            seq_word       <= 2'd0;
            seq_sent       <= 1'b0;
            stop_cycles    <= 2'd0;
            stop_valid     <= 1'b0;
            qc_valid       <= 1'b0;
            qc_op          <= `QOP_READ;
            qc_arg         <= 66'd0;
            cmd_fail       <= 1'b0;
            fail_reason    <= FAIL_NONE;
            tbl_req        <= 1'b0;
            tbl_set        <= 1'b0;
            qstate_pending <= 1'b0;
            qstate_value   <= 3'd0;
            qstate_lane    <= 2'd0;
            qstate_queue   <= 10'd0;
            clear_errors   <= 1'b0;
        end else begin
            clear_errors <= 1'b0;
            stop_queue   <= seq_queue;

            if (qc_valid && qc_ready) begin
                qc_valid <= 1'b0;
                seq_sent <= 1'b1;
            end
            if (op_done)
                seq_sent <= 1'b0;
            if (trc_take_qstate)
                qstate_pending <= 1'b0;

            case (seq_state)
                S_IDLE: begin
                    if (cmd_start) begin
                        seq_cmd     <= cmd_written;
                        seq_reset   <= 1'b0;
                        seq_queue   <= qsel;
                        cmd_fail    <= 1'b0;
                        fail_reason <= FAIL_NONE;
                        if (cmd_written == CMD_ENABLE && addr_range_bad) begin
                            cmd_fail    <= 1'b1;
                            fail_reason <= FAIL_ADDR_RANGE;
                        end else if (cmd_written == CMD_ENABLE && addr_align_bad) begin
                            cmd_fail    <= 1'b1;
                            fail_reason <= FAIL_ADDR_ALIGN;
                        end else begin
                            seq_state <= S_READ;
                            qc_valid  <= 1'b1;
                            qc_op     <= `QOP_READ;
                            qc_arg    <= 66'd0;
                        end
                    end else if (reset_start) begin
                        seq_cmd     <= CMD_STOP;
                        seq_reset   <= 1'b1;
                        seq_queue   <= 10'd0;
                        cmd_fail    <= 1'b0;
                        fail_reason <= FAIL_NONE;
                        seq_state   <= S_READ;
                        qc_valid    <= 1'b1;
                        qc_op       <= `QOP_READ;
                        qc_arg      <= 66'd0;
                    end
                end

                S_READ: if (op_done) begin
                    case (seq_cmd)
                        CMD_ENABLE: begin
                            if (qr_dbe) begin
                                cmd_fail    <= 1'b1;
                                fail_reason <= FAIL_ECC;
                                seq_state   <= S_IDLE;
                            end else if (entry_state != `QS_DISABLED) begin
                                cmd_fail    <= 1'b1;
                                fail_reason <= FAIL_NOT_DISABLED;
                                seq_state   <= S_IDLE;
                            end else begin
                                seq_word  <= 2'd0;
                                seq_state <= S_WORD;
                                qc_valid  <= 1'b1;
                                qc_op     <= `QOP_WRITE_WORD;
                                qc_arg    <= {2'd0, word_data_first};
                            end
                        end
                        CMD_STOP: begin
                            qstate_lane <= qr_entry[`CTX_LANE_HI:`CTX_LANE_LO];
                            if (entry_state == `QS_DISABLED && !qr_dbe) begin
                                seq_state <= S_NEXT;
                            end else begin
                                tbl_req   <= 1'b1;
                                tbl_set   <= 1'b0;
                                seq_state <= S_TABLE;
                            end
                        end
                        default: begin
                            if (qr_dbe) begin
                                cmd_fail    <= 1'b1;
                                fail_reason <= FAIL_ECC;
                            end
                            seq_state <= S_IDLE;
                        end
                    endcase
                end

                // A double-bit error found by a word write leaves the entry
                // in QS_ERROR, so ENABLE ends there and the queue stays out
                // of the lane table.
                S_WORD: if (op_done) begin
                    if (qr_dbe) begin
                        cmd_fail    <= 1'b1;
                        fail_reason <= FAIL_ECC;
                        seq_state   <= S_IDLE;
                    end else if (seq_word == 2'd3) begin
                        tbl_req     <= 1'b1;
                        tbl_set     <= 1'b1;
                        seq_state   <= S_TABLE;
                    end else begin
                        seq_word <= seq_word + 2'd1;
                        qc_valid <= 1'b1;
                        qc_op    <= `QOP_WRITE_WORD;
                        qc_arg   <= {seq_word + 2'd1, word_data_next};
                    end
                end

                S_TABLE: if (tbl_grant) begin
                    tbl_req <= 1'b0;
                    if (tbl_set) begin
                        qstate_pending <= 1'b1;
                        qstate_value   <= `QS_ENABLED;
                        qstate_lane    <= cfg_lane;
                        qstate_queue   <= seq_queue;
                        seq_state      <= S_IDLE;
                    end else begin
                        seq_state <= S_STOPPING;
                        qc_valid  <= 1'b1;
                        qc_op     <= `QOP_SET_STATE;
                        qc_arg    <= {63'd0, `QS_STOPPING};
                    end
                end

                S_STOPPING: if (op_done) begin
                    qstate_pending <= 1'b1;
                    qstate_value   <= `QS_STOPPING;
                    qstate_queue   <= seq_queue;
                    stop_valid     <= 1'b1;
                    stop_cycles    <= 2'd0;
                    seq_state      <= S_STOP_WAIT;
                end

                // stop_idle is sampled from the third cycle of stop_valid on
                S_STOP_WAIT: begin
                    if (stop_cycles != 2'd2)
                        stop_cycles <= stop_cycles + 2'd1;
                    else if (all_idle) begin
                        seq_state <= S_DISABLE;
                        qc_valid  <= 1'b1;
                        qc_op     <= `QOP_SET_STATE;
                        qc_arg    <= {63'd0, `QS_DISABLED};
                    end
                end

                // The state is not written when the read finds a double-bit
                // error. The entry is then back in QS_ERROR with fresh check
                // bits, so the write is sent again.
                S_DISABLE: if (op_done && qr_dbe) begin
                    qc_valid <= 1'b1;
                end else if (op_done) begin
                    stop_valid     <= 1'b0;
                    qstate_pending <= 1'b1;
                    qstate_value   <= `QS_DISABLED;
                    qstate_queue   <= seq_queue;
                    seq_state      <= S_NEXT;
                end

                S_NEXT: begin
                    if (seq_reset && seq_queue != 10'd1023) begin
                        seq_queue <= seq_queue + 10'd1;
                        seq_state <= S_READ;
                        qc_valid  <= 1'b1;
                        qc_op     <= `QOP_READ;
                        qc_arg    <= 66'd0;
                    end else begin
                        clear_errors <= seq_reset;
                        seq_state    <= S_IDLE;
                    end
                end

                default: seq_state <= S_IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // lane table: {pending, pending lane, enabled, lane}

    localparam [1:0] EV_POP    = 2'd0;
    localparam [1:0] EV_NOTIFY = 2'd1;
    localparam [1:0] EV_SET    = 2'd2;
    localparam [1:0] EV_CLEAR  = 2'd3;

    reg         sweep_active;
    reg  [9:0]  sweep_addr;
    assign tbl_ready = !sweep_active;

    wire        tbl_we;
    wire [9:0]  tbl_waddr;
    wire [5:0]  tbl_wdata;
    wire        tbl_re;
    wire [9:0]  tbl_raddr;
    wire [5:0]  tbl_rdata;

    vq_sram_1r1w #(.WIDTH(6), .DEPTH_LOG2(10)) u_lane_table (
        .clk(clk), .ce(1'b1),
        .we(tbl_we), .waddr(tbl_waddr), .wdata(tbl_wdata),
        .re(tbl_re), .raddr(tbl_raddr), .rdata(tbl_rdata)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_addr   <= 10'd0;
        end else if (sweep_active) begin
            sweep_addr <= sweep_addr + 10'd1;
            if (sweep_addr == 10'd1023)
                sweep_active <= 1'b0;
        end
    end

    // takes waiting for their pending bit to clear, one per lane
    reg  [3:0]  hold_valid;
    reg  [9:0]  hold_queue [0:3];
    reg  [3:0]  hold_keep;

    // re-queues, four per lane, slot s of lane l in rq_entry[l*40 + s*10 +: 10]
    reg  [159:0] rq_entry;
    reg  [1:0]   rq_head [0:3];
    reg  [2:0]   rq_count [0:3];
    wire [3:0]   rp_take;
    reg  [9:0]   rq_front [0:3];
    reg  [3:0]   rq_write [0:3];
    integer      front_index, slot_index;

    always @(*)
        for (front_index = 0; front_index < 4; front_index = front_index + 1) begin
            rq_front[front_index] = 10'd0;
            rq_write[front_index] = 4'd0;
            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
                if (rq_head[front_index] == slot_index[1:0])
                    rq_front[front_index] = rq_entry[front_index*40 + slot_index*10 +: 10];
                if (rp_valid[front_index] && (rq_count[front_index] != 3'd4 || rp_take[front_index]) &&
                    rq_head[front_index] + rq_count[front_index][1:0] == slot_index[1:0])
                    rq_write[front_index][slot_index] = 1'b1;
            end
        end

    // round-robin over lanes 0-3, command and doorbell
    reg  [2:0]  rr_next;
    reg  [5:0]  requests;
    reg  [2:0]  grant;
    reg         grant_valid;
    reg  [2:0]  position;
    reg  [3:0]  position_sum;

    always @(*) begin
        for (request_index = 0; request_index < 4; request_index = request_index + 1)
            requests[request_index] = hold_valid[request_index] || rq_count[request_index] != 3'd0;
        requests[4] = tbl_req;
        requests[5] = db_hold_valid;
        if (sweep_active)
            requests = 6'd0;

        grant       = 3'd0;
        grant_valid = 1'b0;
        for (request_index = 5; request_index >= 0; request_index = request_index - 1) begin
            position_sum = {1'b0, rr_next} + request_index[3:0];
            position     = (position_sum >= 4'd6) ? position_sum[2:0] - 3'd6 : position_sum[2:0];
            if (requests[position]) begin
                grant       = position;
                grant_valid = 1'b1;
            end
        end
    end

    assign tbl_grant = grant_valid && grant == 3'd4;

    // stage A: chosen event and its table read
    reg  [1:0]  a_kind;
    reg  [9:0]  a_queue;
    reg  [1:0]  a_lane;
    reg         a_doorbell;
    reg         a_keep;

    always @(*) begin
        a_kind     = EV_NOTIFY;
        a_queue    = db_hold_queue;
        a_lane     = 2'd0;
        a_doorbell = 1'b0;
        a_keep     = 1'b0;
        case (grant)
            3'd4: begin
                a_kind  = tbl_set ? EV_SET : EV_CLEAR;
                a_queue = seq_queue;
                a_lane  = cfg_lane;
            end
            3'd5: begin
                a_doorbell = 1'b1;
            end
            default: begin
                a_lane = grant[1:0];
                if (hold_valid[grant[1:0]]) begin
                    a_kind  = EV_POP;
                    a_queue = hold_queue[grant[1:0]];
                    a_keep  = hold_keep[grant[1:0]] | keep_set[grant[1:0]];
                end else begin
                    a_queue = rq_front[grant[1:0]];
                end
            end
        endcase
    end

    assign tbl_re    = grant_valid;
    assign tbl_raddr = a_queue;

    // stage B: decide and write back
    reg         b_valid;
    reg  [1:0]  b_kind;
    reg  [9:0]  b_queue;
    reg  [1:0]  b_lane;
    reg         b_doorbell;
    reg         b_keep;
    reg         last_we;
    reg  [9:0]  last_waddr;
    reg  [5:0]  last_wdata;

    // A read of the entry written in the cycle before returns X from the
    // SRAM, so the last write is forwarded.
    wire [5:0]  b_entry       = (last_we && last_waddr == b_queue) ? last_wdata : tbl_rdata;
    wire        e_pending     = b_entry[5];
    wire [1:0]  e_pend_lane   = b_entry[4:3];
    wire        e_enabled     = b_entry[2];
    wire [1:0]  e_lane        = b_entry[1:0];
    wire [1:0]  target_lane   = b_doorbell ? e_lane : b_lane;

    wire        hold_match    = hold_valid[target_lane] && !hold_keep[target_lane] &&
                                hold_queue[target_lane] == b_queue;
    wire        notify_ok     = e_enabled && (b_doorbell || e_lane == b_lane);
    wire        eff_pending   = e_pending && e_pend_lane == target_lane && !hold_match;
    wire [3:0]  fifo_full;
    wire        notify_push   = b_valid && b_kind == EV_NOTIFY && notify_ok && !eff_pending;
    wire        push_ok       = notify_push && !fifo_full[target_lane];
    wire        push_overflow = notify_push && fifo_full[target_lane];

    reg  [5:0]  b_new;

    always @(*) begin
        b_new = b_entry;
        case (b_kind)
            EV_POP:    if (!b_keep && e_pending && e_pend_lane == b_lane) b_new[5] = 1'b0;
            EV_NOTIFY: if (push_ok) b_new[5:3] = {1'b1, target_lane};
            EV_SET:    b_new[2:0] = {1'b1, b_lane};
            default:   b_new[2] = 1'b0;
        endcase
    end

    assign tbl_we    = sweep_active || b_valid;
    assign tbl_waddr = sweep_active ? sweep_addr : b_queue;
    assign tbl_wdata = sweep_active ? 6'd0 : b_new;

    always @(*) begin
        keep_set = 4'd0;
        if (notify_push && hold_match)
            keep_set[target_lane] = 1'b1;
    end

    assign rp_take[0] = grant_valid && grant == 3'd0 && !hold_valid[0];
    assign rp_take[1] = grant_valid && grant == 3'd1 && !hold_valid[1];
    assign rp_take[2] = grant_valid && grant == 3'd2 && !hold_valid[2];
    assign rp_take[3] = grant_valid && grant == 3'd3 && !hold_valid[3];

    wire        db_accept = db_write && rb_do && status_init;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rr_next         <= 3'd0;
            b_valid         <= 1'b0;
            b_kind          <= EV_POP;
            b_queue         <= 10'd0;
            b_lane          <= 2'd0;
            b_doorbell      <= 1'b0;
            b_keep          <= 1'b0;
            last_we         <= 1'b0;
            last_waddr      <= 10'd0;
            last_wdata      <= 6'd0;
            db_hold_valid   <= 1'b0;
            db_hold_queue   <= 10'd0;
        end else begin
            if (grant_valid)
                rr_next <= (grant == 3'd5) ? 3'd0 : grant + 3'd1;

            b_valid    <= grant_valid;
            b_kind     <= a_kind;
            b_queue    <= a_queue;
            b_lane     <= a_lane;
            b_doorbell <= a_doorbell;
            b_keep     <= a_keep;

            last_we    <= tbl_we;
            last_waddr <= tbl_waddr;
            last_wdata <= tbl_wdata;

            if (grant_valid && grant == 3'd5)
                db_hold_valid <= 1'b0;
            if (db_accept) begin
                db_hold_valid <= 1'b1;
                db_hold_queue <= rb_wdata[9:0];
            end
        end
    end

    // holds and re-queue buffers
    reg  [3:0]  rp_overflow;
    wire [3:0]  pd_take = pd_valid & pd_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid  <= 4'd0;
            hold_keep   <= 4'd0;
            rp_overflow <= 4'd0;
            for (hold_index = 0; hold_index < 4; hold_index = hold_index + 1) begin
                hold_queue[hold_index] <= 10'd0;
                rq_head[hold_index]    <= 2'd0;
                rq_count[hold_index]   <= 3'd0;
                rq_entry[hold_index*40 +: 40] <= 40'd0;
            end
        end else begin
            for (hold_index = 0; hold_index < 4; hold_index = hold_index + 1) begin
                if (keep_set[hold_index])
                    hold_keep[hold_index] <= 1'b1;
                if (grant_valid && grant == hold_index[2:0] && hold_valid[hold_index])
                    hold_valid[hold_index] <= 1'b0;
                if (pd_take[hold_index]) begin
                    hold_valid[hold_index] <= 1'b1;
                    hold_queue[hold_index] <= pd_queue[hold_index*10 +: 10];
                    hold_keep[hold_index]  <= 1'b0;
                end

                rp_overflow[hold_index] <= rp_valid[hold_index] && rq_count[hold_index] == 3'd4 && !rp_take[hold_index];
                if (rp_take[hold_index])
                    rq_head[hold_index] <= rq_head[hold_index] + 2'd1;
                for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1)
                    if (rq_write[hold_index][entry_index])
                        rq_entry[hold_index*40 + entry_index*10 +: 10] <= rp_queue[hold_index*10 +: 10];
                case ({rp_valid[hold_index] && (rq_count[hold_index] != 3'd4 || rp_take[hold_index]), rp_take[hold_index]})
                    2'b10:   rq_count[hold_index] <= rq_count[hold_index] + 3'd1;
                    2'b01:   rq_count[hold_index] <= rq_count[hold_index] - 3'd1;
                    default: ;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------
    // pending FIFOs, one per lane

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_lane
            reg  [10:0] wptr, rptr;
            reg         out_valid;
            reg  [9:0]  out_queue;
            reg         read_busy;
            wire [9:0]  mem_rdata;
            wire        same   = wptr[9:0] == rptr[9:0];
            wire        push   = push_ok && target_lane == lane_index;
            wire        refill = !out_valid && !read_busy && !hold_valid[lane_index] &&
                                 !(same && wptr[10] == rptr[10]);

            assign fifo_full[lane_index] = same && wptr[10] != rptr[10];

            vq_sram_1r1w #(.WIDTH(10), .DEPTH_LOG2(10)) u_fifo (
                .clk(clk), .ce(1'b1),
                .we(push), .waddr(wptr[9:0]), .wdata(b_queue),
                .re(refill), .raddr(rptr[9:0]), .rdata(mem_rdata)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wptr      <= 11'd0;
                    rptr      <= 11'd0;
                    out_valid <= 1'b0;
                    out_queue <= 10'd0;
                    read_busy <= 1'b0;
                end else begin
                    if (push)
                        wptr <= wptr + 11'd1;
                    if (refill)
                        rptr <= rptr + 11'd1;
                    read_busy <= refill;
                    if (read_busy) begin
                        out_valid <= 1'b1;
                        out_queue <= mem_rdata;
                    end else if (pd_ready[lane_index])
                        out_valid <= 1'b0;
                end
            end

            assign pd_valid[lane_index]                  = out_valid;
            assign pd_queue[lane_index*10 +: 10]         = out_queue;
        end
    endgenerate

    // ------------------------------------------------------------------
    // errors, ECC and counters

    reg  [1:0]  lerr_first;
    reg  [3:0]  db_push;

    always @(*) begin
        lerr_first = 2'd0;
        for (report_index = 3; report_index >= 0; report_index = report_index - 1)
            if (lerr_valid[report_index])
                lerr_first = report_index[1:0];
        db_push = 4'd0;
        if (push_ok)
            db_push[target_lane] = 1'b1;
    end

    wire        cause_write = rb_do && rb_write && rb_addr == A_ERR_CAUSE;

    // Pushes are counted a cycle late to keep the table read out of the
    // counter enables.
    reg  [3:0]  db_push_q;
    reg         push_overflow_q;
    wire        overflow = push_overflow_q || (|rp_overflow);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            db_push_q       <= 4'd0;
            push_overflow_q <= 1'b0;
        end else begin
            db_push_q       <= db_push;
            push_overflow_q <= push_overflow;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_cause      <= 3'd0;
            err_queue      <= 10'd0;
            err_code       <= 4'd0;
            ecc_last_queue <= 10'd0;
            ecc_last_dbe   <= 1'b0;
            dev_irq        <= 1'b0;
        end else begin
            if (cause_write)
                err_cause <= err_cause & ~rb_wdata[2:0];
            if (ecc_dbe_event)
                err_cause[0] <= 1'b1;
            if (|lerr_valid)
                err_cause[1] <= 1'b1;
            if (overflow)
                err_cause[2] <= 1'b1;

            if (ecc_dbe_event) begin
                err_queue <= ecc_queue;
                err_code  <= `WERR_ECC;
            end else if (|lerr_valid) begin
                err_queue <= lerr_queue[lerr_first*10 +: 10];
                err_code  <= lerr_code[lerr_first*4 +: 4];
            end

            if (ecc_sbe_event || ecc_dbe_event) begin
                ecc_last_queue <= ecc_queue;
                ecc_last_dbe   <= ecc_dbe_event;
            end

            if (clear_errors) begin
                err_cause      <= 3'd0;
                err_queue      <= 10'd0;
                err_code       <= 4'd0;
                ecc_last_queue <= 10'd0;
                ecc_last_dbe   <= 1'b0;
            end

            dev_irq <= |err_cause;
        end
    end

    // ------------------------------------------------------------------
    // event counters
    // The fourteen 32-bit counters live in a small SRAM. Each counter keeps
    // its recent events in a 4-bit pending count, and a fold visits one
    // counter per cycle and adds its pending count into the SRAM, so a
    // counter is folded every 14 cycles and never has more than 14 events
    // pending. A second copy of the SRAM serves the register bus, and a read
    // returns the stored value plus the pending count. A cleared counter is
    // marked empty instead of written, because a device reset clears all of
    // them in one cycle.

    wire [13:0] count_event = {ecc_dbe_event, ecc_sbe_event, pd_take, db_push_q, lerr_valid};
    reg  [13:0] count_clear;

    always @(*) begin
        count_clear = {14{clear_errors}};
        if (rb_do && rb_write && bus_counter != C_NONE)
            count_clear[bus_counter] = 1'b1;
    end

    reg  [3:0]  pending_count [0:13];
    reg  [13:0] count_stored;
    reg  [3:0]  fold_slot;
    reg         fold_valid;
    reg  [3:0]  fold_target;
    reg  [3:0]  fold_amount;
    wire [31:0] fold_base;
    wire [31:0] fold_sum = (count_stored[fold_target] ? fold_base : 32'd0) + {28'd0, fold_amount};
    wire        bus_count_read = rb_do && !rb_write && bus_counter != C_NONE;
    wire [31:0] bus_base;

    // Fold copy and bus copy, written together. They are sized as 512-entry
    // memories so that they map to block RAM and not to distributed RAM.
    vq_sram_1r1w #(.WIDTH(32), .DEPTH_LOG2(9)) u_count_fold (
        .clk(clk), .ce(1'b1),
        .we(fold_valid), .waddr({5'd0, fold_target}), .wdata(fold_sum),
        .re(1'b1), .raddr({5'd0, fold_slot}), .rdata(fold_base)
    );

    vq_sram_1r1w #(.WIDTH(32), .DEPTH_LOG2(9)) u_count_bus (
        .clk(clk), .ce(1'b1),
        .we(fold_valid), .waddr({5'd0, fold_target}), .wdata(fold_sum),
        .re(bus_count_read), .raddr({5'd0, bus_counter}), .rdata(bus_base)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_slot    <= 4'd0;
            fold_valid   <= 1'b0;
            fold_target  <= 4'd0;
            fold_amount  <= 4'd0;
            count_stored <= 14'd0;
            for (count_index = 0; count_index < 14; count_index = count_index + 1)
                pending_count[count_index] <= 4'd0;
        end else begin
            fold_slot   <= (fold_slot == 4'd13) ? 4'd0 : fold_slot + 4'd1;
            fold_valid  <= !count_clear[fold_slot];
            fold_target <= fold_slot;
            fold_amount <= pending_count[fold_slot];

            for (count_index = 0; count_index < 14; count_index = count_index + 1) begin
                if (count_clear[count_index]) begin
                    pending_count[count_index] <= 4'd0;
                    count_stored[count_index]  <= 1'b0;
                end else begin
                    if (fold_slot == count_index[3:0])
                        pending_count[count_index] <= {3'd0, count_event[count_index]};
                    else
                        pending_count[count_index] <= pending_count[count_index] + {3'd0, count_event[count_index]};
                    if (fold_valid && fold_target == count_index[3:0])
                        count_stored[count_index] <= 1'b1;
                end
            end
        end
    end

    // Read data leaves through the counter adder. A counter read adds its
    // pending count to the SRAM copy, or to the sum being written when it
    // meets the fold of its own counter, because the SRAM read of that
    // address is undefined. Any other read adds zero to the register value.
    reg         read_from_sram;
    reg  [3:0]  read_pending;
    reg  [31:0] read_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_from_sram <= 1'b0;
            read_pending   <= 4'd0;
            read_q         <= 32'd0;
        end else begin
            read_from_sram <= 1'b0;
            read_pending   <= 4'd0;
            read_q         <= (rb_do && !rb_write && read_hit) ? read_data : 32'd0;
            if (bus_count_read) begin
                read_pending <= pending_count[bus_counter];
                if (fold_valid && fold_target == bus_counter)
                    read_q <= fold_sum;
                else
                    read_from_sram <= count_stored[bus_counter];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rb_rdata <= 32'd0;
        else
            rb_rdata <= (read_from_sram ? bus_base : read_q) + {28'd0, read_pending};
    end

    // ------------------------------------------------------------------
    // trace source

    wire        trc_doorbell    = b_valid && b_kind == EV_NOTIFY && b_doorbell;
    assign      trc_take_qstate = qstate_pending && !trc_doorbell;
    wire [15:0] db_outcome      = !notify_ok ? DB_IGNORED : eff_pending ? DB_PENDING : DB_QUEUED;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trc_valid <= 1'b0;
            trc_event <= 48'd0;
        end else begin
            trc_valid <= trc_doorbell || qstate_pending;
            if (trc_doorbell)
                trc_event <= {`EV_DOORBELL, e_lane, b_queue, 14'd0, db_outcome};
            else if (qstate_pending)
                trc_event <= {`EV_QSTATE, qstate_lane, qstate_queue, 14'd0, 13'd0, qstate_value};
        end
    end

`ifndef SYNTHESIS
    // The tile hands stop_queue to each lane through copies up to two cycles
    // late, so it must settle four cycles before stop_valid rises.
    reg  [9:0] stop_queue_seen;
    reg  [2:0] stop_queue_age;

    always @(posedge clk) begin
        stop_queue_seen <= stop_queue;
        if (stop_queue != stop_queue_seen)
            stop_queue_age <= 3'd0;
        else if (stop_queue_age != 3'd7)
            stop_queue_age <= stop_queue_age + 3'd1;
        if (stop_valid && (stop_queue != stop_queue_seen || stop_queue_age < 3'd4))
            $error("vq_regs: stop_queue %0d not settled while stop_valid", stop_queue);
    end
`endif

endmodule
