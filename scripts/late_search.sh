#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

OUT_DIR=${OUT_DIR:-build/checks/late_search}
PART_DESIGN=${PART_DESIGN:-designs/dbc_part.json}
RUN_LIMIT=${RUN_LIMIT:-120}

fail() {
  echo "LATE SEARCH FAIL: $*"
  exit 1
}

# INPUTS
for tool in verilator jq timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rtl_files=$(jq -r '.files[]' $PART_DESIGN) || fail "cannot read $PART_DESIGN"
bench=$(jq -r '.bench.files[]' $PART_DESIGN) || fail "cannot read the bench of $PART_DESIGN"
models=$(ls tb/models/*.v)
for file in $rtl_files $bench $models; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$OUT_DIR"

# COMPILE
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 --top-module dbc_part_tb \
  -Mdir "$OUT_DIR/obj" $models $rtl_files $bench > "$OUT_DIR/compile.log" 2>&1 \
  || { grep '%Error' "$OUT_DIR/compile.log" | head -20; fail "compilation of the bench"; }

# RUN
# The bench's own model decides every record; the run passes only on its last line.
timeout $RUN_LIMIT "$OUT_DIR/obj/Vdbc_part_tb" +test=late_search +seed=1 +period_ns=1 > "$OUT_DIR/run.log" 2>&1 || true
grep -m3 '^ERROR' "$OUT_DIR/run.log" || true
last=$(grep -E '^BENCH (PASS|FAIL)' "$OUT_DIR/run.log" | tail -1 || true)
[ "$last" = "BENCH PASS" ] || fail "the search after eight misses that end in one cycle (${last:-no verdict})"
echo "LATE SEARCH PASS"
