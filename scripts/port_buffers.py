#!/usr/bin/env python3
"""Checks that every top port wired straight to a lane pin meets a buffer inside the lane."""

import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([\w\\\[\]]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
BUFFER = re.compile(r"^(BUF|HB)")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        for direction, width, name in PORT.findall(text):
            if width:
                high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.pins = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, value in PIN.findall(body):
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    for index, net in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = net
                else:
                    pins[pin] = value
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                self.pins.setdefault(net, []).append((name, pin))


def output_pin(cell, pin):
    return pin in ("Y", "QN", "Q", "GCLK", "SN", "CON")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("lane")
    parser.add_argument("--lane-cell", default="bsp_lane")
    # The sign-off check judges clock ports itself.
    parser.add_argument("--clock", action="append", default=[], help="clock port name, without its index")
    arguments = parser.parse_args()

    top = Netlist(arguments.top)
    lane = Netlist(arguments.lane)
    if not top.ports or not lane.ports:
        print("FAIL: no ports read from %s" % (arguments.top if not top.ports else arguments.lane))
        return 1

    # Top ports whose net reaches a lane pin and nothing else
    checked = 0
    failures = []
    for port, direction in sorted(top.ports.items()):
        if port.split("[")[0] in arguments.clock:
            continue
        loads = top.pins.get(port, [])
        lane_pins = [(name, pin) for name, pin in loads if top.cells[name][0] == arguments.lane_cell]
        if len(loads) != 1 or len(lane_pins) != 1:
            continue
        instance, pin = lane_pins[0]
        if pin not in lane.ports:
            failures.append("%s: lane pin %s is not a port of the lane netlist" % (port, pin))
            continue
        if direction == "input":
            cells = [lane.cells[name][0] for name, _ in lane.pins.get(pin, [])]
            good = len(cells) == 1 and BUFFER.match(cells[0])
            seen = ", ".join(cells) or "nothing"
        else:
            drivers = [lane.cells[name][0] for name, cell_pin in lane.pins.get(pin, [])
                       if output_pin(lane.cells[name][0], cell_pin)]
            good = len(drivers) == 1 and BUFFER.match(drivers[0])
            seen = ", ".join(drivers) or "no driver"
        checked += 1
        if not good:
            failures.append("%s (%s/%s, %s): %s" % (port, instance, pin, direction, seen))

    for failure in failures:
        print("check: %s, no lone buffer at the lane pin WRONG" % failure)
    if checked == 0:
        print("FAIL: no top port reaches a lane pin alone")
        return 1
    if failures:
        print("FAIL: %d of %d ports wired to a lane pin meet no buffer inside the lane" % (len(failures), checked))
        return 1
    print("PASS: %d ports wired straight to a lane pin each meet one buffer inside the lane" % checked)
    return 0


if __name__ == "__main__":
    sys.exit(main())
