// Gigabit receive MAC on RXC. After the SFD every byte goes through the CRC
// and a four-byte delay, so the FCS is stripped without knowing the length in
// advance, and is packed into 32-bit words. One packed word is held back so
// the final word can carry the last flag. The frame is committed to the RX
// FIFO at its end only if it is whole and good, and rolled back otherwise.
// A frame whose SFD comes while link_ok is low (the PHY's management status
// shows the link down) is not written at all and is counted on its own.
// Between frames the in-band status on RXD is latched once two idle bytes
// agree, so the byte right after a frame is never taken as status.

module eth_rx_mac (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  gmii_rxd,
    input  wire        gmii_rx_dv,
    input  wire        gmii_rx_er,

    input  wire        link_ok,

    input  wire        fifo_up,
    output reg         fifo_valid,
    input  wire        fifo_ready,
    output reg  [35:0] fifo_data,
    output reg         fifo_commit,
    output reg         fifo_rollback,

    output reg         inband_link,
    output reg  [1:0]  inband_speed,
    output reg         inband_duplex,

    output reg         ev_good,
    output reg  [15:0] ev_bytes,
    output reg         ev_fcs,
    output reg         ev_runt,
    output reg         ev_oversize,
    output reg         ev_nospace,
    output reg         ev_link_down
);

    localparam S_DISCARD = 2'd0;
    localparam S_IDLE    = 2'd1;
    localparam S_PRE     = 2'd2;
    localparam S_DATA    = 2'd3;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    // One more input register, with the preamble compares taken in it, so
    // that the MAC can sit away from the pad flops at the die edge.
    reg  [7:0]  rxd;
    reg         rx_dv;
    reg         rx_er;
    reg         rxd_is_pre;
    reg         rxd_is_sfd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rxd        <= 8'd0;
            rx_dv      <= 1'b0;
            rx_er      <= 1'b0;
            rxd_is_pre <= 1'b0;
            rxd_is_sfd <= 1'b0;
        end else begin
            rxd        <= gmii_rxd;
            rx_dv      <= gmii_rx_dv;
            rx_er      <= gmii_rx_er;
            rxd_is_pre <= (gmii_rxd == 8'h55);
            rxd_is_sfd <= (gmii_rxd == 8'hD5);
        end
    end

    reg  [1:0]  state;
    reg  [31:0] crc;
    reg  [11:0] length;
    reg  [31:0] delay;
    reg  [2:0]  delay_fill;
    reg  [23:0] pack;
    reg  [1:0]  lane;
    reg  [31:0] hold;
    reg         hold_valid;
    reg         vlan_first;
    reg         vlan;
    reg         code_error;
    reg         too_long;
    reg         no_space;
    reg         flushed;
    reg         link_drop;
    reg  [7:0]  idle_prev;

    wire [31:0] crc_next;
    eth_crc32 u_crc (.crc(crc), .data(rxd), .next(crc_next));

    // frame end snapshot, so the next preamble cannot disturb the write-out
    reg  [1:0]  end_phase;
    reg  [31:0] end_hold;
    reg         end_hold_valid;
    reg  [23:0] end_pack;
    reg  [1:0]  end_lane;
    reg  [11:0] end_length;
    reg         end_fcs_ok;
    reg         end_error;
    reg         end_runt;
    reg         end_long;
    reg         end_good;
    reg         end_drop;
    reg         end_flushed;
    reg         end_link_drop;

    wire        writing   = ~(too_long | no_space | flushed | link_drop);
    wire        byte_out  = (state == S_DATA) && rx_dv && (delay_fill == 3'd4);
    wire        word_full = byte_out && (lane == 2'd3);
    wire        word_push = word_full && hold_valid && writing;

    // The frame checks are taken at the snapshot, so the write-out reads
    // them from flops.
    wire [11:0] max_length = vlan ? 12'd1522 : 12'd1518;
    wire        frame_fcs_ok = (crc == CRC_RESIDUE);
    wire        frame_runt   = length < 12'd64;
    wire        frame_long   = length > max_length;
    wire        drop_now   = end_drop | (fifo_valid & ~fifo_ready) | ~fifo_up;
    wire        end_push   = ((end_phase == 2'd1) && end_hold_valid) ||
                             ((end_phase == 2'd2) && (end_lane != 2'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= S_DISCARD;
            crc            <= 32'hFFFF_FFFF;
            length         <= 12'd0;
            delay          <= 32'd0;
            delay_fill     <= 3'd0;
            pack           <= 24'd0;
            lane           <= 2'd0;
            hold           <= 32'd0;
            hold_valid     <= 1'b0;
            vlan_first     <= 1'b0;
            vlan           <= 1'b0;
            code_error     <= 1'b0;
            too_long       <= 1'b0;
            no_space       <= 1'b0;
            flushed        <= 1'b0;
            link_drop      <= 1'b0;
            idle_prev      <= 8'd0;
            inband_link    <= 1'b0;
            inband_speed   <= 2'd0;
            inband_duplex  <= 1'b0;
        end else begin
            if (!fifo_up)
                flushed <= 1'b1;
            if (fifo_valid && !fifo_ready)
                no_space <= 1'b1;
            idle_prev <= rx_dv ? 8'hFF : rxd;

            case (state)
            S_DISCARD: begin
                if (!rx_dv)
                    state <= S_IDLE;
            end

            S_IDLE: begin
                if (rx_dv)
                    state <= rxd_is_pre ? S_PRE : S_DISCARD;
                else if (!rx_er && rxd[3:0] == rxd[7:4] && rxd == idle_prev) begin
                    inband_link   <= rxd[0];
                    inband_speed  <= rxd[2:1];
                    inband_duplex <= rxd[3];
                end
            end

            S_PRE: begin
                if (!rx_dv)
                    state <= S_IDLE;
                else if (rxd_is_sfd) begin
                    state      <= S_DATA;
                    crc        <= 32'hFFFF_FFFF;
                    length     <= 12'd0;
                    delay_fill <= 3'd0;
                    lane       <= 2'd0;
                    hold_valid <= 1'b0;
                    vlan_first <= 1'b0;
                    vlan       <= 1'b0;
                    code_error <= rx_er;
                    too_long   <= 1'b0;
                    no_space   <= 1'b0;
                    flushed    <= ~fifo_up;
                    link_drop  <= ~link_ok;
                end else if (!rxd_is_pre)
                    state <= S_DISCARD;
            end

            default: begin
                if (rx_dv) begin
                    crc   <= crc_next;
                    delay <= {rxd, delay[31:8]};
                    if (delay_fill != 3'd4)
                        delay_fill <= delay_fill + 1'b1;
                    if (length != 12'hFFF)
                        length <= length + 1'b1;
                    if (length == 12'd1522)
                        too_long <= 1'b1;
                    if (rx_er)
                        code_error <= 1'b1;
                    if (length == 12'd12)
                        vlan_first <= (rxd == 8'h81);
                    if (length == 12'd13)
                        vlan <= vlan_first && (rxd == 8'h00);

                    if (byte_out) begin
                        lane <= lane + 1'b1;
                        if (lane == 2'd3) begin
                            hold       <= {delay[7:0], pack};
                            hold_valid <= 1'b1;
                        end else
                            pack[8*lane +: 8] <= delay[7:0];
                    end
                end else
                    state <= S_IDLE;
            end
            endcase
        end
    end

    // frame write-out and commit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_phase      <= 2'd0;
            end_hold       <= 32'd0;
            end_hold_valid <= 1'b0;
            end_pack       <= 24'd0;
            end_lane       <= 2'd0;
            end_length     <= 12'd0;
            end_fcs_ok     <= 1'b0;
            end_error      <= 1'b0;
            end_runt       <= 1'b0;
            end_long       <= 1'b0;
            end_good       <= 1'b0;
            end_drop       <= 1'b0;
            end_flushed    <= 1'b0;
            end_link_drop  <= 1'b0;
            fifo_valid     <= 1'b0;
            fifo_data      <= 36'd0;
            fifo_commit    <= 1'b0;
            fifo_rollback  <= 1'b0;
            ev_good        <= 1'b0;
            ev_bytes       <= 16'd0;
            ev_fcs         <= 1'b0;
            ev_runt        <= 1'b0;
            ev_oversize    <= 1'b0;
            ev_nospace     <= 1'b0;
            ev_link_down   <= 1'b0;
        end else begin
            fifo_valid    <= 1'b0;
            fifo_commit   <= 1'b0;
            fifo_rollback <= 1'b0;
            ev_good       <= 1'b0;
            ev_fcs        <= 1'b0;
            ev_runt       <= 1'b0;
            ev_oversize   <= 1'b0;
            ev_nospace    <= 1'b0;
            ev_link_down  <= 1'b0;

            if (word_push) begin
                fifo_valid <= 1'b1;
                fifo_data  <= {4'b0000, hold};
            end

            if (state == S_DATA && !rx_dv) begin
                end_phase      <= 2'd1;
                end_hold       <= hold;
                end_hold_valid <= hold_valid;
                end_pack       <= pack;
                end_lane       <= lane;
                end_length     <= length;
                end_fcs_ok     <= frame_fcs_ok;
                end_error      <= code_error;
                end_runt       <= frame_runt;
                end_long       <= frame_long;
                end_good       <= frame_fcs_ok && !code_error && !frame_runt && !frame_long;
                end_drop       <= too_long | no_space | flushed | link_drop | (fifo_valid & ~fifo_ready);
                end_flushed    <= flushed;
                end_link_drop  <= link_drop;
            end else if (end_phase != 2'd0) begin
                end_phase <= end_phase + 1'b1;
                if (!fifo_up)
                    end_flushed <= 1'b1;
                if (!fifo_up || (fifo_valid && !fifo_ready))
                    end_drop <= 1'b1;
            end

            if (end_push && !end_drop && end_good) begin
                fifo_valid <= 1'b1;
                if (end_phase == 2'd1)
                    fifo_data <= {1'b0, end_lane == 2'd0, 2'd3, end_hold};
                else
                    fifo_data <= {1'b0, 1'b1, end_lane - 2'd1, 8'd0, end_pack};
            end

            if (end_phase == 2'd3) begin
                end_phase <= 2'd0;
                if (end_good && !drop_now)
                    fifo_commit <= 1'b1;
                else
                    fifo_rollback <= 1'b1;
                ev_good      <= end_good && !drop_now;
                ev_bytes     <= {4'd0, end_length};
                ev_runt      <= !end_link_drop && end_runt;
                ev_oversize  <= !end_link_drop && !end_runt && end_long;
                ev_fcs       <= !end_link_drop && !end_runt && !end_long && (!end_fcs_ok || end_error);
                ev_nospace   <= !end_link_drop && end_good && drop_now && !end_flushed && fifo_up;
                ev_link_down <= end_link_drop;
            end
        end
    end

endmodule
