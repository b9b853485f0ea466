// Dual-clock frame FIFO in block RAM. The write side publishes its pointer
// only on commit, so the read side sees whole frames, and a rollback returns
// the write pointer to the last commit. The published pointer moves one step
// per write clock towards the commit point, so its Gray code changes one bit
// at a time even when a whole frame is committed at once. Both sides are
// held in reset until both have seen a reset on either side.

module eth_frame_fifo #(
    parameter WIDTH = 36,
    parameter DEPTH_LOG2 = 12
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    output wire             wr_side_rst_n,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             wr_commit,
    input  wire             wr_rollback,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output wire             rd_side_rst_n,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam AW = DEPTH_LOG2;

    // combined reset, released per side
    wire both_rst_n = wr_rst_n & rd_rst_n;
    cdc_reset_sync u_wr_rst (.clk(wr_clk), .arst_n(both_rst_n), .rst_n(wr_side_rst_n));
    cdc_reset_sync u_rd_rst (.clk(rd_clk), .arst_n(both_rst_n), .rst_n(rd_side_rst_n));

    reg [WIDTH-1:0] storage [0:(1<<AW)-1];

    // write side
    reg  [AW:0] wr_ptr;
    reg  [AW:0] commit_ptr;
    reg  [AW:0] pub_ptr;
    reg  [AW:0] pub_gray;
    reg  [AW:0] rd_ptr_at_wr;
    wire [AW:0] rd_gray_at_wr;

    wire wr_full = (wr_ptr[AW] != rd_ptr_at_wr[AW]) &&
                   (wr_ptr[AW-1:0] == rd_ptr_at_wr[AW-1:0]);
    assign wr_ready = wr_side_rst_n & ~wr_full;
    wire wr_fire = wr_valid & wr_ready;
    wire [AW:0] wr_ptr_step = wr_ptr + {{AW{1'b0}}, wr_fire};
    wire [AW:0] pub_next = pub_ptr + {{AW{1'b0}}, (pub_ptr != commit_ptr)};

    always @(posedge wr_clk) begin
        if (wr_fire)
            storage[wr_ptr[AW-1:0]] <= wr_data;
    end

    always @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) begin
            wr_ptr       <= {(AW+1){1'b0}};
            commit_ptr   <= {(AW+1){1'b0}};
            pub_ptr      <= {(AW+1){1'b0}};
            pub_gray     <= {(AW+1){1'b0}};
            rd_ptr_at_wr <= {(AW+1){1'b0}};
        end else begin
            if (wr_rollback)
                wr_ptr <= commit_ptr;
            else
                wr_ptr <= wr_ptr_step;
            if (wr_commit && !wr_rollback)
                commit_ptr <= wr_ptr_step;
            pub_ptr      <= pub_next;
            pub_gray     <= pub_next ^ (pub_next >> 1);
            rd_ptr_at_wr <= gray_to_bin(rd_gray_at_wr);
        end
    end

    // read side, first word falls through the RAM output register
    reg  [AW:0] fetch_ptr;
    reg  [AW:0] fetch_gray;
    reg         out_valid;
    reg  [WIDTH-1:0] out_data;
    wire [AW:0] pub_gray_at_rd;

    wire words_ready = (fetch_gray != pub_gray_at_rd);
    wire fetch = words_ready & (~out_valid | rd_ready);
    wire [AW:0] fetch_next = fetch_ptr + 1'b1;

    always @(posedge rd_clk) begin
        if (fetch)
            out_data <= storage[fetch_ptr[AW-1:0]];
    end

    always @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            fetch_ptr  <= {(AW+1){1'b0}};
            fetch_gray <= {(AW+1){1'b0}};
            out_valid  <= 1'b0;
        end else begin
            if (fetch) begin
                fetch_ptr  <= fetch_next;
                fetch_gray <= fetch_next ^ (fetch_next >> 1);
                out_valid  <= 1'b1;
            end else if (rd_ready) begin
                out_valid  <= 1'b0;
            end
        end
    end

    assign rd_valid = out_valid & rd_side_rst_n;
    assign rd_data  = out_data;

    // pointer crossings
    cdc_sync #(.WIDTH(AW+1), .STAGES(2)) u_pub_to_rd (
        .clk(rd_clk), .rst_n(rd_side_rst_n), .d(pub_gray), .q(pub_gray_at_rd)
    );
    cdc_sync #(.WIDTH(AW+1), .STAGES(2)) u_rd_to_wr (
        .clk(wr_clk), .rst_n(wr_side_rst_n), .d(fetch_gray), .q(rd_gray_at_wr)
    );

    function [AW:0] gray_to_bin(input [AW:0] gray);
        integer k;
        begin
            gray_to_bin[AW] = gray[AW];
            for (k = AW - 1; k >= 0; k = k - 1)
                gray_to_bin[k] = gray_to_bin[k+1] ^ gray[k];
        end
    endfunction

endmodule
