#!/usr/bin/env bash
# ==============================================================================
# ci.sh : checks run on every landing
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${NUM_THREADS:-8}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

# step NAME COMMAND...
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of $LOG_DIR/$name.log:"
    tail -25 "$LOG_DIR/$name.log" | sed 's/^/    /'
  fi
}

# signoff exits 1 on FAIL and 2 on ERROR; PARTIAL and OPEN exit 0
signoff_step() {
  local out=$1
  shift
  signoff run signoff/cunene_fic.toml "$@" --out "$out"
}

# Model and project checks
step model        python3 -m unittest discover -s model -p 'test_*.py'
step gf_kat       python3 tests/check_gf_kat.py

# Function on the RTL
step function     signoff_step build/signoff/ci_function --only lock,design,bench,mutants,coverage
step random_start make random-start
step crossing     make sim-crossing NUM_THREADS="$THREADS"
step crossing_bad make crossing-bad NUM_THREADS="$THREADS"

# Release 1.1 on the patched copy, through the configuration of the ECO
step strict_model    bash -c "make eco-strict-src && python3 -m unittest discover -s build/eco/src/model -p 'test_*.py'"
step strict_function signoff run signoff/cunene_fic_strict.toml --only lock,design,bench,mutants,coverage \
                     --out build/signoff/ci_strict

# Flow through placement
step place        make place NUM_THREADS="$THREADS"
step floorplan    make floorplan-check
step floorplan_bad python3 tests/cases/floorplan_bad.py
step equivalence  make equivalence NUM_THREADS="$THREADS"
step early        signoff_step build/signoff/early --early build/cunene_fic/3_place_detail.def

# The reload test's sequence checks on bad inputs at both periods, and the
# verdict check of make signoff on bad reports
step ident_model    bash -c "make ident-src && python3 -m unittest discover -s build/ident/src/model -p 'test_*.py'"
step ident_function signoff run signoff/cunene_fic_ident.toml --only lock,design,bench,mutants,coverage \
                    --out build/signoff/ci_ident
step reload_bad   make reload-bad
step verdicts_bad make verdicts-bad

# The 1.333 GHz grade: the bench at 0.750 ns with its mutants and coverage
# through its own configuration, the flow through placement with its
# checks, and its early sign-off
step grade_function  signoff run signoff/cunene_fic_1333.toml --only lock,design,bench,mutants,coverage \
                     --out build/signoff/ci_grade
step grade_place     make grade-place NUM_THREADS="$THREADS"
step grade_floorplan make floorplan-check-grade
step grade_bad       make grade-bad-placed -o build/cunene_fic_1333/3_place_detail.def
step grade_early     signoff run signoff/cunene_fic_1333.toml --early build/cunene_fic_1333/3_place_detail.def \
                     --out build/signoff/ci_grade_early

# The compact derivative: the flow through placement with its spare groups,
# the floorplan check of its outline and channel straps, that check against
# bad inputs, and its early sign-off
step compact_place     make compact-place NUM_THREADS="$THREADS"
step compact_floorplan make floorplan-check-compact
step compact_bad       make floorplan-bad-compact -o build/cunene_fic_compact/2_floorplan.def \
                       -o build/cunene_fic_compact/3_place_detail.def
step compact_early     signoff run signoff/cunene_fic_compact.toml --early build/cunene_fic_compact/3_place_detail.def \
                       --out build/signoff/ci_compact_early

# The wide-word derivative: the bench, mutants and coverage on its RTL
# through its own configuration, the unit runs of its tables with their bad
# cases, the flow through placement with its spare groups, the floorplan
# check of release 1.1's outline with its band, that check and the LEF pin
# comparison against bad inputs, and its early sign-off
step wide_function  bash -c "make wide-src && signoff run signoff/cunene_fic_wide.toml \
                    --only lock,design,bench,mutants,coverage --out build/signoff/ci_wide"
step wide_unit      make wide-unit NUM_THREADS="$THREADS"
step wide_place     make wide-place NUM_THREADS="$THREADS"
step wide_floorplan make floorplan-check-wide
step wide_bad       make floorplan-bad-wide -o build/cunene_fic_wide/2_floorplan.def \
                    -o build/cunene_fic_wide/3_place_detail.def
step lef_pins_bad   make lef-pins-bad
step wide_early     signoff run signoff/cunene_fic_wide.toml --early build/cunene_fic_wide/3_place_detail.def \
                    --out build/signoff/ci_wide_early

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
