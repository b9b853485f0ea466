// one-read one-write SRAM, behavioural model

module vq_sram_1r1w #(
    parameter WIDTH = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  clk,
    input  wire                  ce,
    input  wire                  we,
    input  wire [DEPTH_LOG2-1:0] waddr,
    input  wire [WIDTH-1:0]      wdata,
    input  wire                  re,
    input  wire [DEPTH_LOG2-1:0] raddr,
    output reg  [WIDTH-1:0]      rdata
);

    reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];

    // A read of the word being written returns X so that a user without a
    // bypass fails in simulation instead of relying on one port ordering.
    always @(posedge clk) begin
        if (ce) begin
            if (we)
                mem[waddr] <= wdata;
            if (re)
                rdata <= (we && waddr == raddr) ? {WIDTH{1'bx}} : mem[raddr];
        end
    end

endmodule
