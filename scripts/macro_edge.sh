#!/usr/bin/env bash
# The SRAM model wrapper's clock-edge check, run alone: tb/macro_edge_tb.sv under Verilator, as sign-off's bench
# builds it, once for each case, against the outcome that each case must have. A case that must fail passes here
# only when the wrapper's message for its port stopped it; a case that must pass only when it printed
# MACRO EDGE PASS, exited with status 0 and printed no error.
#
#   scripts/macro_edge.sh [WRAPPER]     WRAPPER defaults to tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v
#
# MACRO_EDGE_WORK is the work folder (default build/macro_edge), emptied first.
set -u

wrapper=${1:-tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v}
work=${MACRO_EDGE_WORK:-build/macro_edge}
bench=tb/macro_edge_tb.sv
log_package=tb/models/dfe_macro_log.sv
core=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

fail() {
  echo "FAIL macro_edge: $*"
  exit 1
}

# case and the outcome it must have: pass, or the port whose check must stop it
cases=(
  "rising pass"
  "reset_at_fall pass"
  "reset_keeps_a A"
  "reset_keeps_b B"
  "falling_a A"
  "falling_b B"
  "inverted_a A"
  "inverted_b B"
)

for tool in verilator make timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in "$wrapper" "$bench" "$log_package" "$core"; do
  [ -s "$file" ] || fail "missing or empty file $file"
done

rm -rf "$work"
mkdir -p "$work" || fail "can't create $work"
timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module macro_edge_tb \
  -Mdir "$work/obj" -o ../sim "$log_package" "$bench" "$wrapper" "$core" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "the bench did not build (see $work/build.log)"; }
[ -x "$work/sim" ] || fail "no simulator was built"

failed=0
for entry in "${cases[@]}"; do
  read -r name expected <<< "$entry"
  log=$work/$name.log
  timeout 60 "$work/sim" "+case=$name" > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && { echo "FAIL $name: timed out"; failed=$((failed + 1)); continue; }
  message=$(grep -m1 -o "port [AB] inputs changed as [AB]_CLK fell at [0-9.]* ns, and the port is enabled" "$log")
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -qx "MACRO EDGE PASS: case $name" "$log" && ! grep -q "%Error\|MACRO EDGE FAIL" "$log"; then
      echo "PASS $name: passed, as it must"
    else
      echo "FAIL $name: must pass, but exit status $status, ${message:-last line: $last}"
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && [[ $message == "port $expected inputs changed as ${expected}_CLK fell"* ]] \
        && ! grep -q "MACRO EDGE PASS" "$log"; then
      echo "PASS $name: stopped by the check of port $expected ($message)"
    else
      echo "FAIL $name: must stop on port $expected, but exit status $status, ${message:-last line: $last}"
      failed=$((failed + 1))
    fi
  fi
done

if [ $failed -ne 0 ]; then
  echo "macro_edge: $failed of ${#cases[@]} cases FAILED"
  exit 1
fi
echo "macro_edge: ${#cases[@]} of ${#cases[@]} cases as required"
