// clock gate, ECP5 model

// The clock passes through. Every flop and SRAM behind a gate carries the
// gate enable itself, so the image matches the latch model.
module vq_clock_gate (
    input  wire clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire en,
    input  wire test_en,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire gclk
);

    assign gclk = clk;

endmodule
