# SPARE CELLS
.PHONY: check-spares check-spares-bad spare-map

# The refit's placement copies the base's list into its own build folder, so each revision is
# checked against the list in its build folder unless SPARE_LIST names another. SPARE_LIST is
# not set here, since the placement of a base chooses the list when it finds none.
SPARE_CHECK_LIST = $(or $(SPARE_LIST),$(B)/spares.txt)

check-spares: $(B)/6_final.odb
	@mkdir -p $(LOGS)
	DATABASE=$(B)/6_final.odb SPARE_LIST=$(SPARE_CHECK_LIST) $(OPENROAD) flow/check_spares.tcl 2>&1 \
	  | tee $(LOGS)/check_spares.log | grep '^spares:'; exit $${PIPESTATUS[0]}

# One group removed with its tie net, and one spare flop's SE pin left open. The last line of
# each makes sure that the failure is the broken spare's.
SPARE_BAD_GROUP ?= spare_g050
SPARE_BAD_FLOP  ?= spare_g050_flop1
check-spares-bad: $(B)/6_final.odb
	@mkdir -p $(BAD)
	DATABASE=$(B)/6_final.odb BROKEN_DIR=$(BAD) SPARE_GROUP=$(SPARE_BAD_GROUP) SPARE_FLOP=$(SPARE_BAD_FLOP) \
	  $(OPENROAD) flow/break_spares.tcl > $(BAD)/break_spares.log 2>&1 || { tail -5 $(BAD)/break_spares.log; exit 1; }
	$(call expect_failure,DATABASE=$(BAD)/spares_no_group.odb SPARE_LIST=$(SPARE_CHECK_LIST) \
	  $(OPENROAD) flow/check_spares.tcl,check-spares-group-bad)
	@grep -Eq '^spares: FAIL group $(SPARE_BAD_GROUP) lacks ([0-9]+) of \1 cells' $(BAD)/check-spares-group-bad.log \
	  || { echo "check-spares-group-bad: the removed group was not reported"; exit 1; }
	$(call expect_failure,DATABASE=$(BAD)/spares_se_open.odb SPARE_LIST=$(SPARE_CHECK_LIST) \
	  $(OPENROAD) flow/check_spares.tcl,check-spares-se-bad)
	@grep -q '^spares: FAIL tie $(SPARE_BAD_FLOP)/SE is unconnected' $(BAD)/check-spares-se-bad.log \
	  || { echo "check-spares-se-bad: the open SE pin was not reported"; exit 1; }

spare-map: $(B)/reports/spare_map.png
$(B)/reports/spare_map.png: $(B)/6_final.odb flow/image_spares.tcl
	@mkdir -p $(LOGS)
	DATABASE=$(B)/6_final.odb IMAGE=$@ $(OPENROAD) flow/image_spares.tcl > $(LOGS)/spare_map.log 2>&1 \
	  || { tail -20 $(LOGS)/spare_map.log; exit 1; }
	@grep '^image_spares:' $(LOGS)/spare_map.log
