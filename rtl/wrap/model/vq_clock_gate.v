// latch-based clock gate, behavioural model

module vq_clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    reg en_latched;

    // The latch holds the enable while the clock is high, so a change of
    // en cannot cut a high phase short.
    /* verilator lint_off LATCH */
    always @(*) begin
        if (!clk)
            en_latched = en | test_en;
    end
    /* verilator lint_on LATCH */

    assign gclk = clk & en_latched;

endmodule
