// Two-reset design for the reset-domain check's own tests. The b side keeps
// a pick flag and a request pool under a queue reset that either reset
// asserts, as the SDRAM controller does, an access stage under the same
// reset, and a status register and a block RAM history of the requests that
// the b reset alone clears. PLANT_MIXED leaves the stage on the b reset
// alone, which the check must report.

module rdc_small (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       btn_a_n,
    input  wire       btn_b_n,
    output wire [2:0] led,
    output wire [7:0] data,
    output wire [7:0] seen,
    output wire [7:0] past
);

    // domain resets
    wire rst_a_n;
    wire rst_b_n;
    cdc_reset_sync u_rst_a (.clk(clk_a), .arst_n(btn_a_n), .rst_n(rst_a_n));
    cdc_reset_sync u_rst_b (.clk(clk_b), .arst_n(btn_b_n), .rst_n(rst_b_n));

    // a side alive on clk_b, and the queue reset
    wire a_alive_b;
    wire a_alive;
    cdc_reset_sync u_a_alive (.clk(clk_b), .arst_n(rst_a_n), .rst_n(a_alive_b));
    cdc_sync u_a_alive_sync (.clk(clk_b), .rst_n(rst_b_n), .d(a_alive_b), .q(a_alive));
    wire queue_rst_n = rst_b_n & a_alive_b;

    // requests from a
    reg  [7:0] count_a;
    always @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n)
            count_a <= 8'd0;
        else
            count_a <= count_a + 8'd3;
    end

    reg        pick;
    reg        stage_valid;
    wire       request_ready;
    wire       request_valid;
    wire [7:0] request;
    cdc_async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_request_fifo (
        .wr_clk(clk_a), .wr_rst_n(rst_a_n), .wr_valid(count_a[1]), .wr_ready(request_ready),
        .wr_data(count_a),
        .rd_clk(clk_b), .rd_rst_n(rst_b_n), .rd_valid(request_valid), .rd_ready(1'b1),
        .rd_data(request)
    );

    // pool and pick flag under the queue reset
    reg  [7:0] pool;
    reg        pool_valid;
    always @(posedge clk_b or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            pool       <= 8'd0;
            pool_valid <= 1'b0;
            pick       <= 1'b0;
        end else begin
            if (request_valid & ~pick) begin
                pool       <= request;
                pool_valid <= 1'b1;
            end
            pick <= pool_valid & ~pick & ~stage_valid;
            if (pick)
                pool_valid <= 1'b0;
        end
    end

    // access stage
    reg  [7:0] stage;
`ifdef PLANT_MIXED
    wire stage_rst_n = rst_b_n;
`else
    wire stage_rst_n = queue_rst_n;
`endif
    always @(posedge clk_b or negedge stage_rst_n) begin
        if (!stage_rst_n) begin
            stage       <= 8'd0;
            stage_valid <= 1'b0;
        end else begin
            if (pick)
                stage <= pool;
            stage_valid <= pick;
        end
    end

    // last request, status only
    reg  [7:0] last_request;
    always @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n)
            last_request <= 8'd0;
        else if (request_valid & ~pick)
            last_request <= request;
    end

    // history of picks, status only; the pool goes to the upper half of the
    // word so that it reaches the block RAM's port B data pins
    reg  [35:0] history [0:511];
    reg  [8:0]  history_at;
    reg  [35:0] history_q;
    always @(posedge clk_b) begin
        if (pick)
            history[history_at] <= {pool, 28'd0};
        history_q <= history[~history_at];
    end
    always @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n)
            history_at <= 9'd0;
        else
            history_at <= history_at + 1'b1;
    end

    reg [7:0] history_seen;
    always @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n)
            history_seen <= 8'd0;
        else
            history_seen <= history_q[35:28];
    end

    assign led  = {stage_valid, a_alive, request_ready};
    assign past = history_seen;
    assign seen = last_request;
    assign data = stage;

endmodule
