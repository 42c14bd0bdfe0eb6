#!/bin/bash
# Top-level testbench at another lane count
#
# Usage: scripts/bench_lanes.sh LANES OUT [CASE ...]
# Copies the RTL with LANES as the partitions' default into OUT, writes the named scenarios for that lane count
# and plays them. Exits non-zero if a case fails or a figure line is missing.
set -u
lanes=$1
out=$(realpath -m "$2")
shift 2
cases=("${@:-schedule workload}")
root=$(cd "$(dirname "$0")/.." && pwd)

# Copy the sources and set the lane count
echo "== bench_lanes: LANES = $lanes in $out"
rm -rf "$out"
mkdir -p "$out/tests/cases"
cp -r "$root/rtl" "$root/tb" "$root/model" "$root/design.json" "$out/"
sed -i "s/parameter int LANES = 3/parameter int LANES = $lanes/" "$out"/rtl/fdlm_part.sv "$out"/rtl/fdlm_seq.sv \
  "$out"/rtl/fdlm_part_regs.sv "$out"/rtl/fdlm_reduce.sv
if [ "$(grep -l "parameter int LANES = $lanes" "$out"/rtl/*.sv | wc -l)" -lt 4 ]; then
  echo "bench_lanes: the LANES default was not found in the RTL"
  exit 1
fi

# Write the scenarios for this lane count
(cd "$out" && python3 - "$lanes" ${cases[*]} <<'PY'
import sys
sys.path.insert(0, "model")
import make_cases
make_cases.LANES = int(sys.argv[1])
for name in sys.argv[2:]:
    scenario = getattr(make_cases, name)()
    with open("tests/cases/%s.hex" % scenario.name, "w") as handle:
        handle.write(scenario.text())
    print(scenario.summary(0), flush=True)
PY
) || exit 1

# Build the testbench
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
rtl=$(cd "$out" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "== bench_lanes: building"
(cd "$out" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 --Mdir obj \
  --top-module fdlm_tb -o bench $models $rtl tb/fdlm_tb.sv > build.log 2>&1) || { grep -m 5 %Error "$out/build.log"; exit 1; }

# Play each case and print its figures
failed=0
for name in ${cases[*]}; do
  (cd "$out" && obj/bench +verilator+quiet +test=$name > $name.log 2>&1)
  if grep -q "^BENCH PASS" "$out/$name.log" && grep -q "^FIGURE lanes $lanes$" "$out/$name.log"; then
    echo "$name: pass, $(grep '^FIGURE' "$out/$name.log" | tr '\n' ' ')"
  else
    echo "$name: FAIL, $(grep -m 1 'BENCH FAIL' "$out/$name.log")"
    failed=1
  fi
done
exit $failed
