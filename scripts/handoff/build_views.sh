#!/usr/bin/env bash
# ============================================================================
# build_views.sh  Hand-off views from the routed layout
# ============================================================================

# Run from the repository root by make handoff, which sets LAYOUT_RESULTS,
# HANDOFF_WORK, HANDOFF_THREADS, HANDOFF_NOTES, VIEW_OPTIMISM,
# VIEW_PESSIMISM, and HANDOFF_TARGET and HANDOFF_SOURCE for the release
# notes.

set -euo pipefail

odb=$LAYOUT_RESULTS/6_final.odb
gds=$LAYOUT_RESULTS/6_final.gds
work=$HANDOFF_WORK
scratch=$work/work
export HANDOFF_SCRATCH=$scratch
: "${PYTHON_EXE:?must name a Python with the klayout module}"

# Each session took under a minute on the routed layout.
openroad_run="timeout 900 openroad -no_init -no_splash -threads $HANDOFF_THREADS -exit"
sta_run="timeout 900 sta -no_init -no_splash -threads $HANDOFF_THREADS -exit"

# Runs one step with its own log, and prints the step's summary lines or,
# when it fails, the end of the log.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$scratch/$name.log" 2>&1; then
    grep -E '^[a-z_]+: ' "$scratch/$name.log" | sed 's/^/  /' || true
    echo "$name: $((SECONDS - start)) s"
  else
    tail -n 20 "$scratch/$name.log"
    echo "$name: failed, see $scratch/$name.log"
    exit 1
  fi
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The layout, its GDS and the three SPEF files are taken as the flow's
# ECO stage left them. Nothing here runs the flow.
spefs="$LAYOUT_RESULTS/6_final.spef $LAYOUT_RESULTS/6_final_slow.spef $LAYOUT_RESULTS/6_final_fast.spef"
for file in "$odb" "$gds" $spefs; do
  if [ ! -f "$file" ]; then
    echo "handoff: $file does not exist, so $LAYOUT_RESULTS holds no complete ECO result (make eco)"
    exit 1
  fi
done

# Each SPEF carries the checksum of the database it was extracted from.
if ! python3 scripts/spef_match.py check --database "$odb" $spefs; then
  echo "handoff: $LAYOUT_RESULTS holds an extraction of another layout (make eco)"
  exit 1
fi

mkdir -p "$work"
rm -rf "$scratch"
rm -f "$work"/winkle_tm*.{lef,lib,sdc,v,gds,spef}
mkdir -p "$scratch"

# ----------------------------------------------------------------------------
# Constraints, each speed grade and mode
# ----------------------------------------------------------------------------
grades="115mhz:8.695 130mhz:7.692"
for entry in $grades; do
  grade=${entry%%:*}
  for mode in func shift; do
    step "constraints_${mode}_$grade" env CORE_PERIOD_NS=${entry#*:} HANDOFF_MODE=$mode HANDOFF_ODB="$odb" \
      HANDOFF_RESULTS="$LAYOUT_RESULTS" HANDOFF_SDC="$work/winkle_tm_${mode}_$grade.sdc" \
      $openroad_run scripts/handoff/write_constraints.tcl
  done
done

# The models are fitted with the functional constraints of 130 MHz, the
# grade at which the layout is closed, so their reset and scan arcs lie
# under the 7.692 ns bounds. make check-views reads the same file.
func_sdc=$work/winkle_tm_func_130mhz.sdc

# ----------------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------------
# Each nominal model and the flat timing of its arcs come from one session.
# The model is then timed in a wrapper with the hand-off constraints, and
# the fit writes the corner's maximum and minimum models from the two.
for entry in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do
  corner=${entry%%:*}
  view=${entry#*:}
  nominal=$scratch/winkle_tm_$view.nominal.lib
  step "model_$corner" env HANDOFF_CORNER=$corner HANDOFF_ODB="$odb" HANDOFF_RESULTS="$LAYOUT_RESULTS" \
    HANDOFF_SDC="$func_sdc" HANDOFF_LIB="$nominal" HANDOFF_ARCS="$scratch/flat_$corner.tsv" \
    HANDOFF_INSERTION="$work/insertion_$corner.tsv" $openroad_run scripts/handoff/write_model.tcl

  step "wrapper_$corner" python3 scripts/handoff/fit_model.py wrapper --liberty "$nominal" \
    --output "$scratch/wrapper_$corner.v"
  step "wrapped_$corner" env HANDOFF_CORNER=$corner HANDOFF_LIB="$nominal" HANDOFF_WRAPPER="$scratch/wrapper_$corner.v" \
    HANDOFF_SDC="$func_sdc" HANDOFF_ARCS="$scratch/flat_$corner.tsv" \
    HANDOFF_WRAPPED="$scratch/wrapped_$corner.tsv" $sta_run scripts/handoff/wrapper_arcs.tcl
  step "fit_$corner" python3 scripts/handoff/fit_model.py fit --model "$nominal" --flat "$scratch/flat_$corner.tsv" \
    --wrapped "$scratch/wrapped_$corner.tsv" --sdc "$func_sdc" \
    --output-max "$work/winkle_tm_${view}_max.lib" --output-min "$work/winkle_tm_${view}_min.lib"
done

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
step abstract env HANDOFF_ODB="$odb" HANDOFF_LEF="$work/winkle_tm.lef" \
  HANDOFF_NETLIST="$work/winkle_tm.v" HANDOFF_POWER_NETLIST="$work/winkle_tm_power.v" \
  $openroad_run scripts/handoff/write_abstract.tcl

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------
# A warning counts as a failure too, because OpenSTA only warns about an
# object that matches nothing.
clean_log() {
  if grep -iE '(^|\[)(warning|error)' "$scratch/$1.log"; then
    echo "$1: $2 does not read back cleanly"
    exit 1
  fi
}

step read_abstract env HANDOFF_LEF="$work/winkle_tm.lef" $openroad_run scripts/handoff/read_abstract.tcl
clean_log read_abstract winkle_tm.lef

for entry in $grades; do
  grade=${entry%%:*}
  for mode in func shift; do
    step "read_back_${mode}_$grade" env HANDOFF_NETLIST="$work/winkle_tm.v" \
      HANDOFF_SDC="$work/winkle_tm_${mode}_$grade.sdc" $sta_run scripts/handoff/read_back.tcl
    clean_log "read_back_${mode}_$grade" "winkle_tm_${mode}_$grade.sdc"
  done
done

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
cp "$gds" "$work/winkle_tm.gds"
step gds timeout 900 "$PYTHON_EXE" scripts/handoff/check_gds.py --gds "$work/winkle_tm.gds" \
  --netlist "$work/winkle_tm.v" --lef "$work/winkle_tm.lef" \
  --kit-lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# The corner copies of the typical extraction that the models were read
# with, scaled in their headers as sign-off scales its own
cp "$scratch/winkle_tm_slow_1p08V_125C.spef" "$work/winkle_tm_rcmax.spef"
cp "$scratch/winkle_tm_fast_1p32V_m40C.spef" "$work/winkle_tm_rcmin.spef"

# ----------------------------------------------------------------------------
# Release notes
# ----------------------------------------------------------------------------
target=${HANDOFF_TARGET:-handoff}
source_text=${HANDOFF_SOURCE:-"the routed layout that the flow's ECO stage writes"}
step release_notes python3 scripts/handoff/release_notes.py --views "$work" --layout "$odb" \
  --spef "$LAYOUT_RESULTS/6_final.spef" \
  --optimism "$VIEW_OPTIMISM" --pessimism "$VIEW_PESSIMISM" --output "$HANDOFF_NOTES" \
  --target "$target" --source "$source_text"
echo "handoff: views in $work"
