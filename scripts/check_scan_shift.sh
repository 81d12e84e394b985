#!/bin/bash
# usage: check_scan_shift.sh [LEVEL...]   (default: ila_engine ila_top)
# ENGINE_NETLIST and TOP_NETLIST name the netlists; otherwise they are written from each level's 6_final.odb
set -u
out=${CHECK_OUT:-build/checks/scan_shift}
mkdir -p $out
levels=${*:-ila_engine ila_top}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

verdict() {
  echo "check-scan-shift: $1"
  [ "${1%% *}" = PASS ]
  exit $?
}

for tool in iverilog vvp openroad; do
  command -v $tool >/dev/null || verdict "FAIL $tool not found"
done

# the kit's models exist for RVT only, so the LVT and SLVT names are made from them here
[ -d $kit ] || verdict "FAIL missing folder $kit"
{
  for vt in R L SL; do
    for family in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
      if [ $vt = R ]; then
        cat $kit/asap7sc7p5t_$family.v
      else
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $kit/asap7sc7p5t_$family.v
      fi
    done
  done
} > $out/cells.v

netlist_of() {
  local level=$1 given=$2
  if [ -n "$given" ]; then
    [ -f "$given" ] || { echo "FAIL missing file $given"; return 1; }
    echo "$given"
    return 0
  fi
  local db=build/$level/6_final.odb
  [ -f $db ] || { echo "FAIL missing file $db"; return 1; }
  echo "read_db $db; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$level.v" > $out/$level.write.tcl
  openroad -no_init -no_splash -exit -threads 2 $out/$level.write.tcl > $out/$level.write.log 2>&1 && [ -f $out/$level.v ] \
    || { echo "FAIL netlist not written from $db"; return 1; }
  echo $out/$level.v
}

engine_netlist=$(netlist_of ila_engine "${ENGINE_NETLIST:-}") || verdict "$engine_netlist"
NETLIST=$engine_netlist TOP=ila_engine OUT=$out/ila_engine.chains \
  timeout 600 openroad -no_init -no_splash -exit -threads 2 scripts/scan_chains.tcl > $out/ila_engine.trace.log 2>&1 \
  || verdict "$(grep -m1 ^FAIL $out/ila_engine.trace.log || echo "FAIL chain trace of ila_engine did not finish")"

result=""
for level in $levels; do
  case $level in
    ila_engine)
      netlists="$engine_netlist"
      chains=4
      ;;
    ila_top)
      top_netlist=$(netlist_of ila_top "${TOP_NETLIST:-}") || verdict "$top_netlist"
      NETLIST=$top_netlist TOP=ila_top OUT=$out/ila_top.chains ENGINE_CHAINS=$out/ila_engine.chains \
        timeout 600 openroad -no_init -no_splash -exit -threads 2 scripts/scan_chains.tcl > $out/ila_top.trace.log 2>&1 \
        || verdict "$(grep -m1 ^FAIL $out/ila_top.trace.log || echo "FAIL chain trace of ila_top did not finish")"
      netlists="$top_netlist $engine_netlist"
      chains=37
      ;;
    *)
      verdict "FAIL unknown level $level"
      ;;
  esac

  iverilog -g2012 -DSCAN_TOP=$level -DCHAINS=$chains -o $out/$level.vvp -s scan_shift_tb \
    $out/cells.v sim/fakeram_256x64.v sim/fakeram_256x128.v $netlists tb/scan_shift_tb.v > $out/$level.compile.log 2>&1 \
    || verdict "FAIL $level does not compile, see $out/$level.compile.log"
  timeout 3600 vvp -n $out/$level.vvp +chains=$out/$level.chains +level=$level > $out/$level.log 2>&1
  grep -E "^(FAIL|PASS)" $out/$level.log | head -n 25
  grep -q "^PASS scan-shift $level" $out/$level.log && ! grep -q "^FAIL" $out/$level.log \
    || verdict "FAIL $level, see $out/$level.log"
  result="$result $level ($(awk '{print $2}' $out/$level.chains | sort -n | tail -n1) flops in the longest chain)"
done
verdict "PASS every chain shifts its pattern to scan_out after its own length:$result"
