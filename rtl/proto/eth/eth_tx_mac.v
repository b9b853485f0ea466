// Gigabit transmit MAC on the 125 MHz TX clock. A frame starts only when its
// first word is visible in the TX FIFO, which holds whole frames only, then
// goes out as preamble, SFD, data padded to 60 bytes and FCS, followed by a
// 12-byte gap. If the FIFO loses the frame mid-way (its read side was reset),
// the bytes sent so far are closed with an inverted FCS and TX_ER, so the cut
// frame can never pass an FCS check. The MAC works from its own copy of the
// FIFO word, so the RAM output only has to reach one register.

module eth_tx_mac (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        fifo_up,
    input  wire        fifo_valid,
    output wire        fifo_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0] fifo_data,       // bit 35 is spare
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [7:0]  gmii_txd,
    output reg         gmii_tx_en,
    output reg         gmii_tx_er,

    output reg         ev_frame,
    output reg  [15:0] ev_bytes,
    output reg         ev_cut
);

    localparam S_IDLE = 3'd0;
    localparam S_PRE  = 3'd1;
    localparam S_SFD  = 3'd2;
    localparam S_DATA = 3'd3;
    localparam S_PAD  = 3'd4;
    localparam S_FCS  = 3'd5;
    localparam S_GAP  = 3'd6;

    localparam [3:0] GAP_LAST = 4'd11;      // 12 idle bytes between frames

    reg  [2:0]  state;
    reg  [3:0]  count;
    reg  [1:0]  lane;
    reg  [15:0] length;
    reg  [31:0] crc;
    reg         cut;
    reg  [34:0] word;
    reg         fifo_lost;
    reg         gap_end;
    reg         word_take;
    reg         byte_last;

    wire [31:0] crc_next;

    // The FIFO's up flag is taken through a flop of our own, because the
    // routed image of 84aa91b placed the FIFO's copy across the die from the
    // MAC (5.0 ns on that net alone). The FIFO shows no word in its first
    // clock up, so the later copy loses nothing.
    reg fifo_up_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fifo_up_q <= 1'b0;
        else
            fifo_up_q <= fifo_up;
    end

    wire [1:0] word_bytes = word[34] ? word[33:32] : 2'd3;
    wire       word_done  = byte_last;
    wire [7:0] data_byte  = word[7:0];

    // The word shifts down a byte at a time and is cleared after the frame's
    // last byte, so pad bytes reach the CRC as zeros without a select.
    eth_crc32 u_crc (.crc(crc), .data(data_byte), .next(crc_next));

    // the next word of the frame is missing if the FIFO was reset meanwhile
    wire       next_ok    = fifo_valid && !fifo_lost && fifo_up_q;
    wire       word_start = gap_end && fifo_valid && fifo_up_q;
    wire       word_next  = (state == S_DATA) && word_done && !word[34];

    // The two moments a word is taken are decided a clock early in gap_end
    // and word_take, so that fifo_ready is one gate from flops. It reaches
    // the FIFO's whole read pipeline within the same clock.
    assign fifo_ready = fifo_valid && fifo_up_q && (gap_end || word_take);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= S_GAP;
            count      <= 4'd0;
            lane       <= 2'd0;
            length     <= 16'd0;
            crc        <= 32'hFFFF_FFFF;
            cut        <= 1'b0;
            word       <= 35'd0;
            fifo_lost  <= 1'b0;
            gap_end    <= 1'b0;
            word_take  <= 1'b0;
            byte_last  <= 1'b0;
            gmii_txd   <= 8'd0;
            gmii_tx_en <= 1'b0;
            gmii_tx_er <= 1'b0;
            ev_frame   <= 1'b0;
            ev_bytes   <= 16'd0;
            ev_cut     <= 1'b0;
        end else begin
            ev_frame   <= 1'b0;
            ev_cut     <= 1'b0;
            gmii_tx_er <= 1'b0;
            if (!fifo_up_q)
                fifo_lost <= 1'b1;
            if (fifo_ready) begin
                word <= fifo_data[34:0];
                if (word_start)
                    fifo_lost <= 1'b0;
            end else if (state == S_DATA) begin
                word[31:0] <= word[34] && byte_last ? 32'd0 : {8'd0, word[31:8]};
            end

            // last byte of the word, for the lane that comes next
            if (fifo_ready)
                byte_last <= fifo_data[34] && fifo_data[33:32] == 2'd0;
            else if (state == S_DATA)
                byte_last <= !byte_last && (lane + 2'd1 == word_bytes);

            // idle, or the last gap byte; the last byte of a word that is
            // not the frame's last, with its FIFO still whole
            gap_end   <= (gap_end && !word_start) || (state == S_GAP && count == GAP_LAST - 4'd1);
            word_take <= (state == S_DATA) && (lane == 2'd2) && !word[34] && !fifo_lost && fifo_up_q;

            case (state)
            S_IDLE: begin
                gmii_tx_en <= 1'b0;
                gmii_txd   <= 8'd0;
                if (word_start) begin
                    state <= S_PRE;
                    count <= 4'd0;
                end
            end

            S_PRE: begin
                gmii_tx_en <= 1'b1;
                gmii_txd   <= 8'h55;
                count      <= count + 1'b1;
                if (count == 4'd6)
                    state <= S_SFD;
            end

            S_SFD: begin
                gmii_txd <= 8'hD5;
                state    <= S_DATA;
                lane     <= 2'd0;
                length   <= 16'd0;
                crc      <= 32'hFFFF_FFFF;
                cut      <= 1'b0;
            end

            S_DATA: begin
                gmii_txd <= data_byte;
                crc      <= crc_next;
                length   <= length + 1'b1;
                lane     <= word_done ? 2'd0 : lane + 1'b1;
                if (word_done && word[34]) begin
                    state <= (length < 16'd59) ? S_PAD : S_FCS;
                    count <= 4'd0;
                end else if (word_next && !next_ok) begin
                    // FIFO was reset under us, close with a bad FCS
                    cut   <= 1'b1;
                    state <= S_FCS;
                    count <= 4'd0;
                end
            end

            S_PAD: begin
                gmii_txd <= 8'd0;
                crc      <= crc_next;
                length   <= length + 1'b1;
                if (length == 16'd59)
                    state <= S_FCS;
            end

            S_FCS: begin
                // a cut frame sends the register uninverted, so its FCS is wrong
                gmii_txd   <= cut ? crc[8*count[1:0] +: 8] : ~crc[8*count[1:0] +: 8];
                gmii_tx_er <= cut;
                count      <= count + 1'b1;
                if (count == 4'd3) begin
                    state    <= S_GAP;
                    count    <= 4'd0;
                    ev_frame <= ~cut;
                    ev_cut   <= cut;
                    ev_bytes <= length + 16'd4;
                end
            end

            default: begin
                gmii_tx_en <= 1'b0;
                gmii_txd   <= 8'd0;
                count      <= count + 1'b1;
                if (count == GAP_LAST) begin
                    state <= word_start ? S_PRE : S_IDLE;
                    count <= 4'd0;
                end
            end
            endcase
        end
    end

`ifndef SYNTHESIS
    // the early decisions must match the state they stand for
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && gap_end != (state == S_IDLE || (state == S_GAP && count == GAP_LAST)))
            $fatal(1, "ERROR eth_tx_mac: gap_end %b in state %0d at gap byte %0d", gap_end, state, count);
        if (rst_n && state == S_DATA && byte_last != (lane == word_bytes))
            $fatal(1, "ERROR eth_tx_mac: byte_last %b at lane %0d of a %0d-byte word", byte_last, lane, word_bytes + 1);
        if (rst_n && word_take != (word_next && !fifo_lost))
            $fatal(1, "ERROR eth_tx_mac: word_take %b in state %0d at lane %0d", word_take, state, lane);
        if (rst_n && fifo_up && !fifo_up_q && fifo_valid)
            $fatal(1, "ERROR eth_tx_mac: FIFO word offered in its first clock out of reset");
    end
`endif

endmodule
