# ============================================================================
# ingress_holds.sby  Exposed stage A holds, bounded, bad and PDR runs
# ============================================================================

[tasks]
bmc   cut
bad
prove cut

[options]
bmc:   mode bmc
bmc:   depth 28
bmc:   timeout 1200
bad:   mode bmc
bad:   depth 80
bad:   timeout 600
prove: mode prove
prove: timeout 1800
multiclock off

[engines]
bmc:   abc bmc3
bad:   smtbmc yices
prove: abc pdr

[script]
# The bad case keeps the whole unit, so its counterexample is a real trace
cut: read_slang wtm_pkg.sv wtm_clock_gate.sv wtm_sram_1p512x64.sv wtm_parser.sv wtm_admission.sv wtm_context.sv wtm_compressor.sv wtm_segmenter.sv wtm_free_list.sv wtm_ingress.sv ingress_cells.sv ingress_holds.sv -D STALL_MAX=4 --top ingress_holds
bad: read_slang wtm_pkg.sv wtm_clock_gate.sv wtm_sram_1p512x64.sv wtm_parser.sv wtm_admission.sv wtm_context.sv wtm_compressor.sv wtm_segmenter.sv wtm_free_list.sv wtm_ingress.sv ingress_cells.sv ingress_holds.sv -D STALL_MAX=40 -D GUIDE_STREAM -D SCRIPT_FRAME=6 -D SCRIPT_LENGTH=13 --top ingress_holds
prep -flatten -top ingress_holds
memory_map

# Header fields, flow lookup and class map left free, which only adds
# behaviour, so a pass holds for the whole unit
cut: cutpoint w:dut.flow_context.compress
cut: cutpoint w:dut.parser.a_data
cut: cutpoint w:dut.parser.ip_ok
cut: cutpoint w:dut.parser.class_mapped
opt -fast
setundef -undriven -anyseq
setundef -anyseq

# Out-of-range selects become x after techmap, which the AIGER writer refuses
cut: techmap
cut: opt -fast
cut: setundef -anyseq

# Only the exposed hold is checked, not the assertions of the RTL
chformal -assert -remove ingress_holds/dut.*

[files]
rtl/wtm_pkg.sv
rtl/wtm_clock_gate.sv
rtl/wtm_sram_1p512x64.sv
rtl/wtm_parser.sv
rtl/wtm_admission.sv
rtl/wtm_context.sv
rtl/wtm_compressor.sv
rtl/wtm_segmenter.sv
rtl/wtm_free_list.sv
rtl/wtm_ingress.sv
ingress_cells.sv
ingress_holds.sv
