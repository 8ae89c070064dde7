FLOW := $(MAKE) -f flow/Makefile

.PHONY: synth floorplan pdn place cts route eco finish power_sources views picture check_floorplan check_floorplan_case scan_sim scan_sim_case check_frozen check_frozen_case base_cells integration_tables

synth floorplan pdn place cts route eco finish power_sources views picture check_floorplan check_floorplan_case scan_sim scan_sim_case check_frozen check_frozen_case base_cells integration_tables:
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
	status=0; \
	signoff run signoff/mre.toml --record || status=1; \
	tests/size/run.sh build/mre/synth_cells.txt || status=1; \
	tests/xcheck/run.sh build/signoff/xcheck || status=1; \
	tests/latency/run.sh build/signoff/latency || status=1; \
	$(FLOW) check_floorplan check_floorplan_case || status=1; \
	$(FLOW) scan_sim scan_sim_case SCAN_STAGE=6_final || status=1; \
	exit $$status
