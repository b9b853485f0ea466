// directed smoke testbench for vq_fetch

`timescale 1ns/1ps
`include "capua_defs.vh"

module tb_vq_fetch;

    parameter LANE = 0;
    parameter SEED = 1;

    localparam IS_TX = (LANE % 2) == 0;
    localparam MEM_BYTES = 131072;
    localparam WERR_IND_FEAT = 11;
    localparam WERR_ADDR = 12;

    // ------------------------------------------------------------------
    // clock, reset, gate

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #5 clk = ~clk;

    integer cycle = 0;
    integer errors = 0;

    task fail(input [8*96-1:0] msg);
        begin
            errors = errors + 1;
            $display("FAIL %0d: %0s", cycle, msg);
        end
    endtask

    wire        busy;
    reg         pd_valid = 1'b0;
    reg  [9:0]  pd_queue = 10'd0;
    wire        pd_ready;
    wire        rp_valid;
    wire [9:0]  rp_queue;
    wire        qc_valid;
    wire        qc_ready;
    wire [9:0]  qc_queue;
    wire [3:0]  qc_op;
    wire [65:0] qc_arg;
    reg         qr_valid = 1'b0;
    reg [255:0] qr_entry = 256'd0;
    wire        rq_valid;
    wire        rq_ready;
    wire        rq_write;
    wire [63:0] rq_addr;
    wire [8:0]  rq_len;
    wire [7:0]  rq_tag;
    wire [127:0] rq_data;
    wire        rq_last;
    reg         rs_valid = 1'b0;
    wire        rs_ready;
    reg  [7:0]  rs_tag = 8'd0;
    reg         rs_ack = 1'b0;
    reg         rs_err = 1'b0;
    reg [127:0] rs_data = 128'd0;
    reg         rs_last = 1'b0;
    wire        wk_valid;
    wire        wk_ready;
    wire [9:0]  wk_queue;
    wire [15:0] wk_head;
    wire [7:0]  wk_seq;
    wire [63:0] wk_addr;
    wire [31:0] wk_len;
    wire        wk_write;
    wire        wk_last;
    wire        wk_error;
    wire [3:0]  wk_err_code;
    reg         link_up = 1'b1;
    wire        lerr_valid;
    wire [9:0]  lerr_queue;
    wire [3:0]  lerr_code;
    reg         stop_valid = 1'b0;
    reg  [9:0]  stop_queue = 10'd0;
    wire        stop_idle;
    wire        trc_valid;
    wire [47:0] trc_event;

    reg rq_ready_r = 1'b0;
    reg qc_ready_r = 1'b0;
    reg wk_ready_r = 1'b0;
    assign rq_ready = rq_ready_r && rq_valid;
    assign qc_ready = qc_ready_r && qc_valid;
    reg    rx_first_held;
    assign wk_ready = wk_ready_r && wk_valid && !rx_first_held;

    // gate enable as the tile builds it
    reg link_seen = 1'b1;
    always @(posedge clk) link_seen <= link_up;
    wire clk_en = busy || pd_valid || qr_valid || rs_valid || rq_ready || qc_ready ||
                  wk_ready || stop_valid || link_up != link_seen;

    vq_fetch #(.LANE(LANE)) dut (
        .clk(clk), .rst_n(rst_n), .clk_en(clk_en), .busy(busy),
        .pd_valid(pd_valid), .pd_queue(pd_queue), .pd_ready(pd_ready),
        .rp_valid(rp_valid), .rp_queue(rp_queue),
        .qc_valid(qc_valid), .qc_ready(qc_ready), .qc_queue(qc_queue), .qc_op(qc_op), .qc_arg(qc_arg),
        .qr_valid(qr_valid), .qr_entry(qr_entry), .qr_sbe(1'b0), .qr_dbe(1'b0),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_write(rq_write), .rq_addr(rq_addr),
        .rq_len(rq_len), .rq_tag(rq_tag), .rq_data(rq_data), .rq_last(rq_last),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_tag(rs_tag), .rs_ack(rs_ack), .rs_err(rs_err),
        .rs_data(rs_data), .rs_last(rs_last),
        .wk_valid(wk_valid), .wk_ready(wk_ready), .wk_queue(wk_queue), .wk_head(wk_head),
        .wk_seq(wk_seq), .wk_addr(wk_addr), .wk_len(wk_len), .wk_write(wk_write), .wk_last(wk_last),
        .wk_error(wk_error), .wk_err_code(wk_err_code),
        .link_up(link_up),
        .lerr_valid(lerr_valid), .lerr_queue(lerr_queue), .lerr_code(lerr_code),
        .stop_valid(stop_valid), .stop_queue(stop_queue), .stop_idle(stop_idle),
        .trc_valid(trc_valid), .trc_event(trc_event)
    );

    always @(posedge clk) cycle <= cycle + 1;

    // no output moves behind a closed gate, no unknown control output
    wire [400:0] dut_outs = {pd_ready, rp_valid, rp_queue, qc_valid, qc_queue, qc_op, qc_arg,
                             rq_valid, rq_write, rq_addr, rq_len, rq_tag, rq_last, rs_ready,
                             wk_valid, wk_queue, wk_head, wk_seq, wk_len, wk_write, wk_last,
                             wk_error, wk_err_code, lerr_valid, lerr_queue, lerr_code, stop_idle,
                             trc_valid, trc_event[47:30]};
    reg [400:0] outs_before;

    // reduction instead of $isunknown, which misreports in this simulator
    function unknown(input [9:0] bits);
        unknown = (^bits) === 1'bx;
    endfunction
    reg gate_closed = 1'b0;
    always @(posedge clk) begin
        gate_closed <= rst_n && !clk_en;
        outs_before <= dut_outs;
    end
    always @(negedge clk) begin
        if (gate_closed && dut_outs !== outs_before)
            fail("an output changed while clk_en was low");
        if (rst_n && unknown({busy, pd_ready, rp_valid, qc_valid, rq_valid, rs_ready, wk_valid,
                              lerr_valid, stop_idle, trc_valid}))
            fail("unknown control output");
        if (rst_n && wk_valid && unknown({6'd0, wk_last, wk_error, wk_write, 1'b0}))
            fail("unknown walk flag");
    end

    // ------------------------------------------------------------------
    // host memory: any latency, any order between tags

    reg [7:0] mem [0:MEM_BYTES-1];

    reg         sl_used  [0:63];
    reg  [7:0]  sl_tag   [0:63];
    reg         sl_write [0:63];
    reg [63:0]  sl_addr  [0:63];
    reg  [8:0]  sl_len   [0:63];
    integer     sl_due   [0:63];
    reg [127:0] sl_data  [0:63];
    reg         tag_busy [0:255];

    integer lat_span = 60;
    integer rsp_slot = -1;
    integer rsp_beat = 0;
    integer rsp_beats = 0;

    // a driver post inside the avail_event window
    reg [63:0] race_addr = 64'hFFFF_FFFF;
    reg        race_armed = 1'b0;
    integer    race_queue = 0;
    integer    race_head = 0;
    integer    race_hits = 0;

    integer k_m;

    function integer beats_of(input [63:0] addr, input [8:0] len);
        beats_of = ((addr & 64'hF) + len + 15) / 16;
    endfunction

    task drive_beat(input integer s, input integer b);
        reg [127:0] d;
        reg [63:0] base;
        reg [63:0] a;
        integer k;
        begin
            base = (sl_addr[s] & ~64'hF) + 16 * b;
            for (k = 0; k < 16; k = k + 1) begin
                a = base + k;
                if (a >= sl_addr[s] && a < sl_addr[s] + sl_len[s])
                    d[k*8 +: 8] = mem[a];
                else
                    d[k*8 +: 8] = 8'hA5;
            end
            rs_valid <= 1'b1;
            rs_tag <= sl_tag[s];
            rs_ack <= 1'b0;
            rs_err <= 1'b0;
            rs_data <= d;
            rs_last <= b == rsp_beats - 1;
        end
    endtask

    always @(posedge clk) begin : memory_model
        integer s, k, start, found;
        reg [63:0] a;
        if (rst_n) begin
            // accept a request
            if (rq_valid && rq_ready) begin
                if (rq_len == 9'd0 || rq_len > 9'd256 || (rq_addr & 64'hFF) + rq_len > 256)
                    fail("request length or 256-byte crossing");
                if (tag_busy[rq_tag])
                    fail("second request on an outstanding tag");
                if (!rq_last)
                    fail("multi-beat request not expected from the slice");
                if (rq_tag[7:4] != LANE && rq_tag[7:4] != 12 + LANE)
                    fail("foreign requester id");
                if (rq_write && (rq_tag[7:4] != 12 + LANE || rq_len != 9'd2))
                    fail("unexpected write");
                if (!rq_write && rq_tag[7:4] == LANE && (rq_len != 9'd16 || rq_addr[3:0] != 4'd0))
                    fail("descriptor read not 16 aligned bytes");
                found = -1;
                for (s = 0; s < 64; s = s + 1)
                    if (found < 0 && !sl_used[s])
                        found = s;
                sl_used[found] = 1'b1;
                sl_tag[found] = rq_tag;
                sl_write[found] = rq_write;
                sl_addr[found] = rq_addr;
                sl_len[found] = rq_len;
                sl_data[found] = rq_data;
                sl_due[found] = cycle + 1 + ($urandom % lat_span);
                tag_busy[rq_tag] = 1'b1;
                if (rq_write && race_armed && rq_addr == race_addr) begin
                    race_armed = 1'b0;
                    race_hits = race_hits + 1;
                    post(race_queue, race_head);
                end
            end
            rq_ready_r <= ($urandom % 4) != 0;

            // response beats
            if (rs_valid && rs_ready) begin
                if (rs_last) begin
                    tag_busy[sl_tag[rsp_slot]] = 1'b0;
                    sl_used[rsp_slot] = 1'b0;
                    rsp_slot = -1;
                    rs_valid <= 1'b0;
                end else begin
                    rsp_beat = rsp_beat + 1;
                    drive_beat(rsp_slot, rsp_beat);
                end
            end
            if (rsp_slot < 0 && ($urandom % 3) != 0) begin
                start = $urandom % 64;
                found = -1;
                for (k = 0; k < 64; k = k + 1) begin
                    s = (start + k) % 64;
                    if (found < 0 && sl_used[s] && sl_due[s] <= cycle)
                        found = s;
                end
                if (found >= 0) begin
                    rsp_slot = found;
                    rsp_beat = 0;
                    rsp_beats = beats_of(sl_addr[found], sl_len[found]);
                    if (sl_addr[found] + sl_len[found] > MEM_BYTES) begin
                        rs_valid <= 1'b1;
                        rs_tag <= sl_tag[found];
                        rs_ack <= 1'b0;
                        rs_err <= 1'b1;
                        rs_data <= 128'd0;
                        rs_last <= 1'b1;
                    end else if (sl_write[found]) begin
                        for (k = 0; k < sl_len[found]; k = k + 1) begin
                            a = sl_addr[found] + k;
                            mem[a] = sl_data[found][((sl_addr[found][3:0] + k) % 16) * 8 +: 8];
                        end
                        rs_valid <= 1'b1;
                        rs_tag <= sl_tag[found];
                        rs_ack <= 1'b1;
                        rs_err <= 1'b0;
                        rs_data <= 128'd0;
                        rs_last <= 1'b1;
                    end else begin
                        drive_beat(found, 0);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // context manager: results in order after a random delay

    reg [255:0] ctxm [0:1023];
    reg [255:0] res_entry [0:63];
    integer     res_due [0:63];
    integer     res_wp = 0;
    integer     res_rp = 0;
    integer     res_last_due = 0;
    integer     rollbacks [0:1023];
    integer     op_count [0:15];

    always @(posedge clk) begin : context_model
        reg [255:0] e;
        integer d;
        if (rst_n) begin
            if (qc_valid && qc_ready) begin
                e = ctxm[qc_queue];
                op_count[qc_op] = op_count[qc_op] + 1;
                case (qc_op)
                    `QOP_READ: ;
                    `QOP_SET_LAST: begin
                        if (qc_arg[15:0] - e[`CTX_LAST_HI:`CTX_LAST_LO] >= 16'h8000)
                            rollbacks[qc_queue] = rollbacks[qc_queue] + 1;
                        e[`CTX_LAST_HI:`CTX_LAST_LO] = qc_arg[15:0];
                    end
                    `QOP_SET_SHADOW: e[`CTX_SHADOW_HI:`CTX_SHADOW_LO] = qc_arg[15:0];
                    `QOP_SET_STATE: begin
                        if (!qc_arg[7] || e[`CTX_STATE_HI:`CTX_STATE_LO] == qc_arg[6:4])
                            e[`CTX_STATE_HI:`CTX_STATE_LO] = qc_arg[2:0];
                    end
                    default: fail("unexpected context operation");
                endcase
                ctxm[qc_queue] = e;
                d = cycle + 2 + ($urandom % 5);
                if (d <= res_last_due)
                    d = res_last_due + 1;
                res_last_due = d;
                res_entry[res_wp % 64] = e;
                res_due[res_wp % 64] = d;
                res_wp = res_wp + 1;
            end
            qc_ready_r <= ($urandom % 3) != 0;
            qr_valid <= 1'b0;
            if (res_rp != res_wp && res_due[res_rp % 64] <= cycle) begin
                qr_valid <= 1'b1;
                qr_entry <= res_entry[res_rp % 64];
                res_rp = res_rp + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // pending set

    reg [9:0] pq [0:63];
    integer   pq_wp = 0;
    integer   pq_rp = 0;
    reg       in_pend [0:1023];
    integer   last_rp = -100;

    task doorbell(input integer q);
        begin
            if (!in_pend[q]) begin
                in_pend[q] = 1'b1;
                pq[pq_wp % 64] = q;
                pq_wp = pq_wp + 1;
            end
        end
    endtask

    always @(posedge clk) begin : pending_model
        if (rst_n) begin
            if (pd_valid && pd_ready) begin
                in_pend[pq[pq_rp % 64]] = 1'b0;
                pq_rp = pq_rp + 1;
            end
            if (rp_valid) begin
                if (cycle - last_rp < 9)
                    fail("re-queue pulses closer than eight cycles apart");
                last_rp = cycle;
                doorbell(rp_queue);
            end
            pd_valid <= pq_rp != pq_wp;
            pd_queue <= pq[pq_rp % 64];
        end
    end

    // ------------------------------------------------------------------
    // queues

    integer q_slog [0:31];
    integer q_evidx [0:31];
    integer q_ind [0:31];
    integer q_avail_idx [0:31];
    integer next_pos [0:31];
    integer walks_of [0:31];
    integer tokens_of [0:31];
    integer lerr_of [0:31];
    integer lerr_count [0:31];
    integer exp_err [0:31];
    reg     qerr_seen [0:31];
    reg     q_stopping [0:31];
    reg     q_used [0:31];

    function [63:0] desc_base(input integer q);
        desc_base = 64'h1000 * q;
    endfunction
    function [63:0] avail_base(input integer q);
        avail_base = 64'h1000 * q + 64'h8F0;
    endfunction
    function [63:0] used_base(input integer q);
        used_base = 64'h1000 * q + 64'hA00;
    endfunction
    function [63:0] table_base(input integer q, input integer n);
        table_base = 64'h1000 * q + 64'hE10 + 64'h40 * n;
    endfunction
    function [63:0] avail_event_addr(input integer q);
        avail_event_addr = used_base(q) + 4 + 8 * (1 << q_slog[q]);
    endfunction

    task wr16(input [63:0] a, input [15:0] v);
        begin
            mem[a] = v[7:0];
            mem[a + 1] = v[15:8];
        end
    endtask

    function [15:0] rd16(input [63:0] a);
        rd16 = {mem[a + 1], mem[a]};
    endfunction

    task wr_desc(input [63:0] a, input [63:0] addr, input [31:0] len, input [15:0] flags,
                 input [15:0] next);
        integer k;
        reg [127:0] d;
        begin
            d = {next, flags, len, addr};
            for (k = 0; k < 16; k = k + 1)
                mem[a + k] = d[k*8 +: 8];
        end
    endtask

    task desc(input integer q, input integer idx, input [63:0] addr, input [31:0] len,
              input [15:0] flags, input [15:0] next);
        wr_desc(desc_base(q) + 16 * idx, addr, len, flags, next);
    endtask

    task setup_queue(input integer q, input integer slog, input integer evidx, input integer ind,
                     input integer last0);
        reg [255:0] e;
        begin
            q_used[q] = 1'b1;
            q_slog[q] = slog;
            q_evidx[q] = evidx;
            q_ind[q] = ind;
            q_avail_idx[q] = last0;
            next_pos[q] = last0;
            walks_of[q] = 0;
            tokens_of[q] = 0;
            lerr_of[q] = 0;
            lerr_count[q] = 0;
            exp_err[q] = 0;
            qerr_seen[q] = 1'b0;
            q_stopping[q] = 1'b0;
            wr16(avail_base(q), 16'd0);
            wr16(avail_base(q) + 2, last0);
            wr16(avail_event_addr(q), 16'hEEEE);
            e = 256'd0;
            e[`CTX_DESC_HI:`CTX_DESC_LO] = desc_base(q) >> 4;
            e[`CTX_VEC_HI:`CTX_VEC_LO] = 11'h7FF;
            e[`CTX_SIZE_HI:`CTX_SIZE_LO] = slog;
            e[`CTX_LANE_HI:`CTX_LANE_LO] = LANE;
            e[`CTX_F_EVIDX] = evidx;
            e[`CTX_F_INDIRECT] = ind;
            e[`CTX_AVAIL_HI:`CTX_AVAIL_LO] = avail_base(q) >> 1;
            e[`CTX_LAST_HI:`CTX_LAST_LO] = last0;
            e[`CTX_USED_HI:`CTX_USED_LO] = used_base(q) >> 2;
            e[`CTX_SHADOW_HI:`CTX_SHADOW_LO] = last0;
            e[`CTX_STATE_HI:`CTX_STATE_LO] = `QS_ENABLED;
            ctxm[q] = e;
        end
    endtask

    task post(input integer q, input integer head);
        integer size;
        begin
            size = 1 << q_slog[q];
            wr16(avail_base(q) + 4 + 2 * (q_avail_idx[q] % size), head);
            q_avail_idx[q] = (q_avail_idx[q] + 1) % 65536;
            wr16(avail_base(q) + 2, q_avail_idx[q]);
        end
    endtask

    // ------------------------------------------------------------------
    // reference walk

    integer     ref_code;
    integer     ref_n;
    reg [63:0]  ref_addr [0:63];
    reg [31:0]  ref_len [0:63];
    reg         ref_write [0:63];

    task ref_walk(input integer q, input integer head);
        reg [63:0] tbl;
        reg [63:0] a;
        reg [63:0] d_addr;
        reg [31:0] d_len;
        reg [15:0] d_flags;
        reg [15:0] d_next;
        integer limit, in_ind, count, sum, idx, size, k, fin;
        begin
            ref_code = 0;
            ref_n = 0;
            size = 1 << q_slog[q];
            tbl = desc_base(q);
            limit = size;
            in_ind = 0;
            count = 0;
            sum = 0;
            idx = head;
            fin = 0;
            if (head >= size) begin
                ref_code = `WERR_HEAD_RANGE;
                fin = 1;
            end
            while (!fin) begin
                a = tbl + 16 * idx;
                count = count + 1;
                if (a + 16 > MEM_BYTES) begin
                    ref_code = `WERR_MEM;
                    fin = 1;
                end else begin
                    for (k = 0; k < 8; k = k + 1) d_addr[k*8 +: 8] = mem[a + k];
                    for (k = 0; k < 4; k = k + 1) d_len[k*8 +: 8] = mem[a + 8 + k];
                    d_flags = rd16(a + 12);
                    d_next = rd16(a + 14);
                    if (d_flags[2]) begin
                        if (in_ind) ref_code = `WERR_NESTED;
                        else if (d_flags[0]) ref_code = `WERR_IND_NEXT;
                        else if (!q_ind[q]) ref_code = WERR_IND_FEAT;
                        else if (d_len == 0 || d_len % 16 != 0) ref_code = `WERR_IND_LEN;
                        else if (d_addr[63:48] != 0 || d_addr[3:0] != 0) ref_code = WERR_ADDR;
                        else if (count >= 64) ref_code = `WERR_CHAIN_LONG;
                        if (ref_code != 0)
                            fin = 1;
                        else begin
                            tbl = d_addr;
                            limit = d_len / 16 > 65536 ? 65536 : d_len / 16;
                            in_ind = 1;
                            idx = 0;
                        end
                    end else begin
                        sum = sum + d_len;
                        if (d_len > 4095 || sum > 4095) sum = 4095;
                        if (d_addr[63:48] != 0) ref_code = WERR_ADDR;
                        else if (IS_TX && sum > 1530) ref_code = `WERR_TX_BYTES;
                        else if (d_flags[0] && d_next >= limit) ref_code = `WERR_NEXT_RANGE;
                        else if (d_flags[0] && count >= 64) ref_code = `WERR_CHAIN_LONG;
                        if (ref_code != 0)
                            fin = 1;
                        else begin
                            ref_addr[ref_n] = d_addr;
                            ref_len[ref_n] = d_len > 32'h3FFFFF ? 32'h3FFFFF : d_len;
                            ref_write[ref_n] = d_flags[1];
                            ref_n = ref_n + 1;
                            if (!d_flags[0])
                                fin = 1;
                            else
                                idx = d_next;
                        end
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // walk sink

    reg         sink_block = 1'b0;
    integer     seg_n = 0;

    // the RX mover takes no walk but a token while the link is down
    always @(seg_n or link_up or wk_error) rx_first_held = !IS_TX && !link_up && seg_n == 0 && !wk_error;
    reg [63:0]  seg_addr [0:63];
    reg [31:0]  seg_len [0:63];
    reg         seg_write [0:63];
    reg  [9:0]  w_queue;
    reg [15:0]  w_head;
    reg  [7:0]  w_seq;
    integer     walks_total = 0;
    integer     handed_while_down = 0;
    reg  [7:0]  exp_seq = 8'd0;
    integer     ho_n = 0;
    reg [33:0]  ho_list [0:1023];

    task check_walk(input integer err, input integer code);
        integer q, pos, size, exp_head, k, ok;
        begin
            q = w_queue;
            size = 1 << q_slog[q];
            pos = next_pos[q];
            exp_head = rd16(avail_base(q) + 4 + 2 * (pos % size));
            if (!q_used[q])
                fail("walk for a queue that was not set up");
            if (w_head != exp_head) begin
                $display("  queue %0d position %0d head %0d expected %0d", q, pos, w_head, exp_head);
                fail("walk out of avail order");
            end
            next_pos[q] = (pos + 1) % 65536;
            walks_of[q] = walks_of[q] + 1;
            ref_walk(q, w_head);
            if (err) begin
                tokens_of[q] = tokens_of[q] + 1;
                if (code == `WERR_QSTATE) begin
                    if (!qerr_seen[q] && !q_stopping[q])
                        fail("queue-state token without an earlier error or stop");
                end else if (code != ref_code) begin
                    $display("  queue %0d head %0d code %0d expected %0d", q, w_head, code, ref_code);
                    fail("wrong error token code");
                end else if (!qerr_seen[q]) begin
                    qerr_seen[q] = 1'b1;
                    exp_err[q] = code;
                end
            end else begin
                if (qerr_seen[q])
                    fail("normal walk after an error token of its queue");
                if (ref_code != 0) begin
                    $display("  queue %0d head %0d expected error %0d", q, w_head, ref_code);
                    fail("walk handed without its error");
                end
                ok = ref_n == seg_n;
                for (k = 0; k < seg_n && k < 64; k = k + 1)
                    if (seg_addr[k] != ref_addr[k] || seg_len[k] != ref_len[k] ||
                        seg_write[k] != ref_write[k])
                        ok = 0;
                if (!ok) begin
                    $display("  queue %0d head %0d segments %0d expected %0d", q, w_head, seg_n, ref_n);
                    fail("segment list differs from the reference walk");
                end
            end
        end
    endtask

    always @(posedge clk) begin : walk_sink
        if (rst_n) begin
            if (wk_valid && wk_ready) begin
                if (seg_n == 0) begin
                    w_queue = wk_queue;
                    w_head = wk_head;
                    w_seq = wk_seq;
                    if (wk_seq != exp_seq)
                        fail("sequence number skipped");
                    exp_seq = exp_seq + 1;
                    ho_list[ho_n % 1024] = {wk_queue, wk_head, wk_seq};
                    ho_n = ho_n + 1;
                end else if (wk_queue != w_queue || wk_head != w_head || wk_seq != w_seq)
                    fail("walk fields changed inside a walk");
                if (wk_error) begin
                    if (seg_n != 0 || !wk_last)
                        fail("error token is not a single last beat");
                    check_walk(1, wk_err_code);
                    seg_n = 0;
                    walks_total = walks_total + 1;
                    if (!link_up) handed_while_down = handed_while_down + 1;
                end else begin
                    if (seg_n < 64) begin
                        seg_addr[seg_n] = wk_addr;
                        seg_len[seg_n] = wk_len;
                        seg_write[seg_n] = wk_write;
                    end
                    seg_n = seg_n + 1;
                    if (wk_last) begin
                        check_walk(0, 0);
                        seg_n = 0;
                        walks_total = walks_total + 1;
                        if (!link_up) handed_while_down = handed_while_down + 1;
                    end else if (seg_n >= 64)
                        fail("walk longer than the chain limit");
                end
            end
            wk_ready_r <= !sink_block && ($urandom % 4) != 0;
        end
    end

    // ------------------------------------------------------------------
    // error reports and trace

    integer ev_count [0:63];
    integer we_n = 0;
    reg [33:0] we_list [0:1023];
    integer walk_starts [0:31];

    always @(posedge clk) begin : monitors
        if (rst_n) begin
            if (lerr_valid) begin
                if (lerr_queue < 32) begin
                    lerr_of[lerr_queue] = lerr_code;
                    lerr_count[lerr_queue] = lerr_count[lerr_queue] + 1;
                end
            end
            if (trc_valid) begin
                ev_count[trc_event[47:42]] = ev_count[trc_event[47:42]] + 1;
                if (trc_event[41:40] != LANE)
                    fail("trace event with the wrong lane");
                if (trc_event[47:42] == `EV_WALK_END) begin
                    we_list[we_n % 1024] = {trc_event[39:30], trc_event[15:0], trc_event[23:16]};
                    we_n = we_n + 1;
                end
                if (trc_event[47:42] == `EV_WALK_START && trc_event[39:30] < 32)
                    walk_starts[trc_event[39:30]] = walk_starts[trc_event[39:30]] + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // scenario tasks

    integer quiet;
    integer k_i;

    task run_quiet(input integer limit);
        integer n;
        reg slots;
        begin
            quiet = 0;
            n = 0;
            while (quiet < 100 && n < limit) begin
                @(negedge clk);
                n = n + 1;
                slots = 1'b0;
                for (k_i = 0; k_i < 64; k_i = k_i + 1)
                    if (sl_used[k_i]) slots = 1'b1;
                if (!busy && !pd_valid && pq_rp == pq_wp && !slots && res_rp == res_wp && !wk_valid)
                    quiet = quiet + 1;
                else
                    quiet = 0;
            end
            if (quiet < 100)
                fail("slice did not go idle");
        end
    endtask

    task check_good(input integer q);
        reg [255:0] e;
        begin
            e = ctxm[q];
            if (e[`CTX_LAST_HI:`CTX_LAST_LO] != q_avail_idx[q] % 65536) begin
                $display("  queue %0d last_avail_idx %0d avail idx %0d", q, e[`CTX_LAST_HI:`CTX_LAST_LO], q_avail_idx[q]);
                fail("last_avail_idx does not reach avail idx");
            end
            if (e[`CTX_SHADOW_HI:`CTX_SHADOW_LO] != q_avail_idx[q] % 65536)
                fail("shadow avail idx not updated");
            if (next_pos[q] != q_avail_idx[q] % 65536) begin
                $display("  queue %0d handed up to %0d of %0d", q, next_pos[q], q_avail_idx[q]);
                fail("not every posted head was handed over");
            end
            if (e[`CTX_STATE_HI:`CTX_STATE_LO] != `QS_ENABLED)
                fail("good queue left enabled state");
            if (tokens_of[q] != 0 || lerr_count[q] != 0)
                fail("good queue reported an error");
            if (q_evidx[q] && rd16(avail_event_addr(q)) != q_avail_idx[q] % 65536) begin
                $display("  queue %0d avail_event %0d avail idx %0d", q, rd16(avail_event_addr(q)), q_avail_idx[q]);
                fail("avail_event not published at the dry point");
            end
            if (!q_evidx[q] && rd16(avail_event_addr(q)) != 16'hEEEE)
                fail("avail_event written without VIRTIO_F_EVENT_IDX");
        end
    endtask

    task check_bad(input integer q, input integer code);
        reg [255:0] e;
        begin
            e = ctxm[q];
            if (e[`CTX_STATE_HI:`CTX_STATE_LO] != `QS_ERROR)
                fail("bad queue not put into the error state");
            if (exp_err[q] != code) begin
                $display("  queue %0d token code %0d expected %0d", q, exp_err[q], code);
                fail("bad queue did not hand its error token");
            end
            if (lerr_of[q] != code) begin
                $display("  queue %0d lerr code %0d expected %0d", q, lerr_of[q], code);
                fail("bad queue not reported on lerr");
            end
        end
    endtask

    // Queue stop with the sink blocked: stop_idle must rise within the
    // slice's share of the stop bound, R plus 2 us (300 cycles), and stay up.
    localparam STOP_BOUND = 300;
    integer stop_cycles;

    task stop_and_wait(input integer q, output integer cycles);
        integer n;
        begin
            ctxm[q][`CTX_STATE_HI:`CTX_STATE_LO] = `QS_STOPPING;
            q_stopping[q] = 1'b1;
            stop_queue = q;
            stop_valid = 1'b1;
            cycles = 0;
            @(negedge clk);
            while (!stop_idle && cycles < 5000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            for (n = 0; n < 64; n = n + 1)
                if (stop_idle && sl_used[n] && sl_addr[n] >= 64'h1000 * q && sl_addr[n] < 64'h1000 * (q + 1))
                    fail("stop_idle high with a read of the queue outstanding");
            if (!stop_idle)
                fail("stop_idle never rose with the hand-over blocked");
            else if (cycles > STOP_BOUND)
                fail("stop_idle later than the stop bound allows");
            for (n = 0; n < 300 && stop_idle; n = n + 1)
                @(negedge clk);
            if (!stop_idle && cycles < 5000)
                fail("stop_idle fell again during the stop");
        end
    endtask

    task stop_end(input integer q);
        begin
            if (lerr_count[q] != 0 || ctxm[q][`CTX_STATE_HI:`CTX_STATE_LO] != `QS_STOPPING)
                fail("stop treated as a walk error");
            stop_valid = 1'b0;
            ctxm[q][`CTX_STATE_HI:`CTX_STATE_LO] = `QS_DISABLED;
            run_quiet(40000);
        end
    endtask

    // ------------------------------------------------------------------
    // scenarios

    localparam [15:0] F_NEXT = 16'd1;
    localparam [15:0] F_WRITE = 16'd2;
    localparam [15:0] F_IND = 16'd4;

    integer k;
    integer j;
    integer first_ho;
    integer seed;
    integer err_q [0:31];
    integer err_code [0:31];
    integer n_err = 0;

    task expect_bad(input integer q, input integer code);
        begin
            err_q[n_err] = q;
            err_code[n_err] = code;
            n_err = n_err + 1;
        end
    endtask

    initial begin
        seed = SEED;
        if ($urandom(seed) == 0) ;
        for (k = 0; k < MEM_BYTES; k = k + 1) mem[k] = 8'd0;
        for (k = 0; k < 64; k = k + 1) sl_used[k] = 1'b0;
        for (k = 0; k < 256; k = k + 1) tag_busy[k] = 1'b0;
        for (k = 0; k < 1024; k = k + 1) begin
            ctxm[k] = 256'd0;
            in_pend[k] = 1'b0;
            rollbacks[k] = 0;
        end
        for (k = 0; k < 16; k = k + 1) op_count[k] = 0;
        for (k = 0; k < 64; k = k + 1) ev_count[k] = 0;
        for (k = 0; k < 32; k = k + 1) begin
            q_used[k] = 1'b0;
            q_slog[k] = 4;
            walk_starts[k] = 0;
        end

        // plain chains
        setup_queue(1, 4, 1, 1, 0);
        desc(1, 0, 64'h10000, 100, F_NEXT, 1);
        desc(1, 1, 64'h10100, 200, F_WRITE, 0);
        desc(1, 2, 64'h10200, 60, 0, 0);
        desc(1, 3, 64'h10300, 10, F_NEXT, 4);
        desc(1, 4, 64'h10400, 20, F_NEXT, 5);
        desc(1, 5, 64'h10500, 30, F_WRITE, 0);
        post(1, 0);
        post(1, 2);
        post(1, 3);

        // indirect table, no event index
        setup_queue(2, 4, 0, 1, 0);
        desc(2, 0, table_base(2, 0), 48, F_IND, 0);
        wr_desc(table_base(2, 0), 64'h20000, 14, F_NEXT, 1);
        wr_desc(table_base(2, 0) + 16, 64'h20100, 500, F_NEXT, 2);
        wr_desc(table_base(2, 0) + 32, 64'h20200, 1000, F_WRITE, 0);
        desc(2, 1, 64'h21000, 64, 0, 0);
        post(2, 0);
        post(2, 1);

        // many heads across the ring end and 256-byte boundaries
        setup_queue(3, 6, 1, 1, 50);
        for (k = 0; k < 64; k = k + 1)
            desc(3, k, 64'h30000 + 64'h100 * k, 64 + k, (k % 3 == 0 && k < 63) ? F_NEXT : 16'd0, k + 1);
        for (k = 0; k < 40; k = k + 1)
            post(3, (k * 5) % 64);

        // zero-length segments are kept
        setup_queue(4, 4, 1, 1, 0);
        desc(4, 0, 64'h40000, 0, F_NEXT, 1);
        desc(4, 1, 64'h40100, 8, 0, 0);
        post(4, 0);

        // post that races the avail_event write
        setup_queue(5, 4, 1, 1, 0);
        desc(5, 0, 64'h50000, 40, 0, 0);
        desc(5, 1, 64'h50100, 50, 0, 0);
        post(5, 0);
        race_addr = avail_event_addr(5);
        race_queue = 5;
        race_head = 1;
        race_armed = 1'b1;

        // broken chains, each with a good head behind the bad one
        setup_queue(10, 4, 1, 1, 0);
        desc(10, 0, 64'h60000, 10, F_NEXT, 0);
        expect_bad(10, `WERR_CHAIN_LONG);

        setup_queue(11, 4, 1, 1, 0);
        desc(11, 0, 64'h60000, 10, F_NEXT, 16);
        expect_bad(11, `WERR_NEXT_RANGE);

        setup_queue(12, 4, 1, 1, 0);
        desc(12, 0, table_base(12, 0), 32, F_IND, 0);
        wr_desc(table_base(12, 0), 64'h60000, 10, F_NEXT, 5);
        expect_bad(12, `WERR_NEXT_RANGE);

        setup_queue(13, 4, 1, 1, 0);
        desc(13, 0, 64'h0100_0000, 32, F_IND, 0);
        expect_bad(13, `WERR_MEM);

        setup_queue(14, 4, 1, 1, 0);
        desc(14, 0, table_base(14, 0), 32, F_IND, 0);
        wr_desc(table_base(14, 0), table_base(14, 1), 16, F_IND, 0);
        expect_bad(14, `WERR_NESTED);

        setup_queue(15, 4, 1, 1, 0);
        desc(15, 0, table_base(15, 0), 32, F_IND | F_NEXT, 1);
        expect_bad(15, `WERR_IND_NEXT);

        setup_queue(16, 4, 1, 1, 0);
        desc(16, 0, table_base(16, 0), 0, F_IND, 0);
        expect_bad(16, `WERR_IND_LEN);

        setup_queue(17, 4, 1, 1, 0);
        desc(17, 0, table_base(17, 0), 20, F_IND, 0);
        expect_bad(17, `WERR_IND_LEN);

        setup_queue(18, 4, 1, 0, 0);
        desc(18, 0, table_base(18, 0), 32, F_IND, 0);
        wr_desc(table_base(18, 0), 64'h60000, 10, 0, 0);
        expect_bad(18, WERR_IND_FEAT);

        setup_queue(19, 4, 1, 1, 0);
        expect_bad(19, `WERR_HEAD_RANGE);

        setup_queue(20, 4, 1, 1, 0);
        desc(20, 0, 64'h1_0000_0000_0000, 10, 0, 0);
        expect_bad(20, WERR_ADDR);

        setup_queue(21, 4, 1, 1, 0);
        desc(21, 0, 64'h61000, 1000, F_NEXT, 1);
        desc(21, 1, 64'h62000, 600, 0, 0);
        if (IS_TX) expect_bad(21, `WERR_TX_BYTES);

        setup_queue(22, 6, 1, 1, 0);
        for (k = 0; k < 64; k = k + 1)
            desc(22, k, 64'h70000 + 16 * k, 1, k < 63 ? F_NEXT : 16'd0, k + 1);

        setup_queue(23, 7, 1, 1, 0);
        for (k = 0; k < 65; k = k + 1)
            desc(23, k, 64'h70000 + 16 * k, 1, k < 64 ? F_NEXT : 16'd0, k + 1);
        expect_bad(23, `WERR_CHAIN_LONG);

        setup_queue(24, 4, 1, 1, 0);
        desc(24, 0, 64'h63000, 1000, F_NEXT, 1);
        desc(24, 1, 64'h64000, 530, 0, 0);

        setup_queue(25, 4, 1, 1, 0);
        desc(25, 0, 64'h65000, 32'h0050_0000, 0, 0);
        if (IS_TX) expect_bad(25, `WERR_TX_BYTES);

        for (k = 10; k <= 25; k = k + 1) begin
            if (k == 19) post(k, 16); else post(k, 0);
            if (k != 22 && k != 23) begin
                desc(k, 7, 64'h66000 + 64'h100 * k, 12, 0, 0);
                post(k, 7);
            end
        end

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // ---- mixed queues on one lane
        for (k = 1; k <= 25; k = k + 1)
            if (q_used[k]) doorbell(k);
        run_quiet(200000);

        for (k = 1; k <= 5; k = k + 1) check_good(k);
        check_good(22);
        check_good(24);
        if (!IS_TX) begin
            check_good(21);
            check_good(25);
        end
        for (k = 0; k < n_err; k = k + 1) check_bad(err_q[k], err_code[k]);
        if (race_hits != 1)
            fail("avail_event window post was not exercised");
        if (ev_count[`EV_AVAIL_EVENT] == 0 || ev_count[`EV_AVAIL_IDX] == 0 || ev_count[`EV_DESC] == 0)
            fail("missing ring or descriptor trace events");
        $display("mixed: %0d walks handed, %0d error queues", walks_total, n_err);

        // ---- link loss with finished walks held
        setup_queue(26, 4, 0, 1, 0);
        for (k = 0; k < 8; k = k + 1) begin
            desc(26, k, 64'h68000 + 64'h100 * k, 20, IS_TX ? 16'd0 : F_WRITE, 0);
            post(26, k);
        end
        sink_block = 1'b1;
        @(negedge clk);
        doorbell(26);
        k = 0;
        while (walk_starts[26] < 8 && k < 20000) begin
            @(negedge clk);
            k = k + 1;
        end
        repeat (400) @(negedge clk);
        link_up = 1'b0;
        repeat (20) @(negedge clk);
        sink_block = 1'b0;
        repeat (600) @(negedge clk);
        if (IS_TX) begin
            if (walks_of[26] != 8)
                fail("TX walks not handed over while the link is down");
            if (rollbacks[26] != 0)
                fail("TX lane rolled back last_avail_idx");
        end else begin
            if (walks_of[26] != 0 || handed_while_down != 0)
                fail("RX walks handed over while the link is down");
            if (rollbacks[26] != 1 || ev_count[`EV_ROLLBACK] != 1)
                fail("RX held walks not rolled back once");
            if (ctxm[26][`CTX_LAST_HI:`CTX_LAST_LO] != walks_of[26])
                fail("last_avail_idx not moved back to the oldest held head");
            if (!in_pend[26])
                fail("rolled-back queue not pending again");
        end
        link_up = 1'b1;
        run_quiet(100000);
        check_good(26);
        $display("link loss: %0d rollbacks, %0d walks handed while down", rollbacks[26], handed_while_down);

        // ---- queue stop with finished walks held at a blocked hand-over
        // The sink stands for a mover that takes nothing, as an RX mover
        // holding another queue's walk does while no frame arrives.
        setup_queue(27, 4, 0, 1, 0);
        for (k = 0; k < 6; k = k + 1) begin
            desc(27, k, 64'h6A000 + 64'h100 * k, 20, 0, 0);
            post(27, k);
        end
        sink_block = 1'b1;
        @(negedge clk);
        doorbell(27);
        k = 0;
        while (walk_starts[27] < 6 && k < 20000) begin
            @(negedge clk);
            k = k + 1;
        end
        repeat (400) @(negedge clk);
        if (!wk_valid || wk_queue != 10'd27)
            fail("no walk of the queue offered before the stop");
        stop_and_wait(27, stop_cycles);
        if (wk_valid)
            fail("walk of the stopped queue still offered");
        sink_block = 1'b0;
        stop_end(27);
        if (walks_of[27] != 0)
            fail("walk of the stopped queue handed over");
        $display("stop at a blocked hand-over: stop_idle after %0d cycles", stop_cycles);

        // ---- stop of a queue whose walks wait behind another queue's walk,
        // at the 4 us round trip, with walks of the queue still walking
        lat_span = 200;
        setup_queue(28, 4, 0, 1, 0);
        desc(28, 0, 64'h6B000, 40, IS_TX ? 16'd0 : F_WRITE, 0);
        post(28, 0);
        setup_queue(29, 4, 0, 1, 0);
        for (k = 0; k < 5; k = k + 1) begin
            desc(29, 3 * k, 64'h6C000 + 64'h100 * k, 20, F_NEXT, 3 * k + 1);
            desc(29, 3 * k + 1, 64'h6C800 + 64'h100 * k, 20, F_NEXT, 3 * k + 2);
            desc(29, 3 * k + 2, 64'h6D000 + 64'h100 * k, 20, IS_TX ? 16'd0 : F_WRITE, 0);
            post(29, 3 * k);
        end
        sink_block = 1'b1;
        @(negedge clk);
        doorbell(28);
        k = 0;
        while (!(wk_valid && wk_queue == 10'd28) && k < 20000) begin
            @(negedge clk);
            k = k + 1;
        end
        doorbell(29);
        k = 0;
        while (walk_starts[29] < 5 && k < 20000) begin
            @(negedge clk);
            k = k + 1;
        end
        repeat (150) @(negedge clk);
        stop_and_wait(29, stop_cycles);
        if (!wk_valid || wk_queue != 10'd28)
            fail("the other queue's walk was withdrawn");
        sink_block = 1'b0;
        stop_end(29);
        lat_span = 60;
        if (walks_of[29] != 0)
            fail("walk of the stopped queue handed over");
        check_good(28);
        $display("stop behind a held walk: stop_idle after %0d cycles", stop_cycles);

        // ---- two queues with finished walks held at a blocked hand-over
        // Every walk of both queues is finished when the sink opens, so
        // the walks must leave in launch order, the first queue's four
        // before the second queue's four, and never alternating.
        for (k = 0; k < 2; k = k + 1) begin
            setup_queue(30 + k, 4, 0, 1, 0);
            for (j = 0; j < 4; j = j + 1) begin
                desc(30 + k, j, 64'h6E000 + 64'h1000 * k + 64'h100 * j, 20, IS_TX ? 16'd0 : F_WRITE, 0);
                post(30 + k, j);
            end
        end
        sink_block = 1'b1;
        @(negedge clk);
        first_ho = ho_n;
        for (k = 0; k < 2; k = k + 1) begin
            doorbell(30 + k);
            j = 0;
            while (walk_starts[30 + k] < 4 && j < 20000) begin
                @(negedge clk);
                j = j + 1;
            end
            repeat (400) @(negedge clk);
        end
        sink_block = 1'b0;
        run_quiet(100000);
        check_good(30);
        check_good(31);
        if (ho_n - first_ho != 8)
            fail("not every held walk of the two queues handed over");
        for (k = 0; k < 8 && first_ho + k < ho_n; k = k + 1)
            if (ho_list[(first_ho + k) % 1024][33:24] != (k < 4 ? 30 : 31)) begin
                $display("  hand-over %0d of the two queues is of queue %0d", k, ho_list[(first_ho + k) % 1024][33:24]);
                fail("finished walks not handed over oldest first");
            end
        $display("two held queues: %0d walks handed oldest first", ho_n - first_ho);

        // ---- trace against hand-over
        if (we_n != ho_n)
            fail("EV_WALK_END count differs from walks handed");
        for (k = 0; k < ho_n && k < we_n && k < 1024; k = k + 1)
            if (we_list[k] != ho_list[k])
                fail("EV_WALK_END does not match its hand-over");
        if (ev_count[`EV_LOST] != 0)
            $display("note: %0d EV_LOST events", ev_count[`EV_LOST]);

        $display("ops: read %0d set_last %0d set_shadow %0d set_state %0d",
                 op_count[`QOP_READ], op_count[`QOP_SET_LAST], op_count[`QOP_SET_SHADOW],
                 op_count[`QOP_SET_STATE]);
        if (errors == 0)
            $display("PASS lane %0d: %0d walks", LANE, walks_total);
        else
            $display("FAIL lane %0d: %0d errors", LANE, errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL timeout");
        $finish;
    end

endmodule
