# ============================================================================
# spares.mk    spare cell placement, reach and count
# ============================================================================

SPARES_SLICE_DB ?= build/fcv_slice/results/asap7/fcv_slice/base/6_final.odb
SPARES_TOP_DB   ?= build/top_flow/results/asap7/fcv_top/metal/6_final.odb
SPARES_TAKEN    ?= build/top_flow/reports/asap7/fcv_top/metal/6_metal_spares.txt
SPARES_WORK     ?= build/spares
SPARES_CHECK     = openroad -no_init -exit -threads 1 -python checks/spares/spares.py

.PHONY: spares-check spares-check-slice spares-check-top spares-bad spare-take-bad

# ---------------------------------------------------------------- both levels
spares-check: spares-check-slice spares-check-top

spares-check-slice:
	$(SPARES_CHECK) --level slice --db $(SPARES_SLICE_DB)

spares-check-top:
	$(SPARES_CHECK) --level top --db $(SPARES_TOP_DB) --slice-db $(SPARES_SLICE_DB) --taken $(SPARES_TAKEN)

# ---------------------------------------------------------------- bad inputs
# XOR spares left in one cluster must fail their reach, a loose spare must
# fail the fixed placement and the ties, a missing layout must fail, and a
# spare in use that the taken list omits must fail with the list
spares-bad:
	mkdir -p $(SPARES_WORK)
	! $(SPARES_CHECK) --level slice --db $(SPARES_SLICE_DB) \
	  --damage tests/cases/spares_xor_one_cluster.py > $(SPARES_WORK)/xor_one_cluster.log 2>&1
	grep -q "^FAIL reach xor2" $(SPARES_WORK)/xor_one_cluster.log
	! $(SPARES_CHECK) --level slice --db $(SPARES_SLICE_DB) \
	  --damage tests/cases/spares_loose.py > $(SPARES_WORK)/loose.log 2>&1
	grep -q "^FAIL spares placed and fixed" $(SPARES_WORK)/loose.log
	grep -q "^FAIL inputs tied in the cluster" $(SPARES_WORK)/loose.log
	! $(SPARES_CHECK) --level top --db $(SPARES_TOP_DB) \
	  --slice-db $(SPARES_WORK)/absent.odb > $(SPARES_WORK)/missing.log 2>&1
	grep -q "^FAIL database" $(SPARES_WORK)/missing.log
	! $(SPARES_CHECK) --level slice --db $(SPARES_SLICE_DB) --taken tests/cases/spares_taken_wrong.txt \
	  --damage tests/cases/spares_taken_wrong.py > $(SPARES_WORK)/taken_wrong.log 2>&1
	grep -q "^FAIL taken spares exist and drive a load" $(SPARES_WORK)/taken_wrong.log
	grep -q "^FAIL inputs tied in the cluster" $(SPARES_WORK)/taken_wrong.log
	@echo "spares-bad: every bad input failed as expected"

# ---------------------------------------------------------------- taking a spare
# A spare that a change has taken must not be taken again
# (flow/common/spare_take.tcl); the case runs on the final slice in memory
spare-take-bad:
	mkdir -p $(SPARES_WORK)
	! SPARE_TAKE_DB=$(SPARES_SLICE_DB) SPARE_TAKE_LOG=$(SPARES_WORK)/take_twice.edits \
	  SPARE_TAKE_CASE=tests/cases/spare_take_twice.tcl \
	  openroad -no_init -exit -threads 1 checks/spares/spare_take_case.tcl > $(SPARES_WORK)/take_twice.log 2>&1
	grep -q "FLW-0996\] spare_00_nand2_0 is taken already" $(SPARES_WORK)/take_twice.log
	@echo "spare-take-bad: the second take of one spare stopped as expected"
