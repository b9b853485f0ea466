// Host bridge. The usb clock carries only the pin interface and the soft
// reset timers; commands cross to the core clock through two asynchronous
// FIFOs and are run there by hb_cmd. The bridge's own register window, the
// soft reset requests and the controller reset pulse are kept here too.

module hb_bridge (
    input  wire          clk_usb,
    input  wire          rst_usb_n,
    input  wire          clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire          rst_n,          // also sampled on the usb clock to flush the pins
    /* verilator lint_on SYNCASYNCNET */

    // USB FIFO pads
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

    // register bus master
    output wire          rb_req,
    output wire          rb_write,
    output wire [15:0]   rb_addr,
    output wire [31:0]   rb_wdata,
    input  wire          rb_ack,
    input  wire [31:0]   rb_rdata,
    input  wire          rb_err,

    // register window 0x5
    input  wire          win_req,
    input  wire          win_write,
    input  wire [11:0]   win_addr,
    input  wire [31:0]   win_wdata,
    output reg           win_ack,
    output reg  [31:0]   win_rdata,
    output reg           win_err,

    // host-side port master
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

    // interrupts
    input  wire          irq_valid,
    output wire          irq_ready,
    input  wire [9:0]    irq_queue,
    input  wire [10:0]   irq_vector,
    input  wire          dev_irq,

    // domain resets
    output wire [5:0]    soft_rst,
    input  wire [4:0]    rst_state,

    // board
    output wire [3:0]    led
);

    // core reset seen on the usb clock
    wire core_rst_n_usb;
    cdc_sync #(.WIDTH(1), .STAGES(2)) u_core_rst_usb (
        .clk(clk_usb), .rst_n(rst_usb_n), .d(rst_n), .q(core_rst_n_usb)
    );

    // usb reset seen on the core clock
    wire usb_rst_n_core;
    wire usb_alive;
    cdc_reset_sync u_usb_rst_core (.clk(clk), .arst_n(rst_usb_n), .rst_n(usb_rst_n_core));

    // The reset synchronizer's output falls asynchronously, so it passes
    // through two more flops before the command engine samples it.
    cdc_sync #(.WIDTH(1), .STAGES(2)) u_usb_alive (
        .clk(clk), .rst_n(rst_n), .d(usb_rst_n_core), .q(usb_alive)
    );

    // pin interface
    wire        pin_dn_valid;
    wire        pin_dn_ready;
    wire [32:0] pin_dn_data;
    wire        pin_up_valid;
    wire        pin_up_ready;
    wire [31:0] pin_up_data;
    wire        pin_up_idle;
    wire        wakeup_n_usb;

    hb_usb_fifo u_pins (
        .clk(clk_usb), .rst_n(rst_usb_n), .flush(!core_rst_n_usb),
        .usb_data_o(usb_data_o), .usb_data_oe(usb_data_oe), .usb_data_i(usb_data_i),
        .usb_be_o(usb_be_o), .usb_be_i(usb_be_i),
        .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n),
        .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
        .usb_siwu_n(usb_siwu_n), .usb_wakeup_n(usb_wakeup_n), .wakeup_n(wakeup_n_usb),
        .dn_valid(pin_dn_valid), .dn_ready(pin_dn_ready), .dn_data(pin_dn_data),
        .up_valid(pin_up_valid), .up_ready(pin_up_ready), .up_data(pin_up_data),
        .up_idle(pin_up_idle)
    );

    // crossings
    wire        cmd_dn_valid;
    wire        cmd_dn_ready;
    wire [32:0] cmd_dn_data;
    wire        cmd_up_valid;
    wire        cmd_up_ready;
    wire [31:0] cmd_up_data;

    cdc_async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) u_dn_fifo (
        .wr_clk(clk_usb), .wr_rst_n(rst_usb_n),
        .wr_valid(pin_dn_valid), .wr_ready(pin_dn_ready), .wr_data(pin_dn_data),
        .rd_clk(clk), .rd_rst_n(rst_n),
        .rd_valid(cmd_dn_valid), .rd_ready(cmd_dn_ready), .rd_data(cmd_dn_data)
    );

    cdc_async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) u_up_fifo (
        .wr_clk(clk), .wr_rst_n(rst_n),
        .wr_valid(cmd_up_valid), .wr_ready(cmd_up_ready), .wr_data(cmd_up_data),
        .rd_clk(clk_usb), .rd_rst_n(rst_usb_n),
        .rd_valid(pin_up_valid), .rd_ready(pin_up_ready), .rd_data(pin_up_data)
    );

    // command engine
    reg         irq_fwd;
    reg         deverr_msg;
    wire        status_sent;
    wire        ev_cmd;
    wire        ev_err;
    wire        ev_discard;
    wire        ev_irq_sent;
    wire        ev_irq_drop;
    wire        ev_stale;

    hb_cmd u_cmd (
        .clk(clk), .rst_n(rst_n), .usb_alive(usb_alive),
        .dn_valid(cmd_dn_valid), .dn_ready(cmd_dn_ready), .dn_data(cmd_dn_data),
        .up_valid(cmd_up_valid), .up_ready(cmd_up_ready), .up_data(cmd_up_data),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
        .hreq_valid(hreq_valid), .hreq_ready(hreq_ready), .hreq_write(hreq_write),
        .hreq_addr(hreq_addr), .hreq_len(hreq_len), .hreq_tag(hreq_tag),
        .hreq_data(hreq_data), .hreq_last(hreq_last),
        .hrsp_valid(hrsp_valid), .hrsp_ready(hrsp_ready), .hrsp_tag(hrsp_tag),
        .hrsp_ack(hrsp_ack), .hrsp_err(hrsp_err), .hrsp_data(hrsp_data), .hrsp_last(hrsp_last),
        .irq_valid(irq_valid), .irq_ready(irq_ready), .irq_queue(irq_queue),
        .irq_vector(irq_vector), .dev_irq(dev_irq),
        .irq_fwd(irq_fwd), .deverr_msg(deverr_msg),
        .status_sent(status_sent),
        .ev_cmd(ev_cmd), .ev_err(ev_err), .ev_discard(ev_discard),
        .ev_irq_sent(ev_irq_sent), .ev_irq_drop(ev_irq_drop), .ev_stale(ev_stale)
    );

    // soft reset requests, handed over after the reply's status word
    reg  [5:0] soft_pending;
    reg  [5:0] soft_issue;
    wire       soft_req_ready;
    wire       soft_req_valid_usb;
    wire [5:0] soft_req_usb;
    wire       soft_take;

    cdc_async_fifo #(.WIDTH(6), .DEPTH_LOG2(2)) u_soft_fifo (
        .wr_clk(clk), .wr_rst_n(rst_n),
        .wr_valid(soft_issue != 6'd0), .wr_ready(soft_req_ready), .wr_data(soft_issue),
        .rd_clk(clk_usb), .rd_rst_n(rst_usb_n),
        .rd_valid(soft_req_valid_usb), .rd_ready(soft_take), .rd_data(soft_req_usb)
    );

    // soft reset timer, usb clock
    localparam [1:0] T_IDLE  = 2'd0;
    localparam [1:0] T_SETTLE = 2'd1;
    localparam [1:0] T_DRAIN = 2'd2;
    localparam [1:0] T_HOLD  = 2'd3;

    reg  [1:0]  timer_state;
    reg  [9:0]  timer_count;
    reg  [5:0]  timer_domains;
    reg  [5:0]  soft_rst_usb;

    assign soft_take = (timer_state == T_IDLE) && soft_req_valid_usb;
    assign soft_rst  = soft_rst_usb;

    always @(posedge clk_usb or negedge rst_usb_n) begin
        if (!rst_usb_n) begin
            timer_state   <= T_IDLE;
            timer_count   <= 10'd0;
            timer_domains <= 6'd0;
            soft_rst_usb  <= 6'd0;
        end else begin
            case (timer_state)
                T_IDLE: if (soft_take) begin
                    timer_domains <= soft_req_usb;
                    timer_count   <= 10'd0;
                    timer_state   <= T_SETTLE;
                end

                T_SETTLE: begin
                    timer_count <= timer_count + 10'd1;
                    if (timer_count == 10'd7)
                        timer_state <= T_DRAIN;
                end

                // the reply must have left before the reset starts
                T_DRAIN: if (!pin_up_valid && pin_up_idle) begin
                    soft_rst_usb <= timer_domains;
                    timer_count  <= 10'd0;
                    timer_state  <= T_HOLD;
                end

                default: begin
                    timer_count <= timer_count + 10'd1;
                    if (timer_count == 10'd1023) begin
                        soft_rst_usb <= 6'd0;
                        timer_state  <= T_IDLE;
                    end
                end
            endcase
        end
    end

    // status seen on the core clock
    wire [5:0] soft_rst_core;
    wire       soft_busy_core;
    wire [4:0] rst_state_core;
    wire       wakeup_n_core;

    cdc_sync #(.WIDTH(6), .STAGES(2)) u_soft_core (
        .clk(clk), .rst_n(rst_n), .d(soft_rst_usb), .q(soft_rst_core)
    );
    // busy is registered before it crosses, so that no gate sits in front
    // of the synchronizer
    reg soft_busy_usb;
    always @(posedge clk_usb or negedge rst_usb_n) begin
        if (!rst_usb_n)
            soft_busy_usb <= 1'b0;
        else
            soft_busy_usb <= (timer_state != T_IDLE) || soft_req_valid_usb;
    end

    cdc_sync #(.WIDTH(1), .STAGES(2)) u_busy_core (
        .clk(clk), .rst_n(rst_n), .d(soft_busy_usb), .q(soft_busy_core)
    );
    cdc_sync #(.WIDTH(5), .STAGES(2)) u_state_core (
        .clk(clk), .rst_n(rst_n), .d(rst_state), .q(rst_state_core)
    );
    cdc_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_wake_core (
        .clk(clk), .rst_n(rst_n), .d(wakeup_n_usb), .q(wakeup_n_core)
    );

    // registers
    reg  [3:0]  led_reg;
    reg  [31:0] scratch;
    reg  [31:0] cmd_count;
    reg  [31:0] err_count;
    reg  [31:0] discard_count;
    reg  [31:0] irq_sent_count;
    reg  [31:0] irq_drop_count;
    reg  [31:0] stale_count;
    reg  [16:0] usb_reset_count;

    wire usb_reset_active = usb_reset_count[16];
    wire win_fire = win_req && !win_ack;
    wire win_wr   = win_fire && win_write;

    assign led       = led_reg;
    assign usb_rst_n = !usb_reset_active;

    // read data as an AND-OR of the decoded offset
    wire       page    = (win_addr[11:6] == 6'd0) && (win_addr[1:0] == 2'd0);
    wire [3:0] offset  = win_addr[5:2];
    wire       reg_hit = page && (offset <= 4'h5 || (offset >= 4'h8 && offset <= 4'hD));
    wire       reading = win_fire && !win_write && page;

    wire [31:0] read_data =
        ({32{reading && offset == 4'h0}} & 32'h4842_0100) |
        ({32{reading && offset == 4'h1}} & {23'd0, usb_reset_active, 6'd0, deverr_msg, irq_fwd}) |
        ({32{reading && offset == 4'h2}} & {15'd0, soft_busy_core, 3'd0, rst_state_core, 6'd0,
                                            wakeup_n_core, dev_irq}) |
        ({32{reading && offset == 4'h3}} & {26'd0, soft_rst_core}) |
        ({32{reading && offset == 4'h4}} & {28'd0, led_reg}) |
        ({32{reading && offset == 4'h5}} & scratch) |
        ({32{reading && offset == 4'h8}} & cmd_count) |
        ({32{reading && offset == 4'h9}} & err_count) |
        ({32{reading && offset == 4'hA}} & discard_count) |
        ({32{reading && offset == 4'hB}} & irq_sent_count) |
        ({32{reading && offset == 4'hC}} & irq_drop_count) |
        ({32{reading && offset == 4'hD}} & stale_count);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_ack         <= 1'b0;
            win_rdata       <= 32'd0;
            win_err         <= 1'b0;
            irq_fwd         <= 1'b1;
            deverr_msg      <= 1'b1;
            led_reg         <= 4'd0;
            scratch         <= 32'd0;
            soft_pending    <= 6'd0;
            soft_issue      <= 6'd0;
            usb_reset_count <= 17'd0;
            cmd_count       <= 32'd0;
            err_count       <= 32'd0;
            discard_count   <= 32'd0;
            irq_sent_count  <= 32'd0;
            irq_drop_count  <= 32'd0;
            stale_count     <= 32'd0;
        end else begin
            win_ack   <= win_fire;
            win_err   <= win_fire && !reg_hit;
            win_rdata <= read_data;

            if (win_wr) begin
                case (win_addr)
                    12'h004: begin
                        irq_fwd    <= win_wdata[0];
                        deverr_msg <= win_wdata[1];
                    end
                    12'h010: led_reg <= win_wdata[3:0];
                    12'h014: scratch <= win_wdata;
                    default: ;
                endcase
            end

            // controller reset pulse, 2^16 core cycles
            if (win_wr && win_addr == 12'h004 && win_wdata[8] && !usb_reset_active)
                usb_reset_count <= 17'h10000;
            else if (usb_reset_active)
                usb_reset_count <= usb_reset_count + 17'd1;

            if (win_wr && win_addr == 12'h00C)
                soft_pending <= soft_pending | win_wdata[5:0];
            else if (status_sent && soft_pending != 6'd0 && soft_issue == 6'd0) begin
                soft_issue   <= soft_pending;
                soft_pending <= 6'd0;
            end
            if (soft_issue != 6'd0 && soft_req_ready)
                soft_issue <= 6'd0;

            cmd_count      <= cmd_count      + {31'd0, ev_cmd};
            err_count      <= err_count      + {31'd0, ev_err};
            discard_count  <= discard_count  + {31'd0, ev_discard};
            irq_sent_count <= irq_sent_count + {31'd0, ev_irq_sent};
            irq_drop_count <= irq_drop_count + {31'd0, ev_irq_drop};
            stale_count    <= stale_count    + {31'd0, ev_stale};
        end
    end

endmodule
