// vq_memarb against the tile memory port rules, random traffic and returns

`timescale 1ns / 1ps
`include "capua_defs.vh"

module tb_spec_memarb;

    localparam int N = 12;
    localparam int REQUESTS = 400;          // per requester
    localparam int REUSER = 5;              // always uses tag 0x50

    logic clk = 1'b0;
    always #10 clk = ~clk;
    logic rst_n = 1'b1;

    // requester ports
    logic [N-1:0]     rq_valid = '0, rq_write = '0, rq_last = '0;
    logic [N*64-1:0]  rq_addr = '0;
    logic [N*9-1:0]   rq_len = '0;
    logic [N*8-1:0]   rq_tag = '0;
    logic [N*128-1:0] rq_data = '0;
    wire  [N-1:0]     rq_ready, rs_valid;
    logic [N-1:0]     rs_ready = '0;
    wire  [7:0]       rs_tag;
    wire              rs_ack, rs_err, rs_last;
    wire  [127:0]     rs_data;

    // memory port
    wire              mreq_valid, mreq_write, mreq_last;
    wire  [63:0]      mreq_addr;
    wire  [8:0]       mreq_len;
    wire  [7:0]       mreq_tag;
    wire  [127:0]     mreq_data;
    logic             mreq_ready = 1'b0;
    logic             mrsp_valid = 1'b0, mrsp_ack = 1'b0, mrsp_err = 1'b0, mrsp_last = 1'b0;
    logic [7:0]       mrsp_tag = '0;
    logic [127:0]     mrsp_data = '0;
    wire              mrsp_ready;

    vq_memarb #(.N(N)) dut (
        .clk(clk), .rst_n(rst_n),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_write(rq_write), .rq_addr(rq_addr),
        .rq_len(rq_len), .rq_tag(rq_tag), .rq_data(rq_data), .rq_last(rq_last),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_tag(rs_tag), .rs_ack(rs_ack), .rs_err(rs_err),
        .rs_data(rs_data), .rs_last(rs_last),
        .mreq_valid(mreq_valid), .mreq_ready(mreq_ready), .mreq_write(mreq_write), .mreq_addr(mreq_addr),
        .mreq_len(mreq_len), .mreq_tag(mreq_tag), .mreq_data(mreq_data), .mreq_last(mreq_last),
        .mrsp_valid(mrsp_valid), .mrsp_ready(mrsp_ready), .mrsp_tag(mrsp_tag), .mrsp_ack(mrsp_ack),
        .mrsp_err(mrsp_err), .mrsp_data(mrsp_data), .mrsp_last(mrsp_last)
    );

    int errors = 0;
    function automatic void error(string what);
        errors++;
        if (errors <= 30)
            $display("%0t ERROR %s", $time, what);
    endfunction

    typedef struct packed {
        logic         write;
        logic [63:0]  addr;
        logic [8:0]   len;
        logic [7:0]   tag;
        logic [127:0] data;
        logic         last;
    } req_beat_t;

    typedef struct packed {
        logic [7:0]   tag;
        logic         ack;
        logic         err;
        logic [127:0] data;
        logic         last;
    } rsp_beat_t;

    typedef struct packed {
        logic         write;
        logic [63:0]  addr;
        logic [8:0]   len;
        logic [7:0]   tag;
        int           due;
    } done_t;

    function automatic int port_of(logic [7:0] tag);
        return tag[7:4] >= 12 ? int'(tag[7:4]) - 12 : int'(tag[7:4]);
    endfunction

    function automatic int beats_of(logic [63:0] addr, logic [8:0] len);
        return (int'(addr[3:0]) + int'(len) + 15) / 16;
    endfunction

    // Per-port FIFOs are rings, because arrays of queues lose entries on
    // pop_front and delete(index) in this Verilator release.
    localparam int DEPTH = 64;

    req_beat_t pending_ring [N][DEPTH];     // beats still to offer
    req_beat_t handed_ring  [N][DEPTH];     // beats taken by the arbiter, not yet at memory
    rsp_beat_t routed_ring  [N][DEPTH];     // response beats from memory, not yet delivered
    int pending_head [N], pending_count [N];
    int handed_head  [N], handed_count  [N];
    int routed_head  [N], routed_count  [N];

    function automatic void pending_push(int p, req_beat_t beat);
        pending_ring[p][(pending_head[p] + pending_count[p]) % DEPTH] = beat;
        pending_count[p]++;
    endfunction

    function automatic req_beat_t pending_pop(int p);
        req_beat_t beat = pending_ring[p][pending_head[p]];
        pending_head[p] = (pending_head[p] + 1) % DEPTH;
        pending_count[p]--;
        return beat;
    endfunction

    function automatic void handed_push(int p, req_beat_t beat);
        if (handed_count[p] == DEPTH)
            $fatal(1, "testbench: handed ring of port %0d full", p);
        handed_ring[p][(handed_head[p] + handed_count[p]) % DEPTH] = beat;
        handed_count[p]++;
    endfunction

    function automatic req_beat_t handed_pop(int p);
        req_beat_t beat = handed_ring[p][handed_head[p]];
        handed_head[p] = (handed_head[p] + 1) % DEPTH;
        handed_count[p]--;
        return beat;
    endfunction

    function automatic void routed_push(int p, rsp_beat_t beat);
        if (routed_count[p] == DEPTH)
            $fatal(1, "testbench: routed ring of port %0d full", p);
        routed_ring[p][(routed_head[p] + routed_count[p]) % DEPTH] = beat;
        routed_count[p]++;
    endfunction

    function automatic rsp_beat_t routed_pop(int p);
        rsp_beat_t beat = routed_ring[p][routed_head[p]];
        routed_head[p] = (routed_head[p] + 1) % DEPTH;
        routed_count[p]--;
        return beat;
    endfunction

    // requester state
    int        generated [N];
    int        gap [N];
    bit        mid_write [N];
    int        req_open [N][256];   // requests the requester has out, per tag
    int        offered_busy = 0;    // requests first offered while their tag was out at memory
    int        write_contention = 0;

    // memory state
    bit        outstanding [256];
    done_t     done [$];
    rsp_beat_t rsp_queue [$];
    bit        in_request = 1'b0;
    req_beat_t first_beat;
    int        requests_seen = 0, responses_sent = 0, responses_delivered = 0;
    int        max_outstanding = 0;
    int        cycle = 0;

    // previous cycle, for the stream rules on the arbiter outputs
    bit        mreq_stalled = 1'b0;
    req_beat_t mreq_prev;
    logic [N-1:0] rs_stalled = '0;
    rsp_beat_t rs_prev;

    function automatic void new_request(int p);
        req_beat_t beat;
        logic [3:0] rid;
        int count;
        rid = (p < 4 && $urandom_range(1)) ? 4'(12 + p) : 4'(p);
        beat.tag = {rid, p == REUSER ? 4'd0 : 4'($urandom_range(3))};
        beat.write = $urandom_range(1);
        beat.addr = {$urandom, $urandom};
        beat.addr[63] = $urandom_range(9) == 0;        // outside memory: error response
        beat.len = 9'($urandom_range(256 - int'(beat.addr[7:0]) - 1) + 1);
        count = beat.write ? beats_of(beat.addr, beat.len) : 1;
        for (int b = 0; b < count; b++) begin
            beat.data = {$urandom, $urandom, $urandom, $urandom};
            beat.last = b == count - 1;
            pending_push(p, beat);
        end
        generated[p]++;
        if (outstanding[beat.tag])
            offered_busy++;
    endfunction

    int seed;
    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
    end

    always @(posedge clk) begin
        cycle++;
        if (rst_n) begin
            // stream rules on what the arbiter drives
            if (mreq_stalled && (!mreq_valid ||
                    {mreq_write, mreq_addr, mreq_len, mreq_tag, mreq_data, mreq_last} != mreq_prev))
                error("mreq beat withdrawn or changed while not accepted");
            mreq_stalled = mreq_valid && !mreq_ready;
            mreq_prev = {mreq_write, mreq_addr, mreq_len, mreq_tag, mreq_data, mreq_last};
            if ((rs_stalled & ~rs_valid) != '0 ||
                    (rs_stalled != '0 && {rs_tag, rs_ack, rs_err, rs_data, rs_last} != rs_prev))
                error("rs beat withdrawn or changed while not accepted");
            rs_stalled = rs_valid & ~rs_ready;
            rs_prev = {rs_tag, rs_ack, rs_err, rs_data, rs_last};
            if (!$onehot0(rs_valid))
                error($sformatf("rs_valid 0x%03h on more than one port", rs_valid));

            // requester side: beats taken by the arbiter
            for (int p = 0; p < N; p++)
                if (rq_valid[p] && rq_ready[p]) begin
                    req_beat_t beat;
                    beat = pending_pop(p);
                    if (!mid_write[p])
                        req_open[p][beat.tag]++;
                    mid_write[p] = !beat.last;
                    handed_push(p, beat);
                end

            // memory side: request beats
            if (mreq_valid && mreq_ready) begin
                req_beat_t got;
                int p;
                got = {mreq_write, mreq_addr, mreq_len, mreq_tag, mreq_data, mreq_last};
                p = port_of(mreq_tag);
                if (in_request && (got.tag != first_beat.tag || !first_beat.write))
                    error($sformatf("tag %02h beat inside the write of tag %02h", got.tag, first_beat.tag));
                if (!in_request) begin
                    if (outstanding[got.tag])
                        error($sformatf("tag %02h issued at the memory port while outstanding", got.tag));
                    outstanding[got.tag] = 1'b1;
                    first_beat = got;
                    requests_seen++;
                end
                if (handed_count[p] == 0)
                    error($sformatf("memory beat of tag %02h that port %0d never offered", got.tag, p));
                else begin
                    req_beat_t want;
                    want = handed_pop(p);
                    if (got != want)
                        error($sformatf("memory beat of tag %02h differs from port %0d's next beat: got %0d %h %0d %02h %h %0d, expected %0d %h %0d %02h %h %0d",
                                        got.tag, p, got.write, got.addr, got.len, got.tag, got.data, got.last,
                                        want.write, want.addr, want.len, want.tag, want.data, want.last));
                end
                in_request = !got.last;
                if (got.last) begin
                    done_t d;
                    d.write = first_beat.write;
                    d.addr = first_beat.addr;
                    d.len = first_beat.len;
                    d.tag = first_beat.tag;
                    d.due = cycle + $urandom_range(80);
                    done.push_back(d);
                end
            end

            // memory side: response beats taken
            if (mrsp_valid && mrsp_ready) begin
                rsp_beat_t beat;
                beat = rsp_queue.pop_front();
                routed_push(port_of(beat.tag), beat);
                if (beat.last) begin
                    outstanding[beat.tag] = 1'b0;
                    responses_sent++;
                end
            end

            // requester side: responses
            for (int p = 0; p < N; p++)
                if (rs_valid[p] && rs_ready[p]) begin
                    rsp_beat_t got, want;
                    got = {rs_tag, rs_ack, rs_err, rs_data, rs_last};
                    if (routed_count[p] == 0)
                        error($sformatf("port %0d got a response beat, tag %02h, not sent to it", p, rs_tag));
                    else begin
                        want = routed_pop(p);
                        if (got != want)
                            error($sformatf("port %0d response beat tag %02h last %0d, expected tag %02h last %0d or data differs",
                                            p, got.tag, got.last, want.tag, want.last));
                    end
                    if (req_open[p][rs_tag] == 0)
                        error($sformatf("port %0d response for tag %02h it has not out", p, rs_tag));
                    else if (rs_last)
                        req_open[p][rs_tag]--;
                    if (rs_last)
                        responses_delivered++;
                end

            // memory side: next response, contiguous, any order between tags
            if (rsp_queue.size() == 0 && done.size() != 0 && $urandom_range(3) != 0) begin
                int pick;
                pick = $urandom_range(done.size() - 1);
                if (done[pick].due <= cycle) begin
                    done_t d;
                    int count;
                    d = done[pick];
                    done.delete(pick);
                    count = (d.write || d.addr[63]) ? 1 : beats_of(d.addr, d.len);
                    for (int b = 0; b < count; b++)
                        rsp_queue.push_back({d.tag, d.write, d.addr[63],
                                             {$urandom, $urandom, $urandom, $urandom}, b == count - 1});
                end
            end
            mrsp_valid <= rsp_queue.size() != 0;
            if (rsp_queue.size() != 0)
                {mrsp_tag, mrsp_ack, mrsp_err, mrsp_data, mrsp_last} <= rsp_queue[0];
            mreq_ready <= $urandom_range(9) < 7;

            // requester side: next offers and response readiness
            begin
                int open_count, writes_offered;
                open_count = 0;
                writes_offered = 0;
                for (int t = 0; t < 256; t++)
                    open_count += outstanding[t];
                if (open_count > max_outstanding)
                    max_outstanding = open_count;
                for (int p = 0; p < N; p++) begin
                    bit held;
                    held = rq_valid[p] && !rq_ready[p];
                    if (!held) begin
                        if (pending_count[p] == 0 && generated[p] < REQUESTS && gap[p] == 0) begin
                            new_request(p);
                            gap[p] = $urandom_range(3) == 0 ? $urandom_range(20) : 0;
                        end
                        if (gap[p] > 0)
                            gap[p]--;
                        // a write may pause between its beats
                        if (pending_count[p] != 0 && $urandom_range(7) != 0) begin
                            req_beat_t beat;
                            beat = pending_ring[p][pending_head[p]];
                            rq_valid[p] <= 1'b1;
                            rq_write[p] <= beat.write;
                            rq_addr[p*64 +: 64] <= beat.addr;
                            rq_len[p*9 +: 9] <= beat.len;
                            rq_tag[p*8 +: 8] <= beat.tag;
                            rq_data[p*128 +: 128] <= beat.data;
                            rq_last[p] <= beat.last;
                            writes_offered += beat.write;
                        end else
                            rq_valid[p] <= 1'b0;
                    end else
                        writes_offered += rq_write[p];
                    rs_ready[p] <= $urandom_range(4) != 0;
                end
                if (writes_offered > 1)
                    write_contention++;
            end
        end
    end

    function automatic bit all_done();
        if (done.size() != 0 || rsp_queue.size() != 0 || in_request)
            return 0;
        for (int p = 0; p < N; p++)
            if (generated[p] < REQUESTS || pending_count[p] != 0 || handed_count[p] != 0 ||
                    routed_count[p] != 0)
                return 0;
        return 1;
    endfunction

    initial begin
        int waited;
        @(posedge rst_n);
        waited = 0;
        while (!all_done() && waited < 400000) begin
            @(posedge clk);
            waited++;
        end
        repeat (4) @(posedge clk);
        if (!all_done())
            error($sformatf("traffic did not drain: %0d requests seen, %0d responses sent, %0d delivered",
                            requests_seen, responses_sent, responses_delivered));
        for (int p = 0; p < N; p++)
            for (int t = 0; t < 256; t++)
                if (req_open[p][t] != 0)
                    error($sformatf("port %0d tag %02h still has %0d requests out", p, t, req_open[p][t]));
        if (requests_seen != N * REQUESTS || responses_delivered != N * REQUESTS)
            error($sformatf("%0d requests at memory and %0d responses delivered, expected %0d",
                            requests_seen, responses_delivered, N * REQUESTS));

        // the scenario must have reached the cases it is about
        if (offered_busy < 100)
            error($sformatf("only %0d requests offered with their tag outstanding", offered_busy));
        if (write_contention < 100)
            error($sformatf("only %0d cycles with writes offered on several ports", write_contention));
        if (max_outstanding < 16)
            error($sformatf("at most %0d tags outstanding", max_outstanding));

        $display("memarb: %0d requests, %0d offered with their tag outstanding, %0d cycles of write contention, up to %0d outstanding, seed %0d",
                 requests_seen, offered_busy, write_contention, max_outstanding, seed);
        if (errors == 0)
            $display("PASS tb_spec_memarb");
        else
            $display("FAIL tb_spec_memarb: %0d errors", errors);
        $finish;
    end

endmodule
