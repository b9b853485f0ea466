// Clause 22 management master. One transaction at a time, started by a
// register write or by the poll timer, which reads BMSR and keeps its link
// bit. link_known says that a poll has read the bit since polling started. MDIO changes on the falling edge of MDC and is sampled on the rising
// edge, through a synchronizer, so MDC must stay well below the core clock.

module eth_mdio (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  half_period,

    input  wire        cmd_valid,
    input  wire        cmd_write,
    input  wire [4:0]  cmd_phy,
    input  wire [4:0]  cmd_reg,
    input  wire [15:0] cmd_data,

    input  wire        poll_en,
    input  wire [4:0]  poll_phy,
    input  wire [15:0] poll_period,

    output reg         busy,
    output reg  [15:0] read_data,
    output reg         link,
    output reg         link_known,

    output reg         mdc,
    output reg         mdio_o,
    output reg         mdio_oe,
    input  wire        mdio_i
);

    localparam [4:0] REG_BMSR = 5'd1;

    wire mdio_in;
    cdc_sync #(.WIDTH(1), .STAGES(2)) u_mdio_sync (
        .clk(clk), .rst_n(rst_n), .d(mdio_i), .q(mdio_in)
    );

    // poll timer, 1,024-cycle ticks
    reg  [9:0]  prescale;
    reg  [15:0] ticks;
    reg         poll_due;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prescale <= 10'd0;
            ticks    <= 16'd0;
            poll_due <= 1'b0;
        end else begin
            prescale <= prescale + 1'b1;
            if (!poll_en) begin
                ticks    <= 16'd0;
                poll_due <= 1'b0;
            end else if (prescale == 10'h3FF) begin
                if (ticks + 16'd1 >= poll_period) begin
                    ticks    <= 16'd0;
                    poll_due <= 1'b1;
                end else
                    ticks <= ticks + 1'b1;
            end
            if (poll_due && !busy && !cmd_valid)
                poll_due <= 1'b0;
        end
    end

    // transaction engine
    reg  [62:0] frame;
    reg  [5:0]  bit_index;
    reg  [7:0]  half_count;
    reg         is_write;
    reg         is_poll;
    reg  [15:0] shift_in;
    reg         settled;

    wire start_cmd  = !busy && cmd_valid;
    wire start_poll = !busy && !cmd_valid && poll_due;
    wire poll_done  = busy && half_count == half_period && mdc && bit_index == 6'd63 &&
                      !is_write && is_poll;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            link_known <= 1'b0;
        else if (!poll_en)
            link_known <= 1'b0;
        else if (poll_done)
            link_known <= 1'b1;
    end

    // After a reset the line stays released for 32 MDC cycles before the
    // first frame, so a PHY still sending the data of a read cut by the
    // reset finishes before the preamble is driven.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b1;
            settled    <= 1'b0;
            read_data  <= 16'd0;
            link       <= 1'b0;
            mdc        <= 1'b0;
            mdio_o     <= 1'b1;
            mdio_oe    <= 1'b0;
            frame      <= {63{1'b1}};
            bit_index  <= 6'd0;
            half_count <= 8'd0;
            is_write   <= 1'b0;
            is_poll    <= 1'b0;
            shift_in   <= 16'd0;
        end else if (start_cmd || start_poll) begin
            busy       <= 1'b1;
            is_write   <= start_cmd && cmd_write;
            is_poll    <= start_poll;
            frame      <= start_cmd ?
                          {31'h7FFF_FFFF, 2'b01, cmd_write ? 2'b01 : 2'b10, cmd_phy, cmd_reg,
                           2'b10, cmd_write ? cmd_data : 16'd0} :
                          {31'h7FFF_FFFF, 2'b01, 2'b10, poll_phy, REG_BMSR, 2'b10, 16'd0};
            bit_index  <= 6'd0;
            half_count <= 8'd0;
            mdc        <= 1'b0;
            mdio_o     <= 1'b1;
            mdio_oe    <= 1'b1;
        end else if (busy) begin
            if (half_count == half_period) begin
                half_count <= 8'd0;
                if (!mdc) begin
                    mdc <= 1'b1;
                    if (settled && bit_index >= 6'd48)
                        shift_in <= {shift_in[14:0], mdio_in};
                end else begin
                    mdc       <= 1'b0;
                    frame     <= {frame[61:0], 1'b0};
                    bit_index <= bit_index + 1'b1;
                    mdio_o    <= frame[62];
                    // a read releases the line for turnaround and data
                    mdio_oe   <= settled && (is_write || (bit_index < 6'd45));
                    if (!settled && bit_index == 6'd31) begin
                        busy    <= 1'b0;
                        settled <= 1'b1;
                        mdio_o  <= 1'b1;
                    end else if (bit_index == 6'd63) begin
                        busy    <= 1'b0;
                        mdio_o  <= 1'b1;
                        mdio_oe <= 1'b0;
                        if (!is_write && is_poll)
                            link <= shift_in[2];
                        else if (!is_write)
                            read_data <= shift_in;
                    end
                end
            end else
                half_count <= half_count + 1'b1;
        end
    end

endmodule
