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
	diff -r -x README.rst -x layers build/model/cases tests/cases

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
CI_CHECKS := lock,design,bench,coverage,mutants

ci: model
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/signoff/ci
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan

#--------------------------------------------------------------
# Full sign-off
#--------------------------------------------------------------
.PHONY: signoff

# Every check of the command, then the project's own checks, from a clean
# checkout to GDS. It takes hours and runs outside CI.
signoff: $(BUILD)/6_final.gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
