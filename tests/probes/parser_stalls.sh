#!/bin/bash
# ============================================================================
# parser_stalls.sh  Stage-A holds of the parser in the bench runs
# ============================================================================

# Usage: tests/probes/parser_stalls.sh DESIGN_JSON WORK [--force-stall]
# Builds the bench on the RTL that DESIGN_JSON names, with the probes of
# tests/probes/parser_stalls.sv bound in, and runs sign-off's twelve bench
# entries and the runs runt_burst, backlog_release and full_stream. It
# prints one line a run and the totals, and fails when a run fails or gives
# no line, or when a hold is exposed (see parser_stalls.sv). --force-stall
# runs random alone with stage B held at the last beats of long frames, the
# bad case, which must end in exposed holds. PROBE_SEEDS=N adds the runs
# random, full_buffer and full_stream at seeds 1 to N, outside CI.

set -u
design=$1
work=$2
mode=${3:-}

fail() { echo "parser-stalls: $*"; exit 1; }

[ -f "$design" ] || fail "no design description $design"
command -v verilator >/dev/null || fail "verilator is not installed"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  [ -f "$sram_dir/$model.v" ] || fail "no SRAM model $sram_dir/$model.v"
done

mkdir -p "$work"
read -r -a rtl < <(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "cannot read the RTL files of $design"
read -r -a bench < <(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design") \
  || fail "cannot read the bench files of $design"
mapfile -t entries < <(python3 -c "
import json, sys
for arg in json.load(open(sys.argv[1]))['bench']['plusargs']:
    print(arg.split('=', 1)[1])" "$design") || fail "cannot read the bench entries of $design"
[ "${#entries[@]}" -eq 12 ] || fail "$design has ${#entries[@]} bench entries, 12 expected"
entries+=(runt_burst backlog_release full_stream context_sweep)
seeds=${PROBE_SEEDS:-0}
[[ "$seeds" =~ ^[0-9]+$ ]] || fail "PROBE_SEEDS is not a count: $seeds"
for ((seed = 1; seed <= seeds; seed++)); do
  entries+=("random@$seed" "full_buffer@$seed" "full_stream@$seed")
done

# Functional models of the kit's cells that the RTL instantiates: the
# clock gate and the revision field's ties
cat > "$work/gate_cell.sv" <<'MODEL'
module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
module sg13g2_tiehi (output logic L_HI);
  assign L_HI = 1'b1;
endmodule
module sg13g2_tielo (output logic L_LO);
  assign L_LO = 1'b0;
endmodule
MODEL

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$work/obj" --top-module winkle_tm_tb -o bench -j 4 \
     --x-initial unique --x-assign unique -Itb \
     "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
     "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$work/gate_cell.sv" "${rtl[@]}" \
     tests/probes/parser_stalls.sv "${bench[@]}" > "$work/build.log" 2>&1; then
  tail -n 5 "$work/build.log"
  fail "the bench did not build, see $work/build.log"
fi
[ -x "$work/obj/bench" ] || fail "no bench binary in $work/obj"

extra=()
if [ "$mode" = "--force-stall" ]; then
  entries=(random)
  extra=(+force_stall)
fi

status=0
rm -f "$work"/run_*.log
# An entry name@N runs name at seed N.
printf '%s\n' "${entries[@]}" | xargs -P 4 -I{} sh -c \
  'entry=$1; test=${entry%@*}; seed=; [ "$test" != "$entry" ] && seed="+seed=${entry#*@}"; \
   timeout 300 "$2/obj/bench" "+test=$test" $seed $3 > "$2/run_$entry.log" 2>&1' sh {} "$work" "${extra[*]:-}"
total_exposed=0
total_long=0
total_runt=0
hold_max=0; header_max=0; enqueue_max=0; waits=0
for entry in "${entries[@]}"; do
  log=$work/run_$entry.log
  line=$(grep -m 1 "^PARSER_STALLS run " "$log" 2>/dev/null)
  if ! grep -q "^BENCH PASS" "$log" 2>/dev/null; then
    echo "MISS  $entry: the bench run failed, see $log"; status=1
  fi
  if [ -z "$line" ]; then
    echo "MISS  $entry: no probe line in $log"; status=1; continue
  fi
  echo "run $entry ${line#PARSER_STALLS run * }"
  exposed=$(sed -n 's/.* exposed \([0-9]*\) .*/\1/p' <<< "$line")
  [ -n "$exposed" ] || { echo "MISS  $entry: unparsed probe line"; status=1; continue; }
  total_exposed=$((total_exposed + exposed))
  long=$(sed -n 's/.* long_last \([0-9]*\) .*/\1/p' <<< "$line")
  [ -n "$long" ] || { echo "MISS  $entry: unparsed probe line"; status=1; continue; }
  total_long=$((total_long + long))
  runt=$(sed -n 's/.* runt_exposed \([0-9]*\) .*/\1/p' <<< "$line")
  [ -n "$runt" ] || { echo "MISS  $entry: unparsed probe line"; status=1; continue; }
  total_runt=$((total_runt + runt))
  read -r hold header segment ends enqueue < <(sed -n \
    's/.* hold_total_max \([0-9]*\) header_held_max \([0-9]*\) segment_waits \([0-9]*\) end_waits \([0-9]*\) enqueue_wait_max \([0-9]*\)$/\1 \2 \3 \4 \5/p' <<< "$line")
  [ -n "$enqueue" ] || { echo "MISS  $entry: unparsed probe line"; status=1; continue; }
  ((hold > hold_max)) && hold_max=$hold
  ((header > header_max)) && header_max=$header
  ((enqueue > enqueue_max)) && enqueue_max=$enqueue
  waits=$((waits + segment + ends))
done
echo "largest: hold total $hold_max (stage B stops at 18), header wait $header_max cycles, enqueue wait $enqueue_max cycles; segmenter waits $waits"
echo "held last beats of frames of two beats or more: $total_long; with another count under the read pointer: $total_runt of runts up to 56 bytes, $total_exposed exposed"
if [ "$total_exposed" -ne 0 ]; then
  echo "EXPOSED  $total_exposed holds of a last beat whose count the skid entry would change"
  status=1
fi
[ $status -eq 0 ] && echo "parser-stalls: ${#entries[@]} runs passed, no exposed hold"
exit $status
