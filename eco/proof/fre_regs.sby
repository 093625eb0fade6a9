[tasks]
patched
release

# The clock is a free input of the harness. multiclock turns the clock gate's latch and the gated
# registers into logic stepped on the solver's own time base, so the gated edges follow the latch.
# depth 6 holds three clock cycles; induction closes when it reaches step 5
[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc z3

[script]
read_slang fre_pkg.sv fre_clock_gate.sv fre_regs.sv icg_model.sv fre_regs_proof.sv --top fre_regs_proof
prep -top fre_regs_proof

# paths from the project's root, where make runs sby
[files]
eco/proof/icg_model.sv
eco/proof/fre_regs_proof.sv
patched: build/eco1/src/rtl/fre_pkg.sv
patched: build/eco1/src/rtl/fre_clock_gate.sv
patched: build/eco1/src/rtl/fre_regs.sv
release: rtl/fre_pkg.sv
release: rtl/fre_clock_gate.sv
release: rtl/fre_regs.sv
