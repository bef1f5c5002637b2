# ============================================================================
# flat_timing.mk    flat timing of both levels in every mode and corner
# ============================================================================

FLAT_WORK          ?= build/flat_timing
FLAT_TOP_NETLIST   ?= build/top_flow/results/asap7/fcv_top/metal/6_final.v
FLAT_SLICE_NETLIST ?= build/fcv_slice/results/asap7/fcv_slice/base/6_final.v
FLAT_TOP_SPEF      ?= build/top_flow/results/asap7/fcv_top/metal/6_final.spef
FLAT_SLICE_SPEF    ?= build/fcv_slice/results/asap7/fcv_slice/base/6_final.spef

# FLAT_SPEF = 0 times the netlists without parasitics. It serves development
# only, and every summary of such a run says so.
FLAT_SPEF          ?= 1

FLAT_SESSIONS = func-SS func-FF shift-SS shift-FF
FLAT_TARGETS  = $(addprefix flat-timing-,$(FLAT_SESSIONS))

# Two sessions of two threads each run at a time
FLAT_STA = sta -no_splash -exit -threads 2 checks/flat_timing/flat_timing.tcl
FLAT_ENV = FLAT_LIBRARY_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM FLAT_SPEF=$(FLAT_SPEF) \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
           FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF)

flat_mode   = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))
flat_sdc    = $(if $(filter func,$(call flat_mode,$(1))),constraints/fcv_top.sdc,constraints/fcv_top_shift.sdc)

.PHONY: flat-timing flat-timing-bad $(FLAT_TARGETS)

# ---------------------------------------------------------------- sessions
# Every session runs even when an earlier one fails
flat-timing:
	$(MAKE) --no-print-directory -j2 -k -Otarget $(FLAT_TARGETS)

$(FLAT_TARGETS): flat-timing-%:
	mkdir -p $(FLAT_WORK)/$*
	$(FLAT_ENV) FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_SDC=$(call flat_sdc,$*) FLAT_OUT=$(FLAT_WORK)/$* \
	  $(FLAT_STA) > $(FLAT_WORK)/$*/session.log 2>&1; \
	  status=$$?; cat $(FLAT_WORK)/$*/summary.txt 2>/dev/null || tail -20 $(FLAT_WORK)/$*/session.log; exit $$status

# ---------------------------------------------------------------- bad inputs
# A clock with 300 ps left must fail on setup, a missing slice SPEF must
# fail before anything is read, a slowed slice must fail the balance, and
# a spare flip-flop whose clock no tie cell drives must fail as unclocked
FLAT_BAD = $(FLAT_WORK)/bad

flat-timing-bad:
	mkdir -p $(FLAT_BAD)
	! $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_timing_tight_clock.sdc \
	  FLAT_OUT=$(FLAT_BAD)/tight_clock $(FLAT_STA) > $(FLAT_BAD)/tight_clock.log 2>&1
	grep -q "^FAIL  setup slack -" $(FLAT_BAD)/tight_clock/summary.txt
	! $(FLAT_ENV) FLAT_SPEF=1 FLAT_SLICE_SPEF=$(FLAT_BAD)/absent.spef FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_SDC=constraints/fcv_top.sdc FLAT_OUT=$(FLAT_BAD)/missing_spef $(FLAT_STA) > $(FLAT_BAD)/missing_spef.log 2>&1
	grep -q "^FAIL  missing input $(FLAT_BAD)/absent.spef" $(FLAT_BAD)/missing_spef/summary.txt
	! $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_timing_late_slice.sdc \
	  FLAT_OUT=$(FLAT_BAD)/late_slice $(FLAT_STA) > $(FLAT_BAD)/late_slice.log 2>&1
	grep -q "^FAIL  registers of u_slice_0 on clk lie .* (target 11)" $(FLAT_BAD)/late_slice/summary.txt
	sed -f tests/cases/flat_timing_spare_clock.sed $(FLAT_SLICE_NETLIST) > $(FLAT_BAD)/slice_spare_clock.v
	! $(FLAT_ENV) FLAT_SLICE_NETLIST=$(FLAT_BAD)/slice_spare_clock.v FLAT_MODE=func FLAT_CORNER=FF \
	  FLAT_SDC=constraints/fcv_top.sdc FLAT_OUT=$(FLAT_BAD)/spare_clock $(FLAT_STA) > $(FLAT_BAD)/spare_clock.log 2>&1
	grep -q "^FAIL  8 registers receive no propagated clock" $(FLAT_BAD)/spare_clock/summary.txt
	@echo "flat-timing-bad: every bad input failed as expected"
