Host bridge registers
~~~~~~~~~~~~~~~~~~~~~

The host bridge is in ``rtl/proto/hb``. ``hb_bridge`` runs the USB link
(see the USB command protocol), masters the register bus and the bridge half
of the host-side port, forwards interrupts and holds register window 0x5.
``hb_regbus`` decodes the register bus into its windows, and
``hb_host_merge`` merges the driver host port, the bridge and the reposting
agent in front of the host-side split of the emulator.

.. code-block:: verilog

    module hb_bridge (
        input  wire          clk_usb,        // 100 MHz from the controller
        input  wire          rst_usb_n,      // usb reset, synchronized to clk_usb
        input  wire          clk,            // core
        input  wire          rst_n,          // core reset, synchronized to clk
        // USB FIFO pads, usb clock
        output wire [31:0]   usb_data_o,
        output wire          usb_data_oe,    // DATA and BE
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
        // register bus master
        output wire          rb_req,
        output wire          rb_write,
        output wire [15:0]   rb_addr,
        output wire [31:0]   rb_wdata,
        input  wire          rb_ack,
        input  wire [31:0]   rb_rdata,
        input  wire          rb_err,
        // register window 0x5, slave, window offset
        input  wire          win_req,
        input  wire          win_write,
        input  wire [11:0]   win_addr,
        input  wire [31:0]   win_wdata,
        output wire          win_ack,
        output wire [31:0]   win_rdata,
        output wire          win_err,
        // host-side port master, tags 0x80 to 0xFF
        output wire          hreq_valid,
        input  wire          hreq_ready,
        output wire          hreq_write,
        output wire [63:0]   hreq_addr,
        output wire [8:0]    hreq_len,
        output wire [7:0]    hreq_tag,
        output wire [127:0]  hreq_data,
        output wire          hreq_last,
        input  wire          hrsp_valid,
        output wire          hrsp_ready,
        input  wire [7:0]    hrsp_tag,
        input  wire          hrsp_ack,
        input  wire          hrsp_err,
        input  wire [127:0]  hrsp_data,
        input  wire          hrsp_last,
        // interrupts from the tile
        input  wire          irq_valid,
        output wire          irq_ready,
        input  wire [9:0]    irq_queue,
        input  wire [10:0]   irq_vector,
        input  wire          dev_irq,
        // domain resets
        output wire [5:0]    soft_rst,       // usb-domain flops, see SOFT_RESET
        input  wire [4:0]    rst_state,      // asynchronous, 1 while tx, rx0, rx1,
                                             // sdram0, sdram1 is in reset
        // board
        output wire [3:0]    led
    );

    module hb_regbus #(parameter [7:0] PRESENT = 8'hBF) (  // window w built in bit w
        input  wire          clk,            // core
        input  wire          rst_n,
        input  wire          rb_req,
        input  wire          rb_write,
        input  wire [15:0]   rb_addr,
        input  wire [31:0]   rb_wdata,
        output wire          rb_ack,
        output wire [31:0]   rb_rdata,
        output wire          rb_err,
        output wire [7:0]    win_req,        // window w in bit w
        output wire          win_write,
        output wire [11:0]   win_addr,
        output wire [31:0]   win_wdata,
        input  wire [7:0]    win_ack,
        input  wire [255:0]  win_rdata,      // window w in [32*w +: 32]
        input  wire [7:0]    win_err
    );

    module hb_host_merge (
        input  wire          clk,            // core
        input  wire          rst_n,
        // driver host port, tags 0x00 to 0x7F
        input  wire          drv_req_valid,  /* ... drv_rsp_last as in capua_core */
        // bridge host port, tags 0x80 to 0xFF
        input  wire          brg_req_valid,  /* ... brg_rsp_last, same signals */
        // agent host port, tags 0xC0 to 0xFF
        input  wire          agt_req_valid,  /* ... agt_rsp_last, same signals */
        // merged port to the host-side split
        output wire          host_req_valid, /* ... host_rsp_last, same signals */
    );

Interconnect
^^^^^^^^^^^^

``hb_regbus`` passes ``rb_req`` to the window named by ``rb_addr[15:12]``
and returns that window's ``rb_ack``, ``rb_rdata`` and ``rb_err`` in the same
cycle. ``win_addr`` is ``rb_addr[11:0]``. Windows 8 to 15 and any window
whose ``PRESENT`` bit is clear complete in the second cycle of the access
with ``rb_err`` and zero data, and no window sees the request. In the image
``PRESENT`` is 0xFF, since every window is built. The parameter's default
stays 0xBF, the value the bridge's unit test expects. When a present window
has not acknowledged in the 64th cycle of an access, the interconnect
completes it in that cycle with ``rb_err`` and zero data and holds that
window's request low until ``rb_req`` falls.

Host-side merge
^^^^^^^^^^^^^^^

The rules of ``hb_host_merge`` are those of the host-side port in this
specification: whole requests in turn from the driver, the bridge and the
agent, and responses routed by tag bits 7:6.

Registers
^^^^^^^^^

``rb_addr`` below is the offset inside window 0x5. Every register is 32
bits. Bits not listed read as zero and ignore writes. An access to an offset
not in the table completes with ``rb_err``, and a write to a read-only
register is ignored without ``rb_err``. The registers are reset by the core
reset.

====== ============ ====== ======================================================
Offset Name         Access Meaning
====== ============ ====== ======================================================
0x000  ID           R      ``0x4842_0100``
0x004  CTRL         RW     control, below
0x008  STATUS       R      status, below
0x00C  SOFT_RESET   RW     soft resets, below
0x010  LED          RW     bits 3:0 drive the board LEDs, 1 is lit
0x014  SCRATCH      RW     no function, reset value 0
0x020  CMD_COUNT    R      commands received with a valid header
0x024  ERR_COUNT    R      replies whose status is not OK, error replies included
0x028  DISCARDED    R      words dropped in the discard state
0x02C  IRQ_SENT     R      interrupt messages sent
0x030  IRQ_DROPPED  R      interrupt messages dropped with IRQ_FWD clear
0x034  STALE_RSP    R      host-side responses dropped because their tag was
                           not outstanding
====== ============ ====== ======================================================

The counters wrap at 2^32 and are cleared only by the core reset.

CTRL

=== ============= ===== ========================================================
Bit Name          Reset Meaning
=== ============= ===== ========================================================
0   IRQ_FWD       1     forward interrupt messages to the PC
1   DEVERR_MSG    1     send a dev_error message on each rising edge of
                        ``dev_irq``
8   USB_RESET     0     write 1: drive the controller's RESET_N low for 2^16
                        core cycles (1.31 ms). Reads 1 while RESET_N is low
=== ============= ===== ========================================================

STATUS

===== ============= ============================================================
Bit   Name          Meaning
===== ============= ============================================================
0     DEV_IRQ       ``dev_irq``
1     WAKEUP_N      the controller's WAKEUP_N pin
12:8  IN_RESET      tx, rx0, rx1, sdram0 and sdram1 domain in reset, in that
                    order from bit 8
16    SOFT_BUSY     a soft reset is waiting or being held
===== ============= ============================================================

SOFT_RESET

=== ====== =====================================================================
Bit Domain Meaning
=== ====== =====================================================================
0   core   write 1 to request a soft reset of the domain. Reads 1 while that
1   tx     soft reset is held
2   rx0
3   rx1
4   sdram0
5   sdram1
=== ====== =====================================================================

A soft reset holds the domain's asynchronous reset for 1,024 usb cycles
(10.24 us) and then releases it through the domain's own synchronizer. It
starts once the reply to the command that wrote SOFT_RESET has been taken by
the USB controller, and no earlier than 8 usb cycles after the write. Every
domain named in one write is reset together. A write made while an earlier
soft reset is waiting or held takes effect after it. A soft reset of the core
domain also resets the bridge registers and the bridge command path, so
SOFT_RESET then reads 0 again once the reset is over. The usb domain has no
soft reset: only its pin interface and the soft-reset timers run on the usb
clock, and the command path is reset with the core.

Clock crossings
^^^^^^^^^^^^^^^

================================= ======== ======== ======================================
Signal                            From     To       Crossing
================================= ======== ======== ======================================
words from the PC                 usb      core     ``cdc_async_fifo``, 16 x 33 bits
reply and message words           core     usb      ``cdc_async_fifo``, 16 x 32 bits
soft reset requests               core     usb      ``cdc_async_fifo``, 4 x 6 bits
core reset, flushes the pin side  core     usb      ``cdc_sync``, 2 stages
``soft_rst``                      usb      each     asynchronous reset input of the
                                           domain   domain's ``cdc_reset_sync``
``soft_rst`` and busy, read back  usb      core     ``cdc_sync``, status only
``rst_state``                     each     core     ``cdc_sync``, status only
WAKEUP_N                          usb      core     ``cdc_sync``, status only
RESET_N pulse                     core     pin      none, the controller takes it as
                                                    asynchronous
================================= ======== ======== ======================================

The status bits read back through ``cdc_sync`` are sampled independently,
so a read in the cycle one of them changes can show a mix of old and new
bits. Nothing acts on them inside the FPGA.
