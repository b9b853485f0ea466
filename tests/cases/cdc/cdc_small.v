// Two-clock design with one crossing of each kind, for the crossing check's
// own tests. Traffic comes from counters, so no input pin but the clocks and
// the reset button reaches a flop. PLANT_UNSYNC adds a flag sampled on the
// far clock without a synchronizer, which the check must report.

module cdc_small (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       btn_n,
    output wire [3:0] led
);

    // domain resets
    wire rst_a_n;
    wire rst_b_n;
    cdc_reset_sync u_rst_a (.clk(clk_a), .arst_n(btn_n), .rst_n(rst_a_n));
    cdc_reset_sync u_rst_b (.clk(clk_b), .arst_n(btn_n), .rst_n(rst_b_n));

    // traffic
    reg [7:0] count_a;
    reg [7:0] count_b;
    always @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n)
            count_a <= 8'd0;
        else
            count_a <= count_a + 8'd3;
    end
    always @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n)
            count_b <= 8'd0;
        else
            count_b <= count_b + 8'd5;
    end
    wire push = count_a[1];
    wire pop  = count_b[2];

    // words, Gray pointers and a distributed RAM
    wire       push_ready;
    wire       pop_valid;
    wire [7:0] pop_data;
    reg  [7:0] word;
    cdc_async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_fifo (
        .wr_clk(clk_a), .wr_rst_n(rst_a_n), .wr_valid(push), .wr_ready(push_ready), .wr_data(count_a),
        .rd_clk(clk_b), .rd_rst_n(rst_b_n), .rd_valid(pop_valid), .rd_ready(pop), .rd_data(pop_data)
    );
    always @(posedge clk_b) begin
        if (pop & pop_valid)
            word <= pop_data;
    end

    // level and pulse
    reg flag_a;
    always @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n)
            flag_a <= 1'b0;
        else if (push)
            flag_a <= ~flag_a;
    end

    wire flag_b;
    wire pulse_b;
    cdc_sync u_flag (.clk(clk_b), .rst_n(rst_b_n), .d(flag_a), .q(flag_b));

    cdc_pulse u_pulse (
        .src_clk(clk_a), .src_rst_n(rst_a_n), .src_pulse(push & push_ready),
        .dst_clk(clk_b), .dst_rst_n(rst_b_n), .dst_pulse(pulse_b)
    );

    // reset of either side
    wire side_b_up;
    cdc_reset_sync u_side (.clk(clk_b), .arst_n(rst_a_n & rst_b_n), .rst_n(side_b_up));

    // dual-clock block RAM
    reg [7:0] ram [0:511];
    reg [8:0] waddr;
    reg [8:0] raddr;
    reg [7:0] q;
    always @(posedge clk_a) begin
        if (push)
            ram[waddr] <= count_a;
        waddr <= waddr + 1'b1;
    end
    always @(posedge clk_b) begin
        q <= ram[raddr];
        raddr <= raddr + 1'b1;
    end

`ifdef PLANT_UNSYNC
    reg raw_b;
    always @(posedge clk_b)
        raw_b <= flag_a;
`else
    wire raw_b = 1'b0;
`endif

    assign led = {^q ^ raw_b, side_b_up, flag_b ^ pulse_b, ^word ^ pop_valid};

endmodule
