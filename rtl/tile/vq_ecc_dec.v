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

    // Syndromes that a single flip gives: a data column or a check-bit
    // position. An odd syndrome outside this set is three or more flips and
    // is reported as a double-bit error, so nothing miscorrected is used.
    function [255:0] single_table;
        input integer unused;
        integer j;
        begin
            single_table = 256'd0;
            for (j = 0; j < 64; j = j + 1)
                single_table[column(j)] = 1'b1;
            for (j = 0; j < 8; j = j + 1)
                single_table[1 << j] = 1'b1;
        end
    endfunction

    localparam [255:0] SINGLE = single_table(0);

    wire [7:0] recomputed;
    wire [7:0] syndrome;

    vq_ecc_enc u_enc (.data(code[63:0]), .check(recomputed));

    assign syndrome = recomputed ^ code[71:64];

    // correction: each nibble of the syndrome decoded once, one AND per bit
    wire [15:0] low_hit, high_hit;
    wire [63:0] flip;

    genvar v, j;
    generate
        for (v = 0; v < 16; v = v + 1) begin : g_nibble
            assign low_hit[v]  = (syndrome[3:0] == v);
            assign high_hit[v] = (syndrome[7:4] == v);
        end
        for (j = 0; j < 64; j = j + 1) begin : g_bit
            localparam [7:0] COLUMN = column(j);
            assign flip[j] = low_hit[COLUMN[3:0]] & high_hit[COLUMN[7:4]];
        end
    endgenerate

    assign data = code[63:0] ^ flip;
    assign sbe  = SINGLE[syndrome];
    assign dbe  = (syndrome != 8'd0) && !SINGLE[syndrome];

endmodule
