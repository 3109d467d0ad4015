#!/bin/bash
# The acquisition's lockstep check against a broken clock enable, one sign-off bench run per case.
# Usage: scripts/acq_gate_reject.sh [late|report]... (both cases when none is named)
#
# Each case copies rtl/ to build/acq_reject/CASE, breaks the enable there, and runs one bench run
# through sign-off on the copy with a scratch design JSON and configuration. A case passes only if
# that run stops on the lockstep check with the expected message; the script exits 0 only if
# every case passes.
#   late    the enable loses its search_start term, so it opens one cycle after the configure
#           pulse; the chip bench's errors run starts searches
#   report  the detector's busy term loses the pending report, so the gate may close before the
#           arbiter takes it; the workload run completes searches
set -u
cd "$(dirname "$0")/.."

cases=("$@")
[ ${#cases[@]} -eq 0 ] && cases=(late report)
failed=0

for case in "${cases[@]}"; do
    work=build/acq_reject/$case
    out=build/signoff/acq_reject_$case
    rm -rf "$work" "$out"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"

    # BREAK
    case $case in
        late)
            file=$work/rtl/acquisition.sv
            sed -i 's/<= rst || search_start || acq_busy;/<= rst || acq_busy;/' "$file"
            changed=$(grep -c "<= rst || acq_busy;" "$file")
            want=1
            run="+test=errors"
            expect="lockstep, .* differs from the ungated acquisition"
            ;;
        report)
            file=$work/rtl/detector.sv
            sed -i 's/|| finished || search_report_valid ||/|| finished ||/' "$file"
            changed=$(grep -c "|| finished ||$" "$file")
            want=1
            run="+test=workload"
            expect="lockstep, (search report differs from the ungated acquisition|request or report pending behind a closed gate)"
            ;;
        *)
            echo "acq gate reject: unknown case $case"
            exit 2
            ;;
    esac
    if [ "$changed" -ne "$want" ]; then
        echo "acq gate reject: the $case break did not apply to $file"
        failed=1
        continue
    fi

    # SCRATCH DESIGN AND CONFIGURATION
    python3 - "$work" "$run" <<'EOF'
import json, sys
work, run = sys.argv[1:]
design = json.load(open("design.json"))
design["files"] = [name.replace("rtl/", work + "/rtl/", 1) for name in design["files"]]
design["bench"]["plusargs"] = [run]
json.dump(design, open(work + "/design.json", "w"), indent=4)
EOF
    cat >"$work/acq_reject_$case.toml" <<EOF
include = "signoff/gnss_baseband.limits.toml"
design = "$work/design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
EOF

    # RUN
    signoff run "$work/acq_reject_$case.toml" --only bench -j 8 --out "$out" >"$work/signoff.log" 2>&1
    log=$(ls "$out"/bench/run.*.log 2>/dev/null | head -n 1)
    if [ -z "$log" ]; then
        echo "acq gate reject: $case gave no bench run, see $work/signoff.log"
        tail -n 5 "$work/signoff.log"
        failed=1
    elif grep -Eq "BENCH PASS$" "$log" && ! grep -q "%Fatal" "$log"; then
        echo "acq gate reject: the lockstep check accepted the $case break ($log)"
        failed=1
    elif grep -Eq "$expect" "$log"; then
        echo "acq gate reject: $case stopped as it should: $(grep -Eom 1 "%Fatal.*" "$log" | sed 's/.*: lockstep/lockstep/')"
    else
        echo "acq gate reject: $case failed for another reason:"
        grep -Em 3 "%Fatal|%Error|BENCH FAIL" "$log"
        failed=1
    fi
done
exit $failed
