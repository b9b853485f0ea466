#!/usr/bin/env python3
"""Rebuild every request's path, doorbell to interrupt, from a trace capture dump.

Exit status 0 when every path in the capture is whole or cut only by the
window's edges and no event was lost, 1 when a path is broken or an event
was lost, and 2 when the dump cannot be read.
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
QS_ENABLED = 1
DECISIONS = (EV_IRQ_SENT, EV_IRQ_SUPPR)
TIME_WRAP = 1 << 24

# The fetch slice holds its events up to 32 cycles in its own queues before
# they reach the capture, so a later step of another unit can carry an
# earlier stamp than a fetch event by that much.
SKEW = 64

# The walk end is sent when the mover has taken the last segment of the
# walk, which for a chain can be long after the move start. The move start
# of a walk seen without its walk start is looked for this far back.
HANDOVER = 2048

# steps of a request, in path order
DOORBELL, AVAIL, START, DESC, END, MSTART, MDONE, ENTRY, UIDX, DECIDE = range(10)
STEP_NAMES = ["doorbell", "avail idx read", "walk start", "head descriptor", "walk end",
              "move start", "move done", "used entry", "used idx write", "interrupt decision"]


class DumpError(Exception):
    pass


class Event:
    __slots__ = ("pos", "line", "time", "type", "lane", "queue", "seq", "index", "order")

    def __init__(self, pos, line, word, time):
        self.pos = pos
        self.line = line
        self.time = time
        self.type = (word >> 42) & 0x3F
        self.lane = (word >> 40) & 0x3
        self.queue = (word >> 30) & 0x3FF
        self.seq = (word >> 16) & 0x3FFF
        self.index = word & 0xFFFF
        self.order = None


def read_dump(path):
    events = []
    header = {}
    epoch = 0
    last = None
    with open(path) as dump:
        for number, raw in enumerate(dump, 1):
            text = raw.strip()
            if not text:
                continue
            if text.startswith("#"):
                words = text[1:].split()
                if len(words) == 2 and words[0] in ("trigger", "lost"):
                    try:
                        header[words[0]] = int(words[1])
                    except ValueError:
                        raise DumpError(f"{path}:{number}: bad {words[0]} line {text!r}")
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
    return events, header


def after16(later, earlier):
    """True when 16-bit ring index `later` is past `earlier`."""
    return 0 < ((later - earlier) & 0xFFFF) < 0x8000


class Request:
    def __init__(self, lane):
        self.lane = lane
        self.queue = None
        self.position = None
        self.context = None
        self.seq = None
        self.head = None
        self.slot = None
        self.steps = {}
        self.token = False
        self.rolled = None
        self.problems = []
        self.start_note = None
        self.start_rule = None
        self.rank = None

    def at(self, step):
        return self.steps.get(step)

    def name(self):
        parts = [f"lane {self.lane}"]
        if self.queue is not None:
            parts.append(f"queue {self.queue}")
        if self.position is not None:
            parts.append(f"avail {self.position}")
        if self.seq is not None:
            parts.append(f"seq {self.seq}")
        first = min(self.steps.values(), key=lambda e: e.order)
        return " ".join(parts) + f" (line {first.line})"


class Capture:
    def __init__(self, events):
        self.events = sorted(events, key=lambda e: (e.time, e.pos))
        for order, event in enumerate(self.events):
            event.order = order
        self.first_time = self.events[0].time
        self.last_time = self.events[-1].time
        self.lists = {}
        for event in self.events:
            for key in ((event.type,), (event.type, event.lane), (event.type, event.lane, event.queue)):
                self.lists.setdefault(key, []).append(event)
        self.times = {key: [e.time for e in items] for key, items in self.lists.items()}

    def of(self, *key):
        return self.lists.get(key, [])

    def first(self, key, after, match):
        """First event of `key` stamped at or after `after` that matches."""
        items = self.of(*key)
        for n in range(bisect.bisect_left(self.times.get(key, []), after), len(items)):
            if match(items[n]):
                return items[n]
        return None

    def last(self, key, before, match, after=None):
        """Last event of `key` stamped at or before `before` (and at or after `after`) that matches."""
        items = self.of(*key)
        for n in range(bisect.bisect_right(self.times.get(key, []), before) - 1, -1, -1):
            if after is not None and items[n].time < after:
                return None
            if match(items[n]):
                return items[n]
        return None


class Rebuild:
    def __init__(self, capture):
        self.capture = capture
        self.requests = []
        self.problems = []

    # --------------------------------------------------------------
    # requests from the fetch slices' walks

    def from_walks(self):
        cap = self.capture
        taken_ends = set()
        for lane in range(4):
            for start in cap.of(EV_WALK_START, lane):
                request = Request(lane)
                request.queue, request.position, request.context = start.queue, start.index, start.seq & 0xF
                request.steps[START] = start
                context = request.context
                end = cap.first((EV_WALK_END, lane), start.time,
                                lambda e: (e.seq >> 8) & 0xF == context and e.order > start.order)
                reuse = cap.first((EV_WALK_START, lane), start.time,
                                  lambda e: e.seq & 0xF == context and e.order > start.order)
                rollback = cap.first((EV_ROLLBACK, lane, start.queue), start.time,
                                     lambda e: e.order > start.order and not after16(e.index, start.index))
                bound = min([e.order for e in (end, reuse, rollback) if e is not None], default=None)
                if end is not None and end.order == bound:
                    self.attach_end(request, end)
                    taken_ends.add(end.order)
                elif rollback is not None and rollback.order == bound:
                    request.rolled = rollback
                elif reuse is not None:
                    request.problems.append(f"walk context {context} started again at line {reuse.line} "
                                            "before this walk ended")
                head = cap.first((EV_DESC, lane), start.time,
                                 lambda e: e.seq & 0x1F == context and e.order > start.order)
                if head is not None and (bound is None or head.order < bound):
                    request.steps[DESC] = head
                    if end is not None and end.order == bound and head.index != end.index:
                        request.problems.append(f"first descriptor read is {head.index} at line {head.line}, "
                                                f"the walk end names head {end.index}")
                error = cap.first((EV_WALK_ERROR, lane), start.time,
                                  lambda e: e.seq & 0xF == context and e.order > start.order)
                if error is not None and (bound is None or error.order < bound):
                    request.token = True
                self.requests.append(request)

            # walk ends whose walk started before the capture
            for end in cap.of(EV_WALK_END, lane):
                if end.order in taken_ends:
                    continue
                request = Request(lane)
                request.context = (end.seq >> 8) & 0xF
                self.attach_end(request, end)
                context = request.context
                previous = cap.last((EV_WALK_END, lane), end.time,
                                    lambda e: (e.seq >> 8) & 0xF == context and e.order < end.order)
                head = cap.first((EV_DESC, lane), previous.time if previous else cap.first_time,
                                 lambda e: e.seq & 0x1F == context and e.order < end.order
                                 and (previous is None or e.order > previous.order))
                if head is not None and head.index == end.index:
                    request.steps[DESC] = head
                error = cap.last((EV_WALK_ERROR, lane), end.time,
                                 lambda e: e.seq & 0xF == context and e.order < end.order
                                 and (previous is None or e.order > previous.order))
                request.token = error is not None
                self.requests.append(request)

    def attach_end(self, request, end):
        request.steps[END] = end
        request.seq = end.seq & 0xFF
        request.head = end.index
        if request.queue is None:
            request.queue = end.queue
        elif end.queue != request.queue:
            request.problems.append(f"walk end at line {end.line} names queue {end.queue}")

    # --------------------------------------------------------------
    # mover and reorderer steps

    def link_moves(self):
        cap = self.capture
        by_done = set()
        for request in self.requests:
            end = request.at(END)
            if end is None:
                continue
            lane, seq = request.lane, request.seq
            done = cap.first((EV_MOVE_DONE, lane), end.time - SKEW, lambda e: e.seq & 0xFF == seq)
            if done is not None:
                request.steps[MDONE] = done
                by_done.add(done.order)
            launched = request.at(DESC) or request.at(START)
            start = cap.last((EV_MOVE_START, lane), done.time if done else end.time + SKEW,
                             lambda e: e.seq & 0xFF == seq,
                             after=launched.time - SKEW if launched else end.time - HANDOVER)
            if start is not None:
                request.steps[MSTART] = start

        # moves whose walk ended before the capture
        for done in cap.of(EV_MOVE_DONE):
            if done.order in by_done:
                continue
            request = Request(done.lane)
            request.queue, request.seq, request.head = done.queue, done.seq & 0xFF, done.index
            request.steps[MDONE] = done
            seq = request.seq
            start = cap.last((EV_MOVE_START, done.lane), done.time, lambda e: e.seq & 0xFF == seq)
            if start is not None and not cap.first((EV_MOVE_DONE, done.lane), start.time,
                                                    lambda e: e.seq & 0xFF == seq and e.order < done.order):
                request.steps[MSTART] = start
            self.requests.append(request)

        for request in self.requests:
            for step in (MSTART, MDONE):
                event = request.at(step)
                if event is None:
                    continue
                if event.index != request.head:
                    request.problems.append(f"{STEP_NAMES[step]} at line {event.line} names head {event.index}, "
                                            f"the walk had head {request.head}")
                if event.queue != request.queue:
                    request.problems.append(f"{STEP_NAMES[step]} at line {event.line} names queue {event.queue}")

    def link_completions(self):
        cap = self.capture
        by_entry = set()
        for request in self.requests:
            if request.seq is None or request.token:
                continue
            since = request.at(MDONE) or request.at(MSTART) or request.at(END)
            lane, queue, seq = request.lane, request.queue, request.seq
            entry = cap.first((EV_USED_ENTRY, lane, queue), since.time, lambda e: e.seq & 0xFF == seq)
            if entry is not None:
                request.steps[ENTRY] = entry
                request.slot = entry.index
                by_entry.add(entry.order)

        # entries whose move finished before the capture
        for entry in cap.of(EV_USED_ENTRY):
            if entry.order in by_entry:
                continue
            request = Request(entry.lane)
            request.queue, request.seq, request.slot = entry.queue, entry.seq & 0xFF, entry.index
            request.steps[ENTRY] = entry
            self.requests.append(request)

        for request in self.requests:
            entry = request.at(ENTRY)
            if entry is None:
                continue
            key_idx = (EV_USED_IDX, request.lane, request.queue)
            slot = request.slot
            # the first used idx that covers the entry, wherever it is
            used_idx = cap.first(key_idx, cap.first_time, lambda e: after16(e.index, slot))
            if used_idx is not None:
                if used_idx.order < entry.order:
                    request.problems.append(f"used idx {used_idx.index} at line {used_idx.line} was written "
                                            f"before used entry {slot} was acknowledged")
                request.steps[UIDX] = used_idx
            decision = None
            for kind in DECISIONS:
                found = cap.first((kind, request.lane, request.queue), cap.first_time,
                                  lambda e: after16(e.index, slot))
                if found is not None and (decision is None or found.order < decision.order):
                    decision = found
            if decision is not None:
                request.steps[DECIDE] = decision
                if used_idx is None or decision.order < used_idx.order:
                    request.problems.append(f"interrupt decision at line {decision.line} comes before the "
                                            f"used idx write that covers entry {slot}")
                elif decision.index != used_idx.index:
                    request.problems.append(f"interrupt decision at line {decision.line} is for used idx "
                                            f"{decision.index}, the write was {used_idx.index}")

    def link_starts(self):
        """The avail idx read that first showed the head, and the doorbell before it.

        That read is known only when the capture also holds a read of the
        queue that did not yet show the head, or the queue's ENABLE. A queue
        is visited only once a doorbell has made it pending, so after an
        ENABLE the first read must follow a doorbell.
        """
        cap = self.capture
        for request in self.requests:
            start = request.at(START)
            if start is None:
                continue
            lane, queue, position = request.lane, request.queue, request.position
            enable = cap.last((EV_QSTATE,), start.time,
                              lambda e: e.queue == queue and e.index == QS_ENABLED and e.order < start.order)
            reads = [e for e in cap.of(EV_AVAIL_IDX, lane, queue)
                     if e.order < start.order and (enable is None or e.order > enable.order)]
            earlier = None
            shown = None
            for read in reads:
                if not after16(read.index, position):
                    earlier = read
                    shown = None
                elif shown is None:
                    shown = read
            if shown is None:
                if reads:
                    request.problems.append(f"no avail idx read showed avail {position} before its walk "
                                            f"(last read {reads[-1].index} at line {reads[-1].line})")
                elif enable is not None:
                    request.problems.append(f"no avail idx read since the queue was enabled at line {enable.line}")
                continue
            since = earlier or enable
            doorbell = None
            if since is not None:
                doorbell = cap.last((EV_DOORBELL, lane, queue), shown.time,
                                    lambda e: e.index in (0, 1) and since.order < e.order < shown.order,
                                    after=since.time)
            if earlier is not None:
                request.steps[AVAIL] = shown
                request.start_rule = "earlier read"
            elif enable is not None:
                request.steps[AVAIL] = shown
                request.start_rule = "enable"
                if doorbell is None:
                    request.problems.append(f"avail idx read at line {shown.line} with no doorbell since the "
                                            f"queue was enabled at line {enable.line}")
            else:
                request.start_note = f"the avail idx read at line {shown.line} may not be the first to show it"
            if doorbell is not None:
                request.steps[DOORBELL] = doorbell

    # --------------------------------------------------------------
    # ordered streams: each must be free of gaps inside the capture

    def check_streams(self):
        cap = self.capture
        for lane in range(4):
            for kind, label in ((EV_WALK_END, "walk end"), (EV_MOVE_DONE, "move done")):
                items = cap.of(kind, lane)
                for previous, event in zip(items, items[1:]):
                    if (event.seq - previous.seq) & 0xFF != 1:
                        self.problems.append(f"lane {lane}: {label} of sequence {event.seq & 0xFF} at line "
                                             f"{event.line} follows sequence {previous.seq & 0xFF}")

        for key in sorted(k for k in cap.lists if len(k) == 3 and k[0] == EV_WALK_START):
            _, lane, queue = key
            expected = None
            stream = sorted(cap.of(EV_WALK_START, lane, queue) + cap.of(EV_ROLLBACK, lane, queue),
                            key=lambda e: e.order)
            for event in stream:
                if event.type == EV_ROLLBACK:
                    expected = event.index
                    continue
                if expected is not None and event.index != expected:
                    self.problems.append(f"lane {lane} queue {queue}: walk start of avail {event.index} at line "
                                         f"{event.line}, expected avail {expected}")
                expected = (event.index + 1) & 0xFFFF

        queues = sorted({(e.lane, e.queue) for e in cap.events
                         if e.type in (EV_USED_ENTRY, EV_USED_IDX) + DECISIONS})
        for lane, queue in queues:
            self.check_groups(lane, queue)

    def check_groups(self, lane, queue):
        """Used entries, then used idx, then the decision, group after group."""
        cap = self.capture
        stream = sorted(cap.of(EV_USED_ENTRY, lane, queue) + cap.of(EV_USED_IDX, lane, queue)
                        + cap.of(EV_IRQ_SENT, lane, queue) + cap.of(EV_IRQ_SUPPR, lane, queue),
                        key=lambda e: e.order)
        where = f"lane {lane} queue {queue}"
        state = "start"
        next_slot = None
        written = None
        for event in stream:
            if event.type == EV_USED_ENTRY:
                if state == "written":
                    self.problems.append(f"{where}: used entry {event.index} at line {event.line} before the "
                                         f"interrupt decision of used idx {written}")
                if next_slot is not None and event.index != next_slot:
                    self.problems.append(f"{where}: used entry {event.index} at line {event.line}, "
                                         f"expected entry {next_slot}")
                next_slot = (event.index + 1) & 0xFFFF
                state = "entries"
            elif event.type == EV_USED_IDX:
                if state == "written":
                    self.problems.append(f"{where}: used idx {event.index} at line {event.line} follows used idx "
                                         f"{written} with no interrupt decision")
                elif state == "decided":
                    self.problems.append(f"{where}: used idx {event.index} at line {event.line} with no used entry "
                                         "since the last decision")
                elif state == "entries" and event.index != next_slot:
                    self.problems.append(f"{where}: used idx {event.index} at line {event.line} after entries up "
                                         f"to {(next_slot - 1) & 0xFFFF}")
                written = event.index
                next_slot = event.index
                state = "written"
            else:
                if state == "written":
                    if event.index != written:
                        self.problems.append(f"{where}: interrupt decision for {event.index} at line {event.line} "
                                             f"after used idx {written}")
                elif state != "start":
                    self.problems.append(f"{where}: interrupt decision at line {event.line} with no used idx write "
                                         "before it")
                state = "decided"

    # --------------------------------------------------------------
    # each request: whole, or cut only at the capture's edges

    def expected(self, request):
        if request.token:
            steps = [AVAIL, START, END, MDONE]
        else:
            steps = [AVAIL, START, DESC, END, MSTART, MDONE, ENTRY, UIDX, DECIDE]
        return steps

    def rank(self):
        """Unwrap each request's 8-bit sequence number along its lane's walk ends.

        The walk ends of a lane step the sequence number by one, so they give a
        count that does not wrap. A request seen only from its move or used
        entry takes the value of its sequence number nearest to the count of
        the walk end before it, because those steps trail the hand-over by far
        fewer than 128 walks.
        """
        cap = self.capture
        for lane in range(4):
            reference = cap.of(EV_WALK_END, lane) or cap.of(EV_MOVE_DONE, lane)
            times = [e.time for e in reference]
            counts = []
            count = None
            for event in reference:
                count = event.seq & 0xFF if count is None else count + ((event.seq - count) & 0xFF)
                counts.append(count)
            for request in self.requests:
                if request.lane != lane or request.seq is None or not counts:
                    continue
                anchor = min(e.time for s, e in request.steps.items() if s in (END, MSTART, MDONE, ENTRY))
                near = counts[max(bisect.bisect_right(times, anchor) - 1, 0)]
                request.rank = near + ((request.seq - near + 128) & 0xFF) - 128

    def judge(self):
        self.rank()
        by_lane = {}
        for request in self.requests:
            if request.seq is not None and request.rank is not None:
                by_lane.setdefault((request.lane, request.rank), []).append(request)

        # each queue's walks in launch order, which is avail order, and in
        # hand-over order; across queues the slice may hand over in any order
        launched = {}
        handed = {}
        for request in self.requests:
            if request.at(START) is not None:
                launched.setdefault((request.lane, request.queue), []).append(request)
            if request.at(END) is not None and request.rank is not None:
                handed.setdefault((request.lane, request.queue), []).append(request)
        for items in launched.values():
            items.sort(key=lambda r: r.at(START).order)
        for items in handed.values():
            items.sort(key=lambda r: r.rank)
        self.check_handover(handed)

        def near(request, offset):
            """The request of the lane `offset` walks from this one."""
            found = by_lane.get((request.lane, request.rank + offset), []) if request.rank is not None else []
            return found[0] if len(found) == 1 else None

        def queue_before(request):
            """The request of the same queue handed over last before this one."""
            items = handed.get((request.lane, request.queue), [])
            if request not in items:
                return None
            position = items.index(request)
            return items[position - 1] if position > 0 else None

        def queue_after(request):
            """The walk of the same queue launched next after this one."""
            items = launched.get((request.lane, request.queue), [])
            position = items.index(request)
            return items[position + 1] if position + 1 < len(items) else None

        def move_start_cut(request):
            """A TX walk's move start comes at its first segment, before its walk
            end, so a walk end early in the capture can have its move start
            before the window. That is a loss only when the capture holds the
            move start of an earlier walk of the lane, since the mover starts
            walks in hand-over order."""
            if request.at(START) is not None or request.at(DESC) is not None:
                return False
            starts = self.capture.of(EV_MOVE_START, request.lane)
            if not starts or starts[0].order > request.at(END).order:
                return True
            return not 0 < ((request.seq - starts[0].seq) & 0xFF) < 128

        verdicts = []
        for request in self.requests:
            problems = list(request.problems)
            if request.rolled is not None:
                verdicts.append((request, "rolled back", problems))
                continue
            steps = self.expected(request)
            found = [s for s in steps if s in request.steps]
            if not found:
                continue
            first, last = steps.index(found[0]), steps.index(found[-1])
            cut_move_start = (found[0] == END and MSTART in steps and MSTART not in request.steps
                              and move_start_cut(request))
            for step in steps[first:last + 1]:
                if step not in request.steps and not (step == MSTART and cut_move_start):
                    problems.append(f"no {STEP_NAMES[step]} between its {STEP_NAMES[found[0]]} and its "
                                    f"{STEP_NAMES[found[-1]]}")

            # a missing step at an edge is a loss when a neighbour that comes
            # before (or after) it in the same ordered stream has that step
            prefix = steps[:first]
            if START in prefix and request.seq is not None:
                before = queue_before(request)
                if before is not None and before.at(START) is not None:
                    problems.append(f"no walk start, although sequence {before.seq} of its queue, handed over "
                                    "before it, has one")
            if prefix and request.seq is not None and not problems:
                before = near(request, -1)
                if before is not None and not before.token:
                    for step, label in ((END, "walk end"), (MSTART, "move start"), (MDONE, "move done")):
                        if step in prefix and before.at(step) is not None:
                            problems.append(f"no {label}, although sequence {before.seq} before it has one")
                            break
            suffix = steps[last + 1:]
            if suffix:
                if END in suffix and request.at(START) is not None:
                    later = queue_after(request)
                    if later is not None and later.at(END) is not None:
                        problems.append(f"no walk end, although avail {later.position} of its queue, launched "
                                        "after it, has one")
                if request.seq is not None and (MSTART in suffix or MDONE in suffix):
                    after = near(request, 1)
                    if after is not None and after.at(MDONE) is not None:
                        problems.append("no move done, although sequence "
                                        f"{after.seq} after it has one")
                if ENTRY in suffix and request.seq is not None:
                    later = [r for r in self.requests if r.lane == request.lane and r.queue == request.queue
                             and r.rank is not None and request.rank is not None and r.rank > request.rank
                             and r.at(ENTRY) is not None]
                    if later:
                        problems.append(f"no used entry, although sequence {later[0].seq} of the queue "
                                        "after it has one")

            if problems:
                verdict = "broken"
            elif (first > 0 or cut_move_start) and last < len(steps) - 1:
                verdict = "cut at both edges"
            elif first > 0 or cut_move_start:
                verdict = "cut at the start"
            elif last < len(steps) - 1:
                verdict = "cut at the end"
            else:
                verdict = "error token" if request.token else "whole"
            verdicts.append((request, verdict, problems))
        return verdicts

    def check_handover(self, handed):
        """Each queue's walks are handed over in avail order, and its used
        entries follow its sequence numbers."""
        for (lane, queue), items in sorted(handed.items()):
            known = [r for r in items if r.position is not None]
            for previous, request in zip(known, known[1:]):
                if not after16(request.position, previous.position):
                    self.problems.append(f"lane {lane} queue {queue}: avail {request.position} handed over as "
                                         f"sequence {request.seq} at line {request.at(END).line}, after avail "
                                         f"{previous.position} (sequence {previous.seq})")
        entries = {}
        for request in self.requests:
            if request.at(ENTRY) is not None and request.rank is not None:
                entries.setdefault((request.lane, request.queue), []).append(request)
        for (lane, queue), items in sorted(entries.items()):
            items.sort(key=lambda r: r.at(ENTRY).order)
            for previous, request in zip(items, items[1:]):
                if request.rank <= previous.rank:
                    self.problems.append(f"lane {lane} queue {queue}: used entry of sequence {request.seq} at "
                                         f"line {request.at(ENTRY).line} follows sequence {previous.seq}")

    def run(self):
        self.from_walks()
        self.link_moves()
        self.link_completions()
        self.link_starts()
        self.check_streams()
        return self.judge()


def describe(request, verdict):
    steps = [s for s in range(len(STEP_NAMES)) if s in request.steps]
    span = f"{STEP_NAMES[steps[0]]} to {STEP_NAMES[steps[-1]]}"
    note = f", {request.start_note}" if request.start_note and verdict.startswith("cut") else ""
    return f"{verdict}: {request.name()}: {span}{note}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump", help="capture dump, one 18-digit hex event per line")
    parser.add_argument("--min-whole", type=int, default=0,
                        help="fail unless at least this many requests are whole, doorbell or first avail "
                             "idx read to interrupt decision")
    parser.add_argument("--quiet", action="store_true", help="leave out the list of cut requests")
    args = parser.parse_args()

    try:
        events, header = read_dump(args.dump)
    except (OSError, DumpError) as error:
        print(f"trace_rebuild: {error}", file=sys.stderr)
        return 2

    capture = Capture(events)
    rebuild = Rebuild(capture)
    verdicts = rebuild.run()

    counts = {}
    for request, verdict, _ in verdicts:
        counts[verdict] = counts.get(verdict, 0) + 1
    whole = [r for r, v, _ in verdicts if v == "whole"]
    from_walk = [r for r, v, _ in verdicts if v in ("whole", "cut at the start")
                 and all(s in r.steps for s in (START, DECIDE))]
    sent = sum(1 for r in whole if r.at(DECIDE).type == EV_IRQ_SENT)
    rung = sum(1 for r in whole if r.at(DOORBELL) is not None)
    lost = [e for e in events if e.type == EV_LOST]
    walks = len(capture.of(EV_WALK_END))
    cycles = capture.last_time - capture.first_time

    print(f"capture: {len(events)} events over {cycles} cycles"
          + (f", trigger at {header['trigger']}" if "trigger" in header else "")
          + (f", LOST register {header['lost']}" if "lost" in header else ""))
    print(f"load: {walks} walk ends, {len(events) / max(walks, 1):.2f} events per walk, "
          f"{len(events) / max(cycles, 1):.3f} events per cycle")
    print(f"requests: {len(verdicts)} in the capture, {len(whole)} whole ({rung} from a doorbell, "
          f"{len(whole) - rung} from the avail idx read that showed the head; {sent} interrupts sent, "
          f"{len(whole) - sent} suppressed), {len(from_walk)} with walk start to interrupt decision")
    print("edges: {} cut at the start, {} cut at the end, {} cut at both; {} error tokens, {} rolled back, "
          "{} broken".format(counts.get("cut at the start", 0), counts.get("cut at the end", 0),
                             counts.get("cut at both edges", 0), counts.get("error token", 0),
                             counts.get("rolled back", 0), counts.get("broken", 0)))

    failures = []
    for event in lost:
        failures.append(f"lost: EV_LOST at line {event.line}, {event.index} events from sources "
                        f"{event.seq & 0x1FFF:04x}")
    if header.get("lost", 0) != 0:
        failures.append(f"lost: the LOST register read {header['lost']}")
    for problem in rebuild.problems:
        failures.append(f"broken: {problem}")
    for request, verdict, problems in sorted(verdicts, key=lambda v: min(e.order for e in v[0].steps.values())):
        if verdict == "broken":
            failures.append(f"broken: {request.name()}: " + "; ".join(problems))
        elif verdict.startswith("cut") and not args.quiet:
            print(describe(request, verdict))
    for failure in failures:
        print(failure)

    if len(from_walk) == 0:
        failures.append("no request from walk start to interrupt decision")
        print("FAIL: no request inside the capture window from walk start to interrupt decision")
    if len(whole) < args.min_whole:
        failures.append("too few whole requests")
        print(f"FAIL: {len(whole)} whole requests, at least {args.min_whole} required")
    if failures:
        print(f"FAIL: {len(failures)} failures")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
