// small single-clock FIFO, head shown combinationally, empty flag registered,
// with a synchronous clear

module hme_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             clear,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output reg              empty,
    output wire             full,
    output wire [DEPTH_LOG2:0] count
);

    reg [WIDTH-1:0] storage [0:(1<<DEPTH_LOG2)-1];
    reg [DEPTH_LOG2:0] wr_ptr;
    reg [DEPTH_LOG2:0] rd_ptr;

    assign count = wr_ptr - rd_ptr;
    assign full  = (count[DEPTH_LOG2] == 1'b1);
    assign head  = storage[rd_ptr[DEPTH_LOG2-1:0]];

    always @(posedge clk) begin
        if (push && !full)
            storage[wr_ptr[DEPTH_LOG2-1:0]] <= push_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= {(DEPTH_LOG2+1){1'b0}};
            rd_ptr <= {(DEPTH_LOG2+1){1'b0}};
            empty  <= 1'b1;
        end else if (clear) begin
            wr_ptr <= {(DEPTH_LOG2+1){1'b0}};
            rd_ptr <= {(DEPTH_LOG2+1){1'b0}};
            empty  <= 1'b1;
        end else begin
            empty <= (push && !full) ? 1'b0 :
                     (pop && !empty) ? (count == {{DEPTH_LOG2{1'b0}}, 1'b1}) : empty;
            if (push && !full)
                wr_ptr <= wr_ptr + 1'b1;
            if (pop && !empty)
                rd_ptr <= rd_ptr + 1'b1;
        end
    end

endmodule
