// Dual-clock FIFO with Gray-coded pointers. A reset on either side resets
// both sides: the two domain resets are combined and each side releases
// through its own synchronizer, so neither side can see a stale pointer
// from before the other side's reset. While a side is in reset, full and
// empty are held asserted, so no transfer is accepted.

module cdc_async_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam AW = DEPTH_LOG2;

    // combined reset, released per side
    wire both_rst_n = wr_rst_n & rd_rst_n;
    wire wr_side_rst_n;
    wire rd_side_rst_n;
    cdc_reset_sync u_wr_rst (.clk(wr_clk), .arst_n(both_rst_n), .rst_n(wr_side_rst_n));
    cdc_reset_sync u_rd_rst (.clk(rd_clk), .arst_n(both_rst_n), .rst_n(rd_side_rst_n));

    reg [WIDTH-1:0] storage [0:(1<<AW)-1];
    reg [AW:0] wr_bin;
    reg [AW:0] wr_gray;
    reg [AW:0] rd_bin;
    reg [AW:0] rd_gray;

    // write side
    wire [AW:0] rd_gray_at_wr;
    wire [AW:0] wr_bin_next = wr_bin + 1'b1;
    wire        wr_full = (wr_gray == {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]});
    assign wr_ready = wr_side_rst_n & ~wr_full;
    wire wr_fire = wr_valid & wr_ready;

    always @(posedge wr_clk) begin
        if (wr_fire)
            storage[wr_bin[AW-1:0]] <= wr_data;
    end

    always @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) begin
            wr_bin  <= {(AW+1){1'b0}};
            wr_gray <= {(AW+1){1'b0}};
        end else if (wr_fire) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    cdc_sync #(.WIDTH(AW+1), .STAGES(2)) u_rd2wr (
        .clk(wr_clk), .rst_n(wr_side_rst_n), .d(rd_gray), .q(rd_gray_at_wr)
    );

    // read side
    wire [AW:0] wr_gray_at_rd;
    wire [AW:0] rd_bin_next = rd_bin + 1'b1;
    wire        rd_empty = (rd_gray == wr_gray_at_rd);
    assign rd_valid = rd_side_rst_n & ~rd_empty;
    assign rd_data  = storage[rd_bin[AW-1:0]];
    wire rd_fire = rd_valid & rd_ready;

    always @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            rd_bin  <= {(AW+1){1'b0}};
            rd_gray <= {(AW+1){1'b0}};
        end else if (rd_fire) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    cdc_sync #(.WIDTH(AW+1), .STAGES(2)) u_wr2rd (
        .clk(rd_clk), .rst_n(rd_side_rst_n), .d(wr_gray), .q(wr_gray_at_rd)
    );

endmodule
