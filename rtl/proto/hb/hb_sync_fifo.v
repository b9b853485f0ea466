// small single-clock FIFO

module hb_sync_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output wire             full,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data,
    output reg  [DEPTH_LOG2:0] wr_ptr,   // words written, modulo twice the depth
    output reg  [DEPTH_LOG2:0] rd_ptr    // words read, the same
);

    reg [WIDTH-1:0]      storage [0:(1<<DEPTH_LOG2)-1];

    assign full     = (wr_ptr[DEPTH_LOG2] != rd_ptr[DEPTH_LOG2]) &&
                      (wr_ptr[DEPTH_LOG2-1:0] == rd_ptr[DEPTH_LOG2-1:0]);
    assign rd_valid = (wr_ptr != rd_ptr);
    assign rd_data  = storage[rd_ptr[DEPTH_LOG2-1:0]];

    wire push = wr_valid && !full;
    wire pull = rd_valid && rd_ready;

    always @(posedge clk) begin
        if (push)
            storage[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= {(DEPTH_LOG2+1){1'b0}};
            rd_ptr <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            if (push)
                wr_ptr <= wr_ptr + 1'b1;
            if (pull)
                rd_ptr <= rd_ptr + 1'b1;
        end
    end

endmodule
