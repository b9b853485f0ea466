// Memory port arbiter. The requesters take turns at request granularity, and
// a write keeps the grant through all of its beats. A request whose tag is
// still outstanding at the memory port is held back until its response has
// been taken, and responses are steered by the requester id in the tag. Both
// directions pass through a two-entry skid register, so every port output of
// the arbiter comes straight from a flop.

`include "capua_defs.vh"

module vq_memarb #(
    parameter N = 12
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire [N-1:0]     rq_valid,
    output wire [N-1:0]     rq_ready,
    input  wire [N-1:0]     rq_write,
    input  wire [N*64-1:0]  rq_addr,
    input  wire [N*9-1:0]   rq_len,
    input  wire [N*8-1:0]   rq_tag,
    input  wire [N*128-1:0] rq_data,
    input  wire [N-1:0]     rq_last,
    output wire [N-1:0]     rs_valid,
    input  wire [N-1:0]     rs_ready,
    output wire [7:0]       rs_tag,
    output wire             rs_ack,
    output wire             rs_err,
    output wire [127:0]     rs_data,
    output wire             rs_last,

    output wire             mreq_valid,
    input  wire             mreq_ready,
    output wire             mreq_write,
    output wire [63:0]      mreq_addr,
    output wire [8:0]       mreq_len,
    output wire [7:0]       mreq_tag,
    output wire [127:0]     mreq_data,
    output wire             mreq_last,
    input  wire             mrsp_valid,
    output wire             mrsp_ready,
    input  wire [7:0]       mrsp_tag,
    input  wire             mrsp_ack,
    input  wire             mrsp_err,
    input  wire [127:0]     mrsp_data,
    input  wire             mrsp_last
);

    localparam QW = 1 + 64 + 9 + 8 + 128 + 1;   // write, addr, len, tag, data, last
    localparam SW = 8 + 1 + 1 + 128 + 1;        // tag, ack, err, data, last

    integer i, bit_index;

    // outstanding tags

    wire         rsp_take = mrsp_valid && mrsp_ready;
    reg  [255:0] outstanding;

    // eligible requesters

    reg  [N-1:0] tag_busy;

    // Ports 0-3 carry two requester ids, the walk id and 12 above it, so
    // their outstanding row is picked by bit 7 of the tag.
    always @(*) begin
        for (i = 0; i < N; i = i + 1) begin
            if (i < 4)
                tag_busy[i] = rq_tag[i*8+7] ? outstanding[(12 + i)*16 + {28'd0, rq_tag[i*8 +: 4]}]
                                            : outstanding[i*16 + {28'd0, rq_tag[i*8 +: 4]}];
            else
                tag_busy[i] = outstanding[i*16 + {28'd0, rq_tag[i*8 +: 4]}];
        end
    end

    // The grant is registered one cycle ahead of the transfer, so the tag
    // lookup and the round robin do not sit in front of the data mux. The
    // requester being served is left out of the next pick because its next
    // request is not known yet.
    reg          grant_valid;
    reg  [N-1:0] grant;
    reg          locked;
    reg          s_valid;
    wire         space = !s_valid;
    wire         serve = grant_valid && space && |(rq_valid & grant);
    wire         q_pop;
    reg  [QW-1:0] grant_beat;
    wire [N-1:0]  take = serve ? grant : {N{1'b0}};

    // The beat mux is selected by flops: a copy of the grant that is zero
    // while the skid entry is full, so the skid entry, which is zero when
    // empty, folds into the same OR. Each half of the beat has its own copy
    // of the select, the upper one stored inverted so that synthesis does
    // not merge the two, to halve the load on every select net.
    localparam QH = QW / 2;

    reg  [N-1:0]  select_low, select_high_n;
    reg  [QW-1:0] port_beat [0:N-1];

    always @(*) begin
        for (i = 0; i < N; i = i + 1)
            port_beat[i] = {rq_write[i], rq_addr[i*64 +: 64], rq_len[i*9 +: 9], rq_tag[i*8 +: 8],
                            rq_data[i*128 +: 128], rq_last[i]};
        grant_beat = {QW{1'b0}};
        for (i = 0; i < N; i = i + 1) begin
            grant_beat[QH-1:0]  = grant_beat[QH-1:0]  | ({QH{select_low[i]}} & port_beat[i][QH-1:0]);
            grant_beat[QW-1:QH] = grant_beat[QW-1:QH] | ({(QW-QH){!select_high_n[i]}} & port_beat[i][QW-1:QH]);
        end
    end

    wire       beat_write = grant_beat[QW-1];
    wire [7:0] beat_tag   = grant_beat[129 +: 8];
    wire       beat_last  = grant_beat[0];
    wire       hold_grant = serve ? (beat_write && !beat_last) : grant_valid;
    wire [N-1:0] eligible = rq_valid & ~tag_busy & ~(serve ? grant : {N{1'b0}});

    // round robin

    reg  [N-1:0] rr_mask;       // requesters after the last winner
    wire [N-1:0] masked = eligible & rr_mask;
    wire [N-1:0] pool   = (|masked) ? masked : eligible;
    wire [N-1:0] pick   = pool & (~pool + 1'b1);

    assign rq_ready = take;

    // request skid

    reg           q_valid;
    reg  [QW-1:0] q_beat, s_beat;
    assign        q_pop = q_valid && mreq_ready;

    // grant and skid state after this edge, for the beat select
    wire [N-1:0]  grant_next   = hold_grant ? grant : pick;
    wire          s_valid_next = serve ? (q_valid && !q_pop) : (s_valid && !q_pop);

    // The skid entry is zero whenever it is empty, because the beat it
    // loads as it drains into q is selected by a select that is zero while
    // the entry is full. So q can take the OR of both.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_valid     <= 1'b0;
            s_valid     <= 1'b0;
            s_beat      <= {QW{1'b0}};
            grant_valid <= 1'b0;
            grant       <= {N{1'b0}};
            select_low    <= {N{1'b0}};
            select_high_n <= {N{1'b1}};
            locked      <= 1'b0;
            rr_mask     <= {N{1'b1}};
        end else begin
            if (serve || q_pop) begin
                if (!q_valid || q_pop)
                    q_beat <= grant_beat | s_beat;
                if ((q_valid && !q_pop) || s_valid)
                    s_beat <= grant_beat;
            end
            if (serve) begin
                if (!q_valid || q_pop)
                    q_valid <= 1'b1;
                else
                    s_valid <= 1'b1;
            end else if (q_pop) begin
                q_valid <= s_valid;
                s_valid <= 1'b0;
            end

            if (serve)
                locked <= beat_write && !beat_last;

            select_low    <= s_valid_next ? {N{1'b0}} : grant_next;
            select_high_n <= s_valid_next ? {N{1'b1}} : ~grant_next;

            if (!hold_grant) begin
                grant_valid <= |pick;
                grant       <= pick;
                if (|pick)
                    rr_mask <= ~((pick << 1) - 1'b1);
            end
        end
    end

    // Outstanding bits are set at the grant and cleared when the last response
    // beat is taken from memory, so a freed tag can be granted next cycle.
    wire        tag_set   = serve && !locked;
    wire        tag_clear = rsp_take && mrsp_last;
    wire [15:0] set_row   = tag_set ? 16'd1 << beat_tag[7:4] : 16'd0;
    wire [15:0] set_col   = 16'd1 << beat_tag[3:0];
    wire [15:0] clear_row = tag_clear ? 16'd1 << mrsp_tag[7:4] : 16'd0;
    wire [15:0] clear_col = 16'd1 << mrsp_tag[3:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            outstanding <= 256'd0;
        else
            for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1)
                if (set_row[bit_index/16] && set_col[bit_index%16])
                    outstanding[bit_index] <= 1'b1;
                else if (clear_row[bit_index/16] && clear_col[bit_index%16])
                    outstanding[bit_index] <= 1'b0;
    end

    assign mreq_valid = q_valid;
    assign {mreq_write, mreq_addr, mreq_len, mreq_tag, mreq_data, mreq_last} = q_beat;

    // response skid

    reg           r_valid, t_valid;
    reg  [SW-1:0] r_beat, t_beat;
    reg  [N-1:0]  r_port, t_port;
    wire [SW-1:0] in_beat = {mrsp_tag, mrsp_ack, mrsp_err, mrsp_data, mrsp_last};
    wire          r_pop   = r_valid && (|(rs_ready & r_port));
    reg  [N-1:0]  in_port;

    always @(*) begin
        in_port = {N{1'b0}};
        for (i = 0; i < N; i = i + 1)
            if (mrsp_tag[7:4] == i[3:0] || (i < 4 && mrsp_tag[7:4] == 4'd12 + i[3:0]))
                in_port[i] = 1'b1;
    end

    assign mrsp_ready = !t_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
            t_valid <= 1'b0;
            r_port  <= {N{1'b0}};
        end else begin
            if (rsp_take) begin
                if (!r_valid || r_pop) begin
                    r_valid <= 1'b1;
                    r_beat  <= in_beat;
                    r_port  <= in_port;
                end else begin
                    t_valid <= 1'b1;
                    t_beat  <= in_beat;
                    t_port  <= in_port;
                end
            end else if (r_pop) begin
                r_valid <= t_valid;
                r_beat  <= t_beat;
                r_port  <= t_port;
                t_valid <= 1'b0;
            end
        end
    end

    assign rs_valid = r_valid ? r_port : {N{1'b0}};
    assign {rs_tag, rs_ack, rs_err, rs_data, rs_last} = r_beat;

`ifndef SYNTHESIS
    // port checks

    integer     j;
    reg [255:0] port_open;
    reg         port_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_open  <= 256'd0;
            port_first <= 1'b1;
        end else begin
            if (mreq_valid && mreq_ready) begin
                if (port_first && port_open[mreq_tag])
                    $error("vq_memarb: tag %02h issued while outstanding", mreq_tag);
                if (port_first && ({1'b0, mreq_addr[7:0]} + mreq_len > 10'd256 || mreq_len == 9'd0))
                    $error("vq_memarb: tag %02h length %0d at %h crosses a 256-byte block",
                           mreq_tag, mreq_len, mreq_addr);
                port_first <= mreq_last;
            end
            if (rsp_take && !port_open[mrsp_tag])
                $error("vq_memarb: response for tag %02h that is not outstanding", mrsp_tag);
            if (rsp_take && mrsp_last)
                port_open[mrsp_tag] <= 1'b0;
            if (mreq_valid && mreq_ready && port_first)
                port_open[mreq_tag] <= 1'b1;

            for (j = 0; j < N; j = j + 1)
                if (rq_valid[j] && !(rq_tag[j*8+4 +: 4] == j[3:0] ||
                                     (j < 4 && rq_tag[j*8+4 +: 4] == 4'd12 + j[3:0])))
                    $error("vq_memarb: port %0d presents tag %02h of another requester",
                           j, rq_tag[j*8 +: 8]);
        end
    end

`endif

endmodule
