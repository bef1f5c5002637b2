# ============================================================================
# Makefile    Caph-FCV build, check and sign-off targets
# ============================================================================

SHELL       := /bin/bash
PYTHON_EXE  ?= python3
export PYTHON_EXE

.DEFAULT_GOAL := help

# Both flows run eight threads, pinned so that their runs repeat. make
# signoff pins each step's own count (flow/scripts/signoff_build.sh).
TOP_THREADS := 8

include flow/fcv_slice/slice.mk
include flow/fcv_top/top.mk
include flow/fcv_top/metal.mk
include $(wildcard checks/*/*.mk)
include $(wildcard flow/handoff/*.mk)

.PHONY: help test model-test function-slice function-top early-top signoff signoff-slice \
        top-signoff-build signoff-top own-checks own-checks-layout own-checks-ir layout-picture clean

help:
	@echo "make test        landing checks (model, bench, mutants, slice to global placement, early sign-off)"
	@echo "make slice-place slice through placement      make top-place   top through global placement"
	@echo "make top-ir      static drop of the top grid on the bump sources"

# ---------------------------------------------------------------- landing checks
test:
	tests/run_landing.sh

model-test:
	python3 -m pytest -q -p no:cacheprovider model

function-slice:
	signoff run signoff/fcv_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff_function_slice

function-top:
	signoff run signoff/fcv_top.toml --only lock,design,bench,mutants,coverage --out build/signoff_function_top

# The top's early sign-off reads the floorplan with its pins placed, on the
# views of the placed slice, which carry the slice's scan arcs
early-top: top-abstract
	signoff run signoff/fcv_top.toml --early $(TOP_RESULTS)/3_2_place_iop.odb --out build/signoff_early_top

# ---------------------------------------------------------------- sign-off
# Every level from synthesis to GDS, then the sign-off command and the
# project's own checks, in the order that flow/scripts/signoff_build.sh
# gives. The top is placed, its tree built and routed on the views of the
# slice's global route while the slice is routed, and its ECO and finish
# stages read the views of the routed slice. A failed step is reported,
# and every step that does not need it still runs.

# Each level is judged in two runs. The first writes the figures of the
# checks that the record compares (runs/signoff.csv); the second holds
# every check under the release bars, under which nothing may be open and
# the figures must match that record. signoff refuses both in one run.
# SIGNOFF_BARS= judges without the release bars, for a layout with pending
# rows.
SIGNOFF_JOBS        ?= 10
SIGNOFF_BARS        ?= --release
SIGNOFF_RECORD_ONLY := lock,design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions
SIGNOFF_LEVEL        = signoff run signoff/$(1).toml --record --only $(SIGNOFF_RECORD_ONLY) -j $(SIGNOFF_JOBS) \
                         --out build/signoff_record/$(1) && \
                       signoff run signoff/$(1).toml $(SIGNOFF_BARS) -j $(SIGNOFF_JOBS) --out build/signoff/$(1)

signoff:
	flow/scripts/signoff_build.sh

signoff-slice:
	$(call SIGNOFF_LEVEL,fcv_slice)

# The top's ECO and finish stages on the views of the routed slice
top-signoff-build:
	$(MAKE) --no-print-directory top-late \
	  TOP_SLICE_ODB=$(SLICE_RESULTS)/6_final.odb TOP_SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef

signoff-top:
	$(call SIGNOFF_LEVEL,fcv_top)

# ---------------------------------------------------------------- layout picture
# The final slice above the final top, for the README
layout-picture:
	$(MAKE) --no-print-directory slice-picture SLICE_PICTURE_DB=$(SLICE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory top-image TOP_IMAGE_DB=$(TOP_METAL)/6_final.odb
	$(PYTHON_EXE) flow/scripts/layout_picture.py build/fcv_slice/fcv_slice_placed.png \
	  $(TOP_BUILD)/fcv_top_floorplan.png runs/layout.png

# ---------------------------------------------------------------- own checks
# The project's own checks of what signoff does not judge, each after the
# check that its bad input must fail. IR maps need both signoff runs.
# The layout checks need only the final databases, so make signoff runs
# them beside the top's sign-off; the IR checks read both sign-off runs.
OWN_CHECKS_LAYOUT = slice-final-checks top-sources-bad top-final-checks spares-bad spares-check spare-take-bad \
                    scan-shift-bad scan-shift-slice scan-shift-top \
                    reset-x-bad reset-x reset-x-edge-load-bad reset-x-netlist \
                    flat-timing-bad flat-timing base-check-bad base-check masks-bad masks metal-query-bad
OWN_CHECKS_IR     = ir-maps-bad ir-maps ir-combined
OWN_CHECKS        = $(OWN_CHECKS_LAYOUT) $(OWN_CHECKS_IR)

# A failed check is reported and the rest still run
OWN_CHECKS_RUN = failed=""; \
	for check in $(1); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi; \
	echo "$@: every check passed"

own-checks:
	@$(call OWN_CHECKS_RUN,$(OWN_CHECKS))

own-checks-layout:
	@$(call OWN_CHECKS_RUN,$(OWN_CHECKS_LAYOUT))

own-checks-ir:
	@$(call OWN_CHECKS_RUN,$(OWN_CHECKS_IR))

clean:
	rm -rf build/*
