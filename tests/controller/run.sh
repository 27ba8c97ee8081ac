#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
cells="${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell"
build="${BUILD_DIR:-$repo/build/controller}"

windows="10 40"
seed=1
captures=20
netlist=""
sdf=""
tclk_root=""
pclk_root=""

while [ $# -gt 0 ]; do
  case "$1" in
    --se-low-ns) windows="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --captures) captures="$2"; shift 2 ;;
    --netlist) netlist="$2"; shift 2 ;;
    --sdf) sdf="$2"; shift 2 ;;
    --tclk-root) tclk_root="$2"; shift 2 ;;
    --pclk-root) pclk_root="$2"; shift 2 ;;
    *)
      echo "usage: run.sh [--se-low-ns N] [--seed N] [--captures N]" >&2
      echo "              [--netlist FILE [--sdf FILE] [--tclk-root NET] [--pclk-root NET]]" >&2
      exit 2 ;;
  esac
done

mkdir -p "$build"
command -v iverilog >/dev/null || { echo "FAIL: iverilog not found"; exit 1; }

# COMPILE
sources=("$here/tb_clock_controller.sv")
defines=()
flags=(-g2012)
libraries=()
if [ -z "$netlist" ]; then
  for module in dbc_sync_cell dbc_clock_gate dbc_clock_mux dbc_clock_controller; do
    sources+=("$repo/rtl/$module.sv")
  done
  sources+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
            "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
            "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
else
  for file in "$netlist" ${sdf:+"$sdf"}; do
    [ -f "$file" ] || { echo "FAIL: $file not found"; exit 1; }
  done

  # CELL MODELS
  # The kit has Verilog models for RVT only, so each file is copied once per
  # flavour under that flavour's cell names. The UDPs inside are guarded by
  # defines and load once. The copies run at 1 ps, because the kit's 10 ps
  # precision would round every annotated delay. Icarus rejects ifnone on an
  # edge-sensitive path, and with the ifnone lines dropped the ICG's rising
  # GCLK had no path at all, so each becomes an unconditional path.
  mkdir -p "$build/models"
  for kind in AO INVBUF OA SEQ SIMPLE; do
    for model in "$cells"/asap7sc7p5t_${kind}_RVT_TT_*.v; do
      for flavour in R L SL; do
        copy="$build/models/$(basename "$model" .v)_$flavour.v"
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' \
            -e 's/\bifnone (/(/' "$model" > "$copy"
        libraries+=(-l "$copy")
      done
    done
  done
  sed '/^ *specify/,/^ *endspecify/d' "$cells/../fakeram_256x128.v" > "$build/models/fakeram_256x128.v"
  libraries+=(-l "$build/models/fakeram_256x128.v" -l "$cells/empty.v"
              -l "$repo/models/fakeregfile_128x64.v" -l "$repo/models/fakeregfile_64x64.v")

  # NETLIST AND SDF COPIES
  # The roots are the nets on Y of the two mode muxes unless given. Only the
  # fan-in of the roots is annotated, because Icarus finds every SDF instance
  # by a linear search of the top scope, which took 22 minutes for the whole
  # netlist, and no other cell can reach a root.
  roots=$(python3 "$here/gate_level.py" netlist "$netlist" "$build/netlist.v" "$build/fan_in.txt" \
            --tclk-root "$tclk_root" --pclk-root "$pclk_root")
  read -r tclk_root pclk_root <<< "$roots"
  echo "roots: tclk $tclk_root, pclk $pclk_root, $(wc -l < "$build/fan_in.txt") cells in their fan-in"
  defines+=(-DNETLIST "-DTCLK_ROOT=dut.$tclk_root" "-DPCLK_ROOT=dut.$pclk_root")
  sources+=("$build/netlist.v")
  if [ -n "$sdf" ]; then
    flags+=(-gspecify)
    python3 "$here/gate_level.py" sdf "$sdf" "$build/cell_delays.sdf" "$build/fan_in.txt"
    defines+=("-DSDF_FILE=\"$build/cell_delays.sdf\"")
  fi
fi

iverilog "${flags[@]}" "${defines[@]}" -s tb_clock_controller -o "$build/tb_clock_controller.vvp" \
  "${sources[@]}" "${libraries[@]}" > "$build/compile.log" 2>&1 || {
  grep -v 'Timing checks are not supported' "$build/compile.log" | tail -30
  echo "FAIL: compile"
  exit 1
}

# RUN
# With an SDF, a window passes only if the annotation left no warning and
# the PLL-to-root delay of both controllers came out above zero.
passed=0
failed=0
for window in $windows; do
  log="$build/window_${window}ns.log"
  start=$(date +%s)
  vvp -n "$build/tb_clock_controller.vvp" +se_low_ns="$window" +seed="$seed" +captures="$captures" \
    > "$log" 2>&1 || true
  grep -E '^(RESULT|ERROR)' "$log" | head -20 || true
  result=pass
  if ! grep -q '^PASS$' "$log" || grep -q -E '^(FAIL|ERROR)' "$log"; then
    result=fail
  fi
  if [ -n "$sdf" ]; then
    warnings=$(grep -c '^SDF \(WARNING\|ERROR\)' "$log" || true)
    grep '^SDF \(WARNING\|ERROR\)' "$log" | head -5 || true
    delays=$(grep -c '^RESULT [tp]clk .*, delay 0\.0*[1-9]' "$log" || true)
    echo "sdf: $warnings warnings, $delays of 2 controllers with a PLL-to-root delay"
    if [ "$warnings" -ne 0 ] || [ "$delays" -ne 2 ]; then
      result=fail
    fi
  fi
  if [ "$result" = pass ]; then
    echo "PASS window ${window} ns in $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    echo "FAIL window ${window} ns, see $log"
    failed=$((failed + 1))
  fi
done

echo "controller: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
