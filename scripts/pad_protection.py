#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

BOLTZMANN = 1.380649e-23
BAND_HZ = 12e3
IOVDD_V = 3.3
TEMPERATURES = {25: "afe_typ.lib", 125: "afe_slow.lib"}
BIASES_V = (0.0, 0.6, 1.2, 2.4, 3.3)
MIC_PINS = ("mic0_p", "mic0_n", "mic1_p", "mic1_n")
PROBE_HZ = 1e6
RESISTOR_CORNERS = ("res_bcs", "res_typ", "res_wcs")


class CannotRun(Exception):
    pass


def subckt(text, name):
    match = re.search(rf"^\.subckt\s+{name}\s+(.*?)$(.*?)^\.ends", text, re.I | re.M | re.S)
    if match is None:
        raise CannotRun(f"no subckt {name}")
    lines = re.sub(r"\n\+", " ", match.group(2)).splitlines()
    return match.group(1).split(), [line.split() for line in lines if line.strip() and not line.startswith("*")]


def kit_resistor(cdl_path, spice_path):
    cdl = Path(cdl_path).read_text()
    pins, devices = subckt(cdl, "sg13g2_SecondaryProtection")
    resistors = [words for words in devices if words[0].upper().startswith("R")]
    if len(resistors) != 1:
        raise CannotRun(f"{len(resistors)} resistors in the CDL secondary protection")
    words = resistors[0]
    fields = dict(word.split("=", 1) for word in words if "=" in word and not word.startswith("$"))
    model = re.search(r"\$\[(\w+)\]", " ".join(words))
    if model is None or "l" not in fields or "w" not in fields:
        raise CannotRun("resistor line of the CDL secondary protection not parsed: " + " ".join(words))
    cdl_resistor = {"model": model.group(1), "ohms": float(words[3]), "l": fields["l"], "w": fields["w"]}

    # padres must be the secondary stage's protected node in the analog pad
    _, pad_devices = subckt(cdl, "sg13g2_IOPadAnalog")
    stage = [words for words in pad_devices if words[-1] == "sg13g2_SecondaryProtection"]
    if len(stage) != 1 or dict(zip(pins, stage[0][1:-2])).get("core") != "padres":
        raise CannotRun("padres is not the core side of the secondary protection in the CDL")

    spice = Path(spice_path).read_text()
    ports, devices = subckt(spice, "sg13g2_SecondaryProtection")
    resistors = [words for words in devices if words[0].upper() == "XR"]
    if len(resistors) != 1 or len(resistors[0]) < 7:
        raise CannotRun("resistor line of the SPICE secondary protection not parsed")
    words = resistors[0]
    fields = dict(word.split("=", 1) for word in words[5:])
    spice_resistor = {"device": words[4], "l": fields["l"], "w": fields["w"]}
    if ports != ["iovdd", "iovss", "pad", "core"]:
        raise CannotRun(f"SPICE secondary protection has ports {ports}")
    return cdl_resistor, spice_resistor


def liberty_pin_capacitance(path, pins):
    text = Path(path).read_text()
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if unit is None or unit.group(1).lower() != "pf":
        raise CannotRun(f"{path}: capacitive load unit is not 1 pF")
    values = {}
    for pin in pins:
        match = re.search(rf"pin\s*\(\s*{pin}\s*\)\s*\{{[^}}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)", text)
        if match is None:
            raise CannotRun(f"{path}: no capacitance for pin {pin}")
        values[pin] = float(match.group(1)) * 1e-12
    return values


def kit_padres_capacitance(path):
    text = Path(path).read_text()
    cell = re.search(r"cell\s*\(\s*\"?sg13g2_IOPadAnalog\"?\s*\)(.*?)(\bcell\s*\(|\Z)", text, re.S)
    if cell is None:
        raise CannotRun(f"{path}: no sg13g2_IOPadAnalog")
    match = re.search(r"pin\s*\(\s*padres\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)", cell.group(1))
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if match is None or unit is None or unit.group(1).lower() != "pf":
        raise CannotRun(f"{path}: padres capacitance not parsed")
    return float(match.group(1)) * 1e-12


def deck(kit, resistor, temperature, bias, pin_capacitance):
    models = f"{kit}/libs.tech/ngspice/models"
    return f"""sg13g2_IOPadAnalog secondary protection at {temperature} C, pad at {bias} V
.lib {models}/cornerRES.lib res_typ
.lib {models}/cornerDIO.lib dio_tt
.include {kit}/libs.ref/sg13g2_io/spice/sg13g2_io.spi
.temp {temperature}

* The kit's netlist leaves sub! local to each cell, so it is made global here and tied to
* iovss, which the analog pad's substrate taps join.
.global sub!
vsub sub! 0 0

* The default gmin of 1 pS across every junction would add 3.3 pA at 3.3 V, far more than
* the diode to iovdd leaks, so it is lowered.
.option gmin=1e-20

* converter input behind the secondary stage
viovss iovss 0 0
viovdd iovdd 0 {IOVDD_V}
vpad pad 0 dc {bias} ac 1
xprotect iovdd iovss pad padres sg13g2_SecondaryProtection
cpin padres 0 {pin_capacitance:.6g}

* padres driven, for its capacitance
vprobe_iovss probe_iovss 0 0
vprobe_iovdd probe_iovdd 0 {IOVDD_V}
vprobe_pad probe_pad 0 dc {bias}
vprobe probe_padres 0 dc {bias} ac 1
xprobe probe_iovdd probe_iovss probe_pad probe_padres sg13g2_SecondaryProtection

* the kit's resistor alone, 1 mV across it
vtop top 0 {bias + 1e-3:.6g}
vbottom bottom 0 {bias}
xresistor top bottom sub! {resistor['device']} l={resistor['l']} w={resistor['w']}

.control
pre_osdi {kit}/libs.tech/ngspice/osdi/r3_cmc.osdi

op
let resistor_current = -i(vtop)
let leakage_current = -i(vpad)
let iovss_current = i(viovss)
let iovdd_current = -i(viovdd)
print resistor_current leakage_current iovss_current iovdd_current

ac lin 1 {PROBE_HZ:g} {PROBE_HZ:g}
let padres_capacitance = -imag(i(vprobe)) / (2 * pi * {PROBE_HZ:g})
let iovss_capacitance = imag(i(vprobe_iovss)) / (2 * pi * {PROBE_HZ:g})
let iovdd_capacitance = imag(i(vprobe_iovdd)) / (2 * pi * {PROBE_HZ:g})
print padres_capacitance iovss_capacitance iovdd_capacitance

ac dec 20 1k 100g
meas ac pole_frequency when vdb(padres)=-3

* 1 Hz steps, so that the band ends exactly at its edge and 1 kHz is a point
noise v(padres) vpad lin {int(BAND_HZ)} 1 {BAND_HZ:g}
let noise_total = onoise_total
print noise_total
setplot previous
let noise_density = onoise_spectrum[999]
let density_frequency = frequency[999]
print density_frequency noise_density
.endc
.end
"""


def resistor_deck(kit, resistor, corner, temperature):
    models = f"{kit}/libs.tech/ngspice/models"
    return f"""kit resistor of the secondary protection, corner {corner}, {temperature} C
.lib {models}/cornerRES.lib {corner}
.temp {temperature}
.global sub!
vsub sub! 0 0
vtop top 0 1e-3
xresistor top 0 sub! {resistor['device']} l={resistor['l']} w={resistor['w']}
.control
pre_osdi {kit}/libs.tech/ngspice/osdi/r3_cmc.osdi
op
let resistor_current = -i(vtop)
print resistor_current
.endc
.end
"""


def run_ngspice(ngspice, path, timeout):
    try:
        run = subprocess.run([ngspice, "-b", str(path)], capture_output=True, text=True, timeout=timeout,
                             env=dict(os.environ, OMP_NUM_THREADS="1"))
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"{path.name}: {error}")
    log = run.stdout + run.stderr
    path.with_suffix(".log").write_text(log)
    if run.returncode != 0 or re.search(r"^\s*Error", log, re.M | re.I):
        raise CannotRun(f"{path.name}: ngspice ended with status {run.returncode}, see {path.with_suffix('.log')}")
    return log


def read_figure(log, path, name):
    found = re.findall(rf"^{name}\s*=\s*(\S+)", log, re.M)
    if len(found) != 1:
        raise CannotRun(f"{path.name}: {name} found {len(found)} times in the ngspice output")
    try:
        value = float(found[0])
    except ValueError:
        raise CannotRun(f"{path.name}: {name} = {found[0]} is not a number")
    if not math.isfinite(value):
        raise CannotRun(f"{path.name}: {name} = {found[0]}")
    return value


def simulate(ngspice, path, timeout):
    log = run_ngspice(ngspice, path, timeout)
    names = ["resistor_current", "leakage_current", "iovss_current", "iovdd_current", "padres_capacitance",
             "iovss_capacitance", "iovdd_capacitance", "pole_frequency", "noise_density", "noise_total",
             "density_frequency"]
    figures = {name: read_figure(log, path, name) for name in names}
    if figures["resistor_current"] <= 0 or figures["pole_frequency"] <= 0 or figures["noise_total"] <= 0:
        raise CannotRun(f"{path.name}: resistor current, pole or noise not positive")
    if figures["density_frequency"] != 1e3:
        raise CannotRun(f"{path.name}: noise density read at {figures['density_frequency']} Hz")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/protection")
    parser.add_argument("--afe-views", default="views/afe")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--timeout", type=float, default=120)
    args = parser.parse_args()

    if not os.environ.get("PDK_ROOT"):
        raise CannotRun("PDK_ROOT is not set")
    kit = f"{os.environ['PDK_ROOT']}/ihp-sg13g2"
    io_library = f"{kit}/libs.ref/sg13g2_io"
    for path in [f"{io_library}/cdl/sg13g2_io.cdl", f"{io_library}/spice/sg13g2_io.spi",
                 f"{kit}/libs.tech/ngspice/models/cornerRES.lib", f"{kit}/libs.tech/ngspice/models/cornerDIO.lib",
                 f"{kit}/libs.tech/ngspice/osdi/r3_cmc.osdi"]:
        if not os.path.isfile(path):
            raise CannotRun(f"missing {path}")

    cdl_resistor, spice_resistor = kit_resistor(f"{io_library}/cdl/sg13g2_io.cdl", f"{io_library}/spice/sg13g2_io.spi")
    print(f"kit netlist (CDL): {cdl_resistor['model']} l={cdl_resistor['l']} w={cdl_resistor['w']} "
          f"{cdl_resistor['ohms']:.3f} ohm from pad to padres")
    print(f"kit netlist (SPICE): {spice_resistor['device']} l={spice_resistor['l']} w={spice_resistor['w']}")

    kit_padres = {temperature: kit_padres_capacitance(f"{io_library}/lib/{name}")
                  for temperature, name in [(25, "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
                                            (125, "sg13g2_io_slow_1p08V_3p0V_125C.lib")]}

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for temperature, liberty in TEMPERATURES.items():
        pins = liberty_pin_capacitance(f"{args.afe_views}/{liberty}", MIC_PINS)
        pin_capacitance = max(pins.values())
        print()
        print(f"{temperature} C: converter pin {pin_capacitance * 1e12:g} pF ({liberty}), "
              f"kit Liberty padres {kit_padres[temperature] * 1e12:g} pF, iovdd {IOVDD_V} V")
        print(f"{'pad V':>6} {'R ohm':>7} {'4kTR nV/rtHz':>13} {'4kTR uV':>8} {'noise nV/rtHz':>14} "
              f"{'noise uV':>9} {'C padres fF':>12} {'C iovss fF':>11} {'C iovdd fF':>11} {'pole MHz':>9} "
              f"{'pole Liberty MHz':>17} {'I pA':>9} {'I iovss pA':>11} {'I iovdd pA':>11} {'I x R nV':>9}")
        for bias in BIASES_V:
            path = work / f"protection_{temperature}C_{bias:.1f}V.sp"
            path.write_text(deck(kit, spice_resistor, temperature, bias, pin_capacitance))
            figures = simulate(args.ngspice, path, args.timeout)
            ohms = 1e-3 / figures["resistor_current"]
            density = math.sqrt(4 * BOLTZMANN * (temperature + 273.15) * ohms)
            kit_pole = 1 / (2 * math.pi * ohms * (pin_capacitance + kit_padres[temperature]))
            offset = figures["leakage_current"] * ohms
            print(f"{bias:6.1f} {ohms:7.1f} {density * 1e9:13.3f} {density * math.sqrt(BAND_HZ) * 1e6:8.3f} "
                  f"{figures['noise_density'] * 1e9:14.3f} {figures['noise_total'] * 1e6:9.3f} "
                  f"{figures['padres_capacitance'] * 1e15:12.2f} {figures['iovss_capacitance'] * 1e15:11.2f} "
                  f"{figures['iovdd_capacitance'] * 1e15:11.2f} {figures['pole_frequency'] / 1e6:9.1f} "
                  f"{kit_pole / 1e6:17.2f} {figures['leakage_current'] * 1e12:9.3g} "
                  f"{figures['iovss_current'] * 1e12:11.3g} {figures['iovdd_current'] * 1e12:11.3g} "
                  f"{offset * 1e9:9.3g}")

    # the resistor at the kit's process corners, for the spread of R and its noise
    print()
    print(f"resistor corners: {'corner':>8} {'T C':>4} {'R ohm':>7} {'4kTR nV/rtHz':>13} {'4kTR uV':>8}")
    for corner in RESISTOR_CORNERS:
        for temperature in TEMPERATURES:
            path = work / f"resistor_{corner}_{temperature}C.sp"
            path.write_text(resistor_deck(kit, spice_resistor, corner, temperature))
            current = read_figure(run_ngspice(args.ngspice, path, args.timeout), path, "resistor_current")
            if current <= 0:
                raise CannotRun(f"{path.name}: resistor current not positive")
            ohms = 1e-3 / current
            density = math.sqrt(4 * BOLTZMANN * (temperature + 273.15) * ohms)
            print(f"resistor corners: {corner:>8} {temperature:4d} {ohms:7.1f} {density * 1e9:13.3f} "
                  f"{density * math.sqrt(BAND_HZ) * 1e6:8.3f}")
    print()
    print("PAD PROTECTION FIGURES COMPLETE")


try:
    main()
except CannotRun as error:
    sys.exit(f"PAD PROTECTION FAILED: {error}")
