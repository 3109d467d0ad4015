#!/usr/bin/env bash
set -euo pipefail

output=$1
log=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
shift
stamp="$output.sha256"

# The stamp holds a digest of the command and of every input's content, not of dates, so a fresh
# checkout or a touched file does not rebuild a stage, and an unchanged upstream result stops the chain.
# The output's own digest is kept too, so a result overwritten by hand is rebuilt.

digest=$( { printf '%s\n' "$*"; for name in ${STAGE_ENV:-}; do printf '%s=%s\n' "$name" "${!name:-}"; done
    for file in "${inputs[@]}"; do
    if [[ ! -f $file ]]; then echo "stage: missing input $file" >&2; exit 1; fi
    sha256sum "$file"; done; } | sha256sum | cut -d' ' -f1 )

if [[ -f $output && -f $stamp && $(cat "$stamp") == "$digest $(sha256sum <"$output" | cut -d' ' -f1)" ]]; then
    echo "stage: $output is up to date"
    exit 0
fi

mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$stamp"
start=$(date +%s)
echo "stage: building $output (log $log)"
if ! "$@" >"$log" 2>&1; then
    tail -n 30 "$log"
    echo "stage: FAILED $output, see $log" >&2
    exit 1
fi
echo "stage: $output done in $(( $(date +%s) - start )) s"
echo "$(basename "$output") $(( $(date +%s) - start ))" >>"$(dirname "$log")/stage_times.txt"
echo "$digest $(sha256sum <"$output" | cut -d' ' -f1)" >"$stamp"
