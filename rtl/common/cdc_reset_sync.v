// reset synchronizer, asserted asynchronously and released on clk

module cdc_reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);

    // Keep each instance's flops, because synthesis otherwise merges two
    // synchronizers with the same clock and reset into one, and the merged
    // one then drives logic in blocks that sit far apart.
    (* keep *) reg [STAGES-1:0] chain;

    (* keep *) always @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            chain <= {STAGES{1'b0}};
        else
            chain <= {chain[STAGES-2:0], 1'b1};
    end

    assign rst_n = chain[STAGES-1];

endmodule
