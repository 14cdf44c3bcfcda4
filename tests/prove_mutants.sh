#!/usr/bin/env bash
# Surviving mutants, proved

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/mutants
work=${ICB_FORMAL_WORK:-$root/build/formal}

fail() {
    echo "prove_mutants: FAIL $*"
    exit 1
}

# Choose the mutants or their bad inputs
case "${1:-}" in
    "")
        task=mutant
        expect=PASS
        ;;
    --bad)
        task=bad
        expect=FAIL
        ;;
    *)
        fail "unknown option $1, the only one is --bad"
        ;;
esac

# Find the tools and the proofs
for tool in yosys sby yosys-smtbmc yices-smt2 yosys-abc timeout patch; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
proofs=(cordic_vector_m6 subpixel_fit_m7 cdc_sync_m15 unwrapper_m21 correlator_m95 patch_store_m104)
for proof in "${proofs[@]}"; do
    [ -f "$cases/$proof.sby" ] || fail "proof $cases/$proof.sby does not exist"
done
mkdir -p "$work/src" || fail "cannot make $work/src"

# Apply each mutant and bad input to a copy of its RTL module
for change in "$cases"/*.patch; do
    name=$(basename "$change" .patch)
    source=$(sed -n '1s/^--- //p' "$change")
    [ -f "$root/$source" ] || fail "$change names $source, which does not exist"
    patch -s -o "$work/src/$name.sv" "$root/$source" "$change" || fail "$change does not apply to $source"
    echo "prove_mutants: $name.sv from $source"
done
echo "prove_mutants: $(yosys -V), task $task, each proof must end in $expect"

# Run one proof and judge its verdict
# A bad input passes only with a counterexample. A time-out, an error or an
# undecided proof fails in both modes. The correlator's proof took 45 to
# 74 s beside a flow run, so each proof gets 300 s.
limit=${ICB_PROOF_TIMEOUT:-300}
failed=0
prove() {
    local proof=$1
    local dir=$work/${proof}_$task
    local start=$SECONDS
    # Point the proof at the copies in the work folder
    # The committed files name build/formal/src, which ICB_FORMAL_WORK can move.
    sed -e "s#^\.\./\.\./\.\./build/formal/src/#$work/src/#" -e "s#^\.\./\.\./\.\./rtl/#$root/rtl/#" \
        -e "s#^\([A-Za-z0-9_]*\.sv\)\$#$cases/\1#" "$cases/$proof.sby" > "$work/$proof.sby" \
        || fail "cannot write $work/$proof.sby"
    echo "prove_mutants: $proof: sby $proof.sby $task"
    (cd "$work" && timeout -s INT -k 10 "$limit" sby -j 2 -f -d "$dir" "$proof.sby" "$task") > "$dir.log" 2>&1
    local status=$?
    local verdict
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$dir.log" | tail -n 1)
    grep -E 'summary: +(successful proof|failed assertion|engine_[0-9]+ .* returned)' "$dir.log" \
        | sed -E "s/^SBY [0-9:]+ \[[^]]*\] summary: +/prove_mutants: $proof:   /"
    local elapsed=$((SECONDS - start))
    if [ $status -eq 124 ]; then
        echo "prove_mutants: $proof: FAIL timed out after $limit s, see $dir.log"
        failed=$((failed + 1))
    elif [ "$expect" = PASS ] && [ $status -eq 0 ] && [ "$verdict" = PASS ]; then
        echo "prove_mutants: $proof: PASS proved in $elapsed s"
    elif [ "$expect" = FAIL ] && [ $status -eq 2 ] && [ "$verdict" = FAIL ] \
        && grep -q 'summary: *failed assertion' "$dir.log"; then
        echo "prove_mutants: $proof: PASS bad input refuted with a counterexample in $elapsed s"
    else
        echo "prove_mutants: $proof: FAIL sby ended with status $status and verdict '${verdict:-none}' in $elapsed s, expected $expect, see $dir.log"
        tail -n 5 "$dir.log" | sed "s/^/prove_mutants: $proof:   /"
        failed=$((failed + 1))
    fi
}

for proof in "${proofs[@]}"; do
    prove "$proof"
done

# Give the verdict
if [ $failed -gt 0 ]; then
    fail "$failed of ${#proofs[@]} proofs, task $task"
fi
echo "prove_mutants: PASS all ${#proofs[@]} proofs, task $task"
