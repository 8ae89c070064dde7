FLOW := $(MAKE) -f flow/Makefile

.PHONY: synth floorplan pdn place cts route eco finish power_sources views picture check_floorplan check_floorplan_case scan_sim scan_sim_case

synth floorplan pdn place cts route eco finish power_sources views picture check_floorplan check_floorplan_case scan_sim scan_sim_case:
	$(FLOW) $@

# LANDING CHECKS
.PHONY: ci
ci:
	tests/ci.sh

# SIGN-OFF
# The whole block from a clean checkout to GDS and its views, then the
# sign-off command and the project's own checks. It takes hours.
.PHONY: signoff
signoff: finish views
	signoff run signoff/mre.toml
	tests/xcheck/run.sh build/signoff/xcheck
	tests/latency/run.sh build/signoff/latency
	$(FLOW) check_floorplan check_floorplan_case
	$(FLOW) scan_sim scan_sim_case SCAN_STAGE=6_final
