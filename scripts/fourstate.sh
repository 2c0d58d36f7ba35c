#!/bin/bash
set -u -o pipefail

seconds=${FOURSTATE_SECONDS:-1200}
library=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$library/sg13g2_stdcell/verilog
memory=$library/sg13g2_sram/verilog

# with --fault the netlist's slot counter gets its reset tied off, and the check must fail
fault=0
if [ "${1:-}" = --fault ]; then
  fault=1
  shift
fi

# a netlist or a set of RTL files, else the RTL of design.json
design=("$@")
if [ ${#design[@]} -eq 0 ]; then
  name=rtl
elif [ ${#design[@]} -eq 1 ]; then
  name=$(basename "${design[0]}" .v)
else
  name=$(basename "$(dirname "${design[0]}")")
fi
[ $fault -eq 1 ] && name=${name}_fault
work=${FOURSTATE_WORK:-build/fourstate}/$name

fail() {
  echo "FOURSTATE FAIL $name: $*"
  exit 1
}

# tools and sources
for tool in iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# older releases leave the delayed signals of the cells' timing checks undriven
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ "${version:-0}" -ge 13 ] || fail "iverilog ${version:-of unknown version} is older than 13"

if [ ${#design[@]} -eq 0 ]; then
  [ $fault -eq 0 ] || fail "--fault needs a netlist"
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json gives no file list"
fi

sources=(tb/fourstate_tb.sv "${design[@]}"
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
  "$memory/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$memory/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$work" || fail "can't create $work"
rm -f "$work"/sim.vvp "$work"/compile.log "$work"/sim.log "$work"/fault.v

# fault copy
if [ $fault -eq 1 ]; then
  [ ${#design[@]} -eq 1 ] || fail "--fault takes one netlist"
  python3 - "${design[0]}" "$work/fault.v" << 'EOF' || fail "the slot counter's three flip-flops were not found in ${design[0]}"
import re
import sys

text = open(sys.argv[1]).read()
flops = re.compile(r"(\\slot_cycle\[[0-2]\]\S*\s*\((?:[^;]*?))\.RESET_B\([^)]*\)")
text, count = flops.subn(r"\1.RESET_B(1'b1)", text)
if count != 3:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
EOF
  sources[1]=$work/fault.v
fi

# compile
# FUNCTIONAL selects the SRAM model without its timing checks
started=$SECONDS
if ! iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$work/sim.vvp" "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | tail -20
  fail "iverilog failed, see $work/compile.log"
fi
compiled=$((SECONDS - started))
if grep -q 'delayed signal .* will not be driven' "$work/compile.log"; then
  fail "iverilog leaves the cells' delayed signals undriven, see $work/compile.log"
fi

# simulate
started=$SECONDS
timeout "$seconds" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
simulated=$((SECONDS - started))
[ $status -eq 124 ] && fail "no result within $seconds s"
[ $status -ne 0 ] && fail "vvp stopped with status $status, see $work/sim.log"

grep -E '^(fourstate:|SUMMARY)' "$work/sim.log"
assertions=$(grep -c 'ERROR: .*:[0-9]*:' "$work/sim.log")
if [ "$assertions" -gt 0 ]; then
  echo "note: $assertions assertion messages from the design under unknown values, not judged here"
fi

verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$work/sim.log" | tail -1)
[ -n "$verdict" ] || fail "the testbench gave no verdict, see $work/sim.log"
times="compile $compiled s, simulation $simulated s"

if [ $fault -eq 1 ]; then
  grep -qE '^fourstate: (sym_valid|err_valid|reg_ack) is [xz]' "$work/sim.log" \
    || fail "no unknown control output with the slot counter's reset tied off ($times)"
  echo "FOURSTATE PASS $name: the tied-off reset was seen as unknown control outputs ($times)"
  exit 0
fi

[ "$verdict" = "FOURSTATE PASS" ] || fail "${verdict#FOURSTATE FAIL: } ($times)"
echo "FOURSTATE PASS $name ($times)"
