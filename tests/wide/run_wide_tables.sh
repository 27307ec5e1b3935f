#!/bin/bash
# ==============================================================================
# run_wide_tables.sh : unit runs of the wide tag and bitmap tables
# ==============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
src=$root/build/wide/src
work=$root/build/wide_unit
bench=$root/tests/wide/wide_tables_tb.sv
run_limit_s=60

fail() {
    echo "WIDE UNIT FAIL: $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set (the simulator command, four-state, top wide_tables_tb)"
command -v verilator > /dev/null 2>&1 || fail "verilator is not on the PATH"
command -v timeout > /dev/null 2>&1 || fail "timeout is not on the PATH"
[ -f "$src/assembled" ] || fail "no assembled sources in $src (make wide-src)"
ls "$src"/rtl/*.sv > /dev/null 2>&1 || fail "no RTL in $src/rtl"
ls "$src"/rtl/models/*.sv > /dev/null 2>&1 || fail "no models in $src/rtl/models"
[ -f "$bench" ] || fail "no testbench $bench"
sources=("$src"/rtl/*.sv "$src"/rtl/models/*.sv "$bench")

# ------------------------------------------------------------------------------
# Run list
# ------------------------------------------------------------------------------

# pass:   exit 0 and BENCH PASS as the last line
# assert: the bench's marker, then the RTL assertion rmw_alone, and a failed run
# bench:  a failed run on the bench's own check that reports the given word
runs=$(cat <<'EOF'
pass    -          +test=tag_clear
pass    -          +test=tag_latency
pass    -          +test=tag_neighbours
pass    -          +test=tag_neighbours +frame_gap
pass    -          +test=tag_macros
pass    -          +test=tag_reads
pass    -          +test=tag_reset
pass    -          +test=tag_clear_write
pass    -          +test=branch_clear
pass    -          +test=branch_first
pass    -          +test=branch_quarters
pass    -          +test=branch_full
pass    -          +test=branch_window
pass    -          +test=branch_d1
pass    -          +test=branch_reset
assert  rmw_alone  +test=tag_bad_write +bad_gap=1
assert  rmw_alone  +test=tag_bad_write +bad_gap=2
assert  rmw_alone  +test=tag_bad_read +bad_gap=1
assert  rmw_alone  +test=tag_bad_read +bad_gap=2
assert  rmw_alone  +test=branch_bad_write +bad_gap=1
assert  rmw_alone  +test=branch_bad_write +bad_gap=2
assert  rmw_alone  +test=branch_bad_request +bad_gap=1
assert  rmw_alone  +test=branch_bad_request +bad_gap=2
bench   expected   +test=tag_neighbours +fault=tag
bench   expected   +test=branch_quarters +fault=bitmap
bench   watchdog   +test=tag_reads +watchdog_ns=2000
EOF
)

# ------------------------------------------------------------------------------
# Verilator build
# ------------------------------------------------------------------------------

rm -rf "$work/simulator" "$work/verilator"
mkdir -p "$work/simulator" "$work/verilator"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
    --top-module wide_tables_tb -Mdir "$work/verilator/obj" -o bench \
    --output-split-cfuncs 1000 --output-groups "${NUM_THREADS:-8}" -j "${NUM_THREADS:-8}" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${sources[@]}" > "$work/verilator/build.log" 2>&1 \
    || { tail -20 "$work/verilator/build.log"; fail "the Verilator build failed"; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# $1 expectation, $2 word, $3 log, $4 exit status
judge() {
    local expect=$1 word=$2 log=$3 status=$4 last marker_line word_line
    # The simulators' closing reports and the figures are not the bench's verdict
    last=$(grep -v -e '^[[:space:]]*$' -e '^FIGURE ' -e '^- ' "$log" | tail -n 1)
    case $expect in
        pass)
            [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
                && ! grep -q -e "BENCH FAIL" -e "%Error" -e "\[wide_tables_tb\]" -e "rmw_alone" "$log"
            ;;
        assert)
            marker_line=$(grep -n -m 1 "^BAD CASE" "$log" | cut -d: -f1)
            word_line=$(grep -n -m 1 "$word" "$log" | cut -d: -f1)
            [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ -n "$marker_line" ] && [ -n "$word_line" ] \
                && [ "$word_line" -gt "$marker_line" ] && ! grep -q "\[wide_tables_tb\]" "$log"
            ;;
        bench)
            [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q "\[wide_tables_tb\].*$word" "$log" \
                && ! grep -q "rmw_alone" "$log"
            ;;
        *)
            return 1
            ;;
    esac
}

number=0
failed=0
while read -r expect word plusargs; do
    [ -n "$expect" ] || continue
    number=$((number + 1))
    name=$(echo "$plusargs" | sed -e 's/+test=//' -e 's/ +/_/g' -e 's/[^A-Za-z0-9_]/_/g')
    for simulator in simulator verilator; do
        log=$work/$simulator/$number.$name.log
        start=$(date +%s.%N)
        if [ "$simulator" = simulator ]; then
            # shellcheck disable=SC2086
            timeout "$run_limit_s" $SIMULATOR "${sources[@]}" $plusargs > "$log" 2>&1
        else
            # shellcheck disable=SC2086
            timeout "$run_limit_s" "$work/verilator/obj/bench" $plusargs > "$log" 2>&1
        fi
        status=$?
        seconds=$(echo "$(date +%s.%N) $start" | awk '{printf "%.1f", $1 - $2}')
        if judge "$expect" "$word" "$log" "$status"; then
            printf "pass %-9s %-6s %5ss  %s\n" "$simulator" "$expect" "$seconds" "$plusargs"
        else
            printf "FAIL %-9s %-6s %5ss  %s (exit %s, log %s)\n" "$simulator" "$expect" "$seconds" "$plusargs" \
                "$status" "${log#"$root"/}"
            failed=$((failed + 1))
        fi
    done
done <<< "$runs"

total=$((2 * number))
echo "$((total - failed)) of $total runs as expected, $failed not"
[ "$number" -gt 0 ] || fail "no runs"
[ "$failed" -eq 0 ] || fail "$failed runs not as expected"
echo "WIDE UNIT PASS"
