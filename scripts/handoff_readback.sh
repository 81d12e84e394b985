#!/bin/bash
# usage: handoff_readback.sh HANDOFF_DIR [LEVEL...]
# reads every view of a hand-off once with the tool that consumes it; CHECK_OUT holds the logs
set -u
handoff=$1
shift
levels=${*:-ila_engine ila_top}
out=${CHECK_OUT:-build/checks/handoff_readback}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$out" && mkdir -p "$out"

# Warnings that every clean read of these views gives. STA-1212 and 1212 come from the kit's own Liberty files
# (liberty_suppressions.tcl silences most of them in openroad), ORD-2011 and 198 from tap and decap cells,
# which have a LEF and no Liberty.
allowed='\[WARNING STA-1212\]|^Warning 1212:|\[WARNING ORD-2011\] LEF master (TAPCELL|DECAP)[A-Za-z0-9_]* has no liberty cell|^Warning 198: .* module (TAPCELL|DECAP)[A-Za-z0-9_]* not found'

# one session: its file must exist, the tool must end cleanly and print its verdict, with no other warning
session() {
  local log=$1
  local file=$2
  local tool=$3
  local script=$4
  shift 4
  if [ ! -f "$file" ]; then
    echo "FAIL $log: $file is missing"
    return 1
  fi
  env "$@" $tool -no_init -no_splash -exit $script > "$log" 2>&1
  local status=$?
  local bad
  bad=$(grep -E '^\[ERROR|^Error|^\[WARNING|^Warning|readback: FAIL' "$log" | grep -Ev "$allowed")
  if [ $status != 0 ] || [ -n "$bad" ] || ! grep -q '^readback: [a-z]' "$log"; then
    echo "FAIL $log (exit $status)"
    echo "${bad:-$(tail -n 5 "$log")}" | head -n 10 | sed 's/^/  /'
    return 1
  fi
  grep '^readback: ' "$log"
}

one_level() {
  local level=$1
  local dir=$handoff/$level
  local logs=$out/$level
  local failed=0
  mkdir -p "$logs"
  local common=(LEVEL=$level DIR=$dir ENGINE=$handoff/ila_engine)
  local openroad="openroad -threads 1"

  # abstract, timing models and parasitics in openroad
  session "$logs/lef.log" "$dir/$level.lef" "$openroad" scripts/handoff_readback.tcl \
    "${common[@]}" VIEW=lef NAMES="$logs/lef.names" || failed=1
  for corner in ss tt ff; do
    session "$logs/lib_$corner.log" "$dir/${level}_$corner.lib" "$openroad" scripts/handoff_readback.tcl \
      "${common[@]}" VIEW=lib CORNER=$corner NAMES="$logs/lib_$corner.names" || failed=1
  done
  for corner in ss tt ff; do
    session "$logs/spef_$corner.log" "$dir/${level}_$corner.spef" "$openroad" scripts/handoff_readback.tcl \
      "${common[@]}" VIEW=spef CORNER=$corner NAMES="$logs/netlist.names" || failed=1
  done

  # each mode's constraints in sta, on the netlist and the slow corner's parasitics
  for mode in func shift; do
    session "$logs/sdc_$mode.log" "$dir/$level.$mode.sdc" sta scripts/handoff_readback_sdc.tcl \
      "${common[@]}" CORNER=ss MODE=$mode || failed=1
  done

  # the abstract, each timing model and the netlist have the same signal pins
  for names in "$logs"/lib_*.names "$logs/netlist.names"; do
    if [ -f "$logs/lef.names" ] && [ -f "$names" ] && ! diff -q "$logs/lef.names" "$names" > /dev/null; then
      echo "FAIL $level: $(basename "$names" .names) and the lef differ in pins: $(diff "$logs/lef.names" "$names" | grep '^[<>]' | head -n 4 | tr '\n' ' ')"
      failed=1
    fi
  done

  # the layout in klayout, against the abstract's outline
  local size
  size=$(grep -m1 '^readback: lef' "$logs/lef.log" 2> /dev/null | sed -E 's/.* ([0-9.]+) x ([0-9.]+) um.*/\1 \2/')
  if [ ! -f "$dir/$level.gds" ]; then
    echo "FAIL $logs/gds.log: $dir/$level.gds is missing"
    failed=1
  elif ! $PYTHON_EXE scripts/handoff_readback_gds.py "$dir/$level.gds" "$level" $size > "$logs/gds.log" 2>&1 \
    || ! grep -q '^readback: gds' "$logs/gds.log"; then
    echo "FAIL $logs/gds.log"
    tail -n 3 "$logs/gds.log" | sed 's/^/  /'
    failed=1
  else
    cat "$logs/gds.log"
  fi
  return $failed
}

pids=()
for level in $levels; do
  one_level "$level" > "$out/$level.summary" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for level in $levels; do
  cat "$out/$level.summary"
done
if [ $status = 0 ]; then
  echo "check-handoff: PASS every view of $levels read back"
else
  echo "check-handoff: FAIL $(cat "$out"/*.summary | grep -c '^FAIL') bad reads"
fi
exit $status
