// output register in the I/O cell, ECP5 model

module pio_reg_out #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    generate
        if (RESET_VALUE) begin : g_preset
            OFS1P3BX u_reg (.SCLK(clk), .SP(1'b1), .PD(rst), .D(d), .Q(q));
        end else begin : g_clear
            OFS1P3DX u_reg (.SCLK(clk), .SP(1'b1), .CD(rst), .D(d), .Q(q));
        end
    endgenerate

endmodule
