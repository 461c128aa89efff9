#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh
# Checks run on every landing
# -----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# Function
step "sign-off lock, design, bench, coverage, mutants" make bench THREADS=$threads

# Flow through placement
step "synthesis" make synth THREADS=$threads
step "placement" make place THREADS=$threads
step "equivalence of the placed netlist" make equiv-placed THREADS=$threads
step "early sign-off on the placed layout" make early THREADS=$threads
step "floorplan and scan targets" make check-floorplan SCAN_STAGE=placed
step "floorplan check fails on a bad input" make check-floorplan-bad
step "SLVT check fails on a bad input" make check-vt-bad
step "reset ports reach only their synchronizers" make check-resets
step "reset path check fails on a bad input" make check-resets-bad
step "link handshake through random resets" make check-link
step "link check fails on a bad input" make check-link-bad
step "core reset with a TLP in transfer, completer ID over a core reset" make check-core-reset
step "core reset cases fail without their mends" make check-core-reset-bad
step "read rate at 35 and 64 tracker entries" make check-read-rate
step "read rate case fails without its mend" make check-read-rate-bad
step "DBIDResp to an entry in a state that does not expect it" make check-response-state
step "response state case fails on its fault" make check-response-state-bad
step "no unknown control output after reset" make check-xprop
step "reset check fails on a bad input" make check-xprop-bad
step "scan shift through every chain" make check-scan SCAN_STAGE=placed THREADS=$threads
step "scan check fails on a bad input" make check-scan-bad SCAN_STAGE=placed THREADS=$threads
step "hold-cell report fails on a bad input" make check-hold-report-bad

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
