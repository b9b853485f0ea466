// Bridge command engine on the core clock. It parses the word stream from
// the PC one command at a time, runs register accesses on the register bus
// and memory accesses on the host-side port, and writes the reply (header,
// data words, status) to the upstream FIFO. Interrupt and device-error
// messages from the tile go up between replies. A memory access runs through
// a 16 x 128-bit buffer, so a write is issued only once all its words are in
// and a read response is always taken at full rate.

`include "capua_defs.vh"

module hb_cmd (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         usb_alive,      // usb side out of reset, on clk

    // words from the PC, bit 32 marks bad byte enables
    input  wire         dn_valid,
    output wire         dn_ready,
    input  wire [32:0]  dn_data,

    // words to the PC
    output wire         up_valid,
    input  wire         up_ready,
    output wire [31:0]  up_data,

    // register bus master
    output reg          rb_req,
    output wire         rb_write,
    output wire [15:0]  rb_addr,
    output wire [31:0]  rb_wdata,
    input  wire         rb_ack,
    input  wire [31:0]  rb_rdata,
    input  wire         rb_err,

    // host-side port master
    output wire         hreq_valid,
    input  wire         hreq_ready,
    output wire         hreq_write,
    output wire [63:0]  hreq_addr,
    output wire [8:0]   hreq_len,
    output wire [7:0]   hreq_tag,
    output wire [127:0] hreq_data,
    output wire         hreq_last,
    input  wire         hrsp_valid,
    output wire         hrsp_ready,
    input  wire [7:0]   hrsp_tag,
    input  wire         hrsp_ack,
    input  wire         hrsp_err,
    input  wire [127:0] hrsp_data,
    input  wire         hrsp_last,

    // interrupts
    input  wire         irq_valid,
    output wire         irq_ready,
    input  wire [9:0]   irq_queue,
    input  wire [10:0]  irq_vector,
    input  wire         dev_irq,
    input  wire         irq_fwd,
    input  wire         deverr_msg,

    // events
    output wire         status_sent,
    output wire         ev_cmd,
    output wire         ev_err,
    output wire         ev_discard,
    output wire         ev_irq_sent,
    output wire         ev_irq_drop,
    output wire         ev_stale
);

    localparam [3:0] OP_NOP       = 4'd0;
    localparam [3:0] OP_REG_READ  = 4'd1;
    localparam [3:0] OP_REG_WRITE = 4'd2;
    localparam [3:0] OP_MEM_READ  = 4'd3;
    localparam [3:0] OP_MEM_WRITE = 4'd4;
    localparam [3:0] OP_ERROR     = 4'd14;
    localparam [3:0] OP_RESYNC    = 4'd15;

    localparam [31:0] RESYNC_WORD = 32'hA5F0_5AA5;

    localparam [7:0] ST_OK          = 8'h00;
    localparam [7:0] ST_REG_ERR     = 8'h01;
    localparam [7:0] ST_MEM_ERR     = 8'h02;
    localparam [7:0] ST_MEM_TIMEOUT = 8'h03;
    localparam [7:0] ST_BAD_ARG     = 8'h04;
    localparam [7:0] ST_BAD_HEADER  = 8'h10;
    localparam [7:0] ST_BAD_BE      = 8'h11;

    localparam [3:0] S_HEAD   = 4'd0;
    localparam [3:0] S_ARG0   = 4'd1;
    localparam [3:0] S_ARG1   = 4'd2;
    localparam [3:0] S_WDATA  = 4'd3;
    localparam [3:0] S_MREQ   = 4'd4;
    localparam [3:0] S_MWAIT  = 4'd5;
    localparam [3:0] S_RB     = 4'd6;
    localparam [3:0] S_RBPUSH = 4'd7;
    localparam [3:0] S_HDR    = 4'd8;
    localparam [3:0] S_MDATA  = 4'd9;
    localparam [3:0] S_STAT   = 4'd10;

    reg  [3:0]  state;
    reg  [3:0]  op;
    reg  [3:0]  reply_op;
    reg  [3:0]  group;
    reg  [7:0]  count;
    reg  [7:0]  seq;
    reg  [31:0] arg0;
    reg  [31:0] arg1;
    reg         discard;
    reg         bad_arg;
    reg  [7:0]  status;
    reg  [7:0]  errors;
    reg  [8:0]  hdr_words;
    reg  [8:0]  index;
    reg  [5:0]  pos;
    reg  [7:0]  group_index;
    reg  [31:0] reg_value;
    reg         mem_fail;
    reg  [6:0]  tag_low;
    reg  [19:0] timer;
    reg  [3:0]  req_beat;
    reg  [3:0]  rsp_beat;
    reg         reply_open;

    // incoming word
    wire [31:0] word    = dn_data[31:0];
    wire        word_be = dn_data[32];
    wire        pop     = dn_valid && dn_ready;

    wire receiving  = (state == S_ARG0 || state == S_ARG1 || state == S_WDATA);
    assign dn_ready = rst_n && usb_alive && (state == S_HEAD || receiving);

    // header checks
    wire [3:0] word_op    = word[23:20];
    wire       op_known   = (word_op <= OP_MEM_WRITE) || (word_op == OP_RESYNC);
    wire       header_ok  = (word[31:24] == 8'hA5) && op_known &&
                            (word_op == OP_REG_READ || word[19:16] == 4'd0) &&
                            ((word_op != OP_NOP && word_op != OP_REG_WRITE) || word[15:8] == 8'd0) &&
                            (word_op != OP_RESYNC || word == RESYNC_WORD);

    // argument checks
    wire       reg_bad_word = (word[31:16] != 16'd0) || (word[1:0] != 2'd0);
    wire       reg_bad_arg0 = (arg0[31:16] != 16'd0) || (arg0[1:0] != 2'd0);
    wire       mem_bad      = ({1'b0, arg0[7:0]} + {1'b0, count}) > 9'd255;
    wire [8:0] end_offset   = {1'b0, count} + {7'd0, arg0[1:0]};
    wire [6:0] mem_words    = end_offset[8:2] + 7'd1;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] end_low      = count + {4'd0, arg0[3:0]};   // no carry once mem_bad is clear
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0] last_beat    = end_low[7:4];

    // next word position, also the read address of the word registers below
    wire       pos_load = pop && (state == S_ARG1);
    wire       pos_step = (pop && (state == S_WDATA) && !word_be) || ((state == S_MDATA) && up_ready);
    wire [5:0] pos_next = pos_load ? {4'd0, arg0[3:2]} : pos_step ? pos + 6'd1 : pos;

    // memory buffer, one 16 x 32 RAM per word lane
    wire [3:0]   buffer_raddr = (state == S_MREQ) ? req_beat : pos_next[5:2];
    wire [127:0] buffer_rdata;
    wire [127:0] lane_word;
    wire         rsp_match    = hrsp_valid && (state == S_MWAIT) && (hrsp_tag == {1'b1, tag_low});
    wire         rsp_fill     = rsp_match && !hrsp_ack && !hrsp_err && (op == OP_MEM_READ);
    wire         word_fill    = pop && (state == S_WDATA) && !word_be && !bad_arg;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            reg [31:0] ram [0:15];
            always @(posedge clk) begin
                if (rsp_fill)
                    ram[rsp_beat] <= hrsp_data[32*lane +: 32];
                else if (word_fill && pos[1:0] == lane)
                    ram[pos[5:2]] <= word;
            end
            assign buffer_rdata[32*lane +: 32] = ram[buffer_raddr];

            // The word for the next position is registered ahead and kept
            // only in its own lane, so the word read out is an OR of four.
            // Nothing writes the buffer in S_HDR or S_MDATA, so the
            // registered word is current whenever S_MDATA sends it.
            reg [31:0] word_q;
            always @(posedge clk) begin
                word_q <= (pos_next[1:0] == lane) ? buffer_rdata[32*lane +: 32] : 32'd0;
            end
            assign lane_word[32*lane +: 32] = word_q;
        end
    endgenerate

    // memory word with bytes outside the request cleared
    reg [31:0] mem_word;
    integer b;
    always @(*) begin
        mem_word = lane_word[31:0] | lane_word[63:32] | lane_word[95:64] | lane_word[127:96];
        for (b = 0; b < 4; b = b + 1) begin
            if (mem_fail ||
                (index == 9'd0 && b < arg0[1:0]) ||
                (index == {2'd0, end_offset[8:2]} && b > end_offset[1:0]))
                mem_word[8*b +: 8] = 8'd0;
        end
    end

    // host-side port
    assign hreq_valid = (state == S_MREQ);
    assign hreq_write = (op == OP_MEM_WRITE);
    assign hreq_addr  = {arg1, arg0};
    assign hreq_len   = {1'b0, count} + 9'd1;
    assign hreq_tag   = {1'b1, tag_low};
    assign hreq_data  = buffer_rdata;
    assign hreq_last  = (op == OP_MEM_READ) || (req_beat == last_beat);
    assign hrsp_ready = rst_n;

    assign ev_stale = hrsp_valid && hrsp_ready && hrsp_last && !rsp_match;

    // register bus
    wire [7:0] group_next = (group != 4'd0 && group_index + 8'd1 == {4'd0, group}) ? 8'd0 : group_index + 8'd1;
    assign rb_write = (op == OP_REG_WRITE);
    assign rb_addr  = arg0[15:0] + {6'd0, group_index, 2'b00};
    assign rb_wdata = arg1;

    // upstream words
    wire fsm_push = (state == S_HDR) || (state == S_RBPUSH) ||
                    (state == S_MDATA) || (state == S_STAT);

    reg [31:0] fsm_word;
    always @(*) begin
        case (state)
            S_HDR:    fsm_word = {8'h5A, reply_op, 3'd0, hdr_words, seq};
            S_RBPUSH: fsm_word = reg_value;
            S_MDATA:  fsm_word = mem_word;
            default:  fsm_word = {8'h5B, status, errors, seq};
        endcase
    end

    // messages
    wire        irq_fifo_full;
    wire        irq_fifo_valid;
    wire [20:0] irq_fifo_data;
    reg         deverr_pending;
    reg         dev_irq_d;

    wire msg_slot   = !fsm_push && !reply_open;
    wire msg_deverr = msg_slot && deverr_pending;
    wire msg_irq    = msg_slot && !deverr_pending && irq_fifo_valid;

    assign up_valid = rst_n && (fsm_push || msg_deverr || msg_irq);
    assign up_data  = fsm_push   ? fsm_word :
                      msg_deverr ? 32'h5D00_0001 :
                                   {8'h5C, 3'd0, irq_fifo_data};

    wire up_fire  = up_valid && up_ready;
    wire irq_pop  = up_fire && msg_irq;
    wire irq_take = irq_valid && irq_ready;

    assign irq_ready   = rst_n && (!irq_fwd || !irq_fifo_full);
    assign ev_irq_sent = irq_pop;
    assign ev_irq_drop = irq_take && !irq_fwd;

    /* verilator lint_off PINCONNECTEMPTY */
    hb_sync_fifo #(.WIDTH(21), .DEPTH_LOG2(4)) u_irq_fifo (
        .clk(clk), .rst_n(rst_n),
        .wr_valid(irq_take && irq_fwd), .wr_data({irq_vector, irq_queue}), .full(irq_fifo_full),
        .rd_valid(irq_fifo_valid), .rd_ready(irq_pop), .rd_data(irq_fifo_data),
        .wr_ptr(), .rd_ptr()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dev_irq_d      <= 1'b0;
            deverr_pending <= 1'b0;
        end else begin
            dev_irq_d <= dev_irq;
            if (dev_irq && !dev_irq_d && deverr_msg)
                deverr_pending <= 1'b1;
            else if (up_fire && msg_deverr)
                deverr_pending <= 1'b0;
        end
    end

    // events
    assign status_sent = up_fire && (state == S_STAT);
    assign ev_err      = status_sent && (status != ST_OK);
    assign ev_cmd      = pop && (state == S_HEAD) && !word_be &&
                         (discard ? (word == RESYNC_WORD) : header_ok);
    assign ev_discard  = pop && (state == S_HEAD) && discard && !ev_cmd;

    // command sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= S_HEAD;
            op          <= OP_NOP;
            reply_op    <= OP_NOP;
            group       <= 4'd0;
            count       <= 8'd0;
            seq         <= 8'd0;
            arg0        <= 32'd0;
            arg1        <= 32'd0;
            discard     <= 1'b0;
            bad_arg     <= 1'b0;
            status      <= ST_OK;
            errors      <= 8'd0;
            hdr_words   <= 9'd0;
            index       <= 9'd0;
            pos         <= 6'd0;
            group_index <= 8'd0;
            reg_value   <= 32'd0;
            mem_fail    <= 1'b0;
            tag_low     <= 7'd0;
            timer       <= 20'd0;
            req_beat    <= 4'd0;
            rsp_beat    <= 4'd0;
            reply_open  <= 1'b0;
            rb_req      <= 1'b0;
        end else begin
            pos <= pos_next;

            if (up_fire && state == S_HDR)
                reply_open <= 1'b1;
            else if (status_sent)
                reply_open <= 1'b0;

            case (state)
                S_HEAD: if (pop) begin
                    status      <= ST_OK;
                    errors      <= 8'd0;
                    hdr_words   <= 9'd0;
                    index       <= 9'd0;
                    group_index <= 8'd0;
                    mem_fail    <= 1'b0;
                    bad_arg     <= 1'b0;
                    if (discard) begin
                        if (ev_cmd) begin
                            discard  <= 1'b0;
                            op       <= OP_RESYNC;
                            reply_op <= OP_RESYNC;
                            seq      <= word[7:0];
                            state    <= S_HDR;
                        end
                    end else if (word_be || !header_ok) begin
                        discard  <= 1'b1;
                        reply_op <= OP_ERROR;
                        seq      <= word[7:0];
                        status   <= word_be ? ST_BAD_BE : ST_BAD_HEADER;
                        state    <= S_HDR;
                    end else begin
                        op       <= word_op;
                        reply_op <= word_op;
                        group    <= word[19:16];
                        count    <= word[15:8];
                        seq      <= word[7:0];
                        state    <= (word_op == OP_NOP || word_op == OP_RESYNC) ? S_HDR : S_ARG0;
                    end
                end

                S_ARG0: if (pop) begin
                    arg0 <= word;
                    if (word_be) begin
                        discard  <= 1'b1;
                        reply_op <= OP_ERROR;
                        seq      <= word[7:0];
                        status   <= ST_BAD_BE;
                        state    <= S_HDR;
                    end else if (op == OP_REG_READ) begin
                        if (reg_bad_word)
                            status <= ST_BAD_ARG;
                        else
                            hdr_words <= {1'b0, count} + 9'd1;
                        state <= S_HDR;
                    end else begin
                        state <= S_ARG1;
                    end
                end

                S_ARG1: if (pop) begin
                    arg1 <= word;
                    if (word_be) begin
                        discard  <= 1'b1;
                        reply_op <= OP_ERROR;
                        seq      <= word[7:0];
                        status   <= ST_BAD_BE;
                        state    <= S_HDR;
                    end else if (op == OP_REG_WRITE) begin
                        if (reg_bad_arg0) begin
                            status <= ST_BAD_ARG;
                            state  <= S_HDR;
                        end else begin
                            rb_req <= 1'b1;
                            state  <= S_RB;
                        end
                    end else if (op == OP_MEM_READ) begin
                        if (mem_bad) begin
                            status <= ST_BAD_ARG;
                            state  <= S_HDR;
                        end else begin
                            tag_low  <= tag_low + 7'd1;
                            req_beat <= 4'd0;
                            state    <= S_MREQ;
                        end
                    end else begin
                        bad_arg <= mem_bad;
                        state   <= S_WDATA;
                    end
                end

                S_WDATA: if (pop) begin
                    if (word_be) begin
                        discard  <= 1'b1;
                        reply_op <= OP_ERROR;
                        seq      <= word[7:0];
                        status   <= ST_BAD_BE;
                        state    <= S_HDR;
                    end else begin
                        index <= index + 9'd1;
                        if (index == {2'd0, end_offset[8:2]}) begin
                            index <= 9'd0;
                            if (bad_arg) begin
                                status <= ST_BAD_ARG;
                                state  <= S_HDR;
                            end else begin
                                tag_low  <= tag_low + 7'd1;
                                req_beat <= 4'd0;
                                state    <= S_MREQ;
                            end
                        end
                    end
                end

                S_MREQ: if (hreq_ready) begin
                    if (hreq_last) begin
                        timer    <= 20'd0;
                        rsp_beat <= 4'd0;
                        state    <= S_MWAIT;
                    end else begin
                        req_beat <= req_beat + 4'd1;
                    end
                end

                S_MWAIT: begin
                    timer <= timer + 20'd1;
                    if (op == OP_MEM_READ)
                        hdr_words <= {2'd0, mem_words};
                    if (rsp_match) begin
                        rsp_beat <= rsp_beat + 4'd1;
                        if (hrsp_err) begin
                            mem_fail <= 1'b1;
                            status   <= ST_MEM_ERR;
                        end
                        if (hrsp_last)
                            state <= S_HDR;
                    end else if (timer == 20'hFFFFF) begin
                        mem_fail <= 1'b1;
                        status   <= ST_MEM_TIMEOUT;
                        state    <= S_HDR;
                    end
                end

                S_RB: if (rb_ack) begin
                    rb_req    <= 1'b0;
                    reg_value <= rb_err ? 32'd0 : rb_rdata;
                    if (rb_err) begin
                        status <= ST_REG_ERR;
                        if (errors != 8'hFF)
                            errors <= errors + 8'd1;
                    end
                    state <= (op == OP_REG_WRITE) ? S_HDR : S_RBPUSH;
                end

                S_RBPUSH: if (up_ready) begin
                    index       <= index + 9'd1;
                    group_index <= group_next;
                    if (index == {1'b0, count}) begin
                        state <= S_STAT;
                    end else begin
                        rb_req <= 1'b1;
                        state  <= S_RB;
                    end
                end

                S_HDR: if (up_ready) begin
                    index <= 9'd0;
                    if (hdr_words == 9'd0) begin
                        state <= S_STAT;
                    end else if (op == OP_REG_READ) begin
                        rb_req <= 1'b1;
                        state  <= S_RB;
                    end else begin
                        state <= S_MDATA;
                    end
                end

                S_MDATA: if (up_ready) begin
                    index <= index + 9'd1;
                    if (index == hdr_words - 9'd1)
                        state <= S_STAT;
                end

                S_STAT: if (up_ready)
                    state <= S_HEAD;

                default: state <= S_HEAD;
            endcase

            // A usb reset has emptied the word FIFO, so the rest of a command
            // being received will never come. It is dropped without a reply,
            // and the first word after the reset is taken as a header.
            if (!usb_alive && receiving)
                state <= S_HEAD;
        end
    end

endmodule
