// eth_frame_fifo alone: order and integrity under random commits, rollbacks
// and stalls, read latency and rate, the registered ready, rd_open and resets,
// and with WHOLE_FRAMES a write clock stopped just after a commit, then
// random resets of either side or both in the middle of frames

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

    reg reset_phase = 1'b0;

    // scoreboard of committed words, in order
    reg [35:0] expected [$];
    integer    popped = 0;

    // read side: pops checked against the scoreboard
    integer rd_mode = 0;      // 0 random stalls, 1 never ready, 2 always ready
    integer pop_cycle [$];
    integer rd_cycle = 0;

    always @(posedge rd_clk) begin
        rd_cycle <= rd_cycle + 1;
        if (rd_valid && rd_ready && !reset_phase) begin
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


    // Random resets. The side that is not reset learns of the other side's
    // reset through a synchronizer, so it may go on for this many of its own
    // clocks after the assertion, and frames committed within that window
    // may be lost.
    localparam integer OTHER_SIDE_CLOCKS = 6;

    integer reset_count = 100;
    integer min_frames = 200;
    initial begin
        if ($value$plusargs("resets=%d", reset_count)) ;
        if ($value$plusargs("min_frames=%d", min_frames)) ;
    end

    // A reset-phase word is {last, 3'b101, frame, position}, so a word of
    // another frame, a repeat or a gap inside a frame is seen at once.
    function automatic [35:0] reset_word(input integer frame_number, input integer position,
                                         input bit last);
        reset_word = {last, 3'b101, 16'(frame_number), 16'(position)};
    endfunction

    localparam [1:0] F_OPEN = 2'd0, F_COMMITTED = 2'd1, F_ROLLED = 2'd2, F_CUT = 2'd3;

    reg  [1:0] frame_state  [0:65535];
    integer    frame_length [0:65535];
    longint    commit_time  [0:65535];

    longint last_assert = -1_000_000_000;
    integer next_frame = 0;
    integer last_committed = -1;
    integer mark_frames [$];
    longint mark_deadline [$];
    integer stale_frames = 0;

    integer wr_resets = 0;
    integer rd_resets = 0;
    integer both_resets = 0;
    integer cut_writing = 0;
    integer cut_reading = 0;
    integer frames_committed = 0;
    integer frames_rolled = 0;
    integer frames_read = 0;
    integer reset_words = 0;

    always @(negedge wr_rst_n or negedge rd_rst_n) begin
        if (reset_phase) begin
            last_assert = now_ps();
            mark_frames.push_back(next_frame);
            mark_deadline.push_back(now_ps() + OTHER_SIDE_CLOCKS * 2 * rd_half);
        end
    end

    // times in ps; every clock edge falls on an even ps and every reset edge on an odd one
    function automatic longint now_ps();
        now_ps = longint'($realtime * 1000.0 + 0.5);
    endfunction

    function automatic longint odd_delay(input longint delay);
        longint at;
        begin
            at = now_ps() + (delay < 1 ? 1 : delay);
            odd_delay = (at % 2 == 1) ? at - now_ps() : at + 1 - now_ps();
        end
    endfunction

    function automatic bit frame_may_be_lost(input integer f);
        frame_may_be_lost = (commit_time[f] <= last_assert + OTHER_SIDE_CLOCKS * 2 * wr_half);
    endfunction

    // clocks of each side into the other side's reset
    integer wr_clocks_since_rd = 0;
    integer rd_clocks_since_wr = 0;
    always @(negedge rd_rst_n) wr_clocks_since_rd = 0;
    always @(negedge wr_rst_n) rd_clocks_since_wr = 0;

    always @(negedge wr_rst_n) begin
        #1;
        if (reset_phase && !wr_rst_n && wr_ready !== 1'b0) fail("wr_ready high just after wr_rst_n was asserted");
    end
    always @(negedge rd_rst_n) begin
        #1;
        if (reset_phase && !rd_rst_n && rd_valid !== 1'b0) fail("rd_valid high just after rd_rst_n was asserted");
    end

    // reset-phase writer: frames with random stalls, commits and rollbacks
    bit     writer_run = 1'b0;
    bit     writing = 1'b0;
    bit     wr_side_fell = 1'b0;
    integer wr_frame;
    integer wr_position;
    bit     wr_roll;

    always @(negedge wr_side_rst_n) wr_side_fell = 1'b1;

    always @(posedge wr_clk) begin
        if (reset_phase) begin
            wr_clocks_since_rd = wr_clocks_since_rd + 1;
            if (!wr_rst_n && wr_ready !== 1'b0)
                fail("wr_ready high in write-side reset");
            if (!rd_rst_n && wr_clocks_since_rd > OTHER_SIDE_CLOCKS && wr_ready !== 1'b0)
                fail($sformatf("wr_ready high %0d write clocks into a read-side reset", wr_clocks_since_rd));

            if (writing && wr_valid && wr_ready === 1'b1) begin
                if (wr_position == frame_length[wr_frame] - 1) begin
                    writing = 1'b0;
                    if (wr_roll) begin
                        frame_state[wr_frame] = F_ROLLED;
                        frames_rolled = frames_rolled + 1;
                    end else begin
                        frame_state[wr_frame] = F_COMMITTED;
                        commit_time[wr_frame] = now_ps();
                        last_committed = wr_frame;
                        frames_committed = frames_committed + 1;
                    end
                end else
                    wr_position = wr_position + 1;
            end

            // the FIFO's side reset tells the writer to drop its frame, as the MACs do
            if (wr_side_fell || wr_side_rst_n !== 1'b1) begin
                if (writing) begin
                    frame_state[wr_frame] = F_CUT;
                    cut_writing = cut_writing + 1;
                end
                writing = 1'b0;
                wr_side_fell = 1'b0;
            end

            #1;
            if (!writing && writer_run && wr_side_rst_n === 1'b1 && ($urandom % 4 == 0)) begin
                wr_frame = next_frame;
                next_frame = next_frame + 1;
                frame_length[wr_frame] = 1 + (($urandom % 8 == 0) ? $urandom % 600 : $urandom % 60);
                frame_state[wr_frame] = F_OPEN;
                wr_roll = ($urandom % 5 == 0);
                wr_position = 0;
                writing = 1'b1;
            end
            wr_valid    = writing && ($urandom % 4 != 0);
            wr_data     = writing ? reset_word(wr_frame, wr_position,
                                               wr_position == frame_length[wr_frame] - 1) : 36'd0;
            wr_commit   = wr_valid && (wr_position == frame_length[wr_frame] - 1) && !wr_roll;
            wr_rollback = wr_valid && (wr_position == frame_length[wr_frame] - 1) && wr_roll;
        end
    end

    // reset-phase reader: whole committed frames, in order, each at most once
    bit     rd_in_frame = 1'b0;
    bit     rd_may_cut = 1'b0;
    integer rd_frame = -1;
    integer rd_position;
    integer rd_last_frame = -1;
    integer rd_last_whole = -1;
    integer f;
    integer skipped;

    always @(negedge wr_rst_n or negedge rd_rst_n) rd_may_cut = 1'b1;

    always @(posedge rd_clk) begin
        if (reset_phase) begin
            rd_clocks_since_wr = rd_clocks_since_wr + 1;
            while (mark_deadline.size() != 0 && mark_deadline[0] < now_ps()) begin
                stale_frames = mark_frames[0];
                void'(mark_deadline.pop_front());
                void'(mark_frames.pop_front());
            end
            if (!rd_rst_n && rd_valid !== 1'b0)
                fail("rd_valid high in read-side reset");
            if (!wr_rst_n && rd_clocks_since_wr > OTHER_SIDE_CLOCKS && rd_valid !== 1'b0)
                fail($sformatf("rd_valid high %0d read clocks into a write-side reset", rd_clocks_since_wr));

            if (rd_valid === 1'b1 && rd_ready) begin
                reset_words = reset_words + 1;
                f = rd_data[31:16];
                if ($isunknown(rd_data) || rd_data[34:32] != 3'b101 || f >= next_frame)
                    fail($sformatf("word %h was never written", rd_data));
                else if (rd_in_frame && f == rd_frame && rd_data[15:0] == rd_position + 1) begin
                    rd_position = rd_position + 1;
                end else if (rd_in_frame && !rd_may_cut)
                    fail($sformatf("word %h inside frame %0d after position %0d", rd_data, rd_frame, rd_position));
                else begin
                    // start of a frame; a frame that starts inside a reset's
                    // window may itself be cut when the far side closes
                    if (rd_in_frame) cut_reading = cut_reading + 1;
                    if (now_ps() > last_assert + OTHER_SIDE_CLOCKS * 2 * rd_half)
                        rd_may_cut = 1'b0;
                    if (rd_data[15:0] != 0)
                        fail($sformatf("frame %0d read from position %0d", f, rd_data[15:0]));
                    if (f <= rd_last_frame)
                        fail($sformatf("frame %0d read after frame %0d", f, rd_last_frame));
                    skipped = 0;
                    for (integer g = rd_last_frame + 1; g < f; g = g + 1)
                        if (frame_state[g] == F_COMMITTED && !frame_may_be_lost(g)) skipped = skipped + 1;
                    if (skipped != 0)
                        fail($sformatf("%0d committed frames before frame %0d lost outside a reset", skipped, f));
                    rd_frame = f;
                    rd_position = 0;
                    rd_in_frame = 1'b1;
                    if (f > rd_last_frame) rd_last_frame = f;
                end
                if (f < next_frame) begin
                    case (frame_state[f])
                        F_ROLLED:    fail($sformatf("word of rolled-back frame %0d read", f));
                        F_CUT:       fail($sformatf("word of frame %0d, cut by a reset, read", f));
                        F_OPEN:      fail($sformatf("word of frame %0d read before its commit", f));
                        default: ;
                    endcase
                    if (f < stale_frames)
                        fail($sformatf("frame %0d, written before a reset, read more than %0d read clocks after it",
                                       f, OTHER_SIDE_CLOCKS));
                    if (rd_in_frame && rd_data[35] != (rd_position == frame_length[f] - 1))
                        fail($sformatf("frame %0d: last flag %0d at position %0d of %0d", f, rd_data[35],
                                       rd_position, frame_length[f]));
                    if (rd_data[35]) begin
                        rd_in_frame = 1'b0;
                        rd_last_whole = f;
                        frames_read = frames_read + 1;
                    end
                end
            end
        end
    end

    task automatic reset_pulse(input bit write_side, input integer start, input integer length);
        begin
            #(odd_delay(start) * 1ps);
            if (write_side) wr_rst_n = 1'b0; else rd_rst_n = 1'b0;
            #(odd_delay(length) * 1ps);
            if (write_side) wr_rst_n = 1'b1; else rd_rst_n = 1'b1;
        end
    endtask

    function automatic integer pulse_length();
        integer min_half;
        begin
            min_half = (wr_half < rd_half) ? wr_half : rd_half;
            case ($urandom % 4)
                0: pulse_length = 1 + $urandom % (min_half / 8);
                1: pulse_length = 1 + $urandom % (4 * min_half);
                2: pulse_length = 1 + $urandom % (40 * min_half);
                default: pulse_length = 1 + $urandom % (400 * min_half);
            endcase
        end
    endfunction

    // Every frame committed once both sides are out of reset must arrive.
    task automatic drain_check(input string where);
        integer t;
        begin
            writer_run = 1'b0;
            wait (!writing);
            rd_mode = 2;
            t = 0;
            while (t < 40000 && last_committed > rd_last_whole && !frame_may_be_lost(last_committed)) begin
                @(posedge rd_clk);
                t = t + 1;
            end
            if (last_committed > rd_last_whole && !frame_may_be_lost(last_committed))
                fail($sformatf("%s: frame %0d committed out of reset but not read (last whole frame %0d)",
                               where, last_committed, rd_last_whole));
            rd_mode = 0;
            writer_run = 1'b1;
        end
    endtask

    task automatic reset_cases();
        integer r;
        integer kind;
        integer first;
        begin
            rd_mode = 2;
            wait_drained(40000);
            reset_phase = 1'b1;
            rd_mode = 0;
            writer_run = 1'b1;
            for (r = 0; r < reset_count; r = r + 1) begin
                #(odd_delay(64'($urandom % 12000) * 1000) * 1ps);
                kind = $urandom % 5;
                first = pulse_length();
                case (kind)
                    0, 1: begin
                        reset_pulse(1'b1, 0, first);
                        wr_resets = wr_resets + 1;
                    end
                    2, 3: begin
                        reset_pulse(1'b0, 0, first);
                        rd_resets = rd_resets + 1;
                    end
                    default: begin
                        fork
                            reset_pulse(1'b1, $urandom % (first + 2), pulse_length());
                            reset_pulse(1'b0, $urandom % (first + 2), pulse_length());
                        join
                        both_resets = both_resets + 1;
                    end
                endcase
                if (r % 25 == 24) drain_check($sformatf("after reset %0d", r + 1));
            end
            #(2us);
            drain_check("at the end");
            writer_run = 1'b0;
            if (frames_read < min_frames)
                fail($sformatf("only %0d whole frames read across the resets, at least %0d needed",
                               frames_read, min_frames));
            $display("tb_eth_fifo: resets %0d write side, %0d read side, %0d both; frames %0d committed, %0d rolled back, %0d cut while written, %0d cut while read, %0d read whole (%0d words)",
                     wr_resets, rd_resets, both_resets, frames_committed, frames_rolled, cut_writing,
                     cut_reading, frames_read, reset_words);
            reset_phase = 1'b0;
        end
    endtask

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

        // a write-side reset empties both sides and closes the read side
        // within the window that its synchronizer takes
        rd_mode = 1;
        write_frame(frame, 30, 1'b0, 0);
        frame = frame + 1;
        repeat (40) @(posedge rd_clk);
        if (!rd_valid) fail("no word at the head before the reset");
        #1 wr_rst_n = 1'b0;
        repeat (OTHER_SIDE_CLOCKS) @(posedge rd_clk);
        #1 if (rd_valid) fail($sformatf("rd_valid still high %0d read clocks after the write-side reset was asserted",
                                         OTHER_SIDE_CLOCKS));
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

        reset_cases();

        if (errors == 0)
            $display("PASS tb_eth_fifo: %0d words read in order", popped);
        else
            $display("FAIL tb_eth_fifo: %0d errors", errors);
        $finish;
    end

    initial begin
        #(5ms);
        $display("FAIL tb_eth_fifo: time-out");
        $finish;
    end

endmodule
