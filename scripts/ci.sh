#!/usr/bin/env bash
# =============================================================================
# ci.sh    Landing checks: model, bench, placement and constraints
# =============================================================================
set -uo pipefail

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
# The steps of one lane run in turn, and the lanes run side by side. Each
# function check is a lane of its own, except the two feedback runs, which
# share one testbench build, and the three short RTL checks, which share the
# four-state check's lane. The scan flush and the MISO release check read the
# database that the placement step writes. Steps are reported in the order
# given here.
lanes=()
names=()
commands=()

step() {
  lanes+=("$1")
  names+=("$2")
  shift 2
  commands+=("$(printf '%q ' "$@")")
}

step model   "reference model"        make --no-print-directory model
step bench   "lock, design, bench, coverage and mutants" \
    signoff run signoff/richmond_chip.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench
step dab     "DAB feedback run"       make --no-print-directory dab-feedback
step dab     "DVB-T feedback run"     make --no-print-directory dvbt-feedback dvbt-feedback-bad
# The late-window run builds the bench in a folder of its own, so that it
# runs beside the other lane's build and runs
step late    "DAB late-window run"    make --no-print-directory dab-late CHECKS_WORK=build/checks-late
step flow    "placement and checks"   make --no-print-directory ci-place
step xcheck  "four-state reset check" make --no-print-directory xcheck xcheck-bad
step xcheck  "scan capture reset check" make --no-print-directory scan-reset scan-reset-bad
step xcheck  "FIFO write-side reset check" make --no-print-directory fifo-reset fifo-reset-bad
step flow    "scan flush"             make --no-print-directory scan-flush scan-flush-bad \
    CHECK_ODB=build/flow/results/ihp-sg13g2/richmond_chip/base/3_3_place_gp.odb
step flow    "MISO release constraint" make --no-print-directory miso-release miso-release-bad \
    CHECK_ODB=build/flow/results/ihp-sg13g2/richmond_chip/base/3_3_place_gp.odb
step latchup "latch-up deck"          make --no-print-directory latchup-bad

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# Job control gives each lane a process group of its own, so an interrupt
# can stop every tool that the lanes started.
set -m
lane_pids=()
trap 'for pid in "${lane_pids[@]}"; do kill -TERM -- "-$pid" 2>/dev/null; done; exit 130' INT TERM

log_of() {
  printf '%s/%02d_%s' "$LOGS" "$1" "$(echo "${names[$1]}" | tr -cs 'A-Za-z0-9' '_' | sed 's/_$//')"
}

# Status file: exit code, wall, user and system seconds
run_lane() {
  local index
  local log
  local code
  local TIMEFORMAT='%0R %0U %0S'
  for index in "${!names[@]}"; do
    [ "${lanes[index]}" = "$1" ] || continue
    log=$(log_of "$index")
    { time eval "${commands[index]}" > "$log.log" 2>&1 < /dev/null; } 2> "$log.time"
    code=$?
    echo "$code $(cat "$log.time")" > "$log.status"
  done
}

start=$SECONDS
for lane in $(printf '%s\n' "${lanes[@]}" | awk '!seen[$0]++'); do
  run_lane "$lane" &
  lane_pids+=("$!")
done
wait
set +m

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# A step without a status ended with its lane, and fails
passed=0
failed=0
failures=()

for index in "${!names[@]}"; do
  name=${names[index]}
  log=$(log_of "$index")
  echo "=== $name"
  cat "$log.log" 2>/dev/null
  code=none
  wall=?
  user=0
  system=0
  [ -s "$log.status" ] && read -r code wall user system < "$log.status"
  if [ "$code" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed, $wall s, CPU $((user + system)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED (exit $code), $wall s, CPU $((user + system)) s"
  fi
done

echo "ci: wall time $((SECONDS - start)) s"
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
