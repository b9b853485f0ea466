// Payload mover of one lane, TX on even lanes and RX on odd lanes

`include "capua_defs.vh"

module vq_mover #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clk_en,
    output wire         busy,

    input  wire         wk_valid,
    output wire         wk_ready,
    input  wire [9:0]   wk_queue,
    input  wire [15:0]  wk_head,
    input  wire [7:0]   wk_seq,
    input  wire [63:0]  wk_addr,
    input  wire [31:0]  wk_len,
    input  wire         wk_write,
    input  wire         wk_last,
    input  wire         wk_error,
    input  wire [3:0]   wk_err_code,

    output wire         cp_valid,
    input  wire         cp_ready,
    output wire [9:0]   cp_queue,
    output wire [15:0]  cp_head,
    output wire [7:0]   cp_seq,
    output wire [31:0]  cp_len,
    output wire         cp_error,
    output wire [3:0]   cp_err_code,

    output wire         rq_valid,
    input  wire         rq_ready,
    output wire         rq_write,
    output wire [63:0]  rq_addr,
    output wire [8:0]   rq_len,
    output wire [7:0]   rq_tag,
    output wire [127:0] rq_data,
    output wire         rq_last,
    input  wire         rs_valid,
    output wire         rs_ready,
    input  wire [7:0]   rs_tag,
    input  wire         rs_ack,
    input  wire         rs_err,
    input  wire [127:0] rs_data,
    input  wire         rs_last,

    output wire         tx_valid,
    input  wire         tx_ready,
    output wire [31:0]  tx_data,
    output wire [1:0]   tx_bytes,
    output wire         tx_last,
    output wire         tx_abort,
    input  wire         tx_flush,
    output wire         tx_flush_ack,
    input  wire         rx_valid,
    output wire         rx_ready,
    input  wire [31:0]  rx_data,
    input  wire [1:0]   rx_bytes,
    input  wire         rx_last,
    input  wire         rx_flush,
    output wire         rx_flush_ack,
    input  wire         link_up,

    input  wire         stop_valid,
    input  wire [9:0]   stop_queue,
    output wire         stop_idle,

    output wire         trc_valid,
    output wire [47:0]  trc_event
);

    // The error code is carried by the fetch slice's own error report, and a
    // write acknowledgement needs no decoding beyond its tag.
    wire unused = &{1'b0, wk_err_code, rs_ack};

    generate
    if (LANE % 2 == 0) begin : g_tx
        vq_mover_tx #(.LANE(LANE)) tx (
            .clk(clk), .rst_n(rst_n), .clk_en(clk_en), .busy(busy),
            .wk_valid(wk_valid), .wk_ready(wk_ready), .wk_queue(wk_queue), .wk_head(wk_head),
            .wk_seq(wk_seq), .wk_addr(wk_addr), .wk_len(wk_len), .wk_write(wk_write),
            .wk_last(wk_last), .wk_error(wk_error),
            .cp_valid(cp_valid), .cp_ready(cp_ready), .cp_queue(cp_queue), .cp_head(cp_head),
            .cp_seq(cp_seq), .cp_len(cp_len), .cp_error(cp_error), .cp_err_code(cp_err_code),
            .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_addr(rq_addr), .rq_len(rq_len),
            .rq_tag(rq_tag),
            .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_tag(rs_tag), .rs_err(rs_err),
            .rs_data(rs_data), .rs_last(rs_last),
            .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_bytes(tx_bytes),
            .tx_last(tx_last), .tx_abort(tx_abort), .tx_flush(tx_flush), .tx_flush_ack(tx_flush_ack),
            .link_up(link_up),
            .stop_valid(stop_valid), .stop_queue(stop_queue), .stop_idle(stop_idle),
            .trc_valid(trc_valid), .trc_event(trc_event)
        );
        assign rq_write     = 1'b0;
        assign rq_data      = 128'd0;
        assign rq_last      = 1'b1;
        assign rx_ready     = 1'b0;
        assign rx_flush_ack = 1'b0;
        wire unused_rx = &{1'b0, rx_valid, rx_data, rx_bytes, rx_last, rx_flush};
    end else begin : g_rx
        vq_mover_rx #(.LANE(LANE)) rx (
            .clk(clk), .rst_n(rst_n), .clk_en(clk_en), .busy(busy),
            .wk_valid(wk_valid), .wk_ready(wk_ready), .wk_queue(wk_queue), .wk_head(wk_head),
            .wk_seq(wk_seq), .wk_addr(wk_addr), .wk_len(wk_len), .wk_write(wk_write),
            .wk_last(wk_last), .wk_error(wk_error),
            .cp_valid(cp_valid), .cp_ready(cp_ready), .cp_queue(cp_queue), .cp_head(cp_head),
            .cp_seq(cp_seq), .cp_len(cp_len), .cp_error(cp_error), .cp_err_code(cp_err_code),
            .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_addr(rq_addr), .rq_len(rq_len),
            .rq_tag(rq_tag), .rq_data(rq_data), .rq_last(rq_last),
            .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_tag(rs_tag), .rs_err(rs_err),
            .rs_last(rs_last),
            .port_rx_valid(rx_valid), .port_rx_ready(rx_ready), .port_rx_data(rx_data),
            .port_rx_bytes(rx_bytes), .port_rx_last(rx_last),
            .rx_flush(rx_flush), .rx_flush_ack(rx_flush_ack),
            .stop_valid(stop_valid), .stop_queue(stop_queue), .stop_idle(stop_idle),
            .trc_valid(trc_valid), .trc_event(trc_event)
        );
        assign rq_write     = 1'b1;
        assign tx_valid     = 1'b0;
        assign tx_data      = 32'd0;
        assign tx_bytes     = 2'd0;
        assign tx_last      = 1'b0;
        assign tx_abort     = 1'b0;
        assign tx_flush_ack = 1'b0;
        wire unused_tx = &{1'b0, tx_ready, tx_flush, link_up, rs_data};
    end
    endgenerate

endmodule
