#==============================================================
# eco.mk  Release 1.1: functional ECO on the routed 1.0 chip
#==============================================================
# The frozen sources of release 1.0 stay in rtl/ and tb/. The patches in
# eco/ are applied to a copy of them, which is synthesized and copied
# into the final 1.0 database cone by cone.
ECO_DESIGN   := sdu_chip_eco
ECO_BUILD    := build/$(ECO_DESIGN)
ECO_SRC      := $(ECO_BUILD)/src
ECO_STAMPS   := $(ECO_BUILD)/stamps
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RTL      := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SIGNOFF  := signoff/$(ECO_DESIGN).toml

# Bench runs that the patched bench adds
ECO_BENCH_RUNS ?= +test=saturate
ECO_RUNS     := $(addprefix --run ,$(ECO_BENCH_RUNS))

.PHONY: eco-src eco-synth

eco-src:   $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_STAMPS)/src.hash: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*)) $(ECO_PATCHES) design.json scripts/eco_design.py,$(ECO_PATCHES) $(ECO_BENCH_RUNS))

$(ECO_BUILD)/design.json: $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	python3 -B scripts/eco_design.py --copy $(ECO_SRC) $(ECO_RUNS) --out $@

$(ECO_STAMPS)/synth.hash: $(ECO_BUILD)/design.json FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,$(ECO_RTL) $(FLOW)/synth.tcl $(FLOW)/setup.tcl,$(ECO_RTL) $(shell $(YOSYS) -V))

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.hash
	@mkdir -p $(ECO_LOGS)
	@echo "eco 1_synth: $(YOSYS) -c $(FLOW)/synth.tcl"
	@start=$$(date +%s); \
	if ! env BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" $(YOSYS) -c $(FLOW)/synth.tcl > $(ECO_LOGS)/1_synth.log 2>&1; then \
	  tail -25 $(ECO_LOGS)/1_synth.log; exit 1; fi; \
	echo "eco 1_synth $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/1_synth.time

#--------------------------------------------------------------
# Cones and the patch stage
#--------------------------------------------------------------
# The patch changes s2_value of each histogram bank, which feeds the
# write-history register w1_value (named read_data after its output) and
# the SRAM's write data. Their cones are copied; equiv proves the rest.
ECO_START     := $(BUILD)/6_final.odb
ECO_ENDPOINTS := 'u_core.u_hbank*.read_data[*]$$_DFF_P_:D' 'u_core.u_hist*.u_macro:B_DIN'
ECO_LIB       := $(FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_round.tcl $(SDC_FILES)

.PHONY: eco-cones eco-patch eco-route eco-repair eco-close eco-finish eco-gds

eco-cones:  $(ECO_BUILD)/eco_cones.tcl
eco-patch:  $(ECO_BUILD)/7_1_patch.odb
eco-route:  $(ECO_BUILD)/7_2_route.odb
eco-repair: $(ECO_BUILD)/7_4_route.odb
eco-close:  $(ECO_BUILD)/7_6_route.odb
eco-finish: $(ECO_BUILD)/6_final.odb
eco-gds:    $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/eco_cones.tcl: $(ECO_BUILD)/1_synth.v $(FLOW)/eco_netlist.tcl flow/lib/eco_cone.py
	@mkdir -p $(ECO_LOGS)
	env BUILD_DIR=$(ECO_BUILD) $(YOSYS) -q -c $(FLOW)/eco_netlist.tcl > $(ECO_LOGS)/eco_netlist.log 2>&1
	python3 -B flow/lib/eco_cone.py --netlist $(ECO_BUILD)/eco_flat.json \
	  $(addprefix --endpoint ,$(ECO_ENDPOINTS)) --out $@ --summary $(ECO_BUILD)/eco_cones.txt
	cat $(ECO_BUILD)/eco_cones.txt

# One ECO stage: stamp of its inputs, then the stage when they changed.
# $(1) stage, $(2) inputs, $(3) command, $(4) log lines to show
define eco_stage
$(ECO_STAMPS)/$(1).hash: $(firstword $(2)) FORCE
	@mkdir -p $(ECO_STAMPS)
	$$(call stamp,$(2),$(SDC) $(shell openroad -version))

$(ECO_BUILD)/$(1).odb: $(ECO_STAMPS)/$(1).hash
	@mkdir -p $(ECO_LOGS)
	@echo "eco $(1)"
	@start=$$$$(date +%s); \
	if ! ( $(3) ) > $(ECO_LOGS)/$(1).log 2>&1; then \
	  tail -25 $(ECO_LOGS)/$(1).log; exit 1; fi; \
	echo "eco $(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO_LOGS)/$(1).time
	@grep -E "^($(4))" $(ECO_LOGS)/$(1).log
endef

ECO_ENV   := env BUILD_DIR=$(ECO_BUILD) ECO_CONES=$(ECO_BUILD)/eco_cones.tcl

# ECO_VARIANT=held (the default) routes with the unchanged wires held and
# repairs with the delay-cell trade (runs/eco_route_hold.rst). inplace
# routes every wire again along the kept global routes; its sign-off
# missed setup by 0.100 ns (runs/eco_route_inplace.rst).
ECO_VARIANT ?= held
ifeq ($(ECO_VARIANT),held)
ECO_ROUTE_SCRIPT  := $(FLOW)/eco_held.tcl
ECO_REPAIR_SCRIPT := $(FLOW)/eco_repair_trade.tcl
ECO_ROUTE_IN := $(ECO_ROUTE_SCRIPT) $(FLOW)/eco_access.tcl $(FLOW_LIB) flow/lib/eco_round.tcl flow/lib/eco_hold.tcl
else ifeq ($(ECO_VARIANT),inplace)
ECO_ROUTE_SCRIPT  := $(FLOW)/eco_inplace.tcl
ECO_REPAIR_SCRIPT := $(FLOW)/eco_repair.tcl
ECO_ROUTE_IN := $(ECO_ROUTE_SCRIPT) $(FLOW_LIB) flow/lib/eco_round.tcl
else
$(error ECO_VARIANT is inplace or held, not $(ECO_VARIANT))
endif

# Old cones out, new cones in, placed, first repair on global routes
$(eval $(call eco_stage,7_1_patch,$(ECO_START) $(ECO_BUILD)/eco_cones.tcl $(FLOW)/eco_patch.tcl $(ECO_LIB),\
  $(ECO_ENV) ECO_START=$(ECO_START) $(OPENROAD) $(FLOW)/eco_patch.tcl,eco|timing:|hold))
# The cones are built, not checked in: in a clean build they come first
$(ECO_STAMPS)/7_1_patch.hash: $(ECO_BUILD)/eco_cones.tcl
# The nets without wires routed in the patched database
$(eval $(call eco_stage,7_2_route,$(ECO_BUILD)/7_1_patch.odb $(ECO_ROUTE_IN),\
  $(ECO_ENV) ECO_FROM=7_1_patch ECO_STAGE=7_2_route $(OPENROAD) $(ECO_ROUTE_SCRIPT),eco|route:))
# Repair on extracted parasitics, then the changed nets routed again
$(eval $(call eco_stage,7_3_repair,$(ECO_BUILD)/7_2_route.odb $(ECO_REPAIR_SCRIPT) $(FLOW)/eco_extract.tcl $(ECO_LIB),\
  $(ECO_ENV) ECO_FROM=7_2_route ECO_STAGE=7_3_repair $(OPENROAD) $(ECO_REPAIR_SCRIPT),eco|timing:|hold))
$(eval $(call eco_stage,7_4_route,$(ECO_BUILD)/7_3_repair.odb $(ECO_ROUTE_IN),\
  $(ECO_ENV) ECO_FROM=7_3_repair ECO_STAGE=7_4_route $(OPENROAD) $(ECO_ROUTE_SCRIPT),eco|route:))
# Last fixes on the extracted wires of the routed repair, then the
# changed nets routed again
$(eval $(call eco_stage,7_5_close,$(ECO_BUILD)/7_4_route.odb $(FLOW)/eco_close.tcl $(FLOW)/eco_extract.tcl $(ECO_LIB),\
  $(ECO_ENV) ECO_FROM=7_4_route ECO_STAGE=7_5_close $(OPENROAD) $(FLOW)/eco_close.tcl,eco|timing:|hold))
$(eval $(call eco_stage,7_6_route,$(ECO_BUILD)/7_5_close.odb $(ECO_ROUTE_IN),\
  $(ECO_ENV) ECO_FROM=7_5_close ECO_STAGE=7_6_route $(OPENROAD) $(ECO_ROUTE_SCRIPT),eco|route:))

# Checks, views, GDS, seal ring and fill of the patched chip, as for 1.0
ECO_FINISH_IN := $(ECO_BUILD)/7_6_route.odb $(FLOW_LIB) $(FLOW)/finish.tcl flow/lib/eco.tcl $(SDC_FILES)
ECO_GDS_IN    := $(ECO_BUILD)/6_final.odb $(FLOW_LIB) $(FLOW)/gds.tcl flow/lib/stream.py flow/lib/metal_fill.py

$(ECO_STAMPS)/finish.hash: $(ECO_BUILD)/7_6_route.odb FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,$(ECO_FINISH_IN),$(SDC) $(shell openroad -version))

$(ECO_STAMPS)/gds.hash: $(ECO_BUILD)/6_final.odb FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,$(ECO_GDS_IN),$(shell openroad -version) $(shell $(KLAYOUT) -v))

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/finish.hash
	@echo "eco 6_final: $(OPENROAD) $(FLOW)/finish.tcl"
	@start=$$(date +%s); \
	if ! env BUILD_DIR=$(ECO_BUILD) FINISH_FROM=7_6_route $(OPENROAD) $(FLOW)/finish.tcl > $(ECO_LOGS)/6_final.log 2>&1; then \
	  tail -25 $(ECO_LOGS)/6_final.log; exit 1; fi; \
	echo "eco 6_final $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/6_final.time
	@grep -E "^(finish checks|timing:|hold|clock)" $(ECO_LOGS)/6_final.log

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/gds.hash
	@echo "eco 6_gds: $(OPENROAD) $(FLOW)/gds.tcl"
	@start=$$(date +%s); \
	if ! env BUILD_DIR=$(ECO_BUILD) $(OPENROAD) $(FLOW)/gds.tcl > $(ECO_LOGS)/6_gds.log 2>&1; then \
	  tail -25 $(ECO_LOGS)/6_gds.log; exit 1; fi; \
	echo "eco 6_gds $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/6_gds.time

#--------------------------------------------------------------
# Sign-off of release 1.1
#--------------------------------------------------------------
ECO_SIGNOFF_JOBS := 8

.PHONY: signoff eco-own-checks eco-own-early eco-own-late

ECO_OWN := CHECK_DB=$(ECO_BUILD)/6_final.odb CLOCK_DB=$(ECO_BUILD)/6_final.odb \
           FINAL_DB=$(ECO_BUILD)/6_final.odb SIGNOFF_IR=build/signoff/$(ECO_DESIGN)/ir \
           CHECK_SPEF=build/signoff/$(ECO_DESIGN)/parasitics RESET_RTL="$(ECO_RTL)"

# Scan shift, reset, layers, floorplan targets and the two GDS checks
# need the layout alone; the clock and current checks read sign-off's
# parasitics and IR.
eco-own-early:
	$(MAKE) -k scan-shift reset-x check-layers check-final check-tm2 check-antenna $(ECO_OWN)

eco-own-late:
	$(MAKE) -k check-clock check-current $(ECO_OWN)

eco-own-checks: eco-own-early eco-own-late

# The own checks that need no sign-off output run beside it. The run
# goes to the background in a line of its own, since make -n executes
# every line that holds $(MAKE). Its subshell clears -e, or a failing
# sign-off would leave no status and the wait below would never end.
signoff: $(ECO_BUILD)/6_final.gds
	@mkdir -p $(ECO_LOGS)
	@rm -f $(ECO_LOGS)/signoff.status $(ECO_LOGS)/own.status
	( set +e; $(SIGNOFF) run $(ECO_SIGNOFF) -j $(ECO_SIGNOFF_JOBS) --record > $(ECO_LOGS)/signoff.log 2>&1; \
	  echo $$? > $(ECO_LOGS)/signoff.status ) &
	$(MAKE) -k eco-own-early || echo 1 > $(ECO_LOGS)/own.status
	while [ ! -f $(ECO_LOGS)/signoff.status ]; do sleep 30; done
	cat $(ECO_LOGS)/signoff.log
	$(MAKE) -k eco-own-late || echo 1 > $(ECO_LOGS)/own.status
	test "$$(cat $(ECO_LOGS)/signoff.status)" = 0 && test ! -f $(ECO_LOGS)/own.status

#--------------------------------------------------------------
# Layout picture of the patched chip
#--------------------------------------------------------------
.PHONY: picture-eco

picture-eco: runs/$(ECO_DESIGN)_route.png

runs/$(ECO_DESIGN)_route.png: $(ECO_BUILD)/6_final.odb flow/lib/picture.py
	@mkdir -p $(ECO_LOGS)
	$(KLAYOUT) -zz -r flow/lib/picture.py -rd def_file=$(ECO_BUILD)/6_final.def -rd out=$@ -rd width=1600 \
	  -rd lefs="$$(cat $(BUILD)/lefs.txt)" \
	  -rd layers="OUTLINE=#b0b0b0 Metal2=#4080ff Metal3=#e04040 Metal4=#30a030 Metal5=#c08000 TopMetal1=#8060c0" \
	  > $(ECO_LOGS)/picture_route.log 2>&1
