// cdc_async_fifo under random traffic and random resets of either side or both

`timescale 1ps/1ps

module tb_cdc_fifo;

    // The side that is not reset learns of the other side's reset through a
    // synchronizer, so it may go on for this many of its own clocks after the
    // assertion. It is also the window in which words written before a reset
    // may still be read, and in which words written just after it may be lost.
    localparam integer OTHER_SIDE_CLOCKS = 6;

    // With both sides out of reset for more than OTHER_SIDE_CLOCKS, the oldest
    // unread word must be read within this many read clocks with rd_ready high.
    localparam integer RESUME_CLOCKS = 8;

    localparam integer WIDTH = 32;

    // run settings, from the command line (half periods in ps)
    integer wr_half = 4000;
    integer rd_half = 4000;
    integer resets = 600;
    integer min_words = 10000;
    integer seed = 1;
    integer random_state;
    initial begin
        if ($value$plusargs("wr_half=%d", wr_half)) ;
        if ($value$plusargs("rd_half=%d", rd_half)) ;
        if ($value$plusargs("resets=%d", resets)) ;
        if ($value$plusargs("min_words=%d", min_words)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        // half periods are even so that every clock edge falls on an even ps
        wr_half = wr_half & ~1;
        rd_half = rd_half & ~1;
        random_state = seed;
    end

    // clocks, edges on even ps
    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    initial begin
        #2;
        forever #(wr_half) wr_clk = ~wr_clk;
    end
    initial begin
        #(2 * (1 + seed % 7));
        forever #(rd_half) rd_clk = ~rd_clk;
    end

    // both resets start unknown, so that their first assertion is an edge
    reg              wr_rst_n;
    reg              rd_rst_n;
    initial begin
        #1;
        wr_rst_n = 1'b0;
        rd_rst_n = 1'b0;
    end
    reg              wr_valid = 1'b0;
    wire             wr_ready;
    reg  [WIDTH-1:0] wr_data = {WIDTH{1'b0}};
    wire             rd_valid;
    reg              rd_ready = 1'b0;
    wire [WIDTH-1:0] rd_data;

    cdc_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4)) dut (
        .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data),
        .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data)
    );

    integer errors = 0;

    task automatic fail(input string what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0t ps: %s", $time, what);
        end
    endtask

    // reset history
    longint last_assert = -1_000_000_000;
    longint wr_assert = 0;
    longint rd_assert = 0;
    integer wr_resets = 0;
    integer rd_resets = 0;
    integer both_resets = 0;
    integer short_pulses = 0;

    // Each assertion leaves a mark: words below count were written before
    // it, and none of them may be read after its deadline.
    longint mark_deadline [$];
    longint mark_count [$];
    longint stale_limit = 0;

    // The word of sequence number s carries s. Its write time is kept in a
    // ring far deeper than the words that can be unread at once.
    longint write_time [0:65535];
    longint written = 0;
    longint last_read = -1;
    longint words_read = 0;

    always @(negedge wr_rst_n or negedge rd_rst_n) begin
        last_assert = $time;
        mark_count.push_back(written);
        mark_deadline.push_back($time + OTHER_SIDE_CLOCKS * 2 * rd_half);
    end

    always @(negedge wr_rst_n) wr_assert = $time;
    always @(negedge rd_rst_n) rd_assert = $time;

    // A word may be lost if it was written before the latest reset assertion
    // or within the other side's window after it.
    function automatic bit may_be_lost(input longint s);
        may_be_lost = (write_time[s % 65536] <= last_assert + OTHER_SIDE_CLOCKS * 2 * wr_half);
    endfunction

    // clocks of each side since the other side's reset was asserted
    integer wr_clocks_since_rd = 0;
    integer rd_clocks_since_wr = 0;
    always @(negedge rd_rst_n) wr_clocks_since_rd = 0;
    always @(negedge wr_rst_n) rd_clocks_since_wr = 0;

    // clocks of each side since both resets were last released
    integer wr_quiet = 0;
    integer rd_quiet = 0;
    always @(negedge wr_rst_n or negedge rd_rst_n) begin
        wr_quiet = 0;
        rd_quiet = 0;
    end

    // own reset: low at once, checked just after the assertion and at every edge
    always @(negedge wr_rst_n) begin
        #1;
        if (!wr_rst_n && wr_ready !== 1'b0) fail("wr_ready high just after wr_rst_n was asserted");
    end
    always @(negedge rd_rst_n) begin
        #1;
        if (!rd_rst_n && rd_valid !== 1'b0) fail("rd_valid high just after rd_rst_n was asserted");
    end

    // write side
    integer wr_percent = 50;
    integer rd_percent = 50;
    bit     draining = 1'b0;

    always @(posedge wr_clk) begin
        wr_clocks_since_rd = wr_clocks_since_rd + 1;
        wr_quiet = (wr_rst_n && rd_rst_n) ? wr_quiet + 1 : 0;

        if (wr_rst_n && rd_rst_n && $isunknown(wr_ready))
            fail("wr_ready unknown out of reset");
        if (!wr_rst_n && wr_ready !== 1'b0)
            fail("wr_ready high in write-side reset");
        if (!rd_rst_n && wr_clocks_since_rd > OTHER_SIDE_CLOCKS && wr_ready !== 1'b0)
            fail($sformatf("wr_ready high %0d write clocks into a read-side reset", wr_clocks_since_rd));

        if (wr_valid && wr_ready === 1'b1) begin
            write_time[written % 65536] = $time;
            written = written + 1;
        end

        #1;
        wr_data  = written[WIDTH-1:0];
        wr_valid = !draining && ($unsigned($random(random_state)) % 100 < wr_percent);
    end

    // read side
    integer waiting = 0;
    longint got;

    always @(posedge rd_clk) begin
        rd_clocks_since_wr = rd_clocks_since_wr + 1;
        rd_quiet = (wr_rst_n && rd_rst_n) ? rd_quiet + 1 : 0;
        while (mark_deadline.size() != 0 && mark_deadline[0] < $time) begin
            stale_limit = mark_count[0];
            void'(mark_deadline.pop_front());
            void'(mark_count.pop_front());
        end

        if (wr_rst_n && rd_rst_n && $isunknown(rd_valid))
            fail("rd_valid unknown out of reset");
        if (!rd_rst_n && rd_valid !== 1'b0)
            fail("rd_valid high in read-side reset");
        if (!wr_rst_n && rd_clocks_since_wr > OTHER_SIDE_CLOCKS && rd_valid !== 1'b0)
            fail($sformatf("rd_valid high %0d read clocks into a write-side reset", rd_clocks_since_wr));

        if (rd_ready && rd_valid === 1'b1) begin
            got = rd_data;
            if ($isunknown(rd_data))
                fail("unknown word read");
            else if (got >= written)
                fail($sformatf("word %0d read but never written (%0d written)", got, written));
            else if (got <= last_read)
                fail($sformatf("word %0d read after word %0d", got, last_read));
            else begin
                if (got < stale_limit)
                    fail($sformatf("word %0d, written before a reset, read more than %0d read clocks after it",
                                   got, OTHER_SIDE_CLOCKS));
                if (got > last_read + 1 && !may_be_lost(got - 1))
                    fail($sformatf("words %0d to %0d lost outside a reset", last_read + 1, got - 1));
                last_read = got;
                words_read = words_read + 1;
            end
            waiting = 0;
        end else if (wr_quiet > OTHER_SIDE_CLOCKS && rd_quiet > OTHER_SIDE_CLOCKS
                     && written > last_read + 1 && !may_be_lost(written - 1)) begin
            // a word that must be delivered is unread
            if (rd_ready) waiting = waiting + 1;
            if (waiting == RESUME_CLOCKS + 1)
                fail($sformatf("word %0d not read within %0d read clocks with both sides out of reset",
                               last_read + 1, RESUME_CLOCKS));
        end else
            waiting = 0;

        #1;
        rd_ready = draining || ($unsigned($random(random_state)) % 100 < rd_percent);
    end

    // reset pulses, with both edges on odd ps so that none meets a clock edge
    integer min_half;

    function automatic longint odd_delay(input longint delay);
        longint at;
        begin
            at = $time + (delay < 1 ? 1 : delay);
            odd_delay = (at % 2 == 1) ? at - $time : at + 1 - $time;
        end
    endfunction

    function automatic longint pulse_length();
        integer kind;
        begin
            kind = $unsigned($random(random_state)) % 4;
            case (kind)
                0: pulse_length = 1 + $unsigned($random(random_state)) % (min_half / 8);                 // runt
                1: pulse_length = 1 + $unsigned($random(random_state)) % (4 * min_half);                 // a clock or two
                2: pulse_length = $unsigned($random(random_state)) % (40 * min_half);                    // tens of clocks
                default: pulse_length = $unsigned($random(random_state)) % (400 * min_half);             // long
            endcase
            if (kind == 0) short_pulses = short_pulses + 1;
        end
    endfunction

    task automatic pulse_wr(input longint start, input longint length);
        begin
            #(odd_delay(start));
            wr_rst_n = 1'b0;
            #(odd_delay(length));
            wr_rst_n = 1'b1;
        end
    endtask

    task automatic pulse_rd(input longint start, input longint length);
        begin
            #(odd_delay(start));
            rd_rst_n = 1'b0;
            #(odd_delay(length));
            rd_rst_n = 1'b1;
        end
    endtask

    // traffic mix, changed now and then
    always begin
        #(200 * (wr_half + rd_half));
        wr_percent = 10 + $unsigned($random(random_state)) % 91;
        rd_percent = 10 + $unsigned($random(random_state)) % 91;
    end

    integer i;
    integer kind;
    longint first_length;

    initial begin
        #1;
        min_half = (wr_half < rd_half) ? wr_half : rd_half;
        $display("tb_cdc_fifo: write half period %0d ps, read half period %0d ps, seed %0d",
                 wr_half, rd_half, seed);
        #(20 * (wr_half + rd_half) + 1);
        wr_rst_n = 1'b1;
        rd_rst_n = 1'b1;

        for (i = 0; i < resets; i = i + 1) begin
            #(odd_delay(($unsigned($random(random_state)) % 600) * min_half));
            kind = $unsigned($random(random_state)) % 5;
            first_length = pulse_length();
            case (kind)
                0, 1: begin
                    pulse_wr(0, first_length);
                    wr_resets = wr_resets + 1;
                end
                2, 3: begin
                    pulse_rd(0, first_length);
                    rd_resets = rd_resets + 1;
                end
                default: begin
                    // overlapping resets of the two sides, in either order
                    fork
                        pulse_wr($unsigned($random(random_state)) % (first_length + 2), pulse_length());
                        pulse_rd($unsigned($random(random_state)) % (first_length + 2), pulse_length());
                    join
                    both_resets = both_resets + 1;
                end
            endcase
        end

        // drain: no more writes, reads on every clock
        #(odd_delay(100 * (wr_half + rd_half)));
        draining = 1'b1;
        #(2 * (16 + 4 * OTHER_SIDE_CLOCKS) * (wr_half + rd_half));
        if (written > last_read + 1 && !may_be_lost(written - 1))
            fail($sformatf("%0d words left unread after the drain", written - 1 - last_read));
        if (words_read < min_words)
            fail($sformatf("only %0d words read, at least %0d needed", words_read, min_words));

        if (errors == 0)
            $display("PASS tb_cdc_fifo: %0d words written, %0d read, resets %0d write side, %0d read side, %0d both (%0d runt pulses), %0d ns",
                     written, words_read, wr_resets, rd_resets, both_resets, short_pulses, $time / 1000);
        else
            $display("FAIL tb_cdc_fifo: %0d errors, %0d words written, %0d read", errors, written, words_read);
        $finish;
    end

    initial begin
        #(64'd2_000_000_000);
        $display("FAIL tb_cdc_fifo: time-out");
        $finish;
    end

endmodule
