// one-read one-write SRAM, ECP5 model mapped to block RAM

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

    // Collisions are undefined at the wrapper, so no bypass is built here.
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];

    always @(posedge clk) begin
        if (ce && we)
            mem[waddr] <= wdata;
    end

    always @(posedge clk) begin
        if (ce && re)
            rdata <= mem[raddr];
    end

endmodule
