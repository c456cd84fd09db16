#!/bin/bash
# every step runs, but one whose input failed counts as failed without running.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
declare -A result

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        result[$name]=pass
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        result[$name]=fail
        failed=$((failed + 1))
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

after() {
    local name=$1
    shift
    if [ "${result[$name]:-}" != pass ]; then
        echo "not run, because $name did not pass"
        return 1
    fi
    "$@"
}

step function signoff run signoff/fprs.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step eco-source make eco-src
step eco-function after eco-source signoff run signoff/fprs_eco.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-eco-function
step synthesis make synth
step placement after synthesis make place
step equivalence after placement make equiv
step early after placement make early
step floorplan after placement make floorplan-check
step floorplan-bad after placement make floorplan-check-bad
step spare-placement after placement make spare-placed-check
step spare-placement-bad after placement make spare-placed-check-bad
step grade-source make grade-src
step grade-function after grade-source signoff run signoff/fprs_1ghz.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-grade-function
step grade-synthesis make grade-synth
step grade-placement after grade-synthesis make grade-place
step grade-equivalence after grade-placement make grade-equiv
step grade-early after grade-placement make grade-early
step grade-floorplan after grade-placement make grade-floorplan-check
step grade-floorplan-bad after grade-placement make grade-floorplan-check-bad
step lp-source make lp-src
step lp-function after lp-source signoff run signoff/fprs_lp.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-lp-function
step lp-synthesis make lp-synth
step lp-placement after lp-synthesis make lp-place
step lp-equivalence after lp-placement make lp-equiv
step lp-early after lp-placement make lp-early
step lp-floorplan after lp-placement make lp-floorplan-check
step lp-floorplan-bad after lp-placement make lp-floorplan-check-bad
step metal-source make metal-src
step metal-function after metal-source signoff run signoff/fprs_metal_eco.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-metal-function
step reset-sweep make reset-sweep
step contract-bad make contract-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
