// Dual-clock FIFO with Gray-coded pointers. Each side is reset only by its
// own domain reset, and learns of the other side's reset through
// cdc_reset_peer, which clears it synchronously and holds it closed until
// both sides have cleared. A reset of either side therefore empties the
// FIFO, and neither side accepts or offers a word while it is closed.
//
// An entry is written at a copy of the write pointer that has no reset, and
// the published pointer moves on the same edge. A write that the own reset
// cuts short therefore lands in the entry after the published ones, because
// the reset has cleared the published pointer by then.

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

    // The far reset clears the far pointer at once, and we may sample a mix
    // of old and zero bits for two clocks, while alive in our cdc_reset_peer
    // falls by the third clock if the reset reaches both within one of our
    // periods. Four stages bring the first mixed value to the compare no
    // earlier than open falls.
    localparam PTR_STAGES = 4;

    // side resets and handshake
    wire wr_side_rst_n;
    wire rd_side_rst_n;
    cdc_reset_sync u_wr_rst (.clk(wr_clk), .arst_n(wr_rst_n), .rst_n(wr_side_rst_n));
    cdc_reset_sync u_rd_rst (.clk(rd_clk), .arst_n(rd_rst_n), .rst_n(rd_side_rst_n));

    wire wr_done, wr_clear, wr_open;
    wire rd_done, rd_clear, rd_open;
    cdc_reset_peer u_wr_peer (
        .clk(wr_clk), .rst_n(wr_side_rst_n), .peer_rst_n(rd_rst_n), .peer_done(rd_done),
        .done(wr_done), .clear(wr_clear), .open(wr_open)
    );
    cdc_reset_peer u_rd_peer (
        .clk(rd_clk), .rst_n(rd_side_rst_n), .peer_rst_n(wr_rst_n), .peer_done(wr_done),
        .done(rd_done), .clear(rd_clear), .open(rd_open)
    );

    reg [WIDTH-1:0] storage [0:(1<<AW)-1];
    reg [AW:0] wr_bin;
    reg [AW:0] wr_gray;
    reg [AW:0] rd_bin;
    reg [AW:0] rd_gray;

    // write side
    wire [AW:0] rd_gray_at_wr;
    wire [AW:0] wr_bin_next = wr_bin + 1'b1;
    wire        wr_full = (gray(wr_bin) == {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]});
    assign wr_ready = wr_open & ~wr_full;
    wire wr_fire = wr_valid & wr_ready;

    // entry write
    reg  [AW-1:0] write_addr;
    wire [AW:0]   wr_bin_d = wr_clear ? {(AW+1){1'b0}} : wr_fire ? wr_bin_next : wr_bin;

    always @(posedge wr_clk) begin
        write_addr <= wr_bin_d[AW-1:0];
        if (wr_fire)
            storage[write_addr] <= wr_data;
    end

    always @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) begin
            wr_bin  <= {(AW+1){1'b0}};
            wr_gray <= {(AW+1){1'b0}};
        end else begin
            wr_bin  <= wr_bin_d;
            wr_gray <= gray(wr_bin_d);
        end
    end

    cdc_ptr_sync #(.WIDTH(AW+1), .STAGES(PTR_STAGES)) u_rd2wr (
        .clk(wr_clk), .rst_n(wr_side_rst_n), .hold(~wr_open), .d(rd_gray), .q(rd_gray_at_wr)
    );

    // read side
    wire [AW:0] wr_gray_at_rd;
    wire [AW:0] rd_bin_next = rd_bin + 1'b1;
    wire        rd_empty = (rd_gray == wr_gray_at_rd);
    assign rd_valid = rd_open & ~rd_empty;
    assign rd_data  = storage[rd_bin[AW-1:0]];
    wire rd_fire = rd_valid & rd_ready;

    always @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            rd_bin  <= {(AW+1){1'b0}};
            rd_gray <= {(AW+1){1'b0}};
        end else if (rd_clear) begin
            rd_bin  <= {(AW+1){1'b0}};
            rd_gray <= {(AW+1){1'b0}};
        end else if (rd_fire) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= gray(rd_bin_next);
        end
    end

    cdc_ptr_sync #(.WIDTH(AW+1), .STAGES(PTR_STAGES)) u_wr2rd (
        .clk(rd_clk), .rst_n(rd_side_rst_n), .hold(~rd_open), .d(wr_gray), .q(wr_gray_at_rd)
    );

    function [AW:0] gray(input [AW:0] bin);
        gray = bin ^ (bin >> 1);
    endfunction

endmodule
