#!/usr/bin/env bash
# Stage input stamps

# Remove a stage's results when the content of its inputs changes. The flow
# decides by file dates, which a fresh checkout or a rewritten hook moves
# without a change, and which an edit of a hook it doesn't track never moves.
set -euo pipefail
stamp=$1
results=$2
shift 2

for input in "$@"; do
    [ -f "$input" ] || { echo "stamp: missing input $input"; exit 1; }
done
sum=$(sha256sum "$@" | sed 's|  .*/| |' | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "stamp: inputs of $(basename "$stamp" .sum) changed, removing $results"
    rm -f $results
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
else
    echo "stamp: inputs of $(basename "$stamp" .sum) unchanged"
fi
