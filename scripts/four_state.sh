#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Four-state reset simulation of a gate-level netlist
# ============================================================================

# Usage: scripts/four_state.sh NETLIST [WORK_DIR]
# Exits with 1 when a control output is unknown, 2 when it cannot run.

set -uo pipefail

fail() {
  echo "ERROR four_state: $*" >&2
  exit 2
}

netlist=${1:-}
work=${2:-build/scripts/four_state}
[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "$netlist does not exist"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "$cells/sg13g2_udp.v" "${sram_models[@]}"; do
  [ -f "$model" ] || fail "$model does not exist"
done

mkdir -p "$work"
python3 scripts/sim_models.py "$work/sg13g2_stdcell.v" || fail "cell models not made"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
chains=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' "$netlist")
[ -n "$chains" ] || fail "$netlist declares no scan_in bus"

iverilog -g2012 -DFUNCTIONAL -o "$work/four_state.vvp" \
  -P four_state_tb.SCAN_CHAINS=$((chains + 1)) \
  tests/four_state_tb.sv "$netlist" \
  "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${sram_models[@]}" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "iverilog failed on $netlist"; }

vvp -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1
status=$?
cat "$work/simulation.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"

verdict=$(grep '^four_state_tb: \(PASS\|FAIL\)$' "$work/simulation.log" | tail -n 1)
case "$verdict" in
  "four_state_tb: PASS")
    echo "four_state: no control output unknown after reset in $netlist"
    exit 0 ;;
  "four_state_tb: FAIL")
    echo "MISS  four_state: a control output is unknown after reset in $netlist"
    exit 1 ;;
  *)
    fail "the simulation ended without a verdict" ;;
esac
