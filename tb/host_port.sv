// driver host port master: tagged reads and writes of emulated host memory

`timescale 1ns / 1ps
//
// Requests are split at 256-byte boundaries and each piece takes a free tag
// of 0x00 to 0x7F. Every response must match an outstanding tag, be of the
// kind of its request and carry the right number of beats.

module host_port (
    input  wire          clk,
    output logic         req_valid,
    input  wire          req_ready,
    output logic         req_write,
    output logic [63:0]  req_addr,
    output logic [8:0]   req_len,
    output logic [7:0]   req_tag,
    output logic [127:0] req_data,
    output logic         req_last,
    input  wire          rsp_valid,
    output logic         rsp_ready,
    input  wire  [7:0]   rsp_tag,
    input  wire          rsp_ack,
    input  wire          rsp_err,
    input  wire  [127:0] rsp_data,
    input  wire          rsp_last
);

    import tb_pkg::*;

    int  rsp_stall_percent = 0;
    bit  expect_errors = 0;
    int  timeout_cycles = 100000;

    mem_op   send_queue[$];
    mem_op   sending;
    int      send_beat;
    mem_op   outstanding [128];
    bit      tag_busy [128];
    int      free_tags = 128;
    int      next_tag;
    longint  cycle;
    longint  requests;
    longint  responses;
    int      in_flight;

    initial begin
        req_valid = 0;
        req_write = 0;
        req_addr = 0;
        req_len = 0;
        req_tag = 0;
        req_data = 0;
        req_last = 0;
        rsp_ready = 1;
    end

    function automatic int beats_of(longint addr, int len);
        return ((int'(addr & 15)) + len + 15) / 16;
    endfunction

    function automatic logic [127:0] beat_data(mem_op op, int beat);
        logic [127:0] value;
        longint base;
        int offset;
        byte unsigned data[$];
        data = op.data;
        value = {$urandom, $urandom, $urandom, $urandom};
        base = (op.addr & ~64'd15) + 16 * beat;
        for (int i = 0; i < 16; i++) begin
            offset = int'(base + i - op.addr);
            if (offset >= 0 && offset < op.len)
                value[8*i +: 8] = data[offset];
        end
        return value;
    endfunction

    // request beats
    always @(posedge clk) begin
        cycle++;
        if (req_valid && req_ready) begin
            if (send_beat == 0)
                sending.issue_cycle = cycle;
            send_beat++;
            if (send_beat == sending.beats) begin
                sending = null;
                requests++;
            end
        end

        if (sending == null && send_queue.size() > 0) begin
            sending = send_queue.pop_front();
            send_beat = 0;
        end

        if (sending != null) begin
            req_valid <= 1;
            req_write <= sending.write;
            req_addr <= 64'(sending.addr);
            req_len <= 9'(sending.len);
            req_tag <= sending.tag;
            req_data <= sending.write ? beat_data(sending, send_beat) : 128'd0;
            req_last <= send_beat == sending.beats - 1;
        end else begin
            req_valid <= 0;
            req_last <= 0;
        end
    end

    // responses
    always @(posedge clk) begin
        if (rsp_valid && rsp_ready) begin
            mem_op op;
            int tag;
            tag = int'(rsp_tag);
            if (tag >= 128 || !tag_busy[tag] || outstanding[tag].issue_cycle == 0) begin
                fail("host_port", $sformatf("response for tag %02x that has no request outstanding", rsp_tag));
            end else begin
                op = outstanding[tag];
                if (rsp_err) begin
                    op.err = 1;
                    if (!expect_errors)
                        fail("host_port", $sformatf("error response, tag %02x address %h", rsp_tag, op.addr));
                    if (!rsp_last)
                        fail("host_port", "error response without last");
                end else if (rsp_ack != op.write)
                    fail("host_port", $sformatf("tag %02x: %s response to a %s", rsp_tag,
                         rsp_ack ? "write" : "read", op.write ? "write" : "read"));
                else if (!op.write) begin
                    longint base;
                    base = (op.addr & ~64'd15) + 16 * op.beats_back;
                    for (int i = 0; i < 16; i++) begin
                        int offset;
                        offset = int'(base + i - op.addr);
                        if (offset >= 0 && offset < op.len)
                            op.rdata[offset] = rsp_data[8*i +: 8];
                    end
                end
                op.beats_back++;
                if (rsp_last) begin
                    if (!op.err && op.beats_back != (op.write ? 1 : op.beats))
                        fail("host_port", $sformatf("tag %02x: %0d response beats, expected %0d",
                             rsp_tag, op.beats_back, op.write ? 1 : op.beats));
                    op.done = 1;
                    tag_busy[tag] = 0;
                    outstanding[tag] = null;
                    free_tags++;
                    in_flight--;
                    responses++;
                end
            end
        end
        rsp_ready <= !(rsp_stall_percent > 0 && urand_range(1, 100) <= rsp_stall_percent);
    end

    task automatic issue(input bit write, input longint addr, input byte unsigned data[$],
                         input int len, output mem_op op);
        while (free_tags == 0)
            @(posedge clk);
        while (tag_busy[next_tag])
            next_tag = (next_tag + 1) % 128;
        op = new();
        op.write = write;
        op.addr = addr;
        op.len = len;
        op.data = data;
        op.tag = 8'(next_tag);
        op.beats = beats_of(addr, len);
        op.rdata = new[len];
        tag_busy[next_tag] = 1;
        outstanding[next_tag] = op;
        free_tags--;
        in_flight++;
        next_tag = (next_tag + 1) % 128;
        send_queue.push_back(op);
    endtask

    task automatic wait_done(input mem_op op);
        int waited;
        waited = 0;
        while (!op.done) begin
            @(posedge clk);
            waited++;
            if (waited == timeout_cycles) begin
                fail("host_port", $sformatf("tag %02x %s of %h: no response in %0d cycles",
                     op.tag, op.write ? "write" : "read", op.addr, timeout_cycles));
                op.done = 1;
            end
        end
    endtask

    // posted write: the pieces join ops and are not waited for here
    task automatic post_bytes(input longint addr, input byte unsigned data[$], ref mem_op ops[$]);
        int offset;
        offset = 0;
        while (offset < data.size()) begin
            mem_op op;
            longint piece_addr;
            int piece;
            piece_addr = addr + offset;
            piece = 256 - int'(piece_addr & 255);
            if (piece > data.size() - offset)
                piece = data.size() - offset;
            issue(1, piece_addr, data[offset : offset + piece - 1], piece, op);
            ops.push_back(op);
            offset += piece;
        end
    endtask

    task automatic wait_all(ref mem_op ops[$]);
        foreach (ops[i])
            wait_done(ops[i]);
        ops = {};
    endtask

    // write and wait for every acknowledgement
    task automatic write_bytes(input longint addr, input byte unsigned data[$]);
        mem_op ops[$];
        post_bytes(addr, data, ops);
        wait_all(ops);
    endtask

    task automatic read_bytes(input longint addr, input int len, output byte unsigned data[$]);
        byte unsigned none[$];
        mem_op ops[$];
        int offset;
        offset = 0;
        while (offset < len) begin
            mem_op op;
            longint piece_addr;
            int piece;
            piece_addr = addr + offset;
            piece = 256 - int'(piece_addr & 255);
            if (piece > len - offset)
                piece = len - offset;
            issue(0, piece_addr, none, piece, op);
            ops.push_back(op);
            offset += piece;
        end
        data = {};
        foreach (ops[i]) begin
            wait_done(ops[i]);
            foreach (ops[i].rdata[k])
                data.push_back(ops[i].rdata[k]);
        end
    endtask

    task automatic write16(input longint addr, input bit [15:0] value);
        write_bytes(addr, '{value[7:0], value[15:8]});
    endtask

    task automatic write32(input longint addr, input bit [31:0] value);
        write_bytes(addr, '{value[7:0], value[15:8], value[23:16], value[31:24]});
    endtask

    task automatic read16(input longint addr, output bit [15:0] value);
        byte unsigned data[$];
        read_bytes(addr, 2, data);
        value = {data[1], data[0]};
    endtask

    task automatic read32(input longint addr, output bit [31:0] value);
        byte unsigned data[$];
        read_bytes(addr, 4, data);
        value = {data[3], data[2], data[1], data[0]};
    endtask

endmodule
