#!/bin/bash
# every step runs, but one whose input failed counts as failed without running.
# the steps run in chains on two workers, and each step's log is printed whole
# in the order below once it has finished.
set -u
cd "$(dirname "$0")/.."

state=build/ci
rm -rf $state
mkdir -p $state

step() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict=fail
    if "$@" > $state/$name.log 2>&1; then
        verdict=pass
    fi
    echo "$verdict $((SECONDS - start))" > $state/$name.new
    mv $state/$name.new $state/$name.result
}

after() {
    local name=$1
    shift
    if [ "$(cut -d' ' -f1 $state/$name.result 2>/dev/null)" != pass ]; then
        echo "not run, because $name did not pass"
        return 1
    fi
    "$@"
}

# signoff takes every core unless told otherwise, so each run gets its worker's share
function_step() {
    local config=$1
    local out=$2
    signoff run signoff/$config.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/signoff/$out
}

# chains
layout_chain() {
    step synthesis make synth
    step placement after synthesis make place
    step equivalence after placement make equiv
    step early after placement make early
    step floorplan after placement make floorplan-check
    step floorplan-bad after placement make floorplan-check-bad
    step spare-placement after placement make spare-placed-check
    step spare-placement-bad after placement make spare-placed-check-bad
    step grade-synthesis make grade-synth
    step grade-placement after grade-synthesis make grade-place
    step grade-equivalence after grade-placement make grade-equiv
    step grade-early after grade-placement make grade-early
    step grade-floorplan after grade-placement make grade-floorplan-check
    step grade-floorplan-bad after grade-placement make grade-floorplan-check-bad
    step lp-synthesis make lp-synth
    step lp-placement after lp-synthesis make lp-place
    step lp-equivalence after lp-placement make lp-equiv
    step lp-early after lp-placement make lp-early
    step lp-floorplan after lp-placement make lp-floorplan-check
    step lp-floorplan-bad after lp-placement make lp-floorplan-check-bad
    step reset-sweep make reset-sweep
    step contract-bad make contract-bad
}

release_function_chain() {
    step function function_step fprs ci-function
}

eco_function_chain() {
    step eco-function after eco-source function_step fprs_eco ci-eco-function
}

grade_function_chain() {
    step grade-function after grade-source function_step fprs_1ghz ci-grade-function
}

lp_function_chain() {
    step lp-function after lp-source function_step fprs_lp ci-lp-function
}

metal_function_chain() {
    step metal-function after metal-source function_step fprs_metal_eco ci-metal-function
}

chains=(layout release_function eco_function grade_function lp_function metal_function)

order=(function eco-source eco-function synthesis placement equivalence early floorplan floorplan-bad
    spare-placement spare-placement-bad grade-source grade-function grade-synthesis grade-placement
    grade-equivalence grade-early grade-floorplan grade-floorplan-bad lp-source lp-function lp-synthesis
    lp-placement lp-equivalence lp-early lp-floorplan lp-floorplan-bad metal-source metal-function
    reset-sweep contract-bad)

# two workers of at most eight cores each, from the cores that this process may use
cpus=()
for range in $(sed -n 's/^Cpus_allowed_list:\s*//p' /proc/self/status | tr , ' '); do
    cpus+=($(seq ${range%-*} ${range#*-}))
done
first=$(((${#cpus[@]} + 1) / 2))
first=$((first > 8 ? 8 : first))
second=$((${#cpus[@]} - first))
second=$((second > 8 ? 8 : second))
first_list=$(echo "${cpus[@]:0:first}" | tr ' ' ,)
second_list=$(echo "${cpus[@]:first:second}" | tr ' ' ,)
if [ "$second" -lt 1 ]; then
    second=$first
    second_list=$first_list
fi
echo "workers on cores $first_list and $second_list"

# patched copies first, because the synthesis steps patch the same folders again
taskset -cp "$first_list" $$ > /dev/null
step eco-source make eco-src
step grade-source make grade-src
step lp-source make lp-src
step metal-source make metal-src

# each worker is pinned to its own cores, starts on its own chain and then
# takes the next chain that nobody has claimed
worker() {
    local cores=$1
    local threads=$2
    taskset -cp "$cores" $BASHPID > /dev/null
    local chain
    for chain in "$3" "${chains[@]}"; do
        if mkdir $state/$chain.claim 2> /dev/null; then
            ${chain}_chain
        fi
    done
}

worker "$first_list" "$first" layout &
worker "$second_list" "$second" release_function &

passed=0
failed=0
for name in "${order[@]}"; do
    while [ ! -e $state/$name.result ] && [ -n "$(jobs -rp)" ]; do
        sleep 2
    done
    echo "=== $name"
    cat $state/$name.log 2> /dev/null
    read -r verdict seconds 2> /dev/null < $state/$name.result || verdict=missing
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        echo "=== $name passed in $seconds s"
    elif [ "$verdict" = fail ]; then
        failed=$((failed + 1))
        echo "=== $name FAILED in $seconds s"
    else
        failed=$((failed + 1))
        echo "=== $name FAILED, because its worker ended before it"
    fi
done
wait

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
