#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the Ethernet and trace RTL and
check that the smoke testbench catches it. Exit status 1 if any fault
survives or a fault no longer applies."""

import os
import shutil
import subprocess
import sys

FAULTS = [
    # (name, file, text, replacement, testbench)
    ("rx accepts a bad FCS", "rtl/proto/eth/eth_rx_mac.v",
     "wire        frame_fcs_ok = (crc == CRC_RESIDUE);", "wire        frame_fcs_ok = 1'b1;", "eth"),
    ("rx keeps the FCS bytes", "rtl/proto/eth/eth_rx_mac.v",
     "(delay_fill == 3'd4)", "(delay_fill == 3'd0)", "eth"),
    ("tx pads to 59 bytes", "rtl/proto/eth/eth_tx_mac.v",
     "(length < 16'd59) ? S_PAD", "(length < 16'd58) ? S_PAD", "eth"),
    ("tx gap of 11 bytes", "rtl/proto/eth/eth_tx_mac.v",
     "localparam [3:0] GAP_LAST = 4'd11;", "localparam [3:0] GAP_LAST = 4'd10;", "eth"),
    ("cut frame sent with a good FCS", "rtl/proto/eth/eth_tx_mac.v",
     "gmii_txd   <= cut ? crc[8*count[1:0] +: 8] : ~crc[8*count[1:0] +: 8];",
     "gmii_txd   <= ~crc[8*count[1:0] +: 8];", "eth"),
    ("tx stream open while flush is pending", "rtl/proto/eth/eth_port.v",
     "assign     tx_open  = tx_up_sync & tx_up_prev & ~tx_flush_flag;",
     "assign     tx_open  = 1'b1;", "eth"),
    ("no tx flush flag", "rtl/proto/eth/eth_port.v",
     "            if (tx_up_prev && !tx_up_sync)\n                tx_flush_flag <= 1'b1;",
     "            if (1'b0)\n                tx_flush_flag <= 1'b1;", "eth"),
    ("tx abort not rolled back", "rtl/proto/eth/eth_port.v",
     "txf_rollback = tx_fire & (tx_oversize | (tx_last & tx_abort));",
     "txf_rollback = tx_fire & tx_oversize;", "eth"),
    ("fifo publishes before commit", "rtl/proto/eth/eth_frame_fifo.v",
     "if (wr_commit && !wr_rollback)", "if (!wr_rollback)", "eth"),
    ("fifo reads ahead into a full output pipeline", "rtl/proto/eth/eth_frame_fifo.v",
     "wire issue       = words_ready & issue_room & rd_up;", "wire issue       = words_ready & rd_up;", "eth"),
    ("fifo reads a fifth word ahead", "rtl/proto/eth/eth_frame_fifo.v",
     "(owned != 3'd4) | pop", "(owned != 3'd5) | pop", "fifo"),
    ("fifo read rate below one word a clock", "rtl/proto/eth/eth_frame_fifo.v",
     "(owned != 3'd4) | pop", "(owned != 3'd4)", "eth"),
    ("fifo head loads while closed", "rtl/proto/eth/eth_frame_fifo.v",
     "wire       head_load    = rd_open & rd_up & (~head_valid | pop)",
     "wire       head_load    = rd_up & (~head_valid | pop)", "eth"),
    ("fifo spares shift out of order", "rtl/proto/eth/eth_frame_fifo.v",
     "            spare0 <= spare1;", "            spare0 <= ram_q[WIDTH-1:0];", "fifo"),
    ("fifo ready counts the last word free", "rtl/proto/eth/eth_frame_fifo.v",
     "wire wr_room = (wr_used < (1 << AW) - 1);", "wire wr_room = (wr_used < (1 << AW));", "fifo"),
    ("tx MAC takes the first word a byte early", "rtl/proto/eth/eth_tx_mac.v",
     "count == GAP_LAST - 4'd1", "count == GAP_LAST - 4'd2", "eth"),
    ("tx MAC takes the next word a byte early", "rtl/proto/eth/eth_tx_mac.v",
     "(state == S_DATA) && (lane == 2'd2)", "(state == S_DATA) && (lane == 2'd1)", "eth"),
    ("tx MAC sends a word's bytes without shifting it", "rtl/proto/eth/eth_tx_mac.v",
     "word[31:0] <= word[34] && byte_last ? 32'd0 : {8'd0, word[31:8]};",
     "word[31:0] <= word[31:0];", "eth"),
    ("tx MAC pads with the last word's stale bytes", "rtl/proto/eth/eth_tx_mac.v",
     "word[31:0] <= word[34] && byte_last ? 32'd0 : {8'd0, word[31:8]};",
     "word[31:0] <= {8'd0, word[31:8]};", "eth"),
    ("tx MAC marks a word's last byte one byte late", "rtl/proto/eth/eth_tx_mac.v",
     "(lane + 2'd1 == word_bytes)", "(lane == word_bytes)", "eth"),
    ("tx MAC takes the FIFO as up only once it offers a word", "rtl/proto/eth/eth_tx_mac.v",
     "            fifo_up_q <= fifo_up;", "            fifo_up_q <= fifo_up & fifo_valid;", "eth"),
    ("tail of a flushed tx frame kept", "rtl/proto/eth/eth_port.v",
     "tx_discard        <= tx_discard | (tx_words != 9'd0);",
     "tx_discard        <= 1'b0;", "eth"),
    ("tx length limit one word late", "rtl/proto/eth/eth_port.v",
     "(tx_words >= TX_LAST_WORD - 9'd1)", "(tx_words >= TX_LAST_WORD)", "eth"),
    ("rx clock monitor never times out", "rtl/proto/eth/eth_port.v",
     "wire rxc_alive = (rxc_quiet != RXC_TIMEOUT);", "wire rxc_alive = 1'b1;", "eth"),
    ("BMSR link bit ignored", "rtl/proto/eth/eth_port.v",
     "(~ctrl_poll_en | mdio_link)", "1'b1", "eth"),
    ("no EV_LOST marker", "rtl/proto/trc/trc_capture.v",
     "wire        marker_due = capturing && (lost_pending != 5'd0) && !marker_last;",
     "wire        marker_due = 1'b0;", "trc"),
    ("timestamp one cycle late", "rtl/proto/trc/trc_capture.v",
     "buffer[wr_ptr] <= {now[STAMP-1:0], src_event[48*s +: 48]};",
     "buffer[wr_ptr] <= {now[STAMP-1:0] + 1'b1, src_event[48*s +: 48]};", "trc"),
    ("loss not counted", "rtl/proto/trc/trc_capture.v",
     "assign lose[s]      = src_valid[s] && full;", "assign lose[s]      = 1'b0;", "trc"),
    ("second event kept with one POST slot left", "rtl/proto/trc/trc_capture.v",
     "wire        room_two   = (post_left[13:1] != 13'd0);",
     "wire        room_two   = room_one;", "trc"),
    ("tx slice loses the skid word after one stalled edge", "rtl/proto/eth/eth_tx_slice.v",
     "wire skid_next = ~out_free & (skid_valid | in_fire);",
     "wire skid_next = ~out_free & in_fire;", "slice"),
    ("tx slice ready follows out_ready between edges", "rtl/proto/eth/eth_tx_slice.v",
     "    wire skid_next = ~out_free & (skid_valid | in_fire);\n",
     "    wire skid_next = ~out_free & (skid_valid | in_fire);\n"
     "    always @(out_ready) in_ready = ~skid_valid | out_ready;\n", "slice"),
    ("tx slice keeps the skid word while up is low", "rtl/proto/eth/eth_tx_slice.v",
     "end else if (!up) begin\n            out_valid  <= 1'b0;\n            skid_valid <= 1'b0;\n",
     "end else if (!up) begin\n            out_valid  <= 1'b0;\n", "slice"),
    ("tx slice ignores up", "rtl/proto/eth/eth_tx_slice.v",
     "end else if (!up) begin", "end else if (1'b0) begin", "slice"),
    ("tx slice reloads out_data while stalled", "rtl/proto/eth/eth_tx_slice.v",
     "        if (out_free)\n            out_data <=", "        if (1'b1)\n            out_data <=", "slice"),
    ("tx slice overwrites a held skid word", "rtl/proto/eth/eth_tx_slice.v",
     "        if (in_ready)\n            skid_data <= in_data;",
     "        if (1'b1)\n            skid_data <= in_data;", "slice"),
    ("tx slice ready one edge stale, taking a third word", "rtl/proto/eth/eth_tx_slice.v",
     "in_ready   <= ~skid_next;", "in_ready   <= ~skid_valid;", "slice"),
    ("tx slice reset synchronous", "rtl/proto/eth/eth_tx_slice.v",
     "always @(posedge clk or negedge rst_n)", "always @(posedge clk)", "slice"),
]

BENCHES = {
    "eth": ("tests/unit/eth/tb_eth_loop.sv", "tb_eth_loop",
            ["rtl/proto/eth", "rtl/proto/eth/model", "rtl/common", "rtl/io/model"]),
    "fifo": ("tests/unit/eth/tb_eth_fifo.sv", "tb_eth_fifo",
             ["rtl/proto/eth", "rtl/proto/eth/model", "rtl/common"]),
    "trc": ("tests/unit/trc/tb_trc_capture.sv", "tb_trc_capture",
            ["rtl/proto/trc", "rtl/common"]),
    "slice": ("tests/unit/eth/tb_eth_tx_slice.sv", "tb_eth_tx_slice",
              ["rtl/proto/eth", "rtl/proto/eth/model", "rtl/common", "rtl/io/model"]),
}


def sources(root, dirs):
    return [os.path.join(root, d, f) for d in dirs
            for f in sorted(os.listdir(os.path.join(root, d))) if f.endswith(".v")]


def simulate(image, top):
    """Run one testbench. The run stops at its first FAIL, ERROR or FATAL line,
    because a caught fault often leaves the bench waiting for its time-out."""
    sim = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", image], stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True)
    passed, first = False, "no FAIL line"
    for line in sim.stdout:
        if line.startswith(f"PASS {top}"):
            passed = True
        if line.startswith(("FAIL", "ERROR", "FATAL")):
            first = line.strip()
            sim.kill()
            break
    sim.stdout.close()
    sim.wait()
    return passed and first == "no FAIL line", first


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/eth/faults"
    survivors = 0
    for number, (name, path, text, replacement, bench) in enumerate(FAULTS):
        work = os.path.join(build, f"fault{number:02d}")
        shutil.rmtree(work, ignore_errors=True)
        for d in ("rtl/proto/eth", "rtl/proto/trc", "rtl/common", "rtl/io/model", "rtl/include"):
            shutil.copytree(d, os.path.join(work, d))
        target = os.path.join(work, path)
        original = open(target).read()
        if original.count(text) != 1:
            print(f"fault {number} ({name}): text not found once in {path}")
            survivors += 1
            continue
        open(target, "w").write(original.replace(text, replacement))

        testbench, top, dirs = BENCHES[bench]
        image = os.path.join(work, "tb.vvp")
        compile_run = subprocess.run(
            ["iverilog", "-g2012", "-I", os.path.join(work, "rtl/include"), "-o", image, "-s", top,
             testbench] + sources(work, dirs), capture_output=True, text=True)
        if compile_run.returncode != 0:
            print(f"fault {number} ({name}): does not compile\n{compile_run.stderr}")
            survivors += 1
            continue
        passed, first = simulate(image, top)
        print(f"fault {number} ({name}): {'SURVIVED' if passed else 'caught'}: {first}")
        survivors += passed
    print(f"{len(FAULTS) - survivors} of {len(FAULTS)} faults caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
