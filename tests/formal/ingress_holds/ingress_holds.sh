#!/bin/bash
# ============================================================================
# ingress_holds.sh  Bounded, bad and PDR runs of the hold property
# ============================================================================

# Usage: tests/formal/ingress_holds/ingress_holds.sh bmc|bad|prove RTL_DIR WORK
# HOLDS_DEPTH sets the depth of bmc, HOLDS_LIMIT the time limit in seconds.
# Exits with 0 when bmc finishes its depth without a failure, when bad ends
# in a counterexample and when prove ends PROVED, and with 1 otherwise.

set -uo pipefail
task=$1
rtl=$2
work=$3
source_dir=$(dirname "$0")

fail() { echo "${name:-ingress-holds}: $*"; exit 1; }

case $task in
  bmc)   name=ingress-holds;       limit=${HOLDS_LIMIT:-1200} ;;
  bad)   name=ingress-holds-bad;   limit=${HOLDS_LIMIT:-600} ;;
  prove) name=ingress-holds-prove; limit=${HOLDS_LIMIT:-1800} ;;
  *)     fail "unknown task $task" ;;
esac
depth=${HOLDS_DEPTH:-28}
for tool in sby yosys yosys-abc yices-smt2 perl timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$rtl/wtm_ingress.sv" ] || fail "no wtm_ingress.sv in $rtl"

# ----------------------------------------------------------------------------
# Formal copy of the RTL
# ----------------------------------------------------------------------------
# Every latch clock gate is written as an enable on the flops it clocks,
# with scan_en low, so that the model has a single clock.
rm -rf "$work"
mkdir -p "$work/rtl"
for file in wtm_pkg wtm_clock_gate wtm_sram_1p512x64 wtm_parser wtm_admission wtm_context \
            wtm_compressor wtm_segmenter wtm_free_list wtm_ingress; do
  cp "$rtl/$file.sv" "$work/rtl/" || fail "no $file.sv in $rtl"
done

perl -0pi -e 's/always_ff \@\(posedge header_clk\) begin/always_ff \@(posedge clk) if (header_load || scan_en) begin/ or die "header_clk\n"' \
  "$work/rtl/wtm_parser.sv" || fail "header gate of the parser not found"
perl -0pi -e 's/always_ff \@\(posedge entry_clk\) begin/always_ff \@(posedge clk) if ((beat_valid \&\& (hold_wr_ptr == 4\x27(entry))) || scan_en) begin/ or die "entry_clk\n"' \
  "$work/rtl/wtm_compressor.sv" || fail "entry gate of the compressor not found"
perl -0pi -e 's/always_ff \@\(posedge command_clk\) begin/always_ff \@(posedge clk) if (command_accept || scan_en) begin/ or die "command_clk\n"' \
  "$work/rtl/wtm_context.sv" || fail "command gate of the context not found"
perl -0pi -e 's/always_ff \@\(posedge data_clk\) begin/always_ff \@(posedge clk) if (command_accept || read_back_3 || scan_en) begin/ or die "data_clk\n"' \
  "$work/rtl/wtm_context.sv" || fail "data gate of the context not found"
perl -0pi -e 's/always_ff \@\(posedge group_clk or negedge rst_n\) begin\n      if \(!rst_n\) begin\n        bits <= 32\x27d0;\n      end else begin/always_ff \@(posedge clk or negedge rst_n) begin\n      if (!rst_n) begin\n        bits <= 32\x27d0;\n      end else if ((valid_write \&\& (command_flow[8:5] == 4\x27(group))) || scan_en) begin/ or die "group_clk\n"' \
  "$work/rtl/wtm_context.sv" || fail "valid group gate of the context not found"

if grep -n "posedge [a-z_]*_clk" "$work"/rtl/*.sv; then
  fail "a gated clock is left in the formal copy"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
cp "$source_dir/ingress_holds.sv" "$source_dir/ingress_cells.sv" "$work/"
sed -e "s/^bmc:   depth .*/bmc:   depth $depth/" \
    -e "s/^$task: *timeout .*/$task: timeout $limit/" \
    "$source_dir/ingress_holds.sby" > "$work/ingress_holds.sby"
grep -q "^$task: timeout $limit$" "$work/ingress_holds.sby" || fail "no time limit for $task in the job file"
grep -q "^bmc:   depth $depth$" "$work/ingress_holds.sby" || fail "no depth for bmc in the job file"

# The outer limit only catches a hang of SBY itself
cd "$work"
timeout $((limit + 300)) sby -j 1 -f ingress_holds.sby "$task" > "$task.log" 2>&1
status=$?
log=ingress_holds_$task/logfile.txt
[ -f "$log" ] || { tail -n 5 "$task.log"; fail "$task did not run, see $work/$task.log"; }
result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -n 1)
failure=$(grep -m 1 "failed assertion" "$log" | sed 's/.*summary: *//')
echo "$name: sby ended $result (exit $status) after $(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$/\1/p' "$log" | tail -n 1) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
case $task in
  bmc)
    if [ $status -eq 0 ] && [ "$result" = PASS ]; then
      echo "$name: no exposed hold up to step $((depth - 1)); bounded, not a proof"
      exit 0
    fi
    [ "$result" = FAIL ] && fail "exposed hold found ($failure)"
    reached=$(grep -E "engine_0: +[0-9]+ \+ :" "$log" | tail -n 1 | sed -E 's/.*engine_0: +([0-9]+) .*/\1/')
    fail "$task stopped with ${result:-no result} before step $((depth - 1)), last step done ${reached:-none}"
    ;;
  bad)
    if [ "$result" = FAIL ] && [ -n "$failure" ]; then
      echo "$name: the bound of 40 cycles gives an exposed hold, as it must ($failure)"
      exit 0
    fi
    fail "a queue manager bound of 40 cycles gave no counterexample ($result)"
    ;;
  prove)
    frame=$(grep -E "engine_0: +[0-9]+ :" "$log" | tail -n 1 | sed -E 's/.*engine_0: +([0-9]+) :.*/\1/')
    case $result in
      PASS)           echo "$name: PROVED"; exit 0 ;;
      FAIL)           echo "$name: FAILED ($failure)"; exit 1 ;;
      TIMEOUT|UNKNOWN) echo "$name: UNDECIDED after the limit of $limit s, PDR at frame ${frame:-none}"; exit 1 ;;
      *)              tail -n 5 "$log"; fail "prove stopped with ${result:-no result}" ;;
    esac
    ;;
esac
