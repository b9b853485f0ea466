// Hsiao (72,64) SECDED decoder: corrects one bit, flags two

module vq_ecc_dec (
    input  wire [71:0] code,
    output wire [63:0] data,
    output wire        sbe,
    output wire        dbe
);

    // same columns as vq_ecc_enc
    function [7:0] column;
        input integer j;
        integer a, b, c, n;
        begin
            column = 8'd0;
            n = 0;
            for (a = 0; a < 8; a = a + 1)
                for (b = a + 1; b < 8; b = b + 1)
                    for (c = b + 1; c < 8; c = c + 1) begin
                        if (n == j)
                            column = (8'd1 << a) | (8'd1 << b) | (8'd1 << c);
                        n = n + 1;
                    end
            if (j >= 56)
                column = (8'b00011111 << (j - 56)) | (8'b00011111 >> (8 - (j - 56)));
        end
    endfunction

    wire [7:0] recomputed;
    wire [7:0] syndrome;

    vq_ecc_enc u_enc (.data(code[63:0]), .check(recomputed));

    assign syndrome = recomputed ^ code[71:64];

    // correction, one comparator per data bit
    wire [63:0] flip;

    genvar j;
    generate
        for (j = 0; j < 64; j = j + 1) begin : g_bit
            localparam [7:0] COLUMN = column(j);
            assign flip[j] = (syndrome == COLUMN);
        end
    endgenerate

    assign data = code[63:0] ^ flip;

    // An odd syndrome that matches no column is three or more flips; it is
    // reported as a double-bit error so that nothing miscorrected is ever used.
    wire check_bit = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);

    assign sbe = (|flip) || check_bit;
    assign dbe = (syndrome != 8'd0) && !sbe;

endmodule
