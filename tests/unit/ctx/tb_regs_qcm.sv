// vq_regs on vq_qcm: initialisation and device-reset times
module tb_regs_qcm;
    reg clk = 0;
    always #5 clk = ~clk;
    reg rst_n = 0;
    reg rb_req = 0, rb_write = 0; reg [11:0] rb_addr = 0; reg [31:0] rb_wdata = 0;
    wire rb_ack, rb_err; wire [31:0] rb_rdata;
    wire qc_valid, qc_ready, qr_valid, qr_sbe, qr_dbe, init_done; wire [9:0] qc_queue; wire [3:0] qc_op; wire [65:0] qc_arg; wire [255:0] qr_entry;
    vq_regs u_regs (.clk(clk), .rst_n(rst_n), .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err), .qc_valid(qc_valid), .qc_ready(qc_ready), .qc_queue(qc_queue),
        .qc_op(qc_op), .qc_arg(qc_arg), .qr_valid(qr_valid), .qr_entry(qr_entry), .qr_sbe(qr_sbe), .qr_dbe(qr_dbe),
        .init_done(init_done), .ecc_sbe_event(1'b0), .ecc_dbe_event(1'b0), .ecc_queue(10'd0), .ecc_inj_valid(), .ecc_inj_queue(),
        .ecc_inj_word(), .ecc_inj_mask(), .pd_valid(), .pd_queue(), .pd_ready(4'd0), .rp_valid(4'd0), .rp_queue(40'd0),
        .lerr_valid(4'd0), .lerr_queue(40'd0), .lerr_code(16'd0), .stop_valid(), .stop_queue(), .stop_idle(12'hFFF),
        .dev_irq(), .trc_valid(), .trc_event());
    vq_qcm #(.CLIENTS(1)) u_qcm (.clk(clk), .rst_n(rst_n), .qc_valid(qc_valid), .qc_ready(qc_ready), .qc_queue(qc_queue),
        .qc_op(qc_op), .qc_arg(qc_arg), .qr_valid(qr_valid), .qr_entry(qr_entry), .qr_sbe(qr_sbe), .qr_dbe(qr_dbe),
        .init_done(init_done), .ecc_sbe_event(), .ecc_dbe_event(), .ecc_queue(), .ecc_inj_valid(1'b0), .ecc_inj_queue(10'd0),
        .ecc_inj_word(2'd0), .ecc_inj_mask(72'd0));
    task access(input w, input [11:0] a, input [31:0] d);
        begin @(posedge clk); rb_req <= 1; rb_write <= w; rb_addr <= a; rb_wdata <= d;
        @(posedge clk); while (!rb_ack) @(posedge clk); rb_req <= 0; end
    endtask
    integer t0, init_cycles, reset_cycles;
    initial begin
        repeat (3) @(posedge clk);
        rst_n <= 1;
        t0 = $time;
        @(posedge init_done or posedge u_regs.tbl_ready);
        while (!(init_done && u_regs.tbl_ready)) @(posedge clk);
        init_cycles = ($time - t0) / 10;
        access(0, 12'h004, 0);
        $display("init_done after %0d cycles", init_cycles);

        access(1, 12'h008, 1);
        t0 = $time;
        access(0, 12'h004, 0);
        while (rb_rdata[2]) access(0, 12'h004, 0);
        reset_cycles = ($time - t0) / 10;
        $display("device reset took %0d cycles", reset_cycles);

        if (!rb_rdata[0] || init_cycles > 1030 || reset_cycles > 8300)
            $fatal(1, "FAIL tb_regs_qcm: init %0d cycles, reset %0d cycles", init_cycles, reset_cycles);
        $display("PASS tb_regs_qcm");
        $finish;
    end

    initial begin
        #1000000;
        $fatal(1, "FAIL tb_regs_qcm: timeout");
    end
endmodule
