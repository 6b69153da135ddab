#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

PART_NETLIST=${PART_NETLIST:-build/dbc_part/synth.v}
TOP_NETLIST=${TOP_NETLIST:-build/dbc_top/synth.v}
OUT_DIR=${OUT_DIR:-build/checks/mbist}
# One planted fault per macro type, each as instance path text and the index 3 p + m of its fail bit.
FAULTS=${FAULTS:-"u_part5.u_viol_log:17 u_part2.u_record_fifo/u_rf_high:7"}
KIT_MODELS=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
HARNESS=${HARNESS:-tests/cases/mbist/mbist_tap_tb.sv}

fail() {
  echo "MBIST SIM FAIL: $*"
  exit 1
}

# INPUTS
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$PART_NETLIST" "$TOP_NETLIST" $HARNESS tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v \
  $KIT_MODELS/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $KIT_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $KIT_MODELS/empty.v; do
  [ -s "$file" ] || fail "missing $file"
done
grep -q '^module dbc_part\b' "$PART_NETLIST" || fail "$PART_NETLIST holds no module dbc_part"
grep -q '^module dbc_top\b' "$TOP_NETLIST" || fail "$TOP_NETLIST holds no module dbc_top"
mkdir -p "$OUT_DIR"

# KIT CELLS
# The kit models only its RVT cells, so the LVT and SLVT names get renamed copies of them. Every flop and latch
# output gets 10 ps, because in a zero-delay netlist a register behind a clock gate would otherwise take the new
# value of a register on the ungated clock.
for flavor in R L SL; do
  cat $KIT_MODELS/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $KIT_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $KIT_MODELS/empty.v | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' \
    > "$OUT_DIR/cells_$flavor.v"
done

# COMPILE
start=$SECONDS
iverilog -g2012 -o "$OUT_DIR/mbist.vvp" -s mbist_tap_tb $HARNESS "$TOP_NETLIST" "$PART_NETLIST" \
  tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v \
  -l "$OUT_DIR/cells_R.v" -l "$OUT_DIR/cells_L.v" -l "$OUT_DIR/cells_SL.v" > "$OUT_DIR/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$OUT_DIR/compile.log" | tail -20; fail "compilation of the netlists"; }
echo "compiled $TOP_NETLIST and $PART_NETLIST in $((SECONDS - start)) s"

# RUNS
# The fault-free run and the planted fault runs go side by side.
vvp -n "$OUT_DIR/mbist.vvp" +expect_fail=-1 > "$OUT_DIR/clean.log" 2>&1 &
jobs_started="$!"
index=0
for fault in $FAULTS; do
  vvp -n "$OUT_DIR/mbist.vvp" "+macro_fault=${fault%:*}" "+expect_fail=${fault##*:}" > "$OUT_DIR/fault$index.log" 2>&1 &
  jobs_started="$jobs_started $!"
  index=$((index + 1))
done
for job in $jobs_started; do
  wait $job || true
done
echo "simulated in $((SECONDS - start)) s"

# VERDICT
status=0
grep -h '^MBIST_MARCH' "$OUT_DIR/clean.log" | sed 's/^/fault-free: /'
grep -h '^MBIST_STATUS' "$OUT_DIR/clean.log" | tail -1 | sed 's/^/fault-free: /'
if ! grep -q '^MBIST PASS' "$OUT_DIR/clean.log"; then
  tail -5 "$OUT_DIR/clean.log"
  echo "fault-free run failed"
  status=1
fi

index=0
for fault in $FAULTS; do
  path=${fault%:*}
  log="$OUT_DIR/fault$index.log"
  grep -h '^MBIST_STATUS' "$log" | tail -1 | sed "s|^|fault in $path: |"
  planted=$(grep -c 'reads stuck at 1' "$log" || true)
  if [ "$planted" -ne 1 ]; then
    echo "$path matched $planted macros, not exactly one"
    status=1
  elif ! grep -q '^MBIST PASS' "$log"; then
    tail -5 "$log"
    echo "planted fault run in $path failed"
    status=1
  fi
  index=$((index + 1))
done

if [ $status -ne 0 ]; then
  fail "see $OUT_DIR"
fi
summary=$(for fault in $FAULTS; do printf ', a fault in %s fails bit %s alone' "${fault%:*}" "${fault##*:}"; done)
echo "MBIST SIM PASS: all 24 macros pass$summary"
