// 4,096 x 4 frame FIFO RAM with registered output, behavioural model

module eth_fifo_ram (
    input  wire        wr_clk,
    input  wire        wr_en,
    input  wire [11:0] wr_addr,
    input  wire [3:0]  wr_data,
    input  wire        rd_clk,
    input  wire        rd_en,
    input  wire [11:0] rd_addr,
    output reg  [3:0]  rd_data
);

    reg [3:0] storage [0:4095];
    reg [3:0] array_q;

    always @(posedge wr_clk) begin
        if (wr_en)
            storage[wr_addr] <= wr_data;
    end

    // the output register loads on every clock, as in the image
    always @(posedge rd_clk) begin
        if (rd_en)
            array_q <= storage[rd_addr];
        rd_data <= array_q;
    end

endmodule
