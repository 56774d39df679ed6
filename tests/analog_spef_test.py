#!/usr/bin/env python3
"""Self-test of scripts/analog_spef.py: it must pass a small netlist and SPEF
in which each analog net joins its port, pad, bond pad and converter, and
fail the same SPEF with one converter pin, one port or one resistor taken
out, or with a line it cannot read. The same holds where the microphone
inputs reach the converter from each pad's padres by nets of their own, and
a netlist with two converter pins swapped must fail. Once the microphone
ports hold only their pad and bond pad pins, their nets may have no network,
but a converter net without one, or a port net without one where it still
reaches the converter, must fail."""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "scripts", "analog_spef.py")
NETS = ["mic0_p", "mic0_n", "mic1_p", "mic1_n", "vref", "mic_bias", "rcv_p", "rcv_n"]
MICS = NETS[:4]


def netlist(padres=False, swap=False):
    lines = ["module wola_chip (" + ", ".join(NETS) + ");"]
    lines += [f" inout {net};" for net in NETS]
    for net in NETS:
        inner = f", .padres(afe_{net})" if padres and net in MICS else ""
        lines.append(f" sg13g2_IOPadAnalog u_pad_{net} (.pad({net}){inner});")
        lines.append(f" bondpad_70x70 IO_BOND_u_pad_{net} (.pad({net}));")
    afe_nets = [f"afe_{net}" if padres and net in MICS else net for net in NETS]
    if swap:
        afe_nets[0], afe_nets[1] = afe_nets[1], afe_nets[0]
    lines.append(" afe u_afe (" + ", ".join(f".{pin}({net})" for pin, net in zip(NETS, afe_nets)) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(drop_pin=None, drop_port=None, drop_res=None, garbage=None, padres=False, unwired=(), drop_net=None):
    inner = [f"afe_{net}" for net in MICS] if padres else []
    out = ['*SPEF "ieee 1481-1999"', "*NAME_MAP"]
    ids = {}
    for index, name in enumerate(NETS + inner + [f"u_pad_{net}" for net in NETS] + ["u_afe"], start=1):
        ids[name] = f"*{index}"
        out.append(f"*{index} {name}")
    out.append("")
    for net in NETS + inner:
        if net in unwired or net == drop_net:
            continue
        n = ids[net]
        pad = ids["u_pad_" + net.removeprefix("afe_")]
        pad_pin = "padres" if net in inner else "pad"
        afe_pin = net.removeprefix("afe_")
        to_afe = net in inner or net not in MICS or not padres
        out += [f"*D_NET {n} 0.01", "*CONN"]
        if net != drop_port and net not in inner:
            out.append(f"*P {net} I")
        if net != drop_pin and to_afe:
            out.append(f"*I {ids['u_afe']}:{afe_pin} I *D afe")
        out.append(f"*I {pad}:{pad_pin} I *D sg13g2_IOPadAnalog")
        out += ["*CAP", f"1 {n}:2 0.005", f"2 {n}:1 0.005", "*RES"]
        out.append(f"1 {n}:2 {pad}:{pad_pin} 1.3")
        if net not in inner:
            out.append(f"2 {net} {n}:2 0.1")
        out.append(f"3 {n}:2 {n}:1 20.0")
        if net != drop_res and to_afe:
            out.append(f"4 {n}:1 {ids['u_afe']}:{afe_pin} 20.0")
        if net == garbage:
            out.append("5 broken")
        out += ["*END", ""]
    return "\n".join(out) + "\n"


def run(folder, text, padres=False):
    path = os.path.join(folder, "case.spef")
    with open(path, "w") as stream:
        stream.write(text)
    chip = "chip_padres.v" if padres else "chip.v"
    result = subprocess.run([sys.executable, CHECK, "--netlist", os.path.join(folder, chip), path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "chip.v"), "w") as stream:
            stream.write(netlist())
        with open(os.path.join(folder, "chip_padres.v"), "w") as stream:
            stream.write(netlist(padres=True))
        with open(os.path.join(folder, "chip_swapped.v"), "w") as stream:
            stream.write(netlist(padres=True, swap=True))
        cases = [
            ("good", spef(), 0, False),
            ("converter pin taken out", spef(drop_pin="vref"), 1, False),
            ("port taken out", spef(drop_port="rcv_n"), 1, False),
            ("resistor taken out", spef(drop_res="mic1_p"), 1, False),
            ("unreadable resistor line", spef(garbage="mic0_n"), 1, False),
            ("padres: good", spef(padres=True), 0, True),
            ("padres: converter pin taken out", spef(drop_pin="afe_mic1_n", padres=True), 1, True),
            ("padres: port taken out", spef(drop_port="mic0_p", padres=True), 1, True),
            ("padres: resistor taken out", spef(drop_res="afe_mic0_n", padres=True), 1, True),
            ("padres: release 1.2 networks on the new netlist", spef(), 1, True),
            ("padres: microphone ports without wire", spef(padres=True, unwired=MICS), 0, True),
            ("padres: a converter net without network", spef(padres=True, unwired=MICS, drop_net="afe_mic1_p"), 1,
             True),
            ("a port net without network that reaches the converter", spef(unwired=["mic0_n"]), 1, False),
        ]
        for name, text, expected, padres in cases:
            code, output = run(folder, text, padres)
            verdict = "as expected" if code == expected else "WRONG"
            print(f"{name}: exit {code}, {verdict}")
            if code != expected:
                print(output)
                failures += 1
        swapped = subprocess.run([sys.executable, CHECK, "--netlist", os.path.join(folder, "chip_swapped.v"),
                                  os.path.join(folder, "case.spef")], capture_output=True, text=True)
        print(f"padres: converter pins mic0_p and mic0_n swapped: exit {swapped.returncode}, "
              f"{'as expected' if swapped.returncode == 1 else 'WRONG'}")
        failures += swapped.returncode != 1
        missing = subprocess.run([sys.executable, CHECK, "--netlist", os.path.join(folder, "none.v"),
                                  os.path.join(folder, "case.spef")], capture_output=True, text=True)
        print(f"missing netlist: exit {missing.returncode}, "
              f"{'as expected' if missing.returncode == 1 else 'WRONG'}")
        failures += missing.returncode != 1
    print("ANALOG SPEF SELF-TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
