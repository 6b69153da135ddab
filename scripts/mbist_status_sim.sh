#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

OUT_DIR=${OUT_DIR:-build/checks/mbist_status}
TOP_DESIGN=${TOP_DESIGN:-designs/dbc_top.json}
CASE_DIR=${CASE_DIR:-tests/cases/mbist}
SEEDS=${SEEDS:-"1 2 3"}        # one simulation per seed of the synchronizer model, side by side
TRIALS=${TRIALS:-60}           # MBIST runs in each simulation, cycling through the six capture phases
RUN_LIMIT=${RUN_LIMIT:-900}    # seconds for one simulation
KIT_MODELS=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

fail() {
  echo "MBIST STATUS SIM FAIL: $*"
  exit 1
}

# INPUTS
for tool in verilator jq timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
top_files=$(jq -r '.files[]' $TOP_DESIGN) || fail "cannot read $TOP_DESIGN"
echo "$top_files" | grep -qx 'rtl/dbc_sync.sv' || fail "$TOP_DESIGN lists no rtl/dbc_sync.sv for the model to replace"
rtl_files=$(echo "$top_files" | grep -vx 'rtl/dbc_sync.sv')
models=$(ls tb/models/*.v)
kit_files=$(ls $KIT_MODELS/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v) || fail "kit models missing in $KIT_MODELS"
for file in $rtl_files $models $CASE_DIR/mbist_status_tb.sv $CASE_DIR/dbc_sync_skew.sv; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$OUT_DIR"

# COMPILE
# Every synchronizer of the design takes the model of dbc_sync with a random crossing delay.
start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 --top-module mbist_status_tb \
  -Mdir "$OUT_DIR/obj" $(printf -- '-v %s ' $kit_files) $CASE_DIR/mbist_status_tb.sv $CASE_DIR/dbc_sync_skew.sv \
  $rtl_files $models > "$OUT_DIR/compile.log" 2>&1 \
  || { grep '%Error' "$OUT_DIR/compile.log" | head -20; fail "compilation of the RTL"; }
echo "compiled the RTL of $TOP_DESIGN in $((SECONDS - start)) s"

# RUNS
start=$SECONDS
jobs_started=""
for seed in $SEEDS; do
  timeout $RUN_LIMIT "$OUT_DIR/obj/Vmbist_status_tb" +sync_seed=$seed +trials=$TRIALS > "$OUT_DIR/seed$seed.log" 2>&1 &
  jobs_started="$jobs_started $!"
done
for job in $jobs_started; do
  wait $job || true
done
echo "simulated in $((SECONDS - start)) s"

# VERDICT
# Each run must end on a single verdict line, report every trial and make captures, and no capture may be wrong.
status=0
for seed in $SEEDS; do
  log="$OUT_DIR/seed$seed.log"
  verdicts=$(grep -c '^MBIST STATUS \(PASS\|FAIL\)' "$log" || true)
  verdict=$(grep '^MBIST STATUS \(PASS\|FAIL\)' "$log" | head -1 || true)
  trial_lines=$(grep -c '^TRIAL ' "$log" || true)
  wrong=$(grep -c '^WRONG' "$log" || true)
  captures=$(echo "$verdict" | sed -n 's/.* trials, \([0-9]*\) captures.*/\1/p')
  grep '^WRONG' "$log" | head -8 | sed "s/^/seed $seed: /" || true
  if [ "$verdicts" -ne 1 ]; then
    tail -5 "$log"
    echo "seed $seed: $verdicts verdict lines"
    status=1
  elif [ "$trial_lines" -ne "$TRIALS" ] || [ -z "$captures" ] || [ "$captures" -eq 0 ]; then
    echo "seed $seed: $trial_lines of $TRIALS trials reported, captures '${captures}'"
    status=1
  elif [[ $verdict != "MBIST STATUS PASS"* ]] || [ "$wrong" -ne 0 ]; then
    status=1
  fi
  echo "seed $seed: ${verdict:-none}"
done

if [ $status -ne 0 ]; then
  fail "see $OUT_DIR"
fi
echo "MBIST STATUS SIM PASS: seeds $SEEDS, $TRIALS runs each, busy and done never seen together or both clear"
