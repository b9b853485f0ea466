// vq_qcm arbitration: a client blocked on a busy queue while others keep
// the bank granted must still get in within the specification's bound

`include "capua_defs.vh"

module tb_qcm_starve;

    localparam CLIENTS = 9;
    localparam WAIT_LIMIT = 54;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #5 clk = ~clk;

    reg  [CLIENTS-1:0]     qc_valid = 0;
    wire [CLIENTS-1:0]     qc_ready;
    reg  [CLIENTS*10-1:0]  qc_queue = 0;
    wire [CLIENTS*4-1:0]   qc_op = {CLIENTS{`QOP_READ}};
    wire [CLIENTS*66-1:0]  qc_arg = 0;
    wire [CLIENTS-1:0]     qr_valid, qr_sbe, qr_dbe;
    wire [CLIENTS*256-1:0] qr_entry;
    wire                   init_done;
    wire                   ecc_sbe_event, ecc_dbe_event;
    wire [9:0]             ecc_queue;

    vq_qcm #(.CLIENTS(CLIENTS)) dut (
        .clk(clk), .rst_n(rst_n),
        .qc_valid(qc_valid), .qc_ready(qc_ready), .qc_queue(qc_queue), .qc_op(qc_op), .qc_arg(qc_arg),
        .qr_valid(qr_valid), .qr_entry(qr_entry), .qr_sbe(qr_sbe), .qr_dbe(qr_dbe),
        .init_done(init_done),
        .ecc_sbe_event(ecc_sbe_event), .ecc_dbe_event(ecc_dbe_event), .ecc_queue(ecc_queue),
        .ecc_inj_valid(1'b0), .ecc_inj_queue(10'd0), .ecc_inj_word(2'd0), .ecc_inj_mask(72'd0)
    );

    // clients 0 and 1 ask again at once after each grant, client 0 for
    // queue 2 and clients 1 and 2 for queue 0, all in bank 0
    integer wait_cycles [0:CLIENTS-1];
    integer worst [0:CLIENTS-1];
    integer grants [0:CLIENTS-1];
    integer c, cycle;
    integer errors = 0;

    always @(posedge clk) begin
        if (init_done) begin
            for (c = 0; c < 3; c = c + 1) begin
                if (qc_valid[c] && qc_ready[c]) begin
                    grants[c] = grants[c] + 1;
                    wait_cycles[c] = 0;
                end else if (qc_valid[c]) begin
                    wait_cycles[c] = wait_cycles[c] + 1;
                    if (wait_cycles[c] > worst[c])
                        worst[c] = wait_cycles[c];
                end
            end
        end
    end

    initial begin
        for (c = 0; c < CLIENTS; c = c + 1) begin
            wait_cycles[c] = 0;
            worst[c] = 0;
            grants[c] = 0;
        end
        qc_queue[0*10 +: 10] = 10'd2;
        qc_queue[1*10 +: 10] = 10'd0;
        qc_queue[2*10 +: 10] = 10'd0;

        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        wait (init_done);
        @(negedge clk);
        qc_valid[2:0] = 3'b111;

        for (cycle = 0; cycle < 3000; cycle = cycle + 1)
            @(posedge clk);

        for (c = 0; c < 3; c = c + 1) begin
            $display("client %0d: %0d grants, longest wait %0d cycles", c, grants[c], worst[c]);
            if (worst[c] > WAIT_LIMIT || grants[c] == 0) begin
                $display("FAIL client %0d waited more than %0d cycles", c, WAIT_LIMIT);
                errors = errors + 1;
            end
        end
        if (errors == 0)
            $display("PASS tb_qcm_starve");
        $finish;
    end

endmodule
