#!/usr/bin/env bash
# Scan shift check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
checks=$root/checks
database=$root/build/flow/results/ihp-sg13g2/icb_engine/base/6_final.odb
kind=""
chain=3
bits=1024
jobs=4

usage() {
    echo "usage: checks/scan_shift.sh [--break skip|cross|stuck] [--chain N] [--bits N] [ODB]"
    echo "FAIL scan shift: bad arguments"
    exit 2
}

fail() {
    echo "scan: $*"
    echo "FAIL scan shift: $*"
    exit 1
}

# Run a step under a time limit, with its output in a log
step() {
    local limit=$1 log=$2
    shift 2
    timeout "$limit" "$@" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        tail -n 30 "$log"
        if [ $status -eq 124 ]; then
            fail "$1 timed out after $limit s, see $log"
        fi
        fail "$1 exited with $status, see $log"
    fi
}

while [ $# -gt 0 ]; do
    case $1 in
        --break) kind=${2:-}; shift 2 || usage ;;
        --chain) chain=${2:-}; shift 2 || usage ;;
        --bits) bits=${2:-}; shift 2 || usage ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) database=$1; shift ;;
    esac
done
case $kind in
    ""|skip|cross|stuck) ;;
    *) usage ;;
esac
[[ $chain =~ ^[0-9]$ ]] || usage
[[ $bits =~ ^[0-9]+$ ]] && [ "$bits" -ge 256 ] || usage

start=$SECONDS

# Check the tools and inputs
for tool in openroad yosys verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$database" ] || fail "database $database not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
library=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$library/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macros=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['macros']))") \
    || fail "cannot read the macros from design.json"
macro_args=()
for macro in $macros; do
    macro_args+=(--macro "$library/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
echo "scan: database $database"

# Keep runs on other databases or with a break apart
name=$(basename "$(dirname "$database")")-$(basename "$database" .odb)${kind:+-$kind}
work=${SCAN_WORK:-$root/build/checks-scan/$name}
echo "scan: work folder $work"

rm -rf "$work/obj" "$work"/*.v "$work"/*.txt "$work"/*.log
mkdir -p "$work"

# Write the netlist and trace the chains in the database
netlist=$work/netlist.v
export SCAN_ODB=$database SCAN_NETLIST=$netlist SCAN_DB_CHAINS=$work/database_chains.txt
step 600 "$work/openroad.log" openroad -threads 1 -exit -no_init -no_splash "$checks/scan_db.tcl"
[ -s "$netlist" ] && [ -s "$work/database_chains.txt" ] || fail "openroad wrote no netlist or no chains"
grep "^scan:" "$work/openroad.log"

# Build the cell models and macro stubs
step 120 "$work/models.log" python3 "$checks/scan_models.py" --liberty "$liberty" "${macro_args[@]}" \
    --out "$work/models"
cat "$work/models.log"

# Break one chain on request
simulated=$netlist
if [ -n "$kind" ]; then
    simulated=$work/netlist_broken.v
    step 120 "$work/break.log" python3 "$checks/scan_chains.py" break --netlist "$netlist" \
        --cells "$work/models/cells.v" --database "$work/database_chains.txt" --kind "$kind" \
        --chain "$chain" --out "$simulated"
    cat "$work/break.log"
fi

# Trace the chains in the simulated netlist
problems=()
timeout 300 python3 "$checks/scan_chains.py" trace --netlist "$simulated" --cells "$work/models/cells.v" \
    --database "$work/database_chains.txt" --lengths "$work/lengths.txt"
status=$?
[ -s "$work/lengths.txt" ] || fail "no chain lengths traced (status $status)"
[ $status -eq 0 ] || problems+=("the traced chains differ from the database")
lengths=$(cat "$work/lengths.txt")
if [[ ,$lengths, == *,0,* ]]; then
    fail "a chain is missing from the database, lengths $lengths"
fi

# Build the simulation
echo "scan: building the simulation with verilator"
step 900 "$work/verilator.log" verilator --binary --timing -j $jobs --threads 1 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --top-module scan_shift_tb \
    -Mdir "$work/obj" "$work/models/cells.v" "$work/models/macros.v" "$simulated" "$checks/scan_shift_tb.sv"
echo "scan: model built in $((SECONDS - start)) s"

# Shift every chain
timeout 300 "$work/obj/Vscan_shift_tb" +lengths="$lengths" +bits="$bits" \
    +verilator+rand+reset+2 +verilator+seed+1 > "$work/simulation.log" 2>&1
status=$?
grep "^scan:" "$work/simulation.log"
if ! grep -q "^scan: bench PASS" "$work/simulation.log" || [ $status -ne 0 ]; then
    [ $status -eq 124 ] && problems+=("the simulation timed out") || problems+=("the simulation failed")
fi

summary="chains $lengths, $bits bits each, $((SECONDS - start)) s"
if [ ${#problems[@]} -gt 0 ]; then
    joined=$(printf "%s, " "${problems[@]}")
    echo "FAIL scan shift: ${joined%, } ($summary)"
    exit 1
fi
echo "PASS scan shift: $summary"
