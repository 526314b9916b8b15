#!/usr/bin/env bash
# Runs every landing check in turn, keeps going after a failure, and ends with
# a count of passed and failed checks.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    local log=$out/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log"
    fi
}

# MODEL
check model python3 -m pytest -q tests/model

# FUNCTION
check function signoff run signoff/mca_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $out/signoff_function

# FLOW OF THE PARTITION THROUGH GLOBAL PLACEMENT
check partition_flow make ci-flow
check partition_equivalence make equiv-mca_antenna
check partition_early signoff run signoff/mca_antenna.toml --early build/mca_antenna/place.def --out $out/early_mca_antenna

# TOP CONSTRAINTS ON ITS SYNTHESIZED NETLIST
check top_synthesis make synth-mca_top
check top_early signoff run signoff/mca_top.toml --early build/mca_top/synth/netlist.v --out $out/early_mca_top

# FLOORPLAN AND SCAN TARGETS
check floorplan make check-floorplan

# OWN CHECKS: SCAN SHIFT, RESET STATE, MASK LOOP, TOPMETAL2 SPACING, CLOCK SLEW
check own_checks make checks-quick

# 24-CELL DERIVATIVE
# Its bench, synthesis, constraints and quick own checks through placement. Its coverage
# and mutants (about 25 minutes) run with make signoff, outside CI.
check function_c24 signoff run signoff/mca_top_c24.toml --only lock,design,bench -j 8 --out $out/signoff_function_c24
check top_c24_synthesis make synth-mca_top_c24
check top_c24_early signoff run signoff/mca_top_c24.toml --early build/mca_top_c24/synth/netlist.v --out $out/early_mca_top_c24
check own_checks_c24 make checks-quick CHECK_TOP=mca_top_c24

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
