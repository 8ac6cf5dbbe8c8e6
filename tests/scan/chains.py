#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes their lengths for the shift testbench."""

import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CHAIN_LINE = re.compile(r"^Scan chain (\d+): (\d+) flops")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, value in PIN.findall(body):
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    # concatenations list the high bit first
                    for index, net in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = net
                        self.loads.setdefault(net, []).append((name, "%s[%d]" % (pin, index)))
                else:
                    pins[pin] = value
                    self.loads.setdefault(value, []).append((name, pin))
            self.cells[name] = (cell, pins, match.start(3), match.end(3))

    def hops(self, net, lane_cells):
        """Scan hops reachable from a net through buffers and inverters: (kind, target, inversions)."""
        found = []
        todo = [(net, 0, 0)]
        seen = set()
        while todo:
            current, inversions, depth = todo.pop()
            if current in seen or depth > 64:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", int(current[9:-1]), inversions))
            for name, pin in self.loads.get(current, []):
                cell, pins, _, _ = self.cells[name]
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif cell in lane_cells and pin.startswith("scan_in["):
                    found.append(("lane", (name, int(pin[8:-1])), inversions))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    todo.append((pins["Y"], inversions, depth + 1))
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    todo.append((pins["Y"], inversions + 1, depth + 1))
        return found


def trace(netlist, index, lane_chains):
    """Flops, inversions, end port and flop names of chain 'index'."""
    net = "scan_in[%d]" % index
    flops = 0
    inversions = 0
    names = []
    lane_cells = {"bsp_lane"} if lane_chains else set()
    while True:
        found = netlist.hops(net, lane_cells)
        if len(found) != 1:
            return flops, inversions, None, names, "%d scan loads on net %s" % (len(found), net)
        kind, target, hop_inversions = found[0]
        inversions += hop_inversions
        if kind == "port":
            return flops, inversions, target, names, ""
        if kind == "flop":
            # the kit's scan flop has QN only, so every flop inverts
            flops += 1
            inversions += 1
            names.append(target)
            net = netlist.cells[target][1]["QN"]
        else:
            lane, bit = target
            length, lane_inversions = lane_chains[bit]
            flops += length
            inversions += lane_inversions
            names.append("%s/chain%d" % (lane, bit))
            net = netlist.cells[lane][1]["scan_out[%d]" % bit]
        if flops > 100000:
            return flops, inversions, None, names, "loop"


def stitch_log(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def swap_flops(netlist, first, second, path):
    """Exchanges the scan inputs of two flops, which breaks both chains."""
    edits = []
    for name, other in ((first, second), (second, first)):
        _, pins, start, end = netlist.cells[name]
        body = netlist.text[start:end]
        new_body = re.sub(r"\.SI\(\s*[^)\s]+\s*\)", ".SI(%s)" % netlist.cells[other][1]["SI"], body)
        edits.append((start, end, new_body))
    text = netlist.text
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True, help="scan ports of the level")
    parser.add_argument("--log", help="the flow's stitch log of this level")
    parser.add_argument("--lane-netlist", help="lane netlist, when the level holds lanes")
    parser.add_argument("--lane-log", help="the lane's stitch log")
    parser.add_argument("--lane-chains", type=int, default=6)
    parser.add_argument("--own-chains", type=int, help="chains of the level itself, ahead of the lanes'")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--swap", help="write a netlist with a flop of chain 0 and one of chain 1 exchanged")
    args = parser.parse_args()

    # Lane chains first, since the top's chains run through them
    lane_chains = None
    lane_logged = {}
    if args.lane_netlist:
        lane = Netlist(args.lane_netlist)
        lane_chains = []
        for bit in range(args.lane_chains):
            flops, inversions, end, _, problem = trace(lane, bit, None)
            if end != bit:
                sys.exit("chains: lane chain %d does not reach scan_out[%d] (%s)" % (bit, bit, problem))
            lane_chains.append((flops, inversions % 2))
        if args.lane_log:
            lane_logged = stitch_log(args.lane_log)

    netlist = Netlist(args.netlist)
    logged = stitch_log(args.log) if args.log else {}
    own = args.own_chains if args.own_chains is not None else args.chains

    rows = []
    for index in range(args.chains):
        flops, inversions, end, names, problem = trace(netlist, index, lane_chains)
        if index < own:
            expected = logged.get(index)
        else:
            expected = lane_logged.get((index - own) % args.lane_chains)
        traced = flops if end == index else -1
        rows.append((index, traced, inversions % 2, expected if expected is not None else -1, names, problem, end))

    print("chain  traced  inverts  stitch log")
    for index, traced, inverts, expected, _, problem, end in rows:
        note = ""
        if traced < 0:
            note = "  ends at scan_out[%s]: %s" % (end, problem) if problem else "  ends at scan_out[%s]" % end
        print("%5d  %6d  %7d  %10s%s" % (index, traced, inverts, expected if expected >= 0 else "-", note))

    with open(args.include, "w") as handle:
        handle.write("// Written by tests/scan/chains.py from %s\n" % args.netlist)
        handle.write("localparam int CHAINS = %d;\n" % args.chains)
        handle.write("localparam int TRACED [CHAINS] = '{%s};\n" % ", ".join(str(row[1]) for row in rows))
        handle.write("localparam bit INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(row[2]) for row in rows))
        handle.write("localparam int LOGGED [CHAINS] = '{%s};\n" % ", ".join(str(row[3]) for row in rows))

    if args.swap:
        first = rows[0][4]
        second = rows[1][4]
        swap_flops(netlist, first[len(first) // 2], second[len(second) // 4], args.swap)
        print("swapped the scan inputs of %s (chain 0) and %s (chain 1) in %s"
              % (first[len(first) // 2], second[len(second) // 4], args.swap))


if __name__ == "__main__":
    main()
