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
    step synthesis after macro-library make synth
    step placement after synthesis make place
    step equivalence after placement make equiv
    step early after placement make early
    step floorplan after placement make floorplan-check
    step floorplan-bad after placement make floorplan-check-bad
    step spare-placement after placement make spare-placed-check
    step spare-placement-bad after placement make spare-placed-check-bad
    step reset-sweep make reset-sweep
    step contract-bad make contract-bad
}

# the grade's copy is release 1.2's, byte for byte, and its design file
# differs only in the clock, so its bench, coverage and mutants would repeat
# release 1.2's step. Only its design file is checked.
grade_layout_chain() {
    step grade-design after grade-source signoff run signoff/fprs_1ghz.toml -j "$threads" --only lock,design --out build/signoff/ci-grade-design
    step grade-synthesis after macro-library make grade-synth
    step grade-placement after grade-synthesis make grade-place
    step grade-equivalence after grade-placement make grade-equiv
    step grade-early after grade-placement make grade-early
    step grade-floorplan after grade-placement make grade-floorplan-check
    step grade-floorplan-bad after grade-placement make grade-floorplan-check-bad
}

lp_layout_chain() {
    step lp-synthesis after macro-library make lp-synth
    step lp-placement after lp-synthesis make lp-place
    step lp-equivalence after lp-placement make lp-equiv
    step lp-early after lp-placement make lp-early
    step lp-floorplan after lp-placement make lp-floorplan-check
    step lp-floorplan-bad after lp-placement make lp-floorplan-check-bad
}

function_chain() {
    step function function_step fprs ci-function
    step eco-function after eco-source function_step fprs_eco ci-eco-function
    step metal-function after metal-source function_step fprs_metal_eco ci-metal-function
    step lp-function after lp-source function_step fprs_lp ci-lp-function
}

order=(eco-source grade-source lp-source metal-source macro-library function eco-function synthesis
    placement equivalence early floorplan floorplan-bad spare-placement spare-placement-bad grade-design
    grade-synthesis grade-placement grade-equivalence grade-early grade-floorplan grade-floorplan-bad
    lp-function lp-synthesis lp-placement lp-equivalence lp-early lp-floorplan lp-floorplan-bad
    metal-function reset-sweep contract-bad)

# the layout steps are mostly single-threaded, so their worker gets a quarter
# of the cores, at most four, and runs its three chains side by side. The
# function steps take the rest, because the mutant runs use every core given.
cpus=()
for range in $(sed -n 's/^Cpus_allowed_list:\s*//p' /proc/self/status | tr , ' '); do
    cpus+=($(seq ${range%-*} ${range#*-}))
done
first=$(((${#cpus[@]} + 3) / 4))
first=$((first > 4 ? 4 : first))
second=$((${#cpus[@]} - first))
first_list=$(echo "${cpus[@]:0:first}" | tr ' ' ,)
second_list=$(echo "${cpus[@]:first:second}" | tr ' ' ,)
if [ "$second" -lt 1 ]; then
    second=$first
    second_list=$first_list
fi
echo "layout on cores $first_list, function steps on cores $second_list"

# patched copies and the SRAM view first, because the chains build on them
# side by side
step eco-source make eco-src
step grade-source make grade-src
step lp-source make lp-src
step metal-source make metal-src
step macro-library make build/fprs/lib/fakeregfile_64x64.lib

layout_worker() {
    local threads=$1
    taskset -cp "$first_list" $BASHPID > /dev/null
    layout_chain &
    grade_layout_chain &
    lp_layout_chain &
    wait
}

function_worker() {
    local threads=$1
    taskset -cp "$second_list" $BASHPID > /dev/null
    function_chain
}

layout_worker "$first" &
function_worker "$second" &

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
