// reset synchronizer, asserted asynchronously and released on clk

module cdc_reset_sync #(
    parameter STAGES = 3,
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              arst_n,
    output wire [COPIES-1:0] rst_n
);

    // Keep each instance's flops, because synthesis otherwise merges two
    // synchronizers with the same clock and reset into one, and the merged
    // one then drives logic in blocks that sit far apart. The last stage is
    // one flop per copy (the top COPIES bits of chain), so that each block
    // that takes a copy has a reset net of its own, and all copies release
    // in the same cycle. Each copy is written in a block of its own, because
    // synthesis merges equal bits of one block even when they are kept.
    (* keep *) reg [STAGES+COPIES-2:0] chain;

    (* keep *) always @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            chain[STAGES-2:0] <= {(STAGES-1){1'b0}};
        else
            chain[STAGES-2:0] <= {chain[STAGES-3:0], 1'b1};
    end

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            (* keep *) always @(posedge clk or negedge arst_n) begin
                if (!arst_n)
                    chain[STAGES-1+copy] <= 1'b0;
                else
                    chain[STAGES-1+copy] <= chain[STAGES-2];
            end
        end
    endgenerate

    assign rst_n = chain[STAGES+COPIES-2:STAGES-1];

endmodule
