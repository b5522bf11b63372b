#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Y", "Q", "QN", "L", "H", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s+([A-Za-z][\w]*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}]*?|\{[^}]*\})\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text.split(";", 1)[1] if "module" in text else fail(f"{path} holds no module")
    masters = {}
    loads = {}
    pins = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = clean(name)
        masters[name] = master
        pins[name] = {}
        for pin, net in PIN.findall(connections):
            net = clean(net)
            if not net or net.startswith("{"):
                continue
            pins[name][pin] = net
            loads.setdefault(net, []).append((name, pin))
    aliases = {clean(source): clean(target) for target, source in ASSIGN.findall(body)}
    if not masters:
        fail(f"no instances parsed from {path}")
    return masters, pins, loads, aliases


def kind_of(master):
    if re.match(r"^(BUF|HB)", master):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith("DLL"):
        return "lockup"
    return "other"


def scan_loads(net, netlist, inverted=0, seen=None):
    masters, pins, loads, aliases = netlist
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    for inst, pin in loads.get(net, []):
        kind = kind_of(masters[inst])
        if kind == "flop" and pin == "SI":
            found.append((inst, inverted))
        elif kind == "lockup" and pin == "D":
            found.append((inst, inverted))
        elif kind in ("buffer", "inverter") and pin == "A":
            output = pins[inst].get("Y")
            if output:
                found += scan_loads(output, netlist, inverted ^ (kind == "inverter"), seen)
    return found


def reaches_port(net, port, netlist, inverted=0, seen=None):
    masters, pins, loads, aliases = netlist
    seen = set() if seen is None else seen
    if net in seen:
        return None
    seen.add(net)
    if net == port or aliases.get(net) == port:
        return inverted
    for inst, pin in loads.get(net, []):
        kind = kind_of(masters[inst])
        if kind in ("buffer", "inverter") and pin == "A" and pins[inst].get("Y"):
            found = reaches_port(pins[inst]["Y"], port, netlist, inverted ^ (kind == "inverter"), seen)
            if found is not None:
                return found
    return None


def trace(chain, netlist):
    masters, pins, loads, aliases = netlist
    flops = []
    inverted = 0
    net = f"scan_in[{chain}]"
    members = set()
    while True:
        found = scan_loads(net, netlist)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            fail(f"chain {chain} has {len(found)} scan loads after {where}")
        inst, step = found[0]
        inverted ^= step
        if kind_of(masters[inst]) == "lockup":
            break
        if inst in members:
            fail(f"chain {chain} loops at {inst}")
        members.add(inst)
        flops.append(inst)
        inverted ^= 1
        net = pins[inst].get("QN")
        if net is None:
            fail(f"{inst} on chain {chain} has no QN net")
    port = f"scan_out[{chain}]"
    for other, pin in loads.get(port, []):
        if pin in OUTPUT_PINS:
            fail(f"{port} is also driven by {other} ({masters[other]})")
    latch_output = pins[inst].get("Q")
    tail = reaches_port(latch_output, port, netlist) if latch_output else None
    if tail is None:
        fail(f"lockup latch {inst} of chain {chain} does not drive scan_out[{chain}]")
    return flops, inst, inverted ^ tail


def read_listing(path):
    listing = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "chain" or not fields[1].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number} is not a chain line")
        chain, length, names = int(fields[1]), int(fields[2]), fields[3:]
        if len(names) != length:
            fail(f"{path}:{number} lists {len(names)} names for {length} flip-flops")
        # odb names escape their brackets, the netlist's escaped identifiers do not
        listing[chain] = [name.replace("\\[", "[").replace("\\]", "]") for name in names]
    return listing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--listing", help="chain listing written by scan stitching, which must agree")
    parser.add_argument("--header", required=True, help="include file for the bench")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    chains = [trace(chain, netlist) for chain in range(CHAINS)]

    if args.listing:
        listing = read_listing(args.listing)
        for chain, (flops, latch, inverted) in enumerate(chains):
            if chain not in listing:
                fail(f"chain {chain} missing from {args.listing}")
            if listing[chain] != flops:
                fail(f"chain {chain} in the netlist ({len(flops)} flip-flops) differs from {args.listing} "
                     f"({len(listing[chain])})")

    with open(args.header, "w") as header:
        longest = max(len(flops) for flops, latch, inverted in chains)
        header.write(f"localparam int LONGEST_CHAIN = {longest};\n\n")
        header.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain, (flops, latch, inverted) in enumerate(chains):
            header.write(f"    {chain}: return {len(flops)};\n")
        header.write("    default: return 0;\n  endcase\nendfunction\n\n")
        header.write("function automatic bit chain_inverts(input int chain);\n  case (chain)\n")
        for chain, (flops, latch, inverted) in enumerate(chains):
            header.write(f"    {chain}: return {inverted};\n")
        header.write("    default: return 0;\n  endcase\nendfunction\n")
    for chain, (flops, latch, inverted) in enumerate(chains):
        print(f"chain {chain}  {len(flops):5d} flip-flops  lockup {latch}  {'inverting' if inverted else 'non-inverting'}")


if __name__ == "__main__":
    main()
