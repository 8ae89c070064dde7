FLOW := $(MAKE) -f flow/Makefile

.PHONY: synth floorplan pdn place cts route eco route_repair finish power_sources views picture check_floorplan check_floorplan_case scan_sim scan_sim_case scan_mixed_case check_frozen check_frozen_case base_cells integration_tables r120 clock_report scan_sim_r120

synth floorplan pdn place cts route eco route_repair finish power_sources views picture check_floorplan check_floorplan_case scan_sim scan_sim_case scan_mixed_case check_frozen check_frozen_case base_cells integration_tables r120 clock_report scan_sim_r120:
	$(FLOW) $@

# LANDING CHECKS
.PHONY: ci
ci:
	tests/ci.sh

# SIGN-OFF
# Release 1.2 from a clean checkout: the base and the 120 MHz rounds on its
# routed database, their views, the sign-off command on both and the
# project's own checks. The base's sign-off runs beside the 120 MHz rounds at
# five cores, and the flow's stages keep their pinned thread counts; the last
# sign-off (mre-r120) has most of the machine to itself and takes ten, since
# its design rule check is the longest item. Every step runs to its end (-k),
# and the target fails when any step failed. Each step writes its start and
# end times to build/steps.log. It takes hours.
SIGNOFF_STEPS := signoff_mre signoff_mre_r120 checks_base checks_r120
STEP_LOG := build/steps.log
step_start = echo "$(1) start $$(date -u +%FT%TZ)" >> $(STEP_LOG)
step_end = echo "$(1) end $$(date -u +%FT%TZ) status $$status" >> $(STEP_LOG); exit $$status

.PHONY: signoff base_build r120_build $(SIGNOFF_STEPS)
signoff:
	mkdir -p build
	echo "signoff start $$(date -u +%FT%TZ) commit $$(git rev-parse --short HEAD 2>/dev/null)" >> $(STEP_LOG)
	status=0; $(MAKE) -k -j 4 $(SIGNOFF_STEPS) || status=1; \
	$(call step_end,signoff)

# BUILD STEPS
base_build:
	$(call step_start,base_build); status=0; $(FLOW) finish views || status=1; $(call step_end,base_build)

r120_build: base_build
	$(call step_start,r120_build); status=0; $(FLOW) r120 || status=1; $(call step_end,r120_build)

# SIGN-OFF STEPS
signoff_mre: base_build
	$(call step_start,signoff_mre); status=0; \
	signoff run signoff/mre.toml -j 5 --record || status=1; \
	$(call step_end,signoff_mre)

signoff_mre_r120: r120_build
	$(call step_start,signoff_mre_r120); status=0; \
	signoff run signoff/mre_r120.toml -j 10 --record || status=1; \
	$(call step_end,signoff_mre_r120)

# OWN CHECKS
# The base's; the four-state and latency benches read the RTL.
checks_base: base_build
	$(call step_start,checks_base); status=0; \
	tests/size/run.sh build/mre/synth_cells.txt || status=1; \
	tests/xcheck/run.sh build/signoff/xcheck || status=1; \
	tests/latency/run.sh build/signoff/latency || status=1; \
	$(FLOW) check_floorplan check_floorplan_case || status=1; \
	$(FLOW) scan_sim scan_sim_case scan_mixed_case SCAN_STAGE=6_final || status=1; \
	$(call step_end,checks_base)

checks_r120: r120_build
	$(call step_start,checks_r120); status=0; \
	$(FLOW) check_frozen check_frozen_case || status=1; \
	$(FLOW) clock_report || status=1; \
	$(FLOW) scan_sim_r120 || status=1; \
	$(call step_end,checks_r120)
