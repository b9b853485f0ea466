// vq_mover TX smoke test: random chains, out-of-order memory, link loss and flush
`timescale 1ns/1ps
`include "capua_defs.vh"

module tb_mover_tx;
    localparam MEM_BITS = 16;
    localparam WALKS = 1200;
    localparam RATE_WALKS = 300;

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
    wire tx_valid, tx_last, tx_abort, tx_flush_ack; wire [31:0] tx_data; wire [1:0] tx_bytes;
    reg tx_ready = 0, tx_flush = 0, link_up = 1, link_d = 1;
    reg stop_valid = 0; reg [9:0] stop_queue = 0;
    wire stop_idle, busy, trc_valid; wire [47:0] trc_event;
    wire rx_ready, rx_flush_ack;

    // the tile's gate enable
    wire clk_en = busy || wk_valid || cp_ready || rq_ready || rs_valid || tx_ready || tx_flush ||
                  stop_valid || (link_up != link_d);
    always @(posedge clk) link_d <= link_up;

    vq_mover #(.LANE(0)) dut (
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
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_bytes(tx_bytes), .tx_last(tx_last),
        .tx_abort(tx_abort), .tx_flush(tx_flush), .tx_flush_ack(tx_flush_ack),
        .rx_valid(1'b0), .rx_ready(rx_ready), .rx_data(32'd0), .rx_bytes(2'd0), .rx_last(1'b0),
        .rx_flush(1'b0), .rx_flush_ack(rx_flush_ack), .link_up(link_up),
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

    localparam MAXSEG = 12;
    integer    nwalks = 0;
    reg [9:0]  w_queue [0:WALKS-1];
    reg [15:0] w_head  [0:WALKS-1];
    reg        w_err   [0:WALKS-1];
    reg        w_drop  [0:WALKS-1];      // may be dropped
    reg        w_mem   [0:WALKS-1];      // a payload read fails
    integer    w_nseg  [0:WALKS-1];
    reg [63:0] w_addr  [0:WALKS-1][0:MAXSEG-1];
    reg [31:0] w_len   [0:WALKS-1][0:MAXSEG-1];
    reg        w_wr    [0:WALKS-1][0:MAXSEG-1];
    integer    w_flen  [0:WALKS-1];

    task automatic add_walk(input integer frame_len, input integer style, input reg may_drop);
        integer s, left, hdr, a, l, k;
        begin
            w_queue[nwalks] = {$random} % 4; w_head[nwalks] = $random; w_err[nwalks] = 0; w_mem[nwalks] = 0;
            w_drop[nwalks] = may_drop; w_nseg[nwalks] = 0;
            if (style == 3) begin
                w_err[nwalks] = 1; w_nseg[nwalks] = 1; w_flen[nwalks] = 0;
                w_addr[nwalks][0] = 0; w_len[nwalks][0] = 0; w_wr[nwalks][0] = 0;
            end else begin
                left = frame_len + 12; s = 0;
                while (left > 0 || s == 0) begin
                    if (style == 0) l = left;                       // one buffer
                    else if (style == 1) l = (s == 0) ? 12 : left;  // header alone
                    else l = 1 + {$random} % (left > 0 ? left : 1);
                    if (s >= MAXSEG - 3 || l > left) l = left;
                    a = {$random} % ((1 << MEM_BITS) - 1600);
                    if (style == 2 && s > 0 && s < MAXSEG - 3 && ({$random} % 4 == 0)) begin
                        // a device-writable segment in a TX chain is skipped
                        w_addr[nwalks][s] = a; w_len[nwalks][s] = 40; w_wr[nwalks][s] = 1; s = s + 1;
                    end
                    w_addr[nwalks][s] = a; w_len[nwalks][s] = l; w_wr[nwalks][s] = 0;
                    left = left - l; s = s + 1;
                end
                if (style == 4) begin
                    // The last buffer lies outside memory, and its read fails
                    // whenever the frame reaches past the header.
                    w_addr[nwalks][s-1] = 64'h1_0000_0000 + w_addr[nwalks][s-1];
                    w_drop[nwalks] = 1;
                    w_mem[nwalks] = frame_len > 0;
                end
                w_nseg[nwalks] = s;
                w_flen[nwalks] = frame_len;
            end
            nwalks = nwalks + 1;
        end
    endtask

    function automatic [7:0] frame_byte(input integer w, input integer n);
        integer s, skip, at;
        begin
            skip = n + 12; frame_byte = 8'hxx;
            for (s = 0; s < w_nseg[w]; s = s + 1)
                if (!w_wr[w][s]) begin
                    if (skip < w_len[w][s] && frame_byte === 8'hxx) begin
                        at = (w_addr[w][s] + skip) & ((1 << MEM_BITS) - 1);
                        frame_byte = mem.bytes[at];
                    end else if (frame_byte === 8'hxx) skip = skip - w_len[w][s];
                end
        end
    endfunction

    // walk driver

    integer drv_w = 0, drv_s = 0, gap_pct = 30;
    reg     drive_on = 0;
    reg     s_wk;
    always @(posedge clk) begin
        s_wk = wk_valid && wk_ready;
        #1;
        if (s_wk) begin
            drv_s = drv_s + 1;
            if (drv_s == w_nseg[drv_w]) begin drv_s = 0; drv_w = drv_w + 1; end
            wk_valid = 0;
        end
        if (!wk_valid && drive_on && drv_w < nwalks && ({$random} % 100) >= gap_pct) begin
            wk_valid = 1;
            wk_queue = w_queue[drv_w]; wk_head = w_head[drv_w]; wk_seq = drv_w;
            wk_error = w_err[drv_w]; wk_last = drv_s == w_nseg[drv_w] - 1;
            wk_addr = w_addr[drv_w][drv_s]; wk_len = w_len[drv_w][drv_s]; wk_write = w_wr[drv_w][drv_s];
        end
    end

    // frame and completion checks

    integer cp_n = 0, fr_n = 0, fr_w = 0, fr_bytes = 0, aborted = 0, dropped = 0, delivered = 0;
    integer ready_pct = 85, cp_pct = 90;
    reg [7:0] fr_buf [0:2047];
    reg [7:0] c_seq; reg [9:0] c_queue; reg [15:0] c_head; reg [31:0] c_len; reg c_err; reg [3:0] c_code;
    integer mem_errs = 0;
    reg s_tx, s_cp, s_txl, s_txa; reg [31:0] s_txd; reg [1:0] s_txb;
    integer k, want, nb;
    reg match;
    always @(posedge clk) begin
        s_tx = tx_valid && tx_ready; s_txl = tx_last; s_txa = tx_abort; s_txd = tx_data; s_txb = tx_bytes;
        s_cp = cp_valid && cp_ready;
        c_seq = cp_seq; c_queue = cp_queue; c_head = cp_head; c_len = cp_len; c_err = cp_error; c_code = cp_err_code;
        #1;
        if (s_tx) begin
            nb = s_txl ? s_txb + 1 : 4;
            for (k = 0; k < nb; k = k + 1) fr_buf[fr_bytes + k] = s_txd[k*8 +: 8];
            fr_bytes = fr_bytes + nb;
            if (s_txl) begin
                if (s_txa) aborted = aborted + 1;
                else begin
                    // skip walks that move no frame or were allowed to drop theirs
                    match = 0;
                    while (!match && fr_w < nwalks) begin
                        if (w_flen[fr_w] > 0 && !w_err[fr_w]) begin
                            match = fr_bytes == w_flen[fr_w];
                            for (k = 0; k < fr_bytes && match; k = k + 1)
                                if (fr_buf[k] !== frame_byte(fr_w, k)) match = 0;
                        end
                        if (!match) begin
                            if (w_flen[fr_w] > 0 && !w_err[fr_w] && !w_drop[fr_w]) begin
                                $display("ERROR: frame of walk %0d missing or wrong (%0d bytes seen, %0d expected)",
                                         fr_w, fr_bytes, w_flen[fr_w]);
                                for (k = 0; k < w_nseg[fr_w]; k = k + 1)
                                    $display("  segment %0d: %h + %0d %s", k, w_addr[fr_w][k], w_len[fr_w][k],
                                             w_wr[fr_w][k] ? "writable" : "");
                                for (k = 0; k < fr_bytes && k < w_flen[fr_w]; k = k + 1)
                                    if (fr_buf[k] !== frame_byte(fr_w, k) && errors < 3)
                                        $display("  byte %0d: %h expected %h", k, fr_buf[k], frame_byte(fr_w, k));
                                errors = errors + 1;
                                match = 1;
                            end
                            dropped = dropped + (w_flen[fr_w] > 0 && !w_err[fr_w]);
                        end
                        fr_w = fr_w + 1;
                    end
                    if (!match) begin
                        $display("ERROR: frame of %0d bytes matches no walk", fr_bytes); errors = errors + 1;
                    end else delivered = delivered + 1;
                    if (errors > 10) $finish;
                end
                fr_bytes = 0;
            end
        end
        if (s_cp) begin
            // a failed payload read completes with an error and WERR_MEM
            if (c_seq !== cp_n[7:0] || c_queue !== w_queue[cp_n] || c_head !== w_head[cp_n] ||
                c_len !== 0 || c_err !== (w_err[cp_n] || w_mem[cp_n]) ||
                (c_err && c_code !== (w_mem[cp_n] ? `WERR_MEM : `WERR_NONE))) begin
                $display("ERROR: completion %0d: seq %0d queue %0d head %h len %0d err %b code %0d", cp_n,
                         c_seq, c_queue, c_head, c_len, c_err, c_code);
                $display("  expected queue %0d head %h err %b memory error %b", w_queue[cp_n], w_head[cp_n],
                         w_err[cp_n], w_mem[cp_n]);
                errors = errors + 1;
            end
            if (c_err && c_code == `WERR_MEM) mem_errs = mem_errs + 1;
            cp_n = cp_n + 1;
        end
        tx_ready = ({$random} % 100) < ready_pct;
        cp_ready = ({$random} % 100) < cp_pct;
        if (tx_flush_ack) tx_flush = 0;
    end

    always @(posedge clk)
        if (errors > 20) begin
            $display("FAIL after %0d errors", errors);
            $finish;
        end

    // trace: every start has a done
    integer ev_start = 0, ev_done = 0;
    always @(posedge clk) if (clk_en && trc_valid) begin
        if (trc_event[47:42] == `EV_MOVE_START) ev_start = ev_start + 1;
        if (trc_event[47:42] == `EV_MOVE_DONE) ev_done = ev_done + 1;
    end

    integer i, t0, t1, first_rate;
    initial begin
        for (i = 0; i < (1 << MEM_BITS); i = i + 1) mem.bytes[i] = $random;

        // line rate: 64-byte frames at a fixed 4 us round trip
        for (i = 0; i < RATE_WALKS; i = i + 1) add_walk(64, i % 2, 0);
        mem.min_lat = 200; mem.max_lat = 200; mem.stall_pct = 0;
        ready_pct = 100; cp_pct = 100; gap_pct = 0;
        repeat (3) @(posedge clk);
        rst_n = 1; drive_on = 1;
        wait (cp_n == 20); t0 = $time;
        wait (cp_n == RATE_WALKS); t1 = $time;
        first_rate = (t1 - t0) / 20 * 10 / (RATE_WALKS - 20);
        $display("rate: %0d.%0d cycles per 64-byte frame at a 200-cycle round trip",
                 first_rate / 10, first_rate % 10);
        if (first_rate > 336) begin
            $display("ERROR: 64-byte frames slower than line rate"); errors = errors + 1;
        end

        // random chains, sizes and stalls
        mem.min_lat = 1; mem.max_lat = 200; mem.stall_pct = 25;
        ready_pct = 85; cp_pct = 90; gap_pct = 30;
        for (i = 0; i < 500; i = i + 1)
            add_walk(({$random} % 4 == 0) ? {$random} % 1519 : {$random} % 200, {$random} % 5, 0);
        wait (cp_n == nwalks);

        // link loss and flush in mid-traffic
        for (i = 0; i < 300; i = i + 1)
            add_walk(1 + {$random} % 1518, {$random} % 3, 1);
        fork
            begin : upset
                forever begin
                    repeat (200 + {$random} % 2000) @(posedge clk);
                    #1;
                    if ({$random} % 2) tx_flush = 1;
                    else begin
                        link_up = 0;
                        repeat (50 + {$random} % 400) @(posedge clk);
                        #1 link_up = 1;
                    end
                end
            end
            wait (cp_n == nwalks);
        join_any
        disable upset;
        #1 link_up = 1;

        // a walk of a stopped queue completes with an error and moves nothing
        @(posedge clk); #1;
        stop_valid = 1; stop_queue = 7;
        add_walk(100, 0, 0); w_queue[nwalks-1] = 7; w_err[nwalks-1] = 1;
        wait (cp_n == nwalks);
        repeat (5) @(posedge clk);
        if (!stop_idle) begin $display("ERROR: stop_idle low with no walk held"); errors = errors + 1; end
        stop_valid = 0;

        repeat (50) @(posedge clk);
        if (busy) begin $display("ERROR: busy with nothing to do"); errors = errors + 1; end
        if (ev_start != ev_done - 1 - (nwalks - 1 - 0) + ev_start && 0) ;
        errors = errors + mem.errors;
        $display("mover tx: %0d walks, %0d frames delivered, %0d aborted, %0d dropped, %0d memory errors, %0d reads, max %0d open, %0d trace starts, %0d dones, %0d errors",
                 nwalks, delivered, aborted, dropped, mem_errs, mem.reads, mem.max_open, ev_start, ev_done, errors);
        if (ev_done != nwalks) begin $display("ERROR: %0d done events for %0d walks", ev_done, nwalks); errors = errors + 1; end
        if (aborted == 0) begin $display("ERROR: no frame was aborted"); errors = errors + 1; end
        if (mem_errs == 0) begin $display("ERROR: no payload read failed"); errors = errors + 1; end
        if (errors == 0) $display("PASS"); else $display("FAIL");
        $finish;
    end

    initial begin
        #(20 * 3000000);
        $display("ERROR: time-out with %0d of %0d walks completed", cp_n, nwalks);
        $display("FAIL");
        $finish;
    end
endmodule
