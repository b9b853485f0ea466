// 4,096 x 4 frame FIFO RAM with registered output, ECP5 block RAM

module eth_fifo_ram (
    input  wire        wr_clk,
    input  wire        wr_en,
    input  wire [11:0] wr_addr,
    input  wire [3:0]  wr_data,
    input  wire        rd_clk,
    input  wire        rd_en,
    input  wire [11:0] rd_addr,
    output wire [3:0]  rd_data
);

    // Synthesis does not infer the output register of a block RAM, so the
    // cell is instantiated here. In the 4-bit shape the word address sits on
    // address bits 13:2 and the data on bits 3:0, as synthesis maps it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] doa;
    wire [17:0] dob;
    /* verilator lint_on UNUSEDSIGNAL */

    DP16KD #(
        .DATA_WIDTH_A(4), .DATA_WIDTH_B(4),
        .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
    ) u_ram (
        // write port
        .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(wr_en), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(wr_addr[11]), .ADA12(wr_addr[10]), .ADA11(wr_addr[9]), .ADA10(wr_addr[8]),
        .ADA9(wr_addr[7]), .ADA8(wr_addr[6]), .ADA7(wr_addr[5]), .ADA6(wr_addr[4]),
        .ADA5(wr_addr[3]), .ADA4(wr_addr[2]), .ADA3(wr_addr[1]), .ADA2(wr_addr[0]),
        .ADA1(1'b0), .ADA0(1'b0),
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
        .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0),
        .DIA5(1'b0), .DIA4(1'b0), .DIA3(wr_data[3]), .DIA2(wr_data[2]), .DIA1(wr_data[1]),
        .DIA0(wr_data[0]),
        .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]), .DOA13(doa[13]),
        .DOA12(doa[12]), .DOA11(doa[11]), .DOA10(doa[10]), .DOA9(doa[9]), .DOA8(doa[8]),
        .DOA7(doa[7]), .DOA6(doa[6]), .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]),
        .DOA2(doa[2]), .DOA1(doa[1]), .DOA0(doa[0]),

        // read port, output register always enabled
        .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(rd_addr[11]), .ADB12(rd_addr[10]), .ADB11(rd_addr[9]), .ADB10(rd_addr[8]),
        .ADB9(rd_addr[7]), .ADB8(rd_addr[6]), .ADB7(rd_addr[5]), .ADB6(rd_addr[4]),
        .ADB5(rd_addr[3]), .ADB4(rd_addr[2]), .ADB3(rd_addr[1]), .ADB2(rd_addr[0]),
        .ADB1(1'b0), .ADB0(1'b0),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]), .DOB13(dob[13]),
        .DOB12(dob[12]), .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]),
        .DOB7(dob[7]), .DOB6(dob[6]), .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]),
        .DOB2(dob[2]), .DOB1(dob[1]), .DOB0(dob[0])
    );

    assign rd_data = dob[3:0];

endmodule
