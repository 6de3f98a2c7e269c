#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-/var/cache/fpc/fourstate_port}
bench=${1:-$root/tb/fpc_port_reset_tb.sv}
cd "$root"
mkdir -p "$build"

# Kit cells instantiated in the RTL are modelled by the kit's RVT models under their LVT names.
cells="$build/asap7_lvt_cells.v"
models=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,SIMPLE,SEQ}_RVT_*.v)
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "FOURSTATE FAIL: cell model $model is missing"
    exit 1
  fi
done
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "${models[@]}" > "$cells"

sources=(rtl/fpc_pkg.sv rtl/macros/*.sv rtl/common/*.sv rtl/port/*.sv tb/fpc_ref_port_pkg.sv "$bench")
log="$build/fourstate_port.log"
status=0
poppy sim --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 --cache "$build/cache" \
  -v "$cells" "${sources[@]}" --top fpc_port_reset_tb --seed 1 > "$log" 2>&1 || status=$?

grep -E "Error|ERROR|FIGURE|BENCH" "$log" | head -20 || true
if [ "$status" -ne 0 ] || [ "$(grep -c '^BENCH PASS' "$log")" -ne 1 ] || grep -q "BENCH FAIL" "$log"; then
  echo "FOURSTATE FAIL (exit $status, log $log)"
  exit 1
fi
echo "FOURSTATE PASS"
