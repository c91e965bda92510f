# ============================================================================
# fail_term.sby : proof of the 256x32 test gate's fail term
# ============================================================================
# Run by make in a folder that holds this file, the harness, the models and
# rtl/ with the patched copy's controller and wrapper, whose assertions are
# taken out first, since the proof's reader does not take their form.

[options]
mode prove
multiclock on
vcd off

[engines]
abc pdr

[script]
read_slang --top ubr_fail_term_proof rtl/ubr_pkg.sv rtl/ubr_clock_gate.sv rtl/ubr_mbist.sv rtl/ubr_sram_256x32.sv fail_term_proof.sv fail_term_models.v
prep -top ubr_fail_term_proof

[files]
rtl
fail_term_proof.sv
fail_term_models.v
