# ============================================================================
# masks.mk    GDS layers changed between two layouts
# ============================================================================

MASKS_DIFF     = $(PYTHON_EXE) flow/scripts/gds_layers_diff.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
MASKS_WORK    ?= build/masks
MASKS_BASE    ?= build/top_flow/results/asap7/fcv_top/base/6_final.gds
MASKS_CHANGED ?= build/top_flow/results/asap7/fcv_top/metal/6_final.gds
MASKS_BAD_GDS ?= build/top_flow/results/asap7/fcv_top/base/6_final.gds

# Names from the kit's layer map or layer numbers. Empty allows no layer
# to change. A metal-only change may change M1 to M9 and V1 to V9, with
# their pin and label data types.
MASKS_METAL    = 19,20,30,40,50,60,70,80,90,21,25,35,45,55,65,75,85,95
MASKS_EXPECT  ?= $(MASKS_METAL)

.PHONY: masks masks-bad base-digests base-check base-check-bad

# ---------------------------------------------------------------- layers changed
masks:
	$(if $(MASKS_BASE),,$(error MASKS_BASE must name the GDS before the change))
	mkdir -p $(MASKS_WORK)
	rm -f $(MASKS_WORK)/masks.txt
	$(MASKS_DIFF) $(MASKS_BASE) $(MASKS_CHANGED) --out $(MASKS_WORK)/masks.txt \
	  $(if $(MASKS_EXPECT),--expect-only $(MASKS_EXPECT),--expect-none)

# ---------------------------------------------------------------- bad inputs
# One M3 shape of the top cell moved by one database unit must show as M3
# alone, fail when no change is expected and pass when M3 is, and a
# missing layout must fail
MASKS_BAD = $(MASKS_WORK)/bad

masks-bad:
	mkdir -p $(MASKS_BAD)
	$(PYTHON_EXE) tests/cases/masks_m3_shape_moved.py $(MASKS_BAD_GDS) $(MASKS_BAD)/m3_shape_moved.gds
	! $(MASKS_DIFF) $(MASKS_BAD_GDS) $(MASKS_BAD)/m3_shape_moved.gds --expect-none > $(MASKS_BAD)/expect_none.log 2>&1
	grep -q "^masks changed: 1 (M3)$$" $(MASKS_BAD)/expect_none.log || { cat $(MASKS_BAD)/expect_none.log; exit 1; }
	grep -q "^FAIL unexpected layers changed: M3$$" $(MASKS_BAD)/expect_none.log
	$(MASKS_DIFF) $(MASKS_BAD_GDS) $(MASKS_BAD)/m3_shape_moved.gds --expect-only M3 > $(MASKS_BAD)/expect_m3.log 2>&1 \
	  || { cat $(MASKS_BAD)/expect_m3.log; exit 1; }
	! $(MASKS_DIFF) $(MASKS_BAD_GDS) $(MASKS_BAD)/absent.gds > $(MASKS_BAD)/missing.log 2>&1
	grep -q "absent.gds: no such file$$" $(MASKS_BAD)/missing.log
	rm -f $(MASKS_BAD)/m3_shape_moved.gds
	@echo "masks-bad: the moved M3 shape and the missing layout failed as expected"

# ---------------------------------------------------------------- base against release 1.3
# The base layouts must be release 1.3's, but for the top's bump array
# (Caph-FCV specification, section 10), which moved the top's supply pins
# and nothing else. The slice is held by its final DEF's SHA-256 and its
# GDS's digest without the stream's dates. The top is held by its DEF
# without the pin entries of VDD and VSS, and by its GDS layer by layer,
# every layer and data type but M9's pins and labels (90/251, 90/2), where
# the supply pins are drawn. The top's whole-file digests are written for
# the record and not compared. The committed list was written by
# base-digests on release 1.3's build.
BASE_DIGESTS ?= runs/release13_digests.txt
BASE_LEVELS   = fcv_slice:build/fcv_slice/results/asap7/fcv_slice/base \
                fcv_top:build/top_flow/results/asap7/fcv_top/base
BASE_SUPPLY_NETS  = VDD VSS
BASE_NOT_COMPARED = ^fcv_top 6_final\.(def|gds) [0-9a-f]{64}$$|^fcv_top 6_final\.gds layer (90/251|90/2 text) [0-9a-f]
BASE_COMPARED     = grep -v '^\#' $(1) | grep -v -E '$(BASE_NOT_COMPARED)'

base-digests:
	mkdir -p $(MASKS_WORK)
	{ echo "# level, file, digest: written by make base-digests (checks/masks/masks.mk)"; \
	  for entry in $(BASE_LEVELS); do \
	    level=$${entry%%:*}; results=$${entry#*:}; \
	    echo "$$level 6_final.def $$(sha256sum < $$results/6_final.def | cut -d' ' -f1)" || exit 1; \
	    digest=$$(python3 flow/scripts/gds_digest.py --by-layer $$results/6_final.gds) || exit 1; \
	    echo "$$level 6_final.gds $$(echo "$$digest" | head -1 | cut -d' ' -f1)"; \
	    if [ $$level = fcv_top ]; then \
	      nopins=$$(python3 flow/scripts/def_digest.py $$results/6_final.def --without-pins-of $(BASE_SUPPLY_NETS)) || exit 1; \
	      echo "$$level 6_final.def without pins of $(BASE_SUPPLY_NETS) $${nopins%% *}"; \
	      echo "$$digest" | tail -n +2 | sed "s/^ */$$level 6_final.gds layer /"; \
	    fi; \
	  done; } > $(MASKS_WORK)/base_digests.txt.new
	test $$(grep -c "^fcv_.* 6_final\.\(def\|gds\) [0-9a-f]*$$" $(MASKS_WORK)/base_digests.txt.new) -eq 4
	test $$(grep -c "^fcv_top 6_final\.def without pins" $(MASKS_WORK)/base_digests.txt.new) -eq 1
	test $$(grep -c "^fcv_top 6_final\.gds layer " $(MASKS_WORK)/base_digests.txt.new) -ge 20
	mv $(MASKS_WORK)/base_digests.txt.new $(MASKS_WORK)/base_digests.txt

base-check: base-digests
	$(call BASE_COMPARED,$(BASE_DIGESTS)) > $(MASKS_WORK)/base_expected.txt
	$(call BASE_COMPARED,$(MASKS_WORK)/base_digests.txt) > $(MASKS_WORK)/base_found.txt
	test $$(wc -l < $(MASKS_WORK)/base_expected.txt) -ge 23
	diff -u $(MASKS_WORK)/base_expected.txt $(MASKS_WORK)/base_found.txt
	@echo "base-check: the base layouts are release 1.3's but for the top's supply pins"

# A list with one layer's digest changed must fail
base-check-bad: base-digests
	sed '/^fcv_top 6_final.gds layer 30\/0 /s/ [0-9a-f]\([0-9a-f]*\) / x\1 /' $(BASE_DIGESTS) > $(MASKS_WORK)/digests_changed.txt
	$(call BASE_COMPARED,$(MASKS_WORK)/digests_changed.txt) > $(MASKS_WORK)/base_changed.txt
	$(call BASE_COMPARED,$(MASKS_WORK)/base_digests.txt) > $(MASKS_WORK)/base_found.txt
	! diff -u $(MASKS_WORK)/base_changed.txt $(MASKS_WORK)/base_found.txt > $(MASKS_WORK)/base_bad.log
	grep -q "^-fcv_top 6_final.gds layer 30/0 x" $(MASKS_WORK)/base_bad.log
	@echo "base-check-bad: a changed digest failed as expected"
