# Model test cases

IUE_MODEL ?= build/model/iue_model
CASES_DIR := tests/cases

.PHONY: cases check-cases

# Regenerate the committed cases
cases: $(IUE_MODEL)
	$(IUE_MODEL) cases $(CASES_DIR)

# Fail when the committed cases differ from a fresh run
check-cases: $(IUE_MODEL)
	$(IUE_MODEL) check $(CASES_DIR)
