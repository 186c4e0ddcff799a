# CONTINUOUS INTEGRATION
# make ci runs the function checks of both levels (bench, coverage and mutants), the flow of both levels at full
# size through detailed routing to GDS with the result check of each, the early sign-off run on each placed
# layout, the floorplan check and the equivalence of each routed netlist with its RTL. Each step's verdict is
# written to build/ci/summary.txt, and the last line counts them.
CI = build/ci
CI_JOBS ?= 4

ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	scripts/ci_steps.sh $(CI) $(CI_JOBS)

test: ci

.PHONY: ci test
