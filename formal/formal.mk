# ------------------------------------------------------------------
# formal.mk  SBY proofs
# ------------------------------------------------------------------

SBY        ?= sby
FORMAL_DIR ?= $(BUILD_DIR)/formal
PROOFS      = $(basename $(notdir $(wildcard formal/*.sby)))

.PHONY: formal

# Each proof runs in a folder of its own. A proof passes only where sby
# writes a PASS status; a failure, an error or an undecided proof fails it.
formal:
	@mkdir -p $(FORMAL_DIR)
	@[ -n "$(PROOFS)" ] || { echo "formal: no proofs found"; exit 1; }
	@failed=""; \
	for proof in $(PROOFS); do \
	    rm -rf $(FORMAL_DIR)/$$proof; \
	    (cd formal && $(SBY) -f -d $(abspath $(FORMAL_DIR))/$$proof $$proof.sby) > $(FORMAL_DIR)/$$proof.log 2>&1 || true; \
	    status=$$(cat $(FORMAL_DIR)/$$proof/status 2>/dev/null | cut -d' ' -f1); \
	    echo "$${status:-NONE} $$proof"; \
	    [ "$$status" = "PASS" ] || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: failed:$$failed"; exit 1; fi
