#!/bin/bash
# usage: scripts/sram_pin_check.sh MODELS RUN...
set -euo pipefail
models=${1:+$(realpath -m "$1")}
shift || true
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${CHECKS_WORK:-$root/build/checks}")/sram_pins
cd "$root"

if [ -z "$models" ] || [ ! -f "$models" ] || [ $# -eq 0 ]; then
  echo "SRAM PIN CHECK FAIL: no SRAM models (${models:-none}) or no run named"
  exit 1
fi

# the bench as sign-off builds it, with tb/sram_pin_check.sv bound to the SRAM models
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$work"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
    --prefix Vbench --top-module wola_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -Itb -Irtl tb/wola_tb_pkg.sv "$models" $design tb/wola_tb.sv \
    tb/sram_pin_check.sv > "$work/build.log" 2>&1 \
  || ! make -s -C "$work/obj" -f Vbench.mk -j "${SRAM_PIN_JOBS:-4}" OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
    > "$work/compile.log" 2>&1; then
  echo "SRAM PIN CHECK FAIL: the bench did not build ($work)"
  exit 1
fi

status=0
for run in "$@"; do
  log=$work/$run.log
  "$work/obj/bench" +verilator+seed+1 +test="$run" +period_ns=8.68 > "$log" 2>&1 || true
  if grep -q "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "pass $run"
  else
    echo "FAIL $run: $(grep -m1 "BENCH FAIL\|%Error" "$log" || echo "no verdict in $log")"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "SRAM PIN CHECK PASS: $*"
else
  echo "SRAM PIN CHECK FAIL"
fi
exit $status
