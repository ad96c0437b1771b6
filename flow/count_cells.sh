#!/usr/bin/env bash
# ============================================================================
# count_cells.sh : logic cells without buffers from a synthesis report
# ============================================================================
# usage: count_cells.sh synth_stat.txt
set -euo pipefail
report=$1
[ -s "$report" ] || { echo "count_cells: no report $report"; exit 1; }

grep -A400 "=== design hierarchy ===" "$report" \
  | grep -E "^\s+[0-9]+\s+[0-9.E+-]+\s+([A-Za-z0-9]+_ASAP7_75t_[LRS]+|fakeram[0-9_x]+)$" \
  | awk '
      $3 ~ /^(BUF|TIE)/ { buffers += $1; next }
      $3 ~ /^fakeram/   { macros  += $1; next }
                        { logic   += $1 }
      END {
        if (logic == 0) { print "count_cells: no cells read"; exit 1 }
        printf "logic_cells %d buffers_and_ties %d macros %d\n", logic, buffers, macros
      }'
