// Two ports on shared core and TX clocks and resets, as in the image, so
// that synthesis sees the logic the two ports have in common

module eth_pair (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          clk_tx,
    input  wire          clk_tx90,
    input  wire          rst_tx_n,
    input  wire [1:0]    clk_rx,
    input  wire [1:0]    rst_rx_n,

    output wire [1:0]    rgmii_txc,
    output wire [1:0]    rgmii_tx_ctl,
    output wire [7:0]    rgmii_txd,
    input  wire [1:0]    rgmii_rx_ctl,
    input  wire [7:0]    rgmii_rxd,
    output wire [1:0]    mdc,
    output wire [1:0]    mdio_o,
    output wire [1:0]    mdio_oe,
    input  wire [1:0]    mdio_i,
    output wire [1:0]    phy_rst_n,

    input  wire [1:0]    tx_valid,
    output wire [1:0]    tx_ready,
    input  wire [63:0]   tx_data,
    input  wire [3:0]    tx_bytes,
    input  wire [1:0]    tx_last,
    input  wire [1:0]    tx_abort,
    output wire [1:0]    tx_flush,
    input  wire [1:0]    tx_flush_ack,
    output wire [1:0]    rx_valid,
    input  wire [1:0]    rx_ready,
    output wire [63:0]   rx_data,
    output wire [3:0]    rx_bytes,
    output wire [1:0]    rx_last,
    output wire [1:0]    rx_flush,
    input  wire [1:0]    rx_flush_ack,
    output wire [1:0]    link_up,

    input  wire [1:0]    rb_req,
    input  wire          rb_write,
    input  wire [11:0]   rb_addr,
    input  wire [31:0]   rb_wdata,
    output wire [1:0]    rb_ack,
    output wire [63:0]   rb_rdata,
    output wire [1:0]    rb_err
);

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_port
            eth_port #(.PORT(p)) u_eth (
                .clk(clk), .rst_n(rst_n),
                .clk_tx(clk_tx), .clk_tx90(clk_tx90), .rst_tx_n(rst_tx_n),
                .clk_rx(clk_rx[p]), .rst_rx_n(rst_rx_n[p]),
                .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]),
                .rgmii_txd(rgmii_txd[4*p +: 4]),
                .rgmii_rx_ctl(rgmii_rx_ctl[p]), .rgmii_rxd(rgmii_rxd[4*p +: 4]),
                .mdc(mdc[p]), .mdio_o(mdio_o[p]), .mdio_oe(mdio_oe[p]), .mdio_i(mdio_i[p]),
                .phy_rst_n(phy_rst_n[p]),
                .tx_valid(tx_valid[p]), .tx_ready(tx_ready[p]), .tx_data(tx_data[32*p +: 32]),
                .tx_bytes(tx_bytes[2*p +: 2]), .tx_last(tx_last[p]), .tx_abort(tx_abort[p]),
                .tx_flush(tx_flush[p]), .tx_flush_ack(tx_flush_ack[p]),
                .rx_valid(rx_valid[p]), .rx_ready(rx_ready[p]), .rx_data(rx_data[32*p +: 32]),
                .rx_bytes(rx_bytes[2*p +: 2]), .rx_last(rx_last[p]),
                .rx_flush(rx_flush[p]), .rx_flush_ack(rx_flush_ack[p]),
                .link_up(link_up[p]),
                .rb_req(rb_req[p]), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
                .rb_ack(rb_ack[p]), .rb_rdata(rb_rdata[32*p +: 32]), .rb_err(rb_err[p])
            );
        end
    endgenerate

endmodule
