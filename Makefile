#==============================================================
# Makefile  Build of sdu_chip from RTL through placement
#==============================================================
SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

DESIGN      := sdu_chip
BUILD       := build/$(DESIGN)
FLOW        := flow/$(DESIGN)
LOGS        := $(BUILD)/logs
STAMPS      := $(BUILD)/stamps
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
SDC         ?= constraints/func.sdc
SDC_FILES   := $(sort $(SDC) $(wildcard constraints/*.sdc))
THREADS     := 8

OPENROAD    := openroad -exit -no_init -threads $(THREADS)
YOSYS       := yosys
KLAYOUT     := klayout

export BUILD_DIR := $(BUILD)
export FLOW_SDC  := $(SDC)
export RTL_FILES

FLOW_LIB    := $(FLOW)/setup.tcl flow/lib/flow.tcl
SYNTH_IN    := $(RTL_FILES) $(FLOW)/synth.tcl $(FLOW)/setup.tcl
FLOOR_IN    := $(BUILD)/1_synth.v $(FLOW_LIB) $(FLOW)/floorplan.tcl $(FLOW)/io.tcl \
               $(FLOW)/macros.tcl $(FLOW)/pdn.tcl $(FLOW)/scan.tcl $(SDC_FILES)
PLACE_IN    := $(BUILD)/2_floorplan.odb $(FLOW_LIB) $(FLOW)/place.tcl $(FLOW)/scan.tcl $(SDC_FILES)

.PHONY: synth floorplan place ci-flow check-floorplan picture clean-flow FORCE
.PHONY: cts route finish gds eco fix setup picture-route

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
ci-flow:   $(BUILD)/3_1_global.odb
picture:   runs/$(DESIGN)_place.png

#--------------------------------------------------------------
# Content stamps
#--------------------------------------------------------------
# A stage is redone when the contents of its inputs, their names or the
# tool version change; the stamp file is rewritten only then.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage, keeps its log and time, and shows the log's end on failure
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -25 $(LOGS)/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(SYNTH_IN),$(RTL_FILES) $(shell $(YOSYS) -V))

$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(FLOOR_IN),$(SDC) $(shell openroad -version))

$(STAMPS)/place.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_IN),$(SDC) $(shell openroad -version))

#--------------------------------------------------------------
# Stages
#--------------------------------------------------------------
$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	$(call run_stage,1_synth,$(YOSYS) -c $(FLOW)/synth.tcl)
	@grep -A3 "Chip area for top module" $(LOGS)/1_synth.log | head -4

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOW)/floorplan.tcl)
	@grep "^floorplan:" $(LOGS)/2_floorplan.log

$(BUILD)/3_1_global.odb: $(STAMPS)/place.hash
	$(call run_stage,3_1_global,env PLACE_STOP=global $(OPENROAD) $(FLOW)/place.tcl)
	@grep -E "^(scan chain|flow checks)" $(LOGS)/3_1_global.log

$(BUILD)/3_place.odb: $(STAMPS)/place.hash
	$(call run_stage,3_place,$(OPENROAD) $(FLOW)/place.tcl)
	@grep -E "^(scan chain|flow checks|timing:)" $(LOGS)/3_place.log

#--------------------------------------------------------------
# Clock tree, routing and finish
#--------------------------------------------------------------
CTS_IN      := $(BUILD)/3_place.odb $(FLOW_LIB) $(FLOW)/clock.tcl flow/lib/clock.tcl $(SDC_FILES)
ROUTE_IN    := $(BUILD)/4_cts.odb $(FLOW_LIB) $(FLOW)/route.tcl $(SDC_FILES)
ECO_IN      := $(BUILD)/5_route.odb $(FLOW_LIB) $(FLOW)/eco.tcl flow/lib/clock.tcl \
               flow/lib/eco.tcl flow/lib/eco_route.tcl $(SDC_FILES)
FIX_IN      := $(BUILD)/5_2_eco.odb $(FLOW_LIB) $(FLOW)/eco_fix.tcl flow/lib/clock.tcl flow/lib/eco.tcl flow/lib/skew.tcl \
               flow/lib/eco_route.tcl $(SDC_FILES)
SETUP_IN    := $(BUILD)/5_3_fix.odb $(FLOW_LIB) $(FLOW)/eco_setup.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl \
               $(SDC_FILES)
FINISH_IN   := $(BUILD)/5_4_setup.odb $(FLOW_LIB) $(FLOW)/finish.tcl flow/lib/eco.tcl $(SDC_FILES)
GDS_IN      := $(BUILD)/6_final.odb $(FLOW_LIB) $(FLOW)/gds.tcl flow/lib/stream.py flow/lib/metal_fill.py

cts:     $(BUILD)/4_cts.odb
route:   $(BUILD)/5_route.odb
eco:     $(BUILD)/5_2_eco.odb
fix:     $(BUILD)/5_3_fix.odb
setup:   $(BUILD)/5_4_setup.odb
finish:  $(BUILD)/6_final.odb
gds:     $(BUILD)/6_final.gds

$(STAMPS)/cts.hash: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(CTS_IN),$(SDC) $(shell openroad -version))

$(STAMPS)/route.hash: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(ROUTE_IN),$(SDC) $(shell openroad -version))

$(STAMPS)/eco.hash: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(ECO_IN),$(SDC) $(shell openroad -version))

$(STAMPS)/fix.hash: $(BUILD)/5_2_eco.odb FORCE
	$(call stamp,$(FIX_IN),$(SDC) $(shell openroad -version))

$(STAMPS)/setup.hash: $(BUILD)/5_3_fix.odb FORCE
	$(call stamp,$(SETUP_IN),$(SDC) $(shell openroad -version))

$(STAMPS)/finish.hash: $(BUILD)/5_4_setup.odb FORCE
	$(call stamp,$(FINISH_IN),$(SDC) $(shell openroad -version))

$(STAMPS)/gds.hash: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(GDS_IN),$(shell openroad -version) $(shell $(KLAYOUT) -v))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.hash
	$(call run_stage,4_cts,$(OPENROAD) $(FLOW)/clock.tcl)
	@grep -E "^(clock (trunk|4_cts)|timing:|hold)" $(LOGS)/4_cts.log

$(BUILD)/5_route.odb: $(STAMPS)/route.hash
	$(call run_stage,5_route,$(OPENROAD) $(FLOW)/route.tcl)
	@grep -E "^(route:|timing:|hold|clock 5_route)" $(LOGS)/5_route.log

# The repair round on the routed database takes the last slew, setup and
# hold misses, and routes every net again along its global route.
$(BUILD)/5_2_eco.odb: $(STAMPS)/eco.hash
	$(call run_stage,5_2_eco,$(OPENROAD) $(FLOW)/eco.tcl)
	@grep -E "^(eco|route:|timing:|hold|clock 5_2_eco)" $(LOGS)/5_2_eco.log

# A last round on the repaired database buffers the nets that detour
# around the SRAM rows, which the repair judges by a straight estimate.
$(BUILD)/5_3_fix.odb: $(STAMPS)/fix.hash
	$(call run_stage,5_3_fix,$(OPENROAD) $(FLOW)/eco_fix.tcl)
	@grep -E "^(eco|route:|timing:|hold|clock 5_3_fix)" $(LOGS)/5_3_fix.log

# Setup sizing on the extracted wires, when the fix stage's detour round
# left setup under its floor
$(BUILD)/5_4_setup.odb: $(STAMPS)/setup.hash
	$(call run_stage,5_4_setup,$(OPENROAD) $(FLOW)/eco_setup.tcl)
	@grep -E "^(eco|route:|timing:|hold|clock 5_4_setup)" $(LOGS)/5_4_setup.log

$(BUILD)/6_final.odb: $(STAMPS)/finish.hash
	$(call run_stage,6_final,env FINISH_FROM=5_4_setup $(OPENROAD) $(FLOW)/finish.tcl)
	@grep -E "^(finish checks|timing:)" $(LOGS)/6_final.log

# The GDS is a stage of its own, so that the ECO of release 1.1 starts
# from the final database without waiting for it.
$(BUILD)/6_final.gds: $(STAMPS)/gds.hash
	$(call run_stage,6_gds,$(OPENROAD) $(FLOW)/gds.tcl)
	@grep -E "^gds:" $(LOGS)/6_gds.log

#--------------------------------------------------------------
# Checks and pictures
#--------------------------------------------------------------
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

runs/$(DESIGN)_place.png: $(BUILD)/3_place.odb flow/lib/picture.py
	$(KLAYOUT) -zz -r flow/lib/picture.py -rd def_file=$(BUILD)/3_place.def -rd out=$@ -rd width=1600 \
	  -rd lefs="$$(cat $(BUILD)/lefs.txt)" > $(LOGS)/picture.log 2>&1

picture-route: runs/$(DESIGN)_route.png

runs/$(DESIGN)_route.png: $(BUILD)/6_final.odb flow/lib/picture.py
	$(KLAYOUT) -zz -r flow/lib/picture.py -rd def_file=$(BUILD)/6_final.def -rd out=$@ -rd width=1600 \
	  -rd lefs="$$(cat $(BUILD)/lefs.txt)" \
	  -rd layers="OUTLINE=#b0b0b0 Metal2=#4080ff Metal3=#e04040 Metal4=#30a030 Metal5=#c08000 TopMetal1=#8060c0" \
	  > $(LOGS)/picture_route.log 2>&1

clean-flow:
	rm -rf $(BUILD)

#--------------------------------------------------------------
# Model, bench, sign-off and CI
#--------------------------------------------------------------
include verify.mk
# handoff.mk takes its default database from eco.mk's names
include eco.mk
include handoff.mk

#==============================================================
# Own checks beyond sign-off
#==============================================================
# Scan shift, the layer check and the floorplan targets read the final
# database, clock checks the latest database with a tree, and current
# density reads the IR run of sign-off. Scan shift falls back to the
# placed database until the final one exists. Run them all with
# make -k own-checks.
CHECK_DB    ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/3_place.odb)
CLOCK_DB    ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/5_route.odb $(BUILD)/4_cts.odb))
SIGNOFF_IR  ?= build/signoff/$(DESIGN)/ir
CHECK_SPEF  ?= $(if $(filter %6_final.odb,$(CLOCK_DB)),$(wildcard build/signoff/$(DESIGN)/parasitics))
CHECK_TOOL  := openroad -exit -no_init -threads 4
FINAL_DB    ?= $(BUILD)/6_final.odb
RESET_RTL   ?=

.PHONY: scan-shift reset-x check-clock check-current check-layers check-final own-checks
.PHONY: check-antenna check-tm2 check-gds-cases

scan-shift:
	python3 -B scripts/scan_shift.py $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--database $(CHECK_DB))

reset-x:
	scripts/reset_x.sh $(RESET_RTL)

check-clock:
	CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CHECK_SPEF) $(CHECK_TOOL) scripts/check_clock.tcl

check-current:
	python3 -B scripts/check_current.py --database $(FINAL_DB) --ir $(SIGNOFF_IR)

check-layers: $(FINAL_DB)
	python3 -B scripts/check_layers.py $(FINAL_DB:.odb=.def)

check-final: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl

# Antenna ratios with a diode counted only from the layer that joins it,
# and TM2.bR, on the final GDS (scripts/check_gds.py). check-gds-cases
# runs both on the cases of tests/cases/gds, three of which must fail.
PYTHON_EXE  ?= python3
FINAL_GDS   ?= $(FINAL_DB:.odb=.gds)
GDS_CHECKS  ?= $(dir $(FINAL_DB))checks
GDS_CASES   := build/gds_cases

check-antenna: $(FINAL_GDS)
	$(PYTHON_EXE) -B scripts/check_gds.py antenna $(FINAL_GDS) $(GDS_CHECKS) --threads 4

check-tm2: $(FINAL_GDS)
	$(PYTHON_EXE) -B scripts/check_gds.py tm2 $(FINAL_GDS) $(GDS_CHECKS)

check-gds-cases: tests/cases/gds/make_gds.py scripts/check_gds.py
	$(KLAYOUT) -b -r tests/cases/gds/make_gds.py -rd cells=$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	  -rd out=$(GDS_CASES)
	! $(PYTHON_EXE) -B scripts/check_gds.py tm2 $(GDS_CASES)/tm2_close.gds $(GDS_CASES)/tm2_close
	$(PYTHON_EXE) -B scripts/check_gds.py tm2 $(GDS_CASES)/tm2_apart.gds $(GDS_CASES)/tm2_apart
	! $(PYTHON_EXE) -B scripts/check_gds.py antenna $(GDS_CASES)/antenna_long.gds $(GDS_CASES)/antenna_long
	$(PYTHON_EXE) -B scripts/check_gds.py antenna $(GDS_CASES)/antenna_diode.gds $(GDS_CASES)/antenna_diode
	$(PYTHON_EXE) -B scripts/check_gds.py antenna $(GDS_CASES)/antenna_210.gds $(GDS_CASES)/antenna_210
	! $(PYTHON_EXE) -B scripts/check_gds.py antenna $(GDS_CASES)/antenna_230.gds $(GDS_CASES)/antenna_230
	@echo "check-gds-cases: the three bad layouts fail and the three good ones pass"

own-checks: scan-shift reset-x check-clock check-current check-layers check-final check-antenna check-tm2
