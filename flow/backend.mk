# BACK END
# Included by the Makefile after its own stages, whose key scheme it follows. THREADS is
# pinned there and reaches every stage through the environment.
.PHONY: cts route final views eco repair balance clock-reports final-clock-reports congestion-map \
        check-slvt check-utilization scan-shift four-state four-state-final sram-hold clock-pair backend-checks \
        check-slvt-bad check-utilization-bad scan-shift-bad four-state-bad sram-hold-bad clock-pair-bad \
        backend-checks-bad reset-outputs reset-outputs-bad

# Release 2.0 runs the tree, route and ECO scripts of release 1.0 under its own repair margins
# (MARGINS, flow/margins_v2.tcl) and has a balance stage of its own. Both are empty or 1.0's
# here, so that 1.0's stage keys stay as released.
MARGINS        ?=
BALANCE_SCRIPT ?= flow/balance.tcl
BALANCE_EXTRA  ?=
CLOCK_INPUTS  = $(B)/3_place.odb flow/clock.tcl constraints/func.sdc $(SETUP) $(MARGINS)
ROUTE_INPUTS  = $(B)/4_cts.odb flow/route.tcl constraints/func.sdc $(SETUP) $(MARGINS)
# Release 2.0's ECO stage (ECO_ROUNDS, flow/eco_rounds.sh) routes again only the nets named by
# violations that its full reroute leaves; empty here, so that 1.0's key stays as released.
ECO_ROUNDS    ?=
ECO_INPUTS   ?= $(B)/5_route.odb flow/eco.tcl constraints/func.sdc $(SETUP) $(MARGINS) \
  $(if $(ECO_ROUNDS),$(ECO_ROUNDS) flow/eco_drvs.tcl flow/eco_rounds_loop.sh flow/eco_route.tcl flow/eco_splice.tcl flow/eco_wires.tcl)
# Release 2.0's repair stage (REPAIR_STAGE, flow/eco_repair.sh) repairs timing after the ECO
# stage's full reroute and routes again only the nets that it changed; the balance stage then
# reads its database. Empty here, so that 1.0's balance key stays as released.
REPAIR_STAGE  ?=
REPAIR_INPUTS = $(B)/5_eco.odb $(REPAIR_STAGE) flow/eco_repair.tcl flow/eco_rounds_loop.sh flow/eco_route.tcl \
  flow/eco_splice.tcl flow/eco_wires.tcl constraints/func.sdc $(SETUP)
BALANCE_SOURCE = $(if $(REPAIR_STAGE),$(B)/5_repair.odb,$(B)/5_eco.odb)
BALANCE_INPUTS = $(BALANCE_SOURCE) $(BALANCE_SCRIPT) constraints/func.sdc $(SETUP) $(BALANCE_EXTRA)
FINAL_INPUTS  = $(B)/5_balance.odb flow/finish.tcl flow/stream.py constraints/func.sdc $(SETUP)
VIEWS_INPUTS  = $(B)/6_final.odb flow/views.tcl constraints/func.sdc constraints/shift.sdc $(SETUP)
CLOCK_REPORT_INPUTS = $(B)/4_cts.odb flow/report_clocks.tcl constraints/func.sdc $(SETUP)

$(eval $(call key_rule,4_cts,$(CLOCK_INPUTS)))
$(eval $(call key_rule,5_route,$(ROUTE_INPUTS)))
$(eval $(call key_rule,5_eco,$(ECO_INPUTS)))
$(eval $(call key_rule,5_repair,$(REPAIR_INPUTS)))
$(eval $(call key_rule,5_balance,$(BALANCE_INPUTS)))
$(eval $(call key_rule,6_final,$(FINAL_INPUTS)))
$(eval $(call key_rule,6_views,$(VIEWS_INPUTS)))
$(eval $(call key_rule,4_clock_reports,$(CLOCK_REPORT_INPUTS)))

CORNERS = SS TT FF

# MEMORY
# Detailed routing peaked at 27 GB at eight threads (R10) and at 25 to 35 GB at 14 (R14), and the
# refit's detailed route was stopped by the machine's memory guard at 27 GB beside a whole sign-off
# run at -j 4 (R10N), on a machine of 47 GB. Each detailed route and each whole sign-off run
# therefore takes one lock in turn, shared by both revisions' build folders. A route or ECO stage
# takes it for its detailed_route only (flow/heavy_lock.tcl), so that its global routing, repair
# and extraction, about 5 GB, overlap the other revision's route. Every wait, take and free of the
# lock is logged in $(HEAVY_LOCK).log with its time (flow/heavy.sh).
HEAVY_LOCK ?= $(dir $(B)).heavy.lock
HEAVY = HEAVY_LOCK=$(HEAVY_LOCK) HEAVY_NAME="$(DESIGN) $(1)" flow/heavy.sh
DRT_LOCKED = env HEAVY_LOCK=$(HEAVY_LOCK) HEAVY_NAME="$(DESIGN) $(1)" \
  $(if $(MARGINS),STAGE_SCRIPT=$(MARGINS) MARGIN_STAGE=$(2),STAGE_SCRIPT=$(2)) $(OPENROAD) flow/heavy_lock.tcl
STAGE_RUN = $(if $(MARGINS),env MARGIN_STAGE=$(1) $(OPENROAD) $(MARGINS),$(OPENROAD) $(1))
SIGNOFF_JOBS ?= 8

# STAGES
cts: $(B)/4_cts.odb clock-reports
$(B)/4_cts.odb: $(B)/4_cts.key
	$(call TIME,4_cts) $(call STAGE_RUN,flow/clock.tcl) > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)
	@grep -E '^clock: (after|balance)|^worst slack|^tns' $(LOGS)/4_cts.log | tail -14

clock-reports: $(B)/reports/4_clocks.done
$(B)/reports/4_clocks.done: $(B)/4_clock_reports.key
	@for corner in $(CORNERS); do \
	  CORNER=$$corner $(OPENROAD) flow/report_clocks.tcl > $(LOGS)/4_clocks_$$corner.log 2>&1 || { tail -20 $(LOGS)/4_clocks_$$corner.log; exit 1; }; \
	  grep -E "^$$corner " $(LOGS)/4_clocks_$$corner.log; \
	done
	@touch $@

route: $(B)/5_route.odb
$(B)/5_route.odb: $(B)/5_route.key
	$(call TIME,5_route) $(call DRT_LOCKED,route,flow/route.tcl) > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)
	@grep -E 'Total overflow|^worst slack|^tns|^route:' $(LOGS)/5_route.log | tail -8

final: $(B)/6_final.odb
$(B)/6_final.odb: $(B)/6_final.key
	$(call TIME,6_final) $(OPENROAD) flow/finish.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)
	@grep -E '^stream:' $(LOGS)/6_final.log

# The global router's last usage, read back from the routed database
congestion-map: $(B)/reports/5_congestion_map.png
$(B)/reports/5_congestion_map.png: $(B)/5_route.odb flow/congestion_map.tcl
	$(OPENROAD) flow/congestion_map.tcl > $(LOGS)/5_congestion_map.log 2>&1 || (tail -20 $(LOGS)/5_congestion_map.log; exit 1)
	@grep -E '^congestion:' $(LOGS)/5_congestion_map.log

# One session for each corner. SS runs first and extracts the SPEF that the others read.
views: $(B)/views/kokopu_srs_FF.lib
$(B)/views/kokopu_srs_FF.lib: $(B)/6_views.key
	@for corner in $(CORNERS); do \
	  CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/6_views_$$corner.log 2>&1 || { tail -20 $(LOGS)/6_views_$$corner.log; exit 1; }; \
	done
	@ls $(B)/views

final-clock-reports: views
	@for corner in $(CORNERS); do \
	  CORNER=$$corner DATABASE=$(B)/6_final.odb SPEF=$(B)/views/kokopu_srs.spef $(OPENROAD) flow/report_clocks.tcl \
	    > $(LOGS)/6_clocks_$$corner.log 2>&1 || { tail -20 $(LOGS)/6_clocks_$$corner.log; exit 1; }; \
	  grep -E "^$$corner " $(LOGS)/6_clocks_$$corner.log; \
	done

# The ECO stage: repairs on the routed database with extracted parasitics, routed incrementally.
# A functional ECO on a released database gives its own inputs and command (overrun.mk).
ECO_STAGE ?= $(if $(ECO_ROUNDS),env HEAVY_LOCK=$(HEAVY_LOCK) HEAVY_NAME="$(DESIGN) eco" MARGINS=$(MARGINS) \
  OPENROAD="$(OPENROAD)" bash $(ECO_ROUNDS),$(call DRT_LOCKED,eco,flow/eco.tcl))
eco: $(B)/5_eco.odb
$(B)/5_eco.odb: $(B)/5_eco.key
	$(call TIME,5_eco) $(ECO_STAGE) > $(LOGS)/5_eco.log 2>&1 || (tail -20 $(LOGS)/5_eco.log; exit 1)
	@grep -E '^eco:|^worst slack|^tns' $(LOGS)/5_eco.log

repair: $(B)/5_repair.odb
$(B)/5_repair.odb: $(B)/5_repair.key
	$(call TIME,5_repair) env START_BUILD=$(B) BUILD_DIR=$(B)/repair HEAVY_LOCK=$(HEAVY_LOCK) HEAVY_NAME="$(DESIGN) repair" \
	  OPENROAD="$(OPENROAD)" bash $(REPAIR_STAGE) > $(LOGS)/5_repair.log 2>&1 || (tail -20 $(LOGS)/5_repair.log; exit 1)
	@grep -E '^eco_repair:|^worst slack|^tns' $(LOGS)/5_repair.log

# Swaps on the routed database that balance core_clk against cfg_clk, with no new wires
balance: $(B)/5_balance.odb
$(B)/5_balance.odb: $(B)/5_balance.key
	$(call TIME,5_balance) env SOURCE_DB=$(BALANCE_SOURCE) $(OPENROAD) $(BALANCE_SCRIPT) > $(LOGS)/5_balance.log 2>&1 || (tail -20 $(LOGS)/5_balance.log; exit 1)
	@grep -E '^balance:|^worst slack|^tns' $(LOGS)/5_balance.log

# PROJECT CHECKS
check-slvt: $(B)/6_final.odb
	$(PYTHON) flow/check_slvt.py $(B)/6_final.v

check-utilization: $(B)/6_final.odb
	DATABASE=$(B)/6_final.odb $(OPENROAD) flow/check_utilization.tcl 2>&1 | grep '^utilization:'; exit $${PIPESTATUS[0]}

scan-shift: $(B)/6_final.odb
	WORK_DIR=$(B)/scan_shift tests/scan_shift.sh $(B)/6_final.v

# Hold at FF on every SRAM input pin, on the routed database and its extracted parasitics
sram-hold: views
	CORNER=FF $(OPENROAD) flow/report_sram_hold.tcl > $(LOGS)/sram_hold_FF.log 2>&1; status=$$?; \
	  grep -E '^(FF|sram_hold:)' $(LOGS)/sram_hold_FF.log; exit $$status

# Mean arrivals of core_clk and cfg_clk at their registers, on the routed database and its
# extracted parasitics, one session a corner
clock-pair: views
	@status=0; \
	for corner in $(CORNERS); do \
	  CORNER=$$corner DATABASE=$(B)/6_final.odb SPEF=$(B)/views/kokopu_srs.spef $(OPENROAD) flow/check_clock_pair.tcl \
	    > $(LOGS)/clock_pair_$$corner.log 2>&1 || status=1; \
	  grep -E "^$$corner +clock_pair " $(LOGS)/clock_pair_$$corner.log || tail -5 $(LOGS)/clock_pair_$$corner.log; \
	done; \
	exit $$status

# Each reset port to the handshake outputs of its domain, with preset and clear arcs timed, on
# the routed database and its extracted parasitics, one session a corner
reset-outputs: views
	@status=0; \
	for corner in $(CORNERS); do \
	  CORNER=$$corner DATABASE=$(B)/6_final.odb SPEF=$(B)/views/kokopu_srs.spef $(OPENROAD) flow/check_reset_outputs.tcl \
	    > $(LOGS)/reset_outputs_$$corner.log 2>&1 || status=1; \
	  grep -E "^$$corner +reset_outputs " $(LOGS)/reset_outputs_$$corner.log || tail -5 $(LOGS)/reset_outputs_$$corner.log; \
	done; \
	exit $$status

four-state: $(B)/1_synth.v
	WORK_DIR=$(B)/four_state_rtl tests/four_state.sh rtl $(RTL_FILES)
	WORK_DIR=$(B)/four_state_netlist tests/four_state.sh netlist $(B)/1_synth.v

# The same on the final netlist, for an ECO, whose netlist no synthesis wrote
four-state-final: $(B)/6_final.odb
	WORK_DIR=$(B)/four_state_final tests/four_state.sh netlist $(B)/6_final.v

BACKEND_CHECKS ?= check-slvt check-utilization scan-shift four-state sram-hold clock-pair full-sweeps
backend-checks:
	@status=0; \
	for check in $(BACKEND_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# PIN COMPARISON
# Every port of the two revisions' final databases, written as a generated document.
STA ?= sta -no_init -exit
.PHONY: pin-comparison pin-comparison-bad views-bad check-utilization-revision-bad
pin-comparison:
	BASE_DB=$(BASE_BUILD)/6_final.odb REFIT_DB=$(NORTH_BUILD)/6_final.odb PIN_TABLE=doc/pin_comparison.rst \
	  $(OPENROAD) flow/compare_pins.tcl 2>&1 | grep -E '^(FAIL|pins:)'; exit $${PIPESTATUS[0]}

# BAD INPUTS
# Each check must fail on a broken copy of its input.
BAD := $(B)/bad
define expect_failure
	@if $(1) > $(BAD)/$(2).log 2>&1; then \
	  cat $(BAD)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; \
	else \
	  grep -E 'FAIL' $(BAD)/$(2).log | head -5; echo "$(2): failed as expected"; \
	fi
endef

# Every LVT cell of the netlist turned SLVT
check-slvt-bad: $(B)/6_final.odb
	@mkdir -p $(BAD)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(B)/6_final.v > $(BAD)/6_final_slvt.v
	$(call expect_failure,$(PYTHON) flow/check_slvt.py $(BAD)/6_final_slvt.v,check-slvt-bad)

# The floorplan, which holds taps and no logic
check-utilization-bad: $(B)/2_floorplan.odb
	@mkdir -p $(BAD)
	$(call expect_failure,DATABASE=$(B)/2_floorplan.odb $(OPENROAD) flow/check_utilization.tcl,check-utilization-bad)

# The base's final database held to the refit's target of 55.5%, which it must miss
check-utilization-revision-bad: $(BASE_BUILD)/6_final.odb
	@mkdir -p $(BAD)
	$(call expect_failure,REVISION=north DATABASE=$(BASE_BUILD)/6_final.odb $(OPENROAD) flow/check_utilization.tcl,check-utilization-revision-bad)

# The first scan flop's SE pin tied low, so it captures its D pin while the chain shifts
scan-shift-bad: $(B)/6_final.odb
	@mkdir -p $(BAD)
	$(PYTHON) -c "import sys; t = open(sys.argv[1]).read(); i = t.index('.SE(', t.index('SDFH')); \
	  j = t.index(')', i); open(sys.argv[2], 'w').write(t[:i] + \".SE(1'b0\" + t[j:])" \
	  $(B)/6_final.v $(BAD)/6_final_se.v
	$(call expect_failure,WORK_DIR=$(BAD)/scan_shift tests/scan_shift.sh $(BAD)/6_final_se.v,scan-shift-bad)

# A hold uncertainty of 100 ps added to the constraints, which no SRAM input can meet
sram-hold-bad: views
	@mkdir -p $(BAD)
	(cat constraints/func.sdc; echo 'set_clock_uncertainty -hold 100 [all_clocks]') > $(BAD)/func_hold.sdc
	$(call expect_failure,CORNER=FF SDC_FILE=$(BAD)/func_hold.sdc $(OPENROAD) flow/report_sram_hold.tcl,sram-hold-bad)

# A source latency of 50 ps on cfg_clk, five times the limit, so that a balanced pair fails too.
# The last line makes sure that the failure is the pair's and not a broken session.
clock-pair-bad: views
	@mkdir -p $(BAD)
	(cat constraints/func.sdc; echo 'set_clock_latency -source 50 [get_clocks cfg_clk]') > $(BAD)/func_cfg_latency.sdc
	$(call expect_failure,CORNER=SS DATABASE=$(B)/6_final.odb SPEF=$(B)/views/kokopu_srs.spef \
	  SDC_FILE=$(BAD)/func_cfg_latency.sdc $(OPENROAD) flow/check_clock_pair.tcl,clock-pair-bad)
	@grep -q '^SS   clock_pair FAIL core_clk' $(BAD)/clock-pair-bad.log || { echo "clock-pair-bad: no pair figure"; exit 1; }

# Reset synchronizers whose asynchronous set and reset are tied off. The broken copy replaces
# the synchronizer among the RTL files in use, release 1.0's or the patched copy of 1.1 and 2.0
# (until R20 it was matched by 1.0's path alone, so under the patched sources the check ran on
# the unbroken file and passed).
RESET_SYNC_RTL = $(filter %/srs_reset_sync.sv,$(RTL_FILES))
four-state-bad:
	@mkdir -p $(BAD)
	@[ "$(words $(RESET_SYNC_RTL))" = 1 ] || { echo "four-state-bad: FAIL no single srs_reset_sync.sv among the RTL files"; exit 1; }
	$(PYTHON) -c "import re, sys; t = open(sys.argv[1]).read(); u = re.sub(r'(\.(?:RESETN|SETN)\s*\()\s*rst_in_n\s*\)', r\"\g<1>1'b1)\", t); \
	  assert u != t, 'no reset pin was tied'; open(sys.argv[2], 'w').write(u)" \
	  $(RESET_SYNC_RTL) $(BAD)/srs_reset_sync.sv
	$(call expect_failure,WORK_DIR=$(BAD)/four_state tests/four_state.sh rtl \
	  $(patsubst $(RESET_SYNC_RTL),$(BAD)/srs_reset_sync.sv,$(RTL_FILES)),four-state-bad)

# A west pin 1 nm higher, a north pin a track short, an east pin in the strip, two north pins
# swapped and one port removed
pin-comparison-bad:
	@mkdir -p $(BAD)
	REFIT_DB=$(NORTH_BUILD)/6_final.odb BROKEN_DB=$(BAD)/6_final_pins.odb $(OPENROAD) flow/break_pins.tcl > $(BAD)/break_pins.log 2>&1
	$(call expect_failure,BASE_DB=$(BASE_BUILD)/6_final.odb REFIT_DB=$(BAD)/6_final_pins.odb PIN_TABLE=$(BAD)/pin_comparison.rst $(OPENROAD) flow/compare_pins.tcl,pin-comparison-bad)

# Each read-back of the views on a broken copy
views-bad: views
	@mkdir -p $(BAD)
	$(call expect_failure,VIEW_STEP=liberty CORNER=SS MODEL_FILE=$(B)/views/kokopu_srs_TT.lib $(STA) flow/views.tcl,views-liberty-bad)
	sed -e '/^  PIN irq$$/,/^  END irq$$/d' -e 's/^  OBS$$/  OBS\n    LAYER M8 ;\n     RECT  0 0 10 10 ;/' $(B)/views/kokopu_srs.lef > $(BAD)/kokopu_srs.lef
	$(call expect_failure,VIEW_STEP=lef CORNER=SS LEF_FILE=$(BAD)/kokopu_srs.lef $(OPENROAD) flow/views.tcl,views-lef-bad)
	head -c 50000000 $(B)/views/kokopu_srs.gds > $(BAD)/kokopu_srs.gds
	$(call expect_failure,VIEW_STEP=gds CORNER=SS GDS_FILE=$(BAD)/kokopu_srs.gds $(OPENROAD) flow/views.tcl,views-gds-bad)
	sed 's/^set_clock_uncertainty -setup 33.0000 core_clk$$/set_clock_uncertainty -setup 20.0000 core_clk/' $(B)/views/kokopu_srs_func.sdc > $(BAD)/kokopu_srs_func.sdc
	$(call expect_failure,VIEW_STEP=netlist VIEW_MODE=func CORNER=SS SDC_FILE=$(BAD)/kokopu_srs_func.sdc $(STA) flow/views.tcl,views-sdc-bad)
	awk '/^\*D_NET/ && !done && ++seen == 100 {skip = 1} skip && /^\*END/ {skip = 0; done = 1; next} !skip' $(B)/views/kokopu_srs_SS.spef > $(BAD)/kokopu_srs_SS.spef
	$(call expect_failure,VIEW_STEP=netlist VIEW_MODE=func CORNER=SS SPEF_FILE=$(BAD)/kokopu_srs_SS.spef $(STA) flow/views.tcl,views-spef-bad)

# The reset paths timed without preset and clear arcs, which leaves every output without a path,
# and step_in_ready's output delay raised to 1,100 ps, which leaves it 11 ps of its period
reset-outputs-bad: views
	@mkdir -p $(BAD)
	$(call expect_failure,CORNER=SS DATABASE=$(B)/6_final.odb SPEF=$(B)/views/kokopu_srs.spef PRESET_CLEAR_ARCS=0 \
	  $(OPENROAD) flow/check_reset_outputs.tcl,reset-outputs-arcs-bad)
	@grep -q 'no timed path' $(BAD)/reset-outputs-arcs-bad.log || { echo "reset-outputs-arcs-bad: no missing path named"; exit 1; }
	(cat constraints/func.sdc; echo 'set_output_delay -clock core_clk -max 1100 [get_ports step_in_ready]') > $(BAD)/func_reset_outputs.sdc
	$(call expect_failure,CORNER=SS DATABASE=$(B)/6_final.odb SPEF=$(B)/views/kokopu_srs.spef SDC_FILE=$(BAD)/func_reset_outputs.sdc \
	  $(OPENROAD) flow/check_reset_outputs.tcl,reset-outputs-bound-bad)
	@grep -q 'FAIL core_rst_n to step_in_ready' $(BAD)/reset-outputs-bound-bad.log || { echo "reset-outputs-bound-bad: step_in_ready not named"; exit 1; }

backend-checks-bad:
	@status=0; \
	for check in check-slvt-bad check-utilization-bad scan-shift-bad four-state-bad sram-hold-bad clock-pair-bad views-bad; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# SIGN-OFF
# One revision: every stage to GDS, then the sign-off command, which reads the synthesized
# netlist, the final database and the GDS only. The views, reports and the project's own checks
# run beside it, since they read the same final database and write only their own files (they
# took 38 minutes after the sign-off run in R17bN). The five worst setup and hold paths of its
# reports by unit follow it. Every check runs, and any failure fails the target.
SIGNOFF_STAGES ?= final views final-clock-reports congestion-map
signoff-design: final
	@status=0; \
	$(call HEAVY,signoff) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 & \
	signoff_run=$$!; \
	$(MAKE) --no-print-directory $(SIGNOFF_STAGES) || status=1; \
	$(MAKE) --no-print-directory backend-checks || status=1; \
	wait $$signoff_run || status=1; \
	tail -n 1 $(LOGS)/signoff.log; \
	$(PYTHON) flow/worst_paths.py build/signoff/$(DESIGN) > $(B)/reports/worst_paths.rst || status=1; \
	exit $$status

# BOTH REVISIONS
# From a clean checkout, make signoff-1.0 builds both revisions of release 1.0 side by side, each in its own build
# folder and make, with the heavy steps taking the lock in turn. The refit's sign-off run holds
# it to the base's final database ([frozen] in its configuration), so it starts once the base's
# stages are done. The pin comparison and the refit's utilization target on the base close it.
BASE_MAKE  = $(MAKE) --no-print-directory DESIGN=kokopu_srs BUILD_DIR=$(BASE_BUILD) REVISION=base
NORTH_MAKE = $(MAKE) --no-print-directory DESIGN=kokopu_srs_north BUILD_DIR=$(NORTH_BUILD) REVISION=north
.PHONY: signoff-1.0 signoff-base signoff-north signoff-design revisions-compared

signoff-1.0:
	@rm -f $(BASE_BUILD).stages $(BASE_BUILD).placed
	@status=0; \
	$(MAKE) --no-print-directory --jobs=2 --output-sync=line signoff-base signoff-north || status=1; \
	$(NORTH_MAKE) revisions-compared || status=1; \
	exit $$status

signoff-base:
	@status=0; \
	$(BASE_MAKE) $(BASE_BUILD)/3_place.odb || status=1; \
	echo $$status > $(BASE_BUILD).placed; \
	[ $$status = 0 ] && $(BASE_MAKE) final views final-clock-reports congestion-map || status=1; \
	echo $$status > $(BASE_BUILD).stages; \
	[ $$status = 0 ] && $(BASE_MAKE) signoff-design

signoff-north:
	$(NORTH_MAKE) $(NORTH_BUILD)/2_floorplan.odb
	@until [ -f $(BASE_BUILD).placed ]; do sleep 30; done; \
	[ "$$(cat $(BASE_BUILD).placed)" = 0 ] || { echo "signoff-north: the base's placement failed"; exit 1; }
	$(NORTH_MAKE) final views final-clock-reports congestion-map
	@until [ -f $(BASE_BUILD).stages ]; do sleep 30; done; \
	[ "$$(cat $(BASE_BUILD).stages)" = 0 ] || { echo "signoff-north: the base's stages failed"; exit 1; }
	$(NORTH_MAKE) signoff-design

revisions-compared:
	@status=0; \
	for check in pin-comparison pin-comparison-bad check-utilization-revision-bad; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
