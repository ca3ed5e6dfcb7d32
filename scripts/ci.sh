#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Runs the CI checks and counts the results
# =============================================================================
#
# Each step runs with its log in build/ci/. A step of the project's own whose
# misses all stand in signoff/pending is counted as a listed miss, not a
# failure. The sign-off command judges its own pending rows.

set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${CI_JOBS:-8}"
LOGS=build/ci
PENDING=signoff/pending
mkdir -p "$LOGS"
rm -f "$LOGS/eco_built"

passed=0
failed=0
listed=0

# Own-check misses, one key each, as "<prefix>_<item>" in the pending list
listed_misses() {
  local log=$1 prefix=$2 item
  grep -q '^MISS' "$log" || return 1
  while read -r item; do
    grep -q "^${prefix}_${item}[[:space:]]" "$PENDING" 2>/dev/null || return 1
  done < <(awk '/^MISS/ {print $2}' "$log")
  return 0
}

step() {
  local name=$1 prefix=$2
  shift 2
  local log="$LOGS/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS    $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif [ -n "$prefix" ] && listed_misses "$log" "$prefix"; then
    echo "LISTED  $name ($((SECONDS - start)) s): $(grep '^MISS' "$log" | tr -s ' ' | paste -sd ';')"
    listed=$((listed + 1))
  else
    echo "FAIL    $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/        /'
    failed=$((failed + 1))
  fi
}

# -----------------------------------------------------------------------------
# Function checks, beside the flow
# -----------------------------------------------------------------------------

signoff run signoff/dibr.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" \
  --out build/signoff/ci_function -j "$JOBS" > "$LOGS/function.log" 2>&1 &
function_pid=$!

# -----------------------------------------------------------------------------
# Flow at full size
# -----------------------------------------------------------------------------

step flow "" make ${CI_FLOW_TARGETS:-synth floorplan place scan cts route final} NUM_CORES="$JOBS"
# The kit-update ECO starts from the routed database and runs beside the
# checks below, at half the cores.
eco_jobs=$(( JOBS > 1 ? JOBS / 2 : 1 ))
step kit-update "" make build/kit_update/banned_cells.txt
(
  make eco-counts NUM_CORES="$eco_jobs" && touch "$LOGS/eco_built" && \
  signoff run signoff/dibr_eco.toml --only "${CI_ECO_CHECKS:-frozen,slack}" \
    --out build/signoff/ci_eco -j "$eco_jobs"
) > "$LOGS/eco.log" 2>&1 &
eco_pid=$!
eco_start=$SECONDS

# Revision B is built from synthesis beside the checks. Its drop-in check
# compares it with the ECO database, so it waits for the ECO's flow.
(
  make revb && \
  while ! [ -f "$LOGS/eco_built" ] && kill -0 "$eco_pid" 2> /dev/null; do sleep 10; done && \
  [ -f "$LOGS/eco_built" ] && \
  signoff run signoff/dibr_revb.toml --only "${CI_REVB_CHECKS:-frozen,slack}" \
    --out build/signoff/ci_revb -j "$eco_jobs"
) > "$LOGS/revb.log" 2>&1 &
revb_pid=$!
revb_start=$SECONDS

step check-floorplan floorplan make check-floorplan
step early "" signoff run signoff/dibr.toml --early build/dibr/place/dibr.def --out build/signoff/ci_early -j "$JOBS"
step equiv "" make equiv EQUIV_STAGE="${CI_LAST_STAGE:-final}"
step xcheck "" make xcheck
step scan-sim "" make scan-sim
step layout "" signoff run signoff/dibr.toml --only "${CI_LAYOUT_CHECKS:-placement,macros,grid,routing,slack}" \
  --out build/signoff/ci_layout -j "$JOBS"

if wait "$eco_pid"; then
  echo "PASS    eco ($((SECONDS - eco_start)) s)"
  passed=$((passed + 1))
else
  echo "FAIL    eco, last lines of $LOGS/eco.log:"
  tail -25 "$LOGS/eco.log" | sed 's/^/        /'
  failed=$((failed + 1))
fi

if wait "$revb_pid"; then
  echo "PASS    revb ($((SECONDS - revb_start)) s)"
  passed=$((passed + 1))
else
  echo "FAIL    revb, last lines of $LOGS/revb.log:"
  tail -25 "$LOGS/revb.log" | sed 's/^/        /'
  failed=$((failed + 1))
fi

wait "$function_pid"
function_status=$?
if [ "$function_status" -eq 0 ]; then
  echo "PASS    function"
  passed=$((passed + 1))
else
  echo "FAIL    function, last lines of $LOGS/function.log:"
  tail -25 "$LOGS/function.log" | sed 's/^/        /'
  failed=$((failed + 1))
fi

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

for log in "$LOGS"/function.log "$LOGS"/early.log "$LOGS"/layout.log "$LOGS"/eco.log "$LOGS"/revb.log; do
  [ -f "$log" ] && grep -h '^SIGNOFF' "$log"
done
echo "$listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
