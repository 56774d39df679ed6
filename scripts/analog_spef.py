#!/usr/bin/env python3
"""Stand-in check for the parasitics of the eight analog terminal nets.

Sign-off's extraction leaves the bond pad's pin out of each of these nets (its
SPEF writer drops the pin even where the wire names it), so sign-off reports
them partly annotated. This check reads the SPEF files that sign-off wrote and
the final netlist, and passes a net only if every pin of the net in the
netlist other than a bond pad's is in the net's extracted network, the port
included, and the network's resistors join them all. It prints the bond pad
pins that the network lacks.
"""
import argparse
import re
import sys

ANALOG_NETS = ["mic0_p", "mic0_n", "mic1_p", "mic1_n", "vref", "mic_bias", "rcv_p", "rcv_n"]
BOND_MASTER = "bondpad_70x70"


def netlist_pins(path, nets):
    """Pins (instance:pin) and masters on each named net, from a flat netlist."""
    text = open(path).read()
    pins = {net: set() for net in nets}
    masters = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, inst, body = match.group(1), match.group(2), match.group(3)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        inst = inst.lstrip("\\")
        masters[inst] = master
        for conn in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body):
            net = conn.group(2).strip().lstrip("\\")
            if net in pins:
                pins[net].add(f"{inst}:{conn.group(1)}")
    return pins, masters


def spef_nets(path, nets):
    """For each named net: its ports, its pins and its resistor graph."""
    names = {}
    found = {}
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section == "map":
                if words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                    continue
                section = None
            if words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                current = net if net in nets else None
                if current is not None:
                    found[current] = {"ports": set(), "pins": set(), "edges": [], "cap": float(words[2])}
                section = "conn"
            elif current is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0][1:].lower()
            elif words[0] == "*END":
                current = None
            elif section == "conn" and words[0] == "*P":
                found[current]["ports"].add(resolve(words[1], names))
            elif section == "conn" and words[0] == "*I":
                found[current]["pins"].add(resolve(words[1], names))
            elif section == "res":
                if len(words) != 4:
                    raise ValueError(f"{path}: unparsed resistor line: {line.strip()}")
                found[current]["edges"].append((resolve(words[1], names), resolve(words[2], names)))
    return found


def resolve(node, names):
    """A SPEF node with its name-map index replaced by the name."""
    head, sep, tail = node.partition(":")
    head = names.get(head, head).replace("\\", "")
    return f"{head}{sep}{tail}"


def joined(edges, nodes):
    """True if the resistors join every node in nodes."""
    graph = {}
    for a, b in edges:
        graph.setdefault(a, set()).add(b)
        graph.setdefault(b, set()).add(a)
    nodes = list(nodes)
    if not nodes:
        return False
    seen = {nodes[0]}
    todo = [nodes[0]]
    while todo:
        for other in graph.get(todo.pop(), ()):
            if other not in seen:
                seen.add(other)
                todo.append(other)
    return all(node in seen for node in nodes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("spef", nargs="+")
    args = parser.parse_args()

    failures = 0
    try:
        pins, masters = netlist_pins(args.netlist, ANALOG_NETS)
    except OSError as error:
        print(f"ANALOG SPEF FAIL: {error}")
        return 1
    for net in ANALOG_NETS:
        if not pins[net]:
            print(f"fail: {net} has no pin in {args.netlist}")
            failures += 1
    for path in args.spef:
        try:
            found = spef_nets(path, ANALOG_NETS)
        except (OSError, ValueError) as error:
            print(f"fail: {error}")
            failures += 1
            continue
        for net in ANALOG_NETS:
            if net not in found:
                print(f"fail: {path}: no network for {net}")
                failures += 1
                continue
            extracted = found[net]
            bond = {pin for pin in pins[net] if masters.get(pin.split(":")[0]) == BOND_MASTER}
            missing = pins[net] - bond - extracted["pins"]
            problems = []
            if net not in extracted["ports"]:
                problems.append("no port")
            if missing:
                problems.append("missing " + " ".join(sorted(missing)))
            if not joined(extracted["edges"], extracted["pins"] | extracted["ports"]):
                problems.append("pins not joined by resistors")
            if extracted["cap"] <= 0:
                problems.append("no capacitance")
            lacking = sorted(bond - extracted["pins"])
            if problems:
                print(f"fail: {path}: {net}: {'; '.join(problems)}")
                failures += 1
            else:
                print(f"ok: {path}: {net}: {len(extracted['pins'])} pins and the port, "
                      f"{extracted['cap']:.4g} pF; bond pad pin left out: {' '.join(lacking) or 'none'}")
    print("ANALOG SPEF " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
