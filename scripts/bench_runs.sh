#!/bin/sh
# ==============================================================================
# bench_runs.sh : runs the testbench once for each line of its run list
# ==============================================================================

if [ $# -lt 3 ]; then
    echo "usage: bench_runs.sh RUNS LOG_DIR COMMAND..." >&2
    exit 2
fi
runs=$1
logs=$2
shift 2
mkdir -p "$logs"

# Without a run list the bench runs once with no plusargs
if [ -f "$runs" ]; then
    list=$(grep -v '^[[:space:]]*\(#\|$\)' "$runs")
else
    list=""
fi
[ -n "$list" ] || list=" "

number=0
failed=0
echo "$list" | {
    while IFS= read -r words; do
        number=$((number + 1))
        log="$logs/run$number.log"
        # shellcheck disable=SC2086
        "$@" $words ${BENCH_PERIOD_NS:+"+period_ns=$BENCH_PERIOD_NS"} > "$log" 2>&1
        status=$?
        # The simulators' own closing report and the figures are not the bench's
        # verdict, so they are passed over when its last line is read.
        last=$(grep -v -e '^[[:space:]]*$' -e '^FIGURE ' -e '^- ' "$log" | tail -n 1)

        # A run passes only on exit 0 with BENCH PASS as its last line
        if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
            || grep -q -e "BENCH FAIL" -e "^%Error" -e "^%Fatal" "$log"; then
            echo "FAIL run $number ($words): exit $status, last line: $last"
            failed=$((failed + 1))
        else
            echo "pass run $number ($words)"
        fi
    done
    echo "$((number - failed)) passed, $failed failed"
    [ $failed -eq 0 ]
}
