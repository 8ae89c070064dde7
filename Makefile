FLOW := $(MAKE) -f flow/Makefile

.PHONY: synth floorplan pdn place cts route eco finish power_sources views picture check_floorplan check_floorplan_case scan_sim scan_sim_case check_frozen check_frozen_case base_cells integration_tables r120 clock_report scan_sim_r120

synth floorplan pdn place cts route eco finish power_sources views picture check_floorplan check_floorplan_case scan_sim scan_sim_case check_frozen check_frozen_case base_cells integration_tables r120 clock_report scan_sim_r120:
	$(FLOW) $@

# LANDING CHECKS
.PHONY: ci
ci:
	tests/ci.sh

# SIGN-OFF
# Both revisions from a clean checkout to GDS and their views, the base
# first, then the sign-off command on each and the project's own checks. It
# takes hours.
.PHONY: signoff
signoff: finish views r120
	status=0; \
	signoff run signoff/mre.toml -j 8 --record || status=1; \
	signoff run signoff/mre_r120.toml -j 8 --record || status=1; \
	$(FLOW) check_frozen check_frozen_case || status=1; \
	$(FLOW) clock_report || status=1; \
	tests/size/run.sh build/mre/synth_cells.txt || status=1; \
	tests/xcheck/run.sh build/signoff/xcheck || status=1; \
	tests/latency/run.sh build/signoff/latency || status=1; \
	$(FLOW) check_floorplan check_floorplan_case || status=1; \
	$(FLOW) scan_sim scan_sim_case SCAN_STAGE=6_final || status=1; \
	$(FLOW) scan_sim_r120 || status=1; \
	exit $$status
