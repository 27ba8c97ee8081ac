#!/usr/bin/env bash
# Test of flow/register_names.py on a small design: flip-flops named after
# an output port take their register's name, in a kept module and in a
# flattened one, and a rename onto a name that is taken fails.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=$root/tests/cases/register_names
work=${BUILD_DIR:-$root/build/register_names}
rm -rf "$work" && mkdir -p "$work"

# The flattened design as the synthesis hook writes it.
yosys -q -p "read_slang --keep-hierarchy $cases/design.sv --top names_top; hierarchy -top names_top; flatten; opt_clean; write_json $work/flat.json"

python3 "$root/flow/register_names.py" "$work/flat.json" "$cases/netlist.v" "$work/out.v" > "$work/renames.txt"
fail=0
expect() {
  if grep -qF -- "$1" "$work/out.v"; then
    echo "pass: $2"
  else
    echo "FAIL: $2 ($1 not in the renamed netlist)"
    fail=1
  fi
}
expect '\held_q[0]$_DFFE_PP_' "kept module, bit 0"
expect '\held_q[3]$_DFFE_PP_' "kept module, bit 3"
expect '\flag_q$_DFF_P_' "kept module, one-bit register"
expect '\u_flat.held_q[2]$_DFFE_PP_' "flattened module"
expect '\u_flat.flag_q$_DFF_P_' "flattened module, one-bit register named after a top port"
count=$(wc -l < "$work/renames.txt")
if [ "$count" -ne 5 ]; then
  echo "FAIL: $count renames listed, expected 5"
  fail=1
else
  echo "pass: 5 renames listed"
fi
if diff <(grep -v '\$_D' "$cases/netlist.v") <(grep -v '\$_D' "$work/out.v") > /dev/null; then
  echo "pass: nothing but flip-flop names changed"
else
  echo "FAIL: lines other than flip-flop instances changed"
  fail=1
fi

# The bad input must fail.
if python3 "$root/flow/register_names.py" "$work/flat.json" "$cases/netlist_taken.v" "$work/taken.v" > "$work/taken.txt" 2>&1; then
  echo "FAIL: a rename onto a taken name passed"
  fail=1
else
  echo "pass: a rename onto a taken name fails ($(tail -1 "$work/taken.txt"))"
fi
exit $fail
