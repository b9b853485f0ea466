// Counters kept in a MAC clock domain and copied to the core side by a
// request/acknowledge loop. The source copies its counters to a shadow and
// flips req. The core side sees the flip through a synchronizer, takes the
// shadow, which has been still since the flip, and returns req as ack. Either
// side's reset restarts the loop, because ack is only ever a copy of req.

module eth_stat_sync #(
    parameter COUNT = 4
) (
    input  wire                  src_clk,
    input  wire                  src_rst_n,
    input  wire [COUNT-1:0]      src_inc,
    input  wire [COUNT*16-1:0]   src_amount,

    input  wire                  dst_clk,
    input  wire                  dst_rst_n,
    output reg  [COUNT*32-1:0]   dst_value
);

    reg  [COUNT*32-1:0] counter;
    reg  [COUNT*32-1:0] shadow;
    reg                 req;
    wire                ack_at_src;
    integer i;

    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            counter <= {(COUNT*32){1'b0}};
            shadow  <= {(COUNT*32){1'b0}};
            req     <= 1'b0;
        end else begin
            for (i = 0; i < COUNT; i = i + 1)
                if (src_inc[i])
                    counter[32*i +: 32] <= counter[32*i +: 32] + {16'd0, src_amount[16*i +: 16]};
            if (ack_at_src == req) begin
                shadow <= counter;
                req    <= ~req;
            end
        end
    end

    wire req_at_dst;
    reg  ack;
    cdc_sync #(.WIDTH(1), .STAGES(2)) u_req (
        .clk(dst_clk), .rst_n(dst_rst_n), .d(req), .q(req_at_dst)
    );
    cdc_sync #(.WIDTH(1), .STAGES(2)) u_ack (
        .clk(src_clk), .rst_n(src_rst_n), .d(ack), .q(ack_at_src)
    );

    // A reset of the source domain clears shadow at any point of the dst_clk
    // period, even while it is being taken. The shadow is therefore taken
    // twice, a clock apart, and used only when both copies agree, so a copy
    // that the reset cut is never used. Otherwise the shadow is still from
    // the req flip until ack returns, and needs no synchronizer of its own.
    // The two copies have no reset, because phase starts at 0 and both are
    // taken anew before they are compared. This keeps them off the port's
    // core reset net, which would otherwise reach more than 1,200 pins.
    reg [COUNT*32-1:0] first;
    reg [COUNT*32-1:0] second;
    reg [1:0]          phase;
    wire               take_first  = (phase == 2'd0) && (req_at_dst != ack);
    wire               take_second = (phase == 2'd1);

    always @(posedge dst_clk) begin
        if (take_first)
            first <= shadow;
        if (take_second)
            second <= shadow;
    end

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            ack       <= 1'b0;
            phase     <= 2'd0;
            dst_value <= {(COUNT*32){1'b0}};
        end else begin
            case (phase)
                2'd0: if (take_first)
                    phase <= 2'd1;
                2'd1:
                    phase <= 2'd2;
                default: begin
                    if (first == second) begin
                        dst_value <= first;
                        ack       <= req_at_dst;
                    end
                    phase <= 2'd0;
                end
            endcase
        end
    end

endmodule
