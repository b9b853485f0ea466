// Image top level: pads, the four PLLs, the root edge clock, domain resets
// from the PLL locks and the button, and the prototype core. The driver host
// port is tied idle because the reposting agent inside the core stands in for
// the driver.

module capua_top (
    // board
    input  wire         clk_ref_25,
    input  wire         btn_n,
    input  wire         trig_in,
    output wire         trig_out,
    output wire [3:0]   led,

    // RGMII port 0
    output wire         eth0_txc,
    output wire         eth0_tx_ctl,
    output wire [3:0]   eth0_txd,
    input  wire         eth0_rxc,
    input  wire         eth0_rx_ctl,
    input  wire [3:0]   eth0_rxd,
    output wire         eth0_mdc,
    inout  wire         eth0_mdio,
    output wire         eth0_phy_rst_n,

    // RGMII port 1
    output wire         eth1_txc,
    output wire         eth1_tx_ctl,
    output wire [3:0]   eth1_txd,
    input  wire         eth1_rxc,
    input  wire         eth1_rx_ctl,
    input  wire [3:0]   eth1_rxd,
    output wire         eth1_mdc,
    inout  wire         eth1_mdio,
    output wire         eth1_phy_rst_n,

    // SDRAM channel 0
    output wire         sd0_clk,
    output wire         sd0_cke,
    output wire         sd0_cs_n,
    output wire         sd0_ras_n,
    output wire         sd0_cas_n,
    output wire         sd0_we_n,
    output wire [1:0]   sd0_ba,
    output wire [11:0]  sd0_a,
    output wire [3:0]   sd0_dqm,
    inout  wire [31:0]  sd0_dq,

    // SDRAM channel 1
    output wire         sd1_clk,
    output wire         sd1_cke,
    output wire         sd1_cs_n,
    output wire         sd1_ras_n,
    output wire         sd1_cas_n,
    output wire         sd1_we_n,
    output wire [1:0]   sd1_ba,
    output wire [11:0]  sd1_a,
    output wire [3:0]   sd1_dqm,
    inout  wire [31:0]  sd1_dq,

    // USB FIFO controller
    input  wire         usb_clk,
    inout  wire [31:0]  usb_data,
    inout  wire [3:0]   usb_be,
    input  wire         usb_txe_n,
    input  wire         usb_rxf_n,
    output wire         usb_wr_n,
    output wire         usb_rd_n,
    output wire         usb_oe_n,
    output wire         usb_siwu_n,
    output wire         usb_rst_n,
    input  wire         usb_wakeup_n
);

    /* verilator lint_off PINCONNECTEMPTY */

    // root and tx at LLC, VCO 500 MHz
    wire clk_pll_root;
    wire clk_tx;
    wire clk_tx90;
    wire root_locked;

    capua_pll #(
        .BEL("X2/Y94/EHXPLL_LL"), .IN_MHZ("25"),
        .CLKI_DIV(1), .CLKFB_DIV(4),
        .CLKOP_DIV(5), .CLKOP_CPHASE(4),
        .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(4),  .CLKOS_CPHASE(3),  .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0)
    ) u_pll_root (
        .clk_in(clk_ref_25), .clk_fb(clk_pll_root),
        .clk_op(clk_pll_root), .clk_os(clk_tx), .clk_os2(clk_tx90), .locked(root_locked)
    );

    wire clk_root;
    // the prototype logic gets core inside capua_core, so the copy at the top is unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire clk_core;
    /* verilator lint_on UNUSEDSIGNAL */
    ECLKSYNCB u_root_eclk (.ECLKI(clk_pll_root), .STOP(1'b0), .ECLKO(clk_root));

    // SDRAM clocks, 25 MHz x16/3 at VCO 666.67 MHz. CLKOS lags CLKOP by 135
    // degrees and drives the clock pin, which centres the pad windows (see
    // the SDRAM timing budget in the pin plan).
    wire clk_sdram0;
    wire clk_sdram0_shift;
    wire sdram0_locked;
    wire clk_sdram1;
    wire clk_sdram1_shift;
    wire sdram1_locked;

    capua_pll #(
        .BEL("X124/Y94/EHXPLL_LR"), .IN_MHZ("25"),
        .CLKI_DIV(3), .CLKFB_DIV(16),
        .CLKOP_DIV(5), .CLKOP_CPHASE(4),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(7)
    ) u_pll_sdram0 (
        .clk_in(clk_ref_25), .clk_fb(clk_sdram0),
        .clk_op(clk_sdram0), .clk_os(clk_sdram0_shift), .clk_os2(), .locked(sdram0_locked)
    );

    capua_pll #(
        .BEL("X1/Y4/EHXPLL_UL"), .IN_MHZ("25"),
        .CLKI_DIV(3), .CLKFB_DIV(16),
        .CLKOP_DIV(5), .CLKOP_CPHASE(4),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(7)
    ) u_pll_sdram1 (
        .clk_in(clk_ref_25), .clk_fb(clk_sdram1),
        .clk_op(clk_sdram1), .clk_os(clk_sdram1_shift), .clk_os2(), .locked(sdram1_locked)
    );

    // bridge clock, deskewed through the URC PLL at VCO 600 MHz
    wire clk_usb;
    wire usb_locked;

    capua_pll #(
        .BEL("X125/Y4/EHXPLL_UR"), .IN_MHZ("100"),
        .CLKI_DIV(1), .CLKFB_DIV(1),
        .CLKOP_DIV(6), .CLKOP_CPHASE(5)
    ) u_pll_usb (
        .clk_in(usb_clk), .clk_fb(clk_usb),
        .clk_op(clk_usb), .clk_os(), .clk_os2(), .locked(usb_locked)
    );

    // domain resets, each from the button and the PLL of its clock
    wire arst_core_n   = btn_n & root_locked;
    wire arst_tx_n     = btn_n & root_locked;
    wire arst_rx0_n    = btn_n;
    wire arst_rx1_n    = btn_n;
    wire arst_sdram0_n = btn_n & sdram0_locked;
    wire arst_sdram1_n = btn_n & sdram1_locked;
    wire arst_usb_n    = btn_n & usb_locked;

    // forwarded SDRAM clocks
    pio_ddr_out u_sd0_clk (.clk(clk_sdram0_shift), .rst(1'b0), .d_rise(1'b1), .d_fall(1'b0), .q(sd0_clk));
    pio_ddr_out u_sd1_clk (.clk(clk_sdram1_shift), .rst(1'b0), .d_rise(1'b1), .d_fall(1'b0), .q(sd1_clk));

    // tristate pads
    wire [31:0] sd0_dq_o;
    wire        sd0_dq_oe;
    wire [31:0] sd1_dq_o;
    wire        sd1_dq_oe;
    wire [31:0] usb_data_o;
    wire        usb_data_oe;
    wire [3:0]  usb_be_o;
    wire        eth0_mdio_o;
    wire        eth0_mdio_oe;
    wire        eth1_mdio_o;
    wire        eth1_mdio_oe;

    assign sd0_dq    = sd0_dq_oe    ? sd0_dq_o    : 32'bz;
    assign sd1_dq    = sd1_dq_oe    ? sd1_dq_o    : 32'bz;
    assign usb_data  = usb_data_oe  ? usb_data_o  : 32'bz;
    assign usb_be    = usb_data_oe  ? usb_be_o    : 4'bz;
    assign eth0_mdio = eth0_mdio_oe ? eth0_mdio_o : 1'bz;
    assign eth1_mdio = eth1_mdio_oe ? eth1_mdio_o : 1'bz;

    capua_core u_core (
        .clk_root(clk_root), .clk_tx(clk_tx), .clk_tx90(clk_tx90),
        .clk_rx0(eth0_rxc), .clk_rx1(eth1_rxc),
        .clk_sdram0(clk_sdram0), .clk_sdram1(clk_sdram1), .clk_usb(clk_usb),
        .clk_core(clk_core),
        .arst_core_n(arst_core_n), .arst_tx_n(arst_tx_n),
        .arst_rx0_n(arst_rx0_n), .arst_rx1_n(arst_rx1_n),
        .arst_sdram0_n(arst_sdram0_n), .arst_sdram1_n(arst_sdram1_n), .arst_usb_n(arst_usb_n),

        .sd0_cke(sd0_cke), .sd0_cs_n(sd0_cs_n), .sd0_ras_n(sd0_ras_n), .sd0_cas_n(sd0_cas_n),
        .sd0_we_n(sd0_we_n), .sd0_ba(sd0_ba), .sd0_a(sd0_a), .sd0_dqm(sd0_dqm),
        .sd0_dq_o(sd0_dq_o), .sd0_dq_oe(sd0_dq_oe), .sd0_dq_i(sd0_dq),
        .sd1_cke(sd1_cke), .sd1_cs_n(sd1_cs_n), .sd1_ras_n(sd1_ras_n), .sd1_cas_n(sd1_cas_n),
        .sd1_we_n(sd1_we_n), .sd1_ba(sd1_ba), .sd1_a(sd1_a), .sd1_dqm(sd1_dqm),
        .sd1_dq_o(sd1_dq_o), .sd1_dq_oe(sd1_dq_oe), .sd1_dq_i(sd1_dq),

        .eth0_txc(eth0_txc), .eth0_tx_ctl(eth0_tx_ctl), .eth0_txd(eth0_txd),
        .eth0_rx_ctl(eth0_rx_ctl), .eth0_rxd(eth0_rxd),
        .eth0_mdc(eth0_mdc), .eth0_mdio_o(eth0_mdio_o), .eth0_mdio_oe(eth0_mdio_oe),
        .eth0_mdio_i(eth0_mdio), .eth0_phy_rst_n(eth0_phy_rst_n),
        .eth1_txc(eth1_txc), .eth1_tx_ctl(eth1_tx_ctl), .eth1_txd(eth1_txd),
        .eth1_rx_ctl(eth1_rx_ctl), .eth1_rxd(eth1_rxd),
        .eth1_mdc(eth1_mdc), .eth1_mdio_o(eth1_mdio_o), .eth1_mdio_oe(eth1_mdio_oe),
        .eth1_mdio_i(eth1_mdio), .eth1_phy_rst_n(eth1_phy_rst_n),

        .usb_data_o(usb_data_o), .usb_data_oe(usb_data_oe), .usb_data_i(usb_data),
        .usb_be_o(usb_be_o), .usb_be_i(usb_be),
        .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n),
        .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n), .usb_rst_n(usb_rst_n),
        .usb_wakeup_n(usb_wakeup_n),

        // driver host port idle
        .drv_req_valid(1'b0), .drv_req_ready(), .drv_req_write(1'b0), .drv_req_addr(64'd0),
        .drv_req_len(9'd0), .drv_req_tag(8'd0), .drv_req_data(128'd0), .drv_req_last(1'b0),
        .drv_rsp_valid(), .drv_rsp_ready(1'b1), .drv_rsp_tag(), .drv_rsp_ack(),
        .drv_rsp_err(), .drv_rsp_data(), .drv_rsp_last(),

        .trig_in(trig_in), .trig_out(trig_out), .led(led)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
