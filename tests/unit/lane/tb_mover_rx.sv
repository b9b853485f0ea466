// vq_mover RX smoke test: frames into random writable chains, overflow, flush and stop
`timescale 1ns/1ps
`include "capua_defs.vh"

module tb_mover_rx;
    localparam MEM_BITS = 18;
    localparam WALKS = 1200;
    localparam FRAMES = 1400;
    localparam RATE_N = 300;
    localparam MAXSEG = 12;

    reg clk = 0, rst_n = 0;
    always #10 clk = ~clk;

    reg wk_valid = 0, wk_write = 0, wk_last = 0, wk_error = 0;
    reg [9:0] wk_queue = 0; reg [15:0] wk_head = 0; reg [7:0] wk_seq = 0;
    reg [63:0] wk_addr = 0; reg [31:0] wk_len = 0;
    wire wk_ready;
    wire cp_valid, cp_error; reg cp_ready = 0;
    wire [9:0] cp_queue; wire [15:0] cp_head; wire [7:0] cp_seq; wire [31:0] cp_len; wire [3:0] cp_err_code;
    wire rq_valid, rq_write, rq_last; wire rq_ready;
    wire [63:0] rq_addr; wire [8:0] rq_len; wire [7:0] rq_tag; wire [127:0] rq_data;
    wire rs_valid, rs_ack, rs_err, rs_last, rs_ready; wire [7:0] rs_tag; wire [127:0] rs_data;
    reg rx_valid = 0, rx_last = 0, rx_flush = 0; reg [31:0] rx_data = 0; reg [1:0] rx_bytes = 0;
    wire rx_ready, rx_flush_ack;
    reg stop_valid = 0; reg [9:0] stop_queue = 0;
    wire stop_idle, busy, trc_valid; wire [47:0] trc_event;
    wire tx_valid, tx_last, tx_abort, tx_flush_ack; wire [31:0] tx_data; wire [1:0] tx_bytes;

    wire clk_en = busy || wk_valid || cp_ready || rq_ready || rs_valid || rx_valid || rx_flush || stop_valid;

    vq_mover #(.LANE(1)) dut (
        .clk(clk), .rst_n(rst_n), .clk_en(clk_en), .busy(busy),
        .wk_valid(wk_valid), .wk_ready(wk_ready), .wk_queue(wk_queue), .wk_head(wk_head), .wk_seq(wk_seq),
        .wk_addr(wk_addr), .wk_len(wk_len), .wk_write(wk_write), .wk_last(wk_last), .wk_error(wk_error),
        .wk_err_code(4'd0),
        .cp_valid(cp_valid), .cp_ready(cp_ready), .cp_queue(cp_queue), .cp_head(cp_head), .cp_seq(cp_seq),
        .cp_len(cp_len), .cp_error(cp_error), .cp_err_code(cp_err_code),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_write(rq_write), .rq_addr(rq_addr), .rq_len(rq_len),
        .rq_tag(rq_tag), .rq_data(rq_data), .rq_last(rq_last),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_tag(rs_tag), .rs_ack(rs_ack), .rs_err(rs_err),
        .rs_data(rs_data), .rs_last(rs_last),
        .tx_valid(tx_valid), .tx_ready(1'b1), .tx_data(tx_data), .tx_bytes(tx_bytes), .tx_last(tx_last),
        .tx_abort(tx_abort), .tx_flush(1'b0), .tx_flush_ack(tx_flush_ack),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_bytes(rx_bytes), .rx_last(rx_last),
        .rx_flush(rx_flush), .rx_flush_ack(rx_flush_ack), .link_up(1'b1),
        .stop_valid(stop_valid), .stop_queue(stop_queue), .stop_idle(stop_idle),
        .trc_valid(trc_valid), .trc_event(trc_event)
    );

    lane_mem #(.MEM_BITS(MEM_BITS)) mem (
        .clk(clk), .rst_n(rst_n),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_write(rq_write), .rq_addr(rq_addr), .rq_len(rq_len),
        .rq_tag(rq_tag), .rq_data(rq_data), .rq_last(rq_last),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_tag(rs_tag), .rs_ack(rs_ack), .rs_err(rs_err),
        .rs_data(rs_data), .rs_last(rs_last)
    );

    integer errors = 0;

    // walks

    integer    nwalks = 0;
    reg [9:0]  w_queue [0:WALKS-1];
    reg [15:0] w_head  [0:WALKS-1];
    reg        w_err   [0:WALKS-1];
    reg        w_mem   [0:WALKS-1];      // a payload write fails
    integer    w_nseg  [0:WALKS-1];
    integer    w_cap   [0:WALKS-1];
    reg [63:0] w_addr  [0:WALKS-1][0:MAXSEG-1];
    reg [31:0] w_len   [0:WALKS-1][0:MAXSEG-1];
    reg        w_wr    [0:WALKS-1][0:MAXSEG-1];

    // capacity 0 makes an error token; segments are laid out in an 8 KB region
    task automatic add_walk(input integer cap, input integer style);
        integer s, left, l, base, at;
        begin
            w_queue[nwalks] = {$random} % 4; w_head[nwalks] = $random;
            w_err[nwalks] = cap == 0; w_mem[nwalks] = 0; w_nseg[nwalks] = 0; w_cap[nwalks] = cap;
            base = (nwalks % 32) * 8192; at = base + {$random} % 64;
            if (cap == 0) begin
                w_nseg[nwalks] = 1; w_addr[nwalks][0] = 0; w_len[nwalks][0] = 0; w_wr[nwalks][0] = 0;
            end else begin
                left = cap; s = 0;
                while (left > 0) begin
                    if (style == 0 || s >= MAXSEG - 3) l = left;
                    else l = 1 + {$random} % left;
                    if (style == 2 && s < MAXSEG - 3 && ({$random} % 3 == 0)) begin
                        // readable and empty segments are skipped
                        w_addr[nwalks][s] = at; w_len[nwalks][s] = 30; w_wr[nwalks][s] = 0; s = s + 1;
                        w_addr[nwalks][s] = at; w_len[nwalks][s] = 0; w_wr[nwalks][s] = 1; s = s + 1;
                    end
                    w_addr[nwalks][s] = at; w_len[nwalks][s] = l; w_wr[nwalks][s] = 1;
                    at = at + l + {$random} % 40;
                    left = left - l; s = s + 1;
                end
                w_nseg[nwalks] = s;
            end
            nwalks = nwalks + 1;
        end
    endtask

    // frames

    integer nframes = 0;
    integer f_len [0:FRAMES-1];
    reg     f_cut [0:FRAMES-1];       // flushed in mid-frame
    reg [7:0] f_byte [0:FRAMES-1][0:1517];

    task automatic add_frame(input integer len);
        integer k;
        begin
            f_len[nframes] = len; f_cut[nframes] = 0;
            for (k = 0; k < len; k = k + 1) f_byte[nframes][k] = $random;
            nframes = nframes + 1;
        end
    endtask

    // walk driver

    integer drv_w = 0, drv_s = 0, gap_pct = 20;
    reg s_wk;
    always @(posedge clk) begin
        s_wk = wk_valid && wk_ready;
        #1;
        if (s_wk) begin
            drv_s = drv_s + 1;
            if (drv_s == w_nseg[drv_w]) begin drv_s = 0; drv_w = drv_w + 1; end
            wk_valid = 0;
        end
        if (!wk_valid && drv_w < nwalks && ({$random} % 100) >= gap_pct) begin
            wk_valid = 1;
            wk_queue = w_queue[drv_w]; wk_head = w_head[drv_w]; wk_seq = drv_w;
            wk_error = w_err[drv_w]; wk_last = drv_s == w_nseg[drv_w] - 1;
            wk_addr = w_addr[drv_w][drv_s]; wk_len = w_len[drv_w][drv_s]; wk_write = w_wr[drv_w][drv_s];
        end
    end

    // frame source

    integer src_f = 0, src_b = 0, rx_gap = 20, flush_pct = 0, k;
    reg s_rx, s_ack;
    always @(posedge clk) begin
        s_rx = rx_valid && rx_ready; s_ack = rx_flush_ack;
        #1;
        if (s_ack) rx_flush = 0;
        if (s_rx) begin
            src_b = src_b + 4;
            if (src_b >= f_len[src_f]) begin src_b = 0; src_f = src_f + 1; end
            rx_valid = 0;
        end
        // A flush in mid-frame discards the rest of that frame.
        if (rst_n && src_b > 0 && ({$random} % 1000) < flush_pct) begin
            rx_flush = 1; rx_valid = 0;
            f_cut[src_f] = 1; src_b = 0; src_f = src_f + 1;
        end
        if (!rx_valid && !rx_flush && rst_n && src_f < nframes && ({$random} % 100) >= rx_gap) begin
            rx_valid = 1;
            for (k = 0; k < 4; k = k + 1) rx_data[k*8 +: 8] = f_byte[src_f][(src_b + k) % 1518];
            rx_last = src_b + 4 >= f_len[src_f];
            rx_bytes = rx_last ? f_len[src_f] - src_b - 1 : 0;
        end
    end

    // expected pairing of frames with walks, and checks on each completion

    integer cp_n = 0, pair_f = 0, drops = 0, cp_pct = 90, fr, ws, off, at, hb;
    reg [7:0] c_seq; reg [9:0] c_queue; reg [15:0] c_head; reg [31:0] c_len; reg c_err, s_cp;
    reg [3:0] c_code;
    integer mem_errs = 0;
    reg [7:0] want;
    always @(posedge clk) begin
        s_cp = cp_valid && cp_ready;
        c_seq = cp_seq; c_queue = cp_queue; c_head = cp_head; c_len = cp_len; c_err = cp_error; c_code = cp_err_code;
        #1;
        if (s_cp) begin
            // a failed payload write completes with an error, WERR_MEM and length 0
            if (c_seq !== cp_n[7:0] || c_queue !== w_queue[cp_n] || c_head !== w_head[cp_n] ||
                c_err !== (w_err[cp_n] || w_mem[cp_n]) ||
                (c_err && c_code !== (w_mem[cp_n] ? `WERR_MEM : `WERR_NONE))) begin
                $display("ERROR: completion %0d: seq %0d queue %0d head %h err %b code %0d, expected queue %0d head %h err %b memory error %b",
                         cp_n, c_seq, c_queue, c_head, c_err, c_code, w_queue[cp_n], w_head[cp_n], w_err[cp_n],
                         w_mem[cp_n]);
                errors = errors + 1;
            end else if (w_mem[cp_n]) begin
                mem_errs = mem_errs + 1;
                if (c_len !== 0) begin
                    $display("ERROR: walk %0d with a failed write completed with %0d bytes", cp_n, c_len);
                    errors = errors + 1;
                end
                while (pair_f < nframes && (f_cut[pair_f] || f_len[pair_f] + 12 > w_cap[cp_n])) begin
                    if (!f_cut[pair_f]) drops = drops + 1;
                    pair_f = pair_f + 1;
                end
                pair_f = pair_f + 1;
            end else if (!w_err[cp_n]) begin
                // skip frames that were flushed or did not fit this walk
                while (pair_f < nframes && (f_cut[pair_f] || f_len[pair_f] + 12 > w_cap[cp_n])) begin
                    if (!f_cut[pair_f]) drops = drops + 1;
                    pair_f = pair_f + 1;
                end
                fr = pair_f; pair_f = pair_f + 1;
                if (c_len !== f_len[fr] + 12) begin
                    $display("ERROR: walk %0d completed with %0d bytes, frame %0d has %0d", cp_n, c_len, fr, f_len[fr]);
                    errors = errors + 1;
                end
                // header and frame in the writable segments, visible at completion
                off = 0;
                for (ws = 0; ws < w_nseg[cp_n]; ws = ws + 1)
                    if (w_wr[cp_n][ws])
                        for (hb = 0; hb < w_len[cp_n][ws] && off < f_len[fr] + 12; hb = hb + 1) begin
                            want = off < 12 ? (off == 10 ? 8'd1 : 8'd0) : f_byte[fr][off - 12];
                            at = w_addr[cp_n][ws] + hb;
                            if (mem.bytes[at] !== want && errors < 20) begin
                                $display("ERROR: walk %0d byte %0d at %h is %h, expected %h", cp_n, off, at,
                                         mem.bytes[at], want);
                                errors = errors + 1;
                            end
                            off = off + 1;
                        end
            end
            cp_n = cp_n + 1;
        end
        cp_ready = ({$random} % 100) < cp_pct;
    end

    always @(posedge clk)
        if (errors > 20) begin
            $display("FAIL after %0d errors", errors);
            $finish;
        end

    integer drop_events = 0;
    always @(posedge clk) if (clk_en && trc_valid && trc_event[47:42] == 6'd16) drop_events = drop_events + 1;

    integer i, t0, t1, rate;
    initial begin
        for (i = 0; i < (1 << MEM_BITS); i = i + 1) mem.bytes[i] = 8'hee;

        // line rate: 64-byte frames into one 2 KB buffer each, 4 us round trip
        for (i = 0; i < RATE_N; i = i + 1) begin add_walk(2048, 0); add_frame(64); end
        mem.min_lat = 200; mem.max_lat = 200; mem.stall_pct = 0;
        cp_pct = 100; gap_pct = 0; rx_gap = 0;
        repeat (3) @(posedge clk);
        rst_n = 1;
        wait (cp_n == 20); t0 = $time;
        wait (cp_n == RATE_N); t1 = $time;
        rate = (t1 - t0) / 2 / (RATE_N - 20);
        $display("rate: %0d.%0d cycles per 64-byte frame at a 200-cycle round trip", rate / 10, rate % 10);
        if (rate > 336) begin $display("ERROR: 64-byte frames slower than line rate"); errors = errors + 1; end

        // random chains, some too small for their frame, error tokens
        mem.min_lat = 1; mem.max_lat = 200; mem.stall_pct = 25;
        cp_pct = 90; gap_pct = 20; rx_gap = 20;
        for (i = 0; i < 400; i = i + 1) begin
            if ({$random} % 10 == 0) add_walk(0, 0);
            if ({$random} % 8 == 0) begin
                // a walk too small for the first frame, which is dropped, and
                // big enough for the second
                add_walk(12 + 40 + {$random} % 20, {$random} % 3);
                add_frame(61 + {$random} % 1400);
                add_frame(1 + {$random} % 40);
            end else begin
                add_frame(({$random} % 4 == 0) ? 1 + {$random} % 1518 : 1 + {$random} % 200);
                add_walk(12 + f_len[nframes-1] + {$random} % 100, {$random} % 3);
            end
        end
        wait (src_f == nframes);
        // flushes in mid-frame
        flush_pct = 3;
        for (i = 0; i < 250; i = i + 1) begin
            add_frame(1 + {$random} % 600);
            add_walk(620, {$random} % 3);
        end
        wait (src_f == nframes);
        flush_pct = 0;
        // a flush between frames is acknowledged and drops nothing
        repeat (50) @(posedge clk); #1 rx_flush = 1;
        repeat (10) @(posedge clk);
        if (rx_flush) begin $display("ERROR: idle flush not acknowledged"); errors = errors + 1; end
        // Frames that no longer have a walk are added so the remaining walks complete.
        while (cp_n < nwalks - 1) begin
            if (nframes == FRAMES) begin $display("ERROR: out of frames"); $finish; end
            add_frame(40);
            wait (src_f == nframes || cp_n >= nwalks - 1);
        end
        repeat (2000) @(posedge clk);
        // the walk left holding a buffer completes as discarded when its queue stops
        if (cp_n != nwalks - 1 && !(cp_n == nwalks)) begin
            $display("ERROR: %0d of %0d walks completed, %0d of %0d frames sent, %0d walks driven", cp_n, nwalks, src_f, nframes, drv_w); errors = errors + 1;
        end
        @(posedge clk); #1;
        add_walk(500, 0);
        add_walk(0, 0);
        stop_queue = w_queue[cp_n]; stop_valid = 1;
        w_err[cp_n] = 1;
        repeat (2) @(posedge clk);
        wait (cp_n == nwalks);
        repeat (5) @(posedge clk);
        if (!stop_idle) begin $display("ERROR: stop_idle low after the stop"); errors = errors + 1; end
        stop_valid = 0;

        // a frame left over from the filling above gets a walk of its own
        if (src_f < nframes) begin
            add_walk(2048, 0);
            wait (cp_n == nwalks);
        end
        // Writes that fail: a header into a buffer outside memory, a frame
        // that runs from a good segment into one outside memory, and a frame
        // that ends before the bad segment and completes normally.
        add_frame(100);
        add_walk(200, 0);
        w_addr[nwalks-1][0] = 64'h4_0000 + 64'h100;
        w_mem[nwalks-1] = 1;
        add_frame(100);
        add_walk(600, 0);
        w_nseg[nwalks-1] = 2;
        w_len[nwalks-1][0] = 40;
        w_addr[nwalks-1][1] = 64'h4_0000 + 64'h1000; w_len[nwalks-1][1] = 560; w_wr[nwalks-1][1] = 1;
        w_mem[nwalks-1] = 1;
        add_frame(20);
        add_walk(600, 0);
        w_nseg[nwalks-1] = 2;
        w_len[nwalks-1][0] = 40;
        w_addr[nwalks-1][1] = 64'h4_0000 + 64'h2000; w_len[nwalks-1][1] = 560; w_wr[nwalks-1][1] = 1;
        wait (cp_n == nwalks);

        repeat (50) @(posedge clk);
        if (busy) begin $display("ERROR: busy with nothing to do"); errors = errors + 1; end
        errors = errors + mem.errors;
        $display("mover rx: %0d walks, %0d frames, %0d dropped for space, %0d drop events, %0d memory errors, %0d writes, max %0d open, %0d errors",
                 nwalks, nframes, drops, drop_events, mem_errs, mem.writes, mem.max_open, errors);
        if (drops == 0) begin $display("ERROR: no frame overflowed its walk"); errors = errors + 1; end
        if (mem_errs != 2) begin $display("ERROR: %0d of 2 failed writes reported", mem_errs); errors = errors + 1; end
        if (errors == 0) $display("PASS"); else $display("FAIL");
        $finish;
    end

    initial begin
        #(20 * 4000000);
        $display("ERROR: time-out with %0d of %0d walks completed, %0d of %0d frames sent", cp_n, nwalks, src_f, nframes);
        $display("FAIL");
        $finish;
    end
endmodule
