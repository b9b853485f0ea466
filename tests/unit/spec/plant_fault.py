#!/usr/bin/env python3
"""Copy one RTL file into a build folder with a planted fault.

Usage: plant_fault.py FAULT OUTDIR

Prints the path of the faulted copy. Fails if the text to replace is not
found exactly once, so a fault whose line has changed is never a silent
pass.
"""

import pathlib
import sys

# name: (file, text, replacement)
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
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        sys.exit("usage: plant_fault.py {%s} OUTDIR" % ",".join(sorted(FAULTS)))
    name, outdir = sys.argv[1], pathlib.Path(sys.argv[2])
    source, text, replacement = FAULTS[name]
    original = pathlib.Path(source).read_text()
    count = original.count(text)
    if count != 1:
        sys.exit("fault %s: expected text found %d times in %s" % (name, count, source))
    outdir.mkdir(parents=True, exist_ok=True)
    target = outdir / pathlib.Path(source).name
    target.write_text(original.replace(text, replacement))
    print(target)


if __name__ == "__main__":
    main()
