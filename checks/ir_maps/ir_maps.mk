# ============================================================================
# ir_maps.mk    per-rail IR drop maps of both levels
# ============================================================================

IR_MAPS_SCRIPT    := checks/ir_maps/ir_maps.py
IR_MAPS_SLICE_RUN ?= build/signoff/fcv_slice
IR_MAPS_TOP_RUN   ?= build/signoff/fcv_top
IR_MAPS_STAGE     ?= after
IR_MAPS_OUT       ?= runs
IR_MAPS_BUILD     := build/ir_maps

# Empty takes the supply of the signoff run; a figure in V serves a folder
# that holds the voltage files of another analysis
IR_MAPS_SUPPLY    ?=

# Empty draws each level to its own limit. IR_MAPS_REFERENCE names an
# earlier stage whose hot spot thresholds the maps of this stage are judged
# by, so the after maps count spots above the same drop. By default the
# maps are the after stage of the hot-spot work, judged by the committed
# before maps (IR_MAPS_STAGE=before IR_MAPS_REFERENCE= draws those again).
IR_MAPS_SCALE_PCT ?=
IR_MAPS_REFERENCE ?= before

# The block's limit of 3% per rail holds at 1.25 times the virus power
IR_COMBINED_LIMIT_PCT := 3.0
IR_COMBINED_FACTOR    := 1.25

.PHONY: ir-maps ir-maps-bad ir-combined

# ---------------------------------------------------------------- maps
# Each level's map is drawn from the voltage files, die and supply of its
# last signoff run, so the ir check must have run in that folder.
IR_MAPS_LEVEL = python3 $(IR_MAPS_SCRIPT) maps --level $(1) --run $(2) $(if $(IR_MAPS_SUPPLY),--supply $(IR_MAPS_SUPPLY)) \
  $(if $(IR_MAPS_SCALE_PCT),--scale-pct $(IR_MAPS_SCALE_PCT)) --limits signoff/$(1).limits.toml \
  --out '$(IR_MAPS_OUT)/ir_$(1)_{rail}_$(IR_MAPS_STAGE).png' --report $(IR_MAPS_OUT)/ir_$(1)_hot_spots_$(IR_MAPS_STAGE).txt \
  $(if $(IR_MAPS_REFERENCE),--reference $(IR_MAPS_OUT)/ir_$(1)_hot_spots_$(IR_MAPS_REFERENCE).txt)

ir-maps:
	$(call IR_MAPS_LEVEL,fcv_slice,$(IR_MAPS_SLICE_RUN))
	$(call IR_MAPS_LEVEL,fcv_top,$(IR_MAPS_TOP_RUN))

# ---------------------------------------------------------------- combined drop
# The drops of the two levels add, so the worst of each rail at both levels
# is summed and scaled from virus power to the limit's power.
ir-combined:
	python3 $(IR_MAPS_SCRIPT) combined --slice-run $(IR_MAPS_SLICE_RUN) --top-run $(IR_MAPS_TOP_RUN) \
	  $(if $(IR_MAPS_SUPPLY),--supply $(IR_MAPS_SUPPLY)) --factor $(IR_COMBINED_FACTOR) \
	  --limit-pct $(IR_COMBINED_LIMIT_PCT) --report $(IR_MAPS_OUT)/ir_combined_$(IR_MAPS_STAGE).txt

# ---------------------------------------------------------------- bad inputs
# The good VDD file of the empty-rail case must pass, so each failure below
# comes from its own fault and not from the case's layout. In the combined
# case VSS passes and VDD is over only once both levels are added.
IR_MAPS_CASES := tests/cases/ir_maps
IR_MAPS_BAD    = python3 $(IR_MAPS_SCRIPT) maps --level fcv_slice --run $(IR_MAPS_CASES)_$(1) \
                 --limits signoff/fcv_slice.limits.toml --supply 0.7 --out '$(IR_MAPS_BUILD)/bad/$(1)_{rail}.png'
IR_COMBINED_BAD = python3 $(IR_MAPS_SCRIPT) combined --slice-run tests/cases/ir_combined_over/fcv_slice \
                  --top-run tests/cases/ir_combined_over/fcv_top --supply 0.7 --factor $(IR_COMBINED_FACTOR) \
                  --limit-pct $(IR_COMBINED_LIMIT_PCT)

ir-maps-bad:
	mkdir -p $(IR_MAPS_BUILD)/bad
	$(call IR_MAPS_BAD,empty_rail) --rails VDD
	! $(call IR_MAPS_BAD,truncated) 2> $(IR_MAPS_BUILD)/bad/truncated.log
	grep -q "VDD.voltage.csv: last line has no line end" $(IR_MAPS_BUILD)/bad/truncated.log || { cat $(IR_MAPS_BUILD)/bad/truncated.log; exit 1; }
	! $(call IR_MAPS_BAD,garbled) 2> $(IR_MAPS_BUILD)/bad/garbled.log
	grep -q "VDD.voltage.csv line 13: unparsed line" $(IR_MAPS_BUILD)/bad/garbled.log || { cat $(IR_MAPS_BUILD)/bad/garbled.log; exit 1; }
	! $(call IR_MAPS_BAD,empty_rail) 2> $(IR_MAPS_BUILD)/bad/empty_rail.log
	grep -q "rail VSS has no data" $(IR_MAPS_BUILD)/bad/empty_rail.log || { cat $(IR_MAPS_BUILD)/bad/empty_rail.log; exit 1; }
	$(IR_COMBINED_BAD) --rails VSS
	! $(IR_COMBINED_BAD) > $(IR_MAPS_BUILD)/bad/combined_over.log 2>&1
	grep -q "^VDD: .*: over$$" $(IR_MAPS_BUILD)/bad/combined_over.log || { cat $(IR_MAPS_BUILD)/bad/combined_over.log; exit 1; }
	grep -q "combined drop over 3% on VDD$$" $(IR_MAPS_BUILD)/bad/combined_over.log || { cat $(IR_MAPS_BUILD)/bad/combined_over.log; exit 1; }
	@echo "ir-maps-bad: every bad voltage file and the combined drop over the limit were refused"
