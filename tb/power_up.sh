#!/usr/bin/env bash
# ===========================================================================
# power_up.sh : bse_tb's power_up test from random power-up states
# ===========================================================================
# Usage: tb/power_up.sh OUT_DIR RESULT RTL_FILE...
# Builds bse_tb with Verilator, then runs +test=power_up from SEEDS random
# power-up states (every register, latch and memory of the design and the
# bench) for each release order: both pins together, core_rst_n first and
# s_axil_aresetn first. Passes when every run ends in BENCH PASS.
set -u -o pipefail
out_dir=${1:?output folder}
result=${2:?result file}
shift 2
rtl=("$@")
seeds=${SEEDS:-100}
orders=${ORDERS:-together core lite}
period_ns=${PERIOD_NS:-0.9042}
root=$(pwd)
mkdir -p "$out_dir/runs" "$(dirname "$result")"

fail() {
  printf 'FAIL\nreason %s\n' "$1" > "$result"
  cat "$result"
  exit 1
}

for tool in verilator timeout; do
  command -v "$tool" > /dev/null || fail "missing_tool_$tool"
done
[ ${#rtl[@]} -gt 0 ] || fail "no_rtl_files"
for file in tb/bse_tb.sv tb/models/fakeram*.v tb/cells/asap7_cells.v "${rtl[@]}"; do
  [ -f "$file" ] || fail "missing_file_$file"
done
absolute=()
for file in tb/bse_tb.sv tb/models/fakeram*.v tb/cells/asap7_cells.v "${rtl[@]}"; do
  absolute+=("$root/$file")
done

# Unknown bits start from the run's seed (+verilator+rand+reset+2)
timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module bse_tb -DFINE_MULTS=4 \
  --timescale 1ns/1ps --Mdir "$out_dir/obj" "${absolute[@]}" > "$out_dir/build.log" 2>&1 \
  || fail "verilator_build"
[ -x "$out_dir/obj/Vbse_tb" ] || fail "no_binary"

total=0
failed=0
{
  echo "seeds $seeds"
  for order in $orders; do
    order_failed=0
    for seed in $(seq 1 "$seeds"); do
      log=$out_dir/runs/$order.$seed.log
      timeout 60 "$out_dir/obj/Vbse_tb" +test=power_up +order="$order" +period_ns="$period_ns" \
        +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
      total=$((total + 1))
      if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
        order_failed=$((order_failed + 1))
        echo "failed order=$order seed=$seed $(grep -m1 ERROR "$log")"
      fi
    done
    echo "order_$order failed $order_failed of $seeds"
    failed=$((failed + order_failed))
  done
  echo "runs $total"
  echo "failed $failed"
} > "$out_dir/summary.txt"

if [ "$failed" -eq 0 ] && [ "$total" -gt 0 ]; then
  { echo PASS; cat "$out_dir/summary.txt"; } > "$result"
  cat "$result"
  exit 0
fi
{ echo FAIL; cat "$out_dir/summary.txt"; } > "$result"
cat "$result"
exit 1
