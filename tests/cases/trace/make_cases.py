#!/usr/bin/env python3
"""Write the trace rebuild test captures in this directory.

The made-up captures follow requests on three lanes the way the tile traces
them: a doorbell after ENABLE, avail idx reads, walks launched in avail
order and handed over oldest finished first but never ahead of an older walk
of their own queue, moves in hand-over order, and groups of used entries written and acknowledged
before their used idx write and interrupt decision. They include an error
token, an RX walk given back by a rollback, and index, sequence and
timestamp wraps, and the window cuts requests at both ends. Each bad capture
is good_basic.txt with one fault put in the middle of the window.

With --real DUMP, the first 2,500 events of a capture read out by
make test-top-trace are written as real_start.txt, and the same with one
used entry removed as bad_real_no_used_entry.txt.
"""

import argparse
import os
import random

EV = dict(DOORBELL=1, AVAIL_IDX=2, WALK_START=3, DESC=4, WALK_END=5, WALK_ERROR=6,
          MOVE_START=7, MOVE_DONE=8, USED_ENTRY=9, USED_IDX=10, IRQ_SENT=11,
          IRQ_SUPPR=12, AVAIL_EVENT=13, ROLLBACK=14, QSTATE=15, LOST=63)
HERE = os.path.dirname(os.path.abspath(__file__))


def word(time, kind, lane, queue, seq, index):
    return ((time & 0xFFFFFF) << 48) | (EV[kind] << 42) | (lane << 40) | (queue << 30) | (seq << 16) | index


def lane_events(rng, lane, queues, start_time, start_index, start_seq, span, error_at=None, held_at=None,
                slow=0.0):
    """Events of one lane as (time, kind, lane, queue, seq, index).

    A share `slow` of the walks takes up to 500 cycles longer, so a finished
    walk of one queue passes them at the hand-over when another queue is
    waiting behind them.
    """
    out = []
    position = {q: start_index for q in queues}
    shown = {q: start_index for q in queues}
    time = start_time

    for n, q in enumerate(queues):
        out.append((start_time - 400 + n, "QSTATE", lane, q, 0, 1))
        out.append((start_time - 300 + 7 * n, "DOORBELL", lane, q, 0, 0))

    # batches of walks launched from avail idx reads
    batches = []
    walks = []
    batch_number = 0
    while time < start_time + span:
        queue = queues[batch_number % len(queues)]
        count = rng.randrange(1, 5)
        # a read that shows the batch and a few heads more
        if shown[queue] == position[queue] or rng.random() < 0.3:
            shown[queue] = (position[queue] + count + rng.randrange(0, 6)) & 0xFFFF
            out.append((time, "AVAIL_IDX", lane, queue, 0, shown[queue]))
        elif ((shown[queue] - position[queue]) & 0xFFFF) < count:
            count = (shown[queue] - position[queue]) & 0xFFFF
        batch = []
        for n in range(count):
            launch = time + 20 + 9 * n
            walk = dict(queue=queue, position=position[queue], launch=launch, head=rng.randrange(0, 256),
                        desc=launch + 180 + rng.randrange(0, 60), error=error_at == (batch_number, n),
                        finish=launch + 300 + rng.randrange(0, 40), held=held_at == (batch_number, n))
            if rng.random() < slow:
                walk["finish"] += rng.randrange(100, 500)
            walks.append(walk)
            if walk["held"]:
                # an RX walk held at link loss and given back: never handed over
                walk["free"] = launch + 700
                time = launch + 710
                break
            batch.append(walk)
            position[queue] = (position[queue] + 1) & 0xFFFF
        batches.append((queue, batch))
        time += rng.randrange(150, 400)
        batch_number += 1

    # hand-over: the oldest finished walk whose queue has no older walk waiting
    waiting = [w for w in walks if not w["held"]]
    seq = start_seq
    last_end = start_time
    while waiting:
        leaders = [w for w in waiting if not any(v["queue"] == w["queue"] and v["launch"] < w["launch"]
                                                 for v in waiting)]
        now = max(last_end + 2, min(w["finish"] for w in leaders))
        walk = min((w for w in leaders if w["finish"] <= now), key=lambda w: w["launch"])
        walk["end"] = walk["free"] = last_end = now
        walk["seq"] = seq
        seq = (seq + 1) & 0xFF
        waiting.remove(walk)

    # walk contexts: the lowest one free at launch
    busy = {}
    for walk in walks:
        walk["context"] = min(c for c in range(16) if busy.get(c, 0) < walk["launch"])
        busy[walk["context"]] = walk["free"]
        context = walk["context"]
        out.append((walk["launch"], "WALK_START", lane, walk["queue"], context, walk["position"]))
        out.append((walk["desc"], "DESC", lane, walk["queue"], context, walk["head"]))
        if walk["error"]:
            out.append((walk["launch"] + 250, "WALK_ERROR", lane, walk["queue"], context, 2))
        if walk["held"]:
            out.append((walk["free"], "ROLLBACK", lane, walk["queue"], context, walk["position"]))
            out.append((walk["free"] + 1, "AVAIL_EVENT", lane, walk["queue"], 0, walk["position"]))

    # the mover takes the walks in hand-over order
    last_done = start_time
    for walk in sorted((w for w in walks if not w["held"]), key=lambda w: w["end"]):
        queue, head, seq = walk["queue"], walk["head"], walk["seq"]
        out.append((walk["end"], "WALK_END", lane, queue, (walk["context"] << 8) | seq, head))
        walk["done"] = last_done = max(last_done + 20, walk["end"] + 200 + rng.randrange(0, 40))
        if not walk["error"]:
            out.append((walk["end"] + 3, "MOVE_START", lane, queue, seq, head))
        out.append((walk["done"], "MOVE_DONE", lane, queue, seq, head))

    # one group per batch: entries acknowledged, used idx, decision
    used = {q: start_index for q in queues}
    free_after = {q: start_time for q in queues}
    for batch_number, (queue, batch) in enumerate(batches):
        group = [w for w in batch if not w["error"]]
        if not group:
            continue
        group_time = max(max(w["done"] for w in group) + 300, free_after[queue] + 40)
        for n, walk in enumerate(group):
            out.append((group_time + n, "USED_ENTRY", lane, queue, walk["seq"], used[queue]))
            used[queue] = (used[queue] + 1) & 0xFFFF
        out.append((group_time + 240, "USED_IDX", lane, queue, len(group), used[queue]))
        kind = "IRQ_SENT" if batch_number % 3 else "IRQ_SUPPR"
        out.append((group_time + 470, kind, lane, queue, len(group), used[queue]))
        free_after[queue] = group_time + 470
    return out


def tile(seed, start_time, start_index, span):
    rng = random.Random(seed)
    events = []
    events += lane_events(rng, 0, (5, 9), start_time, start_index, rng.randrange(200, 256), span, slow=0.3)
    events += lane_events(rng, 1, (6,), start_time, start_index, rng.randrange(200, 256), span, held_at=(20, 0))
    events += lane_events(rng, 2, (700,), start_time, start_index, rng.randrange(200, 256), span, error_at=(15, 0))
    return sorted(events, key=lambda e: e[0])


def window(events, start, end):
    return [e for e in events if start <= e[0] < end]


def write(name, events, note, extra=None, header=None):
    with open(os.path.join(HERE, name), "w") as dump:
        dump.write(f"# generated by make_cases.py: {note}\n")
        for line in header or []:
            dump.write(line + "\n")
        for e in events:
            dump.write(f"{word(*e):018x}\n")
        for line in extra or []:
            dump.write(line + "\n")


def without(events, kind, lane, after):
    """Drop the first `kind` event of `lane` after time `after`."""
    out = list(events)
    for n, e in enumerate(out):
        if e[1] == kind and e[2] == lane and e[0] > after:
            del out[n]
            return out
    raise SystemExit(f"no {kind} to remove")


def restamp(events, kind, lane, after, shift):
    """Move the first `kind` event of `lane` after `after` by `shift` cycles."""
    out = list(events)
    for n, e in enumerate(out):
        if e[1] == kind and e[2] == lane and e[0] > after:
            out[n] = (e[0] + shift,) + e[1:]
            return sorted(out, key=lambda x: x[0])
    raise SystemExit(f"no {kind} to move")


def altered(events, kind, lane, after, field, value):
    """Change one field (3 queue, 4 seq, 5 index) of the first `kind` event of `lane` after `after`."""
    out = list(events)
    for n, e in enumerate(out):
        if e[1] == kind and e[2] == lane and e[0] > after:
            out[n] = e[:field] + (value,) + e[field + 1:]
            return out
    raise SystemExit(f"no {kind} to alter")


def synthetic():
    base = tile(1, 100000, 100, 16000)
    whole = window(base, 99000, 112000)
    write("good_start.txt", whole, "three lanes from ENABLE and doorbell, error token, RX rollback, cut at the end")
    good = window(base, 103000, 112000)
    write("good_basic.txt", good, "three lanes, error token, RX rollback, cut at both ends")

    wrapped = tile(2, (1 << 24) - 8000, 65520, 16000)
    write("good_wrap.txt", window(wrapped, (1 << 24) - 6000, (1 << 24) + 6000),
          "timestamp, ring index and sequence wraps")

    middle = 107500
    lost = sorted(good + [(middle, "LOST", 0, 0, 1, 3)], key=lambda e: e[0])
    write("bad_lost.txt", lost, "an EV_LOST in the middle")
    write("bad_lost_register.txt", good, "the LOST register counted a loss", header=["# lost 3"])
    write("bad_no_walk_start.txt", without(good, "WALK_START", 0, middle), "one walk start missing")
    write("bad_no_desc.txt", without(good, "DESC", 0, middle), "one head descriptor missing")
    write("bad_no_walk_end.txt", without(good, "WALK_END", 1, middle), "one walk end missing")
    write("bad_no_move_start.txt", without(good, "MOVE_START", 2, middle), "one move start missing")
    write("bad_no_move_done.txt", without(good, "MOVE_DONE", 2, middle), "one move done missing")
    write("bad_no_used_entry.txt", without(good, "USED_ENTRY", 0, middle), "one used entry missing")
    write("bad_no_used_idx.txt", without(good, "USED_IDX", 1, middle), "one used idx write missing")
    write("bad_no_irq.txt", without(good, "IRQ_SENT", 2, middle), "one interrupt decision missing")
    write("bad_start_no_doorbell.txt", without(whole, "DOORBELL", 1, 0),
          "the doorbell after ENABLE missing")
    write("bad_start_no_avail_idx.txt", without(whole, "AVAIL_IDX", 2, 0),
          "the first avail idx read after ENABLE missing")
    write("bad_idx_before_entry.txt", restamp(good, "USED_IDX", 0, middle, -300),
          "a used idx write stamped before the used entries it covers")
    write("bad_decision_before_idx.txt", restamp(good, "IRQ_SENT", 1, middle, -260),
          "an interrupt decision stamped before its used idx write")
    write("bad_walk_end_queue.txt", altered(good, "WALK_END", 0, middle, 3, 123),
          "a walk end naming another queue")
    write("bad_move_head.txt", altered(good, "MOVE_DONE", 1, middle, 5, 999), "a move done naming another head")
    write("bad_desc_head.txt", altered(good, "DESC", 2, middle, 5, 999),
          "a head descriptor other than the head the walk end names")
    write("unreadable_short_line.txt", good[:50], "a line of 17 digits", ["00000000000000001"])
    write("unreadable_unknown_type.txt", good[:50], "an event type that no unit emits", ["%018x" % ((1 << 48) | (40 << 42))])


def request(lane, queue, position, context, seq, head, time, steps, slot=None, walk=400):
    """One single-descriptor request from its walk start, keeping only `steps`.

    `walk` is the time from walk start to walk end, which sets the hand-over.
    """
    slot = position if slot is None else slot
    end = time + walk
    all_steps = [
        ("START", (time, "WALK_START", lane, queue, context, position)),
        ("DESC", (time + 200, "DESC", lane, queue, context, head)),
        ("END", (end, "WALK_END", lane, queue, (context << 8) | seq, head)),
        ("MSTART", (end + 2, "MOVE_START", lane, queue, seq, head)),
        ("MDONE", (end + 200, "MOVE_DONE", lane, queue, seq, head)),
        ("ENTRY", (end + 500, "USED_ENTRY", lane, queue, seq, slot)),
        ("UIDX", (end + 700, "USED_IDX", lane, queue, 1, slot + 1)),
        ("DECIDE", (end + 900, "IRQ_SENT", lane, queue, 1, slot + 1)),
    ]
    return [event for name, event in all_steps if name in steps]


def edges():
    """Small captures of two or three requests: a step lost at a request's edge
    that only a neighbour shows, and the hand-over order across and inside
    queues."""
    full = ("START", "DESC", "END", "MSTART", "MDONE", "ENTRY", "UIDX", "DECIDE")
    cases = {
        "bad_edge_walk_start.txt": ("a walk start lost, the walk of the queue handed over before it has one",
                                    request(0, 5, 20, 0, 10, 7, 1000, full)
                                    + request(0, 5, 21, 1, 11, 8, 1450, full[1:])),
        "bad_edge_walk_end.txt": ("a walk end lost at the end, the walk of the queue launched after it has one",
                                  request(0, 5, 20, 0, 10, 7, 1000, ("START", "DESC"))
                                  + request(0, 5, 21, 1, 11, 8, 1040, full)),
        "bad_edge_move_done.txt": ("a move done lost at the end, the next walk has one",
                                   request(0, 5, 20, 0, 10, 7, 1000, full[:4])
                                   + request(0, 6, 40, 1, 11, 8, 1040, full)),
        "bad_edge_used_entry.txt": ("a used entry lost at the end, a later walk of the queue has one",
                                    request(0, 5, 20, 0, 10, 7, 1000, full[:5])
                                    + request(0, 5, 21, 1, 11, 8, 1040, full[:4])
                                    + [e for e in request(0, 5, 21, 1, 11, 8, 1040, full[4:], slot=21)]),
        "bad_decision_value.txt": ("an interrupt decision for another used idx",
                                   request(0, 5, 20, 0, 10, 7, 1000, full[:7])
                                   + [(2300, "IRQ_SENT", 0, 5, 1, 30)]),
        # the same two walks, of two queues and then of one
        "good_cross_queue.txt": ("a walk handed over ahead of an older walk of another queue",
                                 request(0, 5, 20, 0, 11, 7, 1000, full, walk=800)
                                 + request(0, 6, 20, 1, 10, 8, 1040, full, walk=300)),
        "bad_queue_order.txt": ("a walk handed over ahead of an older walk of its own queue",
                                request(0, 5, 20, 0, 11, 7, 1000, full, slot=21, walk=800)
                                + request(0, 5, 21, 1, 10, 8, 1040, full, slot=20, walk=300)),
        "bad_entry_order.txt": ("used entries of one queue out of its hand-over order",
                                request(0, 5, 20, 0, 10, 7, 1000, full[:5])
                                + request(0, 5, 21, 1, 11, 8, 1040, full[:5])
                                + [(2000, "USED_ENTRY", 0, 5, 11, 20), (2001, "USED_ENTRY", 0, 5, 10, 21),
                                   (2200, "USED_IDX", 0, 5, 2, 22), (2400, "IRQ_SENT", 0, 5, 2, 22)]),
        # a TX walk's move start comes before its walk end, and can fall before the window
        "good_edge_move_start.txt": ("a move start before the window, ahead of its walk end",
                                     request(0, 5, 20, 0, 10, 7, 600, full[2:3] + full[4:])
                                     + request(0, 5, 21, 1, 11, 8, 1040, full)),
        "bad_edge_move_start.txt": ("a move start lost, the walk handed over before it has one",
                                    request(0, 5, 20, 0, 10, 7, 1000, full)
                                    + request(0, 6, 40, 1, 11, 8, 1040, full[2:3] + full[4:])),
        # the walk before the window and the unfinished walk are of another queue
        "good_cross_queue_edges.txt": ("walks of other queues launched before the window or still walking "
                                       "at its end",
                                       request(0, 5, 20, 0, 10, 7, 1000, full)
                                       + request(0, 6, 40, 1, 11, 8, 1040, full[1:])
                                       + request(1, 7, 20, 0, 10, 7, 1000, ("START", "DESC"))
                                       + request(1, 8, 40, 1, 11, 8, 1040, full)),
    }
    for name, (note, events) in cases.items():
        write(name, sorted(events, key=lambda e: e[0]), note)


def real(path):
    with open(path) as dump:
        lines = [line.strip() for line in dump if line.strip() and not line.startswith("#")]
    part = lines[:2500]
    note = (f"first 2,500 events of {os.path.basename(path)}, capture 1 of make test-top-trace "
            "(full64one_trace), which triggers on the first doorbell after the queues are enabled")
    with open(os.path.join(HERE, "real_start.txt"), "w") as out:
        out.write(f"# generated by make_cases.py --real: {note}\n")
        out.write("\n".join(part) + "\n")
    # the used entry nearest the middle of the part
    entries = [n for n, text in enumerate(part) if (int(text, 16) >> 42) & 0x3F == EV["USED_ENTRY"]]
    drop = min(entries, key=lambda n: abs(n - len(part) // 2))
    with open(os.path.join(HERE, "bad_real_no_used_entry.txt"), "w") as out:
        out.write(f"# generated by make_cases.py --real: real_start.txt without its used entry "
                  f"at event {drop + 1}\n")
        out.write("\n".join(part[:drop] + part[drop + 1:]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--real", metavar="DUMP", help="cut the real cases from this capture instead")
    args = parser.parse_args()
    if args.real:
        real(args.real)
    else:
        synthetic()
        edges()


if __name__ == "__main__":
    main()
