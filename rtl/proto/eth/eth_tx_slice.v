// Register slice between the TX FIFO and the TX MAC. The FIFO sits by its
// block RAMs and the MAC by the RGMII pads, so we hand words over through
// two flops on each side: the FIFO sees a ready that is a flop, and the MAC's
// ready only reaches the slice. A second word is held in the skid register
// while the MAC stalls. Both words are dropped while the FIFO's read side is
// closed, as the FIFO drops its own.

module eth_tx_slice #(
    parameter WIDTH = 36
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             up,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire in_fire  = in_valid & in_ready;
    wire out_free = out_ready | ~out_valid;
    wire skid_next = ~out_free & (skid_valid | in_fire);

    // valid flags and ready
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else if (!up) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            if (out_free)
                out_valid <= skid_valid | in_fire;
            skid_valid <= skid_next;
            in_ready   <= ~skid_next;
        end
    end

    // Data registers need no reset, because each is written whenever its
    // valid flag is set.
    always @(posedge clk) begin
        if (in_ready)
            skid_data <= in_data;
        if (out_free)
            out_data <= skid_valid ? skid_data : in_data;
    end

endmodule
