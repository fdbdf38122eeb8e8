# Carambola-PCC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
# One thread count for every stage, in CI and in every run, since the placer and router give the same result
# only at the same count
override THREADS := 8
PYTHON ?= python3

BUILD_DIR := build/pcc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
         RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export DESIGN_JSON THREADS BUILD_DIR PLATFORM_DIR SRAM_DIR SRAMS

# Sources named by design.json, relative to its folder
RTL_FILES := $(shell $(PYTHON) -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(os.path.join(os.path.dirname(sys.argv[1]), f) for f in d["files"]))' $(DESIGN_JSON) 2> /dev/null)

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
LOGS := $(BUILD_DIR)/logs

.PHONY: synth scan floorplan pdn place picture check_floorplan model unit fourstate clock_scale bench early ci clean FORCE

synth: $(BUILD_DIR)/1_synth.v
scan: $(BUILD_DIR)/2_scan.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/reports/5_place.rpt

# Rewrite a stamp only when the hash of its inputs' content changes, so that file dates never trigger a stage.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(BUILD_DIR)/synth.inputs.sha: FORCE
	$(call stamp,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),$(PLATFORM_DIR) $(SRAM_DIR) $(SRAMS))

$(BUILD_DIR)/scan.inputs.sha: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,flow/scan.tcl $(BUILD_DIR)/1_synth.v,$(PLATFORM_DIR) $(SRAM_DIR) $(SRAMS))

$(BUILD_DIR)/floorplan.inputs.sha: $(BUILD_DIR)/2_scan.odb FORCE
	$(call stamp,flow/floorplan.tcl $(BUILD_DIR)/2_scan.odb,)

$(BUILD_DIR)/pdn.inputs.sha: $(BUILD_DIR)/3_floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(BUILD_DIR)/3_floorplan.odb,)

$(BUILD_DIR)/place.inputs.sha: $(BUILD_DIR)/4_pdn.odb FORCE
	$(call stamp,flow/place.tcl flow/timing.tcl constraints/pcc_func.sdc $(BUILD_DIR)/4_pdn.odb,$(THREADS))

$(BUILD_DIR)/report.inputs.sha: $(BUILD_DIR)/5_place.odb FORCE
	$(call stamp,flow/report.tcl flow/timing.tcl constraints/pcc_func.sdc $(BUILD_DIR)/5_place.odb,$(THREADS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.inputs.sha
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep '^synth:' $(LOGS)/1_synth.log

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/scan.inputs.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_scan.log flow/scan.tcl > /dev/null || { tail -20 $(LOGS)/2_scan.log; exit 1; }
	@grep '^scan:' $(LOGS)/2_scan.log

$(BUILD_DIR)/3_floorplan.odb: $(BUILD_DIR)/floorplan.inputs.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/3_floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(LOGS)/3_floorplan.log; exit 1; }
	@grep '^floorplan:' $(LOGS)/3_floorplan.log

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/pdn.inputs.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/4_pdn.log flow/pdn.tcl > /dev/null || { tail -20 $(LOGS)/4_pdn.log; exit 1; }
	@grep '^pdn:' $(LOGS)/4_pdn.log

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/place.inputs.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_place.log flow/place.tcl > /dev/null || { tail -20 $(LOGS)/5_place.log; exit 1; }
	@grep '^place:' $(LOGS)/5_place.log

$(BUILD_DIR)/reports/5_place.rpt: $(BUILD_DIR)/report.inputs.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_report.log flow/report.tcl > /dev/null || { tail -20 $(LOGS)/5_report.log; exit 1; }
	@grep '^report:' $(LOGS)/5_report.log

# Layout picture of the placed design, coloured by unit
picture: $(BUILD_DIR)/reports/5_place.png

$(BUILD_DIR)/reports/5_place.png: $(BUILD_DIR)/5_place.odb flow/picture.tcl scripts/layout_picture.py
	PICTURE_STAGE=5_place $(OPENROAD) -log $(LOGS)/5_picture.log flow/picture.tcl > /dev/null
	$(PYTHON) scripts/layout_picture.py $(BUILD_DIR)/reports/5_place.instances $@

# Floorplan, pins, supply layers and scan chains of the placed design
check_floorplan: place
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD_DIR)

# Model tests and the bench cases they generate
model:
	$(PYTHON) -m pytest -p no:cacheprovider -q model/tests
	$(PYTHON) model/gen_cases.py --check

# Unit tests of the RTL
unit:
	tests/unit/run.sh --all
	tests/unit/run_front.sh
	tests/unit/run_mutants.sh

# Four-state reset simulation in Icarus
fourstate:
	tests/fourstate/run.sh

# Capacitance scale of the clock tree check on small SPEF headers
clock_scale:
	tests/clock_check/run.sh

# Testbench, coverage and mutants through sign-off
bench:
	signoff run signoff/pcc.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

# Constraints and taps of the placed design
early: place
	signoff run signoff/pcc.toml --early $(BUILD_DIR)/5_place.odb

# Everything that runs on each landing
ci: model unit fourstate clock_scale bench place early check_floorplan

clean:
	rm -rf $(BUILD_DIR)

# Scan chains are stitched inside placement, right after global placement, so that the placed design and its
# checks already hold the chains and the port buffers and repairs cover them.
stitch: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/stitch.inputs.sha: FORCE
	$(call stamp,flow/stitch.tcl,)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/stitch.inputs.sha

# Clock tree, routing and final views
.PHONY: stitch cts grt route eco eco2 eco3 eco4 clock_fanout finish

cts: $(BUILD_DIR)/5_1_cts.odb
grt: $(BUILD_DIR)/5_2_grt.odb
route: $(BUILD_DIR)/5_3_route.odb
eco: $(BUILD_DIR)/5_4_eco.odb
eco2: $(BUILD_DIR)/eco2/5_4_eco.odb
eco3: $(BUILD_DIR)/eco3/5_4_eco.odb
eco4: $(BUILD_DIR)/eco4/5_4_eco.odb
clock_fanout: $(BUILD_DIR)/5_8_clock_fanout.odb
finish: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/cts.inputs.sha: $(BUILD_DIR)/5_place.odb FORCE
	$(call stamp,flow/cts.tcl flow/fanout.tcl flow/timing.tcl constraints/pcc_func.sdc $(BUILD_DIR)/5_place.odb,$(THREADS))

$(BUILD_DIR)/grt.inputs.sha: $(BUILD_DIR)/5_1_cts.odb FORCE
	$(call stamp,flow/grt.tcl flow/timing.tcl constraints/pcc_func.sdc $(BUILD_DIR)/5_1_cts.odb,$(THREADS))

$(BUILD_DIR)/route.inputs.sha: $(BUILD_DIR)/5_2_grt.odb FORCE
	$(call stamp,flow/route.tcl flow/antenna.tcl $(BUILD_DIR)/5_2_grt.odb,$(THREADS))

$(BUILD_DIR)/eco.inputs.sha: $(BUILD_DIR)/5_3_route.odb FORCE
	$(call stamp,flow/extract.tcl flow/eco.tcl flow/antenna.tcl flow/timing.tcl constraints/pcc_func.sdc $(BUILD_DIR)/5_3_route.odb,$(THREADS))

$(BUILD_DIR)/eco2.inputs.sha: $(BUILD_DIR)/5_4_eco.odb FORCE
	$(call stamp,flow/extract.tcl flow/eco.tcl flow/antenna.tcl flow/timing.tcl constraints/pcc_func.sdc $(BUILD_DIR)/5_4_eco.odb,$(THREADS))

$(BUILD_DIR)/eco3.inputs.sha: $(BUILD_DIR)/eco2/5_4_eco.odb FORCE
	$(call stamp,flow/extract.tcl flow/eco.tcl flow/antenna.tcl flow/timing.tcl constraints/pcc_func.sdc $(BUILD_DIR)/eco2/5_4_eco.odb,$(THREADS))

$(BUILD_DIR)/eco4.inputs.sha: $(BUILD_DIR)/eco3/5_4_eco.odb FORCE
	$(call stamp,flow/extract.tcl flow/eco.tcl flow/antenna.tcl flow/timing.tcl constraints/pcc_func.sdc $(BUILD_DIR)/eco3/5_4_eco.odb,$(THREADS))

$(BUILD_DIR)/clock_fanout.inputs.sha: $(BUILD_DIR)/eco4/5_4_eco.odb FORCE
	$(call stamp,flow/clock_fanout.tcl flow/fanout.tcl flow/antenna.tcl flow/timing.tcl constraints/pcc_func.sdc $(BUILD_DIR)/eco4/5_4_eco.odb,$(THREADS))

$(BUILD_DIR)/finish.inputs.sha: $(BUILD_DIR)/5_8_clock_fanout.odb FORCE
	$(call stamp,flow/finish.tcl $(BUILD_DIR)/5_8_clock_fanout.odb,$(PLATFORM_DIR) $(SRAM_DIR) $(SRAMS))

$(BUILD_DIR)/5_1_cts.odb: $(BUILD_DIR)/cts.inputs.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_1_cts.log flow/cts.tcl > $(LOGS)/5_1_cts.out 2>&1 || { tail -20 $(LOGS)/5_1_cts.out; exit 1; }
	@grep '^cts:' $(LOGS)/5_1_cts.log

$(BUILD_DIR)/5_2_grt.odb: $(BUILD_DIR)/grt.inputs.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_2_grt.log flow/grt.tcl > $(LOGS)/5_2_grt.out 2>&1 || { tail -20 $(LOGS)/5_2_grt.out; exit 1; }
	@grep '^grt:' $(LOGS)/5_2_grt.log

$(BUILD_DIR)/5_3_route.odb: $(BUILD_DIR)/route.inputs.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_3_route.log flow/route.tcl > $(LOGS)/5_3_route.out 2>&1 || { tail -20 $(LOGS)/5_3_route.out; exit 1; }
	@grep '^route:' $(LOGS)/5_3_route.log

# A round with nothing to repair copies its input database, and the copy keeps the input's date in whole
# seconds, which can be older than the stage's stamp, so each output is touched.
$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/eco.inputs.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_4_extract.log flow/extract.tcl > $(LOGS)/5_4_extract.out 2>&1 || { tail -20 $(LOGS)/5_4_extract.out; exit 1; }
	$(OPENROAD) -log $(LOGS)/5_4_eco.log flow/eco.tcl > $(LOGS)/5_4_eco.out 2>&1 || { tail -20 $(LOGS)/5_4_eco.out; exit 1; }
	@grep '^eco:' $(LOGS)/5_4_eco.log
	@touch $@

# Later ECO rounds: extraction and the same ECO script on the previous round's database, in a folder of its
# own under build/pcc, with logs named by the round's number
# $(1): the round's folder, $(2): the previous round's database, $(3): the prefix of its logs
define eco_round
@mkdir -p $(LOGS) $(BUILD_DIR)/$(1)/reports
cp $(2) $(BUILD_DIR)/$(1)/5_3_route.odb
BUILD_DIR=$(BUILD_DIR)/$(1) $(OPENROAD) -log $(LOGS)/$(3)_extract.log flow/extract.tcl > $(LOGS)/$(3)_extract.out 2>&1 || { tail -20 $(LOGS)/$(3)_extract.out; exit 1; }
BUILD_DIR=$(BUILD_DIR)/$(1) $(OPENROAD) -log $(LOGS)/$(3)_eco.log flow/eco.tcl > $(LOGS)/$(3)_eco.out 2>&1 || { tail -20 $(LOGS)/$(3)_eco.out; exit 1; }
@grep '^eco:' $(LOGS)/$(3)_eco.log
@touch $(BUILD_DIR)/$(1)/5_4_eco.odb
endef

# Second ECO round, in build/pcc/eco2
# The first round estimates the nets it reroutes from their placement, which leaves out their detours round
# the SRAMs; a second extraction sees them (run r11's database: flow's setup WNS -1.33 to -0.72 ns).
$(BUILD_DIR)/eco2/5_4_eco.odb: $(BUILD_DIR)/eco2.inputs.sha
	$(call eco_round,eco2,$(BUILD_DIR)/5_4_eco.odb,5_5)

# Third ECO round, in build/pcc/eco3
# Each round repairs nets whose new routes it can only estimate, and the next extraction finds some of them
# detoured round an SRAM (run r17's first round: -1.59 ns before, -1.87 ns after on the extracted layout).
$(BUILD_DIR)/eco3/5_4_eco.odb: $(BUILD_DIR)/eco3.inputs.sha
	$(call eco_round,eco3,$(BUILD_DIR)/eco2/5_4_eco.odb,5_6)

# Fourth ECO round, in build/pcc/eco4
# In run r20 the rounds read -1.822, -0.302 and -0.459 ns on the extracted layout: a round that finds nothing
# to repair keeps its database as it is.
$(BUILD_DIR)/eco4/5_4_eco.odb: $(BUILD_DIR)/eco4.inputs.sha
	$(call eco_round,eco4,$(BUILD_DIR)/eco3/5_4_eco.odb,5_7)

# Fanout of clock nets, on the fourth round's database
$(BUILD_DIR)/5_8_clock_fanout.odb: $(BUILD_DIR)/clock_fanout.inputs.sha
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(OPENROAD) -log $(LOGS)/5_8_clock_fanout.log flow/clock_fanout.tcl > $(LOGS)/5_8_clock_fanout.out 2>&1 || { tail -20 $(LOGS)/5_8_clock_fanout.out; exit 1; }
	@grep '^clock_fanout:' $(LOGS)/5_8_clock_fanout.log
	@touch $@

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/finish.inputs.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl > $(LOGS)/6_final.out 2>&1 || { tail -20 $(LOGS)/6_final.out; exit 1; }
	@grep '^finish:' $(LOGS)/6_final.log

# Whole sign-off: the signoff command in both modes and the project's own checks, on the final views
.PHONY: signoff
signoff: finish views $(BUILD_DIR)/reports/5_place.rpt
	scripts/signoff.sh

# Picture of the routed layout from the GDS
.PHONY: final_picture
final_picture: $(BUILD_DIR)/reports/6_final.png

$(BUILD_DIR)/reports/6_final.png: $(BUILD_DIR)/6_final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< $@ --layers $(PLATFORM_DIR)/sg13g2.lyp

# Views for the chip, from the final database alone
# The layout session also extracts the SPEF of each corner, so make signoff can build the views before its
# signoff run compares them with the committed ones.
.PHONY: views

VIEWS_DIR := build/views
VIEW_CORNERS := slow typ fast
export VIEWS_DIR

views: $(VIEWS_DIR)/pcc.lef $(VIEWS_DIR)/pcc.gds $(VIEWS_DIR)/pcc.v $(VIEWS_DIR)/pcc_pg.v \
       $(VIEWS_DIR)/pcc_func.sdc $(VIEWS_DIR)/pcc_shift.sdc \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pcc_$(corner).lib $(VIEWS_DIR)/pcc_$(corner).spef)

$(VIEWS_DIR)/layout.inputs.sha: $(BUILD_DIR)/6_final.gds FORCE
	$(call stamp,flow/views.tcl scripts/views_lef.py $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(PLATFORM_DIR)/rcx_patterns.rules,)

$(VIEWS_DIR)/pcc.lef $(VIEWS_DIR)/pcc.gds $(VIEWS_DIR)/pcc.v $(VIEWS_DIR)/pcc_pg.v \
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pcc_$(corner).spef) &: $(VIEWS_DIR)/layout.inputs.sha
	@mkdir -p $(VIEWS_DIR)/logs
	$(OPENROAD) -log $(VIEWS_DIR)/logs/layout.log flow/views.tcl > $(VIEWS_DIR)/logs/layout.out 2>&1 || { tail -20 $(VIEWS_DIR)/logs/layout.out; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/logs/layout.log
	$(PYTHON) scripts/views_lef.py $(VIEWS_DIR)/pcc.abstract.lef $(VIEWS_DIR)/pcc.lef

# One session for each corner, on that corner's SPEF from the layout session
$(VIEW_CORNERS:%=$(VIEWS_DIR)/model_%.inputs.sha): $(VIEWS_DIR)/model_%.inputs.sha: $(VIEWS_DIR)/pcc_%.spef FORCE
	$(call stamp,flow/views.tcl constraints/pcc_func.sdc $(BUILD_DIR)/6_final.odb $<,$(PLATFORM_DIR) $(SRAM_DIR) $(SRAMS))

$(VIEW_CORNERS:%=$(VIEWS_DIR)/pcc_%.lib): $(VIEWS_DIR)/pcc_%.lib: $(VIEWS_DIR)/model_%.inputs.sha
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_CORNER=$* $(OPENROAD) -log $(VIEWS_DIR)/logs/$*.log flow/views.tcl > $(VIEWS_DIR)/logs/$*.out 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$*.out; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/logs/$*.log

# Port constraints for the chip in each mode
$(VIEWS_DIR)/pcc_func.sdc: constraints/pcc_func.sdc scripts/views_sdc.py
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/views_sdc.py functional $< $@

$(VIEWS_DIR)/pcc_shift.sdc: constraints/pcc_shift.sdc scripts/views_sdc.py
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/views_sdc.py "scan shift" $< $@
