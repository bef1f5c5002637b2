# ============================================================================
# scan_shift.mk    scan shift simulation of the final netlists
# ============================================================================

SCAN_WORK          ?= build/scan_shift
SCAN_SLICE_NETLIST ?= build/fcv_slice/results/asap7/fcv_slice/base/6_final.v
SCAN_SLICE_CHAINS  ?= build/fcv_slice/reports/asap7/fcv_slice/base/scan_chains.txt
SCAN_TOP_NETLIST   ?= build/top_flow/results/asap7/fcv_top/metal/6_final.v
SCAN_TOP_CHAINS    ?= build/top_flow/reports/asap7/fcv_top/metal/scan_chains.txt

# Cell models come from the slow Liberty of every flavor the flow uses
SCAN_LIBS  = $(foreach flavor,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
               $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))
SCAN_SHIFT = python3 checks/scan_shift/scan_shift.py --threads 3 \
               --models $(SCAN_WORK)/cells.v checks/scan_shift/icg_cells.v

SCAN_SLICE = --top fcv_slice --clock clk --hold scan_en=1 test_mode=1 rst_n=1
SCAN_TOP   = --top fcv_top --netlist $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) \
             --chains fcv_slice=$(SCAN_SLICE_CHAINS) fcv_top=$(SCAN_TOP_CHAINS) \
             --clock clk pclk --hold scan_en=1 test_mode=1 rst_n=1 presetn=1

.PHONY: scan-shift-slice scan-shift-top scan-shift-bad

# ---------------------------------------------------------------- cell models
# read_liberty skips the ICG cells, whose output is given by a statetable.
# Their models are in icg_cells.v.
$(SCAN_WORK)/cells.v:
	test $(words $(SCAN_LIBS)) -eq 15
	mkdir -p $(SCAN_WORK)
	yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	mv $@.new $@

# ---------------------------------------------------------------- shift runs
scan-shift-slice: $(SCAN_WORK)/cells.v
	$(SCAN_SHIFT) $(SCAN_SLICE) --netlist $(SCAN_SLICE_NETLIST) \
	  --chains fcv_slice=$(SCAN_SLICE_CHAINS) --work $(SCAN_WORK)/fcv_slice

scan-shift-top: $(SCAN_WORK)/cells.v
	$(SCAN_SHIFT) $(SCAN_TOP) --work $(SCAN_WORK)/fcv_top

# ---------------------------------------------------------------- bad input
# Chain 1 gets a flip-flop whose SE is tied low, and the report of chain 2
# loses a line. Exactly those two chains must fail.
SCAN_BAD = $(SCAN_WORK)/bad

scan-shift-bad: $(SCAN_WORK)/cells.v
	mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_shift_se_low.py --netlist $(SCAN_SLICE_NETLIST) \
	  --chains $(SCAN_SLICE_CHAINS) --chain 1 --out $(SCAN_BAD)/fcv_slice.v
	sed -f tests/cases/scan_chains_short.sed $(SCAN_SLICE_CHAINS) > $(SCAN_BAD)/scan_chains.txt
	! $(SCAN_SHIFT) $(SCAN_SLICE) --netlist $(SCAN_BAD)/fcv_slice.v \
	  --chains fcv_slice=$(SCAN_BAD)/scan_chains.txt --work $(SCAN_BAD) > $(SCAN_BAD)/scan_shift.log
	cat $(SCAN_BAD)/scan_shift.log
	grep -Eq "^fcv_slice/0 .* PASS$$" $(SCAN_BAD)/scan_shift.log
	grep -Eq "^fcv_slice/1 .* FAIL" $(SCAN_BAD)/scan_shift.log
	grep -Eq "^fcv_slice/2 .* FAIL" $(SCAN_BAD)/scan_shift.log
	grep -Eq "^fcv_slice/3 .* PASS$$" $(SCAN_BAD)/scan_shift.log
