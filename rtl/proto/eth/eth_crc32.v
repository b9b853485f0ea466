// CRC-32 of IEEE 802.3, one byte per call, reflected form

module eth_crc32 (
    input  wire [31:0] crc,
    input  wire [7:0]  data,
    output reg  [31:0] next
);

    integer i;

    always @* begin
        next = crc ^ {24'd0, data};
        for (i = 0; i < 8; i = i + 1)
            next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    end

endmodule
