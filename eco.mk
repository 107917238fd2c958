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
ECO_RUNS     := $(addprefix --run ,$(ECO_BENCH_RUNS))
ECO_SIGNOFF  := signoff/$(ECO_DESIGN).toml

# Bench runs that the patched bench adds
ECO_BENCH_RUNS ?= +test=saturate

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
