ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= build/mre
BUILD := $(ROOT)/$(BUILD_DIR)
SCRIPTS := flow/scripts
MODE_SDC := constraints/func.sdc
SDC_FILES := $(wildcard $(ROOT)/constraints/*.sdc)

OPENROAD := openroad -no_init -exit
YOSYS := yosys -q
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

RTL_LIST ?= flow/rtl.f

export BUILD_DIR RTL_LIST
export SDC_FILE := $(MODE_SDC)
# save_image starts the GUI, which needs no display this way.
export QT_QPA_PLATFORM := offscreen

.PHONY: scan_sim_r120
.PHONY: all synth floorplan pdn place cts route eco finish power_sources views timing_place check_floorplan check_floorplan_case clean picture scan_sim scan_sim_case scan_mixed_case check_frozen check_frozen_case base_cells integration_tables FORCE
all: place check_floorplan

# STAGE INPUTS
# A stage runs again when the hash of its inputs changes, whatever their dates.
RTL_FILES := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/$(RTL_LIST)))
SETTINGS := $(ROOT)/flow/settings.tcl

synth_inputs := $(ROOT)/$(SCRIPTS)/synth.tcl $(ROOT)/$(RTL_LIST) $(RTL_FILES)
floorplan_inputs := $(ROOT)/$(SCRIPTS)/floorplan.tcl $(ROOT)/$(SCRIPTS)/scan_replace.tcl $(SDC_FILES) $(BUILD)/1_synth.v
pdn_inputs := $(ROOT)/$(SCRIPTS)/pdn.tcl $(BUILD)/2_floorplan.odb
place_inputs := $(ROOT)/$(SCRIPTS)/place.tcl $(ROOT)/$(SCRIPTS)/scan_controls.tcl $(ROOT)/$(SCRIPTS)/scan_stitch.tcl $(ROOT)/$(SCRIPTS)/channel_buffers.tcl $(SDC_FILES) $(BUILD)/3_pdn.odb
cts_inputs := $(ROOT)/$(SCRIPTS)/cts.tcl $(ROOT)/$(SCRIPTS)/scan_controls.tcl $(ROOT)/$(SCRIPTS)/channel_buffers.tcl $(ROOT)/$(SCRIPTS)/corners.tcl $(ROOT)/$(SCRIPTS)/report_clock.tcl $(SDC_FILES) $(BUILD)/4_place.odb
route_inputs := $(ROOT)/$(SCRIPTS)/route.tcl $(ROOT)/$(SCRIPTS)/scan_controls.tcl $(ROOT)/$(SCRIPTS)/corners.tcl $(ROOT)/$(SCRIPTS)/route_spef.tcl $(ROOT)/$(SCRIPTS)/antenna_rounds.tcl $(SDC_FILES) $(BUILD)/5_cts.odb
eco_inputs := $(ROOT)/$(SCRIPTS)/eco.tcl $(ROOT)/$(SCRIPTS)/scan_controls.tcl $(ROOT)/$(SCRIPTS)/eco_route.tcl $(ROOT)/$(SCRIPTS)/eco_detail_route.tcl $(ROOT)/eco/stage_effort.tcl $(ROOT)/eco/electrical.tcl $(ROOT)/eco/placement.tcl $(ROOT)/$(SCRIPTS)/route_spef.tcl $(ROOT)/$(SCRIPTS)/corners.tcl $(ROOT)/$(SCRIPTS)/antenna_rounds.tcl $(SDC_FILES) $(BUILD)/6_route.odb
route_repair_inputs := $(ROOT)/$(SCRIPTS)/route_repair.tcl $(ROOT)/$(SCRIPTS)/antenna_rounds.tcl $(ROOT)/eco/placement.tcl $(BUILD)/6_route_drc.rpt $(BUILD)/6_eco.odb
finish_inputs := $(ROOT)/$(SCRIPTS)/finish.tcl $(ROOT)/$(SCRIPTS)/corners.tcl $(ROOT)/$(SCRIPTS)/stream.py $(SDC_FILES) $(BUILD)/6_repaired.odb
timing_place_inputs := $(ROOT)/$(SCRIPTS)/report_timing.tcl $(SDC_FILES) $(BUILD)/4_place.odb

# SETTINGS BY STAGE
# The settings run in the order of the flow, so each stage hashes them up to
# the section that follows its own, and a later stage's setting does not
# redo it. Synthesis reads none.
settings_end_floorplan := POWER GRID
settings_end_pdn := PLACEMENT
settings_end_place := CLOCK TREE
settings_end_cts := ROUTING
settings_end_route := ECO
settings_end_eco := HAND-OFF VIEWS
settings_end_route_repair := HAND-OFF VIEWS
stage_settings = $(if $(filter synth,$(1)),true,$(if $(settings_end_$(1)),sed -n '/^\# $(settings_end_$(1))$$/q;p' $(SETTINGS),cat $(SETTINGS)))

# The stamp is rewritten only when the hash differs, so an unchanged
# input leaves the stage's output up to date. Each make writes its own
# temporary file, so makes that run side by side do not race on a stamp.
$(BUILD)/%.hash: FORCE
	@mkdir -p $(BUILD)
	@{ $(call stage_settings,$*); cat $($*_inputs); } | sha256sum > $@.$$$$.new; \
	  cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || mv $@.$$$$.new $@

$(BUILD)/floorplan.hash: $(BUILD)/1_synth.v
$(BUILD)/pdn.hash: $(BUILD)/2_floorplan.odb
$(BUILD)/place.hash: $(BUILD)/3_pdn.odb
$(BUILD)/cts.hash: $(BUILD)/4_place.odb
$(BUILD)/route.hash: $(BUILD)/5_cts.odb
$(BUILD)/eco.hash: $(BUILD)/6_route.odb
$(BUILD)/route_repair.hash: $(BUILD)/6_eco.odb
$(BUILD)/finish.hash: $(BUILD)/6_repaired.odb
$(BUILD)/timing_place.hash: $(BUILD)/4_place.odb

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	cd $(ROOT) && $(YOSYS) -l $(BUILD)/1_synth.log -c $(SCRIPTS)/synth.tcl

define openroad_stage
$(BUILD)/$(1).odb: $(BUILD)/$(2).hash
	cd $(ROOT) && $(OPENROAD) $(SCRIPTS)/$(2).tcl 2>&1 | tee $(BUILD)/$(1).log
$(2): $(BUILD)/$(1).odb
endef

$(eval $(call openroad_stage,2_floorplan,floorplan))
$(eval $(call openroad_stage,3_pdn,pdn))
$(eval $(call openroad_stage,4_place,place))
$(eval $(call openroad_stage,5_cts,cts))
$(eval $(call openroad_stage,6_route,route))
$(eval $(call openroad_stage,6_eco,eco))
$(eval $(call openroad_stage,6_repaired,route_repair))
# The base's finish stage reads the repaired route; the 120 MHz revision's
# reads its last round.
$(BUILD)/6_final.odb: export FINISH_INPUT := 6_repaired
$(eval $(call openroad_stage,6_final,finish))

synth: $(BUILD)/1_synth.v

# REPORTS
$(BUILD)/4_place_timing.rpt: $(BUILD)/timing_place.hash
	cd $(ROOT) && TIMING_DESIGN=$(BUILD)/4_place.odb $(OPENROAD) $(SCRIPTS)/report_timing.tcl > $@.tmp && mv $@.tmp $@

timing_place: $(BUILD)/4_place_timing.rpt
place: timing_place

# HAND-OFF VIEWS
# The finish stage writes the GDS, DEF, netlist, SDC and LEF abstract. Each
# corner's SPEF and Liberty come from a session of their own.
$(BUILD)/mre_%.lib: $(BUILD)/6_final.odb $(ROOT)/$(SCRIPTS)/corner_views.tcl $(SETTINGS)
	cd $(ROOT) && VIEW_CORNER=$* $(OPENROAD) $(SCRIPTS)/corner_views.tcl 2>&1 | tee $(BUILD)/views_$*.log

views: $(BUILD)/mre_slow.lib $(BUILD)/mre_fast.lib

# CHECKS
check_floorplan: $(BUILD)/4_place.odb
	cd $(ROOT) && CHECK_DESIGN=$< $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl

# The committed bad case must make the check fail.
check_floorplan_case: $(BUILD)/4_place.odb
	cd $(ROOT) && PLACED_DESIGN=$< BAD_DESIGN=$(BUILD)/misplaced.odb \
	  $(OPENROAD) tests/cases/floorplan_misplaced/edit.tcl
	cd $(ROOT) && if CHECK_DESIGN=$(BUILD)/misplaced.odb $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl; \
	  then echo "check_floorplan passed a misplaced floorplan"; exit 1; fi

clean:
	rm -rf $(BUILD)

# PICTURES
# A small picture of a stage's database for the run records:
# make -f flow/Makefile picture STAGE=4_place PICTURE_FILE=runs/NAME/layout.png
PICTURE_RESOLUTION ?= 3.0
picture: $(BUILD)/$(STAGE).odb
	cd $(ROOT) && PICTURE_DESIGN=$< PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_FILE=$(abspath $(PICTURE_FILE)) \
	  $(OPENROAD) $(SCRIPTS)/picture.tcl

# SCAN SHIFT SIMULATION
# Flushes every chain of a stage's netlist against the stitch script's chain
# record; the committed case must fail on the chain that it breaks.
SCAN_STAGE ?= 4_place
scan_sim: $(BUILD)/$(SCAN_STAGE).odb
	mkdir -p $(BUILD)/scan
	cd $(ROOT) && SCAN_DESIGN=$< SCAN_CHAINS=$(BUILD)/scan_chains.txt SCAN_NETLIST=$(BUILD)/scan/netlist.v \
	  $(OPENROAD) tests/scan/netlist.tcl
	cd $(ROOT) && tests/scan/run.sh $(BUILD)/scan/netlist.v $(BUILD)/scan_chains.txt $(BUILD)/scan

scan_sim_case: $(BUILD)/$(SCAN_STAGE).odb
	mkdir -p $(BUILD)/scan_case
	cd $(ROOT) && SCAN_DESIGN=$< SCAN_CHAINS=$(BUILD)/scan_chains.txt SCAN_NETLIST=$(BUILD)/scan_case/swapped.v \
	  $(OPENROAD) tests/cases/scan_swapped_flops/edit.tcl
	cd $(ROOT) && ! tests/scan/run.sh $(BUILD)/scan_case/swapped.v $(BUILD)/scan_chains.txt $(BUILD)/scan_case \
	  > $(BUILD)/scan_case.log 2>&1 && grep -q "SCAN FAIL chain 2 " $(BUILD)/scan_case.log

# A cfg_clk flop stitched into core_clk chain 0; the netlist check must fail
# on that flop and on nothing else.
scan_mixed_case: $(BUILD)/$(SCAN_STAGE).odb
	mkdir -p $(BUILD)/scan_mixed
	cd $(ROOT) && SCAN_DESIGN=$< SCAN_CHAINS=$(BUILD)/scan_chains.txt BAD_DESIGN=$(BUILD)/scan_mixed/mixed.odb \
	  BAD_CHAINS=$(BUILD)/scan_mixed/scan_chains.txt $(OPENROAD) tests/cases/scan_mixed_clocks/edit.tcl
	cd $(ROOT) && ! SCAN_DESIGN=$(BUILD)/scan_mixed/mixed.odb SCAN_CHAINS=$(BUILD)/scan_mixed/scan_chains.txt \
	  SCAN_NETLIST=$(BUILD)/scan_mixed/netlist.v $(OPENROAD) tests/scan/netlist.tcl > $(BUILD)/scan_mixed.log 2>&1 && \
	  grep -q "scan netlist: 1 problems: chain 0 mixes clocks: [^ ]* on cfg_clk$$" $(BUILD)/scan_mixed.log

# POWER SOURCES
# Writes sign-off's feed points for signoff/mre.toml from the power grid.
power_sources: $(BUILD)/3_pdn.odb
	cd $(ROOT) && POWER_DESIGN=$< POWER_SOURCES_FILE=$(BUILD)/power_sources.toml $(OPENROAD) $(SCRIPTS)/power_sources.tcl
	cat $(BUILD)/power_sources.toml

# 120 MHZ REVISION
# Timing ECO rounds on a copy of the base's routed database. Each round is a
# script in eco/ that places its changes, and its cells are then routed
# again. The finish stage and the views take the last round's database.
R120_DIR := build/mre_r120
R120_BUILD := $(ROOT)/$(R120_DIR)
R120_PERIOD := 8.33
R120_ENV := BUILD_DIR=$(R120_DIR) CORE_CLOCK_PERIOD=$(R120_PERIOD)

round_inputs := $(ROOT)/eco/round_open.tcl $(ROOT)/$(SCRIPTS)/scan_controls.tcl $(ROOT)/eco/round_close.tcl $(ROOT)/eco/electrical.tcl $(ROOT)/eco/placement.tcl $(ROOT)/$(SCRIPTS)/route_spef.tcl $(ROOT)/$(SCRIPTS)/corners.tcl $(SETTINGS) $(SDC_FILES)
round_route_inputs := $(ROOT)/$(SCRIPTS)/eco_route.tcl $(ROOT)/$(SCRIPTS)/eco_detail_route.tcl $(ROOT)/eco/placement.tcl $(ROOT)/$(SCRIPTS)/antenna_rounds.tcl $(ROOT)/$(SCRIPTS)/route_spef.tcl $(SETTINGS) $(SDC_FILES)
round1_inputs := $(ROOT)/eco/round1.tcl $(ROOT)/eco/stage_effort.tcl $(round_inputs) $(R120_BUILD)/6_base.odb
round1_route_inputs := $(round_route_inputs) $(R120_BUILD)/6_round1_placed.odb
round2_inputs := $(ROOT)/eco/round2.tcl $(round_inputs) $(R120_BUILD)/6_round1.odb
round2_route_inputs := $(round_route_inputs) $(R120_BUILD)/6_round2_placed.odb
round3_inputs := $(ROOT)/eco/round3.tcl $(ROOT)/eco/stage_effort.tcl $(round_inputs) $(R120_BUILD)/6_round2.odb
round3_route_inputs := $(round_route_inputs) $(R120_BUILD)/6_round3_placed.odb
round4_inputs := $(ROOT)/eco/round4.tcl $(ROOT)/eco/stage_effort.tcl $(round_inputs) $(R120_BUILD)/6_round3.odb
round4_route_inputs := $(round_route_inputs) $(R120_BUILD)/6_round4_placed.odb
r120_finish_inputs := $(ROOT)/$(SCRIPTS)/finish.tcl $(ROOT)/$(SCRIPTS)/corners.tcl $(ROOT)/$(SCRIPTS)/stream.py $(SETTINGS) $(SDC_FILES) $(R120_BUILD)/6_eco.odb

$(R120_BUILD)/%.hash: FORCE
	@mkdir -p $(R120_BUILD)
	@cat $($*_inputs) | sha256sum > $@.$$$$.new; \
	  cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || mv $@.$$$$.new $@

$(R120_BUILD)/round1.hash: $(R120_BUILD)/6_base.odb
$(R120_BUILD)/round1_route.hash: $(R120_BUILD)/6_round1_placed.odb
$(R120_BUILD)/round2.hash: $(R120_BUILD)/6_round1.odb
$(R120_BUILD)/round2_route.hash: $(R120_BUILD)/6_round2_placed.odb
$(R120_BUILD)/round3.hash: $(R120_BUILD)/6_round2.odb
$(R120_BUILD)/round3_route.hash: $(R120_BUILD)/6_round3_placed.odb
$(R120_BUILD)/round4.hash: $(R120_BUILD)/6_round3.odb
$(R120_BUILD)/round4_route.hash: $(R120_BUILD)/6_round4_placed.odb
$(R120_BUILD)/r120_finish.hash: $(R120_BUILD)/6_eco.odb

# The base's routed database and its synthesized netlist, against which the
# revision is proved equivalent.
$(R120_BUILD)/6_base.odb: $(BUILD)/6_final.odb $(BUILD)/1_synth.v
	mkdir -p $(R120_BUILD)
	cp $(BUILD)/1_synth.v $(R120_BUILD)/1_synth.v
	cp $< $@

# Each round places its changes, and the route after it draws the nets
# that it changed.
$(R120_BUILD)/6_round%_placed.odb: $(R120_BUILD)/round%.hash
	cd $(ROOT) && $(R120_ENV) $(OPENROAD) eco/round$*.tcl 2>&1 | tee $(R120_BUILD)/round$*.log

$(R120_BUILD)/6_round%.odb: $(R120_BUILD)/round%_route.hash
	cd $(ROOT) && $(R120_ENV) ROUTE_INPUT=6_round$*_placed ROUTE_OUTPUT=6_round$* \
	  $(OPENROAD) $(SCRIPTS)/eco_route.tcl 2>&1 | tee $(R120_BUILD)/round$*_route.log

# The last round's database.
$(R120_BUILD)/6_eco.odb: $(R120_BUILD)/6_round4.odb
	cp $< $@

$(R120_BUILD)/6_final.odb: $(R120_BUILD)/r120_finish.hash
	cd $(ROOT) && $(R120_ENV) $(OPENROAD) $(SCRIPTS)/finish.tcl 2>&1 | tee $(R120_BUILD)/6_final.log

$(R120_BUILD)/mre_%.lib: $(R120_BUILD)/6_final.odb $(ROOT)/$(SCRIPTS)/corner_views.tcl $(SETTINGS)
	cd $(ROOT) && $(R120_ENV) VIEW_CORNER=$* $(OPENROAD) $(SCRIPTS)/corner_views.tcl 2>&1 | tee $(R120_BUILD)/views_$*.log

.PHONY: r120
r120: $(R120_BUILD)/6_final.odb $(R120_BUILD)/mre_slow.lib $(R120_BUILD)/mre_fast.lib

# The revision's chains, flushed on its final netlist against the base's
# chain record: the rounds resize and add cells but stitch no chain.
scan_sim_r120: $(R120_BUILD)/6_final.odb
	mkdir -p $(R120_BUILD)/scan
	cd $(ROOT) && SCAN_DESIGN=$< SCAN_CHAINS=$(BUILD)/scan_chains.txt SCAN_NETLIST=$(R120_BUILD)/scan/netlist.v \
	  $(OPENROAD) tests/scan/netlist.tcl
	cd $(ROOT) && tests/scan/run.sh $(R120_BUILD)/scan/netlist.v $(BUILD)/scan_chains.txt $(R120_BUILD)/scan

# CLOCK REPORTS
# Insertion, spread and port register arrivals of each revision's final
# database, for the integration notes.
.PHONY: clock_report
clock_report: $(BUILD)/6_final.odb $(R120_BUILD)/6_final.odb
	cd $(ROOT) && $(OPENROAD) $(SCRIPTS)/clock_report.tcl > $(BUILD)/clock_report.log 2>&1
	cd $(ROOT) && $(R120_ENV) $(OPENROAD) $(SCRIPTS)/clock_report.tcl > $(R120_BUILD)/clock_report.log 2>&1
	cat $(BUILD)/6_final_clock.rpt $(R120_BUILD)/6_final_clock.rpt

# Macro places and every shape of the power grid against the base, which
# sign-off's [frozen] table does not hold.
check_frozen: $(BUILD)/6_final.odb $(R120_BUILD)/6_final.odb
	cd $(ROOT) && BASE_DESIGN=$(BUILD)/6_final.odb CHECK_DESIGN=$(R120_BUILD)/6_final.odb \
	  $(OPENROAD) $(SCRIPTS)/check_frozen.tcl

# The committed bad case must make the check fail on both of its edits.
check_frozen_case: $(BUILD)/6_final.odb
	mkdir -p $(R120_BUILD)
	cd $(ROOT) && FROZEN_DESIGN=$< BAD_DESIGN=$(R120_BUILD)/frozen_moved.odb \
	  $(OPENROAD) tests/cases/frozen_moved_macro/edit.tcl
	cd $(ROOT) && ! BASE_DESIGN=$< CHECK_DESIGN=$(R120_BUILD)/frozen_moved.odb \
	  $(OPENROAD) $(SCRIPTS)/check_frozen.tcl > $(R120_BUILD)/frozen_case.log 2>&1
	grep -q "^FAIL macro desc_queue.queue_high.macro " $(R120_BUILD)/frozen_case.log
	grep -q "^FAIL special net VSS: shapes gone" $(R120_BUILD)/frozen_case.log

# The instance budget's denominator: instances whose master has an output or
# two inputs, so fill, decap, antenna diodes and macros are left out.
base_cells: $(BUILD)/6_final.odb
	echo 'read_db $<; set count 0; foreach inst [[ord::get_db_block] getInsts] { set master [$$inst getMaster]; if {[$$master isBlock]} continue; set inputs 0; set outputs 0; foreach term [$$master getMTerms] { if {[$$term getSigType] in {POWER GROUND}} continue; if {[$$term getIoType] ne "INPUT"} {incr outputs}; if {[$$term getIoType] ne "OUTPUT"} {incr inputs} }; if {$$outputs || $$inputs > 1} {incr count} }; puts "base_cells $$count"' \
	  | $(OPENROAD) | grep '^base_cells '

# INTEGRATION TABLES
# Pin, SRAM and supply strap tables for doc/integration.rst.
integration_tables: $(BUILD)/4_place.odb
	cd $(ROOT) && TABLES_DESIGN=$< TABLES_FILE=$(BUILD)/integration_tables.rst \
	  $(OPENROAD) $(SCRIPTS)/integration_tables.tcl
	cat $(BUILD)/integration_tables.rst
