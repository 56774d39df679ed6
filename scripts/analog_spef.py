#!/usr/bin/env python3
"""Stand-in check for the parasitics of the analog terminal nets.

Sign-off's extraction leaves the bond pad's pin out of each analog port's net
(its SPEF writer drops the pin even where the wire names it), so sign-off
reports those nets partly annotated. This check reads the SPEF files that
sign-off wrote and the final netlist. The analog terminal nets are those on
the converter's eight analog pins and on the pad pins of their pads: eight
nets while each terminal joins its pad's `pad`, twelve once the microphone
inputs join `padres` by nets of their own. A net passes only if every pin of
the net in the netlist other than a bond pad's is in its extracted network,
its port too where the net is a port, and the network's resistors join them
all. It prints the bond pad pins that the network lacks. A port net whose
pins all lie on its pad and bond pad has no wire, as a digital port's net,
and passes without a network.
"""
import argparse
import re
import sys

AFE_PINS = ["mic0_p", "mic0_n", "mic1_p", "mic1_n", "vref", "mic_bias", "rcv_p", "rcv_n"]
AFE_INSTANCE = "u_afe"
BOND_MASTER = "bondpad_70x70"
PAD_MASTER_PREFIX = "sg13g2_IOPad"


def pads_only(pins, masters):
    """True if every pin of a net lies on a pad cell or a bond pad."""
    kinds = [masters.get(pin.split(":")[0], "") for pin in pins]
    return bool(kinds) and all(kind == BOND_MASTER or kind.startswith(PAD_MASTER_PREFIX) for kind in kinds)


def netlist_nets(path):
    """The analog terminal nets, their pins (instance:pin), the masters and the ports."""
    text = open(path).read()
    ports = set()
    for match in re.finditer(r"^\s*inout\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip().lstrip("\\") for name in match.group(1).split(","))
    connections = {}
    masters = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, inst, body = match.group(1), match.group(2), match.group(3)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        inst = inst.lstrip("\\")
        masters[inst] = master
        for conn in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body):
            connections[f"{inst}:{conn.group(1)}"] = conn.group(2).strip().lstrip("\\")
    nets = []
    for pin in AFE_PINS:
        for node in (f"{AFE_INSTANCE}:{pin}", f"u_pad_{pin}:pad"):
            if node not in connections:
                raise ValueError(f"{path}: {node} is on no net")
            if connections[node] not in nets:
                nets.append(connections[node])
    pins = {net: {node for node, on in connections.items() if on == net} for net in nets}

    # each converter pin reaches the pad of its own name, on pad or padres
    for pin in AFE_PINS:
        reach = pins[connections[f"{AFE_INSTANCE}:{pin}"]]
        if not reach & {f"u_pad_{pin}:pad", f"u_pad_{pin}:padres"}:
            raise ValueError(f"{path}: {AFE_INSTANCE}:{pin} does not reach u_pad_{pin}")
    return nets, pins, masters, ports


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
        nets, pins, masters, ports = netlist_nets(args.netlist)
    except (OSError, ValueError) as error:
        print(f"ANALOG SPEF FAIL: {error}")
        return 1
    print(f"analog terminal nets: {len(nets)} ({' '.join(nets)})")
    for path in args.spef:
        try:
            found = spef_nets(path, nets)
        except (OSError, ValueError) as error:
            print(f"fail: {error}")
            failures += 1
            continue
        for net in nets:
            if net not in found:
                if net in ports and pads_only(pins[net], masters):
                    print(f"ok: {path}: {net}: no wire, the port, the pad pin and the bond pad pin only")
                    continue
                print(f"fail: {path}: no network for {net}")
                failures += 1
                continue
            extracted = found[net]
            bond = {pin for pin in pins[net] if masters.get(pin.split(":")[0]) == BOND_MASTER}
            missing = pins[net] - bond - extracted["pins"]
            problems = []
            if net in ports and net not in extracted["ports"]:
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
                port = " and the port" if net in ports else ""
                print(f"ok: {path}: {net}: {len(extracted['pins'])} pins{port}, "
                      f"{extracted['cap']:.4g} pF; bond pad pin left out: {' '.join(lacking) or 'none'}")
    print("ANALOG SPEF " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
