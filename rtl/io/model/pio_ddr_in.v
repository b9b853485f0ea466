// DDR input register, behavioural model

module pio_ddr_in (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output reg  q_rise,
    output reg  q_fall
);

    reg rise_cap;
    reg fall_cap;

    always @(posedge clk or posedge rst) begin
        if (rst)
            rise_cap <= 1'b0;
        else
            rise_cap <= d;
    end

    always @(negedge clk or posedge rst) begin
        if (rst)
            fall_cap <= 1'b0;
        else
            fall_cap <= d;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            q_rise <= 1'b0;
            q_fall <= 1'b0;
        end else begin
            q_rise <= rise_cap;
            q_fall <= fall_cap;
        end
    end

endmodule
