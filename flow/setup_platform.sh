#!/usr/bin/env bash
# Run-time platform copy
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
target=${1:-$root/build/flow/platform/ihp-sg13g2}

withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
added=RM_IHPSG13_2P_512x16_c2_bm_bist
buffer=RM_IHPSG13_1P_512x64_c2_bm_bist

# Start from a clean copy of the stock platform
echo "setup: copying $source_dir to $target"
rm -rf "$target"
mkdir -p "$(dirname "$target")"
cp -r "$source_dir" "$target"
chmod -R u+w "$target"

# Drop every view of the withdrawn macro
for file in "$target"/*/"$withdrawn"*; do
    [ -e "$file" ] || continue
    echo "setup: removed ${file#"$target"/}"
    rm -f "$file"
done

# The platform's update script lists the withdrawn macro and is not used by the flow
rm -f "$target/sg13g2_update.py"
echo "setup: removed sg13g2_update.py"

# Add the two-port macro, and take the buffer macro's views from the kit too.
# The platform's copy of the 512x64 Liberty gives A_DOUT a max_capacitance of
# 6.4e-14 pF, which makes every read net a violation, so the kit's view is used.
for macro in "$added" "$buffer"; do
    for view in lef/$macro.lef gds/$macro.gds verilog/$macro.v cdl/$macro.cdl \
        lib/${macro}_slow_1p08V_125C.lib lib/${macro}_fast_1p32V_m55C.lib \
        lib/${macro}_typ_1p20V_25C.lib; do
        if [ ! -f "$sram_dir/$view" ]; then
            echo "setup: FAIL missing $sram_dir/$view" >&2
            exit 1
        fi
        if [ -f "$target/$view" ] && cmp -s "$sram_dir/$view" "$target/$view"; then
            continue
        fi
        if [ -f "$target/$view" ]; then
            echo "setup: replaced $view with the kit's view"
        else
            echo "setup: added $view"
        fi
        cp "$sram_dir/$view" "$target/$view"
    done
done

# Tighten the macros' input slew and output load limits to 60% in the flow's
# Liberty copies. Routed nets at the macro pins came out with up to twice the
# slew and load that repair had estimated (route-5). Sign-off reads the kit's
# views with the full limits.
for macro in "$added" "$buffer"; do
    for lib in "$target"/lib/${macro}_*.lib; do
        perl -pi -e 's/(max_transition\s*:\s*")(0\.\d+)/$1 . sprintf("%.4f", $2 * 0.6)/e; s/(max_capacitance\s*:\s*)0\.064\b/${1}0.0384/' "$lib"
        echo "setup: macro pin limits at 60% in ${lib#"$target"/}"
    done
done

# Fail if anything still names the withdrawn macro
if grep -rl --binary-files=text "$withdrawn" "$target"; then
    echo "setup: FAIL $withdrawn is still referenced in the files above" >&2
    exit 1
fi
if find "$target" -name "*$withdrawn*" | grep -q .; then
    echo "setup: FAIL a file named after $withdrawn is left" >&2
    exit 1
fi

echo "setup: platform ready in $target"
