#!/bin/bash
# ============================================================================
# placement_env.sh  Does the detailed placement step depend on the process
#                   environment?
# ============================================================================

# Usage: tests/probes/placement_env.sh FLOW_WORK WORK [--same]
# Copies the resized placement (3_4_place_resized.odb) and the floorplan
# constraints of FLOW_WORK into four work folders under WORK and runs the
# flow's detailed placement step (3_5_place_dp) once in each, side by side,
# at 4 threads, each under env -i with the same variables. Runs b, c and d
# have one more variable, WTM_PROBE_PAD, of 1, 40 and 110 characters, which
# no tool reads. It prints each run's mirrored-cell count and database
# digest and fails when a database differs from run a's. --same leaves
# WTM_PROBE_PAD out, so all four runs have the same environment; that is
# the control, which must pass. The work folders' names have the same
# length, so the paths inside the runs have the same length too.
# --mirroring runs the step as the flow gives it, with the tool's
# optimize_mirroring that flow/detail_place.tcl leaves out; that is the bad
# input, on which the probe failed on the tool as installed.

set -u
flow_work=$1
work=$2
mode=${3:-}

fail() { echo "placement-env: $*"; exit 1; }

base=$flow_work/results/ihp-sg13g2/winkle_tm/base
[ -f "$base/3_4_place_resized.odb" ] || fail "no resized placement $base/3_4_place_resized.odb"
[ -f "$base/2_floorplan.sdc" ] || fail "no floorplan constraints $base/2_floorplan.sdc"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
[ -f "$flow_home/Makefile" ] || fail "no flow at $flow_home"
command -v openroad >/dev/null || fail "openroad is not installed"
project=$(cd "$(dirname "$0")/../.." && pwd)

runs="a b c d"
declare -A pad=([a]="" [b]="" [c]="" [d]="")
hook=()
case "$mode" in
  ""|--same) ;;
  --mirroring) hook=(PRE_DETAIL_PLACE_TCL="$project/flow/place.tcl") ;;
  *) fail "unknown option $mode" ;;
esac
if [ "$mode" != "--same" ]; then
  pad[b]=WTM_PROBE_PAD=x
  pad[c]=WTM_PROBE_PAD=$(printf 'x%.0s' $(seq 40))
  pad[d]=WTM_PROBE_PAD=$(printf 'x%.0s' $(seq 110))
fi

rm -rf "$work"
for run in $runs; do
  mkdir -p "$work/$run/results/ihp-sg13g2/winkle_tm/base" || fail "cannot make $work/$run"
  cp "$base/3_4_place_resized.odb" "$base/2_floorplan.sdc" "$work/$run/results/ihp-sg13g2/winkle_tm/base/" \
    || fail "cannot copy the inputs into $work/$run"
done
work=$(cd "$work" && pwd)

step() {
  local run=$1; shift
  env -i PATH="$PATH" PDK_ROOT="${PDK_ROOT:-}" FLOW_HOME="$flow_home" HOME="$work" \
      CORE_PERIOD_NS="${CORE_PERIOD_NS:-7.692}" "$@" \
      make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$project/flow/config.mk" \
      WORK_HOME="$work/$run" NUM_CORES=4 "${hook[@]}" do-3_5_place_dp > "$work/$run.log" 2>&1
  echo $? > "$work/$run.rc"
}
for run in $runs; do
  step $run ${pad[$run]} &
done
wait

differ=""
for run in $runs; do
  [ "$(cat "$work/$run.rc")" = 0 ] || fail "run $run failed, see $work/$run.log"
  odb=$work/$run/results/ihp-sg13g2/winkle_tm/base/3_5_place_dp.odb
  [ -f "$odb" ] || fail "run $run wrote no $odb"
  mirrored=$(sed -n 's/.*DPL-0020\] Mirrored \([0-9]*\) instances.*/\1/p' "$work/$run.log")
  if [ -z "$mirrored" ]; then
    grep -q "^detail_place.tcl: optimize_mirroring left out" "$work/$run.log" \
      || fail "run $run has neither a mirroring line nor the line of its absence in $work/$run.log"
    mirrored=no
  fi
  digest=$(sha256sum "$odb" | cut -c1-16)
  p=${pad[$run]#WTM_PROBE_PAD=}
  echo "placement-env: run $run, pad of ${#p} characters: mirrored $mirrored cells, database $digest"
  [ $run = a ] && first=$digest
  [ "$digest" = "$first" ] || differ="$differ $run"
done

if [ -z "$differ" ]; then
  echo "placement-env: PASS, the four databases are the same bytes"
  exit 0
fi
echo "placement-env: FAIL, the databases of runs$differ differ from run a's"
exit 1
