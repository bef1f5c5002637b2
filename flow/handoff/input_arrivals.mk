# ============================================================================
# input_arrivals.mk    earliest arrivals at the slice inputs (hold budget)
# ============================================================================

# Flat sessions of both levels at FF, one a mode, on the final netlists and
# parasitics that flat timing reads (checks/flat_timing/flat_timing.mk),
# and sessions of the top with the slice's fast Liberty view that the top
# was built on, which time the slice pins themselves. The integration
# notes' table of the slice's hold budget (section 2) is taken from their
# reports.
ARRIVALS_BUILD   ?= build/input_arrivals
ARRIVALS_MODES    = func shift
ARRIVALS_TARGETS  = $(addprefix input-arrivals-,$(ARRIVALS_MODES)) $(addprefix input-pin-arrivals-,$(ARRIVALS_MODES))

.PHONY: input-arrivals input-arrivals-bad $(ARRIVALS_TARGETS)

input-arrivals:
	$(MAKE) --no-print-directory -j4 -k -Otarget $(ARRIVALS_TARGETS)

$(addprefix input-arrivals-,$(ARRIVALS_MODES)): input-arrivals-%:
	mkdir -p $(ARRIVALS_BUILD)/$*
	$(FLAT_ENV) FLAT_MODE=$* FLAT_CORNER=FF FLAT_SDC=$(call flat_sdc,$*-FF) \
	  ARRIVALS_OUT=$(ARRIVALS_BUILD)/$*/input_arrivals.txt \
	  sta -no_splash -exit -threads 2 flow/handoff/input_arrivals.tcl > $(ARRIVALS_BUILD)/$*/session.log 2>&1; \
	  status=$$?; cat $(ARRIVALS_BUILD)/$*/input_arrivals.txt 2>/dev/null || tail -20 $(ARRIVALS_BUILD)/$*/session.log; exit $$status

# Each reads the slice register means of the flat session of its mode
$(addprefix input-pin-arrivals-,$(ARRIVALS_MODES)): input-pin-arrivals-%: input-arrivals-%
	mkdir -p $(ARRIVALS_BUILD)/pin_$*
	$(FLAT_ENV) FLAT_MODE=$* FLAT_CORNER=FF FLAT_SDC=$(call flat_sdc,$*-FF) \
	  ARRIVALS_SLICE_LIB=$(TOP_VIEWS)/fcv_slice_fast.lib ARRIVALS_MEANS=$(ARRIVALS_BUILD)/$*/slice_means.txt ARRIVALS_OUT=$(ARRIVALS_BUILD)/pin_$*/input_pin_arrivals.txt \
	  sta -no_splash -exit -threads 2 flow/handoff/input_pin_arrivals.tcl > $(ARRIVALS_BUILD)/pin_$*/session.log 2>&1; \
	  status=$$?; cat $(ARRIVALS_BUILD)/pin_$*/input_pin_arrivals.txt 2>/dev/null || tail -20 $(ARRIVALS_BUILD)/pin_$*/session.log; exit $$status

# A missing slice SPEF, and missing register means, must fail before
# anything is read
input-arrivals-bad:
	mkdir -p $(ARRIVALS_BUILD)/bad
	! $(FLAT_ENV) FLAT_SLICE_SPEF=$(ARRIVALS_BUILD)/bad/absent.spef FLAT_MODE=func FLAT_CORNER=FF \
	  FLAT_SDC=constraints/fcv_top.sdc ARRIVALS_OUT=$(ARRIVALS_BUILD)/bad/input_arrivals.txt \
	  sta -no_splash -exit -threads 2 flow/handoff/input_arrivals.tcl > $(ARRIVALS_BUILD)/bad/session.log 2>&1
	grep -q "^FAIL  missing input $(ARRIVALS_BUILD)/bad/absent.spef" $(ARRIVALS_BUILD)/bad/input_arrivals.txt
	! $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=FF FLAT_SDC=constraints/fcv_top.sdc \
	  ARRIVALS_SLICE_LIB=$(TOP_VIEWS)/fcv_slice_fast.lib ARRIVALS_MEANS=$(ARRIVALS_BUILD)/bad/absent_means.txt \
	  ARRIVALS_OUT=$(ARRIVALS_BUILD)/bad/input_pin_arrivals.txt \
	  sta -no_splash -exit -threads 2 flow/handoff/input_pin_arrivals.tcl > $(ARRIVALS_BUILD)/bad/pin_session.log 2>&1
	grep -q "^FAIL  missing input $(ARRIVALS_BUILD)/bad/absent_means.txt" $(ARRIVALS_BUILD)/bad/input_pin_arrivals.txt
	@echo "input-arrivals-bad: a missing slice SPEF and missing register means fail the sessions"
