// One gigabit Ethernet port: RGMII pads, transmit and receive MACs, a 16 KB
// store-and-forward frame FIFO each way between the MAC clocks and core,
// management, link detection, counters and registers. A reset of the far
// side of a frame FIFO sets a sticky flush flag on the core side, and the
// stream stays closed until the mover has acknowledged it, so no beat of a
// cut frame can be joined to the next one. Every output to the tile comes
// straight from a flop, so no logic of the port sits in front of the tile's.

`include "capua_defs.vh"

module eth_port #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clk_tx,
    input  wire        clk_tx90,
    input  wire        rst_tx_n,
    input  wire        clk_rx,
    input  wire        rst_rx_n,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,

    output wire        mdc,
    output wire        mdio_o,
    output wire        mdio_oe,
    input  wire        mdio_i,
    output wire        phy_rst_n,

    input  wire        tx_valid,
    output wire        tx_ready,
    input  wire [31:0] tx_data,
    input  wire [1:0]  tx_bytes,
    input  wire        tx_last,
    input  wire        tx_abort,
    output wire        tx_flush,
    input  wire        tx_flush_ack,
    output wire        rx_valid,
    input  wire        rx_ready,
    output wire [31:0] rx_data,
    output wire [1:0]  rx_bytes,
    output wire        rx_last,
    output wire        rx_flush,
    input  wire        rx_flush_ack,
    output wire        link_up,

    input  wire        rb_req,
    input  wire        rb_write,
    input  wire [11:0] rb_addr,
    input  wire [31:0] rb_wdata,
    output reg         rb_ack,
    output reg  [31:0] rb_rdata,
    output reg         rb_err
);

    localparam [11:0] TX_MAX_BYTES  = `MAX_FRAME;
    localparam [11:0] TX_LAST_BYTE  = TX_MAX_BYTES - 12'd1;
    localparam [8:0]  TX_LAST_WORD  = TX_LAST_BYTE[10:2];
    localparam [1:0]  TX_LAST_BYTES = TX_LAST_BYTE[1:0];
    localparam [5:0]  RXC_TIMEOUT  = 6'd32;

    // registers written by software
    reg        ctrl_phy_reset;
    reg        ctrl_poll_en;
    reg        ctrl_inband_ignore;
    reg [7:0]  mdio_div;
    reg [4:0]  poll_phy;
    reg [15:0] poll_period;

    // ------------------------------------------------------------------
    // TX FIFO, core to clk_tx

    // the FIFO sides' up flags raise the flush flags and make the MACs drop
    // a cut frame
    wire        txf_wr_up;
    wire        txf_rd_up;
    reg         txf_wr_valid;
    reg         txf_commit;
    reg         txf_rollback;
    wire        txf_rd_valid;
    wire        txf_rd_ready;
    wire [35:0] txf_rd_data;

    wire        tx_open;

    eth_frame_fifo #(.WIDTH(36)) u_tx_fifo (
        .wr_clk(clk), .wr_rst_n(rst_n), .wr_side_rst_n(txf_wr_up),
        .wr_open(tx_open), .wr_valid(txf_wr_valid), .wr_ready(tx_ready),
        .wr_data({1'b0, tx_last, tx_bytes, tx_data}),
        .wr_commit(txf_commit), .wr_rollback(txf_rollback),
        .rd_clk(clk_tx), .rd_rst_n(rst_tx_n), .rd_side_rst_n(txf_rd_up),
        .rd_open(1'b1), .rd_valid(txf_rd_valid), .rd_ready(txf_rd_ready), .rd_data(txf_rd_data)
    );

    // register slice to the MAC
    wire        tx_word_valid;
    wire        tx_word_ready;
    wire [35:0] tx_word;

    eth_tx_slice #(.WIDTH(36)) u_tx_slice (
        .clk(clk_tx), .rst_n(rst_tx_n), .up(txf_rd_up),
        .in_valid(txf_rd_valid), .in_ready(txf_rd_ready), .in_data(txf_rd_data),
        .out_valid(tx_word_valid), .out_ready(tx_word_ready), .out_data(tx_word)
    );

    // flush flag, set when the core side of the FIFO closes for a reset
    wire tx_up_sync = txf_wr_up;
    reg  tx_up_prev;
    reg  tx_flush_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_up_prev    <= 1'b0;
            tx_flush_flag <= 1'b0;
        end else begin
            tx_up_prev <= tx_up_sync;
            if (tx_up_prev && !tx_up_sync)
                tx_flush_flag <= 1'b1;
            else if (tx_flush_ack)
                tx_flush_flag <= 1'b0;
        end
    end

    assign tx_flush = tx_flush_flag;

    // TX writer, store and forward with an oversize guard. tx_ready is the
    // FIFO's registered ready, which follows tx_open a cycle late. That is
    // safe because tx_open falls only after the FIFO has cleared it.
    reg  [8:0] tx_words;
    reg        tx_at_last_word;
    reg        tx_past_last_word;
    reg        tx_discard;
    assign     tx_open  = tx_up_sync & tx_up_prev & ~tx_flush_flag;
    wire       tx_fire  = tx_valid & tx_ready;

    // The length limit is kept as two flags on the word count, so that the
    // mover's tx_last and tx_bytes meet no adder on their way in.
    wire       tx_oversize = tx_discard ||
                             (!tx_last && tx_at_last_word) ||
                             (tx_last && (tx_past_last_word ||
                                          (tx_at_last_word && tx_bytes > TX_LAST_BYTES)));

    always @* begin
        txf_wr_valid = tx_fire & ~tx_oversize;
        txf_commit   = tx_fire & tx_last & ~tx_abort & ~tx_oversize;
        txf_rollback = tx_fire & (tx_oversize | (tx_last & tx_abort));
    end

    reg [31:0] tx_abort_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_words          <= 9'd0;
            tx_at_last_word   <= 1'b0;
            tx_past_last_word <= 1'b0;
            tx_discard        <= 1'b0;
            tx_abort_count    <= 32'd0;
        end else if (!tx_up_sync) begin
            // A frame that had beats in the FIFO when it was reset is
            // discarded up to its last beat. The mover may count that frame
            // as ended and offer its last beat again once the port opens.
            tx_words          <= 9'd0;
            tx_at_last_word   <= 1'b0;
            tx_past_last_word <= 1'b0;
            tx_discard        <= tx_discard | (tx_words != 9'd0);
        end else if (tx_fire) begin
            if (tx_last) begin
                tx_words          <= 9'd0;
                tx_at_last_word   <= 1'b0;
                tx_past_last_word <= 1'b0;
                tx_discard        <= 1'b0;
                if (tx_abort || tx_oversize)
                    tx_abort_count <= tx_abort_count + 1'b1;
            end else begin
                if (tx_words != 9'h1FF)
                    tx_words <= tx_words + 1'b1;
                tx_at_last_word   <= (tx_words >= TX_LAST_WORD - 9'd1);
                tx_past_last_word <= tx_at_last_word;
                if (tx_oversize)
                    tx_discard <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // transmit MAC and pads

    wire [7:0]  gmii_txd;
    wire        gmii_tx_en;
    wire        gmii_tx_er;
    wire        tx_ev_frame;
    wire [15:0] tx_ev_bytes;
    wire        tx_ev_cut;

    eth_tx_mac u_tx_mac (
        .clk(clk_tx), .rst_n(rst_tx_n),
        .fifo_up(txf_rd_up), .fifo_valid(tx_word_valid), .fifo_ready(tx_word_ready),
        .fifo_data(tx_word),
        .gmii_txd(gmii_txd), .gmii_tx_en(gmii_tx_en), .gmii_tx_er(gmii_tx_er),
        .ev_frame(tx_ev_frame), .ev_bytes(tx_ev_bytes), .ev_cut(tx_ev_cut)
    );

    // The RGMII pad registers take no reset. The TX pins follow the MAC's
    // reset one clock later, and the RX MAC's input register is reset behind
    // them. A reset net out to the pads was the worst tx and rx path of the
    // routed image.
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_txd
            pio_ddr_out u_txd (
                .clk(clk_tx), .rst(1'b0),
                .d_rise(gmii_txd[b]), .d_fall(gmii_txd[b+4]), .q(rgmii_txd[b])
            );
        end
    endgenerate

    pio_ddr_out u_tx_ctl (
        .clk(clk_tx), .rst(1'b0),
        .d_rise(gmii_tx_en), .d_fall(gmii_tx_en ^ gmii_tx_er), .q(rgmii_tx_ctl)
    );

    // TXC runs free, also through a TX reset, so the PHY never loses its clock
    pio_ddr_out u_txc (
        .clk(clk_tx90), .rst(1'b0), .d_rise(1'b1), .d_fall(1'b0), .q(rgmii_txc)
    );

    // ------------------------------------------------------------------
    // receive pads and MAC

    wire [3:0] rxd_rise;
    wire [3:0] rxd_fall;
    wire       rx_ctl_rise;
    wire       rx_ctl_fall;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_rxd
            pio_ddr_in u_rxd (
                .clk(clk_rx), .rst(1'b0), .d(rgmii_rxd[b]),
                .q_rise(rxd_rise[b]), .q_fall(rxd_fall[b])
            );
        end
    endgenerate

    pio_ddr_in u_rx_ctl (
        .clk(clk_rx), .rst(1'b0), .d(rgmii_rx_ctl),
        .q_rise(rx_ctl_rise), .q_fall(rx_ctl_fall)
    );

    reg [7:0] gmii_rxd;
    reg       gmii_rx_dv;
    reg       gmii_rx_er;

    always @(posedge clk_rx or negedge rst_rx_n) begin
        if (!rst_rx_n) begin
            gmii_rxd   <= 8'd0;
            gmii_rx_dv <= 1'b0;
            gmii_rx_er <= 1'b0;
        end else begin
            gmii_rxd   <= {rxd_fall, rxd_rise};
            gmii_rx_dv <= rx_ctl_rise;
            gmii_rx_er <= rx_ctl_rise ^ rx_ctl_fall;
        end
    end

    wire        rxf_wr_up;
    wire        rxf_wr_valid;
    wire        rxf_wr_ready;
    wire [35:0] rxf_wr_data;
    wire        rxf_commit;
    wire        rxf_rollback;
    wire        inband_link;
    wire [1:0]  inband_speed;
    wire        inband_duplex;
    wire        rx_ev_good;
    wire [15:0] rx_ev_bytes;
    wire        rx_ev_fcs;
    wire        rx_ev_runt;
    wire        rx_ev_oversize;
    wire        rx_ev_nospace;
    wire        rx_ev_link_down;

    // The MAC drops every frame while the last BMSR poll showed the link
    // down. The PHY's link bit latches low, so after a pull it reads down
    // once more while the PHY already passes frames, which would otherwise
    // fill the RX FIFO with frames the tile takes only once link_up is back.
    wire        rx_mgmt_down;
    reg         mgmt_down;
    cdc_sync #(.WIDTH(1), .STAGES(2)) u_mgmt_rx (
        .clk(clk_rx), .rst_n(rst_rx_n), .d(mgmt_down), .q(rx_mgmt_down)
    );

    eth_rx_mac u_rx_mac (
        .clk(clk_rx), .rst_n(rst_rx_n),
        .gmii_rxd(gmii_rxd), .gmii_rx_dv(gmii_rx_dv), .gmii_rx_er(gmii_rx_er),
        .link_ok(~rx_mgmt_down),
        .fifo_up(rxf_wr_up), .fifo_valid(rxf_wr_valid), .fifo_ready(rxf_wr_ready),
        .fifo_data(rxf_wr_data), .fifo_commit(rxf_commit), .fifo_rollback(rxf_rollback),
        .inband_link(inband_link), .inband_speed(inband_speed), .inband_duplex(inband_duplex),
        .ev_good(rx_ev_good), .ev_bytes(rx_ev_bytes), .ev_fcs(rx_ev_fcs),
        .ev_runt(rx_ev_runt), .ev_oversize(rx_ev_oversize), .ev_nospace(rx_ev_nospace),
        .ev_link_down(rx_ev_link_down)
    );

    // ------------------------------------------------------------------
    // RX FIFO, clk_rx to core

    wire        rxf_rd_up;
    // bit 35 is spare in the RX direction
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] rxf_rd_data;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        rx_open;

    // The RX FIFO hands over whole commit points, because an RXC that stops
    // while a stepped pointer catches up would leave part of a frame visible
    // to the mover, which then keeps its walk until RXC returns.
    eth_frame_fifo #(.WIDTH(36), .WHOLE_FRAMES(1)) u_rx_fifo (
        .wr_clk(clk_rx), .wr_rst_n(rst_rx_n), .wr_side_rst_n(rxf_wr_up),
        .wr_open(1'b1), .wr_valid(rxf_wr_valid), .wr_ready(rxf_wr_ready), .wr_data(rxf_wr_data),
        .wr_commit(rxf_commit), .wr_rollback(rxf_rollback),
        .rd_clk(clk), .rd_rst_n(rst_n), .rd_side_rst_n(rxf_rd_up),
        .rd_open(rx_open), .rd_valid(rx_valid), .rd_ready(rx_ready), .rd_data(rxf_rd_data)
    );

    wire rx_up_sync = rxf_rd_up;
    reg  rx_up_prev;
    reg  rx_flush_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_up_prev    <= 1'b0;
            rx_flush_flag <= 1'b0;
        end else begin
            rx_up_prev <= rx_up_sync;
            if (rx_up_prev && !rx_up_sync)
                rx_flush_flag <= 1'b1;
            else if (rx_flush_ack)
                rx_flush_flag <= 1'b0;
        end
    end

    // The head register of the FIFO loads only while the stream is open, and
    // it is cleared by the FIFO before rx_open can fall, so rx_valid is the
    // FIFO's own head flag.
    assign rx_flush = rx_flush_flag;
    assign rx_open  = rx_up_sync & rx_up_prev & ~rx_flush_flag;
    assign rx_data  = rxf_rd_data[31:0];
    assign rx_bytes = rxf_rd_data[33:32];
    assign rx_last  = rxf_rd_data[34];

    // ------------------------------------------------------------------
    // link: RXC monitor, in-band status and BMSR

    reg [2:0] rxc_divider;
    always @(posedge clk_rx or negedge rst_rx_n) begin
        if (!rst_rx_n)
            rxc_divider <= 3'd0;
        else
            rxc_divider <= rxc_divider + 1'b1;
    end

    wire rxc_beat;
    reg  rxc_beat_prev;
    reg  [5:0] rxc_quiet;
    cdc_sync #(.WIDTH(1), .STAGES(2)) u_rxc_beat (
        .clk(clk), .rst_n(rst_n), .d(rxc_divider[2]), .q(rxc_beat)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rxc_beat_prev <= 1'b0;
            rxc_quiet     <= RXC_TIMEOUT;
        end else begin
            rxc_beat_prev <= rxc_beat;
            if (rxc_beat != rxc_beat_prev)
                rxc_quiet <= 6'd0;
            else if (rxc_quiet != RXC_TIMEOUT)
                rxc_quiet <= rxc_quiet + 1'b1;
        end
    end

    wire rxc_alive = (rxc_quiet != RXC_TIMEOUT);

    // in-band status is taken only when two samples agree
    wire [3:0] inband_sync;
    reg  [3:0] inband_prev;
    reg  [3:0] inband_core;
    cdc_sync #(.WIDTH(4), .STAGES(2)) u_inband (
        .clk(clk), .rst_n(rst_n),
        .d({inband_duplex, inband_speed, inband_link}), .q(inband_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inband_prev <= 4'd0;
            inband_core <= 4'd0;
        end else begin
            inband_prev <= inband_sync;
            if (inband_sync == inband_prev)
                inband_core <= inband_sync;
        end
    end

    wire        mdio_busy;
    wire [15:0] mdio_read_data;
    wire        mdio_link;
    wire        mdio_link_known;
    reg         mdio_start;
    reg  [26:0] mdio_cmd;

    eth_mdio u_mdio (
        .clk(clk), .rst_n(rst_n), .half_period(mdio_div),
        .cmd_valid(mdio_start), .cmd_write(mdio_cmd[26]), .cmd_phy(mdio_cmd[25:21]),
        .cmd_reg(mdio_cmd[20:16]), .cmd_data(mdio_cmd[15:0]),
        .poll_en(ctrl_poll_en), .poll_phy(poll_phy), .poll_period(poll_period),
        .busy(mdio_busy), .read_data(mdio_read_data), .link(mdio_link), .link_known(mdio_link_known),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i)
    );

    assign phy_rst_n = ~ctrl_phy_reset;

    reg        link_state;
    reg [31:0] link_down_count;
    wire link_now = rxc_alive &
                    (ctrl_inband_ignore | (inband_core[0] & (inband_core[2:1] == 2'd2))) &
                    (~ctrl_poll_en | mdio_link);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_state      <= 1'b0;
            link_down_count <= 32'd0;
            mgmt_down       <= 1'b0;
        end else begin
            link_state <= link_now;
            mgmt_down  <= ctrl_poll_en & mdio_link_known & ~mdio_link;
            if (link_state && !link_now)
                link_down_count <= link_down_count + 1'b1;
        end
    end

    assign link_up = link_state;

    // ------------------------------------------------------------------
    // counters from the MAC domains

    wire [7*32-1:0] rx_counts;
    wire [3*32-1:0] tx_counts;

    eth_stat_sync #(.COUNT(7)) u_rx_stats (
        .src_clk(clk_rx), .src_rst_n(rst_rx_n),
        .src_inc({rx_ev_link_down, rx_ev_nospace, rx_ev_oversize, rx_ev_runt, rx_ev_fcs, rx_ev_good, rx_ev_good}),
        .src_amount({16'd1, 16'd1, 16'd1, 16'd1, 16'd1, rx_ev_bytes, 16'd1}),
        .dst_clk(clk), .dst_rst_n(rst_n), .dst_value(rx_counts)
    );

    eth_stat_sync #(.COUNT(3)) u_tx_stats (
        .src_clk(clk_tx), .src_rst_n(rst_tx_n),
        .src_inc({tx_ev_cut, tx_ev_frame, tx_ev_frame}),
        .src_amount({16'd1, tx_ev_bytes, 16'd1}),
        .dst_clk(clk), .dst_rst_n(rst_n), .dst_value(tx_counts)
    );

    // ------------------------------------------------------------------
    // register slave

    wire access = rb_req & ~rb_ack;
    wire write  = access & rb_write;

    reg [31:0] read_value;
    reg        read_miss;

    always @* begin
        read_value = 32'd0;
        read_miss  = 1'b0;
        case (rb_addr)
        12'h000: read_value = 32'h4554_0100 + PORT;
        12'h004: read_value = {29'd0, ctrl_inband_ignore, ctrl_poll_en, ctrl_phy_reset};
        12'h008: read_value = {22'd0, mdio_busy, rx_flush_flag, tx_flush_flag, mdio_link,
                               inband_core[3], inband_core[2:1], inband_core[0],
                               rxc_alive, link_state};
        12'h00C: read_value = {24'd0, mdio_div};
        12'h010: read_value = 32'd0;
        12'h014: read_value = {mdio_busy, 15'd0, mdio_read_data};
        12'h018: read_value = {poll_period, 11'd0, poll_phy};
        12'h040: read_value = rx_counts[0*32 +: 32];
        12'h044: read_value = rx_counts[1*32 +: 32];
        12'h048: read_value = rx_counts[2*32 +: 32];
        12'h04C: read_value = rx_counts[3*32 +: 32];
        12'h050: read_value = rx_counts[4*32 +: 32];
        12'h054: read_value = rx_counts[5*32 +: 32];
        12'h058: read_value = rx_counts[6*32 +: 32];
        12'h060: read_value = tx_counts[0*32 +: 32];
        12'h064: read_value = tx_counts[1*32 +: 32];
        12'h068: read_value = tx_abort_count;
        12'h06C: read_value = tx_counts[2*32 +: 32];
        12'h070: read_value = link_down_count;
        default: read_miss = 1'b1;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_ack             <= 1'b0;
            rb_rdata           <= 32'd0;
            rb_err             <= 1'b0;
            ctrl_phy_reset     <= 1'b0;
            ctrl_poll_en       <= 1'b0;
            ctrl_inband_ignore <= 1'b0;
            mdio_div           <= 8'd9;
            poll_phy           <= PORT[4:0];
            poll_period        <= 16'h0100;
            mdio_start         <= 1'b0;
            mdio_cmd           <= 27'd0;
        end else begin
            rb_ack     <= access;
            rb_err     <= access & read_miss;
            rb_rdata   <= (access && !rb_write && !read_miss) ? read_value : 32'd0;
            mdio_start <= 1'b0;

            if (write) begin
                case (rb_addr)
                12'h004: begin
                    ctrl_phy_reset     <= rb_wdata[0];
                    ctrl_poll_en       <= rb_wdata[1];
                    ctrl_inband_ignore <= rb_wdata[2];
                end
                12'h00C: mdio_div <= rb_wdata[7:0];
                12'h010: begin
                    if (!mdio_busy) begin
                        mdio_start <= 1'b1;
                        mdio_cmd   <= rb_wdata[26:0];
                    end
                end
                12'h018: begin
                    poll_phy    <= rb_wdata[4:0];
                    poll_period <= rb_wdata[31:16];
                end
                default: ;
                endcase
            end
        end
    end

endmodule
