# Continuous integration, included by the top Makefile
CI_DIR ?= build/ci

.PHONY: ci ci-model ci-function ci-layout ci-early

ci:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j 2 ci-function ci-layout; \
	  passed=0; failed=0; \
	  for step in model function flow floorplan-fails early; do \
	    if [ -f $(CI_DIR)/$$step.pass ]; then passed=$$((passed + 1)); echo "pass: $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL: $$step (see $(CI_DIR)/$$step.log)"; \
	      tail -n 30 $(CI_DIR)/$$step.log 2>/dev/null; fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

# Model self-checks, then sign-off's function checks on the RTL, coverage among them
ci-function:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/model.pass $(CI_DIR)/function.pass
	-python3 model/test_model.py > $(CI_DIR)/model.log 2>&1 && touch $(CI_DIR)/model.pass
	-signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_DIR)/function > $(CI_DIR)/function.log 2>&1 && touch $(CI_DIR)/function.pass

# Synthesis through placement with the floorplan check, the check's own
# failure on a bad input, and the early sign-off of the placed database
ci-layout:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/flow.pass $(CI_DIR)/floorplan-fails.pass $(CI_DIR)/early.pass
	-$(MAKE) --no-print-directory ci-flow > $(CI_DIR)/flow.log 2>&1 && touch $(CI_DIR)/flow.pass
	-$(MAKE) --no-print-directory check-floorplan-fails > $(CI_DIR)/floorplan-fails.log 2>&1 && touch $(CI_DIR)/floorplan-fails.pass
	-signoff run signoff/fbc.toml --early $(BUILD)/place/$(DESIGN).odb -j $(THREADS) \
	  --out $(CI_DIR)/early > $(CI_DIR)/early.log 2>&1 && touch $(CI_DIR)/early.pass
