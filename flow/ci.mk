# continuous integration, the test command of the README

CI_OUT = build/ci

.PHONY: ci ci-function ci-early ci-scan ci-algorithm

ci: ci-function ci-flow ci-early ci-scan check-phy check-handoff-bad xcheck ci-algorithm

# the bench, its coverage and mutants at both levels
ci-function:
	signoff run signoff/timc_lane.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/timc_lane
	signoff run signoff/timc.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/timc

# constraints of both levels: the lane as placed by ci-flow, the top as synthesized
ci-early: ci-flow
	signoff run signoff/timc_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/timc_lane.early
	$(TOP) $(TIMC_ROOT)/$(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/timc.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/timc.early

# scan shift through both chains of the lane as placed by ci-flow
ci-scan: ci-flow
	$(MAKE) --no-print-directory scan-lane

# the short form of the long-run model cases, those whose criteria the adaptation meets
ci-algorithm:
	ALGORITHM_JOBS=4 ALGORITHM_WORK=$(CI_OUT)/algorithm tests/algorithm/run.sh --short
