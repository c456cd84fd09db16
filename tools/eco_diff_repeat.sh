#!/bin/bash
# the ECO's register diff, run COUNT times, PARALLEL at once; every run must
# end with every point decided and give the first run's list of registers
set -u
out=$1 count=$2 parallel=$3 frozen=$4 patched=$5
shift 5
rm -rf "$out"
mkdir -p "$out"

run=1
while [ $run -le $count ]; do
  for slot in $(seq 1 $parallel); do
    [ $run -le $count ] || break
    ( tclsh tools/eco_equiv.tcl diff "$out/run$run" "$frozen" "$patched" "$out/run$run.txt" "$@" \
        > "$out/run$run.log" 2>&1; echo $? > "$out/run$run.status" ) &
    run=$((run + 1))
  done
  wait
done

status=0
first=$(md5sum < "$out/run1.txt" 2>/dev/null | cut -d' ' -f1)
for run in $(seq 1 $count); do
  rounds=$(grep -c "^eco diff: round" "$out/run$run.log")
  left=$(grep -o "[0-9]* points left undecided" "$out/run$run.log" | cut -d' ' -f1 | paste -sd+ -)
  last=$(grep "^eco diff: round" "$out/run$run.log" | tail -1)
  sum=$(md5sum < "$out/run$run.txt" 2>/dev/null | cut -d' ' -f1)
  registers=$(wc -l < "$out/run$run.txt" 2>/dev/null)
  verdict=pass
  if [ "$(cat "$out/run$run.status")" != 0 ] || [ -z "$sum" ] || [ "$sum" != "$first" ]; then
    verdict=FAIL
    status=1
  fi
  echo "$verdict run $run: exit $(cat "$out/run$run.status"), $rounds rounds, ${registers:-no} registers ($sum), undecided in failing rounds ${left:-none}; ${last#eco diff: }"
done
exit $status
