#!/usr/bin/env bash
# Four-state simulation of a short reset run: no control output of isu may be unknown after reset
#
# usage: scripts/four_state_reset.sh SIMULATOR-COMMAND...
# The command is the simulation step of tools/tools.mk on build/tb/four_state/files.f,
# top isu_tb. Files named in FOUR_STATE_REPLACE stand in for the RTL files of the same name.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/tb/four_state
if [ $# -eq 0 ]; then
  echo "four-state check: no simulator command given" >&2
  exit 2
fi
mkdir -p "$work/cells"
cd "$root" || exit 2

# The RTL instantiates LVT cells and the kit ships models of the RVT ones only.
stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$stdcells"/asap7sc7p5t_*_RVT_*.v)
if [ ! -f "${models[0]}" ]; then
  echo "four-state check: no cell models in $stdcells" >&2
  exit 2
fi
for model in "${models[@]}"; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/$(basename "${model/_RVT_/_LVT_}")"
done

# file list, package first
{
  echo "rtl/isu_pkg.sv"
  for source in rtl/*.sv; do
    [ "$source" = rtl/isu_pkg.sv ] && continue
    for replacement in ${FOUR_STATE_REPLACE:-}; do
      if [ "$(basename "$replacement")" = "$(basename "$source")" ]; then
        source=$replacement
      fi
    done
    echo "$source"
  done
  for model in "$work"/cells/*.v; do
    echo "-v $model"
  done
  echo "tb/fakeregfile_64x64.sv"
  echo "tb/isu_tb_pkg.sv"
  echo "tb/isu_tb.sv"
} > "$work/files.f"

"$@" +test=xcheck > "$work/sim.log" 2>&1
status=$?

# Verdict on control outputs alone. Other errors of the run are the bench's
# business and are listed, but the run must have reached its end.
unknown=$(grep -c "unknown" "$work/sim.log")
last=$(grep -v '^\s*$' "$work/sim.log" | tail -1)
finished=1
if [ "$last" != "BENCH PASS" ] && [ "$last" != "BENCH FAIL" ]; then
  finished=0
fi
if grep -q "watchdog\|errors$" "$work/sim.log" && [ "$(grep -c ERROR "$work/sim.log")" -ge 20 ]; then
  finished=0
fi
grep "ERROR" "$work/sim.log" | grep -v "unknown" | head -5 | sed 's/^/note, not judged here: /'
if [ $status -ne 0 ] || [ "$unknown" -ne 0 ] || [ $finished -ne 1 ]; then
  grep -m 20 "unknown" "$work/sim.log"
  echo "four-state check FAILED (exit $status, $unknown unknown-output lines, last line '$last'), log $work/sim.log"
  exit 1
fi
echo "four-state check passed: no control output unknown after reset, log $work/sim.log"
