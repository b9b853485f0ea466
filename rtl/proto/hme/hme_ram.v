// dual-clock simple dual-port RAM, registered read

module hme_ram #(
    parameter WIDTH = 128,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  wr_clk,
    input  wire                  wr_en,
    input  wire [DEPTH_LOG2-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,
    input  wire                  rd_clk,
    input  wire                  rd_en,
    input  wire                  rd_zero,
    input  wire [DEPTH_LOG2-1:0] rd_addr,
    output reg  [WIDTH-1:0]      rd_data
);

    reg [WIDTH-1:0] storage [0:(1<<DEPTH_LOG2)-1];

    always @(posedge wr_clk) begin
        if (wr_en)
            storage[wr_addr] <= wr_data;
    end

    always @(posedge rd_clk) begin
        if (rd_en)
            rd_data <= rd_zero ? {WIDTH{1'b0}} : storage[rd_addr];
    end

endmodule
