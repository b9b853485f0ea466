// eth_frame_fifo alone: order and integrity under random commits, rollbacks
// and stalls, read latency and rate, the registered ready, rd_open and resets,
// and with WHOLE_FRAMES a write clock stopped just after a commit

`timescale 1ns/1ps

module tb_eth_fifo #(
    parameter WHOLE_FRAMES = 0
);

    // clock periods in ps, from the command line
    integer wr_half = 10_000;
    integer rd_half = 4_000;
    initial begin
        if ($value$plusargs("wr_half=%d", wr_half)) ;
        if ($value$plusargs("rd_half=%d", rd_half)) ;
    end

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    reg wr_clk_stop = 1'b0;
    always #(wr_half * 1ps) if (!wr_clk_stop) wr_clk = ~wr_clk;
    initial begin
        #(3ns);
        forever #(rd_half * 1ps) rd_clk = ~rd_clk;
    end

    reg         wr_rst_n = 1'b0;
    reg         rd_rst_n = 1'b0;
    wire        wr_side_rst_n;
    wire        rd_side_rst_n;
    reg         wr_valid = 1'b0;
    wire        wr_ready;
    reg  [35:0] wr_data = 36'd0;
    reg         wr_commit = 1'b0;
    reg         wr_rollback = 1'b0;
    reg         rd_open = 1'b0;
    wire        rd_valid;
    reg         rd_ready = 1'b0;
    wire [35:0] rd_data;

    eth_frame_fifo #(.WIDTH(36), .WHOLE_FRAMES(WHOLE_FRAMES)) dut (
        .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_side_rst_n(wr_side_rst_n),
        .wr_open(1'b1), .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
        .wr_commit(wr_commit), .wr_rollback(wr_rollback),
        .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_side_rst_n(rd_side_rst_n),
        .rd_open(rd_open), .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data)
    );

    integer errors = 0;

    task automatic fail(input string what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // The word of a frame carries its frame number and position, so a word
    // out of order, repeated or from a rolled-back frame is seen at once.
    function automatic [35:0] word_of(input integer frame, input integer position);
        word_of = {4'hA ^ 4'(frame), 16'(frame), 16'(position * 7 + frame)};
    endfunction

    // scoreboard of committed words, in order
    reg [35:0] expected [$];
    integer    popped = 0;

    // read side: pops checked against the scoreboard
    integer rd_mode = 0;      // 0 random stalls, 1 never ready, 2 always ready
    integer pop_cycle [$];
    integer rd_cycle = 0;

    always @(posedge rd_clk) begin
        rd_cycle <= rd_cycle + 1;
        if (rd_valid && rd_ready) begin
            if (expected.size() == 0)
                fail($sformatf("popped %h with nothing committed", rd_data));
            else begin
                if (rd_data !== expected[0])
                    fail($sformatf("popped %h, expected %h", rd_data, expected[0]));
                void'(expected.pop_front());
            end
            popped <= popped + 1;
            pop_cycle.push_back(rd_cycle);
        end
        #1;
        case (rd_mode)
            0: rd_ready = ($urandom % 3 != 0);
            1: rd_ready = 1'b0;
            default: rd_ready = 1'b1;
        endcase
    end

    // The pipeline must never drop the word in the RAM output register, and
    // the owned count must match the words that are actually held.
    always @(posedge rd_clk) begin
        if (rd_side_rst_n) begin
            if (dut.out_valid && dut.array_new && !dut.out_taken)
                fail("word in the RAM output register overwritten");
            if (dut.owned != dut.ram_re + dut.array_new + dut.out_valid + dut.spare_count + dut.head_valid)
                fail($sformatf("owned %0d does not match the words held", dut.owned));
            if (rd_valid && !rd_open)
                fail("rd_valid while rd_open is low");
        end
    end

    // write one frame; rolled-back frames are not expected at the read side
    reg [35:0] staged [0:511];

    task automatic write_frame(input integer frame, input integer words, input reg rollback,
                               input integer stall_one_in);
        integer w;
        begin
            @(posedge wr_clk);
            for (w = 0; w < words; w = w + 1) begin
                #1;
                wr_commit = 1'b0;
                wr_rollback = 1'b0;
                while (stall_one_in > 0 && ($urandom % stall_one_in == 0)) begin
                    wr_valid = 1'b0;
                    @(posedge wr_clk); #1;
                end
                wr_valid    = 1'b1;
                wr_data     = word_of(frame, w);
                wr_commit   = (w == words - 1) && !rollback;
                wr_rollback = (w == words - 1) && rollback;
                @(posedge wr_clk);
                while (!wr_ready) @(posedge wr_clk);
                staged[w] = wr_data;
            end
            #1 wr_valid = 1'b0;
            wr_commit = 1'b0;
            wr_rollback = 1'b0;
            if (!rollback)
                for (w = 0; w < words; w = w + 1) expected.push_back(staged[w]);
        end
    endtask

    task automatic wait_drained(input integer limit);
        integer t;
        begin
            t = 0;
            while ((expected.size() != 0 || rd_valid) && t < limit) begin
                @(posedge rd_clk);
                t = t + 1;
            end
            if (expected.size() != 0)
                fail($sformatf("%0d committed words never read", expected.size()));
        end
    endtask

    // latency probe, sampled at the clock edge like the design
    reg     probing = 1'b0;
    integer seen_at = -1;
    integer head_at = -1;

    always @(posedge rd_clk) begin
        if (probing) begin
            if (seen_at < 0 && dut.words_ready) seen_at = rd_cycle;
            if (head_at < 0 && rd_valid) head_at = rd_cycle;
        end
    end

    integer i;
    integer frame = 0;
    integer accepted;
    integer t0;
    integer popped_before;

    initial begin
        $display("tb_eth_fifo: write half period %0d ps, read half period %0d ps", wr_half, rd_half);
        #(100ns);
        wr_rst_n = 1'b1;
        rd_rst_n = 1'b1;
        @(posedge rd_side_rst_n);
        repeat (4) @(posedge rd_clk);

        // closed: words are read ahead into the spares but never shown
        write_frame(frame, 20, 1'b0, 0);
        frame = frame + 1;
        repeat (60) @(posedge rd_clk);
        if (dut.owned != 3) fail($sformatf("%0d words read ahead while closed, expected 3", dut.owned));
        #1 rd_open = 1'b1;
        rd_mode = 2;
        wait_drained(200);

        // latency: head valid four read clocks after the first word is seen
        rd_mode = 1;
        repeat (20) @(posedge rd_clk);
        probing = 1'b1;
        write_frame(frame, 1, 1'b0, 0);
        frame = frame + 1;
        repeat (40) @(posedge rd_clk);
        probing = 1'b0;
        if (seen_at < 0 || head_at - seen_at != 4)
            fail($sformatf("head valid %0d read clocks after the word was seen, expected 4",
                           head_at - seen_at));
        rd_mode = 2;
        wait_drained(200);

        // rate: 300 stored words leave at one per read clock
        rd_mode = 1;
        write_frame(frame, 300, 1'b0, 0);
        frame = frame + 1;
        repeat (400) @(posedge wr_clk);
        if (dut.owned != 4) fail($sformatf("%0d words read ahead, expected 4", dut.owned));
        pop_cycle.delete();
        @(posedge rd_clk);
        #1 rd_mode = 2;
        rd_ready = 1'b1;
        wait_drained(2000);
        if (pop_cycle.size() != 300)
            fail($sformatf("%0d words popped, expected 300", pop_cycle.size()));
        else if (pop_cycle[299] - pop_cycle[0] != 299)
            fail($sformatf("300 words took %0d read clocks, expected 300", pop_cycle[299] - pop_cycle[0] + 1));

        // Write clock stopped two cycles after a commit, as an RXC that
        // stops: the read side must see the frame whole or not at all.
        if (WHOLE_FRAMES) begin
            rd_mode = 2;
            popped_before = popped;
            write_frame(frame, 200, 1'b0, 0);
            frame = frame + 1;
            repeat (2) @(posedge wr_clk);
            wr_clk_stop = 1'b1;
            repeat (2000) @(posedge rd_clk);
            if (popped != popped_before && popped != popped_before + 200)
                fail($sformatf("%0d of 200 words of a frame read with the write clock stopped",
                               popped - popped_before));
            wr_clk_stop = 1'b0;
            wait_drained(2000);
        end

        // random frames, rollbacks and stalls on both sides
        rd_mode = 0;
        for (i = 0; i < 150; i = i + 1) begin
            write_frame(frame, 1 + $urandom % 40, ($urandom % 5 == 0), 4);
            frame = frame + 1;
        end
        wait_drained(20000);

        // Registered ready: without reads the FIFO fills to its last word and
        // no further. The four words read ahead have left the RAM, so 4,100
        // fit.
        rd_mode = 1;
        repeat (10) @(posedge rd_clk);
        accepted = 0;
        @(posedge wr_clk); #1;
        wr_valid = 1'b1;
        t0 = 0;
        while (t0 < 5000 && accepted < 4200) begin
            wr_data   = word_of(frame, accepted);
            wr_commit = 1'b1;
            @(posedge wr_clk);
            if (wr_ready) begin
                expected.push_back(wr_data);
                accepted = accepted + 1;
                t0 = 0;
            end else
                t0 = t0 + 1;
            #1;
            if (t0 > 20) t0 = 5000;
        end
        wr_valid = 1'b0;
        wr_commit = 1'b0;
        frame = frame + 1;
        if (accepted != 4100)
            fail($sformatf("%0d words accepted into an undrained FIFO, expected 4100", accepted));
        rd_mode = 0;
        wait_drained(40000);

        // a write-side reset empties both sides and closes the read side at once
        rd_mode = 1;
        write_frame(frame, 30, 1'b0, 0);
        frame = frame + 1;
        repeat (40) @(posedge rd_clk);
        if (!rd_valid) fail("no word at the head before the reset");
        #1 wr_rst_n = 1'b0;
        #1 if (rd_valid) fail("rd_valid still high after the write-side reset was asserted");
        expected.delete();
        #(30ns) wr_rst_n = 1'b1;
        wait (rd_side_rst_n && wr_side_rst_n);
        repeat (10) @(posedge rd_clk);
        if (rd_valid || dut.owned != 0) fail("words left after the reset");
        popped_before = popped;
        rd_mode = 0;
        write_frame(frame, 25, 1'b0, 2);
        frame = frame + 1;
        wait_drained(2000);
        if (popped != popped_before + 25) fail("frame after the reset");

        if (errors == 0)
            $display("PASS tb_eth_fifo: %0d words read in order", popped);
        else
            $display("FAIL tb_eth_fifo: %0d errors", errors);
        $finish;
    end

    initial begin
        #(20ms);
        $display("FAIL tb_eth_fifo: time-out");
        $finish;
    end

endmodule
