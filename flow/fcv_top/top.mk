# ============================================================================
# top.mk    fcv_top abstract, floorplan, placement and IR targets
# ============================================================================

TOP_FLOW        := flow/fcv_top
TOP_BUILD       := build/top_flow
TOP_VIEWS       ?= $(TOP_BUILD)/slice_abstract
TOP_SLICE_ODB   ?= build/fcv_slice/results/asap7/fcv_slice/base/3_place.odb
TOP_SLICE_SPEF  ?=
TOP_SLICE_SDC   ?= constraints/fcv_slice.sdc
TOP_THREADS     ?= 4
TOP_RESULTS     := $(TOP_BUILD)/results/asap7/fcv_top/base
TOP_SYNTH_STAT  := $(TOP_BUILD)/reports/asap7/fcv_top/base/synth_stat.txt
TOP_PLAN        := $(TOP_BUILD)/floorplan
TOP_SOURCES     := $(TOP_PLAN)/power_sources.toml
TOP_SOURCES_COMMITTED ?= signoff/fcv_top.sources.toml
TOP_OPENROAD    := openroad -no_init -exit -threads $(TOP_THREADS)

# The platform resets DONT_USE_CELLS, so DFFHQx4 is barred here to leave
# DFFHQN flops for the scan swap.
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(TOP_BUILD)) \
  FCV_TOP_BUILD=$(abspath $(TOP_BUILD)) \
  FCV_SLICE_VIEWS=$(abspath $(TOP_VIEWS)) \
  NUM_CORES=$(TOP_THREADS) \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: top-abstract top-early-route top-late top-synth top-plan top-floorplan top-pins top-place top-cts top-route top-eco top-eco-dry top-balance-steps top-final top-final-checks top-check-floorplan top-grid-rebuild top-bumps-eco \
        top-sources-check top-sources-bad top-slice-power top-ir top-image top-ci-pins top-ci top-ci-bad

# ---------------------------------------------------------------- slice abstract
top-abstract: $(TOP_VIEWS)/fcv_slice.lef

$(TOP_VIEWS)/fcv_slice.lef: $(TOP_SLICE_ODB) $(TOP_SLICE_SPEF) $(TOP_FLOW)/slice_abstract.tcl \
                             flow/common/port_slew.tcl flow/common/abstract_lef.tcl
	mkdir -p $(TOP_VIEWS)
	for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(TOP_VIEWS) \
	  SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SPEF=$(TOP_SLICE_SPEF) SLICE_SDC=$(TOP_SLICE_SDC) \
	  $(TOP_OPENROAD) $(TOP_FLOW)/slice_abstract.tcl > $(TOP_VIEWS)/abstract_$$corner.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

# ---------------------------------------------------------------- synthesis and plan
top-synth: top-abstract
	$(TOP_ORFS) synth

# ORFS does not see a changed plan, so the stages after synthesis are
# removed whenever the generated files differ from the last ones.
top-plan: top-synth
	python3 $(TOP_FLOW)/floorplan.py --slice-lef $(TOP_VIEWS)/fcv_slice.lef \
	  --slice-lib $(TOP_VIEWS)/fcv_slice_slow.lib --synth-stat $(TOP_SYNTH_STAT) --out $(TOP_PLAN).new
	if diff -rq -x power_sources.toml $(TOP_PLAN).new $(TOP_PLAN) > /dev/null 2>&1; then \
	  rm -rf $(TOP_PLAN).new; \
	else \
	  rm -rf $(TOP_PLAN) && mv $(TOP_PLAN).new $(TOP_PLAN) && rm -f $(TOP_RESULTS)/[23]_*; \
	fi

# ---------------------------------------------------------------- floorplan and placement
top-floorplan: top-plan
	$(TOP_ORFS) floorplan

top-pins: top-floorplan
	$(TOP_ORFS) 3_2_place_iop

top-place: top-floorplan
	$(TOP_ORFS) place

top-check-floorplan:
	$(TOP_OPENROAD) -python $(TOP_FLOW)/check_top_floorplan.py --odb $(TOP_RESULTS)/3_place.odb \
	  --config $(TOP_FLOW)/config.mk --floorplan $(TOP_PLAN)/floorplan.json

# ---------------------------------------------------------------- bump feed points
# supply_pins.tcl writes the feed points of the grid that the floorplan
# stage built into the plan folder, on every build. Sign-off's ir reads the
# committed copy, which must equal them: top-r2's sign-off ran on the
# points of top-r1's die, and ir stopped at a bump on no M9 strap.
top-sources-check:
	test -s $(TOP_SOURCES)
	diff -u $(TOP_SOURCES_COMMITTED) $(TOP_SOURCES) \
	  || { echo "$(TOP_SOURCES_COMMITTED) differs from the feed points of this grid ($(TOP_SOURCES))"; exit 1; }

# The committed points of top-r1's die must fail on a changed point
top-sources-bad:
	test -s $(TOP_SOURCES)
	! $(MAKE) --no-print-directory -f $(TOP_FLOW)/top.mk top-sources-check \
	  TOP_SOURCES_COMMITTED=tests/cases/top_sources_old_die.toml > $(TOP_BUILD)/sources_bad.log 2>&1
	grep -q '^[-+] *\["M9"' $(TOP_BUILD)/sources_bad.log

# Timing is repaired after the tree in a session of its own, which
# overwrites the stage's 4_cts.odb and 4_cts.sdc.
TOP_REPAIR_LOG = $(TOP_BUILD)/logs/asap7/fcv_top/base/4_2_cts_repair.log
TOP_LIB_LIST   = $(shell $(TOP_ORFS) --no-print-directory print-$(1) | sed -n 's/^$(1): //p')

top-cts: top-place
	$(TOP_ORFS) cts
	if [ ! -f $(TOP_REPAIR_LOG) ] || [ $(TOP_RESULTS)/4_1_cts.odb -nt $(TOP_REPAIR_LOG) ]; then \
	  SLOW_LIB_FILES="$(call TOP_LIB_LIST,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call TOP_LIB_LIST,FAST_LIB_FILES)" \
	  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
	  TOP_RESULTS=$(TOP_RESULTS) TOP_REPAIR_SDC=constraints/fcv_top_place.sdc FCV_CONSTRAINTS=constraints \
	  $(TOP_OPENROAD) $(TOP_FLOW)/cts_repair.tcl > $(TOP_REPAIR_LOG).tmp 2>&1 \
	  && mv $(TOP_REPAIR_LOG).tmp $(TOP_REPAIR_LOG) || { tail -20 $(TOP_REPAIR_LOG).tmp; exit 1; }; \
	fi

# Development shortcut: the grid of the routed stage's input rebuilt by
# pdn.tcl, for a change to the grid's vias only (flow/fcv_top/grid_rebuild.tcl).
# make signoff never runs it.
TOP_GRID_ODB ?= $(TOP_RESULTS)/5_1_grt.odb

top-grid-rebuild:
	GRID_ODB=$(TOP_GRID_ODB) GRID_OUT=$(TOP_GRID_ODB).grid PDN_TCL=$(TOP_FLOW)/pdn.tcl \
	  FCV_TOP_FLOORPLAN_TCL=$(abspath $(TOP_PLAN))/floorplan.tcl \
	  $(TOP_OPENROAD) $(TOP_FLOW)/grid_rebuild.tcl > $(TOP_BUILD)/grid_rebuild.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/grid_rebuild.log; exit 1; }
	mv $(TOP_GRID_ODB).grid $(TOP_GRID_ODB)

top-route: top-cts
	$(TOP_ORFS) route

# ECO on the routed base and change: their supply pins placed again on the
# bumps of the floorplan folder, then each variant's finish stages again
# (flow/fcv_top/bumps_eco.tcl). It moved release 1.4's layouts onto the
# 50 um bump array; a build whose floorplan has the array does not need it,
# and make signoff never runs it.
top-bumps-eco:
	for variant in base metal; do \
	  BUMPS_ODB=$(TOP_BUILD)/results/asap7/fcv_top/$$variant/5_route.odb \
	  FCV_TOP_FLOORPLAN_TCL=$(abspath $(TOP_PLAN))/floorplan.tcl \
	    $(TOP_OPENROAD) $(TOP_FLOW)/bumps_eco.tcl > $(TOP_BUILD)/bumps_eco_$$variant.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/bumps_eco_$$variant.log; exit 1; }; \
	  $(TOP_ORFS) FLOW_VARIANT=$$variant do-finish do-gds > $(TOP_BUILD)/bumps_eco_finish_$$variant.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/bumps_eco_finish_$$variant.log; exit 1; }; \
	done

# ECO on the routed database in two rounds of edit, route and extraction
# (flow/fcv_top/eco_stage.sh). Its 5_4_eco.odb replaces 5_route.odb for
# the finish stages. The stage runs again only when the content of its
# inputs or settings differs from the manifest that its last complete run
# wrote (5_4_eco.sha256), and it fails make on any missing result.
TOP_ECO_ARGS = $(TOP_RESULTS) $(TOP_BUILD)/logs/asap7/fcv_top/base $(TOP_ORFS)

top-eco: top-route
	$(TOP_FLOW)/eco_stage.sh $(TOP_ECO_ARGS)

# Development look at the ECO's edits, without routing them
top-eco-dry:
	$(TOP_FLOW)/eco_stage.sh --dry $(TOP_ECO_ARGS)

# Development table of the slices' clock steps on the routed top
# (specification, section 11)
top-balance-steps:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/balance_steps.tcl) RUN_LOG_NAME_STEM=5_4_balance_steps \
	  FCV_STEPS_INPUT=5_3_fillcell.odb FCV_STEPS_SPEF=5_4_eco_before.spef

top-final: top-eco
	$(TOP_ORFS) finish

# ---------------------------------------------------------------- early and late stages
# make signoff builds the top up to its detailed route on the views of the
# slice's global route (TOP_EARLY_VIEWS), beside the slice's own detailed
# route. The ECO and finish stages then run on the views of the routed
# slice in TOP_VIEWS, without checking the earlier stages, which rest on
# the early views by design. Both view sets have the same LEF
# (flow/common/abstract_lef.tcl), and the ECO balances the slices' clock
# and repairs timing on the routed slice's views.
TOP_EARLY_VIEWS := $(TOP_BUILD)/slice_early

top-early-route:
	$(MAKE) --no-print-directory top-route TOP_VIEWS=$(TOP_EARLY_VIEWS) \
	  TOP_SLICE_ODB=$(SLICE_RESULTS)/5_1_grt.odb TOP_SLICE_SPEF=$(SLICE_RESULTS)/5_1_grt.spef

top-late: top-abstract
	cmp $(TOP_EARLY_VIEWS)/fcv_slice.lef $(TOP_VIEWS)/fcv_slice.lef
	$(TOP_FLOW)/eco_stage.sh $(TOP_ECO_ARGS)
	$(TOP_ORFS) do-finish do-gds

# The same floorplan, scan and threshold targets on the final layout, and
# the committed bump feed points against the ones this layout gives
top-final-checks: top-sources-check
	$(TOP_OPENROAD) -python $(TOP_FLOW)/check_top_floorplan.py --odb $(TOP_METAL)/6_final.odb \
	  --config $(TOP_FLOW)/config.mk --floorplan $(TOP_PLAN)/floorplan.json

# ---------------------------------------------------------------- landing checks
# CI builds the top on views of the slice's floorplan, which has the outline
# and pins of the placed slice, so the top need not wait for the slice's
# placement. It stops once the flow has placed the top's pins, so chains 8
# and 9, which are stitched after global placement, and the placed
# utilization and threshold mix are left to top-final-checks.
TOP_CI_VIEWS = $(TOP_BUILD)/slice_floorplan_views
TOP_CI       = $(MAKE) --no-print-directory TOP_VIEWS=$(TOP_CI_VIEWS) \
               TOP_SLICE_ODB=$(SLICE_RESULTS)/2_floorplan.odb
TOP_CI_CHECK = $(TOP_OPENROAD) -python $(TOP_FLOW)/check_top_floorplan.py \
               --odb $(TOP_RESULTS)/3_2_place_iop.odb --stage floorplan \
               --config $(TOP_FLOW)/config.mk --floorplan $(TOP_PLAN)/floorplan.json

top-ci-pins:
	$(TOP_CI) top-pins

top-ci: top-sources-check
	$(TOP_CI_CHECK)

# Each bad input must make the check fail, on the target it damages
top-ci-bad:
	! $(TOP_CI_CHECK) --damage tests/cases/top_scan_enable_cut.py > $(TOP_BUILD)/bad_scan_enable.log 2>&1
	grep -q "^FAIL scan enables from scan_en" $(TOP_BUILD)/bad_scan_enable.log
	! $(TOP_CI_CHECK) --damage tests/cases/top_pin_unplaced.py > $(TOP_BUILD)/bad_pin.log 2>&1
	grep -q "^FAIL top signal pins placed" $(TOP_BUILD)/bad_pin.log
	! $(TOP_CI_CHECK) --damage tests/cases/top_bumps_25um_lattice.py > $(TOP_BUILD)/bad_bumps.log 2>&1
	grep -q "^FAIL bump pitch" $(TOP_BUILD)/bad_bumps.log
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/top.mk top-sources-bad

# ---------------------------------------------------------------- power and IR
top-slice-power: $(TOP_BUILD)/ir/slice_power.txt

$(TOP_BUILD)/ir/slice_power.txt: $(TOP_SLICE_ODB) $(TOP_FLOW)/slice_power.tcl
	mkdir -p $(TOP_BUILD)/ir
	SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SDC=$(TOP_SLICE_SDC) SLICE_POWER=$@ \
	  $(TOP_OPENROAD) $(TOP_FLOW)/slice_power.tcl > $(TOP_BUILD)/ir/slice_power.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/ir/slice_power.log; exit 1; }

# TOP_IR_STAGE picks the database (2_floorplan, 3_place or a later stage),
# TOP_SLICE_MW can replace the placed slice's estimate for a sizing run, and
# TOP_IR_POWER can name a sign-off power run's instances.tsv for the top's
# own cells.
TOP_IR_STAGE ?= 2_floorplan
TOP_IR_POWER ?=
top-ir: top-slice-power
	mkdir -p $(TOP_BUILD)/ir/$(TOP_IR_STAGE)
	IR_DIR=$(TOP_BUILD)/ir/$(TOP_IR_STAGE) IR_ODB=$(TOP_RESULTS)/$(TOP_IR_STAGE).odb \
	  IR_SDC=$(TOP_RESULTS)/$(TOP_IR_STAGE).sdc SLICE_VIEWS=$(TOP_VIEWS) FLOORPLAN_DIR=$(TOP_PLAN) \
	  SLICE_POWER_MW=$(or $(TOP_SLICE_MW),$(shell cat $(TOP_BUILD)/ir/slice_power.txt)) \
	  IR_INSTANCE_POWER=$(TOP_IR_POWER) \
	  $(TOP_OPENROAD) $(TOP_FLOW)/ir_floorplan.tcl > $(TOP_BUILD)/ir/$(TOP_IR_STAGE)/ir.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/ir/$(TOP_IR_STAGE)/ir.log; exit 1; }
	grep -E "^FIGURE|^Net|Worstcase IR|Percentage drop" $(TOP_BUILD)/ir/$(TOP_IR_STAGE)/ir.log

TOP_IMAGE_DB ?= $(TOP_RESULTS)/3_place.odb

top-image:
	$(TOP_OPENROAD) -python $(TOP_FLOW)/floorplan_image.py --odb $(TOP_IMAGE_DB) \
	  --png $(TOP_BUILD)/fcv_top_floorplan.png
