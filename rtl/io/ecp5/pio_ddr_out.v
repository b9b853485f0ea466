// DDR output register, ECP5 model

module pio_ddr_out (
    input  wire clk,
    input  wire rst,
    input  wire d_rise,
    input  wire d_fall,
    output wire q
);

    ODDRX1F u_oddr (.SCLK(clk), .RST(rst), .D0(d_rise), .D1(d_fall), .Q(q));

endmodule
