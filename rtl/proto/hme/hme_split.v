// Splits one memory port onto the two emulator channels and merges their
// responses. A request goes to the channel given by the parity of addr[25:8],
// which is the same for every beat because a request stays inside one
// 256-byte block. Responses are passed whole, alternating between channels
// at response boundaries, and a beat once offered is held until accepted.

module hme_split (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         up_req_valid,
    output wire         up_req_ready,
    input  wire         up_req_write,
    input  wire [63:0]  up_req_addr,
    input  wire [8:0]   up_req_len,
    input  wire [7:0]   up_req_tag,
    input  wire [127:0] up_req_data,
    input  wire         up_req_last,
    output wire         up_rsp_valid,
    input  wire         up_rsp_ready,
    output wire [7:0]   up_rsp_tag,
    output wire         up_rsp_ack,
    output wire         up_rsp_err,
    output wire [127:0] up_rsp_data,
    output wire         up_rsp_last,

    output wire [1:0]   ch_req_valid,
    input  wire [1:0]   ch_req_ready,
    output wire         ch_req_write,
    output wire [63:0]  ch_req_addr,
    output wire [8:0]   ch_req_len,
    output wire [7:0]   ch_req_tag,
    output wire [127:0] ch_req_data,
    output wire         ch_req_last,
    input  wire [1:0]   ch_rsp_valid,
    output wire [1:0]   ch_rsp_ready,
    input  wire [15:0]  ch_rsp_tag,
    input  wire [1:0]   ch_rsp_ack,
    input  wire [1:0]   ch_rsp_err,
    input  wire [255:0] ch_rsp_data,
    input  wire [1:0]   ch_rsp_last
);

    // request routing
    wire channel = ^up_req_addr[25:8];

    assign ch_req_valid = {up_req_valid & channel, up_req_valid & ~channel};
    assign up_req_ready = ch_req_ready[channel];
    assign ch_req_write = up_req_write;
    assign ch_req_addr  = up_req_addr;
    assign ch_req_len   = up_req_len;
    assign ch_req_tag   = up_req_tag;
    assign ch_req_data  = up_req_data;
    assign ch_req_last  = up_req_last;

    // response merge
    reg locked;
    reg owner;
    reg prefer;

    wire grant = locked ? owner : (ch_rsp_valid[prefer] ? prefer : ~prefer);
    wire fire  = up_rsp_valid & up_rsp_ready;

    assign up_rsp_valid = ch_rsp_valid[grant];
    assign up_rsp_tag   = ch_rsp_tag[grant*8 +: 8];
    assign up_rsp_ack   = ch_rsp_ack[grant];
    assign up_rsp_err   = ch_rsp_err[grant];
    assign up_rsp_data  = ch_rsp_data[grant*128 +: 128];
    assign up_rsp_last  = ch_rsp_last[grant];
    assign ch_rsp_ready = {up_rsp_ready & grant, up_rsp_ready & ~grant};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            owner  <= 1'b0;
            prefer <= 1'b0;
        end else if (fire && up_rsp_last) begin
            locked <= 1'b0;
            prefer <= ~grant;
        end else if (up_rsp_valid) begin
            locked <= 1'b1;
            owner  <= grant;
        end
    end

endmodule
