# CONTINUOUS INTEGRATION
# make ci runs the function checks of both levels, the flow at full size (the partition through its final
# stage, the top through placement), the early sign-off run on each placed layout, the floorplan check and the
# equivalence check. Each step's verdict is written to build/ci/summary.txt, and the last line counts them.
CI = build/ci
CI_JOBS ?= 8

ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	scripts/ci_steps.sh $(CI) $(CI_JOBS)

test: ci

.PHONY: ci test
