#!/usr/bin/env python3
"""Check the clock-domain crossings of the image against the crossing table.

Usage:
  cdc_check.py netlist DOC NETLIST
  cdc_check.py routed DOC NETLIST SDF [--report REPORT]

DOC is the reStructuredText file with the crossing table (doc/clocks_resets.rst),
NETLIST the yosys JSON of the image and SDF the back-annotation of a routed
seed. Exits 1 when a crossing is missing from the table, a row of the table
is not found in the design, a routed figure misses its bound, or an input
cannot be read.
"""

import argparse
import collections
import json
import re
import sys

# top-level clock nets of capua_top and their domains; any other clock net
# is its own domain under its own name
CLOCK_DOMAINS = {
    "clk_root": "root", "clk_core": "core",
    "clk_tx": "tx", "clk_tx90": "tx90",
    "eth0_rxc": "rx0", "eth1_rxc": "rx1",
    "clk_sdram0": "sdram0", "clk_sdram0_shift": "sdram0",
    "clk_sdram1": "sdram1", "clk_sdram1_shift": "sdram1",
    "clk_usb": "usb",
}
RELATED = {frozenset(("core", "root")), frozenset(("tx", "tx90"))}

# Input pins sampled on an external timing budget by their own domain's I/O
# registers; these are interfaces, not crossings.
SYNC_INPUTS = {
    "usb_data": "usb", "usb_be": "usb", "usb_txe_n": "usb", "usb_rxf_n": "usb",
    "usb_wakeup_n": "usb",
    "sd0_dq": "sdram0", "sd1_dq": "sdram1",
    "eth0_rxd": "rx0", "eth0_rx_ctl": "rx0", "eth1_rxd": "rx1", "eth1_rx_ctl": "rx1",
}

# words of the From and To columns that stand for several domains
DOMAIN_WORDS = {"rx": {"rx0", "rx1"}, "sdram": {"sdram0", "sdram1"}}
ANY_WORDS = {"any", "each", "either", "both"}

CLOCK_SOURCES = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "DCSC"}

# names that synthesis gives to a cell or net after a neighbouring net and a
# cell port; their hierarchy prefix need not be the cell's own
MADE_UP = re.compile(r"_(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|IDDRX1F|ODDRX1F)_")

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


# crossing table

class Row:
    def __init__(self, name, source, dest, method, cells, bound):
        self.name = name
        self.source = source
        self.dest = dest
        self.method = method
        self.globs = [glob for glob in re.split(r"[\s,]+", cells.replace("``", "")) if glob]
        self.patterns = [glob_regex(glob) for glob in self.globs]
        self.bound_text = bound
        self.kind, self.limit = parse_bound(bound)
        self.endpoints = []
        self.memories = []
        self.mismatches = []

    def instance(self, names):
        """The instance path that one of the row's globs matches in names, or None."""
        for name in names:
            for pattern in self.patterns:
                match = pattern.match(name)
                if match:
                    return match.group(1)
        return None


def glob_regex(glob):
    # only * and ? are wildcards, because cell names carry [] literally
    body = "".join("[^.]*" if c == "*" else "[^.]" if c == "?" else re.escape(c) for c in glob)
    return re.compile(r"(%s)(?:$|[._])" % body)


def parse_bound(text):
    match = re.fullmatch(r"(bit skew|delay) below ([\d.]+) ns", text)
    if match:
        return ("skew" if match.group(1) == "bit skew" else "delay"), float(match.group(2))
    if text == "inside the block RAM":
        return "memory", None
    if text.startswith("none, asserted asynchronously"):
        return "async", None
    return None, None


def read_table(path):
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        if re.match(r"^=+( +=+)+$", line) and index + 1 < len(lines) \
                and lines[index + 1].startswith("Crossing") and "Cells" in lines[index + 1]:
            break
    else:
        fail("%s: no crossing table with a Cells column" % path)
        return []
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[index])]
    spans[-1] = (spans[-1][0], 10000)

    def split(line):
        return [line[start:end].strip() for start, end in spans]

    header = split(lines[index + 1])
    if header[:6] != ["Crossing", "From", "To", "Method", "Cells", "Routed bound"]:
        fail("%s: crossing table columns are %s" % (path, header))
        return []
    rows, cells = [], None
    for line in lines[index + 3:]:
        if re.match(r"^=+( +=+)+$", line):
            break
        if not line.strip():
            continue
        fields = split(line)
        if fields[0]:
            cells = fields
            rows.append(cells)
        elif cells is not None:
            for column, text in enumerate(fields):
                if text:
                    cells[column] = (cells[column] + " " + text).strip()
    table = []
    for fields in rows:
        row = Row(*fields[:6])
        if row.kind is None:
            fail("%s: row '%s': bound '%s' is not understood" % (path, row.name, row.bound_text))
        if not row.globs:
            fail("%s: row '%s' names no cells" % (path, row.name))
        table.append(row)
    return table


def domain_set(text):
    words = {word.strip() for word in text.split(",")}
    if words & ANY_WORDS:
        return None
    domains = set()
    for word in words:
        domains |= DOMAIN_WORDS.get(word, {word})
    return domains


# netlist

SOURCE_LINES = {}


def declared_input(src):
    match = re.match(r"([^|:]+):(\d+)\.", src)
    if not match:
        return False
    path, line = match.group(1), int(match.group(2))
    if path not in SOURCE_LINES:
        try:
            SOURCE_LINES[path] = open(path).read().splitlines()
        except OSError:
            SOURCE_LINES[path] = []
    lines = SOURCE_LINES[path]
    return 0 < line <= len(lines) and re.match(r"\s*input\b", lines[line - 1]) is not None


class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        tops = [name for name, module in design["modules"].items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise ValueError("%s: %d top modules" % (path, len(tops)))
        module = design["modules"][tops[0]]
        self.cells = module["cells"]
        self.module_ports = module["ports"]

        # An input port of an instance only aliases the net of its driver, so
        # it says nothing about where the driving cell sits.
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if "." in name and declared_input(net.get("attributes", {}).get("src", "")):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(name)

        self.driver = {}
        self.launch = {}
        self.fanin = {}
        self.endpoints = []
        self.memories = []
        self.domain_of = {}
        self.clock_problems = []
        for port, info in module["ports"].items():
            if info["direction"] in ("input", "inout"):
                for bit in info["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("pad", port)
                        self.launch[bit] = "pad:" + port
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        for name, cell in self.cells.items():
            self.add_cell(name, cell)
        self.tags = {}

    def clock(self, bit):
        """Domain of a clock bit, by the top-level name of its net."""
        if not isinstance(bit, int):
            self.clock_problems.append("constant clock")
            return "none"
        source = self.driver.get(bit)
        if source is None:
            self.clock_problems.append("undriven clock net %s" % self.best_name(bit))
        elif source[0] != "pad" and self.cells[source[0]]["type"] not in CLOCK_SOURCES:
            self.clock_problems.append("clock net %s is driven by logic (%s)"
                                       % (self.best_name(bit), source[0]))
        name = self.best_name(bit)
        return CLOCK_DOMAINS.get(name, name)

    def best_name(self, bit):
        names = self.names.get(bit) or ["bit%d" % bit]
        top = [name for name in names if "." not in name]
        return min(top or names, key=len)

    def add_cell(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        inputs = [port for port in connections if cell["port_directions"].get(port) == "input"]
        outputs = [port for port in connections if cell["port_directions"].get(port) == "output"]

        def launch(ports, domain):
            for port in ports:
                for bit in connections[port]:
                    if isinstance(bit, int):
                        self.launch[bit] = domain

        def capture(ports, domain, reset_ports=()):
            for port in ports:
                for index, bit in enumerate(connections[port]):
                    pin = port if len(connections[port]) == 1 else "%s[%d]" % (port, index)
                    self.endpoints.append((name, pin, bit, domain, port in reset_ports))

        if kind == "TRELLIS_FF":
            domain = self.clock(connections["CLK"][0])
            self.domain_of[name] = domain
            launch(["Q"], domain)
            asynchronous = cell["parameters"].get("SRMODE") == "ASYNC"
            capture([p for p in ("DI", "CE", "LSR") if p in connections], domain,
                    ("LSR",) if asynchronous else ())
        elif kind == "DP16KD":
            domain_a = self.clock(connections["CLKA"][0])
            domain_b = self.clock(connections["CLKB"][0])
            self.domain_of[name] = (domain_a, domain_b)
            width_a = int(cell["parameters"].get("DATA_WIDTH_A", "0"), 2)
            width_b = int(cell["parameters"].get("DATA_WIDTH_B", "0"), 2)
            # in the 36-bit mode port A writes both data halves and port B reads them
            wide = 36 in (width_a, width_b)
            for port in outputs:
                launch([port], domain_b if wide or port.startswith("DOB") else domain_a)
            for port in inputs:
                if port in ("CLKA", "CLKB"):
                    continue
                on_a = re.match(r"(AD|DI|CE|OCE|WE|CS|RST)A", port) or (wide and port.startswith("DI"))
                capture([port], domain_a if on_a else domain_b)
            if domain_a != domain_b and not self.related(domain_a, domain_b):
                self.memories.append(name)
        elif kind == "TRELLIS_DPR16X4":
            domain = self.clock(connections["WCK"][0])
            self.domain_of[name] = domain
            capture(["DI", "WAD", "WRE"], domain)
            # the read data is written on WCK and read through RAD
            launch(["DO"], domain)
            for bit in connections["DO"]:
                self.fanin[bit] = list(connections["RAD"])
        elif kind in ("IDDRX1F", "ODDRX1F"):
            domain = self.clock(connections["SCLK"][0])
            self.domain_of[name] = domain
            if kind == "IDDRX1F":
                launch(outputs, domain)
            capture([p for p in inputs if p != "SCLK"], domain, ("RST",))
        elif kind == "EHXPLLL":
            launch(["LOCK"], "async:%s.LOCK" % name)
        elif kind in ("LUT4", "CCU2C"):
            bits = [bit for port in inputs for bit in connections[port]]
            for port in outputs:
                for bit in connections[port]:
                    self.fanin[bit] = bits
        elif kind in ("$_TBUF_", "$scopeinfo", "CLKDIVF", "ECLKSYNCB"):
            pass
        else:
            raise ValueError("cell %s of type %s is not modelled" % (name, kind))

    @staticmethod
    def related(first, second):
        return first == second or frozenset((first, second)) in RELATED

    def tags_of(self, bit):
        """Launch tags (domains, pads, PLL lock) that reach a bit through logic."""
        if not isinstance(bit, int):
            return frozenset()
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.tags:
                stack.pop()
                continue
            pending = [b for b in self.fanin.get(top, ()) if isinstance(b, int)
                       and b not in self.tags and b not in stack]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            tags = {self.launch[top]} if top in self.launch else set()
            for b in self.fanin.get(top, ()):
                if isinstance(b, int):
                    tags |= self.tags.get(b, frozenset())
            self.tags[top] = frozenset(tags)
        return self.tags[bit]

    def sources(self, bit, tags):
        """Cells and pads whose launch tag is in tags and that reach bit."""
        found, seen, stack = set(), set(), [bit]
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if self.launch.get(current) in tags:
                found.add(self.driver[current][1] if self.driver[current][0] == "pad"
                          else self.driver[current][0])
            stack.extend(self.fanin.get(current, ()))
        return found

    def locations(self, name):
        """Hierarchical names of a cell: its own and those of its output nets,
        leaving out names that synthesis made up from a neighbouring net."""
        names = [name]
        cell = self.cells.get(name)
        if cell is not None:
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        names.extend(self.names.get(bit, ()))
        return [n for n in names if not MADE_UP.search(re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", n))]

    def foreign(self, tag, domain):
        if tag.startswith("pad:"):
            return SYNC_INPUTS.get(tag[4:]) != domain
        if tag.startswith("async:"):
            return True
        return not self.related(tag, domain)


class Crossing:
    def __init__(self, cell, pin, bit, domain, reset, tags, sources):
        self.cell = cell
        self.pin = pin
        self.bit = bit
        self.domain = domain
        self.reset = reset
        self.tags = tags
        self.sources = sources
        self.instance = None
        self.by_destination = False
        self.delay = None


def find_crossings(netlist, table):
    """Match every crossing of the netlist with a row of the table."""
    for problem in sorted(set(netlist.clock_problems)):
        fail("clock: " + problem)
    unlisted = collections.Counter()
    examples = {}
    for cell, pin, bit, domain, reset in netlist.endpoints:
        tags = {tag for tag in netlist.tags_of(bit) if netlist.foreign(tag, domain)}
        if not tags:
            continue
        sources = netlist.sources(bit, tags)
        crossing = Crossing(cell, pin, bit, domain, reset, tags, sources)
        row = match_row(netlist, table, crossing)
        if row is None:
            key = (cell.rsplit(".", 1)[0], domain, tuple(sorted(tags)))
            unlisted[key] += 1
            examples.setdefault(key, crossing)
        else:
            row.endpoints.append(crossing)
    shown = sorted(unlisted.items())
    if len(shown) > 30:
        fail("%d groups of unlisted crossings, the first 30 follow" % len(shown))
    for key, count in shown[:30]:
        crossing = examples[key]
        fail("unlisted crossing into %s: %d pin(s) like %s.%s from %s (%s)" % (
            crossing.domain, count, crossing.cell, crossing.pin, ", ".join(sorted(crossing.tags)),
            ", ".join(sorted(crossing.sources)[:4])))
    for memory in netlist.memories:
        rows = [row for row in table if row.kind == "memory" and row.instance([memory])]
        if not rows:
            domains = netlist.domain_of[memory]
            fail("unlisted dual-clock block RAM %s (%s to %s)" % (memory, domains[0], domains[1]))
        else:
            rows[0].memories.append(memory)
    for row in table:
        for crossing in row.endpoints:
            if row.kind in ("delay", "skew") and len(crossing.sources) > 1 and crossing.by_destination:
                print("NOTE row '%s': %s.%s is fed through logic from %d source cells, so a glitch "
                      "can be captured" % (row.name, crossing.cell, crossing.pin, len(crossing.sources)))
        if row.mismatches:
            crossing = row.mismatches[0]
            fail("row '%s': %d pin(s) like %s.%s run from %s to %s, not %s to %s" % (
                row.name, len(row.mismatches), crossing.cell, crossing.pin,
                ", ".join(sorted(crossing.tags)), crossing.domain, row.source, row.dest))
        if not row.endpoints and not row.memories:
            fail("row '%s': no crossing found at %s" % (row.name, ", ".join(row.globs)))


def match_row(netlist, table, crossing):
    """First row whose cells hold the destination flop, by its own name, then by
    the names of its output nets; held data is recognised by its source cells."""
    rows = [row for row in table if row.kind != "memory" and crossing.reset == (row.kind == "async")]
    names = netlist.locations(crossing.cell)
    own = [name for name in names[:1] if name == crossing.cell]
    for names in (own, names[len(own):]):
        for row in rows:
            instance = row.instance(names)
            if instance is not None:
                crossing.by_destination = True
                return accept(row, instance, crossing)
    for row in rows:
        instances = {row.instance(netlist.locations(source)[:1]) for source in crossing.sources}
        if None not in instances and len(instances) == 1:
            return accept(row, instances.pop(), crossing)
    return None


def accept(row, instance, crossing):
    crossing.instance = instance
    if not domains_agree(row, crossing):
        row.mismatches.append(crossing)
    return row


def domains_agree(row, crossing):
    sources = domain_set(row.source)
    destinations = domain_set(row.dest)
    if destinations is not None and crossing.domain not in destinations:
        return False
    if sources is None:
        return True
    for tag in crossing.tags:
        if tag.startswith("pad:") or tag.startswith("async:"):
            if "pad" not in sources:
                return False
        elif tag not in sources:
            return False
    return True


# routed delays

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sdf(path, checks=None):
    """Interconnect arcs by sink pin, and cell arcs by cell, from an SDF file.
    With a dict for checks, also the hold time of each register input pin."""
    wires = {}
    arcs = collections.defaultdict(list)
    instance = None
    number = r"\(([-\d.]+):[-\d.]+:([-\d.]+)\)"
    wire_re = re.compile(r"\(INTERCONNECT (\S+) (\S+) %s %s\)" % (number, number))
    path_re = re.compile(r"\(IOPATH (\S+) (\S+) %s %s\)" % (number, number))
    check_re = re.compile(r"\(SETUPHOLD \((?:pos|neg)edge (\S+)\) \((?:pos|neg)edge (\S+)\) %s %s\)"
                          % (number, number))
    count = 0
    with open(path) as sdf:
        for line in sdf:
            line = line.strip()
            if line.startswith("(INTERCONNECT"):
                match = wire_re.match(line)
                if not match:
                    raise ValueError("%s: unparsed line %r" % (path, line))
                source = unescape(match.group(1)).rsplit("/", 1)
                sink = unescape(match.group(2)).rsplit("/", 1)
                low = min(float(match.group(3)), float(match.group(5))) / 1000
                high = max(float(match.group(4)), float(match.group(6))) / 1000
                wires[tuple(sink)] = (tuple(source), low, high)
                count += 1
            elif line.startswith("(INSTANCE"):
                instance = unescape(line[len("(INSTANCE"):-1].strip())
            elif line.startswith("(IOPATH"):
                match = path_re.match(line)
                if not match:
                    raise ValueError("%s: unparsed line %r" % (path, line))
                low = min(float(match.group(3)), float(match.group(5))) / 1000
                high = max(float(match.group(4)), float(match.group(6))) / 1000
                arcs[instance].append((match.group(1), match.group(2), low, high))
            elif line.startswith("(SETUPHOLD") and checks is not None:
                match = check_re.match(line)
                if not match:
                    raise ValueError("%s: unparsed line %r" % (path, line))
                key = (instance, unescape(match.group(1)))
                hold = float(match.group(6)) / 1000
                checks[key] = (unescape(match.group(2)), max(hold, checks.get(key, ("", hold))[1]))
    if not count:
        raise ValueError("%s: no interconnect delays" % path)
    return wires, arcs


def hold_arrivals(wires, arcs, checks, route):
    """Earliest arrival at every register input from flops on its own clock.

    Cell arcs take their minimum, interconnect its minimum or, as nextpnr's
    own hold analysis does, its maximum (route "max"). The launch counts from
    the clock buffer, so the clock pin's own wire delay is in the arrival; the
    capture clock pin's wire delay at its maximum is added to the hold time.
    A clock is known by the cell that drives the clock pin, which is the
    global buffer for each clock of the image. Returns {pin: (arrival,
    required)} for pins that such a path reaches."""
    launches, inputs = {}, collections.defaultdict(list)
    for cell, cell_arcs in arcs.items():
        for source, sink, low, high in cell_arcs:
            if source in CLOCK_PINS:
                clock = wires.get((cell, source))
                if clock is None:
                    launches[(cell, sink)] = (None, low)
                else:
                    launches[(cell, sink)] = (clock[0][0], low + (clock[1] if route == "min" else clock[2]))
            else:
                inputs[(cell, sink)].append((source, low))
    memo = {}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    def at_pin(pin, clock):
        key = (pin, clock)
        if key not in memo:
            memo[key] = None
            wire = wires.get(pin)
            if wire is not None:
                start = at_output(wire[0], clock)
                if start is not None:
                    memo[key] = start + (wire[1] if route == "min" else wire[2])
        return memo[key]

    def at_output(output, clock):
        if output in launches:
            launch_clock, delay = launches[output]
            return delay if launch_clock == clock else None
        best = None
        for source, delay in inputs.get(output, ()):
            arrival = at_pin((output[0], source), clock)
            if arrival is not None and (best is None or arrival + delay < best):
                best = arrival + delay
        return best

    result = {}
    for pin, (clock_pin, hold) in checks.items():
        clock = wires.get((pin[0], clock_pin))
        if clock is None:
            continue
        arrival = at_pin(pin, clock[0][0])
        if arrival is not None:
            result[pin] = (arrival, hold + clock[2])
    return result


CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "SCLK"}


class Routed:
    def __init__(self, netlist, wires, arcs):
        self.netlist = netlist
        self.wires = wires
        self.arcs = arcs
        self.inputs = collections.defaultdict(list)
        self.clocked = {}
        for cell, cell_arcs in arcs.items():
            for source, sink, low, high in cell_arcs:
                if source in CLOCK_PINS:
                    self.clocked[(cell, sink)] = (source, low, high)
                else:
                    self.inputs[(cell, sink)].append((source, low, high))
        self.memo = {}
        self.memories = {name for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_DPR16X4"}

        # Flops packed into I/O cells change their names, so their domain is
        # that of their clock buffer, known from the fabric flops it clocks.
        self.buffers = {}
        for (cell, port), (source, _, _) in wires.items():
            domain = netlist.domain_of.get(cell)
            if port == "CLK" and isinstance(domain, str):
                self.buffers.setdefault(source[0], domain)

        # output flops packed into I/O cells, by the pad they drive
        self.pads = {}
        ports = {}
        for bit, (driver, port) in netlist.driver.items():
            if driver == "pad":
                ports[bit] = port
        for name, info in netlist.module_ports.items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    ports[bit] = name if len(info["bits"]) == 1 else "%s[%d]" % (name, index)
        for name, cell in netlist.cells.items():
            if cell["type"] == "$_TBUF_":
                pad = ports.get(cell["connections"]["Y"][0])
                driver = netlist.driver.get(cell["connections"]["A"][0])
                if pad and driver:
                    self.pads[driver[0]] = pad
        for bit, pad in ports.items():
            driver = netlist.driver.get(bit)
            if driver and driver[0] != "pad":
                self.pads.setdefault(driver[0], pad)

    def source_domain(self, cell, port):
        """Launch tag of a routed cell output, from the netlist cell it came from."""
        netlist = self.netlist
        if "$DPRAM_COMB" in cell:
            cell = cell.split("$DPRAM_COMB")[0]
        if cell.endswith("$tr_io"):
            return "pad:" + re.sub(r"\[\d+\]$", "", cell[:-len("$tr_io")])
        domain = netlist.domain_of.get(cell)
        if isinstance(domain, tuple):
            wide = 36 in (int(netlist.cells[cell]["parameters"].get("DATA_WIDTH_A", "0"), 2),
                          int(netlist.cells[cell]["parameters"].get("DATA_WIDTH_B", "0"), 2))
            return domain[1] if wide or port.startswith("DOB") else domain[0]
        if domain is None and (cell, port) in self.clocked:
            clock = self.wires.get((cell, self.clocked[(cell, port)][0]))
            domain = self.buffers.get(clock[0][0]) if clock else None
        return domain

    def arrival(self, pin, tags):
        """(min, max, sources) arrival at a sink pin from launches tagged in tags."""
        key = (pin, tags)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        wire = self.wires.get(pin)
        result = None
        if wire is not None:
            (cell, port), low, high = wire
            start = self.start(cell, port, tags)
            if start is not None:
                result = (start[0] + low, start[1] + high, start[2])
        self.memo[key] = result
        return result

    def start(self, cell, port, tags):
        """Arrival at a cell output: clock to output at a launch, and through the
        cell from its inputs unless the output is a flop or a pad."""
        candidates = []
        memory = "$DPRAM_COMB" in cell
        pad = cell.endswith("$tr_io")
        if (cell, port) in self.clocked or memory or pad:
            if self.source_domain(cell, port) in tags:
                if (cell, port) in self.clocked:
                    low, high = self.clocked[(cell, port)][1:]
                elif pad:
                    low, high = 0.0, 0.0
                    for source, arc_low, arc_high in self.inputs.get((cell, port), ()):
                        low, high = arc_low, arc_high
                else:
                    # distributed RAM: write-clock-to-output time is not in the model
                    low, high = 0.0, 0.0
                candidates.append((low, high, {cell}))
            if not memory:
                return candidates[0] if candidates else None
        for source, low, high in self.inputs.get((cell, port), ()):
            arrival = self.arrival((cell, source), tags)
            if arrival is not None:
                candidates.append((arrival[0] + low, arrival[1] + high, arrival[2]))
        if not candidates:
            return None
        return (min(c[0] for c in candidates), max(c[1] for c in candidates),
                set().union(*(c[2] for c in candidates)))

    def sink_pin(self, cell, pin):
        """The routed pin of a netlist cell's input pin."""
        port = pin.split("[")[0]
        index = re.search(r"\[(\d+)\]", pin)
        candidates = [(cell, port)]
        if port == "DI":
            candidates.append((cell, "M"))
        if index:
            candidates.insert(0, (cell, "%s%s" % (port, index.group(1))))
        kind = self.netlist.cells[cell]["type"] if cell in self.netlist.cells else None
        if kind == "TRELLIS_DPR16X4":
            # write port of a distributed RAM: the RAMW slice, found by the
            # output it drives, and the write enable on the first LUT
            ramw = cell + "$RAMW_SLICE"
            target = {"DI": "WDO", "WAD": "WADO"}.get(port, "") + (index.group(1) if index else "")
            candidates = [(ramw, source) for source, sink, _, _ in self.arcs.get(ramw, ()) if sink == target]
            if port == "WRE":
                candidates = [(cell + "$DPRAM_COMB0", "WRE")]
        elif kind == "TRELLIS_FF" and cell in self.pads:
            io = self.pads[cell] + "$tr_io$IOL"
            candidates += [(io, {"DI": "TXDATA0"}.get(port, port))]
        for candidate in candidates:
            if candidate in self.wires:
                return candidate
        return None


def measure(netlist, table, routed):
    print("%-34s %-26s %5s %-17s %7s %7s  %s" % (
        "Crossing", "Instance", "Pins", "From -> to", "Max ns", "Skew ns", "Bound"))
    for row in table:
        groups = collections.OrderedDict()
        for crossing in row.endpoints:
            groups.setdefault(crossing.instance, []).append(crossing)
        for memory in row.memories:
            groups.setdefault(row.instance([memory]), [])
        for instance, crossings in groups.items():
            measure_group(row, instance, crossings, routed)


def measure_group(row, instance, crossings, routed):
    direction = "%s -> %s" % (
        ",".join(sorted({tag.split(":")[0] for c in crossings for tag in c.tags})) or "-",
        ",".join(sorted({c.domain for c in crossings})) or "-")
    if row.kind == "memory":
        print("%-34s %-26s %5s %-17s %7s %7s  %s" % (
            row.name[:34], short(instance), "-", direction, "-", "-", "inside the block RAM"))
        return
    lows, highs = [], []
    for crossing in crossings:
        pin = routed.sink_pin(crossing.cell, crossing.pin)
        if pin is None:
            fail("row '%s': %s.%s not found in the routed design" % (row.name, crossing.cell, crossing.pin))
            continue
        arrival = routed.arrival(pin, frozenset(crossing.tags))
        if arrival is None:
            fail("row '%s': no routed path into %s.%s from %s" % (
                row.name, crossing.cell, crossing.pin, ", ".join(sorted(crossing.tags))))
            continue
        crossing.delay = arrival
        lows.append(arrival[0])
        highs.append(arrival[1])
    if not highs:
        return
    worst = max(highs)
    skew = max(highs) - min(lows)
    verdict = ""
    if row.kind == "delay" and worst >= row.limit:
        verdict = " FAIL"
    if row.kind == "skew" and skew >= row.limit:
        verdict = " FAIL"
    if verdict:
        fail("row '%s' at %s: %s is %.2f ns against %s" % (
            row.name, instance, "delay" if row.kind == "delay" else "bit skew",
            worst if row.kind == "delay" else skew, row.bound_text))
    print("%-34s %-26s %5d %-17s %7.2f %7.2f  %s%s" % (
        row.name[:34], short(instance), len(highs), direction, worst, skew, row.bound_text, verdict))


def short(instance):
    instance = instance or "-"
    return instance if len(instance) <= 26 else ".." + instance[-24:]


def compare_report(pairs, path):
    """Check each routed figure against nextpnr's own arrival at the same pin.

    The report lists one arrival per launch domain without naming it, so the
    figure must equal one of them. Paths out of a distributed RAM have no
    counterpart there, because nextpnr has no write-clock arc for it."""
    report = json.load(open(path))
    timings = report.get("detailed_net_timings")
    if not timings:
        fail("%s has no detailed net timings" % path)
        return
    arrivals = collections.defaultdict(list)
    for net in timings:
        for endpoint in net["endpoints"]:
            arrivals[(endpoint["cell"], endpoint["port"])].append(endpoint["delay"][1])
    compared, missed = 0, []
    for crossing, pin in pairs:
        compared += 1
        if not any(abs(value - crossing.delay[1]) <= 0.002 for value in arrivals.get(pin, ())):
            missed.append((crossing, pin))
    if not compared:
        fail("%s: no crossing pin to compare" % path)
        return
    print("report.json: %d of %d crossing pins have the same arrival in nextpnr's own report" % (
        compared - len(missed), compared))
    for crossing, pin in missed[:5]:
        fail("%s.%s: %.3f ns here, %s in the report" % (
            pin[0], pin[1], crossing.delay[1], ", ".join("%.3f" % v for v in arrivals.get(pin, ())) or "none"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=("netlist", "routed"))
    parser.add_argument("doc")
    parser.add_argument("netlist")
    parser.add_argument("sdf", nargs="?")
    parser.add_argument("--report")
    parser.add_argument("--pins", help="write every measured pin with its sources to this file")
    args = parser.parse_args()

    table = read_table(args.doc)
    if not table:
        sys.exit(1)
    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError, KeyError) as error:
        fail("netlist: %s" % error)
        sys.exit(1)
    find_crossings(netlist, table)

    if args.mode == "netlist":
        for row in table:
            instances = sorted({c.instance for c in row.endpoints} | {row.instance([m]) for m in row.memories})
            print("%-34s %4d pins %3d RAMs  %s" % (row.name[:34], len(row.endpoints), len(row.memories),
                                                   ", ".join(short(i) for i in instances)))
    else:
        if not args.sdf:
            fail("routed mode needs the SDF of the routed seed")
            sys.exit(1)
        try:
            wires, arcs = read_sdf(args.sdf)
        except (OSError, ValueError) as error:
            fail("sdf: %s" % error)
            sys.exit(1)
        routed = Routed(netlist, wires, arcs)
        measure(netlist, table, routed)
        if args.pins:
            with open(args.pins, "w") as listing:
                for row in table:
                    for crossing in row.endpoints:
                        if crossing.delay is not None:
                            listing.write("%s\t%s\t%s.%s\t%.3f\t%.3f\t%s\n" % (
                                row.name, crossing.instance, crossing.cell, crossing.pin, crossing.delay[0],
                                crossing.delay[1], " ".join(sorted(crossing.delay[2]))))
        if args.report:
            pairs = [(c, routed.sink_pin(c.cell, c.pin)) for row in table for c in row.endpoints
                     if c.delay is not None and not any(s in routed.memories for s in c.sources)]
            compare_report(pairs, args.report)

    if failures:
        print("cdc_check: %d failure(s)" % len(failures))
        sys.exit(1)
    print("cdc_check: every crossing listed%s" % (" and within its bound" if args.mode == "routed" else ""))


if __name__ == "__main__":
    main()
