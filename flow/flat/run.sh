#!/usr/bin/env bash
# Flat timing of sau_top at every corner and mode, and the table of results
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${FLAT_OUT:-build/flat}
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
limit=${FLAT_TIMEOUT:-1200}
corners=(SS FF TT)
modes=(func shift)

# The machine is shared with other large runs, so the sessions together take at most 4 threads.
if [ $((jobs * threads)) -gt 4 ]; then
    echo "flat-timing: FLAT_JOBS x FLAT_THREADS is $((jobs * threads)), more than 4 threads"
    exit 1
fi

# The trial mode, without the top's parasitics, is never part of this check.
export FLAT_TRIAL=0 FLAT_OUT=$out
mkdir -p $out

running=()
stop() {
    for pid in "${running[@]}"; do
        pkill -TERM -P "$pid" 2>/dev/null
        kill "$pid" 2>/dev/null
    done
    exit 1
}
trap stop INT TERM

# An edit to the script in the middle of a run broke a session, so the sessions
# run a copy.
cp flow/flat/flat_timing.tcl $out/flat_timing.tcl
cp flow/measure/bank_pins.tcl $out/bank_pins.tcl
run() {
    local mode=$1 corner=$2 name=${1}_$2
    FLAT_MODE=$mode FLAT_CORNER=$corner timeout "$limit" \
        sta -no_init -no_splash -threads "$threads" -exit $out/flat_timing.tcl > $out/$name.log 2>&1
    echo $? > $out/$name.status
}

# Sessions
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        rm -f $out/${mode}_$corner.rpt $out/${mode}_$corner.log $out/${mode}_$corner.status
    done
done
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        echo "flat-timing: $mode $corner"
        run "$mode" "$corner" &
        running+=($!)
    done
done
wait

flow/flat/summary.sh
