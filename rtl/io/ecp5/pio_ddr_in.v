// DDR input register, ECP5 model

module pio_ddr_in (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q_rise,
    output wire q_fall
);

    IDDRX1F u_iddr (.SCLK(clk), .RST(rst), .D(d), .Q0(q_rise), .Q1(q_fall));

endmodule
