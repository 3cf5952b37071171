# MUTANT PROOFS
# The proofs of tests/proofs/proofs.mk as equivalence jobs: the reference of
# the design against a netlist of the mutant, in mode reset, whose pass is a
# certificate that the checker's Lean judge accepts. Only exit 0 passes, and
# a case must end with exit 1 (not equivalent).
PROOF_EQUIV_BUDGET_S ?= 2400
PROOF_EQUIV_THREADS ?= 1

# $(call mutant-proof-equiv,PROOF,SED SCRIPT,FOLDER,EXIT)
define mutant-proof-equiv
@rm -rf $(3) && mkdir -p $(3)/rtl $(3)/in && cp rtl/*.sv $(3)/rtl/ && sed -i -f $(2) $(3)/$($(1)_EDITS) && \
    ! cmp -s $($(1)_EDITS) $(3)/$($(1)_EDITS)
@gatesyn ref --top $($(1)_TOP) $(addprefix --lib ,$(STD_LIBS) $($(1)_LIBS)) -o $(3)/in/ref.v \
    $($(1)_FILES) > $(3)/ref.log 2>&1 || { tail -n 20 $(3)/ref.log; exit 1; }
@STD_LIBS="$(STD_LIBS)" MACRO_LIBS="$($(1)_LIBS)" gatesyn tools/mutant_synth.tcl $(3)/in $($(1)_TOP) \
    $(patsubst rtl/%,$(3)/rtl/%,$($(1)_FILES)) > $(3)/synth.log 2>&1 || { tail -n 20 $(3)/synth.log; exit 1; }
@libraries=$$(printf "'%s', " $(STD_LIBS) $($(1)_LIBS)); \
    sed -e "s|@TOP@|$($(1)_TOP)|" -e "s|@LIBS@|$${libraries%, }|" -e "s|@RESET@|$($(1)_RESET)|" \
        -e "s|@BUDGET@|$(PROOF_EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(PROOF_EQUIV_THREADS)|" tools/mutant_proof_job.yaml > $(3)/job.yaml
@cd -P $(3) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; }; \
    grep -h 'Verdict' eqcheck.out || tail -n 5 eqcheck.out; \
    echo "eqcheck exit $$status, expected $(4)"; test $$status -eq $(4)
endef

PROOF_MAKE = $(MAKE) --no-print-directory

mutant-proofs:
	@status=0; for proof in $(MUTANT_PROOFS); do \
	    $(PROOF_MAKE) mutant-proof-$$proof || status=1; \
	done; exit $$status

mutant-proofs-cases:
	@status=0; for entry in $(MUTANT_PROOF_CASES); do \
	    $(PROOF_MAKE) mutant-proof-case-$${entry%%:*} CASE=$${entry##*:} || status=1; \
	done; exit $$status

mutant-proof-%:
	$(call mutant-proof-equiv,$*,tests/proofs/$*.sed,$(PROOF_BUILD)/$*,0)

mutant-proof-case-%:
	$(call mutant-proof-equiv,$*,tests/cases/mutant_proofs/$(CASE).sed,$(PROOF_BUILD)/case_$(CASE),1)

.PHONY: mutant-proofs mutant-proofs-cases
