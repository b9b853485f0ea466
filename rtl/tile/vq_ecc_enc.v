// Hsiao (72,64) SECDED check-bit encoder

module vq_ecc_enc (
    input  wire [63:0] data,
    output wire [7:0]  check
);

    // H-matrix column of data bit j: the 56 weight-3 columns in
    // lexicographic order, then the eight rotations of 8'b00011111. Every
    // row then carries 26 ones, which keeps each check tree the same depth.
    function [7:0] data_column;
        input integer index;
        integer a, b, c, n;
        begin
            data_column = 8'd0;
            n = 0;
            for (a = 0; a < 8; a = a + 1)
                for (b = a + 1; b < 8; b = b + 1)
                    for (c = b + 1; c < 8; c = c + 1) begin
                        if (n == index)
                            data_column = (8'd1 << a) | (8'd1 << b) | (8'd1 << c);
                        n = n + 1;
                    end
            if (index >= 56)
                data_column = (8'b00011111 << (index - 56)) | (8'b00011111 >> (8 - (index - 56)));
        end
    endfunction

    function [63:0] row_mask;
        input [2:0] r;
        integer bit_index;
        reg [7:0] col;
        begin
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                col = data_column(bit_index);
                row_mask[bit_index] = col[r];
            end
        end
    endfunction

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_row
            localparam [63:0] MASK = row_mask(r);
            assign check[r] = ^(data & MASK);
        end
    endgenerate

endmodule
