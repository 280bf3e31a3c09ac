#!/bin/bash
# ============================================================================
# clock_route_passes.sh  The route stage's clock passes on a stored block
# ============================================================================
# Not a flow step or a check. Runs flow/scripts/clock_route.tcl, pass by
# pass, on a copy of a global-routed block, as the Makefile's route stage
# does, without the flow's detailed routing after it.
#   PROBE_DIR      folder holding 5_1_grt.odb and 5_1_grt.sdc (written to)
#   PROBE_THREADS  threads of each session
#   PROBE_PASSES   passes to run (default: access stacks stacks upper merge,
#                  as in the Makefile's route stage)
# Each pass logs to PROBE_DIR/clock_<pass>.log; the first failing pass ends
# the probe with FAIL.

set -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
for name in PROBE_DIR PROBE_THREADS; do
  if [ -z "${!name}" ]; then
    echo "FAIL probe: $name is not set"
    exit 1
  fi
done
if [ ! -s "$PROBE_DIR/5_1_grt.odb" ] || [ ! -s "$PROBE_DIR/5_1_grt.sdc" ]; then
  echo "FAIL probe: no 5_1_grt.odb or 5_1_grt.sdc in $PROBE_DIR"
  exit 1
fi
for pass in ${PROBE_PASSES:-access stacks stacks upper merge}; do
  if ! RESULTS_DIR=$PROBE_DIR NUM_CORES=$PROBE_THREADS CLOCK_ROUTE_PASS=$pass \
      openroad -no_init -exit "$here/../../flow/scripts/clock_route.tcl" > "$PROBE_DIR/clock_$pass.log" 2>&1; then
    echo "FAIL probe: pass $pass, see $PROBE_DIR/clock_$pass.log"
    exit 1
  fi
  grep -h '^clock_route: ' "$PROBE_DIR/clock_$pass.log"
done
