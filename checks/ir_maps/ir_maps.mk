# ============================================================================
# ir_maps.mk    per-rail IR drop maps of both levels
# ============================================================================

IR_MAPS_SCRIPT    := checks/ir_maps/ir_maps.py
IR_MAPS_SLICE_RUN ?= build/signoff/fcv_slice
IR_MAPS_TOP_RUN   ?= build/signoff/fcv_top
IR_MAPS_STAGE     ?= before
IR_MAPS_OUT       ?= runs
IR_MAPS_BUILD     := build/ir_maps

# Empty takes the supply of the signoff run; a figure in V serves a folder
# that holds the voltage files of another analysis
IR_MAPS_SUPPLY    ?=

.PHONY: ir-maps ir-maps-bad

# ---------------------------------------------------------------- maps
# Each level's map is drawn from the voltage files, die and supply of its
# last signoff run, so the ir check must have run in that folder.
ir-maps:
	python3 $(IR_MAPS_SCRIPT) --level fcv_slice --run $(IR_MAPS_SLICE_RUN) $(if $(IR_MAPS_SUPPLY),--supply $(IR_MAPS_SUPPLY)) \
	  --limits signoff/fcv_slice.limits.toml --out '$(IR_MAPS_OUT)/ir_fcv_slice_{rail}_$(IR_MAPS_STAGE).png'
	python3 $(IR_MAPS_SCRIPT) --level fcv_top --run $(IR_MAPS_TOP_RUN) $(if $(IR_MAPS_SUPPLY),--supply $(IR_MAPS_SUPPLY)) \
	  --limits signoff/fcv_top.limits.toml --out '$(IR_MAPS_OUT)/ir_fcv_top_{rail}_$(IR_MAPS_STAGE).png'

# ---------------------------------------------------------------- bad inputs
# The good VDD file of the empty-rail case must pass, so each failure below
# comes from its own fault and not from the case's layout.
IR_MAPS_CASES := tests/cases/ir_maps
IR_MAPS_BAD    = python3 $(IR_MAPS_SCRIPT) --level fcv_slice --run $(IR_MAPS_CASES)_$(1) \
                 --limits signoff/fcv_slice.limits.toml --supply 0.7 --out '$(IR_MAPS_BUILD)/bad/$(1)_{rail}.png'

ir-maps-bad:
	mkdir -p $(IR_MAPS_BUILD)/bad
	$(call IR_MAPS_BAD,empty_rail) --rails VDD
	! $(call IR_MAPS_BAD,truncated) 2> $(IR_MAPS_BUILD)/bad/truncated.log
	grep -q "VDD.voltage.csv: last line has no line end" $(IR_MAPS_BUILD)/bad/truncated.log || { cat $(IR_MAPS_BUILD)/bad/truncated.log; exit 1; }
	! $(call IR_MAPS_BAD,garbled) 2> $(IR_MAPS_BUILD)/bad/garbled.log
	grep -q "VDD.voltage.csv line 13: unparsed line" $(IR_MAPS_BUILD)/bad/garbled.log || { cat $(IR_MAPS_BUILD)/bad/garbled.log; exit 1; }
	! $(call IR_MAPS_BAD,empty_rail) 2> $(IR_MAPS_BUILD)/bad/empty_rail.log
	grep -q "rail VSS has no data" $(IR_MAPS_BUILD)/bad/empty_rail.log || { cat $(IR_MAPS_BUILD)/bad/empty_rail.log; exit 1; }
	@echo "ir-maps-bad: every bad voltage file was refused"
