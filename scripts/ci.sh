#!/usr/bin/env bash
# Landing checks: model, benches, coverage and mutants beside the flows of the block and the derivative
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status

# Each step leaves its verdict in a file of its own, so steps may run in background lanes
step() {
    local name=$1
    shift
    if "$@" > "$logs/$name.log" 2>&1; then
        echo pass > "$logs/$name.status"
    else
        echo fail > "$logs/$name.status"
    fi
}

# Function checks beside the flows, on four cores
step signoff_function signoff run signoff/staurolite_tq.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_function -j 4 &
function_job=$!

# The four-lane derivative: its lock, design and bench, then its flow to global placement
derivative_lane() {
    step signoff_quick_tq4 signoff run signoff/staurolite_tq4.toml --only lock,design,bench \
        --out build/ci/signoff_quick_tq4 -j 2
    step flow_global_place_tq4 make global-place LEVEL=staurolite_tq4
    step floorplan_targets_tq4 make flow-check-global LEVEL=staurolite_tq4
    step signoff_early_tq4 signoff run signoff/staurolite_tq4.toml \
        --early build/staurolite_tq4/1000/flow/global_place.odb --out build/ci/signoff_early_tq4 -j 2
}
derivative_lane &
derivative_job=$!

# The block: model, cases, reset checks, and both grades to global placement
step model_selftest python3 model/test_tq_model.py
step cases_current python3 model/gen_cases.py --check
step reset_x make reset-x
step reset_x_bad make reset-x-bad
step flow_global_place make global-place
step floorplan_targets make flow-check-global
step signoff_early signoff run signoff/staurolite_tq.toml --early build/1000/flow/global_place.odb \
    --out build/ci/signoff_early -j 4
step flow_global_place_1100 make global-place GRADE=1100
step signoff_early_1100 signoff run signoff/staurolite_tq.toml -D grade=1100 -D clk_period_ps=909 \
    -D design=design_1100.json --early build/1100/flow/global_place.odb --out build/ci/signoff_early_1100 -j 4

wait "$function_job" "$derivative_job"

# Verdicts in the order the steps were written
passed=0
failed=0
failures=""
for name in signoff_function signoff_quick_tq4 flow_global_place_tq4 floorplan_targets_tq4 signoff_early_tq4 \
        model_selftest cases_current reset_x reset_x_bad flow_global_place floorplan_targets signoff_early \
        flow_global_place_1100 signoff_early_1100; do
    echo "== $name"
    verdict=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        tail -3 "$logs/$name.log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -30 "$logs/$name.log" 2>/dev/null || echo "$name left no log"
    fi
done

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
