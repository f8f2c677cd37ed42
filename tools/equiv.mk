# ============================================================================
# equiv.mk : equivalence of each level's last netlist with the RTL
# ============================================================================

# The last stage that each level reaches in the flow
EQUIV_PART_STAGE ?= eco
EQUIV_TOP_STAGE  ?= eco
EQUIV_DIR        := $(BUILD)/equiv
EQUIV_RUN         = EQUIV="$(EQUIV)" EQUIV_REF="$(EQUIV_REF)" bash tools/equiv.sh

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# A stage writes its netlist beside its database, so the rules depend on the
# database, which the flow knows how to make.
equiv: $(EQUIV_DIR)/wcb_part.pass $(EQUIV_DIR)/wcb_top.pass

$(EQUIV_DIR)/wcb_part.pass: $(PART)/$(EQUIV_PART_STAGE).odb $(call stamps,$(RTL_FILES) tools/equiv.sh)
	@rm -f $@
	$(EQUIV_RUN) wcb_part $(PART)/$(EQUIV_PART_STAGE).v $(EQUIV_DIR)/wcb_part
	@touch $@

$(EQUIV_DIR)/wcb_top.pass: $(TOP)/$(EQUIV_TOP_STAGE).odb $(call stamps,$(RTL_FILES) tools/equiv.sh)
	@rm -f $@
	$(EQUIV_RUN) wcb_top $(TOP)/$(EQUIV_TOP_STAGE).v $(EQUIV_DIR)/wcb_top
	@touch $@

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------
# One XOR gate of the partition is flipped, and the proof must end in a
# difference (exit 1). A refused job or no answer fails the case too.
equiv-case: $(PART)/$(EQUIV_PART_STAGE).odb
	$(EQUIV_RUN) wcb_part $(PART)/$(EQUIV_PART_STAGE).v $(EQUIV_DIR)/wcb_part_case \
	  tests/cases/equiv_flipped_xor.sed; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-case: exit $$status, a difference was expected"; exit 1; fi

.PHONY: equiv equiv-case
