#!/usr/bin/env python3
"""Check the reset-domain crossings of a synthesized netlist against their table.

Usage:
  rdc_check.py DOC NETLIST

DOC is the reStructuredText file with the reset-domain crossing table
(doc/clocks_resets.rst) and NETLIST the yosys JSON after synth_ecp5. Exits 1
on a finding that no row covers, on a row that covers none, and on a table,
netlist cell or net that cannot be read.
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cdc_check import MADE_UP, declared_input  # noqa: E402

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


# cells that carry no data or reset
IGNORED = {"$scopeinfo", "CLKDIVF", "ECLKSYNCB", "DCCA", "DCSC", "$_TBUF_"}

LUT_INPUTS = ("A", "B", "C", "D")
CARRY_INPUTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")


def parameter(cell, name, default=None):
    value = cell["parameters"].get(name, default)
    return value.strip() if isinstance(value, str) else value


def bits_value(text, width):
    """Integer of a yosys parameter given as a binary string."""
    if isinstance(text, int):
        return text
    if not re.fullmatch(r"[01]+", text or ""):
        raise ValueError("parameter %r is not a binary constant" % text)
    return int(text, 2) & ((1 << width) - 1)


def lut_sensitivity(init, constants):
    """For each LUT input, the pairs (a, b) such that the input at a can make
    the output b: some setting of the other inputs gives b with the input at a
    and not b with it at the other value. Inputs tied to a constant keep it."""
    result = {}
    for index, name in enumerate(LUT_INPUTS):
        if name in constants:
            continue
        pairs = set()
        for address in range(16):
            if (address >> index) & 1:
                continue
            if any(((address >> i) & 1) != constants[n] for i, n in enumerate(LUT_INPUTS) if n in constants):
                continue
            low = (init >> address) & 1
            high = (init >> (address | (1 << index))) & 1
            if low != high:
                pairs.add((0, low))
                pairs.add((1, high))
        result[name] = pairs
    return result


class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        tops = [name for name, module in design["modules"].items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise ValueError("%s: %d top modules" % (path, len(tops)))
        module = design["modules"][tops[0]]
        self.cells = module["cells"]

        # An input port of an instance only aliases the net of its driver.
        self.names = collections.defaultdict(list)
        self.declared = set()
        for name, net in module["netnames"].items():
            src = net.get("attributes", {}).get("src", "")
            if "." in name and declared_input(src):
                continue
            regs = declared_reg(src)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    full = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
                    self.names[bit].append(full)
                    if regs:
                        self.declared.add(full)

        self.driver = {}
        for port, info in module["ports"].items():
            if info["direction"] in ("input", "inout"):
                for index, bit in enumerate(info["bits"]):
                    if isinstance(bit, int):
                        self.driver[bit] = ("pad", port if len(info["bits"]) == 1 else "%s[%d]" % (port, index))
        for name, cell in self.cells.items():
            if cell["type"] not in IGNORED | {"TRELLIS_FF", "LUT4", "CCU2C", "DP16KD", "TRELLIS_DPR16X4",
                                              "IDDRX1F", "ODDRX1F", "EHXPLLL"}:
                raise ValueError("cell %s of type %s is not modelled" % (name, cell["type"]))
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)

        self.sensitivity = {}
        self.passing = {}
        self.asserted = {}
        self.domains = {}
        self.register_names = {}
        self.scopes = None
        self.users = None

    # connections

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port)
        if not bits:
            return "0"
        if len(bits) != 1:
            raise ValueError("%s.%s is %d bits wide" % (cell, port, len(bits)))
        return bits[0]

    def fanin(self, bit):
        """Input bits of the logic that drives a bit, for a LUT, carry or
        distributed RAM read; None when the bit is launched by a register,
        RAM, pad or PLL."""
        source = self.driver.get(bit)
        if source is None:
            raise ValueError("net %s has no driver" % self.best_name(bit))
        cell, port = source
        if cell == "pad":
            return None
        kind = self.cells[cell]["type"]
        connections = self.cells[cell]["connections"]
        if kind == "LUT4":
            return [connections[p][0] for p in LUT_INPUTS if p in connections]
        if kind == "CCU2C":
            return [connections[p][0] for p in CARRY_INPUTS if p in connections]
        if kind == "TRELLIS_DPR16X4":
            return list(connections["RAD"])
        return None

    def best_name(self, bit):
        names = [n for n in self.names.get(bit, ()) if not MADE_UP.search(n)] or self.names.get(bit) \
            or ["net%d" % bit]
        return min(names, key=lambda n: (n.count("."), len(n), n))

    # flops

    def clear(self, cell):
        """(lsr bit, active level, clear value, asynchronous) of a flop or DDR
        register, or None when it has no reset."""
        info = self.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_FF":
            lsr = self.pin(cell, "LSR")
            if not isinstance(lsr, int):
                if lsr not in ("0", "x"):
                    raise ValueError("flop %s has its reset tied to %s" % (cell, lsr))
                return None
            active = 0 if parameter(info, "LSRMUX", "LSR") == "INV" else 1
            value = 1 if parameter(info, "REGSET", "RESET") == "SET" else 0
            mode = parameter(info, "SRMODE", "LSR_OVER_CE")
            if mode not in ("ASYNC", "LSR_OVER_CE"):
                raise ValueError("flop %s has SRMODE %s" % (cell, mode))
            return lsr, active, value, mode == "ASYNC"
        if kind in ("IDDRX1F", "ODDRX1F"):
            lsr = self.pin(cell, "RST")
            if not isinstance(lsr, int):
                if lsr not in ("0", "x"):
                    raise ValueError("DDR register %s has its reset tied to %s" % (cell, lsr))
                return None
            return lsr, 1, 0, True
        return None

    def domain(self, cell):
        """Reset sources of a register: everything that can assert its reset.
        Empty for a register without reset."""
        if cell not in self.domains:
            clear = self.clear(cell)
            self.domains[cell] = frozenset() if clear is None else self.sources(clear[0], clear[1])
        return self.domains[cell]

    def async_domain(self, cell):
        clear = self.clear(cell)
        if clear is None or not clear[3]:
            return None
        return self.domain(cell)

    # reset sources

    def sources(self, bit, value):
        """Reset sources that can drive a bit to a value: pads, PLL lock
        outputs and registers that launch the value themselves. A register
        that only passes on its own clear (the stages of a reset synchronizer
        and their copies) stands for the sources of that clear."""
        if not isinstance(bit, int):
            return frozenset()
        key = (bit, value)
        if key in self.asserted:
            return self.asserted[key]
        self.asserted[key] = frozenset()
        cell, port = self.driver.get(bit, (None, None))
        if cell is None:
            raise ValueError("net %s has no driver" % self.best_name(bit))
        found = set()
        if cell == "pad":
            found.add(("pin", port))
        else:
            kind = self.cells[cell]["type"]
            if kind == "LUT4":
                for name, pairs in self.lut(cell).items():
                    for (level, result) in pairs:
                        if result == value:
                            found |= self.sources(self.pin(cell, name), level)
            elif kind == "CCU2C":
                for name in CARRY_INPUTS:
                    if name in self.cells[cell]["connections"]:
                        found |= self.sources(self.pin(cell, name), 0) | self.sources(self.pin(cell, name), 1)
            elif kind == "EHXPLLL":
                found.add(("lock", self.best_name(bit)))
            elif kind in ("TRELLIS_FF", "IDDRX1F"):
                found |= self.register_sources(cell, value)
            elif kind in ("DP16KD", "TRELLIS_DPR16X4"):
                found.add(("ram", cell))
            else:
                raise ValueError("reset path through %s (%s) is not modelled" % (cell, kind))
        result = frozenset(found)
        self.asserted[key] = result
        return result

    def register_sources(self, cell, value):
        clear = self.clear(cell)
        cleared = clear is not None and clear[3] and value == clear[2]
        found = set(self.sources(clear[0], clear[1])) if cleared else set()
        if not (cleared and self.passes(cell)):
            found.add(("flop", cell))
        return frozenset(found)

    def passes(self, cell):
        """True when a register takes its clear value only from its own clear,
        directly or through flops of its own domain that do the same, as the
        stages of a reset synchronizer and the copies of its output do."""
        if cell in self.passing:
            return self.passing[cell]
        self.passing[cell] = True
        clear = self.clear(cell)
        enable = self.cells[cell]["connections"].get("CE", ["1"])[0]
        result = clear is not None and clear[3] and self.cells[cell]["type"] == "TRELLIS_FF" \
            and (enable == "1" or parameter(self.cells[cell], "CEMUX", "CE") == "1")
        if result:
            data = self.pin(cell, "DI")
            leaves = self.leaves(data, clear[2]) if isinstance(data, int) else set()
            for leaf, level in leaves or ():
                source = self.driver.get(leaf, ("pad", None))[0] if isinstance(leaf, int) else None
                if source == cell:
                    continue
                if source is None or source == "pad" or self.cells[source]["type"] != "TRELLIS_FF":
                    result = False
                    break
                other = self.clear(source)
                if other is None or not other[3] or other[2] != level \
                        or not self.domain(source) <= self.domain(cell) or not self.passes(source):
                    result = False
                    break
            if leaves is None:
                result = False
        self.passing[cell] = result
        return result

    def leaves(self, bit, value, limit=64):
        """(leaf bit, level) pairs that can drive a bit to a value through
        LUTs and carries, or None when the cone is larger than limit."""
        found, seen, stack = set(), set(), [(bit, value)]
        while stack:
            current, level = stack.pop()
            if (current, level) in seen:
                continue
            seen.add((current, level))
            if len(seen) > limit:
                return None
            cell = self.driver.get(current, (None, None))[0]
            kind = self.cells[cell]["type"] if cell not in (None, "pad") else None
            if kind == "LUT4":
                for name, pairs in self.lut(cell).items():
                    for (input_level, result) in pairs:
                        if result == level:
                            stack.append((self.pin(cell, name), input_level))
            elif kind == "CCU2C":
                return None
            else:
                found.add((current, level))
        return found

    def lut(self, cell):
        if cell not in self.sensitivity:
            info = self.cells[cell]
            constants = {}
            for name in LUT_INPUTS:
                bit = info["connections"].get(name, ["0"])[0]
                if not isinstance(bit, int):
                    constants[name] = 1 if bit == "1" else 0
            init = bits_value(parameter(info, "INIT"), 16)
            self.sensitivity[cell] = lut_sensitivity(init, constants)
        return self.sensitivity[cell]

    # names

    def register(self, cell):
        """Name of the register group that a flop or RAM belongs to: the RTL
        name without bit or element indices. A flop whose output net lost its
        RTL name in synthesis is named by its instance and the line of the
        block that assigns it."""
        if cell in self.register_names:
            return self.register_names[cell]
        info = self.cells[cell]
        if info["type"] in ("DP16KD", "TRELLIS_DPR16X4"):
            name = re.sub(r"(\.\d+)+$", "", cell)
        else:
            name = self.rtl_name(cell)
            if name is None:
                src = info.get("attributes", {}).get("src", "").split("|")[0]
                match = re.match(r"(?:.*/)?([^/:]+):(\d+)\.", src)
                line = self.block_register(src) or ("(%s:%s)" % match.groups() if match else "(%s)" % cell)
                instance = self.instance(cell, src.split(":")[0])
                name = "%s.%s" % (instance, line) if instance else line
            name = re.sub(r"(\[\d+\])+$", "", name)
        self.register_names[cell] = name
        return name

    def rtl_name(self, cell):
        """RTL name of a flop's output, preferring a declared reg, or None."""
        info = self.cells[cell]
        port = "Q" if "Q" in info["connections"] else "Q0"
        nets = [n for n in self.names.get(self.pin(cell, port), []) if not MADE_UP.search(n)]
        regs = [n for n in nets if n in self.declared]
        if not nets:
            return None
        return re.sub(r"(\[\d+\])+$", "", min(regs or nets, key=lambda n: (-n.count("."), len(n), n)))

    def instance(self, cell, path):
        """Instance of a flop without an RTL name. It is the one instance of
        the module that holds its block or, among several, the one that shares
        the most levels of hierarchy with the named nets around the flop and
        with the named flops on its reset net. When that cannot tell them
        apart, their common parent."""
        if self.scopes is None:
            self.scopes = collections.defaultdict(list)
            for name, info in self.cells.items():
                if info["type"] == "$scopeinfo":
                    module = info.get("attributes", {}).get("module_src", "").split(":")[0]
                    self.scopes[module].append(name)
            self.users = collections.defaultdict(list)
            for name, info in self.cells.items():
                for port, bits in info["connections"].items():
                    for bit in bits:
                        if isinstance(bit, int):
                            self.users[bit].append(name)
        candidates = self.scopes.get(path) or [c for module in self.scopes.values() for c in module]
        if len(candidates) == 1:
            return candidates[0]

        names = []
        reset = self.clear(cell)
        if reset is not None:
            for other in self.users.get(reset[0], ()):
                if "Q" in self.cells[other]["connections"]:
                    names.extend(self.names.get(self.pin(other, "Q"), ()))
        seen, frontier = {cell}, [cell]
        for _ in range(2):
            following = []
            for current in frontier:
                for bits in self.cells[current]["connections"].values():
                    for bit in bits:
                        if not isinstance(bit, int) or len(self.users.get(bit, ())) > 30:
                            continue
                        names.extend(self.names.get(bit, ()))
                        for user in self.users[bit]:
                            if user not in seen and self.cells[user]["type"] in ("LUT4", "CCU2C"):
                                seen.add(user)
                                following.append(user)
            frontier = following

        # a name adds one to a candidate for every level of hierarchy they share
        prefixes = collections.Counter()
        for name in names:
            if not MADE_UP.search(name):
                parts = tuple(name.split(".")[:-1])
                prefixes.update(parts[:depth] for depth in range(1, len(parts) + 1))
        levels = {c: tuple(c.split(".")) for c in candidates}
        score = {c: sum(prefixes[path[:depth]] for depth in range(1, len(path) + 1)) for c, path in levels.items()}
        best = max(score.values())
        tied = [c for c in candidates if score[c] == best]
        if len(tied) == 1:
            return tied[0]
        common = []
        for level in zip(*(levels[c] for c in tied)):
            if len(set(level)) > 1:
                break
            common.append(level[0])
        return ".".join(common)

    def block_register(self, src):
        """The register that a block assigns, when it assigns only one."""
        match = re.match(r"([^|:]+):(\d+)\.\d+-(\d+)\.", src)
        if not match:
            return None
        lines = source_lines(match.group(1))[int(match.group(2)) - 1:int(match.group(3))]
        assigned = set(re.findall(r"(\w+)\s*(?:\[[^\]]*\])*\s*<=", "\n".join(lines)))
        return assigned.pop() if len(assigned) == 1 else None

    def source_name(self, source):
        kind, name = source
        if kind in ("flop", "ram"):
            return self.register(name) + ("" if kind == "ram" else self.bit_suffix(name))
        return name

    def bit_suffix(self, cell):
        """Bit index of a flop, for naming reset sources."""
        nets = [n for n in self.names.get(self.pin(cell, "Q"), []) if not MADE_UP.search(n)]
        base = self.register(cell)
        for net in nets:
            if net.startswith(base + "["):
                return net[len(base):]
        return ""


SOURCE_LINES = {}


def source_lines(path):
    if path not in SOURCE_LINES:
        try:
            SOURCE_LINES[path] = open(path).read().splitlines()
        except OSError:
            SOURCE_LINES[path] = []
    return SOURCE_LINES[path]


def declared_reg(src):
    """True when a net's declaration line declares a reg."""
    match = re.match(r"([^|:]+):(\d+)\.", src)
    if not match:
        return False
    lines = source_lines(match.group(1))
    line = int(match.group(2))
    return 0 < line <= len(lines) and re.match(r"\s*(\(\*.*?\*\)\s*)?(output\s+)?reg\b", lines[line - 1]) is not None


# loaders

def loader_pins(netlist):
    """(cell, pin, bit, control) of every register input that loads data,
    where control marks the write enables of a RAM. A synchronous reset
    counts as data."""
    for cell, info in netlist.cells.items():
        kind = info["type"]
        connections = info["connections"]
        if kind == "TRELLIS_FF":
            clear = netlist.clear(cell)
            ports = ["DI", "CE", "M"] + (["LSR"] if clear is not None and not clear[3] else [])
            for port in ports:
                bit = connections.get(port, ["0"])[0]
                if isinstance(bit, int):
                    yield cell, port, bit, False
        elif kind == "ODDRX1F":
            for port in ("D0", "D1"):
                bit = connections[port][0]
                if isinstance(bit, int):
                    yield cell, port, bit, False
        elif kind == "TRELLIS_DPR16X4":
            for port in ("DI", "WAD", "WRE"):
                for index, bit in enumerate(connections.get(port, [])):
                    if isinstance(bit, int):
                        yield cell, "%s[%d]" % (port, index), bit, port == "WRE"
        elif kind == "DP16KD":
            # in the 36-bit mode the write port takes its upper data on DIB
            wide = 36 in (int(info["parameters"].get("DATA_WIDTH_A", "0"), 2),
                          int(info["parameters"].get("DATA_WIDTH_B", "0"), 2))
            for side in "AB":
                if not [b for b in connections.get("WE" + side, []) if b != "0"]:
                    continue
                pattern = r"(AD|WE|CE|CS|OCE|RST)%s|DI%s" % (side, "" if wide else side)
                for port, bits in connections.items():
                    if info["port_directions"].get(port) == "input" and re.match(pattern, port):
                        for bit in bits:
                            if isinstance(bit, int):
                                yield cell, port, bit, port.startswith(("WE", "CE", "CS"))


class Tracer:
    """Reset domains whose registers reach each net through LUTs, carries and
    the read path of distributed RAMs, one bit of a mask per domain. A source
    is a register with an asynchronous clear, and its domain is the set of
    sources of that clear."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.domain_ids = {}
        self.domain_list = []
        self.inputs = {}
        self.consumers = None
        self.loads = None
        launch = {}
        for cell, info in netlist.cells.items():
            kind = info["type"]
            connections = info["connections"]
            if kind in ("TRELLIS_FF", "IDDRX1F"):
                domain = netlist.async_domain(cell)
                if domain:
                    if domain not in self.domain_ids:
                        self.domain_ids[domain] = len(self.domain_list)
                        self.domain_list.append(domain)
                    ident = self.domain_ids[domain]
                    for port in ("Q", "Q0", "Q1"):
                        for bit in connections.get(port, []):
                            if isinstance(bit, int):
                                launch[bit] = (cell, ident)
            elif kind in ("LUT4", "CCU2C", "TRELLIS_DPR16X4"):
                for port, bits in connections.items():
                    if info["port_directions"].get(port) == "output":
                        for bit in bits:
                            if isinstance(bit, int):
                                self.inputs[bit] = [b for b in netlist.fanin(bit) if isinstance(b, int)]

        for feeds in list(self.inputs.values()):
            for bit in feeds:
                if bit not in netlist.driver:
                    raise ValueError("net %s has no driver" % netlist.best_name(bit))

        # one mask bit per reset domain
        self.launch = {bit: 1 << ident for bit, (cell, ident) in launch.items()}
        self.source_of = {bit: cell for bit, (cell, ident) in launch.items()}
        self.masks = self.propagate()

    def sources(self, bit, mask):
        """Registers of the domains in mask whose output reaches a bit."""
        found, seen, stack = set(), set(), [bit]
        while stack:
            current = stack.pop()
            if current in seen or not self.masks.get(current, 0) & mask:
                continue
            seen.add(current)
            if self.launch.get(current, 0) & mask:
                found.add(self.source_of[current])
            stack.extend(self.inputs.get(current, ()))
        return found

    def loader_domain(self, cell, pins):
        """Resets of a loading register: those of its asynchronous clear. A
        RAM has no clear, and its contents matter only to the registers that
        read them, so it takes the resets common to the registers that load
        its read data, or, when no register with a clear does, those common
        to the sources of its write enables. None for a register without an
        asynchronous clear, which is not checked."""
        netlist = self.netlist
        own = netlist.async_domain(cell)
        if own is not None:
            return own
        info = netlist.cells[cell]
        if info["type"] not in ("DP16KD", "TRELLIS_DPR16X4"):
            return None
        readers = self.readers([bit for port, bits in info["connections"].items()
                                if info["port_directions"].get(port) == "output"
                                for bit in bits if isinstance(bit, int)])
        domains = [netlist.async_domain(reader) for reader in readers]
        domains = [domain for domain in domains if domain is not None]
        if not domains:
            mask = 0
            for pin, bit, control in pins:
                if control:
                    mask |= self.masks.get(bit, 0)
            domains = [self.domain_list[ident] for ident in bits_of(mask)]
        return frozenset.intersection(*domains) if domains else None

    def readers(self, bits):
        """Registers that load, through logic, from any of the bits."""
        if self.consumers is None:
            self.consumers = collections.defaultdict(list)
            for output, feeds in self.inputs.items():
                for feed in feeds:
                    self.consumers[feed].append(output)
            self.loads = collections.defaultdict(list)
            for cell, pin, bit, control in loader_pins(self.netlist):
                self.loads[bit].append(cell)
        found, seen, stack = set(), set(), list(bits)
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found.update(self.loads.get(current, ()))
            stack.extend(self.consumers.get(current, ()))
        return found

    def propagate(self):
        """Masks of every net, one pass over the strongly connected components
        of the fan-in graph in the order that puts fan-in first."""
        masks = {}
        index, low, on_stack, stack = {}, {}, set(), []
        counter = 0
        for root in list(self.inputs) + list(self.launch):
            if root in index:
                continue
            work = [(root, iter(self.inputs.get(root, ())))]
            index[root] = low[root] = counter
            counter += 1
            stack.append(root)
            on_stack.add(root)
            while work:
                node, children = work[-1]
                advanced = False
                for child in children:
                    if child not in index:
                        index[child] = low[child] = counter
                        counter += 1
                        stack.append(child)
                        on_stack.add(child)
                        work.append((child, iter(self.inputs.get(child, ()))))
                        advanced = True
                        break
                    if child in on_stack:
                        low[node] = min(low[node], index[child])
                if advanced:
                    continue
                work.pop()
                if work:
                    parent = work[-1][0]
                    low[parent] = min(low[parent], low[node])
                if low[node] == index[node]:
                    component = []
                    while True:
                        member = stack.pop()
                        on_stack.discard(member)
                        component.append(member)
                        if member == node:
                            break
                    mask = 0
                    for member in component:
                        mask |= self.launch.get(member, 0)
                        for feed in self.inputs.get(member, ()):
                            mask |= masks.get(feed, 0)
                    for member in component:
                        masks[member] = mask
        return masks


def bits_of(mask):
    while mask:
        lowest = mask & -mask
        yield lowest.bit_length() - 1
        mask ^= lowest


def find(netlist):
    """Findings as {(loader, source, extra): pins}, and the number of
    registers without an asynchronous clear that load from a cleared flop."""
    tracer = Tracer(netlist)
    loaders = collections.defaultdict(list)
    for cell, pin, bit, control in loader_pins(netlist):
        loaders[cell].append((pin, bit, control))

    foreign = {}
    findings = collections.defaultdict(set)
    extras = {}
    unchecked = 0
    for cell, pins in loaders.items():
        own = tracer.loader_domain(cell, pins)
        if own is None:
            unchecked += any(tracer.masks.get(bit, 0) for _, bit, _ in pins)
            continue
        if own not in foreign:
            foreign[own] = sum(1 << ident for ident, domain in enumerate(tracer.domain_list)
                               if not domain <= own)
        for pin, bit, _ in pins:
            reached = tracer.masks.get(bit, 0) & foreign[own]
            if not reached:
                continue
            for source in tracer.sources(bit, reached):
                domain = netlist.async_domain(source)
                if (domain, own) not in extras:
                    extras[(domain, own)] = tuple(sorted(netlist.source_name(s) for s in domain - own))
                findings[(netlist.register(cell), netlist.register(source), extras[(domain, own)])].add((cell, pin))
    return findings, tracer, unchecked


# table

def glob_body(glob):
    # only * and ? are wildcards, because register names carry [] literally
    return "".join("[^.]*" if c == "*" else "[^.]" if c == "?" else re.escape(c) for c in glob)


class Row:
    def __init__(self, loaders, sources, extra, reason):
        self.text = loaders.replace("``", "")
        # a register glob also names every register below an instance it matches
        self.loaders = [re.compile(r"%s(?:$|[.\[])" % glob_body(g)) for g in split_list(loaders)]
        self.sources = [re.compile(r"%s(?:$|[.\[])" % glob_body(g)) for g in split_list(sources)]
        self.extra = [re.compile(r"%s$" % glob_body(g)) for g in split_list(extra)]
        self.reason = reason
        self.matched = 0

    def covers(self, loader, source, extra):
        return any(p.match(loader) for p in self.loaders) and any(p.match(source) for p in self.sources) \
            and all(any(p.match(name) for p in self.extra) for name in extra)


def split_list(text):
    return [item for item in re.split(r"[\s,]+", text.replace("``", "")) if item]


def read_table(path):
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        if re.match(r"^=+( +=+)+$", line) and index + 1 < len(lines) \
                and re.match(r"Loader\s+Source\s+Extra resets\s+Reason\s*$", lines[index + 1]):
            break
    else:
        fail("%s: no reset-domain crossing table (Loader, Source, Extra resets, Reason)" % path)
        return None
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[index])]
    if len(spans) != 4:
        fail("%s: the reset-domain crossing table has %d columns, not 4" % (path, len(spans)))
        return None
    spans[-1] = (spans[-1][0], 10000)
    if not re.match(r"^=+( +=+)+$", lines[index + 2]):
        fail("%s: the reset-domain crossing table has no header rule" % path)
        return None
    rows, fields = [], None
    for number, line in enumerate(lines[index + 3:], index + 4):
        if re.match(r"^=+( +=+)+$", line):
            break
        if not line.strip():
            continue
        for start, end in spans[:-1]:
            if len(line) > end and line[end] != " ":
                fail("%s:%d: text across a column edge" % (path, number))
        cells = [line[start:end].strip() for start, end in spans]
        if cells[0]:
            fields = cells
            rows.append(fields)
        elif fields is None:
            fail("%s:%d: continuation line before the first row" % (path, number))
        else:
            for column, text in enumerate(cells):
                if text:
                    fields[column] = (fields[column] + " " + text).strip()
    else:
        fail("%s: the reset-domain crossing table has no closing rule" % path)
        return None
    table = []
    for fields in rows:
        if not all(fields[:2]) or not fields[3]:
            fail("%s: row '%s' lacks a source or a reason" % (path, fields[0]))
            continue
        table.append(Row(*fields))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("doc")
    parser.add_argument("netlist")
    args = parser.parse_args()

    table = read_table(args.doc)
    if table is None:
        sys.exit(1)
    try:
        netlist = Netlist(args.netlist)
        findings, tracer, unchecked = find(netlist)
    except (OSError, ValueError, KeyError) as error:
        fail("netlist: %s" % error)
        sys.exit(1)

    print("%d reset domains with an asynchronous clear:" % len(tracer.domain_list))
    for text in sorted(", ".join(sorted(netlist.source_name(s) for s in domain)) for domain in tracer.domain_list):
        print("  " + text)
    print("%d register(s) without an asynchronous clear load from a cleared flop and are not checked"
          % unchecked)
    listed = 0
    for (loader, source, extra), pins in sorted(findings.items()):
        rows = [row for row in table if row.covers(loader, source, extra)]
        for row in rows[:1]:
            row.matched += 1
        verdict = "listed" if rows else "UNLISTED"
        print("%-8s %s <- %s (%s) %d pin(s)" % (verdict, loader, source, ", ".join(extra), len(pins)))
        if rows:
            listed += 1
    unlisted = len(findings) - listed
    if unlisted:
        fail("%d of %d finding(s) are not in the table" % (unlisted, len(findings)))
    for row in table:
        if not row.matched:
            fail("row '%s': no finding matches it" % row.text)
    if failures:
        print("rdc_check: %d failure(s)" % len(failures))
        sys.exit(1)
    print("rdc_check: %d finding(s), every one listed" % len(findings))


if __name__ == "__main__":
    main()
