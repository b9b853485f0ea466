// top-level testbench of capua_core

`timescale 1ns / 1ps

`ifndef TILE
`define TILE dut.u_tile
`endif

module tb_top;

    import tb_pkg::*;

    // clocks
    logic clk_root = 0;
    logic clk_tx = 0;
    logic clk_tx90 = 0;
    logic clk_sdram0 = 0;
    logic clk_sdram1 = 0;
    wire  clk_usb;
    wire  clk_rx0, clk_rx1;
    wire  clk_core;

    always #5ns clk_root = !clk_root;

    initial begin
        #1.1ns;
        forever begin
            clk_tx = 1;
            #2ns clk_tx90 = 1;
            #2ns clk_tx = 0;
            #2ns clk_tx90 = 0;
            #2ns;
        end
    end

    initial begin
        #0.7ns;
        forever #3.75ns clk_sdram0 = !clk_sdram0;
    end

    initial begin
        #2.9ns;
        forever #3.75ns clk_sdram1 = !clk_sdram1;
    end

    // resets
    // Assert every reset with a falling edge before the first clock edge.
    // A reset that starts low never triggers an asynchronous reset in
    // two-state simulation, so the pins would carry random commands.
    logic arst_core_n = 1, arst_tx_n = 1, arst_rx0_n = 1, arst_rx1_n = 1;
    logic arst_sdram0_n = 1, arst_sdram1_n = 1, arst_usb_n = 1;

    initial begin
        #1ps;
        {arst_core_n, arst_tx_n, arst_rx0_n, arst_rx1_n, arst_sdram0_n, arst_sdram1_n, arst_usb_n} = '0;
    end

    // pads
    wire        sd0_cke, sd0_cs_n, sd0_ras_n, sd0_cas_n, sd0_we_n, sd0_dq_oe;
    wire [1:0]  sd0_ba;
    wire [11:0] sd0_a;
    wire [3:0]  sd0_dqm;
    wire [31:0] sd0_dq_o, sd0_dq_i;
    wire        sd1_cke, sd1_cs_n, sd1_ras_n, sd1_cas_n, sd1_we_n, sd1_dq_oe;
    wire [1:0]  sd1_ba;
    wire [11:0] sd1_a;
    wire [3:0]  sd1_dqm;
    wire [31:0] sd1_dq_o, sd1_dq_i;

    wire        eth0_txc, eth0_tx_ctl, eth0_rx_ctl, eth0_mdc, eth0_mdio_o, eth0_mdio_oe, eth0_mdio_i, eth0_phy_rst_n;
    wire [3:0]  eth0_txd, eth0_rxd;
    wire        eth1_txc, eth1_tx_ctl, eth1_rx_ctl, eth1_mdc, eth1_mdio_o, eth1_mdio_oe, eth1_mdio_i, eth1_phy_rst_n;
    wire [3:0]  eth1_txd, eth1_rxd;

    wire [31:0] usb_data_o, usb_data_i;
    wire        usb_data_oe;
    wire [3:0]  usb_be_o, usb_be_i;
    wire        usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_rst_n, usb_wakeup_n;

    wire         drv_req_valid, drv_req_ready, drv_req_write, drv_req_last;
    wire [63:0]  drv_req_addr;
    wire [8:0]   drv_req_len;
    wire [7:0]   drv_req_tag;
    wire [127:0] drv_req_data;
    wire         drv_rsp_valid, drv_rsp_ready, drv_rsp_ack, drv_rsp_err, drv_rsp_last;
    wire [7:0]   drv_rsp_tag;
    wire [127:0] drv_rsp_data;

    wire        trig_out;
    wire [3:0]  led;

    capua_core dut (
        .clk_root(clk_root), .clk_tx(clk_tx), .clk_tx90(clk_tx90), .clk_rx0(clk_rx0), .clk_rx1(clk_rx1),
        .clk_sdram0(clk_sdram0), .clk_sdram1(clk_sdram1), .clk_usb(clk_usb),
        .clk_core(clk_core),
        .arst_core_n(arst_core_n), .arst_tx_n(arst_tx_n), .arst_rx0_n(arst_rx0_n), .arst_rx1_n(arst_rx1_n),
        .arst_sdram0_n(arst_sdram0_n), .arst_sdram1_n(arst_sdram1_n), .arst_usb_n(arst_usb_n),
        .sd0_cke(sd0_cke), .sd0_cs_n(sd0_cs_n), .sd0_ras_n(sd0_ras_n), .sd0_cas_n(sd0_cas_n), .sd0_we_n(sd0_we_n),
        .sd0_ba(sd0_ba), .sd0_a(sd0_a), .sd0_dqm(sd0_dqm), .sd0_dq_o(sd0_dq_o), .sd0_dq_oe(sd0_dq_oe), .sd0_dq_i(sd0_dq_i),
        .sd1_cke(sd1_cke), .sd1_cs_n(sd1_cs_n), .sd1_ras_n(sd1_ras_n), .sd1_cas_n(sd1_cas_n), .sd1_we_n(sd1_we_n),
        .sd1_ba(sd1_ba), .sd1_a(sd1_a), .sd1_dqm(sd1_dqm), .sd1_dq_o(sd1_dq_o), .sd1_dq_oe(sd1_dq_oe), .sd1_dq_i(sd1_dq_i),
        .eth0_txc(eth0_txc), .eth0_tx_ctl(eth0_tx_ctl), .eth0_txd(eth0_txd), .eth0_rx_ctl(eth0_rx_ctl), .eth0_rxd(eth0_rxd),
        .eth0_mdc(eth0_mdc), .eth0_mdio_o(eth0_mdio_o), .eth0_mdio_oe(eth0_mdio_oe), .eth0_mdio_i(eth0_mdio_i),
        .eth0_phy_rst_n(eth0_phy_rst_n),
        .eth1_txc(eth1_txc), .eth1_tx_ctl(eth1_tx_ctl), .eth1_txd(eth1_txd), .eth1_rx_ctl(eth1_rx_ctl), .eth1_rxd(eth1_rxd),
        .eth1_mdc(eth1_mdc), .eth1_mdio_o(eth1_mdio_o), .eth1_mdio_oe(eth1_mdio_oe), .eth1_mdio_i(eth1_mdio_i),
        .eth1_phy_rst_n(eth1_phy_rst_n),
        .usb_data_o(usb_data_o), .usb_data_oe(usb_data_oe), .usb_data_i(usb_data_i), .usb_be_o(usb_be_o), .usb_be_i(usb_be_i),
        .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
        .usb_siwu_n(usb_siwu_n), .usb_rst_n(usb_rst_n), .usb_wakeup_n(usb_wakeup_n),
        .drv_req_valid(drv_req_valid), .drv_req_ready(drv_req_ready), .drv_req_write(drv_req_write),
        .drv_req_addr(drv_req_addr), .drv_req_len(drv_req_len), .drv_req_tag(drv_req_tag),
        .drv_req_data(drv_req_data), .drv_req_last(drv_req_last),
        .drv_rsp_valid(drv_rsp_valid), .drv_rsp_ready(drv_rsp_ready), .drv_rsp_tag(drv_rsp_tag),
        .drv_rsp_ack(drv_rsp_ack), .drv_rsp_err(drv_rsp_err), .drv_rsp_data(drv_rsp_data), .drv_rsp_last(drv_rsp_last),
        .trig_in(1'b0), .trig_out(trig_out), .led(led)
    );

    // SDRAMs, clock pin in phase with clk_sdram
    sdram_model #(.NAME("sdram0")) sdram0 (
        .clk(clk_sdram0), .cke(sd0_cke), .cs_n(sd0_cs_n), .ras_n(sd0_ras_n), .cas_n(sd0_cas_n), .we_n(sd0_we_n),
        .ba(sd0_ba), .a(sd0_a), .dqm(sd0_dqm), .dq_o(sd0_dq_o), .dq_oe(sd0_dq_oe), .dq_i(sd0_dq_i)
    );

    sdram_model #(.NAME("sdram1")) sdram1 (
        .clk(clk_sdram1), .cke(sd1_cke), .cs_n(sd1_cs_n), .ras_n(sd1_ras_n), .cas_n(sd1_cas_n), .we_n(sd1_we_n),
        .ba(sd1_ba), .a(sd1_a), .dqm(sd1_dqm), .dq_o(sd1_dq_o), .dq_oe(sd1_dq_oe), .dq_i(sd1_dq_i)
    );

    // PHYs
    rgmii_phy #(.NAME("phy0"), .PHY_ADDR(0)) phy0 (
        .rxc(clk_rx0), .rx_ctl(eth0_rx_ctl), .rxd(eth0_rxd),
        .txc(eth0_txc), .tx_ctl(eth0_tx_ctl), .txd(eth0_txd),
        .mdc(eth0_mdc), .mdio_o(eth0_mdio_o), .mdio_oe(eth0_mdio_oe), .mdio_i(eth0_mdio_i),
        .phy_rst_n(eth0_phy_rst_n)
    );

    rgmii_phy #(.NAME("phy1"), .PHY_ADDR(1)) phy1 (
        .rxc(clk_rx1), .rx_ctl(eth1_rx_ctl), .rxd(eth1_rxd),
        .txc(eth1_txc), .tx_ctl(eth1_tx_ctl), .txd(eth1_txd),
        .mdc(eth1_mdc), .mdio_o(eth1_mdio_o), .mdio_oe(eth1_mdio_oe), .mdio_i(eth1_mdio_i),
        .phy_rst_n(eth1_phy_rst_n)
    );

    // USB controller and lab PC
    usb_fifo usb (
        .clk(clk_usb), .data_i(usb_data_i), .data_o(usb_data_o), .data_oe(usb_data_oe),
        .be_i(usb_be_i), .be_o(usb_be_o), .txe_n(usb_txe_n), .rxf_n(usb_rxf_n),
        .wr_n(usb_wr_n), .rd_n(usb_rd_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n),
        .rst_n(usb_rst_n), .wakeup_n(usb_wakeup_n)
    );

    // driver host port
    host_port host (
        .clk(clk_core),
        .req_valid(drv_req_valid), .req_ready(drv_req_ready), .req_write(drv_req_write),
        .req_addr(drv_req_addr), .req_len(drv_req_len), .req_tag(drv_req_tag),
        .req_data(drv_req_data), .req_last(drv_req_last),
        .rsp_valid(drv_rsp_valid), .rsp_ready(drv_rsp_ready), .rsp_tag(drv_rsp_tag),
        .rsp_ack(drv_rsp_ack), .rsp_err(drv_rsp_err), .rsp_data(drv_rsp_data), .rsp_last(drv_rsp_last)
    );

    `include "vq_ref.svh"
    `include "tile_snoop.svh"
    `include "round_trip.svh"
    `include "scenarios.svh"
    `include "trace_readout.svh"
    `include "reset_cases.svh"
    `include "lane_hold_case.svh"
    `include "agent_run.svh"
    `include "cases.svh"

`ifdef GATE_CHECK
    `include "gate_check.svh"
`endif

endmodule
