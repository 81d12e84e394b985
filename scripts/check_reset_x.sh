#!/bin/bash
# usage: check_reset_x.sh [RTL_DIR]
# icarus has no concurrent assertions, so they are compiled out with -gno-assertions; the verilator bench runs them
set -u
rtl=${1:-rtl}
out=${CHECK_OUT:-build/checks/reset_x}
mkdir -p $out

verdict() {
  echo "check-reset-x: $1"
  [ "${1%% *}" = PASS ]
  exit $?
}

command -v iverilog >/dev/null && command -v vvp >/dev/null || verdict "FAIL iverilog or vvp not found"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || verdict "FAIL design.json unreadable"
files=$(for f in $files; do echo "$rtl/${f#rtl/}"; done)
engine_files=$(for f in $files; do case $f in */top/*) ;; *) echo $f;; esac; done)

run_level() {
  local name=$1 bench=$2
  shift 2
  iverilog -g2012 -gno-assertions -o $out/$name.vvp -s $bench sim/*.v "$@" tb/$bench.v > $out/$name.compile.log 2>&1 || {
    cat $out/$name.compile.log
    echo "FAIL $name does not compile"
    return
  }
  timeout 300 vvp -n $out/$name.vvp > $out/$name.log 2>&1
  grep -E "^(FAIL|PASS|traffic)" $out/$name.log
  grep -q "^PASS reset-x $name" $out/$name.log && ! grep -q "^FAIL" $out/$name.log || echo "FAIL $name"
}

results=$(run_level ila_engine reset_x_engine_tb $engine_files; run_level ila_top reset_x_tb $files)
echo "$results" | head -n 40
if echo "$results" | grep -q "^FAIL"; then
  verdict "FAIL unknown control outputs or no verdict, see $out/*.log"
fi
echo "$results" | grep -q "^PASS reset-x ila_engine" && echo "$results" | grep -q "^PASS reset-x ila_top" || verdict "FAIL no verdict from a level"
verdict "PASS no control output of ila_engine or ila_top is unknown after reset"
