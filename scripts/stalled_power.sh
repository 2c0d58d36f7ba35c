#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
build=${BUILD:-build/dfe}
netlist=${POWER_NETLIST:-$build/6_final.v}
spef=${POWER_SPEF-$build/6_final.spef}
work=${POWER_WORK:-$build/power}
threads=${THREADS:-4}
threads=$((threads < 4 ? threads : 4))
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_master=RM_IHPSG13_2P_256x32_c2_bm_bist
cell_liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
bench=tb/dfe_tb.sv
gate_model=tb/models/sg13g2_slgcp_1.v
sram_wrapper=tb/models/$sram_master.v
sram_log=tb/models/dfe_macro_log.sv
harness=tb/power_main.cpp

fail() {
  echo "FAIL stalled_power: $*"
  exit 1
}

# every step runs under a limit, and a step that times out fails the check
step() {
  local limit=$1
  local log=$2
  shift 2
  local status=0
  timeout "$limit" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    tail -5 "$log"
    fail "timed out after $limit s: $*"
  elif [ "$status" -ne 0 ]; then
    tail -20 "$log"
    fail "exit status $status: $*"
  fi
}

# tools and inputs
for tool in verilator yosys openroad make c++ timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
inputs=("$netlist" "$cell_liberty" "$sram_log" "$sram_wrapper" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$bench" "$gate_model" "$harness" scripts/stalled_power.tcl constraints/func.sdc tests/cases/workload.smp.hex)
if [ -n "$spef" ]; then
  inputs+=("$spef")
fi
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing or empty file $file"
done
echo "netlist $netlist, parasitics ${spef:-none}"

# the work folder is emptied first, so no input may lie in it
work_path=$(realpath -m "$work")
for file in "${inputs[@]}"; do
  case $(realpath -m "$file") in
    "$work_path"/*) fail "input $file lies in the work folder $work, which is emptied" ;;
  esac
done
rm -rf "$work"
mkdir -p "$work/logs" "$work/saif" "$work/reports"

# cell models from the typical Liberty
# read_liberty models every cell but the clock gate, whose statetable it skips, so that one
# comes from tb/models
step 300 "$work/logs/cells.log" yosys -q -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $work/cells.v"
grep -q "^module sg13g2_slgcp_1" "$work/cells.v" && fail "read_liberty now models sg13g2_slgcp_1, so $gate_model would clash"

# gate-level bench, with the kit's functional view of the SRAM under the bench's own wrapper and access log
# the trace keeps names that start with an underscore, because most nets of the netlist have one
step 900 "$work/logs/verilate.log" verilator --cc --exe --timing --trace-saif --trace-underscore --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL --top-module dfe_tb -Mdir "$work/obj" -o ../sim \
  "$harness" "$sram_log" "$bench" "$gate_model" "$work/cells.v" "$sram_wrapper" \
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$netlist"

# The bench's initial block becomes one function of about 190,000 lines that the compiler cannot
# optimize in reasonable time, so only the trace code, where the traced runs spend their time, is
# optimized. The precompiled header is dropped because it must match each file's flags.
cat > "$work/obj/optimize.mk" << 'EOF'
OPT_FAST = -O0
VK_PCH_I_FAST =
$(addsuffix .o,$(VM_SUPPORT_FAST)): OPT_FAST = -O1
EOF
step 3600 "$work/logs/compile.log" make -C "$work/obj" -f Vdfe_tb.mk -f optimize.mk -j "$threads"
[ -x "$work/sim" ] || fail "no simulator was built"

bench_passed() {
  grep -qx "BENCH PASS" "$1" && ! grep -q "BENCH FAIL\|^ERROR\|%Error\|%Fatal\|Assertion failed" "$1"
}

# window edge NAME from the line 'FIGURE NAME_ns VALUE' of the workload run
read_edge() {
  local values
  values=$(sed -n "s/^FIGURE $1_ns \([0-9][0-9]*\.[0-9]*\)$/\1/p" "$work/logs/workload.log")
  [ -n "$values" ] || fail "the workload run printed no line 'FIGURE $1_ns', see $work/logs/workload.log"
  [ "$(wc -l <<< "$values")" -eq 1 ] || fail "the workload run printed 'FIGURE $1_ns' more than once"
  printf -v "$1" '%s' "$values"
}

# workload run for the windows
edges="busy_start busy_end stall_start stall_end"
step 600 "$work/logs/workload.log" "$work/sim" +test=workload
bench_passed "$work/logs/workload.log" || fail "the workload run did not pass on $netlist, see $work/logs/workload.log"
for edge in $edges; do
  read_edge "$edge"
done
echo "busy window $busy_start to $busy_end ns, stalled window $stall_start to $stall_end ns"

# activity from time zero to each window edge, one run per edge, because Verilator's SAIF writer
# counts from time zero and cannot be reopened. The runs are identical, so the difference of two
# gives a window exactly.
pids=()
for edge in $edges; do
  (step 3600 "$work/logs/$edge.log" "$work/sim" +test=workload "+saif_file=$work/saif/$edge.saif" "+saif_end_ns=${!edge}") &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    sleep 5
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ "$status" -eq 0 ] || fail "a traced run failed"

for edge in $edges; do
  log=$work/logs/$edge.log
  bench_passed "$log" || fail "the traced run $edge did not pass, see $log"
  diff <(grep "^FIGURE" "$work/logs/workload.log") <(grep "^FIGURE" "$log") > /dev/null ||
    fail "the traced run $edge printed other figures than the workload run"
  grep -q "^POWER activity from 0 to ${!edge} ns" "$log" || fail "the traced run $edge did not stop its trace at ${!edge} ns"
done

# power at the typical corner
export POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_SAIF=$work/saif POWER_REPORTS=$work/reports
export POWER_WINDOWS="busy $busy_start $busy_end stall $stall_start $stall_end"
status=0
timeout 1800 openroad -no_init -exit -threads "$threads" scripts/stalled_power.tcl > "$work/logs/power.log" 2>&1 || status=$?
grep "^PASS\|^FAIL\|^busy\|^stall\|^parasitics" "$work/logs/power.log" || true
[ "$status" -ne 124 ] || fail "openroad timed out after 1800 s"
if [ "$status" -ne 0 ]; then
  grep -q "^FAIL" "$work/logs/power.log" || fail "openroad stopped with exit status $status, see $work/logs/power.log"
  exit 1
fi
grep -q "^PASS stalled_power" "$work/logs/power.log" || fail "openroad gave no verdict, see $work/logs/power.log"
