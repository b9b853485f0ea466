// output register in the I/O cell, ECP5 model

module pio_reg_out (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    OFS1P3DX u_reg (.SCLK(clk), .SP(1'b1), .CD(rst), .D(d), .Q(q));

endmodule
