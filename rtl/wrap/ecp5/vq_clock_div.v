// divide-by-two clock divider, ECP5 model

module vq_clock_div (
    input  wire clk_in,
    input  wire rst_n,
    output wire clk_out
);

    CLKDIVF #(
        .GSR("DISABLED"),
        .DIV("2.0")
    ) u_div (
        .CLKI(clk_in),
        .RST(~rst_n),
        .ALIGNWD(1'b0),
        .CDIVX(clk_out)
    );

endmodule
