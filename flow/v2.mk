# RELEASE 2.0
# Both revisions built anew from release 1.1's patched sources with the port repairs, with spare
# cells and the margin for metal-only changes, each in a build folder of its own with 1.0's stage
# rules. Only these targets set the variables that choose 2.0's scripts (PLACE_SCRIPT, MARGINS,
# ECO_ROUNDS, REPAIR_STAGE, BALANCE_SCRIPT), so that 1.0's stage keys stay as released.
V2_BASE  ?= build/kokopu_srs_v2
V2_NORTH ?= build/kokopu_srs_north_v2

# SOURCES
# Release 1.1's patch, then the port repairs and the bench's tests of them, in a copy of their own.
V2_SOURCE   := build/v2
PORTS_PATCH := eco/ports/ports.patch
BENCH_PATCH := eco/ports/bench.patch
V2_FILES    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(V2_SOURCE)/design.json"))["files"]))' 2>/dev/null)

.PHONY: v2-source ci-v2-bench
v2-source:
	$(PYTHON) flow/patched_source.py $(OVERRUN_PATCH) $(PORTS_PATCH) $(BENCH_PATCH) $(V2_SOURCE)

# The bench's tests of the repairs on the sources without them: each new run must fail and every
# other run pass.
PORTS_BAD := build/v2_unrepaired
PORTS_RUNS := restart host_timing
.PHONY: ports-bench-bad
ports-bench-bad:
	$(PYTHON) flow/patched_source.py $(OVERRUN_PATCH) $(BENCH_PATCH) $(PORTS_BAD)
	@mkdir -p $(LOGS)
	-$(SIGNOFF) run signoff/kokopu_srs_v2.toml --only bench -j $(BENCH_THREADS) -D source=$(PORTS_BAD) \
	  --out build/signoff/ports_bench_bad > $(LOGS)/ports_bench_bad.log 2>&1
	@grep -E '^(PASS|FAIL|ERROR)|^ +fail' $(LOGS)/ports_bench_bad.log | cut -c1-200
	@failed=$$(grep -oE '^ +fail run/test=[a-z_]+' $(LOGS)/ports_bench_bad.log | sed 's|.*=||' | sort | tr '\n' ' '); \
	expected=$$(echo $(PORTS_RUNS) | tr ' ' '\n' | sort | tr '\n' ' '); \
	if grep -qE '^FAIL +bench' $(LOGS)/ports_bench_bad.log && [ "$$failed" = "$$expected" ]; then \
	  echo "ports-bench-bad: failed as expected, in runs $$failed"; \
	else \
	  echo "ports-bench-bad: FAIL the runs that failed ($$failed) are not the repairs' runs ($$expected)"; exit 1; \
	fi

ci-v2-bench: v2-source
	@mkdir -p $(LOGS)
	$(SIGNOFF) run signoff/kokopu_srs_v2.toml --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) \
	  --out build/signoff/ci_v2_bench > $(LOGS)/ci_v2_bench.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +(fail|error)' $(LOGS)/ci_v2_bench.log; exit $$status

V2_SETTINGS = RTL_FILES="$(V2_FILES)" DESIGN_FILE=$(V2_SOURCE)/design.json CASE_DIR=$(V2_SOURCE)/src/tests/cases \
  PLACE_SCRIPT=flow/place_v2.tcl MARGINS=flow/margins_v2.tcl ECO_ROUNDS=flow/eco_rounds.sh REPAIR_STAGE=flow/eco_repair.sh \
  BALANCE_SCRIPT=flow/balance_v2.tcl BALANCE_EXTRA=constraints/shift.sdc \
  BASE_BUILD=$(V2_BASE) NORTH_BUILD=$(V2_NORTH) \
  SIGNOFF_STAGES="final views spare-list-view final-clock-reports congestion-map spare-map" \
  BACKEND_CHECKS="check-slvt check-utilization scan-shift four-state four-state-final sram-hold clock-pair reset-outputs full-sweeps check-spares"
V2_BASE_MAKE = $(MAKE) --no-print-directory DESIGN=kokopu_srs_v2 BUILD_DIR=$(V2_BASE) REVISION=base \
  SIGNOFF_CONFIG=signoff/kokopu_srs_v2.toml PLACE_EXTRA=flow/spares.tcl $(V2_SETTINGS)
# The refit places the base's spare list, and its chains take the base's placed order.
V2_NORTH_MAKE = $(MAKE) --no-print-directory DESIGN=kokopu_srs_north_v2 BUILD_DIR=$(V2_NORTH) REVISION=north \
  SIGNOFF_CONFIG=signoff/kokopu_srs_north_v2.toml SPARE_LIST=$(V2_BASE)/spares.txt \
  PLACE_EXTRA="flow/spares.tcl $(V2_BASE)/spares.txt" $(V2_SETTINGS)

.PHONY: signoff ci-flow spare-list-view v2-base v2-north v2-compared v2-compared-when-final spare-name-bad release-1.0-inputs

# The spare list goes out with the views, for the metal-only changes that it serves.
spare-list-view: views
	cp $(B)/spares.txt $(B)/views/spares.txt

# ONE REVISION
# Each 2.0 configuration's [frozen] start is its revision's 1.0 floorplan, which holds the
# ports, pins and outline that 1.1 kept and takes two minutes to build.
v2-base:
	@status=0; \
	$(BASE_MAKE) $(BASE_BUILD)/2_floorplan.odb || status=1; \
	[ $$status = 0 ] && $(V2_BASE_MAKE) $(V2_BASE)/3_place.odb || status=1; \
	echo $$status > $(V2_BASE).placed; \
	[ $$status = 0 ] && $(V2_BASE_MAKE) final || status=1; \
	echo $$status > $(V2_BASE).final; \
	[ $$status = 0 ] && $(V2_BASE_MAKE) signoff-design || status=1; \
	exit $$status

v2-north:
	@status=0; \
	$(NORTH_MAKE) $(NORTH_BUILD)/2_floorplan.odb || status=1; \
	[ $$status = 0 ] && $(V2_NORTH_MAKE) $(V2_NORTH)/2_floorplan.odb || status=1; \
	until [ -f $(V2_BASE).placed ]; do sleep 30; done; \
	[ "$$(cat $(V2_BASE).placed)" = 0 ] || { echo "v2-north: the base's placement failed"; status=1; }; \
	[ $$status = 0 ] && $(V2_NORTH_MAKE) final || status=1; \
	echo $$status > $(V2_NORTH).final; \
	[ $$status = 0 ] && $(V2_NORTH_MAKE) signoff-design || status=1; \
	exit $$status

# BOTH REVISIONS
# The refit keeps the base's ports, logic and pin order (a frozen-only run of a third
# configuration), the two databases' pins give release 1.0's table, the base misses the refit's
# utilization target, and a refit with one spare flop renamed fails the logic check.
v2-compared:
	$(call revisions_compared,$(V2_BASE),$(V2_NORTH),signoff/kokopu_srs_north_v2_logic.toml,2.0,spare-name-bad)

SPARE_BAD := $(V2_NORTH)/bad_spare_name
spare-name-bad:
	@mkdir -p $(SPARE_BAD)
	DATABASE=$(V2_NORTH)/6_final.odb RENAMED_DB=$(SPARE_BAD)/6_final.odb $(OPENROAD) flow/rename_spare.tcl > $(SPARE_BAD)/rename.log 2>&1 \
	  || { tail -5 $(SPARE_BAD)/rename.log; exit 1; }
	-$(SIGNOFF) run signoff/kokopu_srs_north_v2_logic.toml --only frozen -D odb=$(SPARE_BAD)/6_final.odb \
	  --out build/signoff/spare_name_bad > $(SPARE_BAD)/frozen.log 2>&1
	@grep -E '^(PASS|FAIL|ERROR)|^ +fail' $(SPARE_BAD)/frozen.log | head -5
	@grep -qE '^FAIL +frozen' $(SPARE_BAD)/frozen.log \
	  && echo "spare-name-bad: failed as expected" \
	  || { echo "spare-name-bad: the logic check passed a refit with a spare flop renamed"; exit 1; }

v2-compared-when-final:
	@until [ -f $(V2_BASE).final ] && [ -f $(V2_NORTH).final ]; do sleep 30; done; \
	if [ "$$(cat $(V2_BASE).final)" != 0 ] || [ "$$(cat $(V2_NORTH).final)" != 0 ]; then \
	  echo "v2-compared: not run, since a final database is missing"; exit 1; fi
	$(MAKE) --no-print-directory v2-compared

# CI
# The patched sources come first, once for the patched bench group beside this.
ci-flow: v2-source
	$(V2_BASE_MAKE) flow-placed

# RELEASE 1.0'S INPUTS
# The scripts, constraints and RTL that make 1.0's stage keys, against their checksums at
# release 1.0, so that a 2.0 change to a shared file shows before any 1.0 stage runs again.
RELEASE_INPUTS := runs/release_1.0_inputs.sha256
release-1.0-inputs:
	@grep -v '^#' $(RELEASE_INPUTS) | sha256sum --check --strict --quiet \
	  && echo "release-1.0-inputs: every 1.0 stage input is release 1.0's" \
	  || { echo "release-1.0-inputs: FAIL a 1.0 stage input differs from release 1.0's"; exit 1; }

# RELEASE RUN
# From a clean checkout: the patched sources, both revisions of 2.0 to GDS side by side with the
# heavy steps taking the lock in turn, their sign-off runs and own checks, and the comparison of
# the two, which runs beside the sign-off runs once both final databases are written.
signoff:
	@rm -f $(V2_BASE).placed $(V2_BASE).final $(V2_NORTH).final
	@status=0; \
	$(MAKE) --no-print-directory release-1.0-inputs || exit 1; \
	$(MAKE) --no-print-directory v2-source || exit 1; \
	$(MAKE) --no-print-directory ports-bench-bad || status=1; \
	$(MAKE) --no-print-directory --jobs=3 --output-sync=line v2-base v2-north v2-compared-when-final || status=1; \
	exit $$status

# BROKEN COPIES ON 2.0
# Each own check's broken inputs on both 2.0 final databases, after make signoff (not part of it).
.PHONY: v2-checks-bad
v2-checks-bad:
	@status=0; \
	$(V2_BASE_MAKE) backend-checks-bad check-spares-bad reset-outputs-bad || status=1; \
	$(V2_NORTH_MAKE) backend-checks-bad check-spares-bad reset-outputs-bad || status=1; \
	exit $$status

# METAL-ONLY TRIAL
# On a copy of each revision's 2.0 final database, by targets of their own outside make
# signoff: one spare buffer put into one net, only the changed nets routed again, a whole
# sign-off run against the 2.0 database ([frozen] base_layers and logic, at most 20 nets routed
# again; the locked limits' bench goals need the bench group, which a run of the logic, layout,
# deck and timing groups alone left unmeasured; --record, since the record check needs the
# trial's row in runs/signoff.csv), and the clock pair on the trial's own extraction.
.PHONY: metal-trial-base metal-trial-north
define metal_trial
	@mkdir -p $(2)/logs
	START_BUILD=$(1) BUILD_DIR=$(2) REVISION=$(3) HEAVY_LOCK=$(HEAVY_LOCK) HEAVY_NAME="$(4) trial" \
	  bash flow/metal_trial.sh 2>&1 | tee $(2)/logs/trial.log; exit $${PIPESTATUS[0]}
	@status=0; \
	$(call HEAVY,trial) $(SIGNOFF) run signoff/$(4).toml -j $(SIGNOFF_JOBS) --record \
	  > $(2)/logs/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +(fail|error)' $(2)/logs/signoff.log; \
	BUILD_DIR=$(2) REVISION=$(3) CORNER=SS $(OPENROAD) flow/views.tcl > $(2)/logs/views_SS.log 2>&1 || status=1; \
	for corner in $(CORNERS); do \
	  BUILD_DIR=$(2) REVISION=$(3) CORNER=$$corner DATABASE=$(2)/6_final.odb SPEF=$(2)/views/kokopu_srs.spef \
	    $(OPENROAD) flow/check_clock_pair.tcl > $(2)/logs/clock_pair_$$corner.log 2>&1 || status=1; \
	  grep -E "^$$corner +clock_pair " $(2)/logs/clock_pair_$$corner.log || tail -5 $(2)/logs/clock_pair_$$corner.log; \
	done; \
	exit $$status
endef

metal-trial-base:
	$(call metal_trial,$(V2_BASE),$(V2_BASE)_trial,base,kokopu_srs_v2_trial)

metal-trial-north:
	$(call metal_trial,$(V2_NORTH),$(V2_NORTH)_trial,north,kokopu_srs_north_v2_trial)
