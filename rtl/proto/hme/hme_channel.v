// One host-memory emulator channel: the core-side request log and release
// logic, the SDRAM controller, and the crossings between them. Only entry
// numbers and addresses cross in the FIFOs; data moves through two dual-clock
// slot memories, written before the FIFO entry that hands the slot over.

module hme_channel #(
    parameter CHANNEL   = 0,
    parameter INIT_WAIT = 13334,
    parameter RD_LAT    = 5
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sd_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire         sd_rst_n,       // also sampled on the core clock
    /* verilator lint_on SYNCASYNCNET */
    input  wire         sd_rst_copy_n,

    input  wire         treq_valid,
    output wire         treq_ready,
    input  wire         treq_write,
    input  wire [63:0]  treq_addr,
    input  wire [8:0]   treq_len,
    input  wire [7:0]   treq_tag,
    input  wire [127:0] treq_data,
    input  wire         treq_last,
    output wire         trsp_valid,
    input  wire         trsp_ready,
    output wire [7:0]   trsp_tag,
    output wire         trsp_ack,
    output wire         trsp_err,
    output wire [127:0] trsp_data,
    output wire         trsp_last,

    input  wire         hreq_valid,
    output wire         hreq_ready,
    input  wire         hreq_write,
    input  wire [63:0]  hreq_addr,
    input  wire [8:0]   hreq_len,
    input  wire [7:0]   hreq_tag,
    input  wire [127:0] hreq_data,
    input  wire         hreq_last,
    output wire         hrsp_valid,
    input  wire         hrsp_ready,
    output wire [7:0]   hrsp_tag,
    output wire         hrsp_ack,
    output wire         hrsp_err,
    output wire [127:0] hrsp_data,
    output wire         hrsp_last,

    input  wire         rb_req,
    input  wire         rb_write,
    input  wire [11:0]  rb_addr,
    input  wire [31:0]  rb_wdata,
    output wire         rb_ack,
    output wire [31:0]  rb_rdata,
    output wire         rb_err,

    output wire         sd_cke,
    output wire         sd_cs_n,
    output wire         sd_ras_n,
    output wire         sd_cas_n,
    output wire         sd_we_n,
    output wire [1:0]   sd_ba,
    output wire [11:0]  sd_a,
    output wire [3:0]   sd_dqm,
    output wire [31:0]  sd_dq_o,
    output wire         sd_dq_oe,
    input  wire [31:0]  sd_dq_i
);

    // resets seen across the domains
    // Each side takes the other's reset as data, through a synchronizer, and
    // no reset of one domain clears a flop of the other. core_alive_sd is the
    // core reset asserted asynchronously on sd_clk and is only read through
    // u_core_alive_sync.
    wire sd_alive;
    wire core_alive_sd;
    wire core_alive;
    cdc_sync #(.WIDTH(1), .STAGES(2)) u_sd_alive (
        .clk(clk), .rst_n(rst_n), .d(sd_rst_n), .q(sd_alive)
    );
    cdc_reset_sync u_core_alive (.clk(sd_clk), .arst_n(rst_n), .rst_n(core_alive_sd));
    cdc_sync #(.WIDTH(1), .STAGES(2)) u_core_alive_sync (
        .clk(sd_clk), .rst_n(sd_rst_n), .d(core_alive_sd), .q(core_alive)
    );

    // SDRAM domain state into the core domain
    wire [1:0]   sd_epoch;
    wire         sd_init_done;
    wire         sd_core_ok;
    wire [159:0] sd_counters_gray;
    wire [1:0]   core_epoch;
    wire         core_sd_ok;
    wire [159:0] core_counters_gray;
    // The ready bit is an AND of two controller flops, so it is registered
    // with the epoch before it crosses, to keep a glitch of the gate out of
    // the synchronizer. The epoch copy has no reset, like the epoch.
    reg       sd_ok_q;
    reg [1:0] sd_epoch_q;
    always @(posedge sd_clk or negedge sd_rst_n) begin
        if (!sd_rst_n)
            sd_ok_q <= 1'b0;
        else
            sd_ok_q <= sd_core_ok & sd_init_done;
    end
    always @(posedge sd_clk)
        sd_epoch_q <= sd_epoch;

    // power-up value of the epoch copy
    initial sd_epoch_q = 2'd0;

    cdc_sync #(.WIDTH(3), .STAGES(2)) u_state_sync (
        .clk(clk), .rst_n(rst_n), .d({sd_epoch_q, sd_ok_q}), .q({core_epoch, core_sd_ok})
    );
    cdc_sync #(.WIDTH(160), .STAGES(2)) u_counter_sync (
        .clk(clk), .rst_n(rst_n), .d(sd_counters_gray), .q(core_counters_gray)
    );

    wire clear_core;
    wire clear_sd;
    cdc_pulse u_clear (
        .src_clk(clk), .src_rst_n(rst_n), .src_pulse(clear_core),
        .dst_clk(sd_clk), .dst_rst_n(sd_rst_n), .dst_pulse(clear_sd)
    );

    // request and completion crossings
    wire        dq_valid_core, dq_ready_core;
    wire [50:0] dq_data_core;
    wire        dq_valid_sd, dq_ready_sd;
    wire [50:0] dq_data_sd;
    wire        cq_valid_sd;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        cq_ready_sd;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  cq_data_sd;
    wire        cq_valid_core, cq_ready_core;
    wire [7:0]  cq_data_core;

    cdc_async_fifo #(.WIDTH(51), .DEPTH_LOG2(4)) u_request_fifo (
        .wr_clk(clk), .wr_rst_n(rst_n),
        .wr_valid(dq_valid_core), .wr_ready(dq_ready_core), .wr_data(dq_data_core),
        .rd_clk(sd_clk), .rd_rst_n(sd_rst_n),
        .rd_valid(dq_valid_sd), .rd_ready(dq_ready_sd), .rd_data(dq_data_sd)
    );

    // Holds 64 entries, one more than can ever be outstanding, so the
    // controller never waits on it and wr_ready is not used.
    cdc_async_fifo #(.WIDTH(8), .DEPTH_LOG2(6)) u_completion_fifo (
        .wr_clk(sd_clk), .wr_rst_n(sd_rst_n),
        .wr_valid(cq_valid_sd), .wr_ready(cq_ready_sd), .wr_data(cq_data_sd),
        .rd_clk(clk), .rd_rst_n(rst_n),
        .rd_valid(cq_valid_core), .rd_ready(cq_ready_core), .rd_data(cq_data_core)
    );

    // slot memories
    wire         wm_wr_en, wm_rd_en;
    wire [8:0]   wm_wr_addr, wm_rd_addr;
    wire [127:0] wm_wr_data, wm_rd_data;
    wire         rm_wr_en, rm_rd_en, rm_rd_zero;
    wire [8:0]   rm_wr_addr, rm_rd_addr;
    wire [127:0] rm_wr_data, rm_rd_data;

    hme_ram #(.WIDTH(128), .DEPTH_LOG2(9)) u_write_slots (
        .wr_clk(clk), .wr_en(wm_wr_en), .wr_addr(wm_wr_addr), .wr_data(wm_wr_data),
        .rd_clk(sd_clk), .rd_en(wm_rd_en), .rd_zero(1'b0), .rd_addr(wm_rd_addr), .rd_data(wm_rd_data)
    );
    hme_ram #(.WIDTH(128), .DEPTH_LOG2(9)) u_read_slots (
        .wr_clk(sd_clk), .wr_en(rm_wr_en), .wr_addr(rm_wr_addr), .wr_data(rm_wr_data),
        .rd_clk(clk), .rd_en(rm_rd_en), .rd_zero(rm_rd_zero), .rd_addr(rm_rd_addr), .rd_data(rm_rd_data)
    );

    hme_front #(.CHANNEL(CHANNEL)) u_front (
        .clk(clk), .rst_n(rst_n),
        .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_write(treq_write),
        .treq_addr(treq_addr), .treq_len(treq_len), .treq_tag(treq_tag),
        .treq_data(treq_data), .treq_last(treq_last),
        .trsp_valid(trsp_valid), .trsp_ready(trsp_ready), .trsp_tag(trsp_tag),
        .trsp_ack(trsp_ack), .trsp_err(trsp_err), .trsp_data(trsp_data), .trsp_last(trsp_last),
        .hreq_valid(hreq_valid), .hreq_ready(hreq_ready), .hreq_write(hreq_write),
        .hreq_addr(hreq_addr), .hreq_len(hreq_len), .hreq_tag(hreq_tag),
        .hreq_data(hreq_data), .hreq_last(hreq_last),
        .hrsp_valid(hrsp_valid), .hrsp_ready(hrsp_ready), .hrsp_tag(hrsp_tag),
        .hrsp_ack(hrsp_ack), .hrsp_err(hrsp_err), .hrsp_data(hrsp_data), .hrsp_last(hrsp_last),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .dq_valid(dq_valid_core), .dq_ready(dq_ready_core), .dq_data(dq_data_core),
        .cq_valid(cq_valid_core), .cq_ready(cq_ready_core), .cq_data(cq_data_core),
        .wm_en(wm_wr_en), .wm_addr(wm_wr_addr), .wm_data(wm_wr_data),
        .rm_en(rm_rd_en), .rm_zero(rm_rd_zero), .rm_addr(rm_rd_addr), .rm_data(rm_rd_data),
        .sd_alive(sd_alive), .sd_ready(core_sd_ok), .sd_epoch(core_epoch),
        .sd_counters_gray(core_counters_gray), .clear_counters(clear_core)
    );

    // SDRAM controller
    wire        pad_cke;
    wire [3:0]  pad_cmd;
    wire [1:0]  pad_ba;
    wire [11:0] pad_a;
    wire [3:0]  pad_dqm;
    wire [31:0] pad_dq_o;
    wire        pad_dq_oe;
    wire [31:0] pad_dq_i;

    hme_sdc #(.INIT_WAIT(INIT_WAIT), .RD_LAT(RD_LAT)) u_sdc (
        .clk(sd_clk), .rst_n(sd_rst_n), .rst_copy_n(sd_rst_copy_n), .core_alive(core_alive),
        .epoch(sd_epoch), .init_done(sd_init_done), .core_ok(sd_core_ok),
        .rq_valid(dq_valid_sd), .rq_ready(dq_ready_sd), .rq_data(dq_data_sd),
        .cq_valid(cq_valid_sd), .cq_data(cq_data_sd),
        .wm_en(wm_rd_en), .wm_addr(wm_rd_addr), .wm_data(wm_rd_data),
        .rm_en(rm_wr_en), .rm_addr(rm_wr_addr), .rm_data(rm_wr_data),
        .clear_counters(clear_sd), .counters_gray(sd_counters_gray),
        .pad_cke(pad_cke), .pad_cmd(pad_cmd), .pad_ba(pad_ba), .pad_a(pad_a),
        .pad_dqm(pad_dqm), .pad_dq_o(pad_dq_o), .pad_dq_oe(pad_dq_oe), .pad_dq_i(pad_dq_i)
    );

    // I/O cell registers
    // Output cells are not reset: their inputs show command inhibit, DQM high
    // and no drive during reset, so all pins change on the same edge. A
    // cleared cell would drive all-low, which the SDRAM takes as LOAD MODE
    // REGISTER, and an early release of DQ inside a write burst would let
    // the SDRAM store an unmasked floating word.
    wire        sd_reset = ~sd_rst_n;
    wire [22:0] ctrl_d = {pad_cke, pad_cmd, pad_ba, pad_a, pad_dqm};
    wire [22:0] ctrl_q;

    genvar i;
    generate
        for (i = 0; i < 23; i = i + 1) begin : g_ctrl
            pio_reg_out u_out (.clk(sd_clk), .rst(1'b0), .d(ctrl_d[i]), .q(ctrl_q[i]));
        end
        for (i = 0; i < 32; i = i + 1) begin : g_dq
            // shares the input register's reset, as one I/O cell has one LSR
            pio_reg_out u_out (.clk(sd_clk), .rst(sd_reset), .d(pad_dq_o[i]), .q(sd_dq_o[i]));
            pio_reg_in  u_in  (.clk(sd_clk), .rst(sd_reset), .d(sd_dq_i[i]),  .q(pad_dq_i[i]));
        end
    endgenerate

    // One fabric flop drives the 32 tristate controls, because an I/O-cell
    // register can only drive its own pad.
    reg dq_oe_q;
    always @(posedge sd_clk)
        dq_oe_q <= pad_dq_oe;
    assign sd_dq_oe = dq_oe_q;

    assign {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm} = ctrl_q;

endmodule
