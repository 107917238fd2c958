#==============================================================
# verify.mk  Model, bench, sign-off and CI targets
#==============================================================
SIGNOFF      := signoff
SIGNOFF_CFG  := signoff/$(DESIGN).toml
SIGNOFF_JOBS := 8

.PHONY: model cases bench mutants early signoff-lock ci

#--------------------------------------------------------------
# Reference model
#--------------------------------------------------------------
model:
	python3 -B model/asinh_table.py --check
	python3 -B model/test_model.py
	python3 -B model/gen_cases.py --out build/model/cases
	diff -r -x README.rst -x layers -x gds build/model/cases tests/cases

cases:
	python3 -B model/gen_cases.py --out tests/cases

#--------------------------------------------------------------
# Sign-off groups used while working
#--------------------------------------------------------------
signoff-lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

early: $(BUILD)/3_1_global.odb
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --early $(BUILD)/3_1_global.odb --out build/signoff/early

#--------------------------------------------------------------
# Continuous integration
#--------------------------------------------------------------
# The three lanes fit 15 cores. Placement takes the 8 threads that the
# flow's setup fixes, and early sign-off in that lane as many; the patched
# bench of release 1.1 follows in that lane on its cores. Bench and
# mutants get 5 jobs, enough for both testbench builds to start at once,
# and coverage gets 2. A lane's output is shown when the lane ends, and
# every lane runs to its end when another fails.
CI_LANES       := ci-place ci-bench ci-coverage
CI_PLACE_JOBS  := 8
CI_BENCH_JOBS  := 5
CI_COVER_JOBS  := 2

.PHONY: $(CI_LANES) ci-eco-bench

ci:
	@start=$$(date +%s); status=0; \
	$(MAKE) -k -j $(words $(CI_LANES)) --output-sync=recurse $(CI_LANES) || status=1; \
	echo "ci: $$([ $$status = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s, load average $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	exit $$status

ci-place:
	@start=$$(date +%s); status=0; \
	$(MAKE) model || status=1; \
	if $(MAKE) ci-flow; then \
	  $(MAKE) early SIGNOFF_JOBS=$(CI_PLACE_JOBS) || status=1; \
	  $(MAKE) check-floorplan || status=1; \
	else \
	  status=1; \
	fi; \
	$(MAKE) ci-eco-bench || status=1; \
	echo "$@: $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(CI_BENCH_JOBS) --only lock,design,bench,mutants --out build/signoff/ci-bench

# The patched copy of the sources and the bench of signoff/sdu_chip_eco.toml
ci-eco-bench: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF) -j $(CI_PLACE_JOBS) --only lock,design,bench --out build/signoff/ci-eco-bench

ci-coverage:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(CI_COVER_JOBS) --only coverage --out build/signoff/ci-coverage

#--------------------------------------------------------------
# Full sign-off
#--------------------------------------------------------------
.PHONY: signoff signoff-1.0

# Every check of the command, then the project's own checks, from a clean
# checkout to GDS. Each takes hours and runs outside CI. make signoff
# signs off the chip as it tapes out, release 1.1 (eco.mk); release 1.0
# keeps its own target.
signoff-1.0: $(BUILD)/6_final.gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
