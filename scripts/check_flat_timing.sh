#!/bin/bash
# usage: check_flat_timing.sh   (SIGNOFF_OUT, default build/signoff, holds each level's sign-off run; CHECK_OUT, FLAT_JOBS)
set -u
signoff_out=${SIGNOFF_OUT:-build/signoff}
out=${CHECK_OUT:-build/checks/flat_timing}
mkdir -p $out

verdict() {
  echo "check-flat-timing: $1"
  [ "${1%% *}" = PASS ]
  exit $?
}

command -v sta >/dev/null || verdict "FAIL sta not found"
[ -n "${FLOW_HOME:-}" ] || verdict "FAIL FLOW_HOME not set"
for level in ila_engine ila_top; do
  for file in layout/final.v parasitics/SS.spef parasitics/FF.spef report.json; do
    [ -f $signoff_out/$level/$file ] || verdict "FAIL missing file $signoff_out/$level/$file"
  done
done

# sequential cells with the clock gates' first arc unconditional
# With the kit's condition on the first falling arc from CLK to GCLK, OpenSTA clocks no register behind a clock
# gate whose ENA or SE is held at 1, so in shift, with scan_en high, those registers would lose the checks that
# sign-off gives them.
liberty=$out/liberty
mkdir -p $liberty
for vt in LVT RVT SLVT; do
  for process in SS FF; do
    file=asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    kit=$FLOW_HOME/platforms/asap7/lib/NLDM/$file
    [ -f $kit ] || verdict "FAIL missing file $kit"
    awk '/^ *cell \(/ { first = 1 } first && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/ { first = 0; next } { print }' \
      $kit > $liberty/$file
    [ $(( $(wc -l < $kit) - $(wc -l < $liberty/$file) )) = 10 ] \
      || verdict "FAIL expected the clock arcs of 10 clock gates in $kit"
  done
done

# flat slack in ns for each mode and corner, on two threads each and up to FLAT_JOBS runs (default 4) side by side
jobs=${FLAT_JOBS:-4}
for mode in func shift; do
  for corner in slow fast; do
    while [ $(jobs -rp | wc -l) -ge $jobs ]; do
      wait -n
    done
    MODE=$mode CORNER=$corner SIGNOFF_OUT=$signoff_out SEQ_LIBERTY=$liberty timeout 1800 sta -no_init -no_splash -exit -threads 2 \
      scripts/flat_timing.tcl > $out/$mode.$corner.log 2>&1 &
  done
done
wait
for mode in func shift; do
  for corner in slow fast; do
    grep -q "^flat $mode $corner setup -\?[0-9.]* hold -\?[0-9.]*$" $out/$mode.$corner.log \
      || verdict "FAIL no slack from the flat $mode $corner run, see $out/$mode.$corner.log"
    grep -q "^reference .* over [0-9]* of the top's registers" $out/$mode.$corner.log \
      || verdict "FAIL no reference register of the top in the flat $mode $corner run, see $out/$mode.$corner.log"
    sed -n "s/^reference/$mode $corner: port budgets from/p" $out/$mode.$corner.log
  done
done

# against each level's own sign-off figures
python3 - $out $signoff_out <<'PYTHON' || verdict "FAIL flat slack below zero or unreadable, see the table above"
import json, re, sys
out, signoff_out = sys.argv[1:3]
own = {level: json.load(open(f"{signoff_out}/{level}/report.json")).get("figures", {}) for level in ("ila_engine", "ila_top")}
failed = False
print(f"{'mode':6} {'corner':6} {'check':6} {'flat':>9} {'ila_top':>9} {'ila_engine':>10}   (ns)")
for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        line = open(f"{out}/{mode}.{corner}.log").read()
        match = re.search(rf"^flat {mode} {corner} setup (\S+) hold (\S+)$", line, re.M)
        for check, flat in (("setup", float(match.group(1))), ("hold", float(match.group(2)))):
            key = f"{check}_slack_{mode}_{ {'slow': 'SS', 'fast': 'FF'}[corner] }_ns"
            levels = [own[level].get(key) for level in ("ila_top", "ila_engine")]
            shown = ["-" if value is None else f"{value:.4f}" for value in levels]
            print(f"{mode:6} {corner:6} {check:6} {flat:9.4f} {shown[0]:>9} {shown[1]:>10}")
            failed |= flat < 0
sys.exit(1 if failed else 0)
PYTHON
verdict "PASS flat setup and hold slack at least zero in func and shift at slow and fast ($signoff_out)"
