// divide-by-two clock divider, behavioural model

module vq_clock_div (
    input  wire clk_in,
    input  wire rst_n,
    output wire clk_out
);

    reg phase;

    // Written as an if so that an unknown power-up phase resolves on the
    // first edge in a four-state simulation, as it does in silicon.
    always @(posedge clk_in or negedge rst_n) begin
        if (!rst_n)
            phase <= 1'b0;
        else if (phase)
            phase <= 1'b0;
        else
            phase <= 1'b1;
    end

    assign clk_out = phase;

endmodule
