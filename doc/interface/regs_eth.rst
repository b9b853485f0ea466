Ethernet port registers
~~~~~~~~~~~~~~~~~~~~~~~

``eth_port`` is in ``rtl/proto/eth``. Port 0 sits in register window 0x3 and
port 1 in window 0x4, and ``rb_addr`` below is the offset inside the window.

.. code-block:: verilog

    module eth_port #(parameter PORT = 0) (
        input  wire        clk,            // core
        input  wire        rst_n,          // core reset, synchronized to clk
        input  wire        clk_tx,         // 125 MHz transmit
        input  wire        clk_tx90,       // clk_tx shifted by 90 degrees, drives TXC
        input  wire        rst_tx_n,       // synchronized to clk_tx
        input  wire        clk_rx,         // RXC from the PHY
        input  wire        rst_rx_n,       // synchronized to clk_rx
        // RGMII pads
        output wire        rgmii_txc,
        output wire        rgmii_tx_ctl,
        output wire [3:0]  rgmii_txd,
        input  wire        rgmii_rx_ctl,
        input  wire [3:0]  rgmii_rxd,
        // management
        output wire        mdc,
        output wire        mdio_o,
        output wire        mdio_oe,
        input  wire        mdio_i,
        output wire        phy_rst_n,
        // frame streams, core clock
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
        // register bus slave, window offset
        input  wire        rb_req,
        input  wire        rb_write,
        input  wire [11:0] rb_addr,
        input  wire [31:0] rb_wdata,
        output wire        rb_ack,
        output wire [31:0] rb_rdata,
        output wire        rb_err
    );

Every register is 32 bits. Bits not listed read as zero and ignore writes.
An access to an offset not in the table completes with ``rb_err``. A write
to a read-only register is ignored and completes without ``rb_err``.
Registers are reset by the core reset only.

====== ============ ====== =====================================================
Offset Name         Access Meaning
====== ============ ====== =====================================================
0x000  ID           R      ``0x4554_0100 + PORT``
0x004  CTRL         RW     control, below
0x008  STATUS       R      link and flush state, below
0x00C  MDIO_DIV     RW     bits 7:0, MDC half period in core cycles minus one,
                           reset value 9 (2.5 MHz)
0x010  MDIO_CMD     W      bits 15:0 write data, 20:16 register, 25:21 PHY
                           address, 26 set for a write and clear for a read.
                           A write starts one clause 22 transaction and is
                           ignored while ``MDIO_DATA.busy`` is set
0x014  MDIO_DATA    R      bits 15:0 data of the last read, bit 31 busy
0x018  MDIO_POLL    RW     bits 4:0 PHY address polled, bits 31:16 poll period
                           in units of 1,024 core cycles (reset value 0x0100,
                           about 5.2 ms). A period of 0 acts as 1.
                           Reset value of the address is ``PORT``
0x040  RX_FRAMES    R      good frames written to the RX FIFO
0x044  RX_BYTES     R      bytes of those frames, FCS included
0x048  RX_FCS_ERR   R      frames dropped for a bad FCS or an RGMII receive error
0x04C  RX_RUNT      R      frames dropped for being shorter than 64 bytes
0x050  RX_OVERSIZE  R      frames dropped for exceeding 1,518 bytes (1,522 with
                           a VLAN tag)
0x054  RX_NOSPACE   R      good frames dropped because the RX FIFO was full
0x058  RX_LINK_DROP R      frames dropped because the last BMSR poll showed the
                           link down, below
0x060  TX_FRAMES    R      frames sent whole with a good FCS
0x064  TX_BYTES     R      bytes of those frames, padding and FCS included
0x068  TX_ABORT     R      frames discarded at the TX FIFO, by ``tx_abort`` or
                           for exceeding 1,518 bytes without FCS
0x06C  TX_CUT       R      frames cut by a TX FIFO reset and ended with a bad FCS
0x070  LINK_DOWN    R      falling edges of ``link_up``
====== ============ ====== =====================================================

Byte counts are bytes after the SFD. Lengths are frame lengths with FCS,
so the 1,518-byte limit on TX applies to the stream without FCS plus its 4
FCS bytes (1,514 bytes of ``tx_data`` untagged, 1,518 tagged).

CTRL

=== ============= ===== ======================================================
Bit Name          Reset Meaning
=== ============= ===== ======================================================
0   PHY_RESET     0     drive ``phy_rst_n`` low
1   POLL_EN       0     poll BMSR (register 1) and require its link bit (bit 2)
                        for ``link_up``
2   INBAND_IGNORE 0     do not require RGMII in-band status for ``link_up``
=== ============= ===== ======================================================

STATUS

===== ============= ===========================================================
Bit   Name          Meaning
===== ============= ===========================================================
0     LINK_UP       ``link_up`` as seen by the tile
1     RX_CLK_ALIVE  the clock monitor sees edges on RXC
2     INBAND_LINK   in-band status link bit
4:3   INBAND_SPEED  in-band speed, 2 is 1000 Mb/s
5     INBAND_DUPLEX in-band duplex, 1 is full
6     MDIO_LINK     BMSR link bit from the last poll
7     TX_FLUSH      ``tx_flush``
8     RX_FLUSH      ``rx_flush``
9     MDIO_BUSY     a management transaction is running, or the line is held
                    released for 32 MDC cycles after a core reset
===== ============= ===========================================================

``link_up`` is high when RXC is alive, the in-band status shows link at
1000 Mb/s (or INBAND_IGNORE is set) and, with POLL_EN set, the last BMSR read
showed link. The clock monitor declares RXC lost after 32 core cycles
without an edge of RXC divided by eight.

While POLL_EN is set and a BMSR poll has shown the link down, the receive MAC
drops every frame whose SFD it sees, writes none of it to the RX FIFO and
counts it in RX_LINK_DROP and in no other receive counter. The drop ends with
the first poll that shows the link up, which is also when ``link_up`` can
rise again. The BMSR link bit latches low, so after a pull the poll that
follows the PHY's return still reads it low, and the frames the PHY passes
until the next poll (one poll period, up to two after the PHY) are counted
here instead of filling the RX FIFO. The state is taken into the RX clock
domain through two flops, so a frame that starts within about 40 ns of a
poll's result may fall on either side. Frames that arrive while ``link_up``
is low for another reason (RXC lost, in-band status down, or no poll since
POLL_EN was set) are kept in the RX FIFO as before. A pull therefore loses
the frames the PHY passes while BMSR shows the link down, and nothing after
``link_up`` has risen.

The counters wrap at 2^32 and are never cleared by software. Receive counters
and TX_FRAMES, TX_BYTES and TX_CUT are kept in the MAC clock domains and copied
to the core side continuously, so a read shows their value of a few core
cycles earlier. A MAC domain reset clears its counters, and a stopped RXC
freezes the receive counters at their last copy.
