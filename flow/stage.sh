#!/usr/bin/env bash
# Runs a flow stage unless the content of its inputs and its command match
# the stamp of its last good run and its outputs are still there.
#
# stage.sh STAMP LOG INPUT... -- OUTPUT... -- COMMAND...
set -euo pipefail

stamp=$1
log=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
shift
outputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    outputs+=("$1")
    shift
done
if [[ $# -lt 2 ]]; then
    echo "stage.sh: no command for $stamp" >&2
    exit 2
fi
shift
name=$(basename "$stamp" .stamp)

for input in "${inputs[@]}"; do
    if [[ ! -r $input ]]; then
        echo "$name: missing input $input" >&2
        exit 1
    fi
done

hash=$({
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
        printf '%s ' "$input"
        sha256sum <"$input"
    done
} | sha256sum | cut -d' ' -f1)

current=1
[[ -f $stamp && $(cat "$stamp") == "$hash" ]] || current=0
for output in "${outputs[@]}"; do
    [[ -e $output ]] || current=0
done
if [[ $current == 1 ]]; then
    echo "$name: inputs unchanged"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
echo "$name: running, log in $log"
set +e
"$@" 2>&1 | tee "$log" | grep -E '^(CSIP-FAIL|\[ERROR|Outline|Macros|Pins|Scan|placed|check_|approved_cells|FAIL|PASS)'
statuses=("${PIPESTATUS[@]}")
set -e
status=${statuses[0]}
if [[ $status -ne 0 ]]; then
    echo "$name: FAILED (exit $status), last lines of $log:" >&2
    tail -n 20 "$log" >&2
    exit "$status"
fi
echo "$hash" >"$stamp"
