#!/usr/bin/env bash
# Landing checks: model, bench at both lane counts, coverage and mutants beside synthesis, floorplan and global placement
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -3 "$logs/$name.log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -30 "$logs/$name.log"
    fi
}

# Function checks run beside the flow, on four cores
signoff run signoff/staurolite_tq.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_function -j 4 > "$logs/signoff_function.log" 2>&1 &
function_job=$!

step model_selftest python3 model/test_tq_model.py
step cases_current python3 model/gen_cases.py --check
step bench_lanes4 make bench-lanes4
step reset_x make reset-x
step reset_x_bad make reset-x-bad
step flow_global_place make global-place
step floorplan_targets make flow-check-global
step signoff_early signoff run signoff/staurolite_tq.toml --early build/1000/flow/global_place.odb \
    --out build/ci/signoff_early -j 4

# The 1.1 GHz grade places to its own period
step flow_global_place_1100 make global-place GRADE=1100
step signoff_early_1100 signoff run signoff/staurolite_tq.toml -D grade=1100 -D clk_period_ps=909 \
    -D design=design_1100.json --early build/1100/flow/global_place.odb --out build/ci/signoff_early_1100 -j 4

echo "== signoff_function"
if wait "$function_job"; then
    passed=$((passed + 1))
    tail -8 "$logs/signoff_function.log"
else
    failed=$((failed + 1))
    failures="$failures signoff_function"
    tail -40 "$logs/signoff_function.log"
fi

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
