// USB command path: bridge registers, host-memory commands, malformed input,
// a soft reset and usb resets that cut commands, each checked against the
// USB command protocol

localparam longint USB_MEM = 64'h0070_0000;

function automatic void usb_expect_code(bit [31:0] status, bit [7:0] code, string what);
    if (status[31:24] != 8'h5B || status[23:16] != code)
        fail("tb", $sformatf("usb %s: status word %h, expected code %02h", what, status, code));
endfunction

// data words of a memory command: word k holds the bytes at (addr & ~3) + 4k
function automatic void usb_pack(longint addr, byte unsigned data[$], byte unsigned pad, ref bit [31:0] words[$]);
    int lead;
    int count;
    lead = int'(addr & 3);
    count = (lead + data.size() + 3) / 4;
    for (int k = 0; k < count; k++) begin
        bit [31:0] word;
        for (int b = 0; b < 4; b++) begin
            int index;
            index = 4 * k + b - lead;
            word[8 * b +: 8] = (index >= 0 && index < data.size()) ? data[index] : pad;
        end
        words.push_back(word);
    end
endfunction

task automatic usb_mem_write(input longint addr, input byte unsigned data[$], input byte unsigned pad,
                             output bit [31:0] status, output int replied);
    bit [31:0] args[$];
    bit [31:0] words[$];
    args = '{addr[31:0], addr[63:32]};
    usb_pack(addr, data, pad, args);
    usb.command(4'd4, 4'd0, 8'(data.size() - 1), args, status, words);
    replied = words.size();
endtask

task automatic usb_mem_read(input longint addr, input int len, output bit [31:0] status,
                            output bit [31:0] words[$]);
    usb.command(4'd3, 4'd0, 8'(len - 1), '{addr[31:0], addr[63:32]}, status, words);
endtask

// An invalid word where a header is due: an error reply with the word's low
// byte as seq, then every word is dropped until a RESYNC header.
task automatic usb_bad_input(input bit [31:0] sent[$], input bit [3:0] bes[$], input bit [7:0] seq,
                             input bit [7:0] code, input string what);
    bit [31:0] header;
    bit [31:0] status;
    bit [31:0] words[$];
    usb.expect_reply(seq);
    usb.send_raw(sent, bes);
    usb.await_reply(seq, header, status, words);
    if (header[31:24] != 8'h5A || header[23:20] != 4'd14 || header[16:8] != 9'd0 || header[7:0] != seq)
        fail("tb", $sformatf("usb %s: reply header %h, expected an error reply with seq %02h", what, header, seq));
    if (status[7:0] != seq)
        fail("tb", $sformatf("usb %s: status word %h, expected seq %02h", what, status, seq));
    usb_expect_code(status, code, what);

    usb.expect_reply(8'hA5);
    usb.send_raw('{32'hA5F0_5AA5}, '{4'hF});
    usb.await_reply(8'hA5, header, status, words);
    if (header[23:20] != 4'd15)
        fail("tb", $sformatf("usb %s: RESYNC answered with header %h", what, header));
    usb_expect_code(status, 8'h00, {what, ", RESYNC"});
endtask

task automatic case_usb();
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] words[$];
    bit [7:0]  code;
    bit [31:0] errors_before;
    bit [31:0] discarded_before;
    byte unsigned data[$];
    byte unsigned fill[$];
    byte unsigned back[$];
    int replied;
    realtime t_start;

    // bridge registers
    expect_reg_value(R_BRIDGE + 16'h004, 32'h0000_0003, "CTRL after reset");
    c_wr(R_BRIDGE + 16'h014, 32'hC0DE_5A11);
    expect_reg_value(R_BRIDGE + 16'h014, 32'hC0DE_5A11, "SCRATCH");
    c_wr(R_BRIDGE + 16'h010, 32'hFFFF_FFF5);
    expect_reg_value(R_BRIDGE + 16'h010, 32'h0000_0005, "LED");
    if (led != 4'h5)
        fail("tb", $sformatf("LED pins %h after LED was written 5", led));
    c_wr(R_BRIDGE + 16'h004, 32'h0);
    expect_reg_value(R_BRIDGE + 16'h004, 32'h0, "CTRL cleared");
    c_wr(R_BRIDGE + 16'h004, 32'h3);
    c_wr(R_BRIDGE + 16'h000, 32'h0);
    expect_reg_value(R_BRIDGE + 16'h000, 32'h4842_0100, "ID after a write");
    c_rd(R_BRIDGE + 16'h024, errors_before);
    c_rd(R_BRIDGE + 16'h028, discarded_before);

    // an offset outside the register table ends in rb_err
    usb.reg_read_status(R_BRIDGE + 16'h018, value, code);
    if (code != 8'h01 || value != 0)
        fail("tb", $sformatf("usb read of bridge offset 018: code %02h, value %h, expected REG_ERR and 0", code, value));

    // A 37-byte write at an odd address. The padding bytes of its first and
    // last word must be ignored, and the same range read over USB must come
    // back with zero padding.
    for (int i = 0; i < 48; i++)
        fill.push_back(8'hEE);
    host.write_bytes(USB_MEM, fill);
    for (int i = 0; i < 37; i++)
        data.push_back(8'(8'h31 + 7 * i));
    usb_mem_write(USB_MEM + 3, data, 8'h99, status, replied);
    usb_expect_code(status, 8'h00, "MEM_WRITE");
    if (replied != 0)
        fail("tb", $sformatf("usb MEM_WRITE reply with %0d data words", replied));
    host.read_bytes(USB_MEM, 48, back);
    for (int i = 0; i < 48; i++) begin
        byte unsigned expected;
        expected = (i >= 3 && i < 40) ? data[i - 3] : 8'hEE;
        if (back[i] != expected) begin
            fail("tb", $sformatf("usb MEM_WRITE: byte %0d reads %02h through the driver port, expected %02h",
                 i, back[i], expected));
            break;
        end
    end
    usb_mem_read(USB_MEM + 3, 37, status, words);
    usb_expect_code(status, 8'h00, "MEM_READ");
    if (words.size() != 10)
        fail("tb", $sformatf("usb MEM_READ of 37 bytes at offset 3: %0d data words, expected 10", words.size()));
    else
        for (int i = 0; i < 40; i++) begin
            byte unsigned expected;
            byte unsigned seen;
            expected = i >= 3 ? data[i - 3] : 8'h00;
            seen = words[i / 4][8 * (i % 4) +: 8];
            if (seen != expected) begin
                fail("tb", $sformatf("usb MEM_READ: byte %0d is %02h, expected %02h", i, seen, expected));
                break;
            end
        end

    // argument errors are consumed whole and keep the bridge in step
    host.write_bytes(USB_MEM + 16'h0F0, fill[0:31]);
    usb_mem_read(USB_MEM + 16'h0F0, 32, status, words);
    usb_expect_code(status, 8'h04, "MEM_READ across 256 bytes");
    if (words.size() != 0)
        fail("tb", $sformatf("usb MEM_READ rejected with BAD_ARG carries %0d data words", words.size()));
    usb_mem_write(USB_MEM + 16'h0F0, data[0:31], 8'h00, status, replied);
    usb_expect_code(status, 8'h04, "MEM_WRITE across 256 bytes");
    host.read_bytes(USB_MEM + 16'h0F0, 32, back);
    foreach (back[i])
        if (back[i] != 8'hEE) begin
            fail("tb", $sformatf("usb MEM_WRITE rejected with BAD_ARG changed byte %0d to %02h", i, back[i]));
            break;
        end

    // outside the 64 MB of emulated memory
    usb_mem_read(64'h0400_0000, 16, status, words);
    usb_expect_code(status, 8'h02, "MEM_READ outside memory");
    if (words.size() != 4 || words.sum() with (int'(item != 0)) != 0)
        fail("tb", $sformatf("usb MEM_READ outside memory: %0d data words, expected 4 zero words", words.size()));
    usb_mem_write(64'h0400_0100, data[0:7], 8'h00, status, replied);
    usb_expect_code(status, 8'h02, "MEM_WRITE outside memory");

    usb.command(4'd0, 4'd0, 8'd0, '{}, status, words);
    usb_expect_code(status, 8'h00, "NOP");

    // register reads of several accesses, without and with a wrap group
    usb.command(4'd1, 4'd0, 8'd3, '{32'h0000_5000}, status, words);
    usb_expect_code(status, 8'h00, "REG_READ of four");
    if (words.size() != 4 || words[0] != 32'h4842_0100 || words[1] != 32'h3 || words[3] != 32'h0)
        fail("tb", $sformatf("usb REG_READ of four at 5000: %p", words));
    usb.command(4'd1, 4'd1, 8'd2, '{32'h0000_5014}, status, words);
    usb_expect_code(status, 8'h00, "REG_READ with group 1");
    if (words.size() != 3 || words.sum() with (int'(item != 32'hC0DE_5A11)) != 0)
        fail("tb", $sformatf("usb REG_READ of SCRATCH three times: %p", words));

    // register address words out of range or misaligned
    usb.command(4'd1, 4'd0, 8'd0, '{32'h0001_5000}, status, words);
    usb_expect_code(status, 8'h04, "REG_READ with address bit 16");
    if (words.size() != 0)
        fail("tb", $sformatf("usb REG_READ rejected with BAD_ARG carries %0d data words", words.size()));
    usb.command(4'd2, 4'd0, 8'd0, '{32'h0000_5016, 32'h2222_2222}, status, words);
    usb_expect_code(status, 8'h04, "REG_WRITE to a misaligned address");

    // invalid headers and a bad byte enable, each followed by two dropped words
    usb_bad_input('{32'h1234_5678, 32'h0, 32'h0}, '{4'hF, 4'hF, 4'hF}, 8'h78, 8'h10, "bad sync");
    usb_bad_input('{32'hA550_0061, 32'h0, 32'h0}, '{4'hF, 4'hF, 4'hF}, 8'h61, 8'h10, "op 5");
    usb_bad_input('{32'hA520_0162, 32'h0, 32'h0}, '{4'hF, 4'hF, 4'hF}, 8'h62, 8'h10, "REG_WRITE with a count");
    usb_bad_input('{32'hA501_0063, 32'h0, 32'h0}, '{4'hF, 4'hF, 4'hF}, 8'h63, 8'h10, "NOP with a group");
    usb_bad_input('{32'hA5F0_0064, 32'h0, 32'h0}, '{4'hF, 4'hF, 4'hF}, 8'h64, 8'h10, "inexact RESYNC");
    usb_bad_input('{32'hA520_0065, 32'h0000_5014, 32'h1111_1111, 32'h0}, '{4'hF, 4'h3, 4'hF, 4'hF},
                  8'h14, 8'h11, "BE 3 on an address word");
    expect_reg_value(R_BRIDGE + 16'h014, 32'hC0DE_5A11, "SCRATCH after the abandoned write");
    host.write_bytes(USB_MEM + 16'h100, fill[0:7]);
    usb_bad_input('{32'hA530_0F66, 32'(USB_MEM), 32'h0, 32'h0, 32'h0}, '{4'hF, 4'hF, 4'hE, 4'hF, 4'hF},
                  8'h00, 8'h11, "BE E on the high address word");
    usb_bad_input('{32'hA540_0767, 32'(USB_MEM + 16'h100), 32'h0, 32'h1234_5688, 32'h0, 32'h0},
                  '{4'hF, 4'hF, 4'hF, 4'h7, 4'hF, 4'hF}, 8'h88, 8'h11, "BE 7 on a data word");
    host.read_bytes(USB_MEM + 16'h100, 8, back);
    foreach (back[i])
        if (back[i] != 8'hEE) begin
            fail("tb", $sformatf("usb MEM_WRITE abandoned on a bad BE changed byte %0d to %02h", i, back[i]));
            break;
        end
    expect_reg_value(R_BRIDGE + 16'h024, errors_before + 15, "ERR_COUNT");
    expect_reg_value(R_BRIDGE + 16'h028, discarded_before + 16, "DISCARDED");

    // soft reset of the tx domain: held for 10.24 us, then released
    c_wr(R_BRIDGE + 16'h00C, 32'h2);
    t_start = $realtime;
    do
        c_rd(R_BRIDGE + 16'h008, value);
    while (!value[8] && $realtime - t_start < 20us);
    if (!value[8] || !value[16])
        fail("tb", $sformatf("soft tx reset: STATUS %h, IN_RESET tx and SOFT_BUSY never seen", value));
    expect_reg_value(R_BRIDGE + 16'h00C, 32'h2, "SOFT_RESET while held");
    do
        c_rd(R_BRIDGE + 16'h008, value);
    while ((value[8] || value[16]) && $realtime - t_start < 60us);
    if (value[8] || value[16])
        fail("tb", $sformatf("soft tx reset: STATUS %h 60 us after the write", value));
    expect_reg_value(R_BRIDGE + 16'h00C, 32'h0, "SOFT_RESET after the release");
    note("tb", $sformatf("usb: soft tx reset over after %0.1f us", ($realtime - t_start) / 1us));

    usb_reset_cuts();
endtask

// ---------------------------------------------------------------------------
// usb reset in the middle of a command

// The replies logged since a point, as header and status pairs
function automatic string usb_replies_since(int logged);
    string text;
    text = "";
    for (int i = logged; i < usb.reply_log_header.size(); i++)
        text = {text, $sformatf(" %h/%h", usb.reply_log_header[i], usb.reply_log_status[i])};
    return usb.reply_log_header.size() > logged ? text : " none";
endfunction

// RESYNC headers until one is answered, as the PC recovers from an error.
// Used only after a failure, so that the cuts that follow still run.
task automatic usb_resync();
    int logged;
    bit answered;
    logged = usb.reply_log_header.size();
    usb.replies_unpaired = 1;
    for (int n = 0; n < 68 && !answered; n++) begin
        usb.send_raw('{32'hA5F0_5AA5}, '{4'hF});
        #2us;
        for (int i = logged; i < usb.reply_log_header.size(); i++)
            if (usb.reply_log_header[i] == 32'h5AF0_00A5)
                answered = 1;
    end
    #5us;
    usb.expect_seq.delete();
    usb.replies_unpaired = 0;
    note("tb", $sformatf("usb RESYNC %s, replies:%s", string'(answered ? "answered" : "never answered"),
         usb_replies_since(logged)));
endtask

// The bridge takes the header of a command and the first cut words after
// it, and the usb domain alone is reset for 100 ns while the core runs. The
// PC then sends the command whole, queued either during the reset, so that
// its header waits in the controller for the first cycle after it, or once
// the reset is over. The cut command must have no reply, and the repeat
// exactly one reply, OK, with its own seq. The cut command carries the
// repeat's seq with bit 7 inverted, so that a reply to it stands out.
task automatic usb_cut_command(input string what, input bit [3:0] op, input bit [7:0] count,
                               input bit [31:0] args[$], input int cut, input bit [31:0] cut_data[$],
                               input bit queue_in_reset);
    bit [7:0]  seq;
    bit [31:0] words[$];
    bit [31:0] whole[$];
    int        logged;
    realtime   t_start;

    seq = usb.next_seq;
    usb.next_seq = seq + 8'd1;
    words = '{{8'hA5, op, 4'd0, count, seq ^ 8'h80}};
    for (int i = 0; i < cut; i++)
        words.push_back(i < cut - cut_data.size() ? args[i] : cut_data[i - (cut - cut_data.size())]);
    whole = '{{8'hA5, op, 4'd0, count, seq}};
    foreach (args[i])
        whole.push_back(args[i]);
    logged = usb.reply_log_header.size();

    // the cut words through the controller and the crossing
    usb.send_raw(words, '{});
    t_start = $realtime;
    while (usb.down_queue.size() > 0 && $realtime - t_start < 20us)
        @(posedge clk_usb);
    if (usb.down_queue.size() > 0)
        fail("tb", $sformatf("usb %s: the bridge left %0d words in the controller", what, usb.down_queue.size()));
    #1us;

    arst_usb_n = 0;
    #50ns;
    usb.expect_reply(seq);
    if (queue_in_reset)
        usb.send_raw(whole, '{});
    #50ns;
    arst_usb_n = 1;
    if (!queue_in_reset) begin
        @(posedge dut.rst_usb_n);
        usb.send_raw(whole, '{});
    end

    t_start = $realtime;
    while (!usb.reply_ready[seq] && $realtime - t_start < 50us)
        @(posedge clk_usb);
    #5us;
    if (usb.reply_log_header.size() != logged + 1 ||
        usb.reply_log_header[logged] != {8'h5A, op, 12'd0, seq} ||
        usb.reply_log_status[logged] != {8'h5B, 16'd0, seq}) begin
        fail("tb", $sformatf("usb %s: replies%s, expected only %h/%h for the repeat", what,
             usb_replies_since(logged), {8'h5A, op, 12'd0, seq}, {8'h5B, 16'd0, seq}));
        usb_resync();
    end else
        note("tb", $sformatf("usb %s: one reply, OK to the repeat", what));
endtask

// A REG_WRITE of SCRATCH cut after its header and after its address word,
// and a MEM_WRITE of 32 bytes cut after three of its eight data words.
task automatic usb_reset_cuts();
    localparam longint ADDR = USB_MEM + 16'h200;
    bit [31:0] errors_before;
    bit [31:0] discarded_before;
    bit [31:0] args[$];
    bit [31:0] cut_data[$];
    byte unsigned fill[$];
    byte unsigned data[$];
    byte unsigned back[$];

    usb.rxf_stall_percent = 0;
    c_wr(R_BRIDGE + 16'h014, 32'h5C4A_7C00);
    c_rd(R_BRIDGE + 16'h024, errors_before);
    c_rd(R_BRIDGE + 16'h028, discarded_before);

    usb_cut_command("REG_WRITE cut after its header", 4'd2, 8'd0, '{32'h0000_5014, 32'hCAFE_0001}, 0, '{}, 1);
    expect_reg_value(R_BRIDGE + 16'h014, 32'hCAFE_0001, "SCRATCH after the REG_WRITE cut after its header");
    usb_cut_command("REG_WRITE cut after its address", 4'd2, 8'd0, '{32'h0000_5014, 32'hCAFE_0002}, 1, '{}, 0);
    expect_reg_value(R_BRIDGE + 16'h014, 32'hCAFE_0002, "SCRATCH after the REG_WRITE cut after its address");

    for (int i = 0; i < 64; i++)
        fill.push_back(8'hEE);
    host.write_bytes(ADDR - 16, fill);
    for (int i = 0; i < 32; i++)
        data.push_back(8'(8'h40 + 3 * i));
    args = '{32'(ADDR), 32'(ADDR >> 32)};
    usb_pack(ADDR, data, 8'h00, args);
    cut_data = '{32'h1111_1111, 32'h2222_2222, 32'h3333_3333};
    usb_cut_command("MEM_WRITE cut inside its data", 4'd4, 8'd31, args, 5, cut_data, 1);
    host.read_bytes(ADDR - 16, 64, back);
    foreach (back[i])
        if (back[i] != (i >= 16 && i < 48 ? data[i - 16] : 8'hEE)) begin
            fail("tb", $sformatf("usb MEM_WRITE cut inside its data: the byte at offset %0d reads %02h, expected %02h",
                 i - 16, back[i], i >= 16 && i < 48 ? data[i - 16] : 8'hEE));
            break;
        end

    expect_reg_value(R_BRIDGE + 16'h024, errors_before, "ERR_COUNT after the cut commands");
    expect_reg_value(R_BRIDGE + 16'h028, discarded_before, "DISCARDED after the cut commands");
endtask
