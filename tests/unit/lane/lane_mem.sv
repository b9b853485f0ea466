// Host memory model for one requester port: answers in random order
`timescale 1ns/1ps

module lane_mem #(
    parameter MEM_BITS = 16,
    parameter MAX_LAT  = 200
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rq_valid,
    output reg          rq_ready,
    input  wire         rq_write,
    input  wire [63:0]  rq_addr,
    input  wire [8:0]   rq_len,
    input  wire [7:0]   rq_tag,
    input  wire [127:0] rq_data,
    input  wire         rq_last,
    output reg          rs_valid,
    input  wire         rs_ready,
    output reg  [7:0]   rs_tag,
    output reg          rs_ack,
    output reg          rs_err,
    output reg  [127:0] rs_data,
    output reg          rs_last
);
    reg [7:0] bytes [0:(1<<MEM_BITS)-1];

    integer errors = 0;
    integer reads = 0, writes = 0, max_open = 0, open_now = 0;
    integer now = 0;
    integer stall_pct = 25;
    integer min_lat = 1;
    integer max_lat = MAX_LAT;

    reg        t_open  [0:255];
    reg        t_write [0:255];
    reg [63:0] t_addr  [0:255];
    reg [8:0]  t_len   [0:255];
    integer    t_due   [0:255];
    reg        t_done  [0:255];          // request fully received
    reg [127:0] t_wdata [0:255][0:15];

    integer cur = -1, beat = 0, cur_beats = 0, k, j, n;
    reg     in_req = 0;
    integer in_beat = 0;
    reg [7:0] in_tag;

    function automatic integer beats_of(input [63:0] a, input [8:0] l);
        beats_of = (a[3:0] + l + 15) / 16;
    endfunction

    function automatic in_range(input [63:0] a, input [8:0] l);
        in_range = (a + l) <= (64'd1 << MEM_BITS);
    endfunction

    reg s_q, s_r, s_write, s_last;
    reg [7:0] s_tag; reg [63:0] s_addr; reg [8:0] s_len; reg [127:0] s_data;
    integer cand [0:255];

    initial begin
        for (k = 0; k < 256; k = k + 1) begin t_open[k] = 0; t_done[k] = 0; end
        rq_ready = 0; rs_valid = 0; rs_tag = 0; rs_ack = 0; rs_err = 0; rs_data = 0; rs_last = 0;
    end

    always @(posedge clk) begin
        s_q = rq_valid && rq_ready; s_r = rs_valid && rs_ready;
        s_write = rq_write; s_last = rq_last; s_tag = rq_tag; s_addr = rq_addr; s_len = rq_len; s_data = rq_data;
        #1;
        now = now + 1;
        if (!rst_n) begin
            rq_ready = 0; rs_valid = 0; cur = -1; in_req = 0;
        end else begin
            if (s_q) begin
                if (!in_req) begin
                    if (t_open[s_tag]) begin
                        $display("ERROR: lane_mem: tag %02h reused while outstanding", s_tag);
                        errors = errors + 1;
                    end
                    if (s_len == 0 || s_addr[7:0] + s_len > 256) begin
                        $display("ERROR: lane_mem: tag %02h len %0d at %h crosses a block", s_tag, s_len, s_addr);
                        errors = errors + 1;
                    end
                    t_open[s_tag] = 1; t_done[s_tag] = 0; t_write[s_tag] = s_write;
                    t_addr[s_tag] = s_addr; t_len[s_tag] = s_len;
                    in_tag = s_tag; in_beat = 0; in_req = 1;
                    open_now = open_now + 1;
                    if (open_now > max_open) max_open = open_now;
                end else if (s_tag !== in_tag) begin
                    $display("ERROR: lane_mem: beats of tag %02h interleaved", in_tag);
                    errors = errors + 1;
                end
                if (s_write) t_wdata[in_tag][in_beat] = s_data;
                if (s_last !== (!s_write || in_beat == beats_of(t_addr[in_tag], t_len[in_tag]) - 1)) begin
                    $display("ERROR: lane_mem: last flag of tag %02h beat %0d", in_tag, in_beat);
                    errors = errors + 1;
                end
                in_beat = in_beat + 1;
                if (s_last) begin
                    in_req = 0; t_done[in_tag] = 1;
                    t_due[in_tag] = now + min_lat + {$random} % (max_lat - min_lat + 1);
                    if (t_write[in_tag]) writes = writes + 1; else reads = reads + 1;
                end
            end

            if (s_r) begin
                beat = beat + 1;
                if (rs_last) begin
                    t_open[cur] = 0; t_done[cur] = 0; cur = -1; open_now = open_now - 1;
                end
            end
            if (cur < 0) begin
                n = 0;
                for (k = 0; k < 256; k = k + 1)
                    if (t_done[k] && t_due[k] <= now) begin cand[n] = k; n = n + 1; end
                if (n > 0) begin
                    cur = cand[{$random} % n];
                    beat = 0;
                    // a write is visible once it is acknowledged
                    if (t_write[cur] && in_range(t_addr[cur], t_len[cur]))
                        for (k = 0; k < t_len[cur]; k = k + 1) begin
                            j = t_addr[cur][3:0] + k;
                            bytes[(t_addr[cur] + k) & ((1 << MEM_BITS) - 1)] = t_wdata[cur][j / 16][(j % 16) * 8 +: 8];
                        end
                end
            end
            rs_valid = cur >= 0;
            if (cur >= 0) begin
                rs_tag = cur;
                rs_err = !in_range(t_addr[cur], t_len[cur]);
                rs_ack = t_write[cur] && !rs_err;
                rs_last = t_write[cur] || rs_err || beat == beats_of(t_addr[cur], t_len[cur]) - 1;
                for (k = 0; k < 16; k = k + 1)
                    rs_data[k*8 +: 8] = (t_write[cur] || rs_err) ? 8'h00 :
                        bytes[((t_addr[cur] & ~64'hf) + 16 * beat + k) & ((1 << MEM_BITS) - 1)];
            end
            rq_ready = ({$random} % 100) >= stall_pct;
        end
    end
endmodule
