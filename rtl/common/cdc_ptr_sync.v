// Gray pointer synchronizer that is held at zero while its side is closed

module cdc_ptr_sync #(
    parameter WIDTH = 5,
    parameter STAGES = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             hold,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* keep *) reg [WIDTH-1:0] sync_stage [0:STAGES-1];
    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < STAGES; i = i + 1)
                sync_stage[i] <= {WIDTH{1'b0}};
        end else if (hold) begin
            for (i = 0; i < STAGES; i = i + 1)
                sync_stage[i] <= {WIDTH{1'b0}};
        end else begin
            sync_stage[0] <= d;
            for (i = 1; i < STAGES; i = i + 1)
                sync_stage[i] <= sync_stage[i-1];
        end
    end

    assign q = sync_stage[STAGES-1];

endmodule
