// self-test of the testbench models, with one planted protocol fault per run

`timescale 1ns / 1ps

module model_test;

    import tb_pkg::*;

    string fault = "none";

    // SDRAM side
    logic        clk_sd = 0;
    logic        cke = 1, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
    logic [1:0]  ba = 0;
    logic [11:0] a = 0;
    logic [3:0]  dqm = 0;
    logic [31:0] dq_o = 0;
    logic        dq_oe = 0;
    wire  [31:0] dq_i;

    always #3.75ns clk_sd = !clk_sd;

    sdram_model #(.NAME("sdram")) sdram (
        .clk(clk_sd), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq_o(dq_o), .dq_oe(dq_oe), .dq_i(dq_i)
    );

    // controller outputs change 1 ns after the edge, as from a flop
    task automatic tick();
        @(posedge clk_sd);
        #1ns;
    endtask

    task automatic sd_cmd(input bit [2:0] command, input bit [1:0] bank, input bit [11:0] address);
        tick();
        {ras_n, cas_n, we_n} <= command;
        cs_n <= 0;
        ba <= bank;
        a <= address;
        tick();
        cs_n <= 1;
        {ras_n, cas_n, we_n} <= 3'b111;
    endtask

    task automatic sd_nop(input int cycles);
        repeat (cycles) tick();
    endtask

    task automatic sdram_sequence();
        logic [31:0] captured [4];
        #(fault == "init" ? 50us : 100us);
        sd_cmd(3'b010, 0, 12'h400);
        sd_nop(2);
        sd_cmd(3'b001, 0, 0);
        sd_nop(8);
        sd_cmd(3'b001, 0, 0);
        sd_nop(8);
        sd_cmd(3'b000, 0, 12'h032);               // CL 3, BL 4
        sd_nop(2);

        // write a burst of four to bank 1 row 5
        sd_cmd(3'b011, 1, 12'd5);
        sd_nop(fault == "trcd" ? 0 : 2);
        tick();
        {ras_n, cas_n, we_n} <= 3'b100;
        cs_n <= 0;
        ba <= 1;
        a <= 12'h010;
        dq_oe <= 1;
        dq_o <= 32'h1111_0000;
        for (int beat = 1; beat < 4; beat++) begin
            tick();
            cs_n <= 1;
            dq_o <= 32'h1111_0000 + beat;
        end
        tick();
        dq_oe <= 0;
        if (fault == "twr") begin
            {ras_n, cas_n, we_n} <= 3'b010;
            cs_n <= 0;
            a <= 12'h000;
            tick();
            cs_n <= 1;
            sd_nop(3);
            sd_cmd(3'b011, 1, 12'd5);
            sd_nop(2);
        end
        sd_nop(2);

        // read it back, data due three edges after the command
        tick();
        {ras_n, cas_n, we_n} <= 3'b101;
        cs_n <= 0;
        a <= 12'h010;
        tick();
        cs_n <= 1;
        sd_nop(1);
        if (fault == "contention")
            dq_oe <= 1;
        sd_nop(fault == "contention" ? 2 : 1);
        dq_oe <= 0;
        for (int beat = 0; beat < 4; beat++) begin
            @(posedge clk_sd);
            captured[beat] = dq_i;
            #1ns;
        end
        for (int beat = 0; beat < 4; beat++)
            if (captured[beat] != 32'h1111_0000 + beat)
                fail("model_test", $sformatf("SDRAM read beat %0d is %h", beat, captured[beat]));
        sd_nop(4);
        sd_cmd(3'b010, 1, 12'h000);
        sd_nop(fault == "trp" ? 0 : 3);

        // a second row, closed early for the tRAS fault
        sd_cmd(3'b011, 1, 12'd6);
        sd_nop(fault == "tras" ? 1 : 5);
        sd_cmd(3'b010, 1, 12'h000);
        sd_nop(3);

        // refresh at tREFI, or starve it
        repeat (fault == "refresh" ? 2 : 12) begin
            #15us;
            sd_cmd(3'b001, 0, 0);
            sd_nop(9);
        end
        #20us;
        if (fault == "refresh") #140us;
    endtask

    // PHY loopback: RX pins into the TX checker
    wire rxc, rx_ctl;
    wire [3:0] rxd;
    logic mdc = 0, mdio_o = 1, mdio_oe = 0;
    wire mdio_i;

    rgmii_phy #(.NAME("phy"), .PHY_ADDR(1)) phy (
        .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd),
        .txc(rxc), .tx_ctl(rx_ctl), .txd(rxd),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i),
        .phy_rst_n(1'b1)
    );

    task automatic mdio_bit(input bit value, input bit drive, output bit sample);
        mdio_oe = drive;
        mdio_o = value;
        #(fault == "mdc" ? 100ns : 200ns);
        mdc = 1;
        sample = mdio_i;
        #(fault == "mdc" ? 100ns : 200ns);
        mdc = 0;
    endtask

    task automatic mdio_read(input bit [4:0] phy_addr, input bit [4:0] register, output bit [15:0] value);
        bit sample;
        bit [13:0] header;
        header = {2'b01, 2'b10, phy_addr, register};
        repeat (32) mdio_bit(1, 1, sample);
        for (int i = 13; i >= 0; i--)
            mdio_bit(header[i], 1, sample);
        mdio_bit(1, 0, sample);
        mdio_bit(1, 0, sample);
        if (sample != 0)
            fail("model_test", "MDIO turnaround not driven low");
        for (int i = 15; i >= 0; i--) begin
            mdio_bit(1, 0, sample);
            value[i] = sample;
        end
        mdio_oe = 0;
    endtask

    task automatic phy_sequence();
        bit [15:0] bmsr;
        phy.ppm = 100.0;
        phy.wander_ppm = 50.0;
        phy.wander_period = 20.0e3;
        for (int n = 0; n < 6; n++) begin
            eth_frame frame = new();
            int length = n == 5 ? 1514 : 60 + 97 * n;
            for (int i = 0; i < length; i++)
                frame.data.push_back(8'(i * 7 + n));
            frame.bad_fcs = fault == "fcs" && n == 3;
            phy.send_frame(frame);
        end
        if (fault == "ifg")
            phy.rx_ifg_bytes = 8;
        wait (phy.rx_sent.size() + phy.rx_cut.size() == 6);
        #2us;
        if (fault == "ifg")
            phy.rx_ifg_bytes = 12;
        if (phy.tx_received.size() != 6)
            fail("model_test", $sformatf("PHY loopback: %0d frames back", phy.tx_received.size()));
        foreach (phy.tx_received[i])
            if (phy.tx_received[i].data != phy.rx_sent[i].data)
                fail("model_test", $sformatf("PHY loopback frame %0d differs", i));

        mdio_read(5'd1, 5'd1, bmsr);
        if (bmsr[2] != 1)
            fail("model_test", $sformatf("BMSR %h without link", bmsr));
        phy.cable_pulled = 1;
        #1us;
        phy.cable_pulled = 0;
        mdio_read(5'd1, 5'd1, bmsr);
        if (bmsr[2] != 0)
            fail("model_test", $sformatf("BMSR %h: link bit did not latch low", bmsr));
        mdio_read(5'd1, 5'd1, bmsr);
        if (bmsr[2] != 1)
            fail("model_test", $sformatf("BMSR %h: link bit did not return", bmsr));
    endtask

    initial begin
        void'($value$plusargs("fault=%s", fault));
        fork
            sdram_sequence();
            phy_sequence();
        join
        $display("model_test fault=%s errors=%0d", fault, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
