// DDR output register, behavioural model

module pio_ddr_out (
    input  wire clk,
    input  wire rst,
    input  wire d_rise,
    input  wire d_fall,
    output wire q
);

    reg rise_reg;
    reg fall_reg;
    reg fall_hold;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rise_reg <= 1'b0;
            fall_reg <= 1'b0;
        end else begin
            rise_reg <= d_rise;
            fall_reg <= d_fall;
        end
    end

    always @(negedge clk or posedge rst) begin
        if (rst)
            fall_hold <= 1'b0;
        else
            fall_hold <= fall_reg;
    end

    assign q = clk ? rise_reg : fall_hold;

endmodule
