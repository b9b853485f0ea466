// Host-side merge of the driver port and the bridge. Whole requests are
// taken in turn, the beats of a write stay together, and each response beat
// goes back to the port named by bit 7 of its tag.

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

    // request arbitration, held from the first beat to the last
    reg  locked;
    reg  owner_brg;
    reg  last_brg;

    wire pick_brg  = locked ? owner_brg :
                     (brg_req_valid && (!drv_req_valid || !last_brg));
    wire req_fire  = host_req_valid && host_req_ready;

    assign host_req_valid = rst_n && (pick_brg ? brg_req_valid : drv_req_valid);
    assign host_req_write = pick_brg ? brg_req_write : drv_req_write;
    assign host_req_addr  = pick_brg ? brg_req_addr  : drv_req_addr;
    assign host_req_len   = pick_brg ? brg_req_len   : drv_req_len;
    assign host_req_tag   = pick_brg ? {1'b1, brg_req_tag[6:0]} : {1'b0, drv_req_tag[6:0]};
    assign host_req_data  = pick_brg ? brg_req_data  : drv_req_data;
    assign host_req_last  = pick_brg ? brg_req_last  : drv_req_last;

    assign brg_req_ready = rst_n && pick_brg && host_req_ready;
    assign drv_req_ready = rst_n && !pick_brg && host_req_ready;

    // the choice is held from the first cycle a beat is offered, so an
    // offered beat is never withdrawn
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked    <= 1'b0;
            owner_brg <= 1'b0;
            last_brg  <= 1'b0;
        end else if (host_req_valid) begin
            locked    <= !(req_fire && host_req_last);
            owner_brg <= pick_brg;
            if (req_fire && host_req_last)
                last_brg <= pick_brg;
        end
    end

    // responses by tag
    wire to_brg = host_rsp_tag[7];

    assign host_rsp_ready = rst_n && (to_brg ? brg_rsp_ready : drv_rsp_ready);

    assign brg_rsp_valid = rst_n && host_rsp_valid && to_brg;
    assign drv_rsp_valid = rst_n && host_rsp_valid && !to_brg;
    assign brg_rsp_tag   = host_rsp_tag;
    assign drv_rsp_tag   = host_rsp_tag;
    assign brg_rsp_ack   = host_rsp_ack;
    assign drv_rsp_ack   = host_rsp_ack;
    assign brg_rsp_err   = host_rsp_err;
    assign drv_rsp_err   = host_rsp_err;
    assign brg_rsp_data  = host_rsp_data;
    assign drv_rsp_data  = host_rsp_data;
    assign brg_rsp_last  = host_rsp_last;
    assign drv_rsp_last  = host_rsp_last;

endmodule
