#!/usr/bin/env bash
# Strict antenna check of a GDS
#
# The kit's antenna deck passes a gate when its net reaches any diffusion,
# even one that only a higher metal joins, so a long lower-metal wire that
# the router ends on a gate can pass there. This check runs a copy of the
# kit's deck, written under build/ at run time, that counts no diffusion
# as a diode for the ratio: every gate's cumulative ratio is judged
# against the deck's limits. It passes only with no marker at all.
#
# usage: checks/antenna_strict.sh [--threads N] [--time-limit S] GDS TOPCELL
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=4
limit=5400

fail() {
    echo "antenna: $*"
    echo "FAIL antenna strict: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --threads) threads=$2; shift 2 ;;
        --time-limit) limit=$2; shift 2 ;;
        -*) fail "unknown option $1" ;;
        *) break ;;
    esac
done
[ $# -eq 2 ] || fail "usage: checks/antenna_strict.sh [--threads N] [--time-limit S] GDS TOPCELL"
gds=$(realpath -e "$1" 2>/dev/null) || fail "no GDS at $1"
top=$2

command -v klayout >/dev/null || fail "klayout is missing"
deck_dir=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "the kit's antenna deck is missing ($deck_dir/antenna.drc)"

work=${ICB_CHECKS_WORK:-$root/build/checks-own}/antenna/$(basename "$gds" .gds)
rm -rf "$work"
mkdir -p "$work"

# The copy: no diffusion counts as a diode, and the deck's own folder is
# named, since the copy lies elsewhere. Each edit must match once.
deck=$work/strict.drc
for pattern in "area(d) > 0.16 ? 1 : 0" "{ var =>" "area(#{var})" "script_dir = "; do
    count=$(grep -cF "$pattern" "$deck_dir/antenna.drc")
    [ "$count" -eq 1 ] || fail "the kit's deck has $count lines with '$pattern', expected 1"
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
[ "$(diff "$deck_dir/antenna.drc" "$deck" | grep -c '^>')" -eq 4 ] || fail "the deck copy does not differ in 4 lines"

report=$work/antenna.lyrdb
log=$work/antenna.log
echo "antenna: $gds, top cell $top, $threads threads, log $log"
start=$SECONDS
timeout "$limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    -rd threads="$threads" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -n 20 "$log"
    [ $status -eq 124 ] && fail "klayout timed out after $limit s"
    fail "klayout exited with $status"
fi
grep -q "Executing rule Ant.i" "$log" || fail "the log does not reach the last rule (Ant.i)"
[ -s "$report" ] || fail "no report at $report"

# Count the markers of each rule in the report
${PYTHON_EXE:-python3} - "$report" "$((SECONDS - start))" <<'EOF'
import sys
import xml.etree.ElementTree as ET
from collections import Counter

try:
    root = ET.parse(sys.argv[1]).getroot()
except ET.ParseError as error:
    print("antenna: report unreadable: %s" % error)
    print("FAIL antenna strict: report unreadable")
    sys.exit(1)
categories = root.find("categories")
rules = [c.findtext("name") for c in categories.findall("category")] if categories is not None else []
items = root.find("items")
if items is None or not rules:
    print("FAIL antenna strict: the report has no rules or no item list")
    sys.exit(1)
count = Counter(item.findtext("category").strip("'") for item in items.findall("item"))
for rule in rules:
    print("antenna: %-8s %d markers" % (rule, count.get(rule, 0)))
total = sum(count.values())
seconds = sys.argv[2]
if total:
    print("FAIL antenna strict: %d markers in %d rules (%s s)" % (total, len(count), seconds))
    sys.exit(1)
print("PASS antenna strict: 0 markers in %d rules (%s s)" % (len(rules), seconds))
EOF
