// eth_port loopback: TX pads looped to RX through a small RGMII model that
// adds in-band status between frames, with a mover model on each stream

`timescale 1ns/1ps

module tb_eth_loop;

    // clocks and resets
    reg clk = 1'b0;
    reg clk_tx = 1'b0;
    reg clk_tx90 = 1'b0;
    always #10 clk = ~clk;
    always #4 clk_tx = ~clk_tx;
    initial begin
        #2;
        forever #4 clk_tx90 = ~clk_tx90;
    end

    reg  arst_n = 1'b0;
    reg  arst_tx_n = 1'b0;
    reg  arst_rx_n = 1'b0;
    wire rst_n;
    wire rst_tx_n;
    wire rst_rx_n;
    wire clk_rx;

    cdc_reset_sync u_rs_core (.clk(clk), .arst_n(arst_n), .rst_n(rst_n));
    cdc_reset_sync u_rs_tx (.clk(clk_tx), .arst_n(arst_tx_n), .rst_n(rst_tx_n));
    cdc_reset_sync u_rs_rx (.clk(clk_rx), .arst_n(arst_rx_n), .rst_n(rst_rx_n));

    // RGMII loopback model
    wire       txc;
    wire       tx_ctl;
    wire [3:0] txd;
    reg        rxc_enable = 1'b1;
    reg        model_en = 1'b0;
    integer    wire_edge = 0;
    integer    corrupt_at = -1;
    localparam [3:0] INBAND = 4'b1101;    // full duplex, 1000 Mb/s, link

    always @(posedge txc) begin
        model_en  <= tx_ctl;
        wire_edge <= tx_ctl ? wire_edge + 1 : 0;
    end

    wire       flip = (corrupt_at >= 0) && (wire_edge == corrupt_at);
    assign clk_rx = txc & rxc_enable;
    wire       rx_ctl = tx_ctl;
    wire [3:0] rxd = ((tx_ctl | model_en) ? txd : INBAND) ^ {3'b000, flip};

    // MDIO PHY model, answers every read with BMSR link set
    wire       mdc;
    wire       mdio_o;
    wire       mdio_oe;
    reg        phy_mdio = 1'b1;
    wire       mdio_line = mdio_oe ? mdio_o : phy_mdio;
    integer    mdio_ones = 0;
    integer    mdio_bit = -1;
    reg [13:0] mdio_head = 14'd0;
    reg [15:0] phy_reg_value = 16'h796D;
    reg [15:0] phy_written = 16'd0;
    reg [31:0] phy_frame = 32'd0;

    always @(posedge mdc) begin
        if (mdio_bit < 0) begin
            if (mdio_line)
                mdio_ones = mdio_ones + 1;
            else if (mdio_ones >= 32) begin
                mdio_bit = 1;
                phy_frame = 32'd0;
            end else
                mdio_ones = 0;
        end else begin
            phy_frame = {phy_frame[30:0], mdio_line};
            mdio_bit = mdio_bit + 1;
            if (mdio_bit == 14)
                mdio_head = phy_frame[13:0];
            if (mdio_bit == 32) begin
                if (mdio_head[11:10] == 2'b01)
                    phy_written = phy_frame[15:0];
                mdio_bit = -1;
                mdio_ones = 0;
            end
        end
    end

    // a read is answered from the bit after turnaround, changing after MDC rises
    always @(posedge mdc) begin
        #40;
        if (mdio_bit >= 16 && mdio_bit < 32 && mdio_head[11:10] == 2'b10)
            phy_mdio = phy_reg_value[31 - mdio_bit];
        else if (mdio_bit == 15 && mdio_head[11:10] == 2'b10)
            phy_mdio = 1'b0;
        else
            phy_mdio = 1'b1;
    end

    // DUT
    reg         tx_valid = 1'b0;
    wire        tx_ready;
    reg  [31:0] tx_data = 32'd0;
    reg  [1:0]  tx_bytes = 2'd0;
    reg         tx_last = 1'b0;
    reg         tx_abort = 1'b0;
    wire        tx_flush;
    reg         tx_flush_ack = 1'b0;
    wire        rx_valid;
    reg         rx_ready = 1'b0;
    wire [31:0] rx_data;
    wire [1:0]  rx_bytes;
    wire        rx_last;
    wire        rx_flush;
    reg         rx_flush_ack = 1'b0;
    wire        link_up;
    wire        phy_rst_n;
    reg         rb_req = 1'b0;
    reg         rb_write = 1'b0;
    reg  [11:0] rb_addr = 12'd0;
    reg  [31:0] rb_wdata = 32'd0;
    wire        rb_ack;
    wire [31:0] rb_rdata;
    wire        rb_err;

    eth_port #(.PORT(1)) dut (
        .clk(clk), .rst_n(rst_n), .clk_tx(clk_tx), .clk_tx90(clk_tx90), .rst_tx_n(rst_tx_n),
        .clk_rx(clk_rx), .rst_rx_n(rst_rx_n),
        .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd),
        .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_line), .phy_rst_n(phy_rst_n),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_bytes(tx_bytes),
        .tx_last(tx_last), .tx_abort(tx_abort), .tx_flush(tx_flush), .tx_flush_ack(tx_flush_ack),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_bytes(rx_bytes),
        .rx_last(rx_last), .rx_flush(rx_flush), .rx_flush_ack(rx_flush_ack), .link_up(link_up),
        .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err)
    );

    integer errors = 0;

    task automatic fail(input string what);
        begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    function automatic [7:0] frame_byte(input integer seed, input integer i);
        frame_byte = 8'(seed * 29 + i * 13 + (i >> 8) + (seed >> 3));
    endfunction

    // register bus
    task automatic rb_read(input [11:0] addr, output [31:0] value);
        begin
            @(posedge clk); #1;
            rb_req = 1'b1; rb_write = 1'b0; rb_addr = addr;
            @(posedge clk);
            while (!rb_ack) @(posedge clk);
            value = rb_rdata;
            if (rb_err) fail($sformatf("rb_err on read of %h", addr));
            #1 rb_req = 1'b0;
        end
    endtask

    task automatic rb_write_reg(input [11:0] addr, input [31:0] value);
        begin
            @(posedge clk); #1;
            rb_req = 1'b1; rb_write = 1'b1; rb_addr = addr; rb_wdata = value;
            @(posedge clk);
            while (!rb_ack) @(posedge clk);
            #1 rb_req = 1'b0;
        end
    endtask

    task automatic expect_reg(input [11:0] addr, input [31:0] value, input string name);
        reg [31:0] got;
        begin
            rb_read(addr, got);
            if (got !== value) fail($sformatf("%s is %0d, expected %0d", name, got, value));
        end
    endtask

    // scoreboard: frames expected at RX in order
    integer exp_len[$];
    integer exp_seed[$];
    integer received = 0;
    integer missing = 0;
    reg     loss_allowed = 1'b0;

    // TX mover model. It takes 40 cycles to acknowledge a flush, so the
    // flag is still up when the FIFO comes out of its reset.
    reg stall_tx = 1'b1;
    localparam TX_ACK_DELAY = 40;

    // mover's acknowledge of tx_flush, a while after the flag
    task automatic acknowledge_tx_flush;
        begin
            repeat (TX_ACK_DELAY) @(posedge clk);
            #1 tx_flush_ack = 1'b1;
            @(posedge clk); #1 tx_flush_ack = 1'b0;
        end
    endtask

    task automatic send_frame(input integer len, input integer seed, input reg abort,
                              input reg expect_rx, output reg flushed);
        integer words, w, k;
        begin
            words = (len + 3) / 4;
            flushed = 1'b0;
            if (expect_rx) begin
                exp_len.push_back(len);
                exp_seed.push_back(seed);
            end
            @(posedge clk);
            for (w = 0; w < words && !flushed; w = w + 1) begin
                #1;
                while (stall_tx && ($urandom % 5 == 0)) begin
                    tx_valid = 1'b0;
                    @(posedge clk); #1;
                end
                tx_valid = 1'b1;
                for (k = 0; k < 4; k = k + 1)
                    tx_data[8*k +: 8] = (4*w + k < len) ? frame_byte(seed, 4*w + k) : 8'hEE;
                tx_last  = (w == words - 1);
                tx_bytes = tx_last ? 2'((len - 1) % 4) : 2'd3;
                tx_abort = tx_last & abort;
                @(posedge clk);
                while (!tx_ready && !tx_flush) @(posedge clk);
                // As the mover does, the waiting beat is still offered after
                // the acknowledge, and an abort beat ends the dropped frame.
                if (tx_flush && !tx_ready) begin
                    flushed = 1'b1;
                    acknowledge_tx_flush();
                    @(posedge clk);
                    while (!tx_ready) @(posedge clk);
                    if (!tx_last) begin
                        #1 tx_last = 1'b1;
                        tx_abort = 1'b1;
                        tx_bytes = 2'd0;
                        @(posedge clk);
                        while (!tx_ready) @(posedge clk);
                    end
                end
            end
            #1 tx_valid = 1'b0;
            tx_last = 1'b0;
            tx_abort = 1'b0;
        end
    endtask

    // A TX reset while the last beat of a frame waits at the port. The
    // mover counts a frame whose last beat it has put out as ended, so it
    // acknowledges the flush and offers the beat again once the port opens.
    // The beats before it went with the FIFO, so the port must drop it.
    task automatic send_held_last(input integer len, input integer seed, output reg flushed, output reg taken);
        integer words, w, k, held, waited;
        begin
            words = (len + 3) / 4;
            flushed = 1'b0;
            held = -1;
            @(posedge clk);
            for (w = 0; w < words; w = w + 1) begin
                #1;
                tx_valid = 1'b1;
                for (k = 0; k < 4; k = k + 1)
                    tx_data[8*k +: 8] = (4*w + k < len) ? frame_byte(seed, 4*w + k) : 8'hEE;
                tx_last  = (w == words - 1);
                tx_bytes = tx_last ? 2'((len - 1) % 4) : 2'd3;
                // The reset starts four beats before the last, so that the
                // port has closed by the time the last beat is offered.
                if (w == words - 4) begin
                    #1 arst_tx_n = 1'b0;
                    held = 0;
                end
                @(posedge clk);
                if (held >= 0) held = held + 1;
                if (held == 12) arst_tx_n = 1'b1;
                while (!tx_ready) begin
                    if (held >= 0) held = held + 1;
                    if (held == 12) arst_tx_n = 1'b1;
                    if (tx_flush && !flushed) begin
                        flushed = 1'b1;
                        acknowledge_tx_flush();
                    end else
                        @(posedge clk);
                end
            end
            #1 tx_valid = 1'b0;
            tx_last = 1'b0;
            arst_tx_n = 1'b1;

            // The port learns of the TX reset through a synchronizer and may
            // take beats in the first clocks of the reset, so the flag can
            // follow the last beat.
            taken = !flushed;
            waited = 0;
            while (!flushed && waited < 16) begin
                if (tx_flush) begin
                    flushed = 1'b1;
                    acknowledge_tx_flush();
                end else begin
                    @(posedge clk);
                    waited = waited + 1;
                end
            end
        end
    endtask

    // RX mover model, ready at random, held low or always high
    reg [7:0] rx_buf [0:2047];
    integer   rx_count = 0;
    integer   rx_flushes = 0;
    integer   rx_mode = 0;
    reg       rx_ack_hold = 1'b0;
    integer   rx_beats = 0;
    integer   rx_first_beat = 0;
    integer   rx_last_beat = 0;
    integer   cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rx_valid && rx_ready) begin
            if (rx_beats == 0) rx_first_beat <= cycle;
            rx_last_beat <= cycle;
            rx_beats <= rx_beats + 1;
        end
        #1;
        case (rx_mode)
            0: rx_ready = ($urandom % 4 != 0);
            1: rx_ready = 1'b0;
            default: rx_ready = 1'b1;
        endcase
        rx_flush_ack = 1'b0;
        if (rx_flush && !rx_ack_hold) begin
            rx_count = 0;
            rx_flushes = rx_flushes + 1;
            rx_flush_ack = 1'b1;
        end
    end

    always @(posedge clk) begin : rx_take
        integer k, n, ok, len, seed;
        if (rx_valid && rx_ready) begin
            n = rx_last ? rx_bytes + 1 : 4;
            for (k = 0; k < n; k = k + 1)
                if (rx_count + k < 2048)
                    rx_buf[rx_count + k] = rx_data[8*k +: 8];
            rx_count = rx_count + n;
            if (rx_last) begin
                ok = 0;
                while (!ok && exp_len.size() > 0) begin
                    len = exp_len.pop_front();
                    seed = exp_seed.pop_front();
                    ok = ((len < 60 ? 60 : len) == rx_count);
                    for (k = 0; k < rx_count && ok; k = k + 1)
                        if (rx_buf[k] !== ((k < len) ? frame_byte(seed, k) : 8'h00))
                            ok = 0;
                    if (!ok) begin
                        missing = missing + 1;
                        if (!loss_allowed)
                            fail($sformatf("frame seed %0d length %0d missing or wrong before a %0d-byte frame",
                                           seed, len, rx_count));
                    end
                end
                if (!ok) fail($sformatf("received a %0d-byte frame that was never sent", rx_count));
                received = received + 1;
                rx_count = 0;
            end
        end
    end

    // A closed stream never offers or takes a beat: nothing while a flush
    // flag is up, and nothing in the cycle the mover acknowledges it.
    always @(posedge clk) begin
        if (rst_n) begin
            if (rx_valid && (rx_flush || rx_flush_ack)) fail("rx_valid while rx_flush is set");
            if (tx_ready && (tx_flush || tx_flush_ack)) fail("tx_ready while tx_flush is set");
        end
    end

    // wire monitor: preamble, SFD and gap, frame start period
    integer gap = 100;
    integer pre_count = 0;
    integer last_start = 0;
    integer period = 0;
    integer cycle_tx = 0;
    integer min_gap_seen = 1000;
    reg     was_en = 1'b0;
    reg [31:0] wire_crc = 32'hFFFF_FFFF;
    integer wire_good = 0;

    function automatic [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer b;
        begin
            crc_byte = crc ^ {24'd0, data};
            for (b = 0; b < 8; b = b + 1)
                crc_byte = crc_byte[0] ? ((crc_byte >> 1) ^ 32'hEDB8_8320) : (crc_byte >> 1);
        end
    endfunction

    always @(posedge clk_tx) begin
        cycle_tx = cycle_tx + 1;
        if (rst_tx_n) begin
            if (dut.gmii_tx_en && !was_en) begin
                if (gap < 12) fail($sformatf("inter-frame gap of %0d bytes", gap));
                if (gap < min_gap_seen) min_gap_seen = gap;
                period = cycle_tx - last_start;
                last_start = cycle_tx;
                pre_count = 0;
            end
            if (was_en && !dut.gmii_tx_en && wire_crc == 32'hDEBB_20E3)
                wire_good = wire_good + 1;
            if (dut.gmii_tx_en && pre_count >= 8)
                wire_crc = crc_byte(wire_crc, dut.gmii_txd);
            else
                wire_crc = 32'hFFFF_FFFF;
            if (dut.gmii_tx_en) begin
                gap = 0;
                if (pre_count < 8) begin
                    if (pre_count < 7 && dut.gmii_txd != 8'h55) fail("preamble byte");
                    if (pre_count == 7 && dut.gmii_txd != 8'hD5) fail("SFD byte");
                    pre_count = pre_count + 1;
                end
            end else
                gap = gap + 1;
            was_en = dut.gmii_tx_en;
        end else begin
            was_en = 1'b0;
            gap = 100;
        end
    end

    task automatic wait_idle(input integer extra);
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 400) begin
                @(posedge clk);
                if (dut.gmii_tx_en || rx_valid || dut.txf_rd_valid) quiet = 0;
                else quiet = quiet + 1;
            end
            repeat (extra) @(posedge clk);
        end
    endtask

    task automatic run_frame(input integer len, input integer seed);
        reg fl;
        begin
            send_frame(len, seed, 1'b0, 1'b1, fl);
            if (fl) fail("unexpected tx_flush");
        end
    endtask

    // tests
    integer lengths[0:23];
    integer i;
    reg [31:0] value;
    reg [31:0] rx_frames_before;
    reg [31:0] fcs_before;
    reg [31:0] frames_at_mac;
    reg        fl;
    reg        taken;
    integer    t0;
    integer    good_before;

    initial begin
        lengths[0] = 60;   lengths[1] = 61;   lengths[2] = 62;   lengths[3] = 63;
        lengths[4] = 64;   lengths[5] = 65;   lengths[6] = 100;  lengths[7] = 127;
        lengths[8] = 128;  lengths[9] = 255;  lengths[10] = 256; lengths[11] = 511;
        lengths[12] = 512; lengths[13] = 1000; lengths[14] = 1023; lengths[15] = 1024;
        lengths[16] = 1500; lengths[17] = 1511; lengths[18] = 1512; lengths[19] = 1513;
        lengths[20] = 1514; lengths[21] = 14;  lengths[22] = 1;   lengths[23] = 59;

        #100;
        arst_tx_n = 1'b1;
        arst_rx_n = 1'b1;
        #50 arst_n = 1'b1;

        // access in the first cycle after the core reset ends
        @(posedge rst_n); #1;
        rb_req = 1'b1; rb_write = 1'b0; rb_addr = 12'h000;
        tx_valid = 1'b1; tx_data = 32'h0; tx_last = 1'b0;
        @(posedge clk);
        if (tx_ready) fail("tx_ready in the first cycle after reset, while the FIFO is still in reset");
        while (!rb_ack) @(posedge clk);
        if (rb_rdata !== 32'h4554_0101 || rb_err) fail("ID read in the first cycle after reset");
        #1 rb_req = 1'b0; tx_valid = 1'b0;

        // link from in-band status
        t0 = 0;
        while (!link_up && t0 < 200) begin @(posedge clk); t0 = t0 + 1; end
        if (!link_up) fail("link_up did not rise");
        // MDIO_BUSY is still set while the line settles after the reset
        expect_reg(12'h008, 32'h0000_0237, "STATUS");

        // frames of every size class, with stalls on both streams
        for (i = 0; i < 24; i = i + 1)
            run_frame(lengths[i], 100 + i);
        wait_idle(50);
        if (exp_len.size() != 0) fail($sformatf("%0d frames not received", exp_len.size()));
        if (received != 24) fail($sformatf("received %0d frames of 24", received));
        expect_reg(12'h040, 32'd24, "RX_FRAMES");
        expect_reg(12'h060, 32'd24, "TX_FRAMES");
        rb_read(12'h044, value);
        if (value != 32'(24*4 + 60*4 + 61+62+63+64+65+100+127+128+255+256+511+512+1000+1023+1024+1500+1511+1512+1513+1514))
            fail($sformatf("RX_BYTES %0d", value));

        // back to back at line rate: 64-byte frames on the wire every 84 bytes
        stall_tx = 1'b0;
        for (i = 0; i < 6; i = i + 1)
            run_frame(60, 200 + i);
        wait_idle(50);
        if (period != 84) fail($sformatf("frame period %0d bytes at line rate, expected 84", period));
        if (min_gap_seen != 12) fail($sformatf("smallest gap %0d bytes, expected 12", min_gap_seen));
        stall_tx = 1'b1;

        // Frames stored while the mover holds off leave at one beat per core
        // clock: four 200-byte frames are 200 beats in 200 cycles.
        rx_mode = 1;
        rb_read(12'h040, rx_frames_before);
        for (i = 0; i < 4; i = i + 1)
            run_frame(200, 210 + i);
        t0 = 0;
        do begin
            rb_read(12'h040, value);
            t0 = t0 + 1;
        end while (value != rx_frames_before + 4 && t0 < 2000);
        repeat (20) @(posedge clk);
        @(posedge clk);
        rx_beats = 0;
        #1 rx_mode = 2;
        rx_ready = 1'b1;
        wait_idle(20);
        if (rx_beats != 200)
            fail($sformatf("%0d RX beats from four stored 200-byte frames, expected 200", rx_beats));
        else if (rx_last_beat - rx_first_beat != 199)
            fail($sformatf("200 stored RX beats took %0d cycles, expected 200",
                           rx_last_beat - rx_first_beat + 1));
        rx_mode = 0;

        // a bad FCS is dropped and counted
        rb_read(12'h048, fcs_before);
        corrupt_at = 40;
        send_frame(200, 300, 1'b0, 1'b0, fl);
        wait_idle(20);
        corrupt_at = -1;
        run_frame(200, 301);
        wait_idle(50);
        expect_reg(12'h048, fcs_before + 1, "RX_FCS_ERR");
        expect_reg(12'h040, 32'd35, "RX_FRAMES after bad FCS");

        // abort and oversize are discarded at the TX FIFO
        send_frame(300, 310, 1'b1, 1'b0, fl);
        run_frame(80, 314);
        send_frame(1519, 311, 1'b0, 1'b0, fl);
        run_frame(70, 315);
        send_frame(1600, 312, 1'b0, 1'b0, fl);
        run_frame(1518 - 4, 313);
        wait_idle(50);
        expect_reg(12'h068, 32'd3, "TX_ABORT");
        expect_reg(12'h060, 32'd39, "TX_FRAMES after aborts");

        // TX reset alone at beat 40 of a long frame: flush, nothing on the wire
        fork
            begin
                send_frame(1514, 400, 1'b0, 1'b0, fl);
                if (!fl) fail("tx_flush not seen after a TX reset");
            end
            begin
                wait (dut.tx_words == 40);
                arst_tx_n = 1'b0;
                #200 arst_tx_n = 1'b1;
            end
        join
        if (tx_flush) fail("tx_flush still set after the acknowledge");
        run_frame(500, 401);
        wait_idle(50);
        expect_reg(12'h060, 32'd1, "TX_FRAMES after the TX reset (counters restart)");

        // core reset alone while a frame is on the wire: cut with a bad FCS
        rb_read(12'h048, fcs_before);
        good_before = wire_good;
        fork
            run_frame(1514, 410);
            begin
                wait (dut.u_tx_mac.length == 300);
                arst_n = 1'b0;
                #100 arst_n = 1'b1;
            end
        join
        // the core reset also clears the scoreboard's claim on that frame
        void'(exp_len.pop_back());
        void'(exp_seed.pop_back());
        @(posedge rst_n);
        repeat (20) @(posedge clk);
        if (tx_flush || rx_flush) fail("flush flag set by a reset of core alone");
        run_frame(400, 411);
        wait_idle(50);
        expect_reg(12'h048, fcs_before + 1, "RX_FCS_ERR after the cut frame");
        expect_reg(12'h06C, 32'd1, "TX_CUT");
        if (wire_good != good_before + 1)
            fail($sformatf("%0d frames with a good FCS on the wire, expected 1 (the cut one must be bad)",
                           wire_good - good_before));

        // a TX reset shorter than the flag's synchronizer, at beat 40
        fork
            begin
                send_frame(1514, 402, 1'b0, 1'b0, fl);
                if (!fl) fail("tx_flush not seen after a short TX reset");
            end
            begin
                wait (dut.tx_words == 40);
                #3 arst_tx_n = 1'b0;
                #4 arst_tx_n = 1'b1;
            end
        join
        run_frame(300, 403);
        run_frame(64, 404);
        wait_idle(50);

        // TX reset with the last beat of a frame waiting at the port: the
        // beat is offered again after the acknowledge and must not leave as
        // a frame of its own (padded to 60 bytes, it would pass every check)
        wait_idle(20);
        rb_read(12'h068, value);
        good_before = wire_good;
        rx_frames_before = received;
        send_held_last(120, 405, fl, taken);
        if (!fl) fail("tx_flush not seen after a TX reset on the last beat");
        $display("TX reset on the last beat: beat %s", taken ? "taken before the port closed" : "held and offered again");
        wait_idle(50);
        if (wire_good != good_before || received != rx_frames_before)
            fail($sformatf("%0d frames on the wire and %0d received from the tail of a flushed frame",
                           wire_good - good_before, received - rx_frames_before));
        // a held last beat is offered again and discarded, one taken in the
        // reset's first clocks went with the FIFO
        expect_reg(12'h068, value + (taken ? 0 : 1), "TX_ABORT after the flushed tail");
        run_frame(130, 406);
        wait_idle(50);

        // RX reset alone mid-frame: rx_flush, the frame is lost, no fragment.
        // The mover holds off its acknowledge until the next frame is in the
        // FIFO, which must stay behind the flag until then.
        rx_frames_before = received;
        loss_allowed = 1'b1;
        rx_ack_hold = 1'b1;
        fork
            run_frame(1400, 420);
            begin
                wait (dut.u_rx_mac.length == 200);
                arst_rx_n = 1'b0;
                #100 arst_rx_n = 1'b1;
            end
        join
        // the frame on the wire during the reset is lost by design
        void'(exp_len.pop_back());
        void'(exp_seed.pop_back());
        wait_idle(50);
        loss_allowed = 1'b0;
        if (!rx_flush) fail("rx_flush not set after an RX reset");
        rb_read(12'h040, frames_at_mac);
        run_frame(700, 421);
        t0 = 0;
        do begin
            rb_read(12'h040, value);
            t0 = t0 + 1;
        end while (value == frames_at_mac && t0 < 2000);
        repeat (100) @(posedge clk);
        if (received != rx_frames_before) fail("frame delivered while rx_flush was set");
        rx_ack_hold = 1'b0;
        wait_idle(50);
        if (rx_flushes == 0) fail("rx_flush not seen after an RX reset");
        if (received != rx_frames_before + 1) fail("frames after the RX reset");

        // RXC stops and restarts
        rb_read(12'h070, value);
        @(negedge txc) rxc_enable = 1'b0;
        repeat (60) @(posedge clk);
        if (link_up) fail("link_up still high with RXC stopped");
        expect_reg(12'h070, value + 1, "LINK_DOWN");
        @(negedge txc) rxc_enable = 1'b1;
        repeat (60) @(posedge clk);
        if (!link_up) fail("link_up did not return with RXC");
        run_frame(90, 430);
        wait_idle(50);

        // MDIO: write, read back and BMSR poll
        rb_write_reg(12'h010, {5'd0, 1'b1, 5'd1, 5'd4, 16'hA5C3});
        do rb_read(12'h014, value); while (value[31]);
        if (phy_written != 16'hA5C3) fail("MDIO write data at the PHY");
        rb_write_reg(12'h010, {5'd0, 1'b0, 5'd1, 5'd2, 16'd0});
        do rb_read(12'h014, value); while (value[31]);
        if (value[15:0] != 16'h796D) fail($sformatf("MDIO read %h", value[15:0]));
        rb_write_reg(12'h018, {16'd0, 11'd0, 5'd1});
        phy_reg_value = 16'h7969;
        rb_write_reg(12'h004, 32'h2);
        repeat (3000) @(posedge clk);
        if (link_up) fail("link_up high with BMSR link clear");
        phy_reg_value = 16'h796D;
        repeat (3000) @(posedge clk);
        if (!link_up) fail("link_up low with BMSR link set");

        // unknown register
        @(posedge clk); #1;
        rb_req = 1'b1; rb_write = 1'b0; rb_addr = 12'h0FC;
        @(posedge clk);
        while (!rb_ack) @(posedge clk);
        if (!rb_err) fail("no rb_err for an unlisted register");
        #1 rb_req = 1'b0;

        // every frame whole on the wire reached the RX stream, except the one
        // corrupted by the loopback model and the one cut by the RX reset
        if (wire_good != received + 2)
            fail($sformatf("%0d frames with a good FCS on the wire, %0d received", wire_good, received));

        if (errors == 0)
            $display("PASS tb_eth_loop: %0d frames received", received);
        else
            $display("FAIL tb_eth_loop: %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL tb_eth_loop: time-out");
        $finish;
    end

endmodule
