// Host-side merge of the driver port, the bridge and the reposting agent.
// Whole requests are taken in turn, the beats of a write stay together, and
// each response beat goes back to the port named by tag bits 7:6. The bridge
// numbers its requests over 0x80 to 0xFF, so bit 6 of its one outstanding
// tag is kept here and put back on its responses. The merged request leaves
// from a two-entry register slice, so that no path runs from a port's
// request through the emulator's ready and back to a port (in the routed
// image of faba989 the core clock's worst path ran from the agent through
// this merge and both channel fronts into the agent again).

module hb_host_merge (
    input  wire          clk,
    input  wire          rst_n,

    // driver port, tags 0x00 to 0x7F
    input  wire          drv_req_valid,
    output wire          drv_req_ready,
    input  wire          drv_req_write,
    input  wire [63:0]   drv_req_addr,
    input  wire [8:0]    drv_req_len,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]    drv_req_tag,       // bit 7 is replaced
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [127:0]  drv_req_data,
    input  wire          drv_req_last,
    output wire          drv_rsp_valid,
    input  wire          drv_rsp_ready,
    output wire [7:0]    drv_rsp_tag,
    output wire          drv_rsp_ack,
    output wire          drv_rsp_err,
    output wire [127:0]  drv_rsp_data,
    output wire          drv_rsp_last,

    // bridge port, tags 0x80 to 0xFF
    input  wire          brg_req_valid,
    output wire          brg_req_ready,
    input  wire          brg_req_write,
    input  wire [63:0]   brg_req_addr,
    input  wire [8:0]    brg_req_len,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]    brg_req_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [127:0]  brg_req_data,
    input  wire          brg_req_last,
    output wire          brg_rsp_valid,
    input  wire          brg_rsp_ready,
    output wire [7:0]    brg_rsp_tag,
    output wire          brg_rsp_ack,
    output wire          brg_rsp_err,
    output wire [127:0]  brg_rsp_data,
    output wire          brg_rsp_last,

    // agent port, tags 0xC0 to 0xFF
    input  wire          agt_req_valid,
    output wire          agt_req_ready,
    input  wire          agt_req_write,
    input  wire [63:0]   agt_req_addr,
    input  wire [8:0]    agt_req_len,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]    agt_req_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [127:0]  agt_req_data,
    input  wire          agt_req_last,
    output wire          agt_rsp_valid,
    input  wire          agt_rsp_ready,
    output wire [7:0]    agt_rsp_tag,
    output wire          agt_rsp_ack,
    output wire          agt_rsp_err,
    output wire [127:0]  agt_rsp_data,
    output wire          agt_rsp_last,

    // merged port
    output wire          host_req_valid,
    input  wire          host_req_ready,
    output wire          host_req_write,
    output wire [63:0]   host_req_addr,
    output wire [8:0]    host_req_len,
    output wire [7:0]    host_req_tag,
    output wire [127:0]  host_req_data,
    output wire          host_req_last,
    input  wire          host_rsp_valid,
    output wire          host_rsp_ready,
    input  wire [7:0]    host_rsp_tag,
    input  wire          host_rsp_ack,
    input  wire          host_rsp_err,
    input  wire [127:0]  host_rsp_data,
    input  wire          host_rsp_last
);

    localparam [1:0] DRV = 2'd0, BRG = 2'd1, AGT = 2'd2;

    // request arbitration, held from the first beat offered to the last
    reg        locked;
    reg  [1:0] owner;
    reg  [1:0] last_served;
    reg  [1:0] pick;

    // round robin, starting after the port served last
    always @(*) begin
        if (locked)
            pick = owner;
        else case (last_served)
            DRV:     pick = brg_req_valid ? BRG : agt_req_valid ? AGT : DRV;
            BRG:     pick = agt_req_valid ? AGT : drv_req_valid ? DRV : BRG;
            default: pick = drv_req_valid ? DRV : brg_req_valid ? BRG : AGT;
        endcase
    end

    reg pick_valid;
    always @(*) begin
        case (pick)
            DRV:     pick_valid = drv_req_valid;
            BRG:     pick_valid = brg_req_valid;
            default: pick_valid = agt_req_valid;
        endcase
    end

    // the picked request, into the slice
    localparam SW = 1 + 64 + 9 + 8 + 128 + 1;
    wire [SW-1:0] drv_word = {drv_req_write, drv_req_addr, drv_req_len, 1'b0, drv_req_tag[6:0],
                              drv_req_data, drv_req_last};
    wire [SW-1:0] brg_word = {brg_req_write, brg_req_addr, brg_req_len, 2'b10, brg_req_tag[5:0],
                              brg_req_data, brg_req_last};
    wire [SW-1:0] agt_word = {agt_req_write, agt_req_addr, agt_req_len, 2'b11, agt_req_tag[5:0],
                              agt_req_data, agt_req_last};

    // The first level of the mux is kept as its own net. Left alone, the
    // mapper folds parts of the pick into every bit and spends three LUTs a
    // bit on this 3:1 mux instead of two (210 LUTs over the slice).
    (* keep *) wire [SW-1:0] drv_or_brg = pick[0] ? brg_word : drv_word;
    wire [SW-1:0] in_word = pick[1] ? agt_word : drv_or_brg;
    wire          in_last = in_word[0];

    // Two-entry register slice: the head drives the merged port, the spare
    // takes the beat that arrives while the head is held, and the ports see
    // ready only while the spare is empty, so every output and every ready
    // of the slice is a flop.
    reg  [SW-1:0] head_q;
    reg  [SW-1:0] spare_q;
    reg           head_v;
    reg           spare_v;
    wire          slot_ready = rst_n && !spare_v;
    wire          req_offer  = rst_n && pick_valid;
    wire          req_fire   = req_offer && slot_ready;
    wire          out_fire   = head_v && host_req_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_v  <= 1'b0;
            spare_v <= 1'b0;
        end else if (out_fire || !head_v) begin
            head_v  <= spare_v | req_fire;
            spare_v <= 1'b0;
        end else if (req_fire) begin
            spare_v <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (out_fire || !head_v)
            head_q <= spare_v ? spare_q : in_word;
        else if (req_fire)
            spare_q <= in_word;
    end

    assign host_req_valid = head_v;
    assign {host_req_write, host_req_addr, host_req_len, host_req_tag, host_req_data, host_req_last} = head_q;

    assign drv_req_ready = slot_ready && (pick == DRV);
    assign brg_req_ready = slot_ready && (pick == BRG);
    assign agt_req_ready = slot_ready && (pick == AGT);

    // bit 6 of the bridge's outstanding tag
    reg brg_tag6;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked      <= 1'b0;
            owner       <= DRV;
            last_served <= DRV;
            brg_tag6    <= 1'b0;
        end else begin
            if (req_offer) begin
                locked <= !(req_fire && in_last);
                owner  <= pick;
                if (req_fire && in_last)
                    last_served <= pick;
            end
            if (req_fire && pick == BRG)
                brg_tag6 <= brg_req_tag[6];
        end
    end

    // responses by tag
    wire to_drv = !host_rsp_tag[7];
    wire to_brg = host_rsp_tag[7] && !host_rsp_tag[6];
    wire to_agt = host_rsp_tag[7] && host_rsp_tag[6];

    assign host_rsp_ready = rst_n && ((to_drv && drv_rsp_ready) || (to_brg && brg_rsp_ready) ||
                                      (to_agt && agt_rsp_ready));

    assign drv_rsp_valid = rst_n && host_rsp_valid && to_drv;
    assign brg_rsp_valid = rst_n && host_rsp_valid && to_brg;
    assign agt_rsp_valid = rst_n && host_rsp_valid && to_agt;

    assign drv_rsp_tag   = host_rsp_tag;
    assign brg_rsp_tag   = {1'b1, brg_tag6, host_rsp_tag[5:0]};
    assign agt_rsp_tag   = host_rsp_tag;

    assign drv_rsp_ack   = host_rsp_ack;
    assign brg_rsp_ack   = host_rsp_ack;
    assign agt_rsp_ack   = host_rsp_ack;
    assign drv_rsp_err   = host_rsp_err;
    assign brg_rsp_err   = host_rsp_err;
    assign agt_rsp_err   = host_rsp_err;
    assign drv_rsp_data  = host_rsp_data;
    assign brg_rsp_data  = host_rsp_data;
    assign agt_rsp_data  = host_rsp_data;
    assign drv_rsp_last  = host_rsp_last;
    assign brg_rsp_last  = host_rsp_last;
    assign agt_rsp_last  = host_rsp_last;

endmodule
