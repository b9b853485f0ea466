// Prototype core: the tile and every prototype unit, without PLLs and pads.
// Each domain's reset combines its asynchronous input with the bridge's
// soft reset and is released by one synchronizer in that domain.

module capua_core (
    input  wire          clk_root,
    input  wire          clk_tx,
    input  wire          clk_tx90,
    input  wire          clk_rx0,
    input  wire          clk_rx1,
    input  wire          clk_sdram0,
    input  wire          clk_sdram1,
    input  wire          clk_usb,
    output wire          clk_core,

    input  wire          arst_core_n,
    input  wire          arst_tx_n,
    input  wire          arst_rx0_n,
    input  wire          arst_rx1_n,
    input  wire          arst_sdram0_n,
    input  wire          arst_sdram1_n,
    input  wire          arst_usb_n,

    // SDRAM channel 0
    output wire          sd0_cke,
    output wire          sd0_cs_n,
    output wire          sd0_ras_n,
    output wire          sd0_cas_n,
    output wire          sd0_we_n,
    output wire [1:0]    sd0_ba,
    output wire [11:0]   sd0_a,
    output wire [3:0]    sd0_dqm,
    output wire [31:0]   sd0_dq_o,
    output wire          sd0_dq_oe,
    input  wire [31:0]   sd0_dq_i,

    // SDRAM channel 1
    output wire          sd1_cke,
    output wire          sd1_cs_n,
    output wire          sd1_ras_n,
    output wire          sd1_cas_n,
    output wire          sd1_we_n,
    output wire [1:0]    sd1_ba,
    output wire [11:0]   sd1_a,
    output wire [3:0]    sd1_dqm,
    output wire [31:0]   sd1_dq_o,
    output wire          sd1_dq_oe,
    input  wire [31:0]   sd1_dq_i,

    // RGMII port 0
    output wire          eth0_txc,
    output wire          eth0_tx_ctl,
    output wire [3:0]    eth0_txd,
    input  wire          eth0_rx_ctl,
    input  wire [3:0]    eth0_rxd,
    output wire          eth0_mdc,
    output wire          eth0_mdio_o,
    output wire          eth0_mdio_oe,
    input  wire          eth0_mdio_i,
    output wire          eth0_phy_rst_n,

    // RGMII port 1
    output wire          eth1_txc,
    output wire          eth1_tx_ctl,
    output wire [3:0]    eth1_txd,
    input  wire          eth1_rx_ctl,
    input  wire [3:0]    eth1_rxd,
    output wire          eth1_mdc,
    output wire          eth1_mdio_o,
    output wire          eth1_mdio_oe,
    input  wire          eth1_mdio_i,
    output wire          eth1_phy_rst_n,

    // USB FIFO
    output wire [31:0]   usb_data_o,
    output wire          usb_data_oe,
    input  wire [31:0]   usb_data_i,
    output wire [3:0]    usb_be_o,
    input  wire [3:0]    usb_be_i,
    input  wire          usb_txe_n,
    input  wire          usb_rxf_n,
    output wire          usb_wr_n,
    output wire          usb_rd_n,
    output wire          usb_oe_n,
    output wire          usb_siwu_n,
    output wire          usb_rst_n,
    input  wire          usb_wakeup_n,

    // driver host port
    input  wire          drv_req_valid,
    output wire          drv_req_ready,
    input  wire          drv_req_write,
    input  wire [63:0]   drv_req_addr,
    input  wire [8:0]    drv_req_len,
    input  wire [7:0]    drv_req_tag,
    input  wire [127:0]  drv_req_data,
    input  wire          drv_req_last,
    output wire          drv_rsp_valid,
    input  wire          drv_rsp_ready,
    output wire [7:0]    drv_rsp_tag,
    output wire          drv_rsp_ack,
    output wire          drv_rsp_err,
    output wire [127:0]  drv_rsp_data,
    output wire          drv_rsp_last,

    // board
    input  wire          trig_in,
    output wire          trig_out,
    output wire [3:0]    led
);

    // domain resets
    wire [5:0] soft_rst;
    wire       rst_core_n;
    wire       rst_tile_n, rst_channel0_n, rst_channel1_n, rst_eth0_n, rst_eth1_n, rst_bridge_n, rst_trace_n;
    wire       rst_agent_n;
    wire       rst_tx_n;
    wire       rst_tx1_n;
    wire       rst_rx0_n;
    wire       rst_rx1_n;
    wire       rst_sdram0_n;
    wire       rst_sdram1_n;
    wire       rst_sdram0_copy_n;
    wire       rst_sdram1_copy_n;
    wire       rst_usb_n;

    // The core reset has one copy per large unit, each its own flop, and
    // rst_core_n serves the small ones.
    cdc_reset_sync #(.COPIES(9)) u_rst_core (
        .clk(clk_core), .arst_n(arst_core_n & ~soft_rst[0]),
        .rst_n({rst_agent_n, rst_trace_n, rst_bridge_n, rst_eth1_n, rst_eth0_n, rst_channel1_n,
                rst_channel0_n, rst_tile_n, rst_core_n})
    );
    cdc_reset_sync #(.COPIES(2)) u_rst_tx (.clk(clk_tx), .arst_n(arst_tx_n & ~soft_rst[1]),
                                           .rst_n({rst_tx1_n, rst_tx_n}));
    cdc_reset_sync u_rst_rx0    (.clk(clk_rx0),    .arst_n(arst_rx0_n    & ~soft_rst[2]), .rst_n(rst_rx0_n));
    cdc_reset_sync u_rst_rx1    (.clk(clk_rx1),    .arst_n(arst_rx1_n    & ~soft_rst[3]), .rst_n(rst_rx1_n));
    cdc_reset_sync #(.COPIES(2)) u_rst_sdram0 (.clk(clk_sdram0), .arst_n(arst_sdram0_n & ~soft_rst[4]),
                                               .rst_n({rst_sdram0_copy_n, rst_sdram0_n}));
    cdc_reset_sync #(.COPIES(2)) u_rst_sdram1 (.clk(clk_sdram1), .arst_n(arst_sdram1_n & ~soft_rst[5]),
                                               .rst_n({rst_sdram1_copy_n, rst_sdram1_n}));
    cdc_reset_sync u_rst_usb    (.clk(clk_usb),    .arst_n(arst_usb_n),                   .rst_n(rst_usb_n));

    // register bus, mastered by the bridge (b) and the reposting agent (a)
    wire         brb_req;
    wire         brb_write;
    wire [15:0]  brb_addr;
    wire [31:0]  brb_wdata;
    wire         brb_ack;
    wire [31:0]  brb_rdata;
    wire         brb_err;
    wire         arb_req;
    wire         arb_write;
    wire [15:0]  arb_addr;
    wire [31:0]  arb_wdata;
    wire         arb_ack;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]  arb_rdata;      // the agent only writes
    /* verilator lint_on UNUSEDSIGNAL */
    wire         arb_err;

    wire         rb_req;
    wire         rb_write;
    wire [15:0]  rb_addr;
    wire [31:0]  rb_wdata;
    wire         rb_ack;
    wire [31:0]  rb_rdata;
    wire         rb_err;
    wire [7:0]   win_req;
    wire         win_write;
    wire [11:0]  win_addr;
    wire [31:0]  win_wdata;
    wire [7:0]   win_ack;
    wire [255:0] win_rdata;
    wire [7:0]   win_err;

    hb_regbus_arb u_regbus_arb (
        .clk(clk_core), .rst_n(rst_core_n),
        .m0_req(brb_req), .m0_write(brb_write), .m0_addr(brb_addr), .m0_wdata(brb_wdata),
        .m0_ack(brb_ack), .m0_rdata(brb_rdata), .m0_err(brb_err),
        .m1_req(arb_req), .m1_write(arb_write), .m1_addr(arb_addr), .m1_wdata(arb_wdata),
        .m1_ack(arb_ack), .m1_rdata(arb_rdata), .m1_err(arb_err),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err)
    );

    hb_regbus #(.PRESENT(8'hFF)) u_regbus (
        .clk(clk_core), .rst_n(rst_core_n),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .win_req(win_req), .win_write(win_write), .win_addr(win_addr), .win_wdata(win_wdata),
        .win_ack(win_ack), .win_rdata(win_rdata), .win_err(win_err)
    );

    // tile
    wire         mreq_valid;
    wire         mreq_ready;
    wire         mreq_write;
    wire [63:0]  mreq_addr;
    wire [8:0]   mreq_len;
    wire [7:0]   mreq_tag;
    wire [127:0] mreq_data;
    wire         mreq_last;
    wire         mrsp_valid;
    wire         mrsp_ready;
    wire [7:0]   mrsp_tag;
    wire         mrsp_ack;
    wire         mrsp_err;
    wire [127:0] mrsp_data;
    wire         mrsp_last;

    wire [1:0]   tx_valid;
    wire [1:0]   tx_ready;
    wire [63:0]  tx_data;
    wire [3:0]   tx_bytes;
    wire [1:0]   tx_last;
    wire [1:0]   tx_abort;
    wire [1:0]   tx_flush;
    wire [1:0]   tx_flush_ack;
    wire [1:0]   rx_valid;
    wire [1:0]   rx_ready;
    wire [63:0]  rx_data;
    wire [3:0]   rx_bytes;
    wire [1:0]   rx_last;
    wire [1:0]   rx_flush;
    wire [1:0]   rx_flush_ack;
    wire [1:0]   link_up;

    wire         irq_valid;
    wire         irq_ready;
    wire [9:0]   irq_queue;
    wire [10:0]  irq_vector;
    wire         dev_irq;
    wire [12:0]  trc_valid;
    wire [13*48-1:0] trc_event;

    vq_tile u_tile (
        .clk_root(clk_root), .clk_core(clk_core), .rst_n(rst_tile_n), .scan_en(1'b0),
        .rb_req(win_req[0]), .rb_write(win_write), .rb_addr(win_addr), .rb_wdata(win_wdata),
        .rb_ack(win_ack[0]), .rb_rdata(win_rdata[0*32 +: 32]), .rb_err(win_err[0]),
        .mreq_valid(mreq_valid), .mreq_ready(mreq_ready), .mreq_write(mreq_write),
        .mreq_addr(mreq_addr), .mreq_len(mreq_len), .mreq_tag(mreq_tag),
        .mreq_data(mreq_data), .mreq_last(mreq_last),
        .mrsp_valid(mrsp_valid), .mrsp_ready(mrsp_ready), .mrsp_tag(mrsp_tag),
        .mrsp_ack(mrsp_ack), .mrsp_err(mrsp_err), .mrsp_data(mrsp_data), .mrsp_last(mrsp_last),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_bytes(tx_bytes),
        .tx_last(tx_last), .tx_abort(tx_abort), .tx_flush(tx_flush), .tx_flush_ack(tx_flush_ack),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_bytes(rx_bytes),
        .rx_last(rx_last), .rx_flush(rx_flush), .rx_flush_ack(rx_flush_ack),
        .link_up(link_up),
        .irq_valid(irq_valid), .irq_ready(irq_ready), .irq_queue(irq_queue),
        .irq_vector(irq_vector), .dev_irq(dev_irq),
        .trc_valid(trc_valid), .trc_event(trc_event)
    );

    // host side: driver, bridge and agent merged, then split by channel
    wire         br_req_valid;
    wire         br_req_ready;
    wire         br_req_write;
    wire [63:0]  br_req_addr;
    wire [8:0]   br_req_len;
    wire [7:0]   br_req_tag;
    wire [127:0] br_req_data;
    wire         br_req_last;
    wire         br_rsp_valid;
    wire         br_rsp_ready;
    wire [7:0]   br_rsp_tag;
    wire         br_rsp_ack;
    wire         br_rsp_err;
    wire [127:0] br_rsp_data;
    wire         br_rsp_last;

    wire         ag_req_valid;
    wire         ag_req_ready;
    wire         ag_req_write;
    wire [63:0]  ag_req_addr;
    wire [8:0]   ag_req_len;
    wire [7:0]   ag_req_tag;
    wire [127:0] ag_req_data;
    wire         ag_req_last;
    wire         ag_rsp_valid;
    wire         ag_rsp_ready;
    wire [7:0]   ag_rsp_tag;
    wire         ag_rsp_ack;
    wire         ag_rsp_err;
    wire [127:0] ag_rsp_data;
    wire         ag_rsp_last;

    wire         host_req_valid;
    wire         host_req_ready;
    wire         host_req_write;
    wire [63:0]  host_req_addr;
    wire [8:0]   host_req_len;
    wire [7:0]   host_req_tag;
    wire [127:0] host_req_data;
    wire         host_req_last;
    wire         host_rsp_valid;
    wire         host_rsp_ready;
    wire [7:0]   host_rsp_tag;
    wire         host_rsp_ack;
    wire         host_rsp_err;
    wire [127:0] host_rsp_data;
    wire         host_rsp_last;

    hb_host_merge u_host_merge (
        .clk(clk_core), .rst_n(rst_core_n),
        .drv_req_valid(drv_req_valid), .drv_req_ready(drv_req_ready), .drv_req_write(drv_req_write),
        .drv_req_addr(drv_req_addr), .drv_req_len(drv_req_len), .drv_req_tag(drv_req_tag),
        .drv_req_data(drv_req_data), .drv_req_last(drv_req_last),
        .drv_rsp_valid(drv_rsp_valid), .drv_rsp_ready(drv_rsp_ready), .drv_rsp_tag(drv_rsp_tag),
        .drv_rsp_ack(drv_rsp_ack), .drv_rsp_err(drv_rsp_err), .drv_rsp_data(drv_rsp_data),
        .drv_rsp_last(drv_rsp_last),
        .brg_req_valid(br_req_valid), .brg_req_ready(br_req_ready), .brg_req_write(br_req_write),
        .brg_req_addr(br_req_addr), .brg_req_len(br_req_len), .brg_req_tag(br_req_tag),
        .brg_req_data(br_req_data), .brg_req_last(br_req_last),
        .brg_rsp_valid(br_rsp_valid), .brg_rsp_ready(br_rsp_ready), .brg_rsp_tag(br_rsp_tag),
        .brg_rsp_ack(br_rsp_ack), .brg_rsp_err(br_rsp_err), .brg_rsp_data(br_rsp_data),
        .brg_rsp_last(br_rsp_last),
        .agt_req_valid(ag_req_valid), .agt_req_ready(ag_req_ready), .agt_req_write(ag_req_write),
        .agt_req_addr(ag_req_addr), .agt_req_len(ag_req_len), .agt_req_tag(ag_req_tag),
        .agt_req_data(ag_req_data), .agt_req_last(ag_req_last),
        .agt_rsp_valid(ag_rsp_valid), .agt_rsp_ready(ag_rsp_ready), .agt_rsp_tag(ag_rsp_tag),
        .agt_rsp_ack(ag_rsp_ack), .agt_rsp_err(ag_rsp_err), .agt_rsp_data(ag_rsp_data),
        .agt_rsp_last(ag_rsp_last),
        .host_req_valid(host_req_valid), .host_req_ready(host_req_ready),
        .host_req_write(host_req_write), .host_req_addr(host_req_addr), .host_req_len(host_req_len),
        .host_req_tag(host_req_tag), .host_req_data(host_req_data), .host_req_last(host_req_last),
        .host_rsp_valid(host_rsp_valid), .host_rsp_ready(host_rsp_ready),
        .host_rsp_tag(host_rsp_tag), .host_rsp_ack(host_rsp_ack), .host_rsp_err(host_rsp_err),
        .host_rsp_data(host_rsp_data), .host_rsp_last(host_rsp_last)
    );

    // channel split, tile side (t) and host side (h)
    wire [1:0]   t_req_valid;
    wire [1:0]   t_req_ready;
    wire         t_req_write;
    wire [63:0]  t_req_addr;
    wire [8:0]   t_req_len;
    wire [7:0]   t_req_tag;
    wire [127:0] t_req_data;
    wire         t_req_last;
    wire [1:0]   t_rsp_valid;
    wire [1:0]   t_rsp_ready;
    wire [15:0]  t_rsp_tag;
    wire [1:0]   t_rsp_ack;
    wire [1:0]   t_rsp_err;
    wire [255:0] t_rsp_data;
    wire [1:0]   t_rsp_last;

    wire [1:0]   h_req_valid;
    wire [1:0]   h_req_ready;
    wire         h_req_write;
    wire [63:0]  h_req_addr;
    wire [8:0]   h_req_len;
    wire [7:0]   h_req_tag;
    wire [127:0] h_req_data;
    wire         h_req_last;
    wire [1:0]   h_rsp_valid;
    wire [1:0]   h_rsp_ready;
    wire [15:0]  h_rsp_tag;
    wire [1:0]   h_rsp_ack;
    wire [1:0]   h_rsp_err;
    wire [255:0] h_rsp_data;
    wire [1:0]   h_rsp_last;

    hme_split u_split_tile (
        .clk(clk_core), .rst_n(rst_core_n),
        .up_req_valid(mreq_valid), .up_req_ready(mreq_ready), .up_req_write(mreq_write),
        .up_req_addr(mreq_addr), .up_req_len(mreq_len), .up_req_tag(mreq_tag),
        .up_req_data(mreq_data), .up_req_last(mreq_last),
        .up_rsp_valid(mrsp_valid), .up_rsp_ready(mrsp_ready), .up_rsp_tag(mrsp_tag),
        .up_rsp_ack(mrsp_ack), .up_rsp_err(mrsp_err), .up_rsp_data(mrsp_data),
        .up_rsp_last(mrsp_last),
        .ch_req_valid(t_req_valid), .ch_req_ready(t_req_ready), .ch_req_write(t_req_write),
        .ch_req_addr(t_req_addr), .ch_req_len(t_req_len), .ch_req_tag(t_req_tag),
        .ch_req_data(t_req_data), .ch_req_last(t_req_last),
        .ch_rsp_valid(t_rsp_valid), .ch_rsp_ready(t_rsp_ready), .ch_rsp_tag(t_rsp_tag),
        .ch_rsp_ack(t_rsp_ack), .ch_rsp_err(t_rsp_err), .ch_rsp_data(t_rsp_data),
        .ch_rsp_last(t_rsp_last)
    );

    hme_split u_split_host (
        .clk(clk_core), .rst_n(rst_core_n),
        .up_req_valid(host_req_valid), .up_req_ready(host_req_ready), .up_req_write(host_req_write),
        .up_req_addr(host_req_addr), .up_req_len(host_req_len), .up_req_tag(host_req_tag),
        .up_req_data(host_req_data), .up_req_last(host_req_last),
        .up_rsp_valid(host_rsp_valid), .up_rsp_ready(host_rsp_ready), .up_rsp_tag(host_rsp_tag),
        .up_rsp_ack(host_rsp_ack), .up_rsp_err(host_rsp_err), .up_rsp_data(host_rsp_data),
        .up_rsp_last(host_rsp_last),
        .ch_req_valid(h_req_valid), .ch_req_ready(h_req_ready), .ch_req_write(h_req_write),
        .ch_req_addr(h_req_addr), .ch_req_len(h_req_len), .ch_req_tag(h_req_tag),
        .ch_req_data(h_req_data), .ch_req_last(h_req_last),
        .ch_rsp_valid(h_rsp_valid), .ch_rsp_ready(h_rsp_ready), .ch_rsp_tag(h_rsp_tag),
        .ch_rsp_ack(h_rsp_ack), .ch_rsp_err(h_rsp_err), .ch_rsp_data(h_rsp_data),
        .ch_rsp_last(h_rsp_last)
    );

    // SDRAM channels
    hme_channel #(.CHANNEL(0)) u_channel0 (
        .clk(clk_core), .rst_n(rst_channel0_n), .sd_clk(clk_sdram0), .sd_rst_n(rst_sdram0_n),
        .sd_rst_copy_n(rst_sdram0_copy_n),
        .treq_valid(t_req_valid[0]), .treq_ready(t_req_ready[0]), .treq_write(t_req_write),
        .treq_addr(t_req_addr), .treq_len(t_req_len), .treq_tag(t_req_tag),
        .treq_data(t_req_data), .treq_last(t_req_last),
        .trsp_valid(t_rsp_valid[0]), .trsp_ready(t_rsp_ready[0]), .trsp_tag(t_rsp_tag[7:0]),
        .trsp_ack(t_rsp_ack[0]), .trsp_err(t_rsp_err[0]), .trsp_data(t_rsp_data[127:0]),
        .trsp_last(t_rsp_last[0]),
        .hreq_valid(h_req_valid[0]), .hreq_ready(h_req_ready[0]), .hreq_write(h_req_write),
        .hreq_addr(h_req_addr), .hreq_len(h_req_len), .hreq_tag(h_req_tag),
        .hreq_data(h_req_data), .hreq_last(h_req_last),
        .hrsp_valid(h_rsp_valid[0]), .hrsp_ready(h_rsp_ready[0]), .hrsp_tag(h_rsp_tag[7:0]),
        .hrsp_ack(h_rsp_ack[0]), .hrsp_err(h_rsp_err[0]), .hrsp_data(h_rsp_data[127:0]),
        .hrsp_last(h_rsp_last[0]),
        .rb_req(win_req[1]), .rb_write(win_write), .rb_addr(win_addr), .rb_wdata(win_wdata),
        .rb_ack(win_ack[1]), .rb_rdata(win_rdata[1*32 +: 32]), .rb_err(win_err[1]),
        .sd_cke(sd0_cke), .sd_cs_n(sd0_cs_n), .sd_ras_n(sd0_ras_n), .sd_cas_n(sd0_cas_n),
        .sd_we_n(sd0_we_n), .sd_ba(sd0_ba), .sd_a(sd0_a), .sd_dqm(sd0_dqm),
        .sd_dq_o(sd0_dq_o), .sd_dq_oe(sd0_dq_oe), .sd_dq_i(sd0_dq_i)
    );

    hme_channel #(.CHANNEL(1)) u_channel1 (
        .clk(clk_core), .rst_n(rst_channel1_n), .sd_clk(clk_sdram1), .sd_rst_n(rst_sdram1_n),
        .sd_rst_copy_n(rst_sdram1_copy_n),
        .treq_valid(t_req_valid[1]), .treq_ready(t_req_ready[1]), .treq_write(t_req_write),
        .treq_addr(t_req_addr), .treq_len(t_req_len), .treq_tag(t_req_tag),
        .treq_data(t_req_data), .treq_last(t_req_last),
        .trsp_valid(t_rsp_valid[1]), .trsp_ready(t_rsp_ready[1]), .trsp_tag(t_rsp_tag[15:8]),
        .trsp_ack(t_rsp_ack[1]), .trsp_err(t_rsp_err[1]), .trsp_data(t_rsp_data[255:128]),
        .trsp_last(t_rsp_last[1]),
        .hreq_valid(h_req_valid[1]), .hreq_ready(h_req_ready[1]), .hreq_write(h_req_write),
        .hreq_addr(h_req_addr), .hreq_len(h_req_len), .hreq_tag(h_req_tag),
        .hreq_data(h_req_data), .hreq_last(h_req_last),
        .hrsp_valid(h_rsp_valid[1]), .hrsp_ready(h_rsp_ready[1]), .hrsp_tag(h_rsp_tag[15:8]),
        .hrsp_ack(h_rsp_ack[1]), .hrsp_err(h_rsp_err[1]), .hrsp_data(h_rsp_data[255:128]),
        .hrsp_last(h_rsp_last[1]),
        .rb_req(win_req[2]), .rb_write(win_write), .rb_addr(win_addr), .rb_wdata(win_wdata),
        .rb_ack(win_ack[2]), .rb_rdata(win_rdata[2*32 +: 32]), .rb_err(win_err[2]),
        .sd_cke(sd1_cke), .sd_cs_n(sd1_cs_n), .sd_ras_n(sd1_ras_n), .sd_cas_n(sd1_cas_n),
        .sd_we_n(sd1_we_n), .sd_ba(sd1_ba), .sd_a(sd1_a), .sd_dqm(sd1_dqm),
        .sd_dq_o(sd1_dq_o), .sd_dq_oe(sd1_dq_oe), .sd_dq_i(sd1_dq_i)
    );

    // Ethernet ports
    eth_port #(.PORT(0)) u_eth0 (
        .clk(clk_core), .rst_n(rst_eth0_n),
        .clk_tx(clk_tx), .clk_tx90(clk_tx90), .rst_tx_n(rst_tx_n),
        .clk_rx(clk_rx0), .rst_rx_n(rst_rx0_n),
        .rgmii_txc(eth0_txc), .rgmii_tx_ctl(eth0_tx_ctl), .rgmii_txd(eth0_txd),
        .rgmii_rx_ctl(eth0_rx_ctl), .rgmii_rxd(eth0_rxd),
        .mdc(eth0_mdc), .mdio_o(eth0_mdio_o), .mdio_oe(eth0_mdio_oe), .mdio_i(eth0_mdio_i),
        .phy_rst_n(eth0_phy_rst_n),
        .tx_valid(tx_valid[0]), .tx_ready(tx_ready[0]), .tx_data(tx_data[31:0]),
        .tx_bytes(tx_bytes[1:0]), .tx_last(tx_last[0]), .tx_abort(tx_abort[0]),
        .tx_flush(tx_flush[0]), .tx_flush_ack(tx_flush_ack[0]),
        .rx_valid(rx_valid[0]), .rx_ready(rx_ready[0]), .rx_data(rx_data[31:0]),
        .rx_bytes(rx_bytes[1:0]), .rx_last(rx_last[0]),
        .rx_flush(rx_flush[0]), .rx_flush_ack(rx_flush_ack[0]),
        .link_up(link_up[0]),
        .rb_req(win_req[3]), .rb_write(win_write), .rb_addr(win_addr), .rb_wdata(win_wdata),
        .rb_ack(win_ack[3]), .rb_rdata(win_rdata[3*32 +: 32]), .rb_err(win_err[3])
    );

    eth_port #(.PORT(1)) u_eth1 (
        .clk(clk_core), .rst_n(rst_eth1_n),
        .clk_tx(clk_tx), .clk_tx90(clk_tx90), .rst_tx_n(rst_tx1_n),
        .clk_rx(clk_rx1), .rst_rx_n(rst_rx1_n),
        .rgmii_txc(eth1_txc), .rgmii_tx_ctl(eth1_tx_ctl), .rgmii_txd(eth1_txd),
        .rgmii_rx_ctl(eth1_rx_ctl), .rgmii_rxd(eth1_rxd),
        .mdc(eth1_mdc), .mdio_o(eth1_mdio_o), .mdio_oe(eth1_mdio_oe), .mdio_i(eth1_mdio_i),
        .phy_rst_n(eth1_phy_rst_n),
        .tx_valid(tx_valid[1]), .tx_ready(tx_ready[1]), .tx_data(tx_data[63:32]),
        .tx_bytes(tx_bytes[3:2]), .tx_last(tx_last[1]), .tx_abort(tx_abort[1]),
        .tx_flush(tx_flush[1]), .tx_flush_ack(tx_flush_ack[1]),
        .rx_valid(rx_valid[1]), .rx_ready(rx_ready[1]), .rx_data(rx_data[63:32]),
        .rx_bytes(rx_bytes[3:2]), .rx_last(rx_last[1]),
        .rx_flush(rx_flush[1]), .rx_flush_ack(rx_flush_ack[1]),
        .link_up(link_up[1]),
        .rb_req(win_req[4]), .rb_write(win_write), .rb_addr(win_addr), .rb_wdata(win_wdata),
        .rb_ack(win_ack[4]), .rb_rdata(win_rdata[4*32 +: 32]), .rb_err(win_err[4])
    );

    // host bridge
    hb_bridge u_bridge (
        .clk_usb(clk_usb), .rst_usb_n(rst_usb_n), .clk(clk_core), .rst_n(rst_bridge_n),
        .usb_data_o(usb_data_o), .usb_data_oe(usb_data_oe), .usb_data_i(usb_data_i),
        .usb_be_o(usb_be_o), .usb_be_i(usb_be_i),
        .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n),
        .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n), .usb_rst_n(usb_rst_n),
        .usb_wakeup_n(usb_wakeup_n),
        .rb_req(brb_req), .rb_write(brb_write), .rb_addr(brb_addr), .rb_wdata(brb_wdata),
        .rb_ack(brb_ack), .rb_rdata(brb_rdata), .rb_err(brb_err),
        .win_req(win_req[5]), .win_write(win_write), .win_addr(win_addr), .win_wdata(win_wdata),
        .win_ack(win_ack[5]), .win_rdata(win_rdata[5*32 +: 32]), .win_err(win_err[5]),
        .hreq_valid(br_req_valid), .hreq_ready(br_req_ready), .hreq_write(br_req_write),
        .hreq_addr(br_req_addr), .hreq_len(br_req_len), .hreq_tag(br_req_tag),
        .hreq_data(br_req_data), .hreq_last(br_req_last),
        .hrsp_valid(br_rsp_valid), .hrsp_ready(br_rsp_ready), .hrsp_tag(br_rsp_tag),
        .hrsp_ack(br_rsp_ack), .hrsp_err(br_rsp_err), .hrsp_data(br_rsp_data),
        .hrsp_last(br_rsp_last),
        .irq_valid(irq_valid), .irq_ready(irq_ready), .irq_queue(irq_queue),
        .irq_vector(irq_vector), .dev_irq(dev_irq),
        .soft_rst(soft_rst),
        .rst_state({~rst_sdram1_n, ~rst_sdram0_n, ~rst_rx1_n, ~rst_rx0_n, ~rst_tx_n}),
        .led(led)
    );

    // reposting agent, watching the interrupt messages the bridge takes
    hb_agent u_agent (
        .clk(clk_core), .rst_n(rst_agent_n),
        .win_req(win_req[6]), .win_write(win_write), .win_addr(win_addr), .win_wdata(win_wdata),
        .win_ack(win_ack[6]), .win_rdata(win_rdata[6*32 +: 32]), .win_err(win_err[6]),
        .rb_req(arb_req), .rb_write(arb_write), .rb_addr(arb_addr), .rb_wdata(arb_wdata),
        .rb_ack(arb_ack), .rb_err(arb_err),
        .hreq_valid(ag_req_valid), .hreq_ready(ag_req_ready), .hreq_write(ag_req_write),
        .hreq_addr(ag_req_addr), .hreq_len(ag_req_len), .hreq_tag(ag_req_tag),
        .hreq_data(ag_req_data), .hreq_last(ag_req_last),
        .hrsp_valid(ag_rsp_valid), .hrsp_ready(ag_rsp_ready), .hrsp_tag(ag_rsp_tag),
        .hrsp_ack(ag_rsp_ack), .hrsp_err(ag_rsp_err), .hrsp_data(ag_rsp_data),
        .hrsp_last(ag_rsp_last),
        .irq_valid(irq_valid), .irq_ready(irq_ready), .irq_queue(irq_queue)
    );

    // trace capture
    trc_capture u_trace (
        .clk(clk_core), .rst_n(rst_trace_n),
        .src_valid(trc_valid), .src_event(trc_event),
        .trig_in(trig_in), .trig_out(trig_out),
        .rb_req(win_req[7]), .rb_write(win_write), .rb_addr(win_addr), .rb_wdata(win_wdata),
        .rb_ack(win_ack[7]), .rb_rdata(win_rdata[7*32 +: 32]), .rb_err(win_err[7])
    );

endmodule
