// Dual-clock frame FIFO in block RAM. The write side publishes its pointer
// only on commit, so the read side sees whole frames, and a rollback returns
// the write pointer to the last commit. By default the published pointer
// moves one step per write clock towards the commit point, so its Gray code
// changes one bit at a time even when a whole frame is committed at once.
// With WHOLE_FRAMES the commit point is handed over whole instead, held from
// a request toggle to its acknowledgement, so the read side never sees part
// of a frame even when the write clock stops. Each side is reset only by
// its own domain, and cdc_reset_peer clears it synchronously when the other
// side is reset and keeps it closed until both sides have cleared.
//
// Every block-RAM control and address pin is driven straight from a flop,
// and the RAM output goes through the block's own output register, because
// in the full image the RAMs sit far from the logic. Reads are issued ahead
// into a pipeline of RAM array, RAM output register, two spares and the head
// register. The head register and wr_ready are flops, so the user sees no
// logic of the FIFO on its valid, data or ready.

module eth_frame_fifo #(
    parameter WIDTH = 36,
    parameter WHOLE_FRAMES = 0
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    // high while the side is open, read by the MACs and the flush flags
    output reg              wr_side_rst_n,
    input  wire             wr_open,
    input  wire             wr_valid,
    output reg              wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             wr_commit,
    input  wire             wr_rollback,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output reg              rd_side_rst_n,
    input  wire             rd_open,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam AW    = 12;              // depth of eth_fifo_ram
    localparam LANES = (WIDTH + 3) / 4;

    // side resets and handshake
    wire wr_own_rst_n;
    wire rd_own_rst_n;
    cdc_reset_sync u_wr_rst (.clk(wr_clk), .arst_n(wr_rst_n), .rst_n(wr_own_rst_n));
    cdc_reset_sync u_rd_rst (.clk(rd_clk), .arst_n(rd_rst_n), .rst_n(rd_own_rst_n));

    wire wr_done, wr_clear, wr_up;
    wire rd_done, rd_clear, rd_up;
    cdc_reset_peer u_wr_peer (
        .clk(wr_clk), .rst_n(wr_own_rst_n), .peer_rst_n(rd_rst_n), .peer_done(rd_done),
        .done(wr_done), .clear(wr_clear), .open(wr_up)
    );
    cdc_reset_peer u_rd_peer (
        .clk(rd_clk), .rst_n(rd_own_rst_n), .peer_rst_n(wr_rst_n), .peer_done(wr_done),
        .done(rd_done), .clear(rd_clear), .open(rd_up)
    );

    // a registered copy for the user, so that it can sit beside the user
    always @(posedge wr_clk or negedge wr_own_rst_n) begin
        if (!wr_own_rst_n)
            wr_side_rst_n <= 1'b0;
        else
            wr_side_rst_n <= wr_up;
    end

    always @(posedge rd_clk or negedge rd_own_rst_n) begin
        if (!rd_own_rst_n)
            rd_side_rst_n <= 1'b0;
        else
            rd_side_rst_n <= rd_up;
    end

    // write side
    reg  [AW:0] wr_ptr;
    reg  [AW:0] commit_ptr;
    reg  [AW:0] written_ptr;
    reg  [AW:0] rd_ptr_at_wr;
    reg  [AW:0] rd_part_at_wr;
    wire [AW:0] rd_gray_at_wr;

    reg             ram_we;
    reg  [AW-1:0]   ram_waddr;
    reg  [WIDTH-1:0] ram_wdata;

    // Ready is a flop set from the count of the cycle before, so it must
    // leave room for a write in that cycle as well. The FIFO still fills to
    // its last word.
    wire [AW:0] wr_used = wr_ptr - rd_ptr_at_wr;
    wire wr_room = (wr_used < (1 << AW) - 1);
    wire wr_fire = wr_valid & wr_ready;
    wire [AW:0] wr_ptr_step = wr_ptr + {{AW{1'b0}}, wr_fire};

    // write stage
    always @(posedge wr_clk) begin
        ram_waddr <= wr_ptr[AW-1:0];
        ram_wdata <= wr_data;
    end

    always @(posedge wr_clk or negedge wr_own_rst_n) begin
        if (!wr_own_rst_n) begin
            wr_ptr       <= {(AW+1){1'b0}};
            commit_ptr   <= {(AW+1){1'b0}};
            written_ptr  <= {(AW+1){1'b0}};
            rd_ptr_at_wr <= {(AW+1){1'b0}};
            rd_part_at_wr <= {(AW+1){1'b0}};
            ram_we       <= 1'b0;
            wr_ready     <= 1'b0;
        end else if (wr_clear) begin
            wr_ptr       <= {(AW+1){1'b0}};
            commit_ptr   <= {(AW+1){1'b0}};
            written_ptr  <= {(AW+1){1'b0}};
            rd_ptr_at_wr <= {(AW+1){1'b0}};
            rd_part_at_wr <= {(AW+1){1'b0}};
            ram_we       <= 1'b0;
            wr_ready     <= 1'b0;
        end else begin
            ram_we   <= wr_fire;
            wr_ready <= wr_open & wr_room & wr_up;
            if (wr_rollback)
                wr_ptr <= commit_ptr;
            else
                wr_ptr <= wr_ptr_step;
            if (wr_commit && !wr_rollback)
                commit_ptr <= wr_ptr_step;
            written_ptr  <= commit_ptr;
            // the returned pointer is held at zero while the side is closed
            rd_part_at_wr <= wr_up ? gray_part(rd_gray_at_wr) : {(AW+1){1'b0}};
            rd_ptr_at_wr  <= wr_up ? part_to_bin(rd_part_at_wr) : {(AW+1){1'b0}};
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
    reg              array_new;
    reg              out_valid;
    reg  [2:0]       owned;
    reg  [1:0]       spare_count;
    reg  [WIDTH-1:0] spare0;
    reg  [WIDTH-1:0] spare1;
    reg              head_valid;
    reg  [WIDTH-1:0] head_data;
    wire             words_ready;

    // Words issued and not yet popped are counted in owned. Four fill the
    // pipeline at one word per clock, and the head, two spares and a word
    // left standing in the RAM output register hold them when the user
    // stalls. While rd_open is low the head cannot take a word, so only
    // three are issued. rd_open may fall only while the read side is in
    // reset, when nothing is owned.
    wire pop         = head_valid & rd_ready;
    wire issue_room  = rd_open ? (owned != 3'd4) | pop : (owned < 3'd3);
    wire issue       = words_ready & issue_room & rd_up;
    wire [AW:0] issue_next = issue_ptr + 1'b1;
    wire [AW:0] done_next  = done_ptr + 1'b1;

    // The output register loads the array on every clock, so its word must
    // move on when the array took a new one (array_new), and may stay
    // otherwise.
    wire       from_spare   = (spare_count != 2'd0);
    wire       head_load    = rd_open & rd_up & (~head_valid | pop) & (from_spare | out_valid);
    wire [1:0] spare_left   = spare_count - {1'b0, head_load & from_spare};
    wire       out_to_head  = head_load & ~from_spare;
    wire       out_to_spare = out_valid & ~out_to_head & (spare_left != 2'd2);
    wire       out_taken    = out_to_head | out_to_spare;

    always @(posedge rd_clk) begin
        if (issue)
            ram_raddr <= issue_ptr[AW-1:0];
        if (head_load)
            head_data <= from_spare ? spare0 : ram_q[WIDTH-1:0];
        if (out_to_spare && spare_left == 2'd0)
            spare0 <= ram_q[WIDTH-1:0];
        else if (head_load && from_spare)
            spare0 <= spare1;
        if (out_to_spare && spare_left == 2'd1)
            spare1 <= ram_q[WIDTH-1:0];
    end

    always @(posedge rd_clk or negedge rd_own_rst_n) begin
        if (!rd_own_rst_n) begin
            issue_ptr   <= {(AW+1){1'b0}};
            issue_gray  <= {(AW+1){1'b0}};
            done_ptr    <= {(AW+1){1'b0}};
            done_gray   <= {(AW+1){1'b0}};
            ram_re      <= 1'b0;
            array_new   <= 1'b0;
            out_valid   <= 1'b0;
            owned       <= 3'd0;
            spare_count <= 2'd0;
            head_valid  <= 1'b0;
        end else if (rd_clear) begin
            issue_ptr   <= {(AW+1){1'b0}};
            issue_gray  <= {(AW+1){1'b0}};
            done_ptr    <= {(AW+1){1'b0}};
            done_gray   <= {(AW+1){1'b0}};
            ram_re      <= 1'b0;
            array_new   <= 1'b0;
            out_valid   <= 1'b0;
            owned       <= 3'd0;
            spare_count <= 2'd0;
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
            array_new   <= ram_re;
            out_valid   <= array_new | (out_valid & ~out_taken);
            owned       <= owned + {2'd0, issue} - {2'd0, pop};
            spare_count <= spare_left + {1'b0, out_to_spare};
            head_valid  <= head_load | (head_valid & ~pop);
        end
    end

    assign rd_valid = head_valid;
    assign rd_data  = head_data;

    // One 4096 x 4 block per four bits, because the 2048 x 9 shape splits
    // the depth over two blocks and puts a decoded enable on their pins.
    wire [4*LANES-1:0] ram_wdata_lanes = {{(4*LANES-WIDTH){1'b0}}, ram_wdata};

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            eth_fifo_ram u_ram (
                .wr_clk(wr_clk), .wr_en(ram_we), .wr_addr(ram_waddr),
                .wr_data(ram_wdata_lanes[4*lane +: 4]),
                .rd_clk(rd_clk), .rd_en(ram_re), .rd_addr(ram_raddr),
                .rd_data(ram_q[4*lane +: 4])
            );
        end
    endgenerate

    // Publication of the commit point. written_ptr follows the commit point a
    // cycle late, so it moves only after the last word of a frame is in the
    // RAM.
    generate
        if (WHOLE_FRAMES) begin : g_hand
            // The two commit-point registers keep their names through
            // synthesis, because the crossing checks find them by name.
            (* keep *) reg [AW:0] hand_ptr;
            reg         hand_req;
            wire        hand_ack_at_wr;
            (* keep *) reg [AW:0] hand_at_rd;
            reg         hand_ack;
            wire        hand_req_at_rd;

            // A new commit point is sent once the last one is acknowledged.
            // The clear leaves hand_ptr alone, because the read side loads it
            // only on a request toggle and the first one after a clear
            // carries the new commit point.
            wire hand_send = hand_req == hand_ack_at_wr && hand_ptr != written_ptr && !wr_clear;

            always @(posedge wr_clk or negedge wr_own_rst_n) begin
                if (!wr_own_rst_n)
                    hand_ptr <= {(AW+1){1'b0}};
                else if (hand_send)
                    hand_ptr <= written_ptr;
            end

            always @(posedge wr_clk or negedge wr_own_rst_n) begin
                if (!wr_own_rst_n)
                    hand_req <= 1'b0;
                else if (wr_clear)
                    hand_req <= 1'b0;
                else if (hand_send)
                    hand_req <= ~hand_req;
            end

            // hand_ptr is still from the request toggle until the acknowledgement
            always @(posedge rd_clk or negedge rd_own_rst_n) begin
                if (!rd_own_rst_n) begin
                    hand_at_rd <= {(AW+1){1'b0}};
                    hand_ack   <= 1'b0;
                end else if (!rd_up) begin
                    hand_at_rd <= {(AW+1){1'b0}};
                    hand_ack   <= 1'b0;
                end else if (hand_req_at_rd != hand_ack) begin
                    hand_at_rd <= hand_ptr;
                    hand_ack   <= hand_req_at_rd;
                end
            end

            cdc_ptr_sync #(.WIDTH(1), .STAGES(2)) u_req (
                .clk(rd_clk), .rst_n(rd_own_rst_n), .hold(~rd_up), .d(hand_req), .q(hand_req_at_rd)
            );
            cdc_ptr_sync #(.WIDTH(1), .STAGES(2)) u_ack (
                .clk(wr_clk), .rst_n(wr_own_rst_n), .hold(~wr_up), .d(hand_ack), .q(hand_ack_at_wr)
            );

            assign words_ready = (issue_ptr != hand_at_rd);
            wire unused_gray = &{1'b0, issue_gray};
        end else begin : g_gray
            reg  [AW:0] pub_ptr;
            reg  [AW:0] pub_gray;
            wire [AW:0] pub_gray_at_rd;
            wire [AW:0] pub_next = pub_ptr + {{AW{1'b0}}, (pub_ptr != written_ptr)};

            always @(posedge wr_clk or negedge wr_own_rst_n) begin
                if (!wr_own_rst_n) begin
                    pub_ptr  <= {(AW+1){1'b0}};
                    pub_gray <= {(AW+1){1'b0}};
                end else if (wr_clear) begin
                    pub_ptr  <= {(AW+1){1'b0}};
                    pub_gray <= {(AW+1){1'b0}};
                end else begin
                    pub_ptr  <= pub_next;
                    pub_gray <= pub_next ^ (pub_next >> 1);
                end
            end

            cdc_ptr_sync #(.WIDTH(AW+1), .STAGES(2)) u_pub_to_rd (
                .clk(rd_clk), .rst_n(rd_own_rst_n), .hold(~rd_up), .d(pub_gray), .q(pub_gray_at_rd)
            );

            assign words_ready = (issue_gray != pub_gray_at_rd);
        end
    endgenerate

    // the read side returns the pointer of words already read out of the RAM
    cdc_ptr_sync #(.WIDTH(AW+1), .STAGES(2)) u_rd_to_wr (
        .clk(wr_clk), .rst_n(wr_own_rst_n), .hold(~wr_up), .d(done_gray), .q(rd_gray_at_wr)
    );

    // The read pointer's Gray code is decoded over two clocks, because
    // synthesis built the one-clock decode as a chain of 12 LUTs (8.1 ns on
    // rx0 in the routed image of 84aa91b, seed 2). The first clock takes
    // each bit's prefix inside its group of four, the second adds the
    // parities of the groups above. The pointer is a clock older, so the
    // write side only sees less room.
    function [AW:0] gray_part(input [AW:0] gray);
        integer k;
        begin
            for (k = AW; k >= 0; k = k - 1)
                gray_part[k] = (k % 4 == 3 || k == AW) ? gray[k] : gray_part[k+1] ^ gray[k];
        end
    endfunction

    function [AW:0] part_to_bin(input [AW:0] part);
        integer k, g;
        begin
            for (k = 0; k <= AW; k = k + 1) begin
                part_to_bin[k] = part[k];
                for (g = k - k % 4 + 4; g <= AW; g = g + 4)
                    part_to_bin[k] = part_to_bin[k] ^ part[g];
            end
        end
    endfunction

endmodule
