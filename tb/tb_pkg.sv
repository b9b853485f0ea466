// top-level testbench support: error count, CRC-32, random ranges

`timescale 1ns / 1ps

package tb_pkg;

    int errors = 0;
    int warnings = 0;
    int error_limit = 50;

    function automatic void fail(string where, string what);
        errors++;
        $display("%0t ERROR %s: %s", $time, where, what);
        if (errors >= error_limit) begin
            $display("%0t ERROR tb: error limit reached", $time);
            $display("FAIL");
            $finish;
        end
    endfunction

    function automatic void note(string where, string what);
        $display("%0t %s: %s", $time, where, what);
    endfunction

    // Ethernet FCS, reflected CRC-32 over the frame without its FCS
    function automatic logic [31:0] crc32(input byte unsigned data[$]);
        logic [31:0] crc = 32'hFFFF_FFFF;
        foreach (data[i]) begin
            crc ^= {24'd0, data[i]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic int urand_range(int low, int high);
        return low + int'($urandom % (high - low + 1));
    endfunction

    // one Ethernet frame without preamble and FCS
    class eth_frame;
        byte unsigned data[$];
        bit   bad_fcs;       // sent with a corrupted FCS
        bit   cut;           // ended early on the wire
        bit   tx_error;      // TX_ER seen inside the frame
        int   id;
        realtime t_start;
        realtime t_end;
    endclass

    // one host-port request, with its response
    class mem_op;
        bit            write;
        longint        addr;
        int            len;
        bit [7:0]      tag;
        byte unsigned  data[$];
        byte unsigned  rdata[];
        bit            done;
        bit            err;
        int            beats;
        int            beats_back;
        longint        issue_cycle;
    endclass

endpackage
