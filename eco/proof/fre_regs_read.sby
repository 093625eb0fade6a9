[tasks]
eco2 eco2_rtl
eco2_cover eco2_rtl
eco1

# Clock and gates as in the counter proof. Depth 6 holds three clock cycles, and induction closes
# when it reaches step 5. The cover run needs one more cycle for a read after a reset.
# ECO 1's copy gets a bounded check at the same depth, because an induction step that fails there
# is recorded as a failure of the property although it gives no counterexample.
[options]
eco2: mode prove
eco2: depth 6
eco2_cover: mode cover
eco2_cover: depth 8
eco1: mode bmc
eco1: depth 6
multiclock on

# keep-going reports every failed assertion, not only the first
[engines]
~eco1: smtbmc z3
eco1: smtbmc --keep-going z3

[script]
read_slang fre_pkg.sv fre_clock_gate.sv fre_regs.sv icg_model.sv fre_regs_read_proof.sv --top fre_regs_read_proof
prep -top fre_regs_read_proof

# paths from the project's root, where make runs sby
[files]
eco/proof/icg_model.sv
eco/proof/fre_regs_read_proof.sv
eco2_rtl: build/eco2/src/rtl/fre_pkg.sv
eco2_rtl: build/eco2/src/rtl/fre_clock_gate.sv
eco2_rtl: build/eco2/src/rtl/fre_regs.sv
eco1: build/eco1/src/rtl/fre_pkg.sv
eco1: build/eco1/src/rtl/fre_clock_gate.sv
eco1: build/eco1/src/rtl/fre_regs.sv
