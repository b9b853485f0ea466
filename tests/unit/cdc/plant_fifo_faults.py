#!/usr/bin/env python3
"""Plant each fault of a fault table in a copy of the dual-clock FIFO RTL and
require its reset testbench to fail. Exit status 1 if a fault survives, no
longer applies or does not build, or if the unchanged copy fails. A fault
listed as equivalent, with its reason, may survive. A fault listed as gone
is not planted, and its text must be absent from the file."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

CDC_SRC = ["rtl/common/cdc_async_fifo.v", "rtl/common/cdc_reset_sync.v", "rtl/common/cdc_reset_peer.v",
           "rtl/common/cdc_ptr_sync.v", "rtl/common/cdc_sync.v"]
ETH_SRC = ["rtl/proto/eth/eth_frame_fifo.v", "rtl/proto/eth/model/eth_fifo_ram.v",
           "rtl/common/cdc_reset_sync.v", "rtl/common/cdc_reset_peer.v", "rtl/common/cdc_ptr_sync.v",
           "rtl/common/cdc_sync.v"]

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
        image = os.path.join(root, "%s_%d.vvp" % (top, index))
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
                # a hang decides nothing, so it is not counted as a catch
                return "error", "%s %s: simulator time-out after 300 s" % (top, " ".join(args))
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


def find_original(row, text):
    """Return the offset of the row's original text, or an error line. The
    occurrence column reads "n of m" where the text occurs m times and the
    n-th is changed, and is empty where the text must occur exactly once."""
    original = row["original"].replace("\\n", "\n")
    found = text.count(original)
    wanted, total = 1, 1
    if row.get("occurrence"):
        wanted, total = (int(word) for word in row["occurrence"].split(" of "))
    if found != total:
        return None, "text found %d times in %s, expected %d" % (found, row["file"], total)
    offset = -1
    for _ in range(wanted):
        offset = text.index(original, offset + 1)
    return offset, ""


def plant(row, work):
    """Return (verdict, line) for one row: caught, survived, equivalent, gone or error."""
    root = os.path.join(work, row["id"])
    copy_rtl(root)
    path = os.path.join(root, row["file"])
    original = row["original"].replace("\\n", "\n")
    faulty = row["faulty"].replace("\\n", "\n")
    with open(path) as f:
        text = f.read()

    if row["status"] == "gone":
        if original in text:
            return "error", "listed as gone but its text is still in %s" % row["file"]
        return "gone", row["note"]

    offset, line = find_original(row, text)
    if offset is None:
        return "error", line
    with open(path, "w") as f:
        f.write(text[:offset] + faulty + text[offset + len(original):])

    verdict, line = run_bench(row["testbench"], root, root)
    if verdict == "fail":
        return "caught", line
    if verdict == "pass" and row["status"] == "equivalent":
        return "equivalent", row["note"]
    if verdict == "pass":
        return "survived", ""
    return "error", line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("work")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--only", help="comma-separated row ids to run, for a partial run")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(args.table) as f:
        header = f.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in f if line.strip()]
    for row in rows:
        if row["status"] not in ("live", "equivalent", "gone"):
            print("%s error: unknown status %r" % (row["id"], row["status"]))
            return 1
    if args.only:
        rows = [row for row in rows if row["id"] in args.only.split(",")]

    # unchanged copy first, so that a fault counts only against a passing testbench
    bad = 0
    root = os.path.join(args.work, "clean")
    copy_rtl(root)
    for testbench in ("cdc", "eth"):
        verdict, line = run_bench(testbench, root, root)
        print("clean %-9s %s %s" % (testbench, verdict, line), flush=True)
        if verdict != "pass":
            bad += 1
    if bad:
        print("FAIL test-fifo-faults: the unchanged RTL does not pass")
        return 1

    counts = {"caught": 0, "equivalent": 0, "gone": 0, "survived": 0, "error": 0}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = [pool.submit(plant, row, args.work) for row in rows]
        for row, result in zip(rows, results):
            verdict, line = result.result()
            counts[verdict] += 1
            if verdict == "caught":
                print("%s caught     %s: %s" % (row["id"], row["fault"], line), flush=True)
            elif verdict == "equivalent":
                print("%s equivalent %s: %s" % (row["id"], row["fault"], line), flush=True)
            elif verdict == "gone":
                print("%s gone       %s: %s" % (row["id"], row["fault"], line), flush=True)
            else:
                print("%s %-10s %s %s" % (row["id"], verdict.upper(), row["fault"], line), flush=True)

    summary = "%d caught, %d listed as equivalent, %d gone, %d survived, %d errors, of %d rows" % (
        counts["caught"], counts["equivalent"], counts["gone"], counts["survived"], counts["error"], len(rows))
    if counts["survived"] or counts["error"]:
        print("FAIL test-fifo-faults: " + summary)
        return 1
    print("PASS test-fifo-faults: " + summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
