# Bench runs on the cases that no bench run loads by name
# Each entry is case:slot:run. The bench loads a case by the slot's name from the folder that +cases names, so
# each case gets a copy of the committed cases with its own files in the slot, and the run must pass on it.

BENCH_CASES_BUILD := build/bench-cases
BENCH_CASES := inactive_track:workload:workload negated_clone:workload:workload prior_row96:workload:workload \
	prior_nan:nan:failures

.PHONY: bench-cases
bench-cases: $(BENCH_BUILD)/obj/$(BENCH_TOP)
	@passed=0; failed=0; \
	for entry in $(BENCH_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; slot=$${rest%%:*}; run=$${rest#*:}; \
	  folder=$(BENCH_CASES_BUILD)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r tests/cases/* $$folder/ || exit 1; \
	  test -d tests/cases/$$name || { echo "bench-cases: no case $$name"; exit 1; }; \
	  rm -rf $$folder/$$slot && cp -r tests/cases/$$name $$folder/$$slot; \
	  echo "bench-cases: $$name as $$slot in run $$run"; \
	  $(BENCH_BUILD)/obj/$(BENCH_TOP) +test=$$run +cases=$$folder +period_ns=$(BENCH_PERIOD_NS) > $$folder.log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' $$folder.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$folder.log; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name, see $$folder.log"; grep -m 5 '^ERROR' $$folder.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
