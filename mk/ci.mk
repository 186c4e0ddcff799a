# CONTINUOUS INTEGRATION
# make ci runs the function checks of both levels, the flow at full size as far as it goes, the early
# sign-off run on each placed layout, the floorplan check and the equivalence check. Each step's verdict is
# written to build/ci/summary.txt, and the last line counts them.
CI = build/ci
CI_JOBS ?= 8
CI_FLOW_STAGE ?= 3_place

ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	scripts/ci_steps.sh $(CI) $(CI_JOBS) $(CI_FLOW_STAGE)

test: ci

.PHONY: ci test
