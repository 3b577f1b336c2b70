# RELEASE 1.1: THE OVERRUN ECO
# Included by the Makefile ahead of backend.mk, whose stage rules the ECO builds reuse. The
# patched RTL, bench and model are a copy under build/overrun, made from eco/overrun/overrun.patch,
# so that rtl/, tb/ and model/ keep release 1.0. Each revision's ECO starts from that revision's
# 1.0 final database (START_BUILD) in a build folder of its own.
OVERRUN       := build/overrun
OVERRUN_PATCH := eco/overrun/overrun.patch
OVERRUN_LIST  := eco/overrun/scan_insertion.txt
OVERRUN_FILES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(OVERRUN)/design.json"))["files"]))' 2>/dev/null)

ifdef START_BUILD
ECO_INPUTS = $(START_BUILD)/6_final.odb $(START_BUILD)/1_synth.v $(START_BUILD)/6_final.v $(B)/1_synth.v \
  flow/eco_netlist.py flow/eco_overrun.sh flow/eco_overrun.tcl flow/eco_route.tcl flow/eco_splice.tcl \
  $(OVERRUN_LIST) constraints/func.sdc $(SETUP)
ECO_STAGE = env START_BUILD=$(START_BUILD) SCAN_LIST=$(OVERRUN_LIST) bash flow/eco_overrun.sh
SIGNOFF_STAGES = final views final-clock-reports
endif

BASE_OVERRUN  ?= build/kokopu_srs_overrun
NORTH_OVERRUN ?= build/kokopu_srs_north_overrun
BASE_OVERRUN_MAKE = $(MAKE) --no-print-directory DESIGN=kokopu_srs_overrun BUILD_DIR=$(BASE_OVERRUN) REVISION=base \
  START_BUILD=$(BASE_BUILD) RTL_FILES="$(OVERRUN_FILES)" SIGNOFF_CONFIG=signoff/kokopu_srs_overrun.toml \
  DESIGN_FILE=$(OVERRUN)/design.json CASE_DIR=$(OVERRUN)/src/tests/cases
NORTH_OVERRUN_MAKE = $(MAKE) --no-print-directory DESIGN=kokopu_srs_north_overrun BUILD_DIR=$(NORTH_OVERRUN) REVISION=north \
  START_BUILD=$(NORTH_BUILD) RTL_FILES="$(OVERRUN_FILES)" SIGNOFF_CONFIG=signoff/kokopu_srs_north_overrun.toml \
  DESIGN_FILE=$(OVERRUN)/design.json CASE_DIR=$(OVERRUN)/src/tests/cases

.PHONY: overrun-source overrun-base overrun-north overrun-compared release-base release-north ci-overrun-bench \
        release-checksums

# PATCHED SOURCES
overrun-source:
	$(PYTHON) flow/patched_source.py $(OVERRUN_PATCH) $(OVERRUN)

# The patched design's bench, coverage and mutants, as for release 1.0
ci-overrun-bench: overrun-source
	@mkdir -p $(LOGS)
	$(SIGNOFF) run signoff/kokopu_srs_overrun.toml --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) \
	  --out build/signoff/ci_overrun_bench > $(LOGS)/ci_overrun_bench.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +(fail|error)' $(LOGS)/ci_overrun_bench.log; exit $$status

# ONE REVISION
# The 1.0 stages, the proof that their final database is release 1.0's, then the ECO and its
# sign-off. A 1.0 database that differs from release 1.0's gets its own 1.0 sign-off run first.
RELEASE_SUMS := runs/release_1.0.sha256
release-checksums:
	@sha256sum $(BASE_BUILD)/6_final.odb $(NORTH_BUILD)/6_final.odb

overrun-base:
	@status=0; \
	$(BASE_MAKE) $(BASE_BUILD)/3_place.odb || status=1; \
	echo $$status > $(BASE_BUILD).placed; \
	[ $$status = 0 ] && $(BASE_MAKE) final || status=1; \
	echo $$status > $(BASE_BUILD).stages; \
	if [ $$status = 0 ]; then \
	  if grep " $(BASE_BUILD)/6_final.odb$$" $(RELEASE_SUMS) | sha256sum --check --strict; then \
	    echo "overrun-base: the 1.0 final database is release 1.0's"; \
	  else \
	    echo "overrun-base: the 1.0 final database differs from release 1.0's, so it is signed off again"; \
	    $(BASE_MAKE) signoff-design || status=1; \
	  fi; \
	fi; \
	[ $$status = 0 ] && $(BASE_OVERRUN_MAKE) signoff-design || status=1; \
	exit $$status

overrun-north:
	$(NORTH_MAKE) $(NORTH_BUILD)/2_floorplan.odb
	@until [ -f $(BASE_BUILD).placed ]; do sleep 30; done; \
	[ "$$(cat $(BASE_BUILD).placed)" = 0 ] || { echo "overrun-north: the base's placement failed"; exit 1; }
	@status=0; \
	$(NORTH_MAKE) final || status=1; \
	if [ $$status = 0 ]; then \
	  if grep " $(NORTH_BUILD)/6_final.odb$$" $(RELEASE_SUMS) | sha256sum --check --strict; then \
	    echo "overrun-north: the 1.0 final database is release 1.0's"; \
	  else \
	    echo "overrun-north: the 1.0 final database differs from release 1.0's, so it is signed off again"; \
	    until [ -f $(BASE_BUILD).stages ]; do sleep 30; done; \
	    $(NORTH_MAKE) signoff-design || status=1; \
	  fi; \
	fi; \
	[ $$status = 0 ] && $(NORTH_OVERRUN_MAKE) signoff-design || status=1; \
	exit $$status

# BOTH REVISIONS
# The refit's ECO keeps the base ECO's ports, logic and pin order (a frozen-only run of a third
# configuration), the two ECO databases' pins are compared, and the base ECO must miss the
# refit's utilization target.
overrun-compared:
	@status=0; \
	$(HEAVY) $(SIGNOFF) run signoff/kokopu_srs_north_overrun_logic.toml --only frozen \
	  > $(NORTH_OVERRUN)/logs/frozen_logic.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +(fail|error)' $(NORTH_OVERRUN)/logs/frozen_logic.log || status=1; \
	grep -q '^SIGNOFF PARTIAL' $(NORTH_OVERRUN)/logs/frozen_logic.log || status=1; \
	for check in pin-comparison pin-comparison-bad check-utilization-revision-bad; do \
	  $(MAKE) --no-print-directory BASE_BUILD=$(BASE_OVERRUN) NORTH_BUILD=$(NORTH_OVERRUN) $$check || status=1; \
	done; \
	exit $$status

signoff:
	@rm -f $(BASE_BUILD).stages $(BASE_BUILD).placed
	@status=0; \
	$(MAKE) --no-print-directory overrun-source || exit 1; \
	$(MAKE) --no-print-directory --jobs=2 --output-sync=line overrun-base overrun-north || status=1; \
	$(MAKE) --no-print-directory overrun-compared || status=1; \
	exit $$status
