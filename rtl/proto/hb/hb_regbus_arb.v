// Register bus arbiter for the bridge (master 0) and the reposting agent
// (master 1). An access is passed on whole, the masters take turns when both
// wait, and the bus request is held low for one cycle after every rb_ack so
// that hb_regbus sees each access start afresh.

module hb_regbus_arb (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          m0_req,
    input  wire          m0_write,
    input  wire [15:0]   m0_addr,
    input  wire [31:0]   m0_wdata,
    output wire          m0_ack,
    output wire [31:0]   m0_rdata,
    output wire          m0_err,

    input  wire          m1_req,
    input  wire          m1_write,
    input  wire [15:0]   m1_addr,
    input  wire [31:0]   m1_wdata,
    output wire          m1_ack,
    output wire [31:0]   m1_rdata,
    output wire          m1_err,

    output wire          rb_req,
    output wire          rb_write,
    output wire [15:0]   rb_addr,
    output wire [31:0]   rb_wdata,
    input  wire          rb_ack,
    input  wire [31:0]   rb_rdata,
    input  wire          rb_err
);

    reg locked;
    reg owner;
    reg last_served;
    reg gap;

    wire select = locked ? owner : ((m0_req && m1_req) ? !last_served : m1_req);

    assign rb_req   = (select ? m1_req : m0_req) && !gap;
    assign rb_write = select ? m1_write : m0_write;
    assign rb_addr  = select ? m1_addr  : m0_addr;
    assign rb_wdata = select ? m1_wdata : m0_wdata;

    assign m0_ack   = rb_ack && !select;
    assign m1_ack   = rb_ack && select;
    assign m0_err   = rb_err && !select;
    assign m1_err   = rb_err && select;
    assign m0_rdata = select ? 32'd0 : rb_rdata;
    assign m1_rdata = select ? rb_rdata : 32'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked      <= 1'b0;
            owner       <= 1'b0;
            last_served <= 1'b1;
            gap         <= 1'b0;
        end else begin
            gap <= rb_ack;
            if (rb_ack) begin
                locked      <= 1'b0;
                last_served <= select;
            end else if (rb_req) begin
                locked <= 1'b1;
                owner  <= select;
            end
        end
    end

endmodule
