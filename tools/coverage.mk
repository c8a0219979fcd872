# Coverage of an RTL tree in the project's own Verilator build of the bench

COVERAGE_TREE   ?= $(R3_TREE)
COVERAGE_BUILD  ?= build/coverage
COVERAGE_CONFIG ?=
COVERAGE_RUN     = $(PYTHON_EXE) tests/coverage/bench_coverage.py --verilator "$(BENCH_VERILATOR)" \
                   --cells "$(BENCH_CELLS)" --jobs 4 $(if $(COVERAGE_CONFIG),--config $(COVERAGE_CONFIG))

# Every run of the configuration whose design sits beside the tree, or of
# COVERAGE_CONFIG: the design.json runs and the extra benches. Lines, branch
# arms and toggle bits of the RTL files are counted once for all instances
# of a module.
.PHONY: coverage-own coverage-own-negative
coverage-own: SHELL := /bin/bash
coverage-own: $(patsubst %/tree,%/design.json,$(COVERAGE_TREE:%/=%))
	@mkdir -p $(COVERAGE_BUILD)
	@$(COVERAGE_RUN) $(COVERAGE_TREE) $(COVERAGE_BUILD) 2>&1 | tee $(COVERAGE_BUILD)/coverage.log; \
	    exit $${PIPESTATUS[0]}

# The same build with one more run, the workload with a late time base,
# which the bench must fail. The check must then fail on that run and give
# no figures.
coverage-own-negative: $(patsubst %/tree,%/design.json,$(COVERAGE_TREE:%/=%))
	@mkdir -p $(COVERAGE_BUILD)/negative
	@log=$(COVERAGE_BUILD)/negative/coverage.log; \
	$(COVERAGE_RUN) --add-run "+test=workload +inject=time" --results negative \
	    $(COVERAGE_TREE) $(COVERAGE_BUILD) > $$log 2>&1; status=$$?; \
	grep '^FAIL \|^CHECK \|^FIGURE ' $$log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL .*_workload (+test=workload +inject=time' $$log \
	    && grep -q '^CHECK FAIL 1 of [0-9]* runs failed' $$log && ! grep -q '^FIGURE ' $$log; then \
	    echo "CHECK PASS coverage-own-negative: the coverage check fails on the failing run"; \
	else echo "CHECK FAIL coverage-own-negative: the coverage check did not fail on the failing run (exit $$status)"; \
	    exit 1; fi
