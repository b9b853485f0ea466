// FT601-class USB FIFO controller in 245 synchronous mode, with the lab PC

`timescale 1ns / 1ps
// side of the bridge command protocol
//
// The controller owns the 100 MHz clock. Words move at a rising edge where
// RD_N and RXF_N (down) or WR_N and TXE_N (up) are low. Either flag can be
// stalled at random. Commands are queued by any number of callers and their
// replies are matched in order, one reply per command.

module usb_fifo #(
    parameter string NAME = "usb"
) (
    output logic        clk,
    output logic [31:0] data_i,
    input  wire  [31:0] data_o,
    input  wire         data_oe,
    output logic [3:0]  be_i,
    input  wire  [3:0]  be_o,
    output logic        txe_n,
    output logic        rxf_n,
    input  wire         wr_n,
    input  wire         rd_n,
    input  wire         oe_n,
    input  wire         siwu_n,
    input  wire         rst_n,
    output logic        wakeup_n
);

    import tb_pkg::*;

    // controls
    int   txe_stall_percent = 0;
    int   rxf_stall_percent = 0;
    int   stall_burst = 4;          // stall length in cycles, uniform 1 to this
    bit   stop_reading = 0;         // PC stops taking upstream words
    real  t_co = 3.0;               // ns, output delay after CLK

    // downstream words and their commands
    bit [31:0] down_queue[$];
    bit [3:0]  down_be[$];
    int        txe_stall_left;
    int        rxf_stall_left;
    bit        oe_n_prev = 1;

    // replies
    bit [7:0]  next_seq;
    bit [7:0]  expect_seq[$];
    bit        reply_ready [256];
    bit [31:0] reply_header [256];
    bit [31:0] reply_status [256];
    bit [31:0] reply_words [256][$];
    bit [31:0] reply_log_header[$];    // every reply, expected or not
    bit [31:0] reply_log_status[$];
    bit        replies_unpaired = 0;   // log replies without matching them to commands

    // messages
    bit [9:0]  irq_queue[$];
    bit [10:0] irq_vector[$];
    realtime   irq_time[$];
    longint    irq_messages;
    longint    dev_error_messages;
    longint    words_up;
    longint    words_down;

    // upstream parser
    typedef enum {EXPECT_HEADER, IN_DATA, EXPECT_STATUS} parse_t;
    parse_t    parse;
    int        parse_left;
    bit [31:0] parse_header;
    bit [31:0] parse_data[$];

    initial begin
        clk = 0;
        forever begin
            #5ns clk = 1;
            #5ns clk = 0;
        end
    end

    initial begin
        txe_n = 1;
        rxf_n = 1;
        be_i = 4'hF;
        data_i = 32'h0;
        wakeup_n = 1;
    end

    always @(posedge clk) begin
        bit up_moved;
        bit down_moved;

        // bus ownership
        if (data_oe && !oe_n)
            fail(NAME, "DATA driven by both ends");
        if (data_oe && !oe_n_prev)
            fail(NAME, "bridge drives DATA in the cycle after OE_N rose");
        oe_n_prev = oe_n;
        if (!siwu_n)
            fail(NAME, "SIWU_N driven low");

        // controller reset from the bridge holds both flags off
        if (!rst_n) begin
            txe_n <= #(t_co * 1.0ns) 1;
            rxf_n <= #(t_co * 1.0ns) 1;
        end else begin
            down_moved = !rd_n && !rxf_n;
            if (down_moved && oe_n)
                fail(NAME, "RD_N low with OE_N high");
            if (down_moved) begin
                void'(down_queue.pop_front());
                void'(down_be.pop_front());
                words_down++;
            end

            up_moved = !wr_n && !txe_n;
            if (up_moved) begin
                if (!data_oe)
                    fail(NAME, "WR_N low with DATA not driven");
                if (be_o != 4'hF)
                    fail(NAME, $sformatf("upstream BE %h", be_o));
                words_up++;
                take_word(data_o);
            end

            // flags for the next edge
            if (txe_stall_left > 0)
                txe_stall_left--;
            else if (txe_stall_percent > 0 && urand_range(1, 100) <= txe_stall_percent)
                txe_stall_left = urand_range(1, stall_burst);
            if (rxf_stall_left > 0)
                rxf_stall_left--;
            else if (rxf_stall_percent > 0 && urand_range(1, 100) <= rxf_stall_percent)
                rxf_stall_left = urand_range(1, stall_burst);
            txe_n <= #(t_co * 1.0ns) (txe_stall_left > 0 || stop_reading);
            rxf_n <= #(t_co * 1.0ns) (rxf_stall_left > 0 || down_queue.size() == 0);
        end

        // DATA and BE follow OE_N and the head of the queue
        data_i <= #(t_co * 1.0ns) (down_queue.size() > 0 ? down_queue[0] : 32'($urandom));
        be_i <= #(t_co * 1.0ns) (down_be.size() > 0 ? down_be[0] : 4'hF);
    end

    task automatic take_word(input bit [31:0] word);
        case (parse)
            EXPECT_HEADER: begin
                if (word[31:24] == 8'h5C) begin
                    irq_queue.push_back(word[9:0]);
                    irq_vector.push_back(word[20:10]);
                    irq_time.push_back($realtime);
                    irq_messages++;
                end else if (word[31:24] == 8'h5D) begin
                    dev_error_messages++;
                    note(NAME, "dev_error message");
                end else if (word[31:24] == 8'h5A) begin
                    parse_header = word;
                    parse_data.delete();
                    parse_left = int'(word[16:8]);
                    parse = parse_left > 0 ? IN_DATA : EXPECT_STATUS;
                end else
                    fail(NAME, $sformatf("upstream word %h is not a reply or message", word));
            end
            IN_DATA: begin
                parse_data.push_back(word);
                parse_left--;
                if (parse_left == 0)
                    parse = EXPECT_STATUS;
            end
            EXPECT_STATUS: begin
                if (word[31:24] != 8'h5B)
                    fail(NAME, $sformatf("status word %h", word));
                if (word[7:0] != parse_header[7:0])
                    fail(NAME, $sformatf("status seq %h after header %h", word, parse_header));
                reply_log_header.push_back(parse_header);
                reply_log_status.push_back(word);
                if (!replies_unpaired)
                    finish_reply(parse_header, word, parse_data);
                parse = EXPECT_HEADER;
            end
        endcase
    endtask

    function automatic void finish_reply(bit [31:0] header, bit [31:0] status, bit [31:0] words[$]);
        bit [7:0] seq;
        seq = header[7:0];
        if (expect_seq.size() == 0) begin
            fail(NAME, $sformatf("reply %h with no command outstanding", header));
            return;
        end
        if (seq != expect_seq[0])
            fail(NAME, $sformatf("reply seq %h, expected %h", seq, expect_seq[0]));
        seq = expect_seq.pop_front();
        reply_header[seq] = header;
        reply_status[seq] = status;
        reply_words[seq] = words;
        reply_ready[seq] = 1;
    endfunction

    // PC side
    task automatic command(input bit [3:0] op, input bit [3:0] group, input bit [7:0] count,
                           input bit [31:0] args[$], output bit [31:0] status,
                           output bit [31:0] words[$]);
        bit [7:0] seq;
        int wait_cycles;
        seq = next_seq++;
        reply_ready[seq] = 0;
        expect_seq.push_back(seq);
        down_queue.push_back({8'hA5, op, group, count, seq});
        down_be.push_back(4'hF);
        foreach (args[i]) begin
            down_queue.push_back(args[i]);
            down_be.push_back(4'hF);
        end
        wait_cycles = 0;
        while (!reply_ready[seq]) begin
            @(posedge clk);
            wait_cycles++;
            if (wait_cycles == 200000) begin
                fail(NAME, $sformatf("no reply to command op %0d seq %h in 2 ms", op, seq));
                status = 32'hFFFF_FFFF;
                return;
            end
        end
        if (reply_header[seq][23:20] != op)
            fail(NAME, $sformatf("reply header %h to op %0d", reply_header[seq], op));
        status = reply_status[seq];
        words = reply_words[seq];
    endtask

    // Malformed input: words sent as given, each with its own BE. A reply
    // expected from them is announced first with expect_reply and collected
    // with await_reply.
    function automatic void send_raw(bit [31:0] words[$], bit [3:0] bes[$]);
        foreach (words[i]) begin
            down_queue.push_back(words[i]);
            down_be.push_back(i < bes.size() ? bes[i] : 4'hF);
        end
    endfunction

    function automatic void expect_reply(bit [7:0] seq);
        reply_ready[seq] = 0;
        expect_seq.push_back(seq);
    endfunction

    task automatic await_reply(input bit [7:0] seq, output bit [31:0] header, output bit [31:0] status,
                               output bit [31:0] words[$]);
        int wait_cycles;
        wait_cycles = 0;
        while (!reply_ready[seq]) begin
            @(posedge clk);
            wait_cycles++;
            if (wait_cycles == 200000) begin
                fail(NAME, $sformatf("no reply with seq %h in 2 ms", seq));
                status = 32'hFFFF_FFFF;
                return;
            end
        end
        header = reply_header[seq];
        status = reply_status[seq];
        words = reply_words[seq];
    endtask

    task automatic reg_write(input bit [15:0] address, input bit [31:0] value);
        bit [31:0] status;
        bit [31:0] words[$];
        command(4'd2, 4'd0, 8'd0, '{{16'd0, address}, value}, status, words);
        if (status[23:16] != 8'h00)
            fail(NAME, $sformatf("register write %h: status %h", address, status));
    endtask

    task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
        bit [31:0] status;
        bit [31:0] words[$];
        command(4'd1, 4'd0, 8'd0, '{{16'd0, address}}, status, words);
        if (status[23:16] != 8'h00)
            fail(NAME, $sformatf("register read %h: status %h", address, status));
        value = words.size() > 0 ? words[0] : 32'hDEAD_BEEF;
    endtask

    // register read that may fail, for reads during a reset
    task automatic reg_read_status(input bit [15:0] address, output bit [31:0] value,
                                   output bit [7:0] code);
        bit [31:0] status;
        bit [31:0] words[$];
        command(4'd1, 4'd0, 8'd0, '{{16'd0, address}}, status, words);
        code = status[23:16];
        value = words.size() > 0 ? words[0] : 32'hDEAD_BEEF;
    endtask

endmodule
