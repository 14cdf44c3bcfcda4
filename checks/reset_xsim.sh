#!/usr/bin/env bash
# Four-state reset simulation

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/results/ihp-sg13g2/icb_engine/base/1_2_yosys.v}
work=${ICB_CHECKS_WORK:-$root/build/checks-own}/reset_xsim/$(basename "$netlist" .v)
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
memories=$kit/sg13g2_sram/verilog
limit=${ICB_XSIM_TIMEOUT:-300}
patch_case=${ICB_XSIM_CASE:-$root/tests/cases/workload}
sim_limit=${ICB_XSIM_SIM_TIMEOUT:-900}

fail() {
    echo "reset_xsim: FAIL $*"
    exit 1
}

# Find the tools, the netlist and the models
for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -f "$netlist" ] || fail "netlist $netlist does not exist"
for model in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$model" ] || fail "model $model does not exist"
done
macros=$(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u)
macro_models=()
for macro in $macros; do
    [ -f "$memories/$macro.v" ] || fail "no model for macro $macro in $memories"
    macro_models+=("$memories/$macro.v")
    echo "reset_xsim: macro $macro, $(grep -c "^ *$macro " "$netlist") instances"
done
[ ${#macro_models[@]} -gt 0 ] || fail "no SRAM macro in $netlist"
echo "reset_xsim: netlist $netlist"
mkdir -p "$work" || fail "cannot make $work"

# Give every flop output a 0.1 ns delay in a copy of the cell models.
# With zero delays, flops behind a clock gate see the gated edge a few
# delta cycles late and can take the new value of an ungated flop.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
patched=$(grep -c 'buf #(0.1)' "$work/sg13g2_stdcell.v")
[ "$patched" -gt 0 ] || fail "found no flop output to delay in $cells/sg13g2_stdcell.v"
echo "reset_xsim: cell models copied to $work with $patched flop outputs delayed by 0.1 ns"

# Compile the netlist with the models
echo "reset_xsim: compiling with $(iverilog -V 2>&1 | head -n 1)"
start=$SECONDS
timeout "$limit" iverilog -g2012 -o "$work/reset_xsim.vvp" -s reset_xsim_tb \
    "$root/checks/reset_xsim_tb.sv" "$netlist" \
    "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "${macro_models[@]}" > "$work/compile.log" 2>&1
status=$?
# Icarus warns about every ifnone edge path. Without -gspecify it applies no path
# delays at all, so these lines are left out.
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -n 20
[ $status -eq 124 ] && fail "compile timed out after $limit s"
[ $status -eq 0 ] || fail "compile ended with status $status, see $work/compile.log"
echo "reset_xsim: compiled in $((SECONDS - start)) s"

# Cut the first patch pair out of the case
patch=$work/patch
mkdir -p "$patch" || fail "cannot make $patch"
for file in meta:2 cfg:3 lat:2 a:1024 b:1024 gap_a:1024 gap_b:1024 rec:648; do
    name=${file%%:*}
    count=${file##*:}
    [ -f "$patch_case/$name.hex" ] || fail "case file $patch_case/$name.hex does not exist"
    grep -v '^//' "$patch_case/$name.hex" | head -n "$count" > "$patch/$name.hex"
    [ "$(wc -l < "$patch/$name.hex")" -eq "$count" ] || fail "case file $patch_case/$name.hex has fewer than $count values"
done
echo "reset_xsim: first patch pair of $patch_case cut to $patch"

# Simulate the reset, then the patch through the enabled engine
start=$SECONDS
timeout "$sim_limit" vvp -n "$work/reset_xsim.vvp" "+patch=$patch" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "simulation timed out after $sim_limit s"
[ $status -eq 0 ] || fail "simulation ended with status $status"
echo "reset_xsim: simulated in $((SECONDS - start)) s"

# Judge by the testbench's own verdict
if grep -q '^reset_xsim: RESULT PASS$' "$work/sim.log" && grep -q '^reset_xsim: record done' "$work/sim.log"; then
    echo "reset_xsim: PASS control outputs known and idle after reset, known through one patch, on $netlist"
    exit 0
fi
if grep -q '^reset_xsim: RESULT FAIL' "$work/sim.log"; then
    fail "$(sed -n 's/^reset_xsim: RESULT FAIL //p' "$work/sim.log")"
fi
fail "the simulation gave no verdict"
