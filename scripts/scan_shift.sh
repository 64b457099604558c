#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of a stitched netlist
# ============================================================================

# Usage: scripts/scan_shift.sh NETLIST CHAIN_TABLE [WORK_DIR]
# CHAIN_TABLE is the flow's scan_chains.tsv (chain, clock, flops, first,
# last), one row per scan port. Exits with 1 when a chain does not shift,
# 2 when the simulation cannot run.

set -uo pipefail

fail() {
  echo "ERROR scan_shift: $*" >&2
  exit 2
}

netlist=${1:-}
table=${2:-}
work=${3:-build/scripts/scan_shift}
chain_limit=500
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "netlist '$netlist' does not exist"
[ -n "$table" ] && [ -f "$table" ] || fail "chain table '$table' does not exist"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in iverilog vvp python3 awk; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The table must cover every scan port and every scan flop of the netlist,
# so that a stale table cannot pass. The spare flip-flops (spare_*) are in
# no chain (Specification, section 15.4) and are not counted.
ports=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' "$netlist")
[ -n "$ports" ] || fail "$netlist declares no scan_in bus"
ports=$((ports + 1))
flops=$(grep '^ *sg13g2_sdf[a-z0-9_]* ' "$netlist" | grep -vc '^ *sg13g2_sdf[a-z0-9_]* *\\\?spare_')
spares=$(grep -c '^ *sg13g2_sdf[a-z0-9_]* *\\\?spare_' "$netlist")

awk -F '\t' -v ports="$ports" -v flops="$flops" -v limit="$chain_limit" \
    -v lengths="$work/lengths.hex" '
  NR == 1 {
    if ($1 != "chain" || $2 != "clock" || $3 != "flops") { print "header is " $0; bad = 1; exit }
    next
  }
  NF == 0 { next }
  {
    if ($1 != rows || $3 !~ /^[0-9]+$/ || $3 == 0) { print "row " NR " is \"" $0 "\""; bad = 1; exit }
    printf "%x\n", $3 > lengths
    total += $3
    if ($3 > longest) longest = $3
    if ($3 > limit) print "MISS  scan_shift: chain " $1 " holds " $3 " flops, limit " limit
    rows++
  }
  END {
    if (bad) exit 2
    if (rows != ports) { print rows " chains in the table, " ports " scan ports in the netlist"; exit 2 }
    if (total != flops) { print total " flops in the table, " flops " scan flops in the netlist"; exit 2 }
    print longest > (lengths ".max")
    if (longest > limit) exit 1
  }' "$table"
status=$?
[ $status -eq 1 ] && exit 1
[ $status -eq 0 ] || fail "$table does not match $netlist"
longest=$(cat "$work/lengths.hex.max")
echo "scan_shift: $ports chains, $flops flops, longest $longest; $spares spare flip-flops in no chain"

# ----------------------------------------------------------------------------
# Build and run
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
python3 scripts/sim_models.py "$work/sg13g2_stdcell.v" || fail "cell models not made"

iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" \
  -P scan_shift_tb.SCAN_CHAINS=$ports -P scan_shift_tb.MAX_LENGTH=$longest \
  tests/scan_shift_tb.sv "$netlist" \
  "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${sram_models[@]}" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "iverilog failed on $netlist"; }

vvp -n "$work/scan_shift.vvp" "+lengths=$work/lengths.hex" > "$work/simulation.log" 2>&1
status=$?
cat "$work/simulation.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"

verdict=$(grep '^scan_shift_tb: \(PASS\|FAIL\)$' "$work/simulation.log" | tail -n 1)
case "$verdict" in
  "scan_shift_tb: PASS")
    echo "scan_shift: every chain of $netlist shifts its pattern"
    exit 0 ;;
  "scan_shift_tb: FAIL")
    echo "MISS  scan_shift: a chain of $netlist does not shift its pattern"
    exit 1 ;;
  *)
    fail "the simulation ended without a verdict" ;;
esac
