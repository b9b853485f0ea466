#!/usr/bin/env python3
"""Check an LPF against the capua_top ports and the Trellis I/O database.

Usage: check_pins.py LPF [--top capua_top.v] [--iodb iodb.json]
Prints one ERROR line per fault and exits 1 if there is any.
"""

import argparse
import json
import re
import sys

PACKAGE = "CABGA554"
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# planned VCCIO per bank; bank 8 is kept for configuration
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 3.3, 3: 3.3, 4: 3.3, 6: 2.5, 7: 2.5}
IO_VOLTAGE = {"LVCMOS25": 2.5, "LVCMOS33": 3.3}

# IOBUF attributes that nextpnr applies, and their allowed values
ATTRIBUTES = {"IO_TYPE": set(IO_VOLTAGE), "DRIVE": {"4", "8", "12", "16"},
              "SLEWRATE": {"FAST", "SLOW"}, "PULLMODE": {"UP", "DOWN", "NONE"}}

# clocks deskewed by a PLL must enter on that PLL's true input pin
PLL_INPUTS = {"clk_ref_25": ("LLC_GPLL0T_IN", "W2"), "usb_clk": ("URC_GPLL0T_IN", "C25")}

# clocks from the PHYs must enter on a primary clock input
PCLK_INPUTS = {"eth0_rxc": "N6", "eth1_rxc": "H2"}

# forwarded clocks and a signal of the group they clock
FORWARDED = {"sd0_clk": "sd0_cke", "sd1_clk": "sd1_cke",
             "eth0_txc": "eth0_tx_ctl", "eth1_txc": "eth1_tx_ctl"}

CLOCKS = {
    ("PORT", "clk_ref_25"): 25.0, ("PORT", "usb_clk"): 100.0,
    ("PORT", "eth0_rxc"): 125.0, ("PORT", "eth1_rxc"): 125.0,
    ("NET", "clk_root"): 100.0, ("NET", "clk_core"): 50.0,
    ("NET", "clk_tx"): 125.0, ("NET", "clk_tx90"): 125.0,
    ("NET", "clk_sdram0"): 133.333, ("NET", "clk_sdram0_shift"): 133.333,
    ("NET", "clk_sdram1"): 133.333, ("NET", "clk_sdram1_shift"): 133.333,
    ("NET", "clk_usb"): 100.0,
}

errors = []


def error(text):
    errors.append(text)
    print(f"ERROR: {text}")


def top_ports(path):
    text = open(path).read()
    start = text.find("module capua_top")
    end = text.find(");", start)
    if start < 0 or end < 0:
        error(f"{path}: no capua_top header")
        return {}
    ports = {}
    port_re = re.compile(r"^(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?$")
    for line in text[start:end].splitlines()[1:]:
        line = line.split("//")[0].strip()
        if not line:
            continue
        m = port_re.match(line)
        if not m:
            error(f"{path}: cannot parse port line '{line}'")
            continue
        name = m.group(5)
        if m.group(2):
            high, low = int(m.group(3)), int(m.group(4))
            for i in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{i}]"] = m.group(1)
        else:
            ports[name] = m.group(1)
    return ports


def parse_lpf(path):
    locate, iobuf, freq = {}, {}, {}
    text = re.sub(r"#[^\n]*", "", open(path).read())
    statements = [s.strip() for s in text.split(";")]
    if statements and statements[-1] == "":
        statements.pop()
    loc_re = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')
    io_re = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((\s+\w+=\w+)*)$')
    freq_re = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ$')
    for s in statements:
        s = " ".join(s.split())
        m = loc_re.match(s)
        if m:
            if m.group(1) in locate:
                error(f"{m.group(1)}: more than one LOCATE")
            locate[m.group(1)] = m.group(2)
            continue
        m = io_re.match(s)
        if m:
            if m.group(1) in iobuf:
                error(f"{m.group(1)}: more than one IOBUF")
            iobuf[m.group(1)] = dict(a.split("=") for a in m.group(2).split())
            continue
        m = freq_re.match(s)
        if m:
            freq[(m.group(1), m.group(2))] = float(m.group(3))
            continue
        error(f"unparsed statement '{s}'")
    return locate, iobuf, freq


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("--top", default="rtl/top/capua_top.v")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args()

    iodb = json.load(open(args.iodb))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    package = {}
    for pin, loc in iodb["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        package[pin] = (m["bank"], m.get("function", ""))

    ports = top_ports(args.top)
    locate, iobuf, freq = parse_lpf(args.lpf)

    # every port placed and typed, nothing else
    for port in sorted(ports):
        if port not in locate:
            error(f"{port}: no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            error(f"{port}: no IO_TYPE")
    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            error(f"{name}: constrained but not a port of capua_top")
    for name, attrs in sorted(iobuf.items()):
        for key, value in sorted(attrs.items()):
            if value not in ATTRIBUTES.get(key, ()):
                error(f"{name}: attribute {key}={value} is not one nextpnr applies")
        if ports.get(name) == "input" and "DRIVE" in attrs:
            error(f"{name}: DRIVE on an input")

    # pins exist, are used once, and sit in a bank of the right voltage
    owner = {}
    for name, pin in sorted(locate.items()):
        if pin in owner:
            error(f"{pin}: used by {owner[pin]} and {name}")
        owner[pin] = name
        if pin not in package:
            error(f"{name}: pin {pin} is not in {PACKAGE}")
            continue
        bank, _ = package[pin]
        if bank not in BANK_VCCIO:
            error(f"{name}: pin {pin} is in bank {bank}, kept for configuration")
            continue
        iotype = iobuf.get(name, {}).get("IO_TYPE")
        if iotype is not None and IO_VOLTAGE.get(iotype) != BANK_VCCIO[bank]:
            error(f"{name}: {iotype} in bank {bank} planned at {BANK_VCCIO[bank]} V")

    # clock pins
    for name, (function, planned) in PLL_INPUTS.items():
        pin = locate.get(name)
        if pin in package and (package[pin][1] != function or pin != planned):
            error(f"{name}: on {pin} ({package[pin][1] or 'no function'}), needs {function} at {planned}")
    for name, planned in PCLK_INPUTS.items():
        pin = locate.get(name)
        if pin in package and (not package[pin][1].startswith("PCLKT") or pin != planned):
            error(f"{name}: on {pin} ({package[pin][1] or 'no function'}), needs a PCLK input at {planned}")
    for name, partner in FORWARDED.items():
        pin, other = locate.get(name), locate.get(partner)
        if pin in package and other in package:
            if package[pin][1]:
                error(f"{name}: forwarded clock on {pin}, a {package[pin][1]} pin")
            if package[pin][0] != package[other][0]:
                error(f"{name}: in bank {package[pin][0]}, its group is in bank {package[other][0]}")

    # clock constraints
    for key, mhz in sorted(CLOCKS.items()):
        if key not in freq:
            error(f"{key[1]}: no FREQUENCY {key[0]}")
        elif abs(freq[key] - mhz) > 0.01:
            error(f"{key[1]}: FREQUENCY {freq[key]} MHz, planned {mhz} MHz")

    if errors:
        print(f"{len(errors)} errors in {args.lpf}")
        sys.exit(1)
    print(f"OK: {len(ports)} port bits on {len(owner)} pins, {len(freq)} clock constraints")


if __name__ == "__main__":
    main()
