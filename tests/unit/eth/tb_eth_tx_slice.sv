// eth_tx_slice alone: full rate, exactly two words, stall hold, up drops,
// asynchronous reset, registered outputs, then random stalls with a scoreboard

`timescale 1ns/1ps

module tb_eth_tx_slice #(
    parameter WIDTH = 36,
    parameter RANDOM_WORDS = 100_000,
    parameter UP_DROP_ONE_IN = 800,
    parameter RESET_ONE_IN = 20_000,
    parameter TIMEOUT_CYCLES = 600_000
);

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg              rst_n = 1'b0;
    reg              up = 1'b0;
    reg              in_valid = 1'b0;
    reg  [WIDTH-1:0] in_data = {WIDTH{1'b0}};
    wire             in_ready;
    wire             out_valid;
    wire [WIDTH-1:0] out_data;
    reg              out_ready = 1'b0;

    eth_tx_slice #(.WIDTH(WIDTH)) dut (
        .clk(clk), .rst_n(rst_n), .up(up),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data)
    );

    integer errors = 0;

    task automatic fail(input string what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0t: %s", $time, what);
            if (errors == 100) begin
                $display("FAIL tb_eth_tx_slice: stopped at 100 errors");
                $finish;
            end
        end
    endtask

    // Words are an odd multiple of their sequence number, so every data bit
    // toggles and no two words of a run are equal.
    function automatic [WIDTH-1:0] word_of(input integer number);
        reg [31:0]  mixed;
        reg [127:0] pattern;
        begin
            mixed   = 32'(number) * 32'd2654435761;
            pattern = {~mixed, mixed ^ 32'hA5C3_3C5A, mixed[27:0], mixed[31:28], mixed};
            word_of = pattern[WIDTH-1:0];
        end
    endfunction

    function automatic [WIDTH-1:0] noise();
        noise = {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // scoreboard and edge monitor
    reg  [WIDTH-1:0] held [$];
    reg              monitor_on = 1'b0;
    realtime         last_edge = 0;
    integer          cycle = 0;

    integer taken = 0;
    integer delivered = 0;
    integer dropped = 0;
    integer up_drops = 0;
    integer drops_one = 0;
    integer drops_two = 0;
    integer reset_count = 0;
    integer resets_holding = 0;
    integer stall_holds = 0;
    integer full_edges = 0;

    // what happened at the last edge, for the directed phases
    reg              edge_take = 1'b0;
    reg              edge_give = 1'b0;
    reg [WIDTH-1:0]  gave_data;

    // state left by the previous edge
    reg              prev_up_low = 1'b0;
    reg              prev_empty_open = 1'b0;
    reg              prev_holding = 1'b0;
    reg              prev_stall = 1'b0;
    reg [WIDTH-1:0]  prev_data;

    task automatic forget_edges;
        begin
            prev_up_low     = 1'b0;
            prev_empty_open = 1'b0;
            prev_holding    = 1'b0;
            prev_stall      = 1'b0;
        end
    endtask

    // Every check uses the values just before the edge, which are the
    // outputs that the previous edge left.
    always @(posedge clk) begin
        last_edge = $realtime;
        cycle     = cycle + 1;
        edge_take = 1'b0;
        edge_give = 1'b0;

        if (monitor_on && !rst_n) begin
            if (in_ready !== 1'b0 || out_valid !== 1'b0)
                fail($sformatf("in reset: in_ready %b out_valid %b", in_ready, out_valid));
            forget_edges();
        end else if (monitor_on) begin
            if (in_ready !== 1'b0 && in_ready !== 1'b1)
                fail($sformatf("in_ready is %b", in_ready));
            if (out_valid !== 1'b0 && out_valid !== 1'b1)
                fail($sformatf("out_valid is %b", out_valid));
            if (out_valid === 1'b1 && ^out_data === 1'bx)
                fail($sformatf("out_data %h has unknown bits", out_data));

            if (prev_up_low && (in_ready || out_valid))
                fail($sformatf("after an edge with up low: in_ready %b out_valid %b", in_ready, out_valid));
            if (prev_empty_open && !in_ready)
                fail("in_ready low after an edge that left the slice empty with up high");
            if (prev_holding && !out_valid)
                fail($sformatf("%0d word(s) held but out_valid low", held.size()));
            if (prev_stall && (!out_valid || out_data !== prev_data))
                fail($sformatf("stalled word changed: out_valid %b out_data %h, was %h",
                               out_valid, out_data, prev_data));
            if (prev_stall)
                stall_holds = stall_holds + 1;

            if (out_valid === 1'b1) begin
                if (held.size() == 0)
                    fail($sformatf("out_valid with out_data %h but no word held", out_data));
                else if (out_data !== held[0])
                    fail($sformatf("out_data %h, expected %h", out_data, held[0]));
            end

            // MAC side first, so a word taken and given at one edge is counted right
            if (out_valid === 1'b1 && out_ready) begin
                edge_give = 1'b1;
                gave_data = out_data;
                delivered = delivered + 1;
                if (held.size() != 0)
                    void'(held.pop_front());
            end

            // A word offered at an edge with up low is never held, because the
            // slice must be empty after that edge.
            if (in_valid && in_ready === 1'b1) begin
                edge_take = 1'b1;
                if (up) begin
                    held.push_back(in_data);
                    taken = taken + 1;
                end
            end

            if (held.size() > 2)
                fail($sformatf("%0d words held, capacity is two", held.size()));
            if (in_valid && in_ready && out_valid && out_ready)
                full_edges = full_edges + 1;

            if (!up) begin
                up_drops = up_drops + 1;
                if (held.size() == 1) drops_one = drops_one + 1;
                if (held.size() >= 2) drops_two = drops_two + 1;
                dropped = dropped + held.size();
                held.delete();
            end

            prev_up_low       = !up;
            prev_empty_open   = up && held.size() == 0;
            prev_holding      = up && held.size() != 0;
            prev_stall        = up && out_valid === 1'b1 && !out_ready;
            prev_data         = out_data;
        end
    end

    // reset drops every held word and clears the outputs at once
    always @(negedge rst_n) begin
        if (monitor_on) begin
            reset_count = reset_count + 1;
            if (held.size() != 0) resets_holding = resets_holding + 1;
            dropped = dropped + held.size();
            held.delete();
            forget_edges();
            #0.25;
            if (in_ready !== 1'b0 || out_valid !== 1'b0)
                fail($sformatf("0.25 ns after rst_n fell: in_ready %b out_valid %b", in_ready, out_valid));
        end
    end

    // Registered outputs change only in the time step of a clock edge or
    // while reset is asserted.
    always @(in_ready or out_valid or out_data) begin
        if (monitor_on && rst_n === 1'b1 && $realtime != last_edge)
            fail($sformatf("output changed between edges: in_ready %b out_valid %b out_data %h",
                           in_ready, out_valid, out_data));
    end

    // One clock of stimulus. The inputs sweep through every combination of
    // in_valid, out_ready and up, with two data patterns, away from the edge
    // before they settle at the values for the next edge. A reset edge, if
    // any, is placed in the middle of the cycle. Returns 0.5 ns after that edge.
    localparam integer RESET_KEEP = 0, RESET_ASSERT = 1, RESET_RELEASE = 2;

    task automatic drive(input bit valid, input [WIDTH-1:0] data, input bit ready, input bit open,
                         input integer reset_action);
        integer step;
        begin
            #0.5;
            for (step = 0; step < 16; step = step + 1) begin
                in_valid  = step[0];
                out_ready = step[1];
                up        = step[2];
                in_data   = step[3] ? ~data : noise();
                #0.0625;
            end
            if (reset_action == RESET_ASSERT) rst_n = 1'b0;
            if (reset_action == RESET_RELEASE) rst_n = 1'b1;
            for (step = 0; step < 16; step = step + 1) begin
                in_valid  = ~step[0];
                out_ready = ~step[1];
                up        = ~step[2];
                in_data   = step[3] ? noise() : data;
                #0.0625;
            end
            in_valid  = valid;
            in_data   = valid ? data : noise();
            out_ready = ready;
            up        = open;
            @(posedge clk);
            #0.5;
        end
    endtask

    task automatic tick(input bit valid, input [WIDTH-1:0] data, input bit ready, input bit open);
        drive(valid, data, ready, open, RESET_KEEP);
    endtask

    integer next_word = 0;

    task automatic offer(input bit ready, input bit open);
        begin
            tick(1'b1, word_of(next_word), ready, open);
            if (edge_take) next_word = next_word + 1;
        end
    endtask

    // Every word taken must come out, so a drain that leaves one behind fails.
    task automatic drain(input string phase);
        begin
            repeat (4) tick(1'b0, noise(), 1'b1, 1'b1);
            if (held.size() != 0 || out_valid)
                fail($sformatf("%s: out_valid %b with %0d word(s) held after a drain",
                               phase, out_valid, held.size()));
        end
    endtask

    // directed phases
    integer i;
    integer count;
    integer mark;
    integer random_start;

    task automatic full_rate;
        begin
            for (i = 0; i < 64; i = i + 1) begin
                offer(1'b1, 1'b1);
                if (!edge_take)
                    fail($sformatf("full rate: word %0d not taken at its edge", i));
            end
            drain("full rate");
        end
    endtask

    task automatic capacity;
        begin
            count = 0;
            for (i = 0; i < 20; i = i + 1) begin
                offer(1'b0, 1'b1);
                count = count + edge_take;
            end
            if (count != 2)
                fail($sformatf("capacity: %0d words taken with out_ready low, expected 2", count));

            // the MAC takes one, and the freed slot is offered at once
            offer(1'b1, 1'b1);
            if (!in_ready)
                fail("capacity: in_ready still low after the MAC took a word");
            repeat (4) offer(1'b0, 1'b1);
            drain("capacity");
        end
    endtask

    // Drops with two words held and the MAC stalled, with one held while the
    // MAC takes it and a new word is offered, and with up low for three
    // edges. The monitor checks the outputs and discards the held words.
    task automatic up_drops_directed;
        begin
            repeat (3) offer(1'b0, 1'b1);
            offer(1'b0, 1'b0);
            repeat (4) offer(1'b1, 1'b1);

            offer(1'b0, 1'b1);
            offer(1'b1, 1'b0);
            repeat (4) offer(1'b1, 1'b1);

            offer(1'b0, 1'b1);
            repeat (3) offer(1'b1, 1'b0);
            repeat (4) offer(1'b1, 1'b1);
            drain("up drops");
        end
    endtask

    // Reset in mid-cycle with two words held and both sides offering, then a
    // word offered from the first cycle after release.
    task automatic reset_directed;
        begin
            repeat (3) offer(1'b0, 1'b1);
            drive(1'b1, word_of(next_word), 1'b1, 1'b1, RESET_ASSERT);
            offer(1'b1, 1'b1);
            drive(1'b1, word_of(next_word), 1'b1, 1'b1, RESET_RELEASE);
            repeat (3) offer(1'b1, 1'b1);
            drain("reset");
        end
    endtask

    // random stalls, up drops and resets
    function automatic integer percent_of(input integer choice);
        case (choice)
            0: percent_of = 100;
            1: percent_of = 95;
            2: percent_of = 75;
            3: percent_of = 50;
            4: percent_of = 25;
            default: percent_of = 5;
        endcase
    endfunction

    task automatic random_traffic;
        integer in_percent, out_percent;
        integer block_left, up_low_left, reset_left;
        bit     valid, ready, open;
        begin
            block_left = 0;
            up_low_left = 0;
            reset_left = 0;
            random_start = delivered;
            while (delivered - random_start < RANDOM_WORDS) begin
                if (block_left == 0) begin
                    in_percent  = percent_of($urandom % 6);
                    out_percent = percent_of($urandom % 6);
                    block_left  = 128 + $urandom % 896;
                end
                block_left = block_left - 1;

                valid = ($urandom % 100) < in_percent;
                ready = ($urandom % 100) < out_percent;
                open = 1'b1;
                if (up_low_left != 0) begin
                    open = 1'b0;
                    up_low_left = up_low_left - 1;
                end else if ($urandom % UP_DROP_ONE_IN == 0) begin
                    open = 1'b0;
                    up_low_left = $urandom % 3;
                end

                if (reset_left == 0 && $urandom % RESET_ONE_IN == 0) begin
                    drive(valid, word_of(next_word), ready, open, RESET_ASSERT);
                    reset_left = 1 + $urandom % 3;
                end else if (reset_left == 1) begin
                    drive(valid, word_of(next_word), ready, open, RESET_RELEASE);
                    reset_left = 0;
                end else begin
                    if (reset_left != 0) reset_left = reset_left - 1;
                    tick(valid, word_of(next_word), ready, open);
                end
                if (edge_take) next_word = next_word + 1;
            end
            if (!rst_n)
                drive(1'b0, noise(), 1'b0, 1'b1, RESET_RELEASE);
            drain("random");
        end
    endtask

    // phases
    initial begin
        tick(1'b0, noise(), 1'b0, 1'b1);
        monitor_on = 1'b1;
        repeat (2) tick(1'b1, noise(), 1'b1, 1'b1);
        drive(1'b0, noise(), 1'b0, 1'b1, RESET_RELEASE);
        tick(1'b0, noise(), 1'b0, 1'b1);

        full_rate();
        capacity();
        up_drops_directed();
        reset_directed();
        full_rate();
        random_traffic();
        monitor_on = 1'b0;

        $display("tb_eth_tx_slice: %0d words taken, %0d given (%0d in the random run), %0d dropped",
                 taken, delivered, delivered - random_start, dropped);
        $display("tb_eth_tx_slice: %0d edges with up low (%0d holding one word, %0d holding two), %0d resets (%0d holding words)",
                 up_drops, drops_one, drops_two, reset_count, resets_holding);
        $display("tb_eth_tx_slice: %0d stalled edges, %0d edges taking and giving", stall_holds, full_edges);

        // the random run must reach every case that it is there for
        if (delivered - random_start < 100_000)
            fail($sformatf("random run of %0d words, below 100,000", delivered - random_start));
        if (drops_one < 20 || drops_two < 20)
            fail("random run: fewer than 20 drops with one or with two words held");
        if (resets_holding < 3)
            fail("random run: fewer than 3 resets with words held");
        if (stall_holds < 10_000 || full_edges < 10_000)
            fail("random run: fewer than 10,000 stalled or 10,000 full-rate edges");

        if (errors == 0)
            $display("PASS tb_eth_tx_slice");
        else
            $display("FAIL tb_eth_tx_slice: %0d errors", errors);
        $finish;
    end

    initial begin
        repeat (TIMEOUT_CYCLES) @(posedge clk);
        $display("FAIL tb_eth_tx_slice: time-out after %0d cycles", TIMEOUT_CYCLES);
        $finish;
    end

endmodule
