// vq_memarb smoke test: twelve random requesters, a memory that answers in any order
`timescale 1ns/1ps
`include "capua_defs.vh"

module tb_memarb;
    localparam N = 12;
    localparam REQS = 400;      // requests per requester

    reg clk = 0, rst_n = 0;
    always #10 clk = ~clk;

    reg  [N-1:0] rq_valid, rq_write, rq_last;
    reg  [N*64-1:0] rq_addr;
    reg  [N*9-1:0] rq_len;
    reg  [N*8-1:0] rq_tag;
    reg  [N*128-1:0] rq_data;
    wire [N-1:0] rq_ready, rs_valid;
    reg  [N-1:0] rs_ready;
    wire [7:0] rs_tag;
    wire rs_ack, rs_err, rs_last;
    wire [127:0] rs_data;

    wire mreq_valid, mreq_write, mreq_last;
    reg  mreq_ready;
    wire [63:0] mreq_addr;
    wire [8:0] mreq_len;
    wire [7:0] mreq_tag;
    wire [127:0] mreq_data;
    reg  mrsp_valid, mrsp_ack, mrsp_err, mrsp_last;
    wire mrsp_ready;
    reg  [7:0] mrsp_tag;
    reg  [127:0] mrsp_data;

    vq_memarb #(.N(N)) dut (
        .clk(clk), .rst_n(rst_n),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_write(rq_write), .rq_addr(rq_addr),
        .rq_len(rq_len), .rq_tag(rq_tag), .rq_data(rq_data), .rq_last(rq_last),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_tag(rs_tag), .rs_ack(rs_ack),
        .rs_err(rs_err), .rs_data(rs_data), .rs_last(rs_last),
        .mreq_valid(mreq_valid), .mreq_ready(mreq_ready), .mreq_write(mreq_write),
        .mreq_addr(mreq_addr), .mreq_len(mreq_len), .mreq_tag(mreq_tag), .mreq_data(mreq_data),
        .mreq_last(mreq_last),
        .mrsp_valid(mrsp_valid), .mrsp_ready(mrsp_ready), .mrsp_tag(mrsp_tag), .mrsp_ack(mrsp_ack),
        .mrsp_err(mrsp_err), .mrsp_data(mrsp_data), .mrsp_last(mrsp_last)
    );

    integer errors = 0;
    function automatic [127:0] pattern(input [7:0] tag, input [63:0] addr, input integer beat);
        pattern = {tag, addr[31:0], beat[7:0], 8'h5a, tag ^ 8'hff, addr[63:32], 32'(beat * 7 + tag)};
    endfunction
    function automatic integer beats_of(input [63:0] addr, input [8:0] len);
        beats_of = (addr[3:0] + len + 15) / 16;
    endfunction

    // requesters

    integer own_cnt [0:255];              // requests open per tag, as the requesters see them
    integer q;
    integer sent [0:N-1];
    integer got  [0:N-1];
    integer beat_no [0:N-1];
    integer rsp_beat [0:N-1];
    reg [63:0] cur_addr [0:N-1];
    reg [8:0]  cur_len  [0:N-1];
    reg [7:0]  cur_tag  [0:N-1];
    reg        cur_wr   [0:N-1];
    reg [63:0] tag_addr [0:255];
    reg [8:0]  tag_len  [0:255];
    reg        tag_wr   [0:255];
    integer holds = 0;
    integer i, r;

    task automatic new_request(input integer p);
        reg [7:0] t; reg [3:0] rid; integer tries; reg [63:0] a; reg [8:0] l;
        begin
            rid = (p < 4 && ($random & 1)) ? 4'd12 + p : p;
            tries = 0;
            t = {rid, 4'($random)};
            // Requester 5 sometimes reuses one of its open tags to exercise the hold.
            while (own_cnt[t] > 0 && !(p == 5 && ($random % 4 == 0)) && tries < 64) begin
                t = {rid, 4'($random)};
                tries = tries + 1;
            end
            if (own_cnt[t] > 0 && p != 5) t = 8'hxx;
            a = {$random} % 4096;
            l = 1 + {$random} % (256 - a[7:0]);
            cur_addr[p] = a; cur_len[p] = l; cur_tag[p] = t;
            cur_wr[p] = $random & 1;
            beat_no[p] = 0;
        end
    endtask

    task automatic drive(input integer p);
        begin
            rq_valid[p] = 1'b1;
            rq_write[p] = cur_wr[p];
            rq_addr[p*64 +: 64] = cur_addr[p];
            rq_len[p*9 +: 9] = cur_len[p];
            rq_tag[p*8 +: 8] = cur_tag[p];
            rq_data[p*128 +: 128] = pattern(cur_tag[p], cur_addr[p], beat_no[p]);
            rq_last[p] = !cur_wr[p] || beat_no[p] == beats_of(cur_addr[p], cur_len[p]) - 1;
        end
    endtask

    // memory model

    reg [7:0]  pend_tag [0:255];
    integer    npend = 0;
    reg [7:0]  m_tag; reg [63:0] m_addr; reg [8:0] m_len; integer m_beat; reg m_in_write = 0;
    integer    out_beat = 0, out_sel = -1;
    reg [255:0] mem_open;
    reg [7:0]  exp_tag  [0:N-1][0:63];
    reg [63:0] exp_addr [0:N-1][0:63];
    reg        exp_wr   [0:N-1][0:63];
    integer    exp_wr_ptr [0:N-1];
    integer    exp_rd_ptr [0:N-1];
    integer    p_exp;
    integer reqs_seen = 0;

    reg        sq_fire, sq_write, sq_last, sr_fire, sr_last;
    reg [7:0]  sq_tag, sr_tag;
    reg [63:0] sq_addr;
    reg [8:0]  sq_len;
    reg [127:0] sq_data;

    // Handshakes are sampled at the edge and the model moves 1 ns later, so
    // nothing the testbench drives races the flops of the arbiter.
    always @(posedge clk) begin
        sq_fire = mreq_valid && mreq_ready; sq_write = mreq_write; sq_last = mreq_last;
        sq_tag = mreq_tag; sq_addr = mreq_addr; sq_len = mreq_len; sq_data = mreq_data;
        sr_fire = mrsp_valid && mrsp_ready; sr_last = mrsp_last; sr_tag = mrsp_tag;
        #1;
        if (rst_n) begin
            // request side
            if (sq_fire) begin
                if (!m_in_write) begin
                    if (mem_open[sq_tag]) begin
                        $display("ERROR: tag %02h reused at the memory port", sq_tag); errors = errors + 1;
                    end
                    mem_open[sq_tag] = 1'b1;
                    m_tag = sq_tag; m_addr = sq_addr; m_len = sq_len; m_beat = 0;
                    tag_addr[sq_tag] = sq_addr; tag_wr[sq_tag] = sq_write; tag_len[sq_tag] = sq_len;
                    reqs_seen = reqs_seen + 1;
                end else if (sq_tag !== m_tag || sq_addr !== m_addr) begin
                    $display("ERROR: write beats of tag %02h interleaved with tag %02h", m_tag, sq_tag);
                    errors = errors + 1;
                end
                if (sq_write && sq_data !== pattern(m_tag, m_addr, m_beat)) begin
                    $display("ERROR: write data of tag %02h beat %0d", m_tag, m_beat); errors = errors + 1;
                end
                if (sq_last != (!sq_write || m_beat == beats_of(m_addr, m_len) - 1)) begin
                    $display("ERROR: last flag of tag %02h beat %0d", m_tag, m_beat); errors = errors + 1;
                end
                m_in_write = sq_write && !sq_last;
                m_beat = m_beat + 1;
                if (sq_last) begin
                    pend_tag[npend] = m_tag;
                    npend = npend + 1;
                end
            end
            // response side
            if (sr_fire) begin
                if (out_beat == 0) begin
                    p_exp = sr_tag[7:4] >= 12 ? sr_tag[7:4] - 12 : sr_tag[7:4];
                    exp_tag[p_exp][exp_wr_ptr[p_exp] % 64] = sr_tag;
                    exp_addr[p_exp][exp_wr_ptr[p_exp] % 64] = tag_addr[sr_tag];
                    exp_wr[p_exp][exp_wr_ptr[p_exp] % 64] = tag_wr[sr_tag];
                    exp_wr_ptr[p_exp] = exp_wr_ptr[p_exp] + 1;
                end
                out_beat = out_beat + 1;
                if (sr_last) begin
                    mem_open[sr_tag] = 1'b0;
                    out_sel = -1;
                end
            end
            if (out_sel < 0 && npend > 0 && ($random % 3 == 0)) begin
                r = {$random} % npend;
                out_sel = 1;
                mrsp_tag = pend_tag[r];
                pend_tag[r] = pend_tag[npend - 1];
                npend = npend - 1;
                out_beat = 0;
            end
            mreq_ready = ($random % 4) != 0;
        end
    end


    always @(*) begin
        mrsp_valid = out_sel >= 0;
        mrsp_ack = tag_wr[mrsp_tag];
        mrsp_err = 1'b0;
        mrsp_data = tag_wr[mrsp_tag] ? 128'd0 : pattern(mrsp_tag, tag_addr[mrsp_tag], out_beat);
        mrsp_last = tag_wr[mrsp_tag] ? 1'b1 : (out_beat == beats_of(tag_addr[mrsp_tag], tag_len[mrsp_tag]) - 1);
    end

    always @(posedge clk)
        if (errors > 20) begin
            $display("FAIL after %0d errors", errors);
            $finish;
        end

    // requester clocking

    integer total_sent, total_got, p;
    reg [N-1:0] sa_fire, ss_fire;
    reg [7:0]   ss_tag;
    reg [127:0] ss_data;
    reg         ss_last, ss_ack;
    always @(posedge clk) begin
        sa_fire = rq_valid & rq_ready; ss_fire = rs_valid & rs_ready;
        ss_tag = rs_tag; ss_data = rs_data; ss_last = rs_last; ss_ack = rs_ack;
        #1;
        if (rst_n) begin
            for (p = 0; p < N; p = p + 1) begin
                if (ss_fire[p]) begin
                    q = exp_rd_ptr[p] % 64;
                    if (exp_rd_ptr[p] >= exp_wr_ptr[p] || ss_tag !== exp_tag[p][q]) begin
                        $display("ERROR: port %0d got response for tag %02h out of turn", p, ss_tag);
                        errors = errors + 1;
                    end
                    if (own_cnt[ss_tag] == 0) begin
                        $display("ERROR: port %0d got response for tag %02h it has not issued", p, ss_tag);
                        errors = errors + 1;
                    end
                    if (!exp_wr[p][q] && ss_data !== pattern(ss_tag, exp_addr[p][q], rsp_beat[p])) begin
                        $display("ERROR: read data of tag %02h beat %0d", ss_tag, rsp_beat[p]); errors = errors + 1;
                    end
                    if (exp_wr[p][q] && !ss_ack) begin
                        $display("ERROR: write of tag %02h answered without ack", ss_tag); errors = errors + 1;
                    end
                    rsp_beat[p] = rsp_beat[p] + 1;
                    if (ss_last) begin
                        own_cnt[ss_tag] = own_cnt[ss_tag] - 1;
                        got[p] = got[p] + 1;
                        rsp_beat[p] = 0;
                        exp_rd_ptr[p] = exp_rd_ptr[p] + 1;
                    end
                end
                if (sa_fire[p]) begin
                    if (beat_no[p] == 0) own_cnt[cur_tag[p]] = own_cnt[cur_tag[p]] + 1;
                    if (rq_last[p]) begin
                        sent[p] = sent[p] + 1;
                        rq_valid[p] = 1'b0;
                    end else begin
                        beat_no[p] = beat_no[p] + 1;
                        drive(p);
                    end
                end else if (rq_valid[p] && p == 5 && own_cnt[cur_tag[p]] > 0 && beat_no[p] == 0)
                    holds = holds + 1;
                if (!rq_valid[p] && sent[p] < REQS && ($random % 3 == 0)) begin
                    new_request(p);
                    if (cur_tag[p] !== 8'hxx) drive(p);
                end
                rs_ready[p] = ($random % 5) != 0;
            end
        end
    end

    initial begin
        rq_valid = 0; rq_write = 0; rq_last = 0; rq_addr = 0; rq_len = 0; rq_tag = 0; rq_data = 0;
        rs_ready = 0; mreq_ready = 0; mem_open = 0;
        for (i = 0; i < 256; i = i + 1) own_cnt[i] = 0;
        for (i = 0; i < N; i = i + 1) begin sent[i] = 0; got[i] = 0; rsp_beat[i] = 0; exp_wr_ptr[i] = 0; exp_rd_ptr[i] = 0; end
        repeat (3) @(posedge clk);
        rst_n = 1;
        fork
            begin
                while (!total_done()) @(posedge clk);
                repeat (20) @(posedge clk);
            end
            begin
                repeat (400000) @(posedge clk);
                $display("ERROR: time-out");
                errors = errors + 1;
            end
        join_any
        total_sent = 0; total_got = 0;
        for (i = 0; i < N; i = i + 1) begin total_sent += sent[i]; total_got += got[i]; end
        if (total_got != N * REQS || npend != 0 || out_sel >= 0) begin
            $display("ERROR: %0d of %0d requests answered", total_got, N * REQS); errors = errors + 1;
        end
        if (holds == 0) begin
            $display("ERROR: the tag hold was never exercised"); errors = errors + 1;
        end
        $display("memarb: %0d requests at the port, %0d answered, %0d hold cycles, %0d errors",
                 reqs_seen, total_got, holds, errors);
        if (errors == 0) $display("PASS");
        else $fatal(1, "FAIL");
        $finish;
    end

    function automatic total_done();
        integer k;
        begin
            total_done = 1;
            for (k = 0; k < N; k = k + 1)
                if (got[k] < REQS) total_done = 0;
        end
    endfunction
endmodule
