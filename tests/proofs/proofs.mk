# MUTANT PROOFS
# Surviving mutants that no test at a specified interface can reach, each
# proved equal to the design at the ports of the unit named here, from a
# reset and under every input that the unit's environment allows. Each
# proof has a sed script here that makes the mutant from a copy of the RTL,
# and each case under tests/cases/mutant_proofs is a mutant of the same line
# that differs and must be refused. The jobs are in tools/mutant_proofs.mk.
PROOF_BUILD := $(BUILD)/proofs
PROOF_SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/swq_slice.json"))["files"]))')

# Completion table at its own ports, which carry this logic to the top's.
cmpl_table_151_TOP := swq_cmpl_table
cmpl_table_151_FILES := rtl/swq_cmpl_table.sv rtl/swq_clock_gate.sv
cmpl_table_151_EDITS := rtl/swq_cmpl_table.sv
cmpl_table_151_LIBS :=
cmpl_table_151_RESET := rst_n

# Slice at its own ports, with resets of two cycles or more and BIST started
# only while the slice is idle, as the top gives them.
store_ctrl_226_TOP := swq_slice_env
store_ctrl_226_FILES := $(PROOF_SLICE_RTL) tests/proofs/swq_slice_env.sv
store_ctrl_226_EDITS := rtl/swq_store_ctrl.sv
store_ctrl_226_LIBS := $(SRAM_LIBS)
store_ctrl_226_RESET := reset_request_n

MUTANT_PROOFS := cmpl_table_151 store_ctrl_226
MUTANT_PROOF_CASES := cmpl_table_151:cmpl_table_151_done store_ctrl_226:store_ctrl_226_reset_high
