#!/usr/bin/env python3
"""Plant each fault of a fault table in a copy of the dual-clock FIFO RTL and
require its reset testbench to fail. Exit status 1 if a fault survives, no
longer applies or does not build, or if the unchanged copy fails. A fault
listed as equivalent, with its reason, may survive."""

import os
import shutil
import subprocess
import sys

CDC_SRC = ["rtl/common/cdc_async_fifo.v", "rtl/common/cdc_reset_sync.v", "rtl/common/cdc_sync.v"]
ETH_SRC = ["rtl/proto/eth/eth_frame_fifo.v", "rtl/proto/eth/model/eth_fifo_ram.v",
           "rtl/common/cdc_reset_sync.v", "rtl/common/cdc_sync.v"]

# (top, testbench, sources, compile options, runs), the same runs as the unit targets
CDC_RUNS = [["+wr_half=%d" % w, "+rd_half=%d" % r, "+seed=%d" % s]
            for w, r, s in [(4000, 4000, 1), (4000, 12000, 2), (12000, 4000, 3),
                            (5000, 7300, 4), (9100, 4000, 5), (4000, 11500, 6)]]
BUILDS = {
    "cdc": [("tb_cdc_fifo", "tests/unit/cdc/tb_cdc_fifo.sv", CDC_SRC, [], CDC_RUNS)],
    "eth_default": [("tb_eth_fifo", "tests/unit/eth/tb_eth_fifo.sv", ETH_SRC, [],
                     [["+wr_half=10000", "+rd_half=4000"], ["+wr_half=4000", "+rd_half=10000"]])],
    "eth_whole": [("tb_eth_fifo", "tests/unit/eth/tb_eth_fifo.sv", ETH_SRC,
                   ["-P", "tb_eth_fifo.WHOLE_FRAMES=1"], [["+wr_half=4000", "+rd_half=10000"]])],
}
BUILDS["eth"] = BUILDS["eth_default"] + BUILDS["eth_whole"]


def run_bench(testbench, root, work):
    """Return (verdict, line): 'pass', 'fail' or 'error' with the deciding line."""
    for index, (top, bench, sources, options, runs) in enumerate(BUILDS[testbench]):
        image = os.path.join(work, "%s_%d.vvp" % (top, index))
        compile_cmd = ["iverilog", "-g2012", "-I", os.path.join(root, "rtl/include")] + options + \
                      ["-o", image, "-s", top, bench] + [os.path.join(root, s) for s in sources]
        built = subprocess.run(compile_cmd, capture_output=True, text=True)
        if built.returncode != 0:
            return "error", "does not build: " + built.stderr.strip().splitlines()[0]
        for args in runs:
            try:
                ran = subprocess.run(["vvp", "-n", image] + args, capture_output=True, text=True,
                                     timeout=300)
            except subprocess.TimeoutExpired:
                return "fail", "%s %s: simulator time-out" % (top, " ".join(args))
            verdicts = [l for l in ran.stdout.splitlines() if l.startswith(("PASS " + top, "FAIL " + top))]
            if ran.returncode != 0 or len(verdicts) != 1:
                return "fail", "%s %s: exit status %d, %d verdict lines" % (
                    top, " ".join(args), ran.returncode, len(verdicts))
            if verdicts[0].startswith("FAIL"):
                first = next(l for l in ran.stdout.splitlines() if l.startswith("FAIL"))
                return "fail", "%s %s: %s" % (top, " ".join(args), first)
    return "pass", ""


def copy_rtl(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    shutil.copytree("rtl", os.path.join(destination, "rtl"))


def main():
    table, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    with open(table) as f:
        header = f.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in f if line.strip()]

    bad = 0
    equivalent = 0

    # unchanged copy first, so that a fault counts only against a passing testbench
    for testbench in ("cdc", "eth"):
        root = os.path.join(work, "clean")
        copy_rtl(root)
        verdict, line = run_bench(testbench, root, work)
        print("clean %-9s %s %s" % (testbench, verdict, line))
        if verdict != "pass":
            bad += 1
    if bad:
        print("FAIL test-fifo-faults: the unchanged RTL does not pass")
        return 1

    for row in rows:
        root = os.path.join(work, row["id"])
        copy_rtl(root)
        path = os.path.join(root, row["file"])
        original = row["original"].replace("\\n", "\n")
        faulty = row["faulty"].replace("\\n", "\n")
        with open(path) as f:
            text = f.read()
        if text.count(original) != 1:
            print("%s error: text found %d times in %s" % (row["id"], text.count(original), row["file"]))
            bad += 1
            continue
        with open(path, "w") as f:
            f.write(text.replace(original, faulty))
        verdict, line = run_bench(row["testbench"], root, work)
        if verdict == "fail":
            print("%s caught   %s: %s" % (row["id"], row["fault"], line))
        elif verdict == "pass" and row["status"] == "equivalent":
            equivalent += 1
            print("%s survived %s, listed as equivalent: %s" % (row["id"], row["fault"], row["note"]))
        else:
            print("%s %-8s %s %s" % (row["id"], "SURVIVED" if verdict == "pass" else verdict,
                                     row["fault"], line))
            bad += 1

    if bad:
        print("FAIL test-fifo-faults: %d of %d faults not caught" % (bad, len(rows)))
        return 1
    print("PASS test-fifo-faults: %d faults caught, %d listed as equivalent" % (len(rows) - equivalent, equivalent))
    return 0


if __name__ == "__main__":
    sys.exit(main())
