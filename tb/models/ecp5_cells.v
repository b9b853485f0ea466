// ECP5 cells that yosys's cells_sim.v does not model, for the netlist simulation

// CLKDIVF, IDDRX1F and ODDRX1F behave as the project's own behavioural
// models of the wrappers that instantiate them (vq_clock_div, pio_ddr_in,
// pio_ddr_out). cells_sim.v declares DP16KD only as a blackbox, and this file
// must come before it on the command line, because the simulator keeps the
// first of two definitions.

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire ALIGNWD,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire CDIVX
);

    reg phase = 1'b0;

    initial
        if (DIV != "2.0")
            $fatal(1, "CLKDIVF model: DIV %s not modelled", DIV);

    always @(posedge CLKI or posedge RST) begin
        if (RST)
            phase <= 1'b0;
        else
            phase <= !phase;
    end

    assign CDIVX = phase;

endmodule

module IDDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D,
    output reg  Q0,
    output reg  Q1
);

    reg rise_cap;
    reg fall_cap;

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            rise_cap <= 1'b0;
        else
            rise_cap <= D;
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_cap <= 1'b0;
        else
            fall_cap <= D;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_cap;
            Q1 <= fall_cap;
        end
    end

endmodule

module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg rise_reg;
    reg fall_reg;
    reg fall_hold;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_reg <= 1'b0;
            fall_reg <= 1'b0;
        end else begin
            rise_reg <= D0;
            fall_reg <= D1;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_hold <= 1'b0;
        else
            fall_hold <= fall_reg;
    end

    assign Q = SCLK ? rise_reg : fall_hold;

endmodule

// Block RAM in the port convention of yosys's ECP5 mapping (brams_16kd.txt
// and brams_map_16kd.v of the installed yosys): widths 4, 9 and 18 with the
// same width on both ports, and 36 with port A writing and port B reading.
// A word address sits above log2(width) low address bits, and at 18 and 36
// bits the low address bits are the byte enables of 9-bit bytes. Read data
// is registered, REGMODE OUTREG adds the output register (loaded on OCE),
// and RST clears the read data. The initial contents must be zero, as
// everything in this design is. Any other setting stops the run.
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0,
    parameter INIT_DATA = "STATIC"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam WIDTH = DATA_WIDTH_A;
    localparam SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : 2;
    localparam DEPTH = 1 << (14 - SHIFT);
    localparam WIDE = WIDTH == 36;

    // settings outside the modelled set
    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH == 4 || WIDTH == 9 || WIDTH == 18 || WIDTH == 36))
            $fatal(1, "DP16KD model: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD model: chip-select decode not modelled");
        if (WIDE && REGMODE_A != "NOREG")
            $fatal(1, "DP16KD model: 36-bit mode reads on B only");
        if ({INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
             INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
             INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
             INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
             INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
             INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
             INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
             INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F} != 0)
            $fatal(1, "DP16KD model: initial contents not modelled");
    end

    // ports as buses
    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire clka = CLKAMUX == "INV" ? !CLKA : CLKA;
    wire clkb = CLKBMUX == "INV" ? !CLKB : CLKB;
    wire sela = {CSA2, CSA1, CSA0} == 3'b000;
    wire selb = {CSB2, CSB1, CSB0} == 3'b000;

    reg [WIDTH-1:0] mem [0:DEPTH-1];
    integer i;
    initial
        for (i = 0; i < DEPTH; i = i + 1)
            mem[i] = {WIDTH{1'b0}};

    // write data and byte enables of each port
    wire [WIDTH-1:0] wdata_a = WIDE ? WIDTH'({dib, dia}) : WIDTH'(dia);
    wire [WIDTH-1:0] wdata_b = WIDTH'(dib);
    wire [3:0] bytes_a = WIDE ? ada[3:0] : WIDTH == 18 ? {2'b00, ada[1:0]} : 4'b0001;
    wire [3:0] bytes_b = WIDTH == 18 ? {2'b00, adb[1:0]} : 4'b0001;
    wire [13-SHIFT:0] addr_a = ada[13:SHIFT];
    wire [13-SHIFT:0] addr_b = adb[13:SHIFT];

    function automatic [WIDTH-1:0] merge(input [WIDTH-1:0] old, input [WIDTH-1:0] data, input [3:0] bytes);
        integer b;
        begin
            merge = old;
            if (WIDTH >= 18) begin
                for (b = 0; b < WIDTH / 9; b = b + 1)
                    if (bytes[b])
                        merge[9 * b +: 9] = data[9 * b +: 9];
            end else if (bytes[0])
                merge = data;
        end
    endfunction

    // Port A. The array read happens before the write in the same edge, so
    // READBEFOREWRITE needs no special case.
    reg [WIDTH-1:0] latch_a = {WIDTH{1'b0}};
    reg [WIDTH-1:0] out_a = {WIDTH{1'b0}};
    wire reset_a_async = RESETMODE == "ASYNC" && RSTA;

    always @(posedge clka or posedge reset_a_async) begin
        if (reset_a_async || RSTA) begin
            latch_a <= {WIDTH{1'b0}};
            out_a <= {WIDTH{1'b0}};
        end else begin
            if (CEA && sela) begin
                if (WEA)
                    mem[addr_a] <= merge(mem[addr_a], wdata_a, bytes_a);
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= mem[addr_a];
                else if (WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= merge(mem[addr_a], wdata_a, bytes_a);
            end
            if (OCEA)
                out_a <= latch_a;
        end
    end

    // port B, which alone reads in the 36-bit mode
    reg [WIDTH-1:0] latch_b = {WIDTH{1'b0}};
    reg [WIDTH-1:0] out_b = {WIDTH{1'b0}};
    wire reset_b_async = RESETMODE == "ASYNC" && RSTB;

    always @(posedge clkb or posedge reset_b_async) begin
        if (reset_b_async || RSTB) begin
            latch_b <= {WIDTH{1'b0}};
            out_b <= {WIDTH{1'b0}};
        end else begin
            if (CEB && selb) begin
                if (WEB && WIDE)
                    $fatal(1, "DP16KD model: a write on port B in the 36-bit mode");
                if (WEB && !WIDE)
                    mem[addr_b] <= merge(mem[addr_b], wdata_b, bytes_b);
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= mem[addr_b];
                else if (WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= merge(mem[addr_b], wdata_b, bytes_b);
            end
            if (OCEB)
                out_b <= latch_b;
        end
    end

    wire [WIDTH-1:0] read_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
    wire [WIDTH-1:0] read_b = REGMODE_B == "OUTREG" ? out_b : latch_b;
    wire [17:0] doa = WIDE ? read_b[17:0] : 18'(read_a);
    wire [17:0] dob = WIDE ? 18'(read_b >> 18) : 18'(read_b);

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
