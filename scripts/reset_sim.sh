#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

MODE=${1:-all}
OUT_DIR=${OUT_DIR:-build/checks/reset}
THREADS=${THREADS:-3}
RUN_LIMIT=${RUN_LIMIT:-900}    # seconds for one simulation
KIT_MODELS=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
TOP_CASES="power_up joint core axi tap"
CASE_DIR=${CASE_DIR:-tests/cases/reset}    # harnesses and the edits of the broken case
TOP_DESIGN=${TOP_DESIGN:-designs/dbc_top.json}
BROKEN_EDIT=$CASE_DIR/record_fifo_no_write_ptr_reset.sed
BROKEN_NETLIST_EDIT=$CASE_DIR/write_ptr_open_d.sed
PART_NETLIST=${PART_NETLIST:-}    # with TOP_NETLIST, run on these netlists instead of the RTL
TOP_NETLIST=${TOP_NETLIST:-}

fail() {
  echo "RESET SIM FAIL: $*"
  exit 1
}

case $MODE in
  all | part | top | broken) ;;
  *) fail "unknown mode $MODE (all, part, top or broken)" ;;
esac

# INPUTS
for tool in iverilog vvp jq timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
if [ -n "$PART_NETLIST$TOP_NETLIST" ]; then
  [ -n "$PART_NETLIST" ] && [ -n "$TOP_NETLIST" ] || fail "PART_NETLIST and TOP_NETLIST go together"
  part_files=$PART_NETLIST
  top_files="$TOP_NETLIST $PART_NETLIST"
  models="tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v"
  kit_files=$(ls $KIT_MODELS/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
    $KIT_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v $KIT_MODELS/empty.v) || fail "kit models missing in $KIT_MODELS"
else
  part_files=$(jq -r '.files[]' designs/dbc_part.json) || fail "cannot read designs/dbc_part.json"
  top_files=$(jq -r '.files[]' $TOP_DESIGN) || fail "cannot read $TOP_DESIGN"
  models=$(ls tb/models/*.v)
  kit_files=$(ls $KIT_MODELS/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v) \
    || fail "kit models missing in $KIT_MODELS"
fi
for file in $part_files $top_files $models $CASE_DIR/reset_part_tb.sv $CASE_DIR/reset_top_tb.sv \
  $BROKEN_EDIT $BROKEN_NETLIST_EDIT; do
  [ -s "$file" ] || fail "missing $file"
done
if [ -n "$PART_NETLIST" ]; then
  grep -q '^module dbc_part\b' "$PART_NETLIST" || fail "$PART_NETLIST holds no module dbc_part"
  grep -q '^module dbc_top\b' "$TOP_NETLIST" || fail "$TOP_NETLIST holds no module dbc_top"
fi
mkdir -p "$OUT_DIR"

# KIT CELLS
# On RTL only the few kit cells that the top instantiates are taken from the library files. On a netlist every
# flavour takes the RVT model under its own name, and every flop and latch output gets 10 ps, because in a
# zero-delay netlist a register behind a clock gate would otherwise take the new value of a register on the
# ungated clock.
library_args=""
if [ -n "$PART_NETLIST" ]; then
  for flavor in R L SL; do
    cat $kit_files | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' \
      > "$OUT_DIR/cells_$flavor.v"
    library_args="$library_args -l $OUT_DIR/cells_$flavor.v"
  done
else
  for file in $kit_files; do
    library_args="$library_args -l $file"
  done
fi

compile() {
  local name=$1 harness=$2
  shift 2
  iverilog -g2012 -o "$OUT_DIR/$name.vvp" -s ${harness%.sv} $CASE_DIR/$harness "$@" $models $library_args \
    > "$OUT_DIR/$name.compile.log" 2>&1 \
    || { grep -v 'sorry: constant selects\|sorry: ifnone' "$OUT_DIR/$name.compile.log" | tail -20; fail "compilation of $name"; }
}

verdict() {
  local log=$1
  grep -h -m1 -E '^RESET (PASS|FAIL)' "$log" || echo "RESET FAIL: no verdict in $log, the run crashed or timed out"
}

start=$SECONDS

# SEEN TO FAIL
# A copy of the record FIFO without the reset of its write pointer must make the partition case fail.
# On a netlist the D pin of the pointer's lowest flop is left open instead, so that the flop holds X as an unreset
# flop does.
if [ "$MODE" = broken ]; then
  mkdir -p "$OUT_DIR/broken"
  if [ -n "$PART_NETLIST" ]; then
    sed -f $BROKEN_NETLIST_EDIT "$PART_NETLIST" > "$OUT_DIR/broken/dbc_part.v"
    opened=$(diff "$PART_NETLIST" "$OUT_DIR/broken/dbc_part.v" | grep -c '^> *\.D()' || true)
    [ "$opened" -eq 1 ] || fail "$BROKEN_NETLIST_EDIT opens $opened D pins of $PART_NETLIST, not one"
    compile part_broken reset_part_tb.sv "$OUT_DIR/broken/dbc_part.v"
  else
    sed -f $BROKEN_EDIT rtl/dbc_record_fifo.sv > "$OUT_DIR/broken/dbc_record_fifo.sv"
    removed=$(($(wc -l < rtl/dbc_record_fifo.sv) - $(wc -l < "$OUT_DIR/broken/dbc_record_fifo.sv")))
    [ $removed -eq 1 ] || fail "$BROKEN_EDIT removes $removed lines of rtl/dbc_record_fifo.sv, not the one reset"
    compile part_broken reset_part_tb.sv \
      $(echo "$part_files" | sed "s|^rtl/dbc_record_fifo.sv$|$OUT_DIR/broken/dbc_record_fifo.sv|")
  fi
  timeout $RUN_LIMIT vvp -n "$OUT_DIR/part_broken.vvp" > "$OUT_DIR/part_broken.log" 2>&1 || true
  line=$(verdict "$OUT_DIR/part_broken.log")
  echo "record FIFO write pointer without reset: $line"
  case $line in
    "RESET FAIL: no verdict"*) fail "the broken case did not run" ;;
    "RESET FAIL:"*) echo "RESET SIM PASS: the check caught the missing reset in $((SECONDS - start)) s" ;;
    *) fail "the check passed a partition whose record FIFO has no write pointer reset" ;;
  esac
  exit 0
fi

# COMPILE
runs=""
if [ "$MODE" != top ]; then
  compile part reset_part_tb.sv $part_files
  runs="part"
fi
if [ "$MODE" != part ]; then
  compile top reset_top_tb.sv $top_files
  for name in $TOP_CASES; do
    runs="$runs top:$name"
  done
fi
echo "compiled in $((SECONDS - start)) s"

# RUNS
for run in $runs; do
  while [ "$(jobs -rp | wc -l)" -ge "$THREADS" ]; do
    wait -n || true
  done
  level=${run%%:*}
  name=${run#*:}
  timeout $RUN_LIMIT vvp -n "$OUT_DIR/$level.vvp" +case=$name > "$OUT_DIR/${run/:/_}.log" 2>&1 &
done
wait || true

# VERDICT
status=0
for run in $runs; do
  line=$(verdict "$OUT_DIR/${run/:/_}.log")
  printf '%-14s %s\n' "${run/:/ }" "$line"
  case $line in
    "RESET PASS:"*) ;;
    *) status=1 ;;
  esac
done
echo "simulated in $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  fail "a control output is unknown, see $OUT_DIR"
fi
echo "RESET SIM PASS"
