#!/usr/bin/env bash
# ============================================================================
# id_read.sh  ID register read over APB on a gate-level netlist
# ============================================================================
# Usage: scripts/id_read.sh NETLIST EXPECT [WORK_DIR]
#   EXPECT is the 32-bit value in hex, for example 57544D02.
# Exits with 0 when ID reads EXPECT, 1 when it reads something else or the
# read does not end, 2 when the simulation cannot run.

set -uo pipefail

fail() {
  echo "ERROR id_read: $*" >&2
  exit 2
}

netlist=${1:-}
expect=${2:-}
work=${3:-build/scripts/id_read}
[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "$netlist does not exist"
[[ "$expect" =~ ^[0-9A-Fa-f]{8}$ ]] || fail "EXPECT must be eight hex digits"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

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

chains=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' "$netlist")
[ -n "$chains" ] || fail "$netlist declares no scan_in bus"

iverilog -g2012 -DFUNCTIONAL -o "$work/id_read.vvp" \
  -P id_read_tb.SCAN_CHAINS=$((chains + 1)) -P "id_read_tb.EXPECT=32'h$expect" \
  tests/id_read_tb.sv "$netlist" \
  "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${sram_models[@]}" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "iverilog failed on $netlist"; }

vvp -n "$work/id_read.vvp" > "$work/simulation.log" 2>&1
status=$?
cat "$work/simulation.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "^id_read_tb: PASS" "$work/simulation.log" && exit 0
grep -q "^id_read_tb: FAIL" "$work/simulation.log" && exit 1
fail "the simulation printed no verdict"
