// RGMII 1000BASE-T PHY: frame source on RX, frame checker on TX, MDIO slave

`timescale 1ns / 1ps
//
// RX data changes half way between RXC edges, as a PHY with internal clock
// delay presents it. RXC can drift (ppm offset plus a triangular wander) and
// can stop for a cable pull. The TX checker samples TXD on both TXC edges.

module rgmii_phy #(
    parameter string NAME    = "phy",
    parameter int    PHY_ADDR = 1
) (
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd,
    input  wire        txc,
    input  wire        tx_ctl,
    input  wire [3:0]  txd,
    input  wire        mdc,
    input  wire        mdio_o,
    input  wire        mdio_oe,
    output wire        mdio_i,
    input  wire        phy_rst_n
);

    import tb_pkg::*;

    // controls, written by the testbench
    real     ppm = 0.0;
    real     wander_ppm = 0.0;        // peak of the triangular wander
    real     wander_period = 200.0e3; // ns
    bit      cable_pulled = 0;        // RXC stops, link down
    bit      link_lost = 0;           // RXC runs, in-band and BMSR link down
    bit      rxc_hold = 0;            // RXC stops, link status untouched
    bit      expect_cut_tx = 0;       // a cut or bad TX frame is allowed
    int      rx_ifg_bytes = 12;

    // frames
    eth_frame rx_queue[$];            // waiting to be sent to the MAC
    eth_frame rx_sent[$];             // sent whole, in order
    eth_frame rx_cut[$];              // cut by a cable pull
    eth_frame tx_received[$];         // from the MAC, good or not
    longint  rx_frames_sent;
    longint  tx_frames_good;
    longint  tx_frames_bad;
    int      next_id;

    wire link_up = !cable_pulled && !link_lost && phy_rst_n;

    task automatic send_frame(input eth_frame frame);
        frame.id = next_id++;
        rx_queue.push_back(frame);
    endtask

    // RX clock and data
    function automatic real half_period();
        real phase;
        real offset;
        phase = ($realtime / 1.0ns) / wander_period;
        phase = phase - $floor(phase);
        offset = ppm + wander_ppm * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase);
        return 4.0 * (1.0 + offset * 1.0e-6);
    endfunction

    // one byte on the RX pins, low nibble before the rising edge
    task automatic rx_byte(input bit dv, input bit er, input logic [7:0] value);
        real half;
        half = half_period();
        #(half / 2.0 * 1.0ns);
        rx_ctl = dv;
        rxd = value[3:0];
        #(half / 2.0 * 1.0ns);
        rxc = 1;
        #(half / 2.0 * 1.0ns);
        rx_ctl = dv ^ er;
        rxd = value[7:4];
        #(half / 2.0 * 1.0ns);
        rxc = 0;
    endtask

    function automatic logic [7:0] idle_status();
        // in-band status: link, 1000 Mb/s, full duplex
        return link_up ? 8'hDD : 8'h00;
    endfunction

    initial begin
        rxc = 0;
        rx_ctl = 0;
        rxd = 0;
        forever begin
            eth_frame frame;
            byte unsigned wire_bytes[$];
            logic [31:0] fcs;
            bit cut;

            if (cable_pulled) begin
                rxc = 0;
                wait (!cable_pulled);
            end
            if (rxc_hold) begin
                rxc = 0;
                wait (!rxc_hold);
            end

            if (rx_queue.size() == 0 || !link_up) begin
                rx_byte(0, 0, idle_status());
                continue;
            end

            frame = rx_queue.pop_front();
            wire_bytes = frame.data;
            fcs = crc32(frame.data);
            if (frame.bad_fcs)
                fcs ^= 32'h0000_0100;
            for (int i = 0; i < 4; i++)
                wire_bytes.push_back(fcs[8*i +: 8]);
            for (int i = 0; i < 7; i++)
                wire_bytes.push_front(8'h55);
            wire_bytes.insert(7, 8'hD5);

            frame.t_start = $realtime;
            cut = 0;
            foreach (wire_bytes[i]) begin
                if (cable_pulled || link_lost || rxc_hold) begin
                    cut = 1;
                    break;
                end
                rx_byte(1, 0, wire_bytes[i]);
            end
            frame.t_end = $realtime;
            frame.cut = cut;
            if (cut)
                rx_cut.push_back(frame);
            else begin
                rx_sent.push_back(frame);
                rx_frames_sent++;
            end

            for (int i = 0; i < rx_ifg_bytes && !cable_pulled && !rxc_hold; i++)
                rx_byte(0, 0, idle_status());
        end
    end

    // TX checker
    byte unsigned tx_bytes[$];
    bit          tx_in_frame;
    bit          tx_er_seen;
    logic [3:0]  tx_low;
    bit          tx_en_rise;
    int          tx_idle_cycles = 1000;
    realtime     t_txc_rise;

    always @(posedge txc) begin
        real period;
        period = ($realtime - t_txc_rise) / 1.0ns;
        if (t_txc_rise > 0 && (period < 7.9 || (period > 8.1 && period < 16.0)))
            fail(NAME, $sformatf("TXC period %0.3f ns", period));
        t_txc_rise = $realtime;
        tx_low = txd;
        tx_en_rise = tx_ctl;
    end

    always @(negedge txc) begin
        bit er;
        er = tx_ctl ^ tx_en_rise;
        if (tx_en_rise) begin
            if (!tx_in_frame) begin
                if (tx_idle_cycles < 12)
                    fail(NAME, $sformatf("TX inter-frame gap %0d bytes", tx_idle_cycles));
                tx_in_frame = 1;
                tx_er_seen = 0;
                tx_bytes.delete();
            end
            tx_bytes.push_back({txd, tx_low});
            if (er)
                tx_er_seen = 1;
        end else begin
            if (tx_in_frame)
                tx_frame_end();
            tx_in_frame = 0;
            tx_idle_cycles++;
        end
    end

    task automatic tx_frame_end();
        eth_frame frame;
        string problem;
        byte unsigned body[$];
        logic [31:0] fcs;

        frame = new();
        frame.t_end = $realtime;
        tx_idle_cycles = 0;
        problem = "";
        if (tx_bytes.size() < 8 + 64)
            problem = $sformatf("fragment of %0d bytes", tx_bytes.size());
        else begin
            for (int i = 0; i < 7; i++)
                if (tx_bytes[i] != 8'h55)
                    problem = $sformatf("preamble byte %0d is %02x", i, tx_bytes[i]);
            if (tx_bytes[7] != 8'hD5)
                problem = $sformatf("SFD is %02x", tx_bytes[7]);
            body = tx_bytes[8 : tx_bytes.size() - 5];
            fcs = {tx_bytes[tx_bytes.size() - 1], tx_bytes[tx_bytes.size() - 2],
                   tx_bytes[tx_bytes.size() - 3], tx_bytes[tx_bytes.size() - 4]};
            if (fcs != crc32(body))
                problem = "bad FCS";
            if (body.size() > 1514)
                problem = $sformatf("frame of %0d bytes above 1518", body.size() + 4);
        end
        if (tx_er_seen)
            problem = {problem, " TX_ER"};

        frame.data = body;
        frame.tx_error = tx_er_seen;
        frame.bad_fcs = problem != "";
        tx_received.push_back(frame);
        if (problem == "")
            tx_frames_good++;
        else begin
            tx_frames_bad++;
            if (expect_cut_tx)
                note(NAME, {"cut TX frame, expected: ", problem});
            else
                fail(NAME, {"TX frame: ", problem});
        end
    endtask

    // MDIO, clause 22
    logic [15:0] regs [32];
    bit          bmsr_link_latch;
    bit          phy_drive;
    bit          phy_value;
    int          mdio_ones;
    int          mdio_bit;
    bit          mdio_active;
    logic [13:0] mdio_header;
    logic [15:0] mdio_data;
    realtime     t_mdc_rise;
    realtime     t_mdc_fall;
    longint      mdio_reads;
    realtime     bmsr_read_time[$];    // MDC edge that ends the header of each BMSR read

    initial begin
        foreach (regs[i])
            regs[i] = 16'h0000;
        regs[0] = 16'h1140;
        regs[1] = 16'h7969;
        regs[2] = 16'h0141;
        regs[3] = 16'h0C20;
        regs[4] = 16'h01E1;
        regs[5] = 16'hC5E1;
        regs[9] = 16'h0300;
        regs[10] = 16'h3800;
        bmsr_link_latch = 1;
        phy_drive = 0;
    end

    always @(negedge link_up)
        bmsr_link_latch = 0;

    assign mdio_i = (mdio_oe ? mdio_o : 1'b1) & (phy_drive ? phy_value : 1'b1);

    always @(posedge mdc)
        if (mdio_oe && phy_drive)
            fail(NAME, "MDIO driven by both ends");

    function automatic logic [15:0] read_reg(int index);
        logic [15:0] value;
        value = regs[index];
        if (index == 1) begin
            value[2] = bmsr_link_latch;
            value[5] = link_up;
            bmsr_link_latch = link_up;
        end
        return value;
    endfunction

    always @(negedge mdc) t_mdc_fall = $realtime;

    always @(posedge mdc) begin
        bit line;
        if (t_mdc_rise > 0 && $realtime - t_mdc_rise < 400ns)
            fail(NAME, $sformatf("MDC period %0.1f ns below 400 ns", ($realtime - t_mdc_rise) / 1.0ns));
        if (t_mdc_rise > 0 && $realtime - t_mdc_fall < 160ns)
            fail(NAME, "MDC high time below 160 ns");
        t_mdc_rise = $realtime;
        line = mdio_i;

        if (!phy_rst_n) begin
            mdio_active = 0;
            mdio_ones = 0;
            phy_drive = 0;
        end else if (!mdio_active) begin
            if (line)
                mdio_ones++;
            else if (mdio_ones >= 32) begin
                mdio_active = 1;
                mdio_bit = 1;
                mdio_header = 14'd0;
            end else
                mdio_ones = 0;
        end else begin
            // bit 0 was the start 0, bits 1 to 13 are start 1, op, phy, reg
            mdio_bit++;
            if (mdio_bit <= 14)
                mdio_header = {mdio_header[12:0], line};
            mdio_step(line);
        end
    end

    // header is {start 1, op[1:0], phy[4:0], reg[4:0]} after bit 13
    task automatic mdio_step(input bit line);
        bit       is_read;
        int       phy_addr;
        int       register;
        is_read = mdio_header[11:10] == 2'b10;
        phy_addr = int'(mdio_header[9:5]);
        register = int'(mdio_header[4:0]);

        if (mdio_bit == 14) begin
            if (mdio_header[12] != 1'b1 || mdio_header[11] == mdio_header[10]) begin
                fail(NAME, "MDIO frame with a bad start or opcode");
                mdio_active = 0;
            end
        end

        // read: release in TA1, drive 0 in TA2 and data after it
        if (is_read && phy_addr == PHY_ADDR) begin
            if (mdio_bit == 14) begin
                mdio_data = read_reg(register);
                mdio_reads++;
                if (register == 1)
                    bmsr_read_time.push_back($realtime);
            end else if (mdio_bit == 15) begin
                phy_drive <= #20ns 1;
                phy_value <= #20ns 0;
            end else if (mdio_bit >= 16 && mdio_bit <= 31) begin
                phy_value <= #20ns mdio_data[31 - mdio_bit];
            end else if (mdio_bit == 32) begin
                phy_drive <= #20ns 0;
            end
        end
        if (mdio_bit >= 17 && mdio_bit <= 32 && !is_read)
            mdio_data = {mdio_data[14:0], line};
        if (mdio_bit == 32) begin
            if (!is_read && phy_addr == PHY_ADDR && register != 1)
                regs[register] = mdio_data & (register == 0 ? 16'h7FFF : 16'hFFFF);
            mdio_active = 0;
            mdio_ones = 0;
        end
    endtask

endmodule
