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
    // one then drives logic in blocks that sit far apart.
    (* keep *) reg [STAGES-2:0] chain;

    (* keep *) always @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            chain <= {(STAGES-1){1'b0}};
        else
            chain <= {chain[STAGES-3:0], 1'b1};
    end

    // The last stage is one flop per copy, each in a block of its own so
    // that the copies stay apart, and every block that takes a copy has a
    // reset net of its own. All copies release in the same cycle. Some users
    // also sample their reset as a status bit, so the lint rule against mixed
    // use is off for it.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            /* verilator lint_off SYNCASYNCNET */
            (* keep *) reg last;
            /* verilator lint_on SYNCASYNCNET */

            (* keep *) always @(posedge clk or negedge arst_n) begin
                if (!arst_n)
                    last <= 1'b0;
                else
                    last <= chain[STAGES-2];
            end

            assign rst_n[copy] = last;
        end
    endgenerate

endmodule
