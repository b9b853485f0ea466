// small FIFO for the fetch slice, register-file storage with a combinational head

module vq_fetch_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 3
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             clk_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full
);

    reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];
    reg [DEPTH_LOG2:0] write_ptr;
    reg [DEPTH_LOG2:0] read_ptr;

    assign empty = write_ptr == read_ptr;
    assign full = write_ptr[DEPTH_LOG2] != read_ptr[DEPTH_LOG2] &&
                  write_ptr[DEPTH_LOG2-1:0] == read_ptr[DEPTH_LOG2-1:0];
    assign head = mem[read_ptr[DEPTH_LOG2-1:0]];

    always @(posedge clk) begin
        if (clk_en && push && !full)
            mem[write_ptr[DEPTH_LOG2-1:0]] <= push_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= {(DEPTH_LOG2+1){1'b0}};
            read_ptr <= {(DEPTH_LOG2+1){1'b0}};
        end else if (clk_en) begin
            if (push && !full)
                write_ptr <= write_ptr + 1'b1;
            if (pop && !empty)
                read_ptr <= read_ptr + 1'b1;
        end
    end

endmodule
