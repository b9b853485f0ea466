// Split-virtqueue host-emulation tile.
//
// Four lanes (port 0 TX, port 0 RX, port 1 TX, port 1 RX) each own a fetch
// slice, a payload mover and a completion reorderer on their own gated clock.
// The register block, the context manager and the memory arbiter run on the
// core clock, which the tile divides from the root clock and drives out.

`include "capua_defs.vh"

module vq_tile (
    input  wire          clk_root,
    output wire          clk_core,
    /* verilator lint_off SYNCASYNCNET */
    input  wire          rst_n,          // also the data input of the reset copies
    /* verilator lint_on SYNCASYNCNET */
    input  wire          scan_en,

    input  wire          rb_req,
    input  wire          rb_write,
    input  wire [11:0]   rb_addr,
    input  wire [31:0]   rb_wdata,
    output wire          rb_ack,
    output wire [31:0]   rb_rdata,
    output wire          rb_err,

    output wire          mreq_valid,
    input  wire          mreq_ready,
    output wire          mreq_write,
    output wire [63:0]   mreq_addr,
    output wire [8:0]    mreq_len,
    output wire [7:0]    mreq_tag,
    output wire [127:0]  mreq_data,
    output wire          mreq_last,
    input  wire          mrsp_valid,
    output wire          mrsp_ready,
    input  wire [7:0]    mrsp_tag,
    input  wire          mrsp_ack,
    input  wire          mrsp_err,
    input  wire [127:0]  mrsp_data,
    input  wire          mrsp_last,

    output wire [1:0]    tx_valid,
    input  wire [1:0]    tx_ready,
    output wire [63:0]   tx_data,
    output wire [3:0]    tx_bytes,
    output wire [1:0]    tx_last,
    output wire [1:0]    tx_abort,
    input  wire [1:0]    tx_flush,
    output wire [1:0]    tx_flush_ack,
    input  wire [1:0]    rx_valid,
    output wire [1:0]    rx_ready,
    input  wire [63:0]   rx_data,
    input  wire [3:0]    rx_bytes,
    input  wire [1:0]    rx_last,
    input  wire [1:0]    rx_flush,
    output wire [1:0]    rx_flush_ack,
    input  wire [1:0]    link_up,

    output wire          irq_valid,
    input  wire          irq_ready,
    output wire [9:0]    irq_queue,
    output wire [10:0]   irq_vector,
    output wire          dev_irq,

    output wire [12:0]   trc_valid,
    output wire [13*48-1:0] trc_event
);

    // core clock
    // The divider is never reset by rst_n: rst_n is released on clk_core, so
    // stopping the divider in reset would hold the reset forever.
    vq_clock_div u_clock_div (
        .clk_in(clk_root),
        .rst_n(1'b1),
        .clk_out(clk_core)
    );

    wire clk = clk_core;

    // reset copies
    // Every unit gets a reset net of its own, released one cycle after
    // rst_n, so that no net reaches every flop of the tile. A copy holds
    // itself once released instead of loading a constant, which keeps
    // synthesis from merging the copies into one flop.
    localparam RESETS = 16;   // 0 registers, 1 context manager, 2 arbiter, 3 tile, 4 + 3 * lane + unit

    reg  [RESETS-1:0] unit_rst_n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            unit_rst_n <= {RESETS{1'b0}};
        else
            unit_rst_n <= unit_rst_n | {RESETS{rst_n}};
    end

    wire tile_rst_n = unit_rst_n[3];

    // context clients: 0 registers, 1-4 fetch slices, 5-8 reorderers
    localparam CLIENTS = 9;

    wire [CLIENTS-1:0]     qc_valid, qc_ready;
    wire [CLIENTS*10-1:0]  qc_queue;
    wire [CLIENTS*4-1:0]   qc_op;
    wire [CLIENTS*66-1:0]  qc_arg;
    wire [CLIENTS-1:0]     qr_valid, qr_sbe, qr_dbe;
    wire [CLIENTS*256-1:0] qr_entry;

    wire        init_done;
    wire        ecc_sbe_event, ecc_dbe_event;
    wire [9:0]  ecc_queue;
    wire        ecc_inj_valid;
    wire [9:0]  ecc_inj_queue;
    wire [1:0]  ecc_inj_word;
    wire [71:0] ecc_inj_mask;

    // memory requesters: 0-3 fetch, 4-7 mover, 8-11 reorderer
    localparam PORTS = 12;

    wire [PORTS-1:0]     rq_valid, rq_ready, rq_write, rq_last;
    wire [PORTS*64-1:0]  rq_addr;
    wire [PORTS*9-1:0]   rq_len;
    wire [PORTS*8-1:0]   rq_tag;
    wire [PORTS*128-1:0] rq_data;
    wire [PORTS-1:0]     rs_valid, rs_ready;
    wire [7:0]           rs_tag;
    wire                 rs_ack, rs_err, rs_last;
    wire [127:0]         rs_data;

    // register block to lanes
    wire [3:0]  pd_valid, pd_ready, rp_valid;
    wire [39:0] pd_queue, rp_queue;
    wire [3:0]  lerr_valid;
    wire [39:0] lerr_queue;
    wire [15:0] lerr_code;
    wire        stop_valid;
    wire [9:0]  stop_queue;
    wire [11:0] stop_idle;   // 0-3 fetch, 4-7 mover, 8-11 reorderer

    // ------------------------------------------------------------------
    // register block and context manager

    vq_regs u_regs (
        .clk(clk), .rst_n(unit_rst_n[0]),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .qc_valid(qc_valid[0]), .qc_ready(qc_ready[0]), .qc_queue(qc_queue[9:0]),
        .qc_op(qc_op[3:0]), .qc_arg(qc_arg[65:0]),
        .qr_valid(qr_valid[0]), .qr_entry(qr_entry[255:0]), .qr_sbe(qr_sbe[0]), .qr_dbe(qr_dbe[0]),
        .init_done(init_done), .ecc_sbe_event(ecc_sbe_event), .ecc_dbe_event(ecc_dbe_event),
        .ecc_queue(ecc_queue),
        .ecc_inj_valid(ecc_inj_valid), .ecc_inj_queue(ecc_inj_queue), .ecc_inj_word(ecc_inj_word),
        .ecc_inj_mask(ecc_inj_mask),
        .pd_valid(pd_valid), .pd_queue(pd_queue), .pd_ready(pd_ready),
        .rp_valid(rp_valid), .rp_queue(rp_queue),
        .lerr_valid(lerr_valid), .lerr_queue(lerr_queue), .lerr_code(lerr_code),
        .stop_valid(stop_valid), .stop_queue(stop_queue), .stop_idle(stop_idle),
        .dev_irq(dev_irq),
        .trc_valid(trc_valid[0]), .trc_event(trc_event[47:0])
    );

    vq_qcm #(.CLIENTS(CLIENTS)) u_qcm (
        .clk(clk), .rst_n(unit_rst_n[1]),
        .qc_valid(qc_valid), .qc_ready(qc_ready), .qc_queue(qc_queue), .qc_op(qc_op), .qc_arg(qc_arg),
        .qr_valid(qr_valid), .qr_entry(qr_entry), .qr_sbe(qr_sbe), .qr_dbe(qr_dbe),
        .init_done(init_done),
        .ecc_sbe_event(ecc_sbe_event), .ecc_dbe_event(ecc_dbe_event), .ecc_queue(ecc_queue),
        .ecc_inj_valid(ecc_inj_valid), .ecc_inj_queue(ecc_inj_queue), .ecc_inj_word(ecc_inj_word),
        .ecc_inj_mask(ecc_inj_mask)
    );

    // stop queue copies
    // Each lane unit compares stop_queue with every walk it holds, so each
    // lane gets a copy of its own. Lanes 0 and 1 take it one cycle late and
    // lanes 2 and 3 two cycles late, and lanes 1 and 3 keep it inverted, so
    // that synthesis keeps the four copies apart. The register block settles
    // stop_queue at least four cycles before stop_valid rises.
    reg  [9:0]  stop_queue_late, stop_queue_late_n, stop_queue_later, stop_queue_later_n;
    wire [39:0] lane_stop_queue = {~stop_queue_later_n, stop_queue_later, ~stop_queue_late_n, stop_queue_late};

    always @(posedge clk or negedge tile_rst_n) begin
        if (!tile_rst_n) begin
            stop_queue_late    <= 10'd0;
            stop_queue_late_n  <= 10'h3ff;
            stop_queue_later   <= 10'd0;
            stop_queue_later_n <= 10'h3ff;
        end else begin
            stop_queue_late    <= stop_queue;
            stop_queue_late_n  <= ~stop_queue;
            stop_queue_later   <= stop_queue_late;
            stop_queue_later_n <= stop_queue_late_n;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (stop_valid && lane_stop_queue != {4{stop_queue}})
            $error("vq_tile: a lane's copy of stop_queue differs from %0d while stop_valid", stop_queue);
`endif

    // ------------------------------------------------------------------
    // memory arbiter

    vq_memarb #(.N(PORTS)) u_memarb (
        .clk(clk), .rst_n(unit_rst_n[2]),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_write(rq_write), .rq_addr(rq_addr),
        .rq_len(rq_len), .rq_tag(rq_tag), .rq_data(rq_data), .rq_last(rq_last),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_tag(rs_tag), .rs_ack(rs_ack), .rs_err(rs_err),
        .rs_data(rs_data), .rs_last(rs_last),
        .mreq_valid(mreq_valid), .mreq_ready(mreq_ready), .mreq_write(mreq_write),
        .mreq_addr(mreq_addr), .mreq_len(mreq_len), .mreq_tag(mreq_tag), .mreq_data(mreq_data),
        .mreq_last(mreq_last),
        .mrsp_valid(mrsp_valid), .mrsp_ready(mrsp_ready), .mrsp_tag(mrsp_tag), .mrsp_ack(mrsp_ack),
        .mrsp_err(mrsp_err), .mrsp_data(mrsp_data), .mrsp_last(mrsp_last)
    );

    // ------------------------------------------------------------------
    // lanes

    wire [3:0]  cpl_irq_valid, cpl_irq_ready;
    wire [39:0] cpl_irq_queue;
    wire [43:0] cpl_irq_vector;

    wire [3:0]  fetch_lerr_valid, cpl_lerr_valid;
    wire [39:0] fetch_lerr_queue, cpl_lerr_queue;
    wire [15:0] fetch_lerr_code, cpl_lerr_code;

    // link_up seen on the ungated clock, for the gate enables
    reg  [1:0]  link_seen;

    always @(posedge clk or negedge tile_rst_n) begin
        if (!tile_rst_n)
            link_seen <= 2'b00;
        else
            link_seen <= link_up;
    end

    wire [1:0]  link_change = link_up ^ link_seen;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            localparam       PORT = lane / 2;
            localparam [0:0] RX   = lane[0];

            wire        gclk;
            wire        clk_en;
            wire        fetch_busy, mover_busy, cpl_busy;

            // walk stream
            wire        wk_valid, wk_ready;
            wire [9:0]  wk_queue;
            wire [15:0] wk_head;
            wire [7:0]  wk_seq;
            wire [63:0] wk_addr;
            wire [31:0] wk_len;
            wire        wk_write, wk_last, wk_error;
            wire [3:0]  wk_err_code;

            // completion stream
            wire        cp_valid, cp_ready;
            wire [9:0]  cp_queue;
            wire [15:0] cp_head;
            wire [7:0]  cp_seq;
            wire [31:0] cp_len;
            wire        cp_error;
            wire [3:0]  cp_err_code;

            // frame streams, the unused direction tied off and left open
            /* verilator lint_off UNUSEDSIGNAL */
            wire        lane_tx_valid, lane_tx_last, lane_tx_abort, lane_tx_flush_ack;
            wire [31:0] lane_tx_data;
            wire [1:0]  lane_tx_bytes;
            wire        lane_rx_ready, lane_rx_flush_ack;
            /* verilator lint_on UNUSEDSIGNAL */
            wire        lane_tx_ready = RX ? 1'b0 : tx_ready[PORT];
            wire        lane_tx_flush = RX ? 1'b0 : tx_flush[PORT];
            wire        lane_rx_valid = RX ? rx_valid[PORT] : 1'b0;
            wire [31:0] lane_rx_data  = RX ? rx_data[PORT*32 +: 32] : 32'd0;
            wire [1:0]  lane_rx_bytes = RX ? rx_bytes[PORT*2 +: 2] : 2'd0;
            wire        lane_rx_last  = RX ? rx_last[PORT] : 1'b0;
            wire        lane_rx_flush = RX ? rx_flush[PORT] : 1'b0;

            // Gate enable: the OR of the three units' busy outputs, of every
            // valid, flush, stop and link-change input they have, and of every
            // ready input while the valid it answers is high. A ready counts
            // only with its valid, because the walk, completion, TX and
            // interrupt readies are high in an idle lane and would hold the
            // gate open for good. The context and memory grants are covered
            // by the lane's own request valids instead of the grants, so the
            // arbiters' issue logic stays out of the enable, which reaches
            // every flop of the lane.
            assign clk_en = fetch_busy | mover_busy | cpl_busy |
                            pd_valid[lane] | qc_valid[1 + lane] | qr_valid[1 + lane] |
                            rq_valid[lane] | rs_valid[lane] |
                            wk_valid | rq_valid[4 + lane] | rs_valid[4 + lane] |
                            (lane_tx_ready & lane_tx_valid) | lane_tx_flush | lane_rx_valid | lane_rx_flush |
                            cp_valid | qc_valid[5 + lane] | qr_valid[5 + lane] |
                            rq_valid[8 + lane] | rs_valid[8 + lane] |
                            (cpl_irq_ready[lane] & cpl_irq_valid[lane]) |
                            stop_valid | link_change[PORT];

            vq_clock_gate u_gate (.clk(clk), .en(clk_en), .test_en(scan_en), .gclk(gclk));

            vq_fetch #(.LANE(lane)) u_fetch (
                .clk(gclk), .rst_n(unit_rst_n[4 + 3*lane]), .clk_en(clk_en), .busy(fetch_busy),
                .pd_valid(pd_valid[lane]), .pd_queue(pd_queue[lane*10 +: 10]), .pd_ready(pd_ready[lane]),
                .rp_valid(rp_valid[lane]), .rp_queue(rp_queue[lane*10 +: 10]),
                .qc_valid(qc_valid[1 + lane]), .qc_ready(qc_ready[1 + lane]),
                .qc_queue(qc_queue[(1 + lane)*10 +: 10]), .qc_op(qc_op[(1 + lane)*4 +: 4]),
                .qc_arg(qc_arg[(1 + lane)*66 +: 66]),
                .qr_valid(qr_valid[1 + lane]), .qr_entry(qr_entry[(1 + lane)*256 +: 256]),
                .qr_sbe(qr_sbe[1 + lane]), .qr_dbe(qr_dbe[1 + lane]),
                .rq_valid(rq_valid[lane]), .rq_ready(rq_ready[lane]), .rq_write(rq_write[lane]),
                .rq_addr(rq_addr[lane*64 +: 64]), .rq_len(rq_len[lane*9 +: 9]), .rq_tag(rq_tag[lane*8 +: 8]),
                .rq_data(rq_data[lane*128 +: 128]), .rq_last(rq_last[lane]),
                .rs_valid(rs_valid[lane]), .rs_ready(rs_ready[lane]), .rs_tag(rs_tag), .rs_ack(rs_ack),
                .rs_err(rs_err), .rs_data(rs_data), .rs_last(rs_last),
                .wk_valid(wk_valid), .wk_ready(wk_ready), .wk_queue(wk_queue), .wk_head(wk_head),
                .wk_seq(wk_seq), .wk_addr(wk_addr), .wk_len(wk_len), .wk_write(wk_write),
                .wk_last(wk_last), .wk_error(wk_error), .wk_err_code(wk_err_code),
                .link_up(link_up[PORT]),
                .lerr_valid(fetch_lerr_valid[lane]), .lerr_queue(fetch_lerr_queue[lane*10 +: 10]),
                .lerr_code(fetch_lerr_code[lane*4 +: 4]),
                .stop_valid(stop_valid), .stop_queue(lane_stop_queue[lane*10 +: 10]),
                .stop_idle(stop_idle[lane]),
                .trc_valid(trc_valid[1 + lane]), .trc_event(trc_event[(1 + lane)*48 +: 48])
            );

            vq_mover #(.LANE(lane)) u_mover (
                .clk(gclk), .rst_n(unit_rst_n[5 + 3*lane]), .clk_en(clk_en), .busy(mover_busy),
                .wk_valid(wk_valid), .wk_ready(wk_ready), .wk_queue(wk_queue), .wk_head(wk_head),
                .wk_seq(wk_seq), .wk_addr(wk_addr), .wk_len(wk_len), .wk_write(wk_write),
                .wk_last(wk_last), .wk_error(wk_error), .wk_err_code(wk_err_code),
                .cp_valid(cp_valid), .cp_ready(cp_ready), .cp_queue(cp_queue), .cp_head(cp_head),
                .cp_seq(cp_seq), .cp_len(cp_len), .cp_error(cp_error), .cp_err_code(cp_err_code),
                .rq_valid(rq_valid[4 + lane]), .rq_ready(rq_ready[4 + lane]), .rq_write(rq_write[4 + lane]),
                .rq_addr(rq_addr[(4 + lane)*64 +: 64]), .rq_len(rq_len[(4 + lane)*9 +: 9]),
                .rq_tag(rq_tag[(4 + lane)*8 +: 8]), .rq_data(rq_data[(4 + lane)*128 +: 128]),
                .rq_last(rq_last[4 + lane]),
                .rs_valid(rs_valid[4 + lane]), .rs_ready(rs_ready[4 + lane]), .rs_tag(rs_tag),
                .rs_ack(rs_ack), .rs_err(rs_err), .rs_data(rs_data), .rs_last(rs_last),
                .tx_valid(lane_tx_valid), .tx_ready(lane_tx_ready), .tx_data(lane_tx_data),
                .tx_bytes(lane_tx_bytes), .tx_last(lane_tx_last), .tx_abort(lane_tx_abort),
                .tx_flush(lane_tx_flush), .tx_flush_ack(lane_tx_flush_ack),
                .rx_valid(lane_rx_valid), .rx_ready(lane_rx_ready), .rx_data(lane_rx_data),
                .rx_bytes(lane_rx_bytes), .rx_last(lane_rx_last), .rx_flush(lane_rx_flush),
                .rx_flush_ack(lane_rx_flush_ack),
                .link_up(link_up[PORT]),
                .stop_valid(stop_valid), .stop_queue(lane_stop_queue[lane*10 +: 10]),
                .stop_idle(stop_idle[4 + lane]),
                .trc_valid(trc_valid[5 + lane]), .trc_event(trc_event[(5 + lane)*48 +: 48])
            );

            vq_cpl #(.LANE(lane)) u_cpl (
                .clk(gclk), .rst_n(unit_rst_n[6 + 3*lane]), .clk_en(clk_en), .busy(cpl_busy),
                .cp_valid(cp_valid), .cp_ready(cp_ready), .cp_queue(cp_queue), .cp_head(cp_head),
                .cp_seq(cp_seq), .cp_len(cp_len), .cp_error(cp_error), .cp_err_code(cp_err_code),
                .qc_valid(qc_valid[5 + lane]), .qc_ready(qc_ready[5 + lane]),
                .qc_queue(qc_queue[(5 + lane)*10 +: 10]), .qc_op(qc_op[(5 + lane)*4 +: 4]),
                .qc_arg(qc_arg[(5 + lane)*66 +: 66]),
                .qr_valid(qr_valid[5 + lane]), .qr_entry(qr_entry[(5 + lane)*256 +: 256]),
                .qr_sbe(qr_sbe[5 + lane]), .qr_dbe(qr_dbe[5 + lane]),
                .rq_valid(rq_valid[8 + lane]), .rq_ready(rq_ready[8 + lane]), .rq_write(rq_write[8 + lane]),
                .rq_addr(rq_addr[(8 + lane)*64 +: 64]), .rq_len(rq_len[(8 + lane)*9 +: 9]),
                .rq_tag(rq_tag[(8 + lane)*8 +: 8]), .rq_data(rq_data[(8 + lane)*128 +: 128]),
                .rq_last(rq_last[8 + lane]),
                .rs_valid(rs_valid[8 + lane]), .rs_ready(rs_ready[8 + lane]), .rs_tag(rs_tag),
                .rs_ack(rs_ack), .rs_err(rs_err), .rs_data(rs_data), .rs_last(rs_last),
                .irq_valid(cpl_irq_valid[lane]), .irq_ready(cpl_irq_ready[lane]),
                .irq_queue(cpl_irq_queue[lane*10 +: 10]), .irq_vector(cpl_irq_vector[lane*11 +: 11]),
                .lerr_valid(cpl_lerr_valid[lane]), .lerr_queue(cpl_lerr_queue[lane*10 +: 10]),
                .lerr_code(cpl_lerr_code[lane*4 +: 4]),
                .stop_valid(stop_valid), .stop_queue(lane_stop_queue[lane*10 +: 10]),
                .stop_idle(stop_idle[8 + lane]),
                .trc_valid(trc_valid[9 + lane]), .trc_event(trc_event[(9 + lane)*48 +: 48])
            );

            // frame ports
            if (RX) begin : g_rx
                assign rx_ready[PORT]            = lane_rx_ready;
                assign rx_flush_ack[PORT]        = lane_rx_flush_ack;
            end else begin : g_tx
                assign tx_valid[PORT]            = lane_tx_valid;
                assign tx_data[PORT*32 +: 32]    = lane_tx_data;
                assign tx_bytes[PORT*2 +: 2]     = lane_tx_bytes;
                assign tx_last[PORT]             = lane_tx_last;
                assign tx_abort[PORT]            = lane_tx_abort;
                assign tx_flush_ack[PORT]        = lane_tx_flush_ack;
            end

            // error reports, fetch first
            // A reorderer report that meets one from the fetch slice waits a
            // cycle in a one-entry hold.
            reg         held_valid;
            reg  [9:0]  held_queue;
            reg  [3:0]  held_code;
            wire        fetch_report = fetch_lerr_valid[lane];
            wire        cpl_report   = cpl_lerr_valid[lane];

            always @(posedge clk or negedge tile_rst_n) begin
                if (!tile_rst_n) begin
                    held_valid <= 1'b0;
                    held_queue <= 10'd0;
                    held_code  <= 4'd0;
                end else if (cpl_report && (fetch_report || held_valid)) begin
                    held_valid <= 1'b1;
                    held_queue <= cpl_lerr_queue[lane*10 +: 10];
                    held_code  <= cpl_lerr_code[lane*4 +: 4];
                end else if (!fetch_report)
                    held_valid <= 1'b0;
            end

            assign lerr_valid[lane] = fetch_report | held_valid | cpl_report;
            assign lerr_queue[lane*10 +: 10] = fetch_report ? fetch_lerr_queue[lane*10 +: 10] :
                                               held_valid   ? held_queue : cpl_lerr_queue[lane*10 +: 10];
            assign lerr_code[lane*4 +: 4]    = fetch_report ? fetch_lerr_code[lane*4 +: 4] :
                                               held_valid   ? held_code  : cpl_lerr_code[lane*4 +: 4];
        end
    endgenerate

    // ------------------------------------------------------------------
    // interrupt merge
    // The pointer moves only when no message is offered or one is taken,
    // so a message is never withdrawn before irq_ready.

    reg  [1:0]  irq_select;

    assign irq_valid     = cpl_irq_valid[irq_select];
    assign irq_queue     = cpl_irq_queue[irq_select*10 +: 10];
    assign irq_vector    = cpl_irq_vector[irq_select*11 +: 11];
    assign cpl_irq_ready = irq_ready ? (4'b0001 << irq_select) : 4'b0000;

    always @(posedge clk or negedge tile_rst_n) begin
        if (!tile_rst_n)
            irq_select <= 2'd0;
        else if (!irq_valid || irq_ready)
            irq_select <= irq_select + 2'd1;
    end

endmodule
