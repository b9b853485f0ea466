// Dual-clock frame FIFO in block RAM. The write side publishes its pointer
// only on commit, so the read side sees whole frames, and a rollback returns
// the write pointer to the last commit. The published pointer moves one step
// per write clock towards the commit point, so its Gray code changes one bit
// at a time even when a whole frame is committed at once. Both sides are
// held in reset until both have seen a reset on either side.
//
// Every block-RAM control and address pin is driven straight from a flop,
// because in the full image the RAMs sit far from the logic and a route plus
// any LUT in front of a RAM pin does not fit in 8 ns. Writes go through a
// register stage, and the read side issues reads a cycle ahead into a
// three-word pipeline (RAM output, spare and head).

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

    localparam AW    = DEPTH_LOG2;
    localparam LANES = (WIDTH + 3) / 4;

    // combined reset, released per side
    wire both_rst_n = wr_rst_n & rd_rst_n;
    cdc_reset_sync u_wr_rst (.clk(wr_clk), .arst_n(both_rst_n), .rst_n(wr_side_rst_n));
    cdc_reset_sync u_rd_rst (.clk(rd_clk), .arst_n(both_rst_n), .rst_n(rd_side_rst_n));

    // write side
    reg  [AW:0] wr_ptr;
    reg  [AW:0] commit_ptr;
    reg  [AW:0] written_ptr;
    reg  [AW:0] pub_ptr;
    reg  [AW:0] pub_gray;
    reg  [AW:0] rd_ptr_at_wr;
    wire [AW:0] rd_gray_at_wr;

    reg             ram_we;
    reg  [AW-1:0]   ram_waddr;
    reg  [WIDTH-1:0] ram_wdata;

    wire wr_full = (wr_ptr[AW] != rd_ptr_at_wr[AW]) &&
                   (wr_ptr[AW-1:0] == rd_ptr_at_wr[AW-1:0]);
    assign wr_ready = wr_side_rst_n & ~wr_full;
    wire wr_fire = wr_valid & wr_ready;
    wire [AW:0] wr_ptr_step = wr_ptr + {{AW{1'b0}}, wr_fire};

    // The published pointer follows written_ptr, the commit point a cycle
    // late, so it moves only after the last word of a frame is in the RAM.
    wire [AW:0] pub_next = pub_ptr + {{AW{1'b0}}, (pub_ptr != written_ptr)};

    // write stage
    always @(posedge wr_clk) begin
        ram_waddr <= wr_ptr[AW-1:0];
        ram_wdata <= wr_data;
    end

    always @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) begin
            wr_ptr       <= {(AW+1){1'b0}};
            commit_ptr   <= {(AW+1){1'b0}};
            written_ptr  <= {(AW+1){1'b0}};
            pub_ptr      <= {(AW+1){1'b0}};
            pub_gray     <= {(AW+1){1'b0}};
            rd_ptr_at_wr <= {(AW+1){1'b0}};
            ram_we       <= 1'b0;
        end else begin
            ram_we <= wr_fire;
            if (wr_rollback)
                wr_ptr <= commit_ptr;
            else
                wr_ptr <= wr_ptr_step;
            if (wr_commit && !wr_rollback)
                commit_ptr <= wr_ptr_step;
            written_ptr  <= commit_ptr;
            pub_ptr      <= pub_next;
            pub_gray     <= pub_next ^ (pub_next >> 1);
            rd_ptr_at_wr <= gray_to_bin(rd_gray_at_wr);
        end
    end

    // read side
    reg  [AW:0]      issue_ptr;
    reg  [AW:0]      issue_gray;
    reg  [AW:0]      done_ptr;
    reg  [AW:0]      done_gray;
    reg              ram_re;
    reg  [AW-1:0]    ram_raddr;
    wire [4*LANES-1:0] ram_q;
    reg              ram_q_valid;
    reg              spare_valid;
    reg  [WIDTH-1:0] spare_data;
    reg              head_valid;
    reg  [WIDTH-1:0] head_data;
    wire [AW:0]      pub_gray_at_rd;

    wire words_ready = (issue_gray != pub_gray_at_rd);
    wire pop         = head_valid & rd_ready;
    wire take_head   = ~head_valid | pop;
    wire spare_load  = ram_q_valid & (take_head ? spare_valid : ~spare_valid);
    wire q_taken     = ram_q_valid & ((take_head & ~spare_valid) | spare_load);

    // A new read may land only if the RAM output word can move on at the
    // next edge even without a pop, so at most three words are held or in
    // flight after this edge.
    wire pipe_full = (head_valid & spare_valid & (ram_q_valid | ram_re)) |
                     (head_valid & ram_q_valid & ram_re) |
                     (spare_valid & ram_q_valid & ram_re);
    wire issue     = words_ready & ~(pipe_full & ~pop);
    wire [AW:0] issue_next = issue_ptr + 1'b1;
    wire [AW:0] done_next  = done_ptr + 1'b1;

    always @(posedge rd_clk) begin
        if (issue)
            ram_raddr <= issue_ptr[AW-1:0];
        if (take_head)
            head_data <= spare_valid ? spare_data : ram_q[WIDTH-1:0];
        if (spare_load)
            spare_data <= ram_q[WIDTH-1:0];
    end

    always @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            issue_ptr   <= {(AW+1){1'b0}};
            issue_gray  <= {(AW+1){1'b0}};
            done_ptr    <= {(AW+1){1'b0}};
            done_gray   <= {(AW+1){1'b0}};
            ram_re      <= 1'b0;
            ram_q_valid <= 1'b0;
            spare_valid <= 1'b0;
            head_valid  <= 1'b0;
        end else begin
            ram_re <= issue;
            if (issue) begin
                issue_ptr  <= issue_next;
                issue_gray <= issue_next ^ (issue_next >> 1);
            end
            if (ram_re) begin
                done_ptr  <= done_next;
                done_gray <= done_next ^ (done_next >> 1);
            end
            ram_q_valid <= ram_re | (ram_q_valid & ~q_taken);
            if (take_head)
                head_valid <= spare_valid | ram_q_valid;
            spare_valid <= take_head ? (spare_valid & ram_q_valid) : (spare_valid | ram_q_valid);
        end
    end

    assign rd_valid = head_valid & rd_side_rst_n;
    assign rd_data  = head_data;

    // One 4096 x 4 block per four bits, because the 2048 x 9 shape splits
    // the depth over two blocks and puts a decoded enable on their pins.
    wire [4*LANES-1:0] ram_wdata_lanes = {{(4*LANES-WIDTH){1'b0}}, ram_wdata};

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            reg [3:0] storage [0:(1<<AW)-1];
            reg [3:0] lane_q;

            always @(posedge wr_clk) begin
                if (ram_we)
                    storage[ram_waddr] <= ram_wdata_lanes[4*lane +: 4];
            end

            always @(posedge rd_clk) begin
                if (ram_re)
                    lane_q <= storage[ram_raddr];
            end

            assign ram_q[4*lane +: 4] = lane_q;
        end
    endgenerate

    // pointer crossings; the read side returns the pointer of words already
    // read out of the RAM
    cdc_sync #(.WIDTH(AW+1), .STAGES(2)) u_pub_to_rd (
        .clk(rd_clk), .rst_n(rd_side_rst_n), .d(pub_gray), .q(pub_gray_at_rd)
    );
    cdc_sync #(.WIDTH(AW+1), .STAGES(2)) u_rd_to_wr (
        .clk(wr_clk), .rst_n(wr_side_rst_n), .d(done_gray), .q(rd_gray_at_wr)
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
