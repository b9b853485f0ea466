// Trace capture. Each of the 13 sources is stamped with the core cycle and
// queued in its own 16-entry buffer. Every cycle a round-robin picker takes
// one event from each of two source groups, and they are written to two
// 4,096 x 72 halves of the capture ring in the same cycle (even indexes in
// half 0, odd in half 1). An event that meets a full buffer is lost, counted,
// and reported by an EV_LOST event in the next slot, so a gap is visible.

`include "capua_defs.vh"

module trc_capture (
    input  wire             clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire             rst_n,          // also a synchronous clear of the counters
    /* verilator lint_on SYNCASYNCNET */
    input  wire [12:0]      src_valid,
    input  wire [13*48-1:0] src_event,
    input  wire             trig_in,
    output wire             trig_out,

    input  wire             rb_req,
    input  wire             rb_write,
    input  wire [11:0]      rb_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]      rb_wdata,       // bits 29:26 and 15:14 have no register
    /* verilator lint_on UNUSEDSIGNAL */
    output reg              rb_ack,
    output reg  [31:0]      rb_rdata,
    output reg              rb_err
);

    localparam SOURCES = 13;
    localparam [13:0] RING = 14'd8192;

    reg [23:0] now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            now <= 24'd0;
        else
            now <= now + 1'b1;
    end

    // control state
    reg        capturing;
    reg        triggered;
    reg        done;
    reg [13:0] pre_count;
    reg [13:0] post_count;
    reg [5:0]  match_type;
    reg [9:0]  match_queue;
    reg        match_type_en;
    reg        match_queue_en;
    reg        trig_in_en;
    reg        match_en;

    // ------------------------------------------------------------------
    // source buffers, 16 events each in distributed RAM

    // Only the low eight bits of the timestamp are buffered. An event waits
    // at most 16 x 7 group turns of two cycles (224 cycles) for its slot, so
    // the upper bits are rebuilt from the cycle it leaves in.
    localparam STAMP   = 8;
    localparam ENTRY   = 48 + STAMP;
    localparam GROUP_A = 7;                 // sources 0-6 feed slot 0, 7-12 slot 1

    // A marker is due every other cycle while losses are pending, so at
    // most two cycles of losses (26) are ever pending.
    reg  [4:0]  lost_pending;
    reg  [12:0] lost_mask;
    reg         marker_last;
    // never two markers in a row, so a flooded group A still drains
    wire        marker_due = capturing && (lost_pending != 5'd0) && !marker_last;

    reg  [SOURCES-1:0] pop;
    wire [SOURCES-1:0] lose;
    wire [SOURCES-1:0] has_event;
    wire [ENTRY*SOURCES-1:0] taken;

    genvar s;
    generate
        for (s = 0; s < SOURCES; s = s + 1) begin : g_src
            reg  [ENTRY-1:0] buffer [0:15];
            reg  [ENTRY-1:0] head;
            reg  [3:0]       wr_ptr;
            reg  [3:0]       rd_ptr;
            reg              last_push;
            wire             level = (wr_ptr == rd_ptr);
            wire             full  = level && last_push;
            wire             push  = src_valid[s] && !full;

            assign lose[s]      = src_valid[s] && full;
            assign has_event[s] = !(level && !last_push);
            assign taken[ENTRY*s +: ENTRY] = head;

            always @(posedge clk) begin
                if (push)
                    buffer[wr_ptr] <= {now[STAMP-1:0], src_event[48*s +: 48]};
            end

            // Clear the head register of every source that is not popped,
            // so the slot data below is a plain OR and the select sits in the
            // flop's synchronous reset.
            always @(posedge clk) begin
                head <= pop[s] ? buffer[rd_ptr] : {ENTRY{1'b0}};
            end

            // Both pointers step through the same 16-state shift sequence,
            // which costs one LUT per pointer against a binary adder. Equal
            // pointers mean full if the last change of the count was a push.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wr_ptr    <= 4'd0;
                    rd_ptr    <= 4'd0;
                    last_push <= 1'b0;
                end else begin
                    if (push)
                        wr_ptr <= {wr_ptr[2:0], wr_ptr[3] ^ wr_ptr[2] ^ (wr_ptr[2:0] == 3'd0)};
                    if (pop[s])
                        rd_ptr <= {rd_ptr[2:0], rd_ptr[3] ^ rd_ptr[2] ^ (rd_ptr[2:0] == 3'd0)};
                    if (push != pop[s])
                        last_push <= push;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // round-robin pick, one event per group and cycle

    integer k;
    reg  [SOURCES-1:0] last_pick;
    reg  [SOURCES-1:0] pick;
    reg  [SOURCES-1:0] above_last;
    reg  [SOURCES-1:0] masked;
    reg                found_a;
    reg                found_b;

    always @* begin
        // sources above the last pick of their group go first
        above_last = {SOURCES{1'b0}};
        for (k = 1; k < SOURCES; k = k + 1)
            above_last[k] = (k != GROUP_A) && (above_last[k-1] | last_pick[k-1]);
        masked = has_event & above_last;

        pick    = {SOURCES{1'b0}};
        found_a = 1'b0;
        found_b = 1'b0;
        for (k = 0; k < GROUP_A; k = k + 1)
            if (masked[k] && !found_a) begin
                pick[k] = 1'b1;
                found_a = 1'b1;
            end
        for (k = 0; k < GROUP_A; k = k + 1)
            if (has_event[k] && !found_a) begin
                pick[k] = 1'b1;
                found_a = 1'b1;
            end
        for (k = GROUP_A; k < SOURCES; k = k + 1)
            if (masked[k] && !found_b) begin
                pick[k] = 1'b1;
                found_b = 1'b1;
            end
        for (k = GROUP_A; k < SOURCES; k = k + 1)
            if (has_event[k] && !found_b) begin
                pick[k] = 1'b1;
                found_b = 1'b1;
            end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_pick   <= {SOURCES{1'b0}};
            marker_last <= 1'b0;
        end else begin
            marker_last <= marker_due;
            if (found_a && !marker_due)
                last_pick[GROUP_A-1:0] <= pick[GROUP_A-1:0];
            if (found_b)
                last_pick[SOURCES-1:GROUP_A] <= pick[SOURCES-1:GROUP_A];
        end
    end

    // a due EV_LOST marker takes slot 0 and holds group A back for a cycle
    always @* begin
        pop = pick;
        if (marker_due)
            pop[GROUP_A-1:0] = {GROUP_A{1'b0}};
    end

    // marker, cleared like a source head
    reg [ENTRY-1:0] marker;
    always @(posedge clk) begin
        marker <= marker_due ? {now[STAMP-1:0], `EV_LOST, 2'd0, 10'd0, 1'b0, lost_mask, 11'd0, lost_pending}
                             : {ENTRY{1'b0}};
    end

    // ------------------------------------------------------------------
    // stage to the RAM

    reg        stage_valid0;
    reg        stage_valid1;
    reg        stage_first_a;
    reg [23:0]       pop_time;
    reg [23-STAMP:0] pop_time_less;
    reg [23-STAMP:0] now_high_less;

    // slot data, group A and the marker on one side, group B on the other
    reg [ENTRY-1:0] group_a;
    reg [ENTRY-1:0] group_b;
    always @* begin : merge
        integer source;
        group_a = marker;
        group_b = {ENTRY{1'b0}};
        for (source = 0; source < GROUP_A; source = source + 1)
            group_a = group_a | taken[ENTRY*source +: ENTRY];
        for (source = GROUP_A; source < SOURCES; source = source + 1)
            group_b = group_b | taken[ENTRY*source +: ENTRY];
    end


    wire [3:0] lost_now = {3'd0, lose[0]} + {3'd0, lose[1]} + {3'd0, lose[2]} + {3'd0, lose[3]} +
                          {3'd0, lose[4]} + {3'd0, lose[5]} + {3'd0, lose[6]} + {3'd0, lose[7]} +
                          {3'd0, lose[8]} + {3'd0, lose[9]} + {3'd0, lose[10]} + {3'd0, lose[11]} +
                          {3'd0, lose[12]};

    wire [4:0] lost_sum = lost_pending + {1'b0, lost_now};

    reg        arm_pulse;
    reg        stop_pulse;
    reg        soft_trigger;
    reg [31:0] lost_total;

    // upper timestamp bits less one, kept as the value before the last carry
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            now_high_less <= {(24-STAMP){1'b1}};
        else if (&now[STAMP-1:0])
            now_high_less <= now[23:STAMP];
    end

    always @(posedge clk) begin
        pop_time      <= now;
        pop_time_less <= now_high_less;
    end

    // loss counters, cleared like the write counters below
    always @(posedge clk) begin
        if (!rst_n || arm_pulse) begin
            lost_pending <= 5'd0;
            lost_mask    <= 13'd0;
            lost_total   <= 32'd0;
        end else begin
            // a marker is only due while capturing, and a cycle without
            // losses adds zero
            if (marker_due) begin
                lost_pending <= {1'b0, lost_now};
                lost_mask    <= lose;
            end else if (capturing) begin
                lost_pending <= lost_sum;
                lost_mask    <= lost_mask | lose;
            end
            if (capturing && lost_total != 32'hFFFF_FFFF)
                lost_total <= lost_total + {28'd0, lost_now};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid0  <= 1'b0;
            stage_valid1  <= 1'b0;
            stage_first_a <= 1'b0;
        end else begin
            stage_valid0  <= marker_due | found_a | found_b;
            stage_valid1  <= (marker_due | found_a) & found_b;
            stage_first_a <= marker_due | found_a;

        end
    end

    // ------------------------------------------------------------------
    // capture ring and trigger

    reg [12:0] write_ptr;
    reg        wrapped;
    reg [13:0] post_stored;

    wire match_a = match_en && (match_type_en || match_queue_en) &&
                   (!match_type_en  || group_a[47:42] == match_type) &&
                   (!match_queue_en || group_a[39:30] == match_queue);
    wire match_b = match_en && (match_type_en || match_queue_en) &&
                   (!match_type_en  || group_b[47:42] == match_type) &&
                   (!match_queue_en || group_b[39:30] == match_queue);
    wire match0  = stage_first_a ? match_a : match_b;
    wire match1  = match_b;

    wire trig_pin;
    reg  trig_pin_prev;
    cdc_sync #(.WIDTH(1), .STAGES(2)) u_trig_in (
        .clk(clk), .rst_n(rst_n), .d(trig_in), .q(trig_pin)
    );
    wire pin_trigger = trig_in_en && trig_pin && !trig_pin_prev;

    // Events this cycle, cut to what POST still allows. The limit is held
    // from the trigger, and what is left of it is the limit less the events
    // stored from the trigger on.
    reg  [13:0] post_limit;
    reg  [13:0] post_held;
    wire [13:0] post_left  = post_held - post_stored;
    wire        room_one   = (post_left != 14'd0);
    wire        room_two   = (post_left[13:1] != 13'd0);
    wire        keep0      = capturing && stage_valid0 && (!triggered || room_one);
    wire        keep1      = capturing && stage_valid1 && stage_valid0 &&
                             (triggered ? room_two :
                                          !(keep0 && match0 && post_limit == 14'd1));
    wire        hit0       = keep0 && match0;
    wire        hit1       = keep1 && match1 && !hit0;
    wire        trigger_now = capturing && !triggered && (soft_trigger || pin_trigger || hit0 || hit1);
    wire [1:0]  kept       = {1'b0, keep0} + {1'b0, keep1};
    wire [13:0] write_sum  = {1'b0, write_ptr} + {12'd0, kept};

    // events counted from the trigger on, this cycle
    wire [1:0]  from_trig  = triggered ? kept :
                             hit0 ? kept :
                             hit1 ? 2'd1 : 2'd0;
    wire [13:0] post_next  = post_stored + {12'd0, from_trig};
    wire        post_full  = triggered ?
                             (post_left[13:2] == 12'd0 && post_left[1:0] == kept) :
                             (post_limit[13:2] == 12'd0 && post_limit[1:0] <= from_trig);

    // RAM write ports, one per half
    wire        ev0_half   = write_ptr[0];
    wire [11:0] next_row   = write_ptr[12:1] + 1'b1;
    wire        we_half0   = ev0_half ? keep1 : keep0;
    wire        we_half1   = ev0_half ? keep0 : keep1;
    wire [11:0] addr_half0 = ev0_half ? next_row : write_ptr[12:1];
    wire [11:0] addr_half1 = write_ptr[12:1];

    // Half 0 takes group B unless it holds the first event of the cycle and
    // that is from group A, and half 1 the other way round.
    wire [ENTRY-1:0] entry_half0 = (ev0_half || !stage_first_a) ? group_b : group_a;
    wire [ENTRY-1:0] entry_half1 = (ev0_half && stage_first_a) ? group_a : group_b;

    // rebuild the timestamp from the cycle the events left their buffers
    wire        borrow0    = entry_half0[ENTRY-1:48] > pop_time[STAMP-1:0];
    wire        borrow1    = entry_half1[ENTRY-1:48] > pop_time[STAMP-1:0];
    wire [71:0] data_half0 = {borrow0 ? pop_time_less : pop_time[23:STAMP], entry_half0};
    wire [71:0] data_half1 = {borrow1 ? pop_time_less : pop_time[23:STAMP], entry_half1};

    reg [12:0] read_ptr;
    reg        read_enable;
    reg  [2:0] read_word;
    wire [2*72-1:0] half_word;

    // Each half is built from 4,096 x 4 slices, one block RAM each, so no
    // RAM needs an output mux. A slice's read register is cleared unless its
    // half and its data word are read, so the readout is a plain OR.
    genvar half, slice;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            wire        write_enable = (half == 0) ? we_half0 : we_half1;
            wire [11:0] write_row    = (half == 0) ? addr_half0 : addr_half1;
            wire [71:0] write_data   = (half == 0) ? data_half0 : data_half1;

            for (slice = 0; slice < 18; slice = slice + 1) begin : g_slice
                wire      read_select = read_enable && read_ptr[0] == half && read_word[slice/8];
                reg [3:0] rows [0:4095];
                reg [3:0] rows_q;

                always @(posedge clk) begin
                    if (write_enable)
                        rows[write_row] <= write_data[4*slice +: 4];
                    rows_q <= read_select ? rows[read_ptr[12:1]] : 4'd0;
                end

                assign half_word[72*half + 4*slice +: 4] = rows_q;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing     <= 1'b0;
            triggered     <= 1'b0;
            done          <= 1'b0;
            wrapped       <= 1'b0;
            trig_pin_prev <= 1'b0;
            post_held     <= 14'd0;
            post_limit    <= 14'd1;
        end else begin
            trig_pin_prev <= trig_pin;
            post_limit    <= (post_count == 14'd0) ? 14'd1 : post_count;
            if (arm_pulse) begin
                capturing   <= 1'b1;
                triggered   <= 1'b0;
                done        <= 1'b0;
                wrapped     <= 1'b0;
            end else if (capturing) begin
                if (write_sum[13])
                    wrapped <= 1'b1;
                if (trigger_now) begin
                    triggered <= 1'b1;
                    post_held <= post_limit;
                end
                if (stop_pulse || ((triggered || trigger_now) && post_full)) begin
                    capturing <= 1'b0;
                    done      <= 1'b1;
                end
            end
        end
    end

    assign trig_out = triggered;

    // Clear the write and post counters synchronously, on reset or ARM, so
    // the clear goes to the flops' own reset pin. The core reset is released
    // through a synchronizer, so they are always clear by the time it ends.
    always @(posedge clk) begin
        if (!rst_n || arm_pulse) begin
            write_ptr   <= 13'd0;
            post_stored <= 14'd0;
        end else if (capturing) begin
            write_ptr   <= write_sum[12:0];
            post_stored <= post_next;
        end
    end

    // Capture window. POST_STORED is zero until the trigger and then grows
    // with WRITE_PTR, so the trigger position is their difference.
    wire [14:0] stored      = wrapped ? {1'b0, RING} : {2'd0, write_ptr};
    wire [14:0] pre_plus    = {1'b0, pre_count} + {1'b0, post_stored};
    wire        pre_less    = wrapped ? (pre_plus[14:13] == 2'd0) : (pre_plus < {2'd0, write_ptr});
    wire [14:0] window      = (triggered && pre_less) ? pre_plus : stored;
    wire [12:0] start_index = write_ptr - window[12:0];
    wire [12:0] trig_report = write_ptr - post_stored[12:0];

    // ------------------------------------------------------------------
    // register slave, DATA reads take one extra cycle for the RAM

    reg  read_half_wait;
    wire access = rb_req & ~rb_ack & ~read_enable & ~read_half_wait;

    reg  [31:0] read_value;
    reg         read_miss;
    wire [71:0] ring_word  = half_word[0 +: 72] | half_word[72 +: 72];
    wire [31:0] ring_read  = ring_word[31:0] | ring_word[63:32] | {24'd0, ring_word[71:64]};

    // Register read data as an AND-OR of the decoded offset. It is zero
    // unless a register is read, so it can be ORed with the RAM word.
    wire       page      = (rb_addr[11:6] == 6'd0) && (rb_addr[1:0] == 2'd0);
    wire [3:0] offset    = rb_addr[5:2];
    wire       data_word = (offset == 4'hB) || (offset == 4'hC) || (offset == 4'hD);
    wire       data_read = access && !rb_write && page && data_word;
    wire       reg_read  = access && !rb_write && page;

    always @* begin
        read_miss  = !page || offset == 4'hF;
        read_value = ({32{reg_read && offset == 4'h0}} & 32'h5452_0100) |
                     ({32{reg_read && offset == 4'h1}} & {26'd0, match_en, trig_in_en, 4'd0}) |
                     ({32{reg_read && offset == 4'h2}} & {29'd0, done, triggered, capturing}) |
                     ({32{reg_read && offset == 4'h3}} & {18'd0, pre_count}) |
                     ({32{reg_read && offset == 4'h4}} & {18'd0, post_count}) |
                     ({32{reg_read && offset == 4'h5}} & {match_queue_en, match_type_en, 4'd0,
                                                           match_queue, 10'd0, match_type}) |
                     ({32{reg_read && offset == 4'h6}} & {19'd0, start_index}) |
                     ({32{reg_read && offset == 4'h7}} & {17'd0, window}) |
                     ({32{reg_read && offset == 4'h8}} & {19'd0, trig_report}) |
                     ({32{reg_read && offset == 4'h9}} & lost_total) |
                     ({32{reg_read && offset == 4'hA}} & {19'd0, read_ptr}) |
                     ({32{reg_read && offset == 4'hE}} & {8'd0, now});
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_ack         <= 1'b0;
            rb_rdata       <= 32'd0;
            rb_err         <= 1'b0;
            read_enable    <= 1'b0;
            read_half_wait <= 1'b0;
            read_word      <= 3'd0;
            read_ptr       <= 13'd0;
            arm_pulse      <= 1'b0;
            stop_pulse     <= 1'b0;
            soft_trigger   <= 1'b0;
            pre_count      <= 14'd0;
            post_count     <= 14'd1;
            match_type     <= 6'd0;
            match_queue    <= 10'd0;
            match_type_en  <= 1'b0;
            match_queue_en <= 1'b0;
            trig_in_en     <= 1'b0;
            match_en       <= 1'b0;
        end else begin
            rb_ack       <= (access && !data_read) || read_half_wait;
            rb_err       <= access && !data_read && read_miss;
            rb_rdata     <= ring_read | read_value;
            arm_pulse    <= 1'b0;
            stop_pulse   <= 1'b0;
            soft_trigger <= 1'b0;
            read_enable  <= data_read;

            if (data_read)
                read_word <= {offset == 4'hD, offset == 4'hC, offset == 4'hB};

            // the RAM word is registered one cycle after read_enable
            read_half_wait <= read_enable;
            if (read_half_wait && read_word[2])
                read_ptr <= read_ptr + 1'b1;

            if (access && rb_write) begin
                case (rb_addr)
                12'h004: begin
                    arm_pulse    <= rb_wdata[0];
                    stop_pulse   <= rb_wdata[1];
                    soft_trigger <= rb_wdata[2];
                    trig_in_en   <= rb_wdata[4];
                    match_en     <= rb_wdata[5];
                end
                12'h00C: pre_count  <= (rb_wdata[13:0] > RING) ? RING : rb_wdata[13:0];
                12'h010: post_count <= (rb_wdata[13:0] > RING) ? RING : rb_wdata[13:0];
                12'h014: begin
                    match_type     <= rb_wdata[5:0];
                    match_queue    <= rb_wdata[25:16];
                    match_type_en  <= rb_wdata[30];
                    match_queue_en <= rb_wdata[31];
                end
                12'h028: read_ptr <= rb_wdata[12:0];
                default: ;
                endcase
            end
        end
    end

endmodule
