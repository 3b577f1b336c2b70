DESIGN     ?= kokopu_srs
BUILD_DIR  ?= build/$(DESIGN)
THREADS    ?= 4
PYTHON     ?= python3
YOSYS      ?= yosys
OPENROAD   ?= openroad -no_init -exit
SIGNOFF    ?= signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_FLAGS ?=
SHELL      := /bin/bash

design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)", [])))' 2>/dev/null)
RTL_FILES    ?= $(or $(call design_list,files),$(wildcard rtl/*.sv))
RTL_INCLUDES ?= $(call design_list,inc)

# The refit takes its outline from the revision, in a build folder of its own.
REVISION   ?= $(if $(filter kokopu_srs_north,$(DESIGN)),north,base)
BASE_BUILD  ?= build/kokopu_srs
NORTH_BUILD ?= build/kokopu_srs_north

# The refit's scan chains take the base's placed order (stitch.tcl), so its placement needs
# the base's placed database.
SCAN_ORDER_DB := $(if $(filter north,$(REVISION)),$(BASE_BUILD)/3_place.odb)

# Detailed routing runs under a lock of its own (backend.mk) with more threads than the other
# stages. Both counts are pinned, since results repeat only at a fixed thread count.
ROUTE_THREADS ?= 14

export BUILD_DIR THREADS ROUTE_THREADS RTL_FILES RTL_INCLUDES REVISION SCAN_ORDER_DB
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

B    := $(BUILD_DIR)
LOGS := $(B)/logs
TIME  = /usr/bin/time -f '$(1) %e s' -a -o $(LOGS)/times.txt

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place reports ci ci-bench ci-model ci-flow flow-placed check-floorplan check-floorplan-bad early cases full-sweeps clean FORCE

all: place

# STAGE KEYS
# A key holds the hash of a stage's inputs and is rewritten only when that hash changes, so a
# stage reruns when the content of its inputs changes, not their dates.
define key_rule
$(B)/$(1).key: $(2) FORCE
	@mkdir -p $(B) $(LOGS)
	@sha256sum $(2) | sed 's|$(B)/||' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

SETUP           := flow/setup.tcl
SYNTH_INPUTS     = $(RTL_FILES) flow/synth.tcl $(SETUP)
FLOORPLAN_INPUTS = $(B)/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl $(SETUP)
# Release 2.0 places by a script of its own, which adds the spare cells (flow/v2.mk).
PLACE_SCRIPT    ?= flow/place.tcl
PLACE_EXTRA     ?=
PLACE_INPUTS     = $(B)/2_floorplan.odb $(PLACE_SCRIPT) flow/stitch.tcl constraints/func.sdc $(SETUP) $(SCAN_ORDER_DB) $(PLACE_EXTRA)
REPORT_INPUTS    = $(B)/3_place.odb flow/report_placed.tcl flow/image.tcl constraints/func.sdc constraints/shift.sdc $(SETUP)

$(eval $(call key_rule,1_synth,$(SYNTH_INPUTS)))
$(eval $(call key_rule,2_floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call key_rule,3_place,$(PLACE_INPUTS)))
$(eval $(call key_rule,3_reports,$(REPORT_INPUTS)))

# STAGES
synth: $(B)/1_synth.v
$(B)/1_synth.v: $(B)/1_synth.key
	$(call TIME,synth) $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@grep -E ' cells$$|Chip area' $(B)/reports/synth_stat.txt

floorplan: $(B)/2_floorplan.odb
$(B)/2_floorplan.odb: $(B)/2_floorplan.key
	$(call TIME,floorplan) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@grep -E '^(floorplan|scan|pins):' $(LOGS)/2_floorplan.log

place: $(B)/3_place.odb reports
$(B)/3_place.odb: $(B)/3_place.key
	$(call TIME,place) $(OPENROAD) $(PLACE_SCRIPT) > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)
	@grep -E '^(scan|spares):' $(LOGS)/3_place.log

# Placed timing in both modes, and a picture of the placed design.
reports: $(B)/reports/3_place.done
$(B)/reports/3_place.done: $(B)/3_reports.key
	MODE=func $(call TIME,report_func) $(OPENROAD) flow/report_placed.tcl > $(LOGS)/3_report_func.log 2>&1 || (tail -20 $(LOGS)/3_report_func.log; exit 1)
	MODE=shift $(call TIME,report_shift) $(OPENROAD) flow/report_placed.tcl > $(LOGS)/3_report_shift.log 2>&1 || (tail -20 $(LOGS)/3_report_shift.log; exit 1)
	$(call TIME,image) $(OPENROAD) flow/image.tcl > $(LOGS)/3_image.log 2>&1 || (tail -20 $(LOGS)/3_image.log; exit 1)
	@grep -h WNS $(B)/reports/3_place_timing_func.txt $(B)/reports/3_place_timing_shift.txt
	@touch $@

# CHECKS
check-floorplan: $(B)/3_place.odb
	CHECK_DB=$(B)/3_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E '^(PASS|FAIL|check)'; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a copy with one macro turned, one moved off its pin tracks and one
# west pin moved to y = 70 um.
check-floorplan-bad: $(B)/3_place.odb
	$(OPENROAD) flow/break_floorplan.tcl > $(LOGS)/break_floorplan.log 2>&1
	-CHECK_DB=$(B)/3_place_broken.odb $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1
	@grep -E '^FAIL' $(LOGS)/check_floorplan_bad.log
	@grep -q '^FAIL macros' $(LOGS)/check_floorplan_bad.log && grep -q '^FAIL macro_pin_tracks' $(LOGS)/check_floorplan_bad.log \
	  && grep -q '^FAIL pins/below_60um' $(LOGS)/check_floorplan_bad.log \
	  && grep -q '^check: .* rules failed' $(LOGS)/check_floorplan_bad.log \
	  || (echo "check-floorplan-bad: the broken copy was not caught"; exit 1)

early: $(B)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(B)/3_place.odb > $(LOGS)/early.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SIGNOFF)|^ +fail' $(LOGS)/early.log; exit $$status

# One revision through global placement, with its floorplan and early checks. CI runs it on
# release 2.0's base (flow/v2.mk).
flow-placed: place check-floorplan check-floorplan-bad early

# MODEL AND BENCH
# The bench, coverage and mutants run on the RTL through the sign-off command, each group in a
# folder of its own because a run empties its folder first.
cases:
	$(PYTHON) model/make_cases.py

ci-model:
	$(PYTHON) model/fp32.py --self-test
	$(PYTHON) model/make_cases.py --check
	tclsh tests/check_models.tcl

BENCH_THREADS ?= $(THREADS)

ci-bench:
	@mkdir -p $(LOGS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) \
	  --out build/signoff/ci_bench > $(LOGS)/ci_bench.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +(fail|error)' $(LOGS)/ci_bench.log; exit $$status

# Every cycle of the reset and stop sweeps, which the bench samples to keep within its time.
DESIGN_FILE ?= design.json
CASE_DIR    ?= tests/cases
full-sweeps:
	WORK_DIR=$(B)/full_sweeps DESIGN_FILE=$(DESIGN_FILE) CASE_DIR=$(CASE_DIR) tests/full_sweeps.sh

# The README's test command. The bench groups of release 1.0 and of the patched design of
# releases 1.1 and 2.0 share no file with the flow and run beside it, on BENCH_THREADS cores
# each while the flow has THREADS. The flow is release 2.0's base through global placement.
# Placement spends most of its time in a single-threaded repair, which more threads would not
# shorten.
ci:
	@mkdir -p $(LOGS)
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory --jobs=5 --keep-going --output-sync=target ci-bench ci-v2-bench ci-flow

clean:
	rm -rf $(B)


# LATER STAGES
# Release 1.1's ECO comes first, since it sets the inputs of backend.mk's ECO stage.
-include flow/overrun.mk
-include flow/backend.mk
-include flow/spares.mk
-include flow/v2.mk
