#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# full_signoff.sh
# Whole build, both sign-off runs and the own checks
# -----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

build=build
logs=$build/signoff_logs
summary=$build/signoff_summary.txt
run=${RUN:-unnamed}
mkdir -p "$logs"
: > "$summary.partial"
status=0

# One line a check: its verdict and its log
record() {
    echo "$1" | tee -a "$summary.partial"
}

step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local started=$SECONDS
    if "$@" > "$log" 2>&1; then
        record "$(printf 'PASS  %-22s %6d s  %s' "$name" $((SECONDS - started)) "$log")"
    else
        record "$(printf 'FAIL  %-22s %6d s  %s' "$name" $((SECONDS - started)) "$log")"
        status=1
    fi
}

# A sign-off run exits 0 on OPEN as well, so only its own PASS verdict
# counts. SIGNOFF_FLAGS may add --release.
signoff_level() {
    signoff run "signoff/$1.toml" ${SIGNOFF_FLAGS:-} || true
    python3 - "$build/signoff/$1/report.json" <<'PY'
import json, sys
verdict = json.load(open(sys.argv[1]))["verdict"]
print(f"verdict {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
PY
}

# The partition's sign-off run goes beside the top's build only. The top's
# run reads the partition's verdict (its levels check, its LVS of the
# partition and its power): started beside the partition's run, which empties
# build/signoff/hist_quad first, it found no verdict and failed levels and
# lvs, and counted no partition power (r19).
step build_hist_quad      make hist_quad
step signoff_hist_quad    signoff_level hist_quad > "$logs/partition_steps.txt" &
partition=$!
step build_cabrera_hist   make cabrera_hist
wait $partition || status=1
grep -q '^FAIL' "$logs/partition_steps.txt" && status=1
step signoff_cabrera_hist signoff_level cabrera_hist
step flat_timing          make flat-timing
step clock_schedule       make offset-table RUN="$run"
step spice_offsets        make spice-offsets RUN="$run"
step scan_sim             make scan-sim
step reset_sim            make reset-sim
step antenna_joined       make antenna-joined
step spare_fit            make spare-fit
step views                make views

if [ $status -eq 0 ]; then
    record "FULL SIGNOFF PASS ($run)"
else
    record "FULL SIGNOFF FAIL ($run)"
fi
mv "$summary.partial" "$summary"
exit $status
