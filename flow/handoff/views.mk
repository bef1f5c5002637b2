# ============================================================================
# views.mk    hand-off views of the slice and the top
# ============================================================================

VIEWS_BUILD    ?= build/views
VIEWS_THREADS  ?= 2
VIEWS_OPENROAD  = openroad -no_init -exit -threads $(VIEWS_THREADS)

# ---------------------------------------------------------------- levels
# Each level's final database, the SDC of each mode, and the views of the
# hardened blocks that it places. The top reads the slice views that it was
# built on, which its sign-off configuration names too.
VIEWS_fcv_slice_RESULTS    = $(SLICE_RESULTS)
VIEWS_fcv_slice_SDC_func   = constraints/fcv_slice.sdc
VIEWS_fcv_slice_SDC_shift  = constraints/fcv_slice_shift.sdc
VIEWS_fcv_slice_CLOCKS     = func clk shift clk
VIEWS_fcv_slice_MACRO_LIBS =
VIEWS_fcv_slice_MACRO_LEFS =

VIEWS_fcv_top_RESULTS      = $(TOP_METAL)
VIEWS_fcv_top_SDC_func     = constraints/fcv_top.sdc
VIEWS_fcv_top_SDC_shift    = constraints/fcv_top_shift.sdc
VIEWS_fcv_top_CLOCKS       = func clk,pclk shift clk,pclk
VIEWS_fcv_top_MACRO_LIBS   = $(TOP_VIEWS)/fcv_slice_%s.lib
VIEWS_fcv_top_MACRO_LEFS   = $(TOP_VIEWS)/fcv_slice.lef

VIEWS_LEVELS  = fcv_slice fcv_top
VIEWS_CORNERS = slow typical fast

VIEWS_TARGETS = $(addprefix views-,$(VIEWS_LEVELS))
VIEWS_CHECKS  = $(addprefix views-check-,$(VIEWS_LEVELS))

.PHONY: views views-bad $(VIEWS_TARGETS) $(VIEWS_CHECKS)

# The top's Liberty rests on the slice views that the top was built on,
# which must be the slice's hand-off views
views: $(VIEWS_TARGETS)
	cmp $(TOP_VIEWS)/fcv_slice.lef $(VIEWS_BUILD)/fcv_slice/fcv_slice.lef
	for corner in $(VIEWS_CORNERS); do \
	  cmp $(TOP_VIEWS)/fcv_slice_$$corner.lib $(VIEWS_BUILD)/fcv_slice/fcv_slice_$$corner.lib || exit 1; \
	done
	@echo "views: the top was built on the slice's hand-off views"

# ---------------------------------------------------------------- one level
# GDS and netlist are copies. Each corner's session extracts that corner's
# SPEF and writes its Liberty, the slow one the LEF too, and each mode's
# session writes the mode's SDC as read on the layout. A missing final file
# or block view stops the target before any session starts.
$(VIEWS_TARGETS): views-%:
	for file in $(addprefix $(VIEWS_$*_RESULTS)/6_final.,odb gds v) \
	            $(foreach corner,$(VIEWS_CORNERS),$(foreach lib,$(VIEWS_$*_MACRO_LIBS),$(subst %s,$(corner),$(lib)))) \
	            $(VIEWS_$*_MACRO_LEFS); do \
	  [ -f $$file ] || { echo "views-$*: missing $$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_BUILD)/$*
	mkdir -p $(VIEWS_BUILD)/$*/logs
	cp $(VIEWS_$*_RESULTS)/6_final.gds $(VIEWS_BUILD)/$*/$*.gds
	cp $(VIEWS_$*_RESULTS)/6_final.v $(VIEWS_BUILD)/$*/$*.v
	for corner in $(VIEWS_CORNERS); do \
	  start=$$(date +%s); \
	  VIEWS_LEVEL=$* VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_BUILD)/$* \
	  VIEWS_ODB=$(VIEWS_$*_RESULTS)/6_final.odb VIEWS_SDC=$(VIEWS_$*_SDC_func) \
	  VIEWS_MACRO_LIBS="$(VIEWS_$*_MACRO_LIBS)" \
	  $(VIEWS_OPENROAD) flow/handoff/views.tcl > $(VIEWS_BUILD)/$*/logs/$$corner.log 2>&1 \
	  || { tail -20 $(VIEWS_BUILD)/$*/logs/$$corner.log; exit 1; }; \
	  echo "views-$*: $$corner corner in $$(( $$(date +%s) - start )) s"; \
	done
	for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(VIEWS_$*_SDC_func) || echo $(VIEWS_$*_SDC_shift)); \
	  VIEWS_LEVEL=$* VIEWS_CORNER=slow VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS_BUILD)/$* \
	  VIEWS_ODB=$(VIEWS_$*_RESULTS)/6_final.odb VIEWS_SDC=$$sdc \
	  VIEWS_MACRO_LIBS="$(VIEWS_$*_MACRO_LIBS)" \
	  $(VIEWS_OPENROAD) flow/handoff/views.tcl > $(VIEWS_BUILD)/$*/logs/$$mode.log 2>&1 \
	  || { tail -20 $(VIEWS_BUILD)/$*/logs/$$mode.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory views-check-$*

# ---------------------------------------------------------------- read back
# The netlist, the LEF read by OpenROAD and each Liberty read by OpenSTA must
# give the same ports, and the SPEF and mode SDC files must read without a
# warning. The kit's own Liberty warnings (STA-1212) are the only ones let
# through.
VIEWS_CHECK_DIR ?= $(VIEWS_BUILD)/$*

$(VIEWS_CHECKS): views-check-%:
	VIEWS_LEVEL=$* VIEWS_DIR=$(VIEWS_CHECK_DIR) \
	VIEWS_MACRO_LIBS="$(VIEWS_$*_MACRO_LIBS)" VIEWS_MACRO_LEFS="$(VIEWS_$*_MACRO_LEFS)" \
	VIEWS_MODE_CLOCKS="$(VIEWS_$*_CLOCKS)" \
	$(VIEWS_OPENROAD) flow/handoff/views_check.tcl > $(VIEWS_CHECK_DIR)/check.log 2>&1; \
	status=$$?; \
	grep -E "^(netlist|LEF|$*_|VIEWS)" $(VIEWS_CHECK_DIR)/check.log; \
	if grep -E "^\[(WARNING|ERROR)" $(VIEWS_CHECK_DIR)/check.log | grep -v "STA-1212"; then \
	  echo "views-check-$*: FAIL, warnings above"; exit 1; \
	fi; \
	[ $$status -eq 0 ] && grep -q "^VIEWS PASS $*" $(VIEWS_CHECK_DIR)/check.log

# ---------------------------------------------------------------- bad inputs
# A slice LEF that lost one pin must fail the read-back, and a level whose
# final database is missing must fail before any session starts.
VIEWS_BAD = $(VIEWS_BUILD)/bad

views-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/fcv_slice
	cp $(VIEWS_BUILD)/fcv_slice/fcv_slice* $(VIEWS_BAD)/fcv_slice/
	sed -f tests/cases/views_lef_pin_dropped.sed $(VIEWS_BUILD)/fcv_slice/fcv_slice.lef > $(VIEWS_BAD)/fcv_slice/fcv_slice.lef
	! $(MAKE) --no-print-directory views-check-fcv_slice VIEWS_CHECK_DIR=$(VIEWS_BAD)/fcv_slice > $(VIEWS_BAD)/pin_dropped.log 2>&1
	grep "^VIEWS FAIL fcv_slice.lef lacks port flag_ready$$" $(VIEWS_BAD)/pin_dropped.log
	! $(MAKE) --no-print-directory views-fcv_slice SLICE_WORK=$(CURDIR)/$(VIEWS_BAD)/absent \
	  VIEWS_BUILD=$(VIEWS_BAD) > $(VIEWS_BAD)/missing_final.log 2>&1
	grep "^views-fcv_slice: missing .*/absent/results/asap7/fcv_slice/base/6_final.odb$$" $(VIEWS_BAD)/missing_final.log
	@echo "views-bad: both bad inputs failed as expected"
