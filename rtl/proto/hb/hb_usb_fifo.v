// USB FIFO pin interface, 245 synchronous mode, on the usb clock. Every pin
// except RESET_N passes through an I/O-cell register, so the controller's
// flags are seen one cycle late. Reads therefore land in an 8-word skid
// buffer that stops RD_N with room for the three words still in flight, and
// writes offer a word only every other cycle so that TXE_N of that edge is
// known before the next offer, and a refused word is offered again.

module hb_usb_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,

    // pads
    output wire [31:0] usb_data_o,
    output wire        usb_data_oe,
    input  wire [31:0] usb_data_i,
    output wire [3:0]  usb_be_o,
    input  wire [3:0]  usb_be_i,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output wire        usb_wr_n,
    output wire        usb_rd_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,
    input  wire        usb_wakeup_n,
    output wire        wakeup_n,

    // words from the PC, bit 32 set for a word with BE not 0xF
    output wire        dn_valid,
    input  wire        dn_ready,
    output wire [32:0] dn_data,

    // words to the PC
    input  wire        up_valid,
    output wire        up_ready,
    input  wire [31:0] up_data,
    output wire        up_idle
);

    localparam [1:0] S_IDLE  = 2'd0;
    localparam [1:0] S_READ  = 2'd1;
    localparam [1:0] S_WRITE = 2'd2;

    localparam SKID_LIMIT = 4'd5;

    // input registers
    wire [31:0] data_q;
    wire [3:0]  be_q;
    wire        rxf_n_q;
    wire        txe_n_q;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_data_in
            pio_reg_in u_in (.clk(clk), .rst(1'b0), .d(usb_data_i[i]), .q(data_q[i]));
        end
        for (i = 0; i < 4; i = i + 1) begin : g_be_in
            pio_reg_in u_in (.clk(clk), .rst(1'b0), .d(usb_be_i[i]), .q(be_q[i]));
        end
    endgenerate

    pio_reg_in u_rxf_in  (.clk(clk), .rst(1'b0), .d(usb_rxf_n),    .q(rxf_n_q));
    pio_reg_in u_txe_in  (.clk(clk), .rst(1'b0), .d(usb_txe_n),    .q(txe_n_q));
    pio_reg_in u_wake_in (.clk(clk), .rst(1'b0), .d(usb_wakeup_n), .q(wakeup_n));

    // pin state
    reg  [1:0]  state;
    reg         write_phase;
    reg  [8:0]  burst;
    reg         last_was_write;
    reg         rd_n_drv;
    reg         wr_n_drv;
    reg         oe_n_drv;
    reg         data_oe;
    reg         rd_n_at_edge;
    reg         wr_n_at_edge;

    reg         rd_n_next;
    reg         wr_n_next;
    reg         oe_n_next;
    reg         data_oe_next;
    reg  [31:0] data_next;

    // skid buffer
    reg  [32:0] skid [0:7];
    reg  [2:0]  skid_wr;
    reg  [2:0]  skid_rd;
    reg  [3:0]  skid_count;

    wire word_in  = !rd_n_at_edge && !rxf_n_q && !flush;
    wire skid_pop = dn_valid && dn_ready;

    assign dn_valid = (skid_count != 4'd0) && !flush;
    assign dn_data  = skid[skid_rd];

    always @(posedge clk) begin
        if (word_in)
            skid[skid_wr] <= {(be_q != 4'hF), data_q};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_wr    <= 3'd0;
            skid_rd    <= 3'd0;
            skid_count <= 4'd0;
        end else if (flush) begin
            skid_wr    <= 3'd0;
            skid_rd    <= 3'd0;
            skid_count <= 4'd0;
        end else begin
            if (word_in)
                skid_wr <= skid_wr + 3'd1;
            if (skid_pop)
                skid_rd <= skid_rd + 3'd1;
            skid_count <= skid_count + {3'd0, word_in} - {3'd0, skid_pop};
        end
    end

    // Word held for the controller. It is also the word last driven, so it
    // stands for the data output register when no new word is offered.
    reg  [31:0] held_word;
    reg         held;

    wire write_taken = !wr_n_at_edge && !txe_n_q;
    wire held_after  = held && !write_taken;

    wire want_read  = !rxf_n_q && (skid_count <= SKID_LIMIT) && !flush;
    wire want_write = (held || up_valid) && !txe_n_q && !flush;

    reg  take_up;

    assign up_ready = take_up;
    assign up_idle  = !held && (state != S_WRITE);

    // burst control
    always @(*) begin
        rd_n_next    = 1'b1;
        wr_n_next    = 1'b1;
        oe_n_next    = oe_n_drv;
        data_oe_next = data_oe;
        data_next    = held_word;
        take_up      = 1'b0;

        case (state)
            S_IDLE: begin
                if (want_read && (!want_write || last_was_write))
                    oe_n_next = 1'b0;
                else if (want_write)
                    data_oe_next = 1'b1;
            end

            S_READ: begin
                if (want_read && !(burst[8] && want_write)) begin
                    rd_n_next = 1'b0;
                end else begin
                    oe_n_next = 1'b1;
                end
            end

            default: begin
                // a word is offered only in the decide phase
                if (!write_phase) begin
                    if (flush || txe_n_q || (burst[8] && want_read)) begin
                        data_oe_next = 1'b0;
                    end else if (held_after) begin
                        wr_n_next = 1'b0;
                        data_next = held_word;
                    end else if (up_valid) begin
                        wr_n_next = 1'b0;
                        data_next = up_data;
                        take_up   = 1'b1;
                    end else begin
                        data_oe_next = 1'b0;
                    end
                end
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= S_IDLE;
            write_phase    <= 1'b0;
            burst          <= 9'd0;
            last_was_write <= 1'b0;
            rd_n_drv       <= 1'b1;
            wr_n_drv       <= 1'b1;
            oe_n_drv       <= 1'b1;
            data_oe        <= 1'b0;
            rd_n_at_edge   <= 1'b1;
            wr_n_at_edge   <= 1'b1;
            held           <= 1'b0;
            held_word      <= 32'd0;
        end else begin
            rd_n_drv     <= rd_n_next;
            wr_n_drv     <= wr_n_next;
            oe_n_drv     <= oe_n_next;
            data_oe      <= data_oe_next;
            rd_n_at_edge <= rd_n_drv;
            wr_n_at_edge <= wr_n_drv;

            // outcome of the last offer
            if (flush)
                held <= 1'b0;
            else if (take_up) begin
                held      <= 1'b1;
                held_word <= up_data;
            end else if (state == S_WRITE && !write_phase && write_taken)
                held <= 1'b0;

            case (state)
                S_IDLE: begin
                    burst <= 9'd0;
                    if (!oe_n_next) begin
                        state          <= S_READ;
                        last_was_write <= 1'b0;
                    end else if (data_oe_next) begin
                        state          <= S_WRITE;
                        write_phase    <= 1'b1;
                        last_was_write <= 1'b1;
                    end
                end

                S_READ: begin
                    if (!rd_n_next)
                        burst <= burst + {8'd0, !burst[8]};
                    else
                        state <= S_IDLE;
                end

                default: begin
                    write_phase <= !write_phase;
                    if (!wr_n_next)
                        burst <= burst + {8'd0, !burst[8]};
                    if (!write_phase && !data_oe_next)
                        state <= S_IDLE;
                end
            endcase
        end
    end

    // output registers
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_data_out
            pio_reg_out u_out (.clk(clk), .rst(1'b0), .d(data_next[i]), .q(usb_data_o[i]));
        end
        for (i = 0; i < 4; i = i + 1) begin : g_be_out
            pio_reg_out u_out (.clk(clk), .rst(1'b0), .d(1'b1), .q(usb_be_o[i]));
        end
    endgenerate

    // The strobes are preset while in reset, so no read or write strobe
    // reaches the controller between configuration and the first clock.
    pio_reg_out #(.RESET_VALUE(1'b1)) u_rd_out   (.clk(clk), .rst(!rst_n), .d(rd_n_next), .q(usb_rd_n));
    pio_reg_out #(.RESET_VALUE(1'b1)) u_wr_out   (.clk(clk), .rst(!rst_n), .d(wr_n_next), .q(usb_wr_n));
    pio_reg_out #(.RESET_VALUE(1'b1)) u_oe_out   (.clk(clk), .rst(!rst_n), .d(oe_n_next), .q(usb_oe_n));
    pio_reg_out #(.RESET_VALUE(1'b1)) u_siwu_out (.clk(clk), .rst(!rst_n), .d(1'b1),      .q(usb_siwu_n));

    assign usb_data_oe = data_oe;

endmodule
