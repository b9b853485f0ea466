// Register bus interconnect. The request goes straight to the window named
// by rb_addr[15:12] and the window's answer comes straight back. Absent
// windows answer with rb_err in the second cycle, and a present window that
// stays silent for 64 cycles (its domain in reset) is timed out with rb_err.

module hb_regbus #(
    parameter [7:0] PRESENT = 8'hBF
) (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          rb_req,
    input  wire          rb_write,
    input  wire [15:0]   rb_addr,
    input  wire [31:0]   rb_wdata,
    output wire          rb_ack,
    output wire [31:0]   rb_rdata,
    output wire          rb_err,

    output wire [7:0]    win_req,
    output wire          win_write,
    output wire [11:0]   win_addr,
    output wire [31:0]   win_wdata,
    input  wire [7:0]    win_ack,
    input  wire [255:0]  win_rdata,
    input  wire [7:0]    win_err
);

    wire [3:0] window  = rb_addr[15:12];
    wire       present = !window[3] && PRESENT[window[2:0]];

    reg  [5:0] wait_count;
    reg        done;

    // a finished access stays masked until rb_req falls
    wire live = rb_req && !done;

    wire [7:0]  select    = present ? (8'd1 << window[2:0]) : 8'd0;
    wire        slave_ack = |(win_ack & select);
    wire        slave_err = |(win_err & select);

    wire absent_ack  = live && !present && (wait_count == 6'd1);
    wire timeout_ack = live && present && !slave_ack && (wait_count == 6'd63);
    wire pass_ack    = live && present && slave_ack;

    assign win_req   = live ? select : 8'd0;
    assign win_write = rb_write;
    assign win_addr  = rb_addr[11:0];
    assign win_wdata = rb_wdata;

    assign rb_ack   = pass_ack || absent_ack || timeout_ack;
    assign rb_err   = pass_ack ? slave_err : (absent_ack || timeout_ack);

    // Read data as an AND-OR over the windows, each gated by its own ack.
    // The select is one-hot, so this is the addressed window's data under
    // pass_ack and zero otherwise, in fewer LUTs than the indexed mux.
    wire [7:0] data_enable = (live && present) ? (win_ack & select) : 8'd0;
    reg  [31:0] read_data;
    integer w;
    always @(*) begin
        read_data = 32'd0;
        for (w = 0; w < 8; w = w + 1)
            read_data = read_data | ({32{data_enable[w]}} & win_rdata[32*w +: 32]);
    end
    assign rb_rdata = read_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 6'd0;
            done       <= 1'b0;
        end else if (!rb_req) begin
            wait_count <= 6'd0;
            done       <= 1'b0;
        end else begin
            if (rb_ack)
                done <= 1'b1;
            if (!done && wait_count != 6'd63)
                wait_count <= wait_count + 6'd1;
        end
    end

endmodule
