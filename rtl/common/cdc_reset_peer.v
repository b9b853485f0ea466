// One side of the reset handshake of a dual-clock FIFO. The peer's reset
// clears only alive_first, a synchronizer first stage, and the side clears
// itself synchronously while that low passes through alive_second to
// alive. alive_first is set again only once the two flops behind it are
// low, so a reset pulse of any length is seen. done tells the peer that
// this side has cleared since the peer's last reset, and open needs the
// peer's done.

module cdc_reset_peer (
    input  wire clk,
    input  wire rst_n,
    input  wire peer_rst_n,
    input  wire peer_done,
    output reg  done,
    output wire clear,
    output wire open
);

    // The peer's reset clears alive_first and done asynchronously. Only
    // alive_second, done itself and the peer's synchronizer load from them.
    /* verilator lint_off SYNCASYNCNET */
    wire peer_clear_n = rst_n & peer_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    (* keep *) reg alive_first;
    (* keep *) reg alive_second;
    (* keep *) reg alive;
    wire chain_low = ~(alive_first | alive_second | alive);

    always @(posedge clk or negedge peer_clear_n) begin
        if (!peer_clear_n)
            alive_first <= 1'b0;
        else
            alive_first <= alive_first | ~(alive_second | alive);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive_second <= 1'b0;
            alive        <= 1'b0;
        end else begin
            alive_second <= alive_first;
            alive        <= alive_second;
        end
    end

    // set only with the whole chain low, so no earlier high is still in it
    always @(posedge clk or negedge peer_clear_n) begin
        if (!peer_clear_n)
            done <= 1'b0;
        else if (chain_low)
            done <= 1'b1;
    end

    // The peer's done is held until this side clears, because a sample
    // from before the peer's last reset can still be in the synchronizer
    // when the chain is full again, and a dip after it must not close a side
    // that has not cleared.
    wire peer_done_seen;
    reg  peer_done_held;
    cdc_sync #(.WIDTH(1), .STAGES(2)) u_peer_done (
        .clk(clk), .rst_n(rst_n), .d(peer_done), .q(peer_done_seen)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            peer_done_held <= 1'b0;
        else
            peer_done_held <= alive & (peer_done_held | peer_done_seen);
    end

    assign clear = ~alive;
    assign open  = alive & peer_done_held;

endmodule
