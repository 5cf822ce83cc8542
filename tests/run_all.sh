#!/usr/bin/env bash
# The project's test sequence: sign-off's source groups, the flow at full size, and the own checks
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
log=build/test
mkdir -p "$log"

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" >"$log/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of $log/$name.log)"
    tail -n 30 "$log/$name.log"
    failed=$((failed + 1))
  fi
}

# A step that runs beside the next ones, on cores of its own, and is judged
# when it is collected
declare -A running
begin() {
  local name=$1
  shift
  echo "=== $name (beside the next steps)"
  "$@" >"$log/$name.log" 2>&1 &
  running[$name]=$!
}
collect() {
  local name=$1
  echo "=== $name"
  if wait "${running[$name]}"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of $log/$name.log)"
    tail -n 30 "$log/$name.log"
    failed=$((failed + 1))
  fi
}

# Sources of the ECO, the patched copy of release 1.0's
step alarm-sources make alarm-sources
begin alarm-signoff-sources taskset -c 8-11 signoff run signoff/bottom_tracker_alarm.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/alarm_sources -j 4

# Sources of the 170 MHz grade, release 1.1's with the retiming patch
step grade-sources make grade-sources
begin grade-signoff-sources taskset -c 12-14 signoff run signoff/bottom_tracker_170.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/grade_sources -j 3

# Sources: lock, design, testbench, coverage and mutants
step signoff-sources taskset -c 0-7 signoff run signoff/bottom_tracker.toml --only lock,design,bench,coverage,mutants --out build/signoff/sources -j 8

# Flow at full size through detailed routing, then the slack gate
step flow make route
step flow-gate make check-route

# Constraints and taps on the placed design
step signoff-early signoff run signoff/bottom_tracker.toml --early build/layout/placed.def --out build/signoff/early

# Floorplan and scan targets, and the own checks that need no long simulation
step floorplan make check-floorplan
step floorplan-fault make check-floorplan-fault
step gate-enables make check-gate-enables
step gated-flops make check-gated-flops

# The last netlist of the flow against the RTL
step equivalence make equivalence

# ECO on the routed database: its sources, the ECO stage, the slack gate,
# constraints and taps, and equivalence with the patched RTL
collect alarm-signoff-sources

# Sources of ECO 2, the grade's with the ping number
step ping-number-sources make ping-number-sources
begin ping-number-signoff-sources taskset -c 8-11 signoff run signoff/bottom_tracker_ping_number.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ping_number_sources -j 4

step alarm make alarm
step alarm-gate make alarm-check-route
step alarm-early signoff run signoff/bottom_tracker_alarm.toml --early build/alarm/final.def --out build/signoff/alarm_early
step alarm-equivalence make alarm-equivalence

collect grade-signoff-sources

# Sources of revision B, release 2.1's with the revision's patch, on the
# cores that the grade's sources had
step grade-b-sources make grade-b-sources
begin grade-b-signoff-sources taskset -c 12-14 signoff run signoff/bottom_tracker_170b.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/grade_b_sources -j 3

# The grade: a new layout through detailed routing, the slack gate,
# constraints and taps, and equivalence with its RTL
step grade-route make grade-route
step grade-gate make grade-check-route
step grade-early signoff run signoff/bottom_tracker_170.toml --early build/grade/layout/placed.def --out build/signoff/grade_early
step grade-equivalence make grade-equivalence

# ECO 2 on the grade's routed database: the ECO stage, the slack gate,
# constraints and taps, and equivalence with the patched RTL
collect ping-number-signoff-sources
step ping-number make ping-number-route
step ping-number-gate make ping-number-check-route
step ping-number-early signoff run signoff/bottom_tracker_ping_number.toml --early build/ping_number/final.def \
  --out build/signoff/ping_number_early
step ping-number-equivalence make ping-number-equivalence

# Revision C's lane proof, on the cores that ECO 2's sources had
step grade-c-sources make grade-c-sources
begin grade-c-lane-proof make grade-c-lane-proof PROOF_CPUS=8-10

# Revision B: a new layout through detailed routing, the slack gate,
# constraints and taps, equivalence with its RTL, and its RTL's with
# release 2.1's. Its sources are collected last, since the layout does
# not wait for them.
step grade-b-route make grade-b-route
step grade-b-gate make grade-b-check-route
step grade-b-early signoff run signoff/bottom_tracker_170b.toml --early build/grade_b/layout/placed.def \
  --out build/signoff/grade_b_early
step grade-b-equivalence make grade-b-equivalence
step grade-b-rtl-equivalence make grade-b-rtl-equivalence
collect grade-b-signoff-sources

# Revision C: its sources, a new layout through detailed routing, the
# slack gate, constraints and taps, equivalence with its RTL, and with
# release 2.2's (the netlists with the windows cut, and the lane proof),
# the line mutants and the select copies' run
begin grade-c-signoff-sources taskset -c 11-14 signoff run signoff/bottom_tracker_170c.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/grade_c_sources -j 4
step grade-c-route make grade-c-route
step grade-c-gate make grade-c-check-route
step grade-c-early signoff run signoff/bottom_tracker_170c.toml --early build/grade_c/layout/placed.def \
  --out build/signoff/grade_c_early
step grade-c-equivalence make grade-c-equivalence
step grade-c-window-equivalence make grade-c-window-equivalence PROOF_CPUS=0-7
step grade-c-line-mutants make grade-c-line-mutants
step grade-c-select-copies make grade-c-select-copies
collect grade-c-lane-proof
collect grade-c-signoff-sources

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
