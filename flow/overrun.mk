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
  flow/eco_netlist.py flow/eco_overrun.sh flow/eco_overrun.tcl flow/eco_route.tcl flow/eco_splice.tcl flow/eco_wires.tcl flow/eco_full_route.tcl \
  $(OVERRUN_LIST) constraints/func.sdc $(SETUP) $(B)/eco_route.mode
# The ECO's routing. Routing only the changed nets (changed: scratch rounds, splices and checks)
# did not converge in R15 and R16, so release 1.1 takes the fallback, which routes every signal
# net again (full) and leaves the nets_rerouted goal open (signoff/pending).
ECO_ROUTE ?= full
ECO_STAGE = env START_BUILD=$(START_BUILD) SCAN_LIST=$(OVERRUN_LIST) ECO_ROUTE=$(ECO_ROUTE) \
  HEAVY_LOCK=$(HEAVY_LOCK) HEAVY_NAME="$(DESIGN) eco" bash flow/eco_overrun.sh
SIGNOFF_STAGES = final views final-clock-reports eco-reports
BACKEND_CHECKS = check-slvt check-utilization scan-shift four-state four-state-final sram-hold clock-pair full-sweeps
endif

BASE_OVERRUN  ?= build/kokopu_srs_overrun
NORTH_OVERRUN ?= build/kokopu_srs_north_overrun
BASE_OVERRUN_MAKE = $(MAKE) --no-print-directory DESIGN=kokopu_srs_overrun BUILD_DIR=$(BASE_OVERRUN) REVISION=base \
  START_BUILD=$(BASE_BUILD) RTL_FILES="$(OVERRUN_FILES)" SIGNOFF_CONFIG=signoff/kokopu_srs_overrun.toml \
  DESIGN_FILE=$(OVERRUN)/design.json CASE_DIR=$(OVERRUN)/src/tests/cases
NORTH_OVERRUN_MAKE = $(MAKE) --no-print-directory DESIGN=kokopu_srs_north_overrun BUILD_DIR=$(NORTH_OVERRUN) REVISION=north \
  START_BUILD=$(NORTH_BUILD) RTL_FILES="$(OVERRUN_FILES)" SIGNOFF_CONFIG=signoff/kokopu_srs_north_overrun.toml \
  DESIGN_FILE=$(OVERRUN)/design.json CASE_DIR=$(OVERRUN)/src/tests/cases

# The routing mode is a stage input by content, so that a change of ECO_ROUTE makes the stage run again.
$(B)/eco_route.mode: FORCE
	@mkdir -p $(B)
	@echo $(ECO_ROUTE) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: signoff-1.1 release-sum-bad release-1.1-sums overrun-source overrun-base overrun-north overrun-compared overrun-compared-when-final ci-overrun-bench release-checksums \
        scan-insertion-bad eco-reports

# ECO REPORTS
# The layout with the ECO's cells marked, and the slack of the registers whose paths it touched,
# on the 1.0 database (before) and on the ECO's (after), each with its views' parasitics.
eco-reports: views
	START_DB=$(START_BUILD)/6_final.odb $(OPENROAD) flow/image_eco.tcl > $(LOGS)/image_eco.log 2>&1 \
	  || { tail -5 $(LOGS)/image_eco.log; exit 1; }
	@rm -f $(B)/reports/eco_paths.txt
	@for corner in SS FF; do \
	  for side in before after; do \
	    build=$$([ $$side = before ] && echo $(START_BUILD) || echo $(B)); \
	    CORNER=$$corner DATABASE=$$build/6_final.odb SPEF=$$build/views/kokopu_srs_$$corner.spef \
	      ECO_CHANGES=$(B)/eco_changes.tcl CHANGED_NETS=$(B)/eco_changed_nets.txt \
	      $(OPENROAD) flow/report_eco_paths.tcl > $(LOGS)/eco_paths_$${side}_$$corner.log 2>&1 || exit 1; \
	    grep '^eco_paths:' $(LOGS)/eco_paths_$${side}_$$corner.log | sed "s/^eco_paths: /$$side /" >> $(B)/reports/eco_paths.txt; \
	  done; \
	done
	@cat $(B)/reports/eco_paths.txt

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
# sign-off. A 1.0 database that differs from release 1.0's stops the revision, since the ECO
# would then make and sign off something other than release 1.1.
# The 1.0 views, which only the ECO's slack reports read (the "before" side), are built after the
# ECO's final stage, while the other revision's detailed route holds the lock; before, they held
# up the ECO by about 11 minutes.
RELEASE_SUMS := runs/release_1.0.sha256
RELEASE_1_1_SUMS := runs/release_1.1.sha256
release-checksums:
	@sha256sum $(BASE_BUILD)/6_final.odb $(NORTH_BUILD)/6_final.odb $(BASE_OVERRUN)/6_final.odb $(NORTH_OVERRUN)/6_final.odb

# One file against the checksum that a release list gives for a path: $(1) the list, $(2) the
# path as listed, $(3) the file, $(4) the caller's name.
release_sum = if grep " $(2)$$" $(1) | sed 's| $(2)$$| $(3)|' | sha256sum --check --strict --status; then \
	  echo "$(4): $(3) is the released database of $(1)"; \
	else \
	  echo "$(4): FAIL $(3) differs from the released database of $(1)"; false; \
	fi

# The 1.0 comparison must stop on a database with one byte changed.
release-sum-bad:
	@mkdir -p $(BAD)
	cp $(BASE_BUILD)/6_final.odb $(BAD)/6_final_byte.odb
	printf '\x5a' | dd of=$(BAD)/6_final_byte.odb bs=1 seek=4096 conv=notrunc status=none
	@if $(call release_sum,$(RELEASE_SUMS),$(BASE_BUILD)/6_final.odb,$(BAD)/6_final_byte.odb,release-sum-bad); then \
	  echo "release-sum-bad: a changed 1.0 database passed"; exit 1; \
	else \
	  echo "release-sum-bad: failed as expected"; \
	fi

# Both 1.1 ECO databases against release 1.1's checksums
release-1.1-sums:
	@status=0; \
	$(call release_sum,$(RELEASE_1_1_SUMS),$(BASE_OVERRUN)/6_final.odb,$(BASE_OVERRUN)/6_final.odb,signoff-1.1) || status=1; \
	$(call release_sum,$(RELEASE_1_1_SUMS),$(NORTH_OVERRUN)/6_final.odb,$(NORTH_OVERRUN)/6_final.odb,signoff-1.1) || status=1; \
	exit $$status

overrun-base:
	@status=0; \
	$(BASE_MAKE) $(BASE_BUILD)/3_place.odb || status=1; \
	echo $$status > $(BASE_BUILD).placed; \
	[ $$status = 0 ] && $(BASE_MAKE) final || status=1; \
	echo $$status > $(BASE_BUILD).stages; \
	if [ $$status = 0 ]; then \
	  $(call release_sum,$(RELEASE_SUMS),$(BASE_BUILD)/6_final.odb,$(BASE_BUILD)/6_final.odb,overrun-base) || status=1; \
	fi; \
	[ $$status = 0 ] && $(BASE_OVERRUN_MAKE) final || status=1; \
	echo $$status > $(BASE_OVERRUN).final; \
	[ $$status = 0 ] && $(BASE_MAKE) views || status=1; \
	[ $$status = 0 ] && $(BASE_OVERRUN_MAKE) signoff-design || status=1; \
	exit $$status

overrun-north:
	@status=0; \
	$(NORTH_MAKE) $(NORTH_BUILD)/2_floorplan.odb || status=1; \
	until [ -f $(BASE_BUILD).placed ]; do sleep 30; done; \
	[ "$$(cat $(BASE_BUILD).placed)" = 0 ] || { echo "overrun-north: the base's placement failed"; status=1; }; \
	[ $$status = 0 ] && $(NORTH_MAKE) final || status=1; \
	if [ $$status = 0 ]; then \
	  $(call release_sum,$(RELEASE_SUMS),$(NORTH_BUILD)/6_final.odb,$(NORTH_BUILD)/6_final.odb,overrun-north) || status=1; \
	fi; \
	[ $$status = 0 ] && $(NORTH_OVERRUN_MAKE) final || status=1; \
	echo $$status > $(NORTH_OVERRUN).final; \
	[ $$status = 0 ] && $(NORTH_MAKE) views || status=1; \
	[ $$status = 0 ] && $(NORTH_OVERRUN_MAKE) signoff-design || status=1; \
	exit $$status

# BOTH REVISIONS
# The refit's ECO keeps the base ECO's ports, logic and pin order (a frozen-only run of a third
# configuration), the two ECO databases' pins are compared and must give release 1.0's table,
# the base ECO must miss the refit's utilization target, and a refit stitched by its own
# locations must fail the logic check.
# Both revisions of a release: $(1) the base's build folder, $(2) the refit's, $(3) the refit's
# logic configuration, $(4) the release, $(5) the broken copy that the logic check must refuse.
define revisions_compared
	@status=0; \
	$(SIGNOFF) run $(3) --only frozen > $(2)/logs/frozen_logic.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +(fail|error)' $(2)/logs/frozen_logic.log || status=1; \
	grep -q '^SIGNOFF PARTIAL' $(2)/logs/frozen_logic.log || status=1; \
	BASE_DB=$(1)/6_final.odb REFIT_DB=$(2)/6_final.odb PIN_TABLE=$(2)/pin_comparison.rst \
	  $(OPENROAD) flow/compare_pins.tcl 2>&1 | grep -E '^(FAIL|pins:)'; [ $${PIPESTATUS[0]} = 0 ] || status=1; \
	if cmp -s $(2)/pin_comparison.rst doc/pin_comparison.rst; then \
	  echo "pins: release $(4)'s table equals doc/pin_comparison.rst"; \
	else \
	  echo "pins: FAIL release $(4)'s table differs from doc/pin_comparison.rst"; status=1; \
	fi; \
	for check in pin-comparison-bad check-utilization-revision-bad; do \
	  $(MAKE) --no-print-directory BASE_BUILD=$(1) NORTH_BUILD=$(2) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory $(5) || status=1; \
	exit $$status
endef

overrun-compared:
	$(call revisions_compared,$(BASE_OVERRUN),$(NORTH_OVERRUN),signoff/kokopu_srs_north_overrun_logic.toml,1.1,scan-insertion-bad)

# The refit's ECO edits with insertion points chosen by its own placement, which must fail the
# logic check against the base's ECO database. The database is only edited, not routed.
SCAN_BAD := $(NORTH_OVERRUN)/bad_scan
scan-insertion-bad:
	@mkdir -p $(SCAN_BAD)
	BUILD_DIR=$(SCAN_BAD) START_DB=$(NORTH_BUILD)/6_final.odb ECO_CHANGES=$(NORTH_OVERRUN)/eco_changes.tcl \
	  SCAN_LIST=$(SCAN_BAD)/no_list.txt $(OPENROAD) flow/eco_overrun.tcl > $(SCAN_BAD)/edit.log 2>&1 \
	  || { tail -5 $(SCAN_BAD)/edit.log; exit 1; }
	@if cmp -s <(grep -v '^#' $(SCAN_BAD)/scan_insertion.txt) <(grep -v '^#' $(OVERRUN_LIST)); then \
	  echo "scan-insertion-bad: the refit chose the base's insertion points"; exit 1; fi
	-$(SIGNOFF) run signoff/kokopu_srs_north_overrun_logic.toml --only frozen -D odb=$(SCAN_BAD)/5_eco_edit.odb \
	  --out build/signoff/scan_insertion_bad > $(SCAN_BAD)/frozen.log 2>&1
	@grep -E '^(PASS|FAIL|ERROR)|^ +fail' $(SCAN_BAD)/frozen.log | head -5
	@grep -qE '^FAIL +frozen' $(SCAN_BAD)/frozen.log \
	  && echo "scan-insertion-bad: failed as expected" \
	  || { echo "scan-insertion-bad: the logic check passed a refit stitched by its own locations"; exit 1; }

# The comparison of the two ECO databases needs only their final databases, so it runs beside the
# sign-off runs, once both revisions' ECO finals are written (or have failed). Its frozen-only run
# reads two databases and takes no lock.
overrun-compared-when-final:
	@until [ -f $(BASE_OVERRUN).final ] && [ -f $(NORTH_OVERRUN).final ]; do sleep 30; done; \
	if [ "$$(cat $(BASE_OVERRUN).final)" != 0 ] || [ "$$(cat $(NORTH_OVERRUN).final)" != 0 ]; then \
	  echo "overrun-compared: not run, since an ECO final database is missing"; exit 1; fi
	$(MAKE) --no-print-directory overrun-compared

# Release 1.1 as released: the 1.0 stages, the ECOs, their sign-off, and the ECO databases
# against release 1.1's checksums.
signoff-1.1:
	@rm -f $(BASE_BUILD).stages $(BASE_BUILD).placed $(BASE_OVERRUN).final $(NORTH_OVERRUN).final
	@status=0; \
	$(MAKE) --no-print-directory overrun-source || exit 1; \
	$(MAKE) --no-print-directory --jobs=3 --output-sync=line overrun-base overrun-north overrun-compared-when-final || status=1; \
	$(MAKE) --no-print-directory release-1.1-sums || status=1; \
	exit $$status
