// Hsiao (72,64) encoder and decoder: every single flip, every double flip

module tb_ecc;

    reg  [63:0] data;
    wire [7:0]  check;
    reg  [71:0] code;
    wire [63:0] corrected;
    wire        sbe, dbe;

    vq_ecc_enc u_enc (.data(data), .check(check));
    vq_ecc_dec u_dec (.code(code), .data(corrected), .sbe(sbe), .dbe(dbe));

    integer errors = 0;
    integer checks = 0;
    integer word, a, b;
    reg [63:0] patterns [0:5];

    task expect_clean;
        begin
            checks = checks + 1;
            if (corrected !== data || sbe !== 1'b0 || dbe !== 1'b0) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL clean data %h: got %h sbe %b dbe %b", data, corrected, sbe, dbe);
            end
        end
    endtask

    initial begin
        patterns[0] = 64'h0000_0000_0000_0000;
        patterns[1] = 64'hFFFF_FFFF_FFFF_FFFF;
        patterns[2] = 64'h0123_4567_89AB_CDEF;
        patterns[3] = 64'hA5A5_5A5A_F00F_0FF0;
        patterns[4] = 64'h8000_0000_0000_0001;
        patterns[5] = 64'hDEAD_BEEF_CAFE_F00D;

        for (word = 0; word < 6; word = word + 1) begin
            data = patterns[word];
            #1;
            code = {check, data};
            #1;
            expect_clean;

            // every single-bit error, data and check bits
            for (a = 0; a < 72; a = a + 1) begin
                code = {check, data} ^ (72'd1 << a);
                #1;
                checks = checks + 1;
                if (corrected !== data || sbe !== 1'b1 || dbe !== 1'b0) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("FAIL single bit %0d of %h: got %h sbe %b dbe %b", a, data, corrected, sbe, dbe);
                end
            end

            // every double-bit error
            for (a = 0; a < 72; a = a + 1)
                for (b = a + 1; b < 72; b = b + 1) begin
                    code = {check, data} ^ (72'd1 << a) ^ (72'd1 << b);
                    #1;
                    checks = checks + 1;
                    if (sbe !== 1'b0 || dbe !== 1'b1) begin
                        errors = errors + 1;
                        if (errors < 10)
                            $display("FAIL double bits %0d %0d of %h: sbe %b dbe %b", a, b, data, sbe, dbe);
                    end
                end
        end

        // random words without errors
        for (word = 0; word < 1000; word = word + 1) begin
            data = {$random, $random};
            #1;
            code = {check, data};
            #1;
            expect_clean;
        end

        if (errors == 0)
            $display("PASS tb_ecc: %0d checks", checks);
        else
            $fatal(1, "FAIL tb_ecc: %0d of %0d checks failed", errors, checks);
        $finish;
    end

endmodule
