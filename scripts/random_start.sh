#!/bin/bash
# ==============================================================================
# random_start.sh : testbench runs from a random power-up state
# ==============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "RANDOM START FAIL: $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if [ $# -lt 3 ]; then
    echo "usage: random_start.sh RUNS LOG_DIR SOURCES..." >&2
    exit 2
fi
runs=$1
logs=$2
shift 2

[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set (the simulator command, two states from a drawn start)"
case $SIMULATOR in
    *@SEED@*) ;;
    *) fail "SIMULATOR holds no @SEED@, so the start state would not follow the seed" ;;
esac
[ -n "${RANDOM_START_SEEDS:-}" ] || fail "RANDOM_START_SEEDS is not set"
[ -f "$runs" ] || fail "no run list $runs"
for source in "$@"; do
    [ -f "$source" ] || fail "no source $source"
done

list=$(grep -v '^[[:space:]]*\(#\|$\)' "$runs")
[ -n "$list" ] || fail "the run list $runs is empty"

# RANDOM_START_MISSES names a file of listed misses: runs of the list, one a
# line as the list writes them, then a tab and the reason. A listed run must
# still fail, and its first error must be one of the bench's own sequence
# checks ("bench sequence:"): the bench's expectations after that point no
# longer hold, and Verilator's run of the bench stops there too. It is then
# shown as a listed miss and not counted. A listed run that passes, or whose
# first error is a check of the design, fails.
misses=""
if [ -n "${RANDOM_START_MISSES:-}" ]; then
    [ -f "$RANDOM_START_MISSES" ] || fail "no list of misses $RANDOM_START_MISSES"
    misses=$(grep -v '^[[:space:]]*\(#\|$\)' "$RANDOM_START_MISSES" | cut -f1)
    while IFS= read -r words; do
        [ -n "$words" ] || continue
        grep -qxF -- "$words" <<< "$list" || fail "listed miss '$words' is not a run of $runs"
    done <<< "$misses"
fi
listed=0

rm -rf "$logs"
mkdir -p "$logs"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Every run starts from the state that its seed draws, and the bench then
# applies both resets as at power-up. A run passes only on exit 0, with
# BENCH PASS as its last line and no BENCH FAIL. A failed assertion ends the
# simulator with a non-zero exit. A run that hangs is ended by the time limit.
time_limit=300
runs_done=0
failed=0
start=$(date +%s)

for seed in $RANDOM_START_SEEDS; do
    command=${SIMULATOR//@SEED@/$seed}
    number=0
    while IFS= read -r words; do
        number=$((number + 1))
        log=$logs/seed${seed}_run$number.log
        # shellcheck disable=SC2086
        timeout $time_limit $command "$@" $words ${BENCH_PERIOD_NS:+"+period_ns=$BENCH_PERIOD_NS"} > "$log" 2>&1
        status=$?
        runs_done=$((runs_done + 1))
        last=$(grep -v -e '^[[:space:]]*$' -e '^FIGURE ' -e '^- ' "$log" | tail -n 1)

        is_listed=0
        if [ -n "$misses" ] && grep -qxF -- "$words" <<< "$misses"; then is_listed=1; fi
        if [ $is_listed -eq 1 ]; then
            first=$(grep -i -e "error" -e "assert" "$log" | grep -v -e "BENCH FAIL" -e "Verilog \$stop" | head -n 1)
            if [ $status -ne 0 ] && grep -q "bench sequence:" <<< "$first"; then
                echo "listed miss seed $seed, run $number ($words): its first error is the bench's own sequence check"
                echo "  $first"
                listed=$((listed + 1))
            else
                echo "FAIL seed $seed, run $number ($words): a listed miss whose first error is not the bench's sequence check (exit $status)"
                echo "  ${first:-no error printed}"
                failed=$((failed + 1))
            fi
        elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
            [ $status -eq 124 ] && last="ended after $time_limit s"
            echo "FAIL seed $seed, run $number ($words): exit $status, last line: $last"
            grep -i -A1 -e "assert" -e "error" "$log" | grep -v '^--$' | head -8 | sed 's/^/  /'
            failed=$((failed + 1))
        else
            echo "pass seed $seed, run $number ($words)"
        fi
    done <<< "$list"
done
seconds=$(( $(date +%s) - start ))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

[ $runs_done -gt 0 ] || fail "no run was made"
if [ $failed -ne 0 ]; then
    fail "$failed of $runs_done runs, seeds $RANDOM_START_SEEDS, $seconds s, logs in $logs"
fi
if [ $listed -ne 0 ]; then
    echo "RANDOM START PASS: $((runs_done - listed)) of $runs_done runs passed and $listed failed as listed misses ($RANDOM_START_MISSES), seeds $RANDOM_START_SEEDS, $seconds s"
else
    echo "RANDOM START PASS: $runs_done runs, seeds $RANDOM_START_SEEDS, $seconds s"
fi
