// four-state run: no unknown value on the tile's control outputs after reset

`timescale 1ns / 1ps

module x_check;

    reg clk_root = 0, clk_tx = 0, clk_tx90 = 0, clk_rx0 = 0, clk_rx1 = 0;
    reg clk_sdram0 = 0, clk_sdram1 = 0, clk_usb = 0;
    reg arst_n = 0;
    wire clk_core;
    integer errors = 0;
    integer checked = 0;

    always #5 clk_root = !clk_root;
    always #4 clk_tx = !clk_tx;
    always @(clk_tx) clk_tx90 <= #2 clk_tx;
    always #4.003 clk_rx0 = !clk_rx0;
    always #3.997 clk_rx1 = !clk_rx1;
    always #3.75 clk_sdram0 = !clk_sdram0;
    always #3.75 clk_sdram1 = !clk_sdram1;
    always #5 clk_usb = !clk_usb;

    wire [31:0] sd0_dq_o, sd1_dq_o, usb_data_o;

    capua_core dut (
        .clk_root(clk_root), .clk_tx(clk_tx), .clk_tx90(clk_tx90), .clk_rx0(clk_rx0), .clk_rx1(clk_rx1),
        .clk_sdram0(clk_sdram0), .clk_sdram1(clk_sdram1), .clk_usb(clk_usb), .clk_core(clk_core),
        .arst_core_n(arst_n), .arst_tx_n(arst_n), .arst_rx0_n(arst_n), .arst_rx1_n(arst_n),
        .arst_sdram0_n(arst_n), .arst_sdram1_n(arst_n), .arst_usb_n(arst_n),
        .sd0_dq_i(32'd0), .sd1_dq_i(32'd0), .sd0_dq_o(sd0_dq_o), .sd1_dq_o(sd1_dq_o),
        .eth0_rx_ctl(1'b0), .eth0_rxd(4'hD), .eth0_mdio_i(1'b1),
        .eth1_rx_ctl(1'b0), .eth1_rxd(4'hD), .eth1_mdio_i(1'b1),
        .usb_data_i(32'd0), .usb_data_o(usb_data_o), .usb_be_i(4'hF), .usb_txe_n(1'b0), .usb_rxf_n(1'b1),
        .usb_wakeup_n(1'b1),
        .drv_req_valid(1'b0), .drv_req_write(1'b0), .drv_req_addr(64'd0), .drv_req_len(9'd0),
        .drv_req_tag(8'd0), .drv_req_data(128'd0), .drv_req_last(1'b0), .drv_rsp_ready(1'b1),
        .trig_in(1'b0)
    );

    // tile control outputs
    wire [25:0] control = {
        `TILE.mreq_valid, `TILE.mrsp_ready, `TILE.irq_valid, `TILE.dev_irq,
        `TILE.rb_ack, `TILE.tx_valid, `TILE.rx_ready, `TILE.tx_flush_ack, `TILE.rx_flush_ack,
        `TILE.trc_valid
    };

    always @(posedge clk_core) begin
        if (arst_n && $time > 2000) begin
            checked = checked + 1;
            if (^control === 1'bx) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("%0t ERROR x_check: unknown tile control output %b", $time, control);
            end
        end
    end

    initial begin
        #1000 arst_n = 1;
        #40000;
        $display("x_check: %0d core cycles checked, errors %0d", checked, errors);
        if (errors == 0 && checked > 1000)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
