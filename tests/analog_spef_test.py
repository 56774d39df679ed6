#!/usr/bin/env python3
"""Self-test of scripts/analog_spef.py: it must pass a small netlist and SPEF
in which each analog net joins its port, pad, bond pad and converter, and
fail the same SPEF with one converter pin, one port or one resistor taken
out, or with a line it cannot read."""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "scripts", "analog_spef.py")
NETS = ["mic0_p", "mic0_n", "mic1_p", "mic1_n", "vref", "mic_bias", "rcv_p", "rcv_n"]


def netlist():
    lines = ["module wola_chip (" + ", ".join(NETS) + ");"]
    lines += [f" inout {net};" for net in NETS]
    for net in NETS:
        lines.append(f" sg13g2_IOPadAnalog u_pad_{net} (.pad({net}));")
        lines.append(f" bondpad_70x70 IO_BOND_u_pad_{net} (.pad({net}));")
    lines.append(" afe u_afe (" + ", ".join(f".{net}({net})" for net in NETS) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(drop_pin=None, drop_port=None, drop_res=None, garbage=None):
    out = ['*SPEF "ieee 1481-1999"', "*NAME_MAP"]
    ids = {}
    for index, name in enumerate(NETS + [f"u_pad_{net}" for net in NETS] + ["u_afe"], start=1):
        ids[name] = f"*{index}"
        out.append(f"*{index} {name}")
    out.append("")
    for net in NETS:
        n = ids[net]
        out += [f"*D_NET {n} 0.01", "*CONN"]
        if net != drop_port:
            out.append(f"*P {net} I")
        if net != drop_pin:
            out.append(f"*I {ids['u_afe']}:{net} I *D afe")
        out.append(f"*I {ids['u_pad_' + net]}:pad I *D sg13g2_IOPadAnalog")
        out += ["*CAP", f"1 {net} 0.005", f"2 {n}:1 0.005", "*RES"]
        out.append(f"1 {net} {ids['u_pad_' + net]}:pad 1.3")
        out.append(f"2 {net} {n}:1 20.0")
        if net != drop_res:
            out.append(f"3 {n}:1 {ids['u_afe']}:{net} 20.0")
        if net == garbage:
            out.append("4 broken")
        out += ["*END", ""]
    return "\n".join(out) + "\n"


def run(folder, text):
    path = os.path.join(folder, "case.spef")
    with open(path, "w") as stream:
        stream.write(text)
    result = subprocess.run([sys.executable, CHECK, "--netlist", os.path.join(folder, "chip.v"), path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "chip.v"), "w") as stream:
            stream.write(netlist())
        cases = [
            ("good", spef(), 0),
            ("converter pin taken out", spef(drop_pin="vref"), 1),
            ("port taken out", spef(drop_port="rcv_n"), 1),
            ("resistor taken out", spef(drop_res="mic1_p"), 1),
            ("unreadable resistor line", spef(garbage="mic0_n"), 1),
        ]
        for name, text, expected in cases:
            code, output = run(folder, text)
            verdict = "as expected" if code == expected else "WRONG"
            print(f"{name}: exit {code}, {verdict}")
            if code != expected:
                print(output)
                failures += 1
        missing = subprocess.run([sys.executable, CHECK, "--netlist", os.path.join(folder, "none.v"),
                                  os.path.join(folder, "case.spef")], capture_output=True, text=True)
        print(f"missing netlist: exit {missing.returncode}, "
              f"{'as expected' if missing.returncode == 1 else 'WRONG'}")
        failures += missing.returncode != 1
    print("ANALOG SPEF SELF-TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
