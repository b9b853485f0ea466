// EHXPLLL with its unused controls tied off and CLKOP as feedback

// BEL and IN_MHZ only reach attributes, which the linter does not see
/* verilator lint_off UNUSEDPARAM */
module capua_pll #(
    parameter BEL          = "",
    parameter IN_MHZ       = "25",
    parameter CLKI_DIV     = 1,
    parameter CLKFB_DIV    = 1,
    parameter CLKOP_DIV    = 8,
    parameter CLKOP_CPHASE = 7,
    parameter CLKOS_DIV    = 8,
    parameter CLKOS_CPHASE = 7,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_DIV    = 8,
    parameter CLKOS2_CPHASE = 7,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS2_ENABLE = "DISABLED"
) (
    input  wire clk_in,
    input  wire clk_fb,
    output wire clk_op,
    output wire clk_os,
    output wire clk_os2,
    output wire locked
);
/* verilator lint_on UNUSEDPARAM */

    (* BEL = BEL, FREQUENCY_PIN_CLKI = IN_MHZ *)
    EHXPLLL #(
        .CLKI_DIV(CLKI_DIV),
        .CLKFB_DIV(CLKFB_DIV),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(CLKOP_DIV),
        .CLKOP_CPHASE(CLKOP_CPHASE),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE(CLKOS_ENABLE),
        .CLKOS_DIV(CLKOS_DIV),
        .CLKOS_CPHASE(CLKOS_CPHASE),
        .CLKOS_FPHASE(CLKOS_FPHASE),
        .CLKOS2_ENABLE(CLKOS2_ENABLE),
        .CLKOS2_DIV(CLKOS2_DIV),
        .CLKOS2_CPHASE(CLKOS2_CPHASE),
        .CLKOS2_FPHASE(CLKOS2_FPHASE),
        .CLKOS3_ENABLE("DISABLED")
    ) u_pll (
        /* verilator lint_off PINCONNECTEMPTY */
        .CLKI(clk_in),
        .CLKFB(clk_fb),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_op),
        .CLKOS(clk_os),
        .CLKOS2(clk_os2),
        .CLKOS3(),
        .LOCK(locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
        /* verilator lint_on PINCONNECTEMPTY */
    );

endmodule
