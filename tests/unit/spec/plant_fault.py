#!/usr/bin/env python3
"""Copy RTL files into a build folder with a planted fault.

Usage: plant_fault.py FAULT OUTDIR

Prints the paths of the faulted copies. Fails if a text to replace is not
found exactly once, so a fault whose line has changed is never a silent
pass.
"""

import pathlib
import sys

# name: (file, text, replacement), or a list of them
FAULTS = {
    # context field map
    "qcm-last-shift": (
        "rtl/tile/vq_qcm.v",
        "applied[`CTX_LAST_HI:`CTX_LAST_LO] = st_arg[3][15:0];",
        "applied[`CTX_LAST_HI+1:`CTX_LAST_LO+1] = st_arg[3][15:0];"),
    "qcm-reserved": (
        "rtl/tile/vq_qcm.v",
        "                applied[127]     = 1'b0;\n",
        ""),
    "regs-range": (
        "rtl/tile/vq_regs.v",
        "(desc_addr[63:48] != 16'd0)",
        "(desc_addr[63:49] != 15'd0)"),
    "regs-used-readback": (
        "rtl/tile/vq_regs.v",
        "qused_hi      <= {16'd0, qr_entry[`CTX_USED_HI:`CTX_USED_LO+30]};",
        "qused_hi      <= {17'd0, qr_entry[`CTX_USED_HI-1:`CTX_USED_LO+30]};"),

    # initialisation
    "qcm-sweep-short": (
        "rtl/tile/vq_qcm.v",
        "if (sweep_addr == 9'd511)",
        "if (sweep_addr == 9'd510)"),
    "qcm-early-accept": (
        "rtl/tile/vq_qcm.v",
        "qc_queue[c*10] == bank_bit && !sweep_active;",
        "qc_queue[c*10] == bank_bit;"),

    # memory port arbiter
    "memarb-tag-hold": (
        "rtl/tile/vq_memarb.v",
        " & ~tag_busy",
        ""),
    "memarb-write-lock": (
        "rtl/tile/vq_memarb.v",
        "hold_grant = serve ? (beat_write && !beat_last) : grant_valid;",
        "hold_grant = serve ? 1'b0 : grant_valid;"),
    "memarb-ring-route": (
        "rtl/tile/vq_memarb.v",
        "(i < 4 && mrsp_tag[7:4] == 4'd12 + i[3:0])",
        "(i < 4 && mrsp_tag[7:4] == 4'd13 + i[3:0])"),

    # host-memory emulator
    "hme-replay": (
        "rtl/proto/hme/hme_front.v",
        "wire walk_live = walk_current & e_sent[walk_id];",
        "wire walk_live = 1'b0;"),
    "hme-epoch": [
        ("rtl/proto/hme/hme_front.v",
         "wire cq_hit = cq_valid & (cq_data[7:6] == sd_epoch) & e_sent[cq_id];",
         "wire cq_hit = cq_valid & e_sent[cq_id];"),
        ("rtl/proto/hme/hme_sdc.v",
         " & (rq_data[42:41] == epoch);",
         ";"),
        ("rtl/proto/hme/hme_sdc.v",
         "sel_valid <= (p_record[AW-2:AW-3] == epoch);",
         "sel_valid <= 1'b1;"),
        ("rtl/proto/hme/hme_sdc.v",
         "nxt_stale <= (sel_epoch != epoch);",
         "nxt_stale <= 1'b0;"),
        ("rtl/proto/hme/hme_sdc.v",
         "nxt_stale <= (nxt_epoch != epoch);",
         "nxt_stale <= 1'b0;"),
        ("rtl/proto/hme/hme_sdc.v",
         "assign cq_valid = (read_done | write_done) & (done_tag[7:6] == epoch);",
         "assign cq_valid = read_done | write_done;"),
    ],
    "hme-read-early": (
        "rtl/proto/hme/hme_front.v",
        "assign hit[i] = r_wait[i] & (r_target[i] == now[TW-1:0]);",
        "assign hit[i] = r_wait[i];"),
    "hme-range": (
        "rtl/proto/hme/hme_front.v",
        "wire       addr_err = |q_addr[63:26];",
        "wire       addr_err = |q_addr[63:27];"),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        sys.exit("usage: plant_fault.py {%s} OUTDIR" % ",".join(sorted(FAULTS)))
    name, outdir = sys.argv[1], pathlib.Path(sys.argv[2])
    edits = FAULTS[name]
    if isinstance(edits, tuple):
        edits = [edits]
    copies = {}
    for source, text, replacement in edits:
        content = copies.get(source, pathlib.Path(source).read_text())
        count = content.count(text)
        if count != 1:
            sys.exit("fault %s: expected text found %d times in %s" % (name, count, source))
        copies[source] = content.replace(text, replacement)
    outdir.mkdir(parents=True, exist_ok=True)
    targets = []
    for source, content in copies.items():
        target = outdir / pathlib.Path(source).name
        target.write_text(content)
        targets.append(str(target))
    print(" ".join(targets))


if __name__ == "__main__":
    main()
