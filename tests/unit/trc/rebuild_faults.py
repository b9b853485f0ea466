#!/usr/bin/env python3
"""Plant one fault at a time in a capture dump and require the rebuild to reject each.

The dump itself must pass first. Each fault removes one event of a request
rebuilt from its walk start (or whole) nearest the middle of the capture,
hands two walks of one queue over out of avail order, exchanges two used
entries of one queue, or breaks the capture in another way, and runs scripts/trace_rebuild.py on
the copy in a fresh process. Exit status 1 when the clean dump fails, a
fault is not caught or a fault finds no request to plant it in.
"""

import argparse
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
REBUILD = os.path.join(HERE, "..", "..", "..", "scripts", "trace_rebuild.py")
sys.path.insert(0, os.path.dirname(REBUILD))
import trace_rebuild as tr  # noqa: E402


def run(path):
    result = subprocess.run([sys.executable, REBUILD, "--quiet", path], capture_output=True, text=True)
    reasons = [line for line in result.stdout.splitlines() if line.startswith(("broken:", "lost:", "FAIL"))]
    return result.returncode, reasons


def with_fields(text, context=None, seq=None, index=None):
    """A dump line with its walk context (seq bits 11:8), sequence number
    (seq bits 7:0) or index replaced."""
    word = int(text, 16)
    if context is not None:
        word = (word & ~(0xF << 24)) | (context << 24)
    if seq is not None:
        word = (word & ~(0xFF << 16)) | (seq << 16)
    if index is not None:
        word = (word & ~0xFFFF) | index
    return f"{word:018x}"


def queue_pair(capture, requests, middle):
    """Two walks of one queue launched one after the other, both started
    before either was handed over, with neither walk context started again
    between the two hand-overs, nearest the middle of the capture."""
    launched = {}
    for request in requests:
        launched.setdefault((request.lane, request.queue), []).append(request)
    pairs = []
    for items in launched.values():
        items.sort(key=lambda r: r.at(tr.START).order)
        for first, second in zip(items, items[1:]):
            low, high = first.at(tr.END), second.at(tr.END)
            if second.at(tr.START).order > low.order or high.order < low.order:
                continue
            restarted = [e for e in capture.of(tr.EV_WALK_START, first.lane)
                         if low.order < e.order < high.order and e.seq & 0xF in (first.context, second.context)]
            if not restarted:
                pairs.append((first, second))
    return min(pairs, key=lambda p: abs(p[0].at(tr.END).order - middle), default=None)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump")
    parser.add_argument("--no-start", action="store_true",
                        help="plant no doorbell or avail idx read fault (for a capture with no whole request)")
    args = parser.parse_args()

    with open(args.dump) as source:
        lines = source.read().splitlines()
    code, reasons = run(args.dump)
    if code != 0:
        print(f"rebuild_faults: the clean capture fails: {reasons[:3]}")
        return 1

    events, _ = tr.read_dump(args.dump)
    capture = tr.Capture(events)
    rebuild = tr.Rebuild(capture)
    verdicts = rebuild.run()
    middle = len(capture.events) // 2

    def nearest(requests, step):
        usable = [r for r in requests if r.at(step) is not None]
        return min(usable, key=lambda r: abs(r.at(step).order - middle), default=None)

    from_walk = [r for r, v, _ in verdicts if v in ("whole", "cut at the start")
                 and all(r.at(s) is not None for s in (tr.START, tr.DECIDE))]
    whole = [r for r, v, _ in verdicts if v == "whole"]

    def only_read(request):
        """The head was shown by exactly one read since the last read (or ENABLE) before it."""
        shown = request.at(tr.AVAIL)
        start = request.at(tr.START)
        covering = [e for e in capture.of(tr.EV_AVAIL_IDX, request.lane, request.queue)
                    if e.order < start.order and tr.after16(e.index, request.position)
                    and e.order >= shown.order]
        return len(covering) == 1

    def first_doorbell(request):
        return request.start_rule == "enable" and request.at(tr.DOORBELL) is not None

    faults = []
    if not args.no_start:
        faults.append(("doorbell", nearest([r for r in whole if first_doorbell(r)], tr.DOORBELL), tr.DOORBELL))
        faults.append(("avail idx read", nearest([r for r in whole if only_read(r)], tr.AVAIL), tr.AVAIL))
    for step in (tr.START, tr.DESC, tr.END, tr.MSTART, tr.MDONE, tr.ENTRY, tr.UIDX, tr.DECIDE):
        faults.append((tr.STEP_NAMES[step], nearest(from_walk, step), step))

    # data lines of the dump, by line number
    body = [n for n, text in enumerate(lines, 1) if text.strip() and not text.startswith("#")]
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        def check(label, new_lines):
            nonlocal failures
            path = os.path.join(work, "fault.txt")
            with open(path, "w") as dump:
                dump.write("\n".join(new_lines) + "\n")
            code, reasons = run(path)
            if code == 1:
                print(f"caught: {label}: {reasons[0] if reasons else ''}")
            else:
                print(f"MISSED: {label}: rebuild exit status {code}")
                failures += 1

        for label, request, step in faults:
            if request is None:
                print(f"MISSED: no request to remove its {label} from")
                failures += 1
                continue
            event = request.at(step)
            copy = [text for n, text in enumerate(lines, 1) if n != event.line]
            check(f"{label} of {request.name()} removed (line {event.line})", copy)

        # an EV_LOST marker in the middle, as the capture stores it
        line = body[len(body) // 2]
        stamp = lines[line - 1][:6]
        marker = f"{stamp}{(tr.EV_LOST << 42) | (1 << 16) | 1:012x}"
        check(f"EV_LOST inserted before line {line}", lines[:line - 1] + [marker] + lines[line - 1:])

        # a LOST register that counted a loss
        check("LOST register 1 in the header", ["# lost 1"] + [t for t in lines if not t.startswith("# lost")])

        # a group's used idx moved ahead of its first used entry
        request = nearest(from_walk, tr.UIDX)
        if request is None:
            print("MISSED: no used idx write to move")
            failures += 1
        else:
            used_idx = request.at(tr.UIDX)
            group = [e for e in capture.of(tr.EV_USED_ENTRY, request.lane, request.queue)
                     if e.order < used_idx.order and not tr.after16(e.index, used_idx.index)
                     and e.index == ((used_idx.index - 1) & 0xFFFF)]
            target = group[-1] if group else request.at(tr.ENTRY)
            copy = [text for n, text in enumerate(lines, 1) if n != used_idx.line]
            moved = lines[used_idx.line - 1]
            stamp = int(lines[target.line - 1][:6], 16)
            moved = f"{(stamp - 1) & 0xFFFFFF:06x}{moved[6:]}"
            position = target.line - 1 if target.line < used_idx.line else target.line - 2
            copy.insert(position, moved)
            check(f"used idx {used_idx.index} of lane {request.lane} queue {request.queue} stamped before "
                  f"its last entry", copy)

        # two walks of one queue handed over in the wrong order, every later
        # step following the swapped sequence numbers
        pair = queue_pair(capture, from_walk, middle)
        if pair is None:
            print("MISSED: no two walks of one queue to hand over out of avail order")
            failures += 1
        else:
            first, second = pair
            copy = list(lines)
            for one, other in ((first, second), (second, first)):
                end = one.at(tr.END)
                copy[end.line - 1] = with_fields(copy[end.line - 1], context=other.context, index=other.head)
                for step in (tr.MSTART, tr.MDONE):
                    event = one.at(step)
                    copy[event.line - 1] = with_fields(copy[event.line - 1], index=other.head)
            check(f"avail {first.position} and {first.position + 1} of lane {first.lane} queue {first.queue} "
                  "handed over in the wrong order", copy)

        # two used entries of one queue written out of hand-over order
        entries = [(r, s) for r in from_walk for s in from_walk if r.lane == s.lane and r.queue == s.queue
                   and s.at(tr.ENTRY).order > r.at(tr.ENTRY).order
                   and s.at(tr.ENTRY).index == ((r.at(tr.ENTRY).index + 1) & 0xFFFF)]
        if not entries:
            print("MISSED: no two used entries of one queue to exchange")
            failures += 1
        else:
            first, second = min(entries, key=lambda p: abs(p[0].at(tr.ENTRY).order - middle))
            copy = list(lines)
            for one, other in ((first, second), (second, first)):
                entry = one.at(tr.ENTRY)
                copy[entry.line - 1] = with_fields(copy[entry.line - 1], seq=other.seq)
            check(f"used entries {first.slot} and {second.slot} of lane {first.lane} queue {first.queue} "
                  "exchanged", copy)

    if failures:
        print(f"FAIL: {failures} faults not caught")
        return 1
    print(f"PASS: {len(faults) + 5} faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
