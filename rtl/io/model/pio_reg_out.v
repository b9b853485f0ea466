// output register in the I/O cell, behavioural model

module pio_reg_out #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output reg  q
);

    always @(posedge clk or posedge rst) begin
        if (rst)
            q <= RESET_VALUE;
        else
            q <= d;
    end

endmodule
