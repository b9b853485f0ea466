// register-bus master and error count, included inside a testbench module
// that declares clk, rb_req, rb_write, rb_addr, rb_wdata, rb_ack, rb_rdata
// and rb_err

integer errors = 0;

task automatic error(input string what);
    errors = errors + 1;
    $display("%0t ERROR %s", $time, what);
endtask

task automatic check(input bit condition, input string what);
    if (!condition)
        error(what);
endtask

// One access with the request held until rb_ack, then dropped in the next
// cycle. An access that is never acknowledged is an error, not a hang.
task automatic rb_access(input bit write, input [11:0] address, input [31:0] wdata,
                         output [31:0] rdata, output bit rerr);
    integer wait_cycles;
    @(posedge clk);
    rb_req <= 1'b1;
    rb_write <= write;
    rb_addr <= address;
    rb_wdata <= wdata;
    wait_cycles = 0;
    @(posedge clk);
    while (!rb_ack && wait_cycles < 1000) begin
        wait_cycles = wait_cycles + 1;
        @(posedge clk);
    end
    if (!rb_ack)
        error($sformatf("register access to 0x%03h never acknowledged", address));
    rdata = rb_rdata;
    rerr = rb_err;
    rb_req <= 1'b0;
endtask

task automatic rb_wr(input [11:0] address, input [31:0] wdata);
    reg [31:0] unused;
    bit rerr;
    rb_access(1'b1, address, wdata, unused, rerr);
    if (rerr)
        error($sformatf("write to 0x%03h completed with rb_err", address));
endtask

task automatic rb_rd(input [11:0] address, output [31:0] rdata);
    bit rerr;
    rb_access(1'b0, address, 32'd0, rdata, rerr);
    if (rerr)
        error($sformatf("read of 0x%03h completed with rb_err", address));
endtask
