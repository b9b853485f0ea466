Module boundaries
~~~~~~~~~~~~~~~~~

Vector ports of a unit with several identical clients are flattened, client
``i`` in bits ``[i*W +: W]``. All tile units run on ``clk`` (core) with the
synchronized core reset ``rst_n``.

Tile units, all in ``rtl/tile``:

.. code-block:: verilog

    module vq_tile (
        input  wire         clk_root,        // 100 MHz root
        output wire         clk_core,        // 50 MHz, driven out for the prototype side
        input  wire         rst_n,           // core reset, synchronized to clk_core
        input  wire         scan_en,         // clock-gate test enable, tied low in the image
        // register bus slave, tile window offset
        input  wire         rb_req, input wire rb_write, input wire [11:0] rb_addr,
        input  wire [31:0]  rb_wdata, output wire rb_ack, output wire [31:0] rb_rdata, output wire rb_err,
        // memory port
        output wire mreq_valid, input wire mreq_ready, output wire mreq_write,
        output wire [63:0] mreq_addr, output wire [8:0] mreq_len, output wire [7:0] mreq_tag,
        output wire [127:0] mreq_data, output wire mreq_last,
        input  wire mrsp_valid, output wire mrsp_ready, input wire [7:0] mrsp_tag,
        input  wire mrsp_ack, input wire mrsp_err, input wire [127:0] mrsp_data, input wire mrsp_last,
        // frame streams, port p: tx from lane 2p, rx into lane 2p+1
        output wire [1:0] tx_valid, input wire [1:0] tx_ready, output wire [63:0] tx_data,
        output wire [3:0] tx_bytes, output wire [1:0] tx_last, output wire [1:0] tx_abort,
        input  wire [1:0] tx_flush, output wire [1:0] tx_flush_ack,
        input  wire [1:0] rx_valid, output wire [1:0] rx_ready, input wire [63:0] rx_data,
        input  wire [3:0] rx_bytes, input wire [1:0] rx_last,
        input  wire [1:0] rx_flush, output wire [1:0] rx_flush_ack,
        input  wire [1:0] link_up,
        // interrupts
        output wire irq_valid, input wire irq_ready, output wire [9:0] irq_queue,
        output wire [10:0] irq_vector, output wire dev_irq,
        // trace sources
        output wire [12:0] trc_valid, output wire [13*48-1:0] trc_event
    );

    module vq_regs (
        input clk, input rst_n,
        input rb_req, input rb_write, input [11:0] rb_addr, input [31:0] rb_wdata,
        output rb_ack, output [31:0] rb_rdata, output rb_err,
        output qc_valid, input qc_ready, output [9:0] qc_queue, output [3:0] qc_op, output [65:0] qc_arg,
        input qr_valid, input [255:0] qr_entry, input qr_sbe, input qr_dbe,
        input init_done, input ecc_sbe_event, input ecc_dbe_event, input [9:0] ecc_queue,
        output ecc_inj_valid, output [9:0] ecc_inj_queue, output [1:0] ecc_inj_word, output [71:0] ecc_inj_mask,
        output [3:0] pd_valid, output [39:0] pd_queue, input [3:0] pd_ready,
        input [3:0] rp_valid, input [39:0] rp_queue,
        input [3:0] lerr_valid, input [39:0] lerr_queue, input [15:0] lerr_code,
        output stop_valid, output [9:0] stop_queue, input [11:0] stop_idle,
        output dev_irq,
        output trc_valid, output [47:0] trc_event
    );

    module vq_qcm #(parameter CLIENTS = 9) (   // client 0 regs, 1-4 fetch, 5-8 cpl
        input clk, input rst_n,
        input  [CLIENTS-1:0] qc_valid, output [CLIENTS-1:0] qc_ready,
        input  [CLIENTS*10-1:0] qc_queue, input [CLIENTS*4-1:0] qc_op, input [CLIENTS*66-1:0] qc_arg,
        output [CLIENTS-1:0] qr_valid, output [CLIENTS*256-1:0] qr_entry,
        output [CLIENTS-1:0] qr_sbe, output [CLIENTS-1:0] qr_dbe,
        output init_done,
        output ecc_sbe_event, output ecc_dbe_event, output [9:0] ecc_queue,
        input ecc_inj_valid, input [9:0] ecc_inj_queue, input [1:0] ecc_inj_word, input [71:0] ecc_inj_mask
    );

    module vq_fetch #(parameter LANE = 0) (
        input clk, input rst_n,
        input clk_en, output busy,
        input pd_valid, input [9:0] pd_queue, output pd_ready,
        output rp_valid, output [9:0] rp_queue,
        output qc_valid, input qc_ready, output [9:0] qc_queue, output [3:0] qc_op, output [65:0] qc_arg,
        input qr_valid, input [255:0] qr_entry, input qr_sbe, input qr_dbe,
        output rq_valid, input rq_ready, output rq_write, output [63:0] rq_addr, output [8:0] rq_len,
        output [7:0] rq_tag, output [127:0] rq_data, output rq_last,
        input rs_valid, output rs_ready, input [7:0] rs_tag, input rs_ack, input rs_err,
        input [127:0] rs_data, input rs_last,
        output wk_valid, input wk_ready, output [9:0] wk_queue, output [15:0] wk_head, output [7:0] wk_seq,
        output [63:0] wk_addr, output [31:0] wk_len, output wk_write, output wk_last,
        output wk_error, output [3:0] wk_err_code,
        input link_up,
        output lerr_valid, output [9:0] lerr_queue, output [3:0] lerr_code,
        input stop_valid, input [9:0] stop_queue, output stop_idle,
        output trc_valid, output [47:0] trc_event
    );

    module vq_mover #(parameter LANE = 0) (      // LANE odd is RX
        input clk, input rst_n,
        input clk_en, output busy,
        input wk_valid, output wk_ready, /* walk stream fields as in vq_fetch */
        output cp_valid, input cp_ready, output [9:0] cp_queue, output [15:0] cp_head,
        output [7:0] cp_seq, output [31:0] cp_len, output cp_error,
        /* memory requester port as in vq_fetch */
        output tx_valid, input tx_ready, output [31:0] tx_data, output [1:0] tx_bytes,
        output tx_last, output tx_abort, input tx_flush, output tx_flush_ack,
        input rx_valid, output rx_ready, input [31:0] rx_data, input [1:0] rx_bytes,
        input rx_last, input rx_flush, output rx_flush_ack,
        input link_up,
        input stop_valid, input [9:0] stop_queue, output stop_idle,
        output trc_valid, output [47:0] trc_event
    );

    module vq_cpl #(parameter LANE = 0) (
        input clk, input rst_n,
        input clk_en, output busy,
        input cp_valid, output cp_ready, /* completion fields */
        /* context client port as in vq_fetch */
        /* memory requester port as in vq_fetch */
        output irq_valid, input irq_ready, output [9:0] irq_queue, output [10:0] irq_vector,
        output lerr_valid, output [9:0] lerr_queue, output [3:0] lerr_code,
        input stop_valid, input [9:0] stop_queue, output stop_idle,
        output trc_valid, output [47:0] trc_event
    );

    module vq_memarb #(parameter N = 12) (     // port 0-3 fetch, 4-7 mover, 8-11 cpl
        input clk, input rst_n,
        input  [N-1:0] rq_valid, output [N-1:0] rq_ready, input [N-1:0] rq_write,
        input  [N*64-1:0] rq_addr, input [N*9-1:0] rq_len, input [N*8-1:0] rq_tag,
        input  [N*128-1:0] rq_data, input [N-1:0] rq_last,
        output [N-1:0] rs_valid, input [N-1:0] rs_ready,
        output [7:0] rs_tag, output rs_ack, output rs_err, output [127:0] rs_data, output rs_last,
        /* tile memory port, mreq_* and mrsp_* */
    );

Each lane's fetch slice, mover and reorderer run on the lane's gated clock.
``clk_en`` is the enable of that clock gate, and every flop in these units
changes only in a cycle where ``clk_en`` is high, so that the pass-through
ECP5 model of the gate behaves exactly as the latch model. ``busy`` is high
while the unit holds work that can progress without a new input. The tile
computes a lane's gate enable as the OR of its three ``busy`` outputs, of
every valid, flush, stop and link-change input of the three units, and of
every ready input while the valid it answers is high. A ready alone does not
open the gate, because the walk, completion, TX and interrupt readies are
high in an idle lane.

A fetch slice's port on the arbiter carries two requester ids, ``LANE`` and
``12 + LANE``. Responses are routed by the requester id of the tag. The
error reports of the fetch slices and the reorderers (``lerr_*``) are merged
per lane before ``vq_regs``, fetch first.

Wrappers, behavioural model in ``rtl/wrap/model`` and ECP5 model in
``rtl/wrap/ecp5``:

.. code-block:: verilog

    module vq_sram_1r1w #(parameter WIDTH = 36, parameter DEPTH_LOG2 = 9) (
        input clk, input ce,
        input we, input [DEPTH_LOG2-1:0] waddr, input [WIDTH-1:0] wdata,
        input re, input [DEPTH_LOG2-1:0] raddr, output [WIDTH-1:0] rdata
    );
    module vq_clock_gate (input clk, input en, input test_en, output gclk);
    module vq_clock_div (input clk_in, input rst_n, output clk_out);   // divide by 2

``rdata`` is registered: it shows the word at ``raddr`` one cycle after a
cycle with ``re`` and ``ce`` high, and holds otherwise. Its content is
undefined for a read of the address written in the same cycle, so a user
bypasses that case. Nothing in the memory changes in a cycle with ``ce`` low.
The memory content after power-up is undefined.

I/O cells, behavioural model in ``rtl/io/model`` and ECP5 model in
``rtl/io/ecp5`` (prototype only): ``pio_reg_in``, ``pio_reg_out``,
``pio_ddr_in``, ``pio_ddr_out``, each with ``clk``, active-high ``rst`` and
one bit of data.

Clock-domain crossing cells in ``rtl/common``: ``cdc_sync``,
``cdc_reset_sync``, ``cdc_pulse`` and ``cdc_async_fifo``.

Prototype core, ``rtl/proto/core/capua_core.v``: everything of the image but
the PLLs and the pads. The top-level testbench instantiates this module.

.. code-block:: verilog

    module capua_core (
        input  clk_root, input clk_tx, input clk_tx90, input clk_rx0, input clk_rx1,
        input  clk_sdram0, input clk_sdram1, input clk_usb,
        output clk_core,
        // asynchronous domain resets, active low
        input  arst_core_n, input arst_tx_n, input arst_rx0_n, input arst_rx1_n,
        input  arst_sdram0_n, input arst_sdram1_n, input arst_usb_n,
        // SDRAM channel c, c = 0, 1 (shown for 0)
        output sd0_cke, output sd0_cs_n, output sd0_ras_n, output sd0_cas_n, output sd0_we_n,
        output [1:0] sd0_ba, output [11:0] sd0_a, output [3:0] sd0_dqm,
        output [31:0] sd0_dq_o, output sd0_dq_oe, input [31:0] sd0_dq_i,
        // RGMII port p, p = 0, 1 (shown for 0), eth0_rxc is clk_rx0
        output eth0_txc, output eth0_tx_ctl, output [3:0] eth0_txd,
        input  eth0_rx_ctl, input [3:0] eth0_rxd,
        output eth0_mdc, output eth0_mdio_o, output eth0_mdio_oe, input eth0_mdio_i,
        output eth0_phy_rst_n,
        // USB FIFO, 245 synchronous mode, usb clock is clk_usb
        output [31:0] usb_data_o, output usb_data_oe, input [31:0] usb_data_i,
        output [3:0] usb_be_o, input [3:0] usb_be_i,
        input  usb_txe_n, input usb_rxf_n, output usb_wr_n, output usb_rd_n, output usb_oe_n,
        output usb_siwu_n, output usb_rst_n, input usb_wakeup_n,
        // driver host port, core clock, rules of the tile memory port
        input  drv_req_valid, output drv_req_ready, input drv_req_write, input [63:0] drv_req_addr,
        input  [8:0] drv_req_len, input [7:0] drv_req_tag, input [127:0] drv_req_data, input drv_req_last,
        output drv_rsp_valid, input drv_rsp_ready, output [7:0] drv_rsp_tag, output drv_rsp_ack,
        output drv_rsp_err, output [127:0] drv_rsp_data, output drv_rsp_last,
        // board
        input  trig_in, output trig_out, output [3:0] led
    );

The driver host port is for a driver outside the FPGA logic. In the
top-level testbench it is driven by the driver reference model, and in the
image it is tied idle, the reposting agent standing in for the driver.
Host-side tags 0x00 to 0x7F belong to the driver port, 0x80 to 0xBF to the
bridge and 0xC0 to 0xFF to the agent.

Prototype unit modules (each in ``rtl/proto/<unit>``) and their owners of
clock: ``hme_split`` and ``hme_channel`` (core and one SDRAM clock),
``eth_port`` (core, tx, tx90 and one rx clock), ``trc_capture`` (core),
``hb_bridge`` (usb and core), and ``hb_regbus``, ``hb_regbus_arb``,
``hb_host_merge`` and ``hb_agent`` (core). Their port lists are
given in their own sections below.
