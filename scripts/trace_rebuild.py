#!/usr/bin/env python3
"""Rebuild every request's path, doorbell to interrupt, from a trace capture dump.

Exit status 0 when every request inside the capture window has a whole path
and the capture holds no EV_LOST, 1 when a path is broken or an event was
lost, and 2 when the dump cannot be read.
"""

import argparse
import bisect
import sys

EV_DOORBELL = 1
EV_AVAIL_IDX = 2
EV_WALK_START = 3
EV_DESC = 4
EV_WALK_END = 5
EV_WALK_ERROR = 6
EV_MOVE_START = 7
EV_MOVE_DONE = 8
EV_USED_ENTRY = 9
EV_USED_IDX = 10
EV_IRQ_SENT = 11
EV_IRQ_SUPPR = 12
EV_AVAIL_EVENT = 13
EV_ROLLBACK = 14
EV_QSTATE = 15
EV_MOVE_DROP = 16
EV_LOST = 63

KNOWN_TYPES = set(range(1, 17)) | {EV_LOST}
TIME_WRAP = 1 << 24


class DumpError(Exception):
    pass


class Event:
    __slots__ = ("pos", "line", "time", "type", "lane", "queue", "seq", "index")

    def __init__(self, pos, line, word, time):
        self.pos = pos
        self.line = line
        self.time = time
        self.type = (word >> 42) & 0x3F
        self.lane = (word >> 40) & 0x3
        self.queue = (word >> 30) & 0x3FF
        self.seq = (word >> 16) & 0x3FFF
        self.index = word & 0xFFFF


def read_dump(path):
    events = []
    trigger = None
    epoch = 0
    last = None
    with open(path) as dump:
        for number, raw in enumerate(dump, 1):
            text = raw.strip()
            if not text:
                continue
            if text.startswith("#"):
                words = text[1:].split()
                if len(words) == 2 and words[0] == "trigger":
                    trigger = int(words[1])
                continue
            if len(text) != 18:
                raise DumpError(f"{path}:{number}: expected 18 hex digits, got {text!r}")
            try:
                word = int(text, 16)
            except ValueError:
                raise DumpError(f"{path}:{number}: not hexadecimal: {text!r}")
            stamp = word >> 48
            # capture order is nearly time order, so a large step back is a wrap
            if last is not None and stamp + epoch < last - TIME_WRAP // 2:
                epoch += TIME_WRAP
            last = stamp + epoch
            event = Event(len(events), number, word & ((1 << 48) - 1), stamp + epoch)
            if event.type not in KNOWN_TYPES:
                raise DumpError(f"{path}:{number}: unknown event type {event.type}")
            events.append(event)
    if not events:
        raise DumpError(f"{path}: no events")
    return events, trigger


def after16(later, earlier):
    """True when 16-bit ring index `later` is past `earlier`."""
    return 0 < ((later - earlier) & 0xFFFF) < 0x8000


class Rebuild:
    def __init__(self, events, head, tail):
        self.events = sorted(events, key=lambda e: (e.time, e.pos))
        self.first_time = self.events[0].time
        self.last_time = self.events[-1].time
        self.head = head
        self.tail = tail
        self.by_type = {}
        for order, event in enumerate(self.events):
            self.by_type.setdefault(event.type, []).append((order, event))
        self.orders = {kind: [order for order, _ in items] for kind, items in self.by_type.items()}

    def find_after(self, types, start, match):
        """First event of one of `types` after position `start` that matches."""
        best = None
        for kind in types:
            items = self.by_type.get(kind, [])
            for n in range(bisect.bisect_right(self.orders.get(kind, []), start), len(items)):
                order, event = items[n]
                if best is not None and order > best[0]:
                    break
                if match(event):
                    best = (order, event)
                    break
        return best

    def find_before(self, kind, stop, match):
        """Last event of `kind` before position `stop` that matches."""
        items = self.by_type.get(kind, [])
        for n in range(bisect.bisect_left(self.orders.get(kind, []), stop) - 1, -1, -1):
            if match(items[n][1]):
                return items[n]
        return None

    def run(self):
        summary = {
            "requests": 0, "complete": 0, "error_token": 0, "rolled_back": 0,
            "before_window": 0, "after_window": 0, "no_doorbell": 0,
            "irq_sent": 0, "irq_suppressed": 0,
        }
        broken = []

        for start_order, start in self.by_type.get(EV_WALK_START, []):
            summary["requests"] += 1
            lane, queue, context, position = start.lane, start.queue, start.seq & 0xF, start.index
            name = f"lane {lane} queue {queue} avail {position} (line {start.line})"

            def missing(step, since):
                if self.last_time - since < self.tail:
                    summary["after_window"] += 1
                else:
                    broken.append(f"{name}: no {step} within the capture")

            # avail idx read that showed this head, and the doorbell before it
            avail = self.find_before(
                EV_AVAIL_IDX, start_order,
                lambda e: e.lane == lane and e.queue == queue and after16(e.index, position))
            if avail is None:
                if start.time - self.first_time < self.head:
                    summary["before_window"] += 1
                else:
                    broken.append(f"{name}: no avail idx read past the head before the walk")
                continue
            doorbell = self.find_before(
                EV_DOORBELL, avail[0], lambda e: e.queue == queue and e.index != 2)
            if doorbell is None:
                summary["no_doorbell"] += 1

            # hand-over through the walk context
            end = self.find_after(
                [EV_WALK_END], start_order,
                lambda e: e.lane == lane and (e.seq >> 8) & 0xF == context)
            reuse = self.find_after(
                [EV_WALK_START], start_order,
                lambda e: e.lane == lane and (e.seq & 0xF) == context)
            if end is None or (reuse is not None and reuse[0] < end[0]):
                if reuse is not None:
                    broken.append(f"{name}: walk context {context} started again before its walk end")
                else:
                    missing("walk end", start.time)
                continue
            first_desc = self.find_after(
                [EV_DESC], start_order,
                lambda e: e.lane == lane and (e.seq & 0x1F) == context)
            if first_desc is not None and first_desc[0] < end[0] and first_desc[1].index != end[1].index:
                broken.append(f"{name}: walk end names head {end[1].index}, "
                              f"the walk read descriptor {first_desc[1].index} first")
                continue
            if end[1].queue != queue:
                broken.append(f"{name}: walk context {context} ends on queue {end[1].queue}")
                continue
            sequence, head = end[1].seq & 0xFF, end[1].index
            walk_error = self.find_after(
                [EV_WALK_ERROR], start_order,
                lambda e: e.lane == lane and (e.seq & 0xF) == context)
            is_error = walk_error is not None and walk_error[0] < end[0]

            # a held RX walk released at link loss ends here
            rollback = self.find_after(
                [EV_ROLLBACK], start_order,
                lambda e: e.lane == lane and e.queue == queue
                and ((position - e.index) & 0xFFFF) < 0x8000)
            used = self.find_after(
                [EV_USED_ENTRY], end[0],
                lambda e: e.lane == lane and (e.seq & 0xFF) == sequence and e.queue == queue)
            if rollback is not None and (used is None or rollback[0] < used[0]):
                summary["rolled_back"] += 1
                continue

            move = self.find_after(
                [EV_MOVE_DONE], end[0],
                lambda e: e.lane == lane and (e.seq & 0xFF) == sequence and e.index == head)
            if move is None:
                missing("move done", end[1].time)
                continue
            if move[1].queue != queue:
                broken.append(f"{name}: sequence {sequence} moved on queue {move[1].queue}")
                continue
            if is_error:
                summary["error_token"] += 1
                continue
            if used is not None and used[0] < move[0]:
                broken.append(f"{name}: used entry before the move finished")
                continue
            if used is None:
                missing("used entry", move[1].time)
                continue
            slot = used[1].index

            used_idx = self.find_after(
                [EV_USED_IDX], used[0],
                lambda e: e.lane == lane and e.queue == queue and after16(e.index, slot))
            if used_idx is None:
                missing("used idx write", used[1].time)
                continue

            irq = self.find_after(
                [EV_IRQ_SENT, EV_IRQ_SUPPR], used_idx[0],
                lambda e: e.lane == lane and e.queue == queue and after16(e.index, slot))
            if irq is None:
                missing("interrupt decision", used_idx[1].time)
                continue
            summary["complete"] += 1
            summary["irq_sent" if irq[1].type == EV_IRQ_SENT else "irq_suppressed"] += 1

        broken.extend(self.check_decisions())
        return summary, broken

    def check_decisions(self):
        """Every used idx write of a queue is followed by one interrupt decision."""
        problems = []
        state = {}
        for event in self.events:
            if event.type not in (EV_USED_IDX, EV_IRQ_SENT, EV_IRQ_SUPPR):
                continue
            key = (event.lane, event.queue)
            previous = state.get(key)
            if event.type == EV_USED_IDX:
                if previous == EV_USED_IDX:
                    problems.append(f"lane {event.lane} queue {event.queue}: used idx write at line "
                                    f"{event.line} follows one with no interrupt decision")
                state[key] = EV_USED_IDX
            else:
                if previous == "decided":
                    problems.append(f"lane {event.lane} queue {event.queue}: interrupt decision at line "
                                    f"{event.line} without a used idx write before it")
                state[key] = "decided"
        return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump", help="capture dump, one 18-digit hex event per line")
    parser.add_argument("--head", type=int, default=25000,
                        help="core cycles at the start in which a request may lack its beginning")
    parser.add_argument("--tail", type=int, default=25000,
                        help="core cycles at the end in which a request may lack its end")
    args = parser.parse_args()

    try:
        events, trigger = read_dump(args.dump)
    except (OSError, DumpError) as error:
        print(f"trace_rebuild: {error}", file=sys.stderr)
        return 2

    lost = [e for e in events if e.type == EV_LOST]
    summary, broken = Rebuild(events, args.head, args.tail).run()

    print(f"capture: {len(events)} events over {events[-1].time - events[0].time} cycles"
          + (f", trigger at {trigger}" if trigger is not None else ""))
    print("requests: {requests} started, {complete} complete ({irq_sent} interrupts sent, "
          "{irq_suppressed} suppressed), {error_token} error tokens, {rolled_back} rolled back".format(**summary))
    print("outside the window: {before_window} started before it, {after_window} still open at its end; "
          "{no_doorbell} without a doorbell in the capture".format(**summary))
    for event in lost:
        print(f"lost: {event.index} events before line {event.line}")
    for problem in broken:
        print(f"broken: {problem}")

    if lost or broken:
        print(f"FAIL: {len(broken)} broken paths, {len(lost)} EV_LOST events")
        return 1
    if summary["complete"] + summary["error_token"] + summary["rolled_back"] == 0:
        print("FAIL: no request inside the capture window")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
