// Host-side merge of the driver port, the bridge and the reposting agent.
// Whole requests are taken in turn, the beats of a write stay together, and
// each response beat goes back to the port named by tag bits 7:6. The bridge
// numbers its requests over 0x80 to 0xFF, so bit 6 of its one outstanding
// tag is kept here and put back on its responses.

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
    output reg           host_req_write,
    output reg  [63:0]   host_req_addr,
    output reg  [8:0]    host_req_len,
    output reg  [7:0]    host_req_tag,
    output reg  [127:0]  host_req_data,
    output reg           host_req_last,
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

    always @(*) begin
        case (pick)
            DRV: begin
                host_req_write = drv_req_write;
                host_req_addr  = drv_req_addr;
                host_req_len   = drv_req_len;
                host_req_tag   = {1'b0, drv_req_tag[6:0]};
                host_req_data  = drv_req_data;
                host_req_last  = drv_req_last;
            end
            BRG: begin
                host_req_write = brg_req_write;
                host_req_addr  = brg_req_addr;
                host_req_len   = brg_req_len;
                host_req_tag   = {2'b10, brg_req_tag[5:0]};
                host_req_data  = brg_req_data;
                host_req_last  = brg_req_last;
            end
            default: begin
                host_req_write = agt_req_write;
                host_req_addr  = agt_req_addr;
                host_req_len   = agt_req_len;
                host_req_tag   = {2'b11, agt_req_tag[5:0]};
                host_req_data  = agt_req_data;
                host_req_last  = agt_req_last;
            end
        endcase
    end

    assign host_req_valid = rst_n && pick_valid;

    wire req_fire = host_req_valid && host_req_ready;

    assign drv_req_ready = rst_n && (pick == DRV) && host_req_ready;
    assign brg_req_ready = rst_n && (pick == BRG) && host_req_ready;
    assign agt_req_ready = rst_n && (pick == AGT) && host_req_ready;

    // bit 6 of the bridge's outstanding tag
    reg brg_tag6;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked      <= 1'b0;
            owner       <= DRV;
            last_served <= DRV;
            brg_tag6    <= 1'b0;
        end else begin
            if (host_req_valid) begin
                locked <= !(req_fire && host_req_last);
                owner  <= pick;
                if (req_fire && host_req_last)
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
