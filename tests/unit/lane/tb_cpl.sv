// vq_cpl smoke test: several queues, out-of-order memory, context model, driver-side checks
`timescale 1ns/1ps
`include "capua_defs.vh"

module tb_cpl;
    localparam MEM_BITS = 18;
    localparam NQ = 6;
    localparam PER_Q = 150;

    reg clk = 0, rst_n = 0;
    always #10 clk = ~clk;

    reg cp_valid = 0, cp_error = 0; reg [9:0] cp_queue = 0; reg [15:0] cp_head = 0; reg [7:0] cp_seq = 0;
    reg [31:0] cp_len = 0; reg [3:0] cp_err_code = 0; wire cp_ready;
    wire qc_valid; reg qc_ready = 0; wire [9:0] qc_queue; wire [3:0] qc_op; wire [65:0] qc_arg;
    reg qr_valid = 0; reg [255:0] qr_entry = 0; reg qr_sbe = 0, qr_dbe = 0;
    wire rq_valid, rq_write, rq_last; wire rq_ready;
    wire [63:0] rq_addr; wire [8:0] rq_len; wire [7:0] rq_tag; wire [127:0] rq_data;
    wire rs_valid, rs_ack, rs_err, rs_last, rs_ready; wire [7:0] rs_tag; wire [127:0] rs_data;
    wire irq_valid; reg irq_ready = 0; wire [9:0] irq_queue; wire [10:0] irq_vector;
    wire lerr_valid; wire [9:0] lerr_queue; wire [3:0] lerr_code;
    reg stop_valid = 0; reg [9:0] stop_queue = 0;
    wire stop_idle, busy, trc_valid; wire [47:0] trc_event;

    wire clk_en = busy || cp_valid || qc_ready || qr_valid || rq_ready || rs_valid || irq_ready || stop_valid;

    vq_cpl #(.LANE(1)) dut (
        .clk(clk), .rst_n(rst_n), .clk_en(clk_en), .busy(busy),
        .cp_valid(cp_valid), .cp_ready(cp_ready), .cp_queue(cp_queue), .cp_head(cp_head), .cp_seq(cp_seq),
        .cp_len(cp_len), .cp_error(cp_error), .cp_err_code(cp_err_code),
        .qc_valid(qc_valid), .qc_ready(qc_ready), .qc_queue(qc_queue), .qc_op(qc_op), .qc_arg(qc_arg),
        .qr_valid(qr_valid), .qr_entry(qr_entry), .qr_sbe(qr_sbe), .qr_dbe(qr_dbe),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_write(rq_write), .rq_addr(rq_addr), .rq_len(rq_len),
        .rq_tag(rq_tag), .rq_data(rq_data), .rq_last(rq_last),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_tag(rs_tag), .rs_ack(rs_ack), .rs_err(rs_err),
        .rs_data(rs_data), .rs_last(rs_last),
        .irq_valid(irq_valid), .irq_ready(irq_ready), .irq_queue(irq_queue), .irq_vector(irq_vector),
        .lerr_valid(lerr_valid), .lerr_queue(lerr_queue), .lerr_code(lerr_code),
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

    // queues: rings, context and what the driver expects

    reg [63:0] q_used_base [0:NQ-1];
    reg [63:0] q_avail_base [0:NQ-1];
    integer    q_size_log2 [0:NQ-1];
    reg        q_evidx [0:NQ-1];
    reg [2:0]  q_state [0:NQ-1];
    reg [15:0] q_used [0:NQ-1];          // context used idx
    reg [15:0] q_signal [0:NQ-1];
    reg [15:0] q_start [0:NQ-1];
    integer    q_sent [0:NQ-1];          // completions handed to the reorderer
    integer    q_seen [0:NQ-1];          // entries checked in host memory
    reg [15:0] q_head_of [0:NQ-1][0:PER_Q-1];
    reg [31:0] q_len_of  [0:NQ-1][0:PER_Q-1];
    reg [7:0]  q_seq_of  [0:NQ-1][0:PER_Q-1];
    reg [15:0] q_first [0:NQ-1];         // used idx before the first group
    integer    q_traced [0:NQ-1];        // used entry events seen

    function automatic [255:0] ctx(input integer q);
        reg [255:0] e;
        begin
            e = 256'd0;
            e[`CTX_VEC_HI:`CTX_VEC_LO] = 11'h40 + q;
            e[`CTX_SIZE_HI:`CTX_SIZE_LO] = q_size_log2[q];
            e[`CTX_LANE_HI:`CTX_LANE_LO] = 2'd1;
            e[`CTX_F_EVIDX] = q_evidx[q];
            e[`CTX_AVAIL_HI:`CTX_AVAIL_LO] = q_avail_base[q][47:1];
            e[`CTX_USED_HI:`CTX_USED_LO] = q_used_base[q][47:2];
            e[`CTX_UIDX_HI:`CTX_UIDX_LO] = q_used[q];
            e[`CTX_SIGNAL_HI:`CTX_SIGNAL_LO] = q_signal[q];
            e[`CTX_STATE_HI:`CTX_STATE_LO] = q_state[q];
            ctx = e;
        end
    endfunction

    function automatic [15:0] mem16(input [63:0] a);
        mem16 = {mem.bytes[a + 1], mem.bytes[a]};
    endfunction
    function automatic [31:0] mem32(input [63:0] a);
        mem32 = {mem.bytes[a + 3], mem.bytes[a + 2], mem.bytes[a + 1], mem.bytes[a]};
    endfunction

    // context model: operations take effect at acceptance, results follow in order

    reg [255:0] res_entry [0:63];
    integer     res_due [0:63];
    integer     res_wr = 0, res_rd = 0, now = 0, qc_pct = 80, state_ops = 0;
    reg s_qc; reg [9:0] s_qq; reg [3:0] s_qop; reg [65:0] s_qarg;
    always @(posedge clk) begin
        s_qc = qc_valid && qc_ready; s_qq = qc_queue; s_qop = qc_op; s_qarg = qc_arg;
        #1;
        now = now + 1;
        qr_valid = 0;
        if (s_qc) begin
            if (s_qq >= NQ) begin $display("ERROR: context operation on queue %0d", s_qq); errors = errors + 1; end
            else begin
                if (s_qop == `QOP_SET_USED) begin
                    q_used[s_qq] = s_qarg[15:0]; q_signal[s_qq] = s_qarg[31:16];
                end else if (s_qop == `QOP_SET_STATE) begin
                    state_ops = state_ops + 1;
                    if (s_qarg[7:0] !== {1'b1, `QS_ENABLED, 1'b0, `QS_ERROR}) begin
                        $display("ERROR: state change %h on queue %0d", s_qarg[7:0], s_qq); errors = errors + 1;
                    end
                    if (q_state[s_qq] == `QS_ENABLED) q_state[s_qq] = `QS_ERROR;
                end else if (s_qop != `QOP_READ) begin
                    $display("ERROR: unexpected context operation %0d", s_qop); errors = errors + 1;
                end
                res_entry[res_wr % 64] = ctx(s_qq);
                res_due[res_wr % 64] = now + 4 + {$random} % 4;
                res_wr = res_wr + 1;
            end
        end
        if (res_rd < res_wr && res_due[res_rd % 64] <= now) begin
            qr_valid = 1; qr_entry = res_entry[res_rd % 64]; res_rd = res_rd + 1;
        end
        qc_ready = ({$random} % 100) < qc_pct;
    end

    // memory snoop: used idx acknowledgements and used_event reads

    reg [63:0] tag_addr [0:255];
    reg [8:0]  tag_len  [0:255];
    reg        tag_entry [0:255];
    reg        entry_acked [0:(1 << MEM_BITS) - 1];   // used ring bytes written and acknowledged
    reg        tag_idx  [0:255];
    reg        tag_ev   [0:255];
    integer    tag_q    [0:255];
    reg [15:0] tag_new  [0:255];
    integer    exp_n [0:NQ-1];           // interrupt decisions expected per queue
    reg        exp_irq [0:NQ-1][0:1023];
    reg [15:0] q_pub [0:NQ-1];           // used idx acknowledged
    integer    q_ack_groups [0:NQ-1];
    integer    qq, k, pos, irqs = 0, supps = 0, decisions = 0, lerrs = 0, ev_reads = 0;
    reg s_rq, s_rs, s_rq_first = 1; reg [7:0] s_tag, s_rtag; reg [63:0] s_addr; reg s_wr, s_rlast, s_rerr;
    reg [127:0] s_data, s_rdata; reg [8:0] s_len;
    reg [15:0] old_v, new_v, ev_v;
    always @(posedge clk) begin
        s_rq = rq_valid && rq_ready; s_tag = rq_tag; s_addr = rq_addr; s_wr = rq_write; s_data = rq_data; s_len = rq_len;
        s_rs = rs_valid && rs_ready; s_rtag = rs_tag; s_rdata = rs_data; s_rlast = rs_last; s_rerr = rs_err;
        #1;
        if (s_rq && s_rq_first) begin
            tag_addr[s_tag] = s_addr; tag_len[s_tag] = s_len; tag_idx[s_tag] = 0; tag_ev[s_tag] = 0; tag_q[s_tag] = -1;
            for (qq = 0; qq < NQ; qq = qq + 1) begin
                if (s_wr && s_addr == q_used_base[qq] + 2) begin
                    tag_idx[s_tag] = 1; tag_q[s_tag] = qq;
                    tag_new[s_tag] = s_data[s_addr[3:0]*8 +: 16];
                end
                if (!s_wr && s_addr == (q_evidx[qq] ? q_avail_base[qq] + 4 + 2 * (1 << q_size_log2[qq]) : q_avail_base[qq])) begin
                    tag_ev[s_tag] = 1; tag_q[s_tag] = qq;
                end
                if (q_state[qq] != `QS_ENABLED && s_addr >= q_used_base[qq] && s_addr < q_used_base[qq] + 4096) begin
                    $display("ERROR: ring traffic for disabled queue %0d", qq); errors = errors + 1;
                end
            end
            if (s_wr && tag_q[s_tag] < 0) begin
                // a used entry write must fall in a used ring
                k = 0;
                for (qq = 0; qq < NQ; qq = qq + 1)
                    if (s_addr >= q_used_base[qq] + 4 && s_addr + s_len <= q_used_base[qq] + 4 + 8 * (1 << q_size_log2[qq]))
                        k = 1;
                if (!k) begin $display("ERROR: write at %h outside every used ring", s_addr); errors = errors + 1; end
            end
            tag_entry[s_tag] = s_wr && tag_q[s_tag] < 0;
        end
        if (s_rq) s_rq_first = rq_last;
        if (s_rs && s_rlast) begin
            if (tag_entry[s_rtag] && !s_rerr)
                for (k = 0; k < tag_len[s_rtag]; k = k + 1)
                    entry_acked[tag_addr[s_rtag] + k] = 1'b1;
            if (tag_idx[s_rtag]) begin
                qq = tag_q[s_rtag];
                new_v = tag_new[s_rtag];
                // every entry below the new used idx is already visible
                if ((new_v - q_pub[qq]) > 16'd64 || new_v === 16'hxxxx) begin
                    $display("ERROR: queue %0d used idx %h written after %h", qq, new_v, q_pub[qq]);
                    errors = errors + 1;
                    q_pub[qq] = new_v;
                end
                while (q_pub[qq] != new_v) begin
                    pos = q_pub[qq] & ((1 << q_size_log2[qq]) - 1);
                    k = q_seen[qq];
                    if (k >= q_sent[qq] || mem32(q_used_base[qq] + 4 + 8 * pos) !== {16'd0, q_head_of[qq][k]} ||
                        mem32(q_used_base[qq] + 8 + 8 * pos) !== q_len_of[qq][k]) begin
                        $display("ERROR: queue %0d used entry %0d at idx %0d is %h/%0d, expected %h/%0d", qq, k, q_pub[qq],
                                 mem32(q_used_base[qq] + 4 + 8 * pos), mem32(q_used_base[qq] + 8 + 8 * pos),
                                 q_head_of[qq][k], q_len_of[qq][k]);
                        errors = errors + 1;
                    end
                    q_seen[qq] = q_seen[qq] + 1;
                    q_pub[qq] = q_pub[qq] + 1;
                end
                q_ack_groups[qq] = q_ack_groups[qq] + 1;
            end
            if (tag_ev[s_rtag]) begin
                qq = tag_q[s_rtag];
                ev_reads = ev_reads + 1;
                ev_v = s_rdata[tag_addr[s_rtag][3:0]*8 +: 16];
                // old is the used idx before the group, new the acknowledged one
                new_v = q_pub[qq];
                old_v = q_start[qq];
                exp_irq[qq][exp_n[qq] % 1024] = q_evidx[qq] ? ((new_v - ev_v - 16'd1) < (new_v - old_v)) : !ev_v[0];
                exp_n[qq] = exp_n[qq] + 1;
                q_start[qq] = new_v;
            end
        end
    end

    always @(posedge clk)
        if (errors > 20) begin
            $display("FAIL after %0d errors", errors);
            $finish;
        end

    // trace decisions and interrupt messages

    integer got_n [0:NQ-1];
    integer mem_owed [0:NQ-1];
    integer mem_reports = 0;
    integer irq_owed [0:NQ-1];
    reg s_irq; reg [9:0] s_iq; reg [10:0] s_iv; reg s_tv; reg [47:0] s_te; reg s_le; reg [9:0] s_lq; reg [3:0] s_lc;
    integer irq_pct = 70;
    integer entry_byte;
    always @(posedge clk) begin
        s_irq = irq_valid && irq_ready; s_iq = irq_queue; s_iv = irq_vector;
        s_tv = trc_valid && clk_en; s_te = trc_event; s_le = lerr_valid && clk_en; s_lq = lerr_queue; s_lc = lerr_code;
        #1;
        // used entry events carry the walk sequence number and ring index of each entry in turn
        if (s_tv && s_te[47:42] == `EV_USED_ENTRY) begin
            qq = s_te[39:30];
            k = q_traced[qq];
            if (qq >= NQ || k >= q_sent[qq] || s_te[29:16] !== {6'd0, q_seq_of[qq][k]} ||
                s_te[15:0] !== q_first[qq] + k[15:0]) begin
                $display("ERROR: used entry event %0d of queue %0d has seq %h index %h", k, qq, s_te[29:16], s_te[15:0]);
                errors = errors + 1;
            end
            // the entry must already be written and acknowledged
            pos = s_te[15:0] & ((1 << q_size_log2[qq]) - 1);
            for (entry_byte = 0; entry_byte < 8; entry_byte = entry_byte + 1) begin
                if (!entry_acked[q_used_base[qq] + 4 + 8 * pos + entry_byte]) begin
                    $display("ERROR: used entry event %0d of queue %0d before byte %0d of its entry was acknowledged", k, qq, entry_byte);
                    errors = errors + 1;
                    entry_byte = 8;
                end
            end
            for (entry_byte = 0; entry_byte < 8; entry_byte = entry_byte + 1)
                entry_acked[q_used_base[qq] + 4 + 8 * pos + entry_byte] = 1'b0;
            if (k < q_sent[qq] && (mem32(q_used_base[qq] + 4 + 8 * pos) !== {16'd0, q_head_of[qq][k]} ||
                                   mem32(q_used_base[qq] + 8 + 8 * pos) !== q_len_of[qq][k])) begin
                $display("ERROR: used entry event %0d of queue %0d, the ring holds %h/%0d", k, qq,
                         mem32(q_used_base[qq] + 4 + 8 * pos), mem32(q_used_base[qq] + 8 + 8 * pos));
                errors = errors + 1;
            end
            q_traced[qq] = k + 1;
        end
        // used idx and decision events carry the acknowledged used idx
        if (s_tv && (s_te[47:42] == `EV_USED_IDX || s_te[47:42] == `EV_IRQ_SENT || s_te[47:42] == `EV_IRQ_SUPPR)) begin
            qq = s_te[39:30];
            if (qq >= NQ || s_te[15:0] !== q_pub[qq]) begin
                $display("ERROR: event %0d of queue %0d has index %h, used idx is %h", s_te[47:42], qq, s_te[15:0], q_pub[qq]);
                errors = errors + 1;
            end
        end
        if (s_tv && (s_te[47:42] == `EV_IRQ_SENT || s_te[47:42] == `EV_IRQ_SUPPR)) begin
            qq = s_te[39:30];
            decisions = decisions + 1;
            if (got_n[qq] >= exp_n[qq]) begin
                $display("ERROR: queue %0d decision without a used_event read", qq); errors = errors + 1;
            end else if (exp_irq[qq][got_n[qq] % 1024] != (s_te[47:42] == `EV_IRQ_SENT)) begin
                $display("ERROR: queue %0d decision %0d is %s", qq, got_n[qq],
                         s_te[47:42] == `EV_IRQ_SENT ? "sent, expected suppressed" : "suppressed, expected sent");
                errors = errors + 1;
            end
            got_n[qq] = got_n[qq] + 1;
            if (s_te[47:42] == `EV_IRQ_SENT) irq_owed[qq] = irq_owed[qq] + 1; else supps = supps + 1;
        end
        if (s_irq) begin
            irqs = irqs + 1;
            if (s_iq >= NQ || irq_owed[s_iq] == 0 || s_iv != 11'h40 + s_iq) begin
                $display("ERROR: interrupt for queue %0d vector %h not owed", s_iq, s_iv); errors = errors + 1;
            end else irq_owed[s_iq] = irq_owed[s_iq] - 1;
        end
        // a memory error from the mover is reported once its state change is in
        if (s_le && s_lc == `WERR_MEM && s_lq < NQ && mem_owed[s_lq] > 0) begin
            mem_reports = mem_reports + 1;
            mem_owed[s_lq] = mem_owed[s_lq] - 1;
            if (q_state[s_lq] == `QS_ENABLED) begin
                $display("ERROR: memory error of queue %0d reported before its state change", s_lq);
                errors = errors + 1;
            end
        end else if (s_le) begin
            lerrs = lerrs + 1;
            if (s_lq >= NQ || q_state[s_lq] == `QS_ENABLED || s_lc != `WERR_QSTATE) begin
                $display("ERROR: error report for queue %0d code %0d", s_lq, s_lc); errors = errors + 1;
            end
        end
        irq_ready = ({$random} % 100) < irq_pct;
        // the driver moves used_event and the no-interrupt flag now and then
        if (rst_n && ({$random} % 50 == 0)) begin
            qq = {$random} % NQ;
            k = q_pub[qq] + {$random} % 4;
            mem.bytes[q_avail_base[qq] + 4 + 2 * (1 << q_size_log2[qq])] = k[7:0];
            mem.bytes[q_avail_base[qq] + 5 + 2 * (1 << q_size_log2[qq])] = k[15:8];
            mem.bytes[q_avail_base[qq]] = {7'd0, ({$random} % 3 == 0)};
        end
    end

    // completion driver: runs of one queue, never more entries open than the ring holds

    integer total = 0, cp_gap = 10, run_q = 0, run_left = 0, cp_n = 0, cp_target = 0;
    reg s_cp;
    always @(posedge clk) begin
        s_cp = cp_valid && cp_ready;
        #1;
        if (s_cp) begin
            if (!cp_error) begin
                q_seq_of[cp_queue][q_sent[cp_queue]] = cp_seq;
                q_sent[cp_queue] = q_sent[cp_queue] + 1;
            end
            cp_n = cp_n + 1;
            cp_valid = 0;
        end
        if (!cp_valid && rst_n && cp_n < cp_target && ({$random} % 100) >= cp_gap) begin
            if (run_left == 0) begin run_q = {$random} % NQ; run_left = 1 + {$random} % 12; end
            if (q_sent[run_q] < PER_Q &&
                (q_state[run_q] != `QS_ENABLED || q_sent[run_q] - q_seen[run_q] < (1 << q_size_log2[run_q]))) begin
                cp_valid = 1; cp_queue = run_q; cp_seq = cp_n;
                cp_error = ({$random} % 25 == 0);
                cp_head = q_head_of[run_q][q_sent[run_q]]; cp_len = q_len_of[run_q][q_sent[run_q]];
                run_left = run_left - 1;
            end else run_left = 0;
        end
    end

    task send_error(input integer q, input [3:0] code);
        integer n;
        begin
            cp_valid = 1; cp_queue = q; cp_error = 1; cp_err_code = code; cp_seq = cp_n;
            n = 0;
            while (cp_valid && n < 1000) begin @(posedge clk); #2; n = n + 1; end
            if (cp_valid) begin $display("ERROR: error completion of queue %0d not taken", q); errors = errors + 1; end
        end
    endtask

    integer i, j, done_q, reads_before;
    initial begin
        for (i = 0; i < (1 << MEM_BITS); i = i + 1) begin
            mem.bytes[i] = 8'h00;
            entry_acked[i] = 1'b0;
        end
        for (i = 0; i < NQ; i = i + 1) begin
            q_avail_base[i] = 64'h4000 * i + 64'h2002 * (i % 2) + 64'h100;
            q_used_base[i]  = 64'h4000 * i + 64'h1000 + 4 * (i % 2);
            q_size_log2[i]  = (i == 0) ? 2 : (i == 1) ? 3 : (i == 2) ? 8 : 5;
            q_evidx[i] = (i != 3);
            q_state[i] = (i == 5) ? `QS_DISABLED : `QS_ENABLED;
            // queue 2 starts just below the 16-bit wrap
            q_used[i] = (i == 2) ? 16'hfff0 : (i == 4) ? 16'h7ffe : 16'd0;
            q_signal[i] = q_used[i]; q_start[i] = q_used[i]; q_pub[i] = q_used[i]; q_first[i] = q_used[i]; q_traced[i] = 0;
            q_sent[i] = 0; q_seen[i] = 0; exp_n[i] = 0; mem_owed[i] = 0; got_n[i] = 0; irq_owed[i] = 0; q_ack_groups[i] = 0;
            for (j = 0; j < PER_Q; j = j + 1) begin
                q_head_of[i][j] = $random; q_len_of[i][j] = $random;
            end
        end
        cp_target = 1 << 30;
        repeat (3) @(posedge clk);
        rst_n = 1;
        fork
            begin : run
                done_q = 0;
                while (!done_q) begin
                    @(posedge clk);
                    done_q = 1;
                    for (i = 0; i < NQ; i = i + 1)
                        if (q_state[i] == `QS_ENABLED && (q_seen[i] < PER_Q || got_n[i] < exp_n[i] || exp_n[i] < q_ack_groups[i]))
                            done_q = 0;
                end
            end
            begin
                #(20 * 200000);
                $display("ERROR: time-out");
                for (i = 0; i < NQ; i = i + 1)
                    $display("  queue %0d: %0d sent, %0d seen, %0d decisions of %0d, state %0d", i, q_sent[i], q_seen[i],
                             got_n[i], exp_n[i], q_state[i]);
                errors = errors + 1;
            end
        join_any
        disable run;
        repeat (200) @(posedge clk);
        stop_queue = 2; stop_valid = 1;
        repeat (3) @(posedge clk);
        if (!stop_idle) begin $display("ERROR: stop_idle low with nothing held"); errors = errors + 1; end
        stop_valid = 0;
        repeat (20) @(posedge clk);
        if (busy) begin $display("ERROR: busy with nothing to do"); errors = errors + 1; end
        for (i = 0; i < NQ; i = i + 1)
            if (irq_owed[i] != 0) begin $display("ERROR: queue %0d owed %0d interrupts", i, irq_owed[i]); errors = errors + 1; end
        for (i = 0; i < NQ; i = i + 1)
            if (q_traced[i] != (q_state[i] == `QS_ENABLED ? q_sent[i] : 0)) begin
                $display("ERROR: queue %0d has %0d used entry events for %0d completions", i, q_traced[i], q_sent[i]);
                errors = errors + 1;
            end
        if (q_used[2] >= 16'hfff0) begin $display("ERROR: queue 2 used idx did not wrap"); errors = errors + 1; end
        if (lerrs == 0) begin $display("ERROR: no error report for the disabled queue"); errors = errors + 1; end

        // Error completions with WERR_MEM: the queue goes to the error state and
        // is reported, no used entry is written, a second report waits for the
        // first, and a stop of the queue waits for its report.
        cp_target = cp_n;
        reads_before = ev_reads;
        @(posedge clk); #2;
        stop_queue = 4; stop_valid = 1;
        send_error(4, `WERR_MEM);
        mem_owed[4] = 1;
        @(posedge clk); #2;
        if (stop_idle) begin $display("ERROR: stop_idle high with a report of the queue pending"); errors = errors + 1; end
        i = 0;
        while (mem_owed[4] != 0 && i < 1000) begin @(posedge clk); #2; i = i + 1; end
        repeat (3) @(posedge clk); #2;
        if (!stop_idle) begin $display("ERROR: stop_idle low after the report"); errors = errors + 1; end
        stop_valid = 0;
        mem_owed[3] = 1; mem_owed[1] = 1;
        send_error(3, `WERR_MEM);
        @(posedge clk); #2;
        cp_valid = 1; cp_queue = 1; cp_error = 1; cp_err_code = `WERR_MEM; cp_seq = cp_n;
        @(posedge clk); #0;
        if (cp_ready) begin $display("ERROR: second report taken while the first is pending"); errors = errors + 1; end
        i = 0;
        while ((mem_owed[3] != 0 || mem_owed[1] != 0) && i < 2000) begin @(posedge clk); #2; i = i + 1; end
        repeat (20) @(posedge clk);
        for (i = 0; i < NQ; i = i + 1)
            if (mem_owed[i] != 0) begin $display("ERROR: memory error of queue %0d not reported", i); errors = errors + 1; end
        if (q_state[4] != `QS_ERROR || q_state[3] != `QS_ERROR || q_state[1] != `QS_ERROR) begin
            $display("ERROR: a queue with a memory error is not in the error state"); errors = errors + 1;
        end
        if (ev_reads != reads_before) begin $display("ERROR: ring traffic for an error completion"); errors = errors + 1; end
        if (state_ops != 3 || mem_reports != 3) begin
            $display("ERROR: %0d state changes and %0d reports for 3 memory errors", state_ops, mem_reports);
            errors = errors + 1;
        end
        if (busy) begin $display("ERROR: busy after the reports"); errors = errors + 1; end
        // a later completion of a queue in error writes nothing and is not reported again
        i = lerrs;
        @(posedge clk); #2;
        cp_valid = 1; cp_queue = 4; cp_error = 0; cp_err_code = 0; cp_seq = cp_n;
        cp_head = q_head_of[4][q_sent[4]]; cp_len = q_len_of[4][q_sent[4]];
        repeat (200) @(posedge clk);
        if (cp_valid) begin $display("ERROR: completion of a queue in error not taken"); errors = errors + 1; end
        if (lerrs != i || mem_reports != 3) begin $display("ERROR: queue in error reported again"); errors = errors + 1; end
        if (ev_reads != reads_before) begin $display("ERROR: ring traffic for a queue in error"); errors = errors + 1; end

        errors = errors + mem.errors;
        $display("cpl: %0d completions, %0d used idx writes, %0d decisions (%0d interrupts, %0d suppressed), %0d error reports, %0d memory error reports, %0d writes, max %0d open, %0d errors",
                 cp_n, ev_reads, decisions, irqs, supps, lerrs, mem_reports, mem.writes, mem.max_open, errors);
        if (errors == 0) $display("PASS"); else $display("FAIL");
        $finish;
    end
endmodule
