# ============================================================================
# reset_x.mk    Four-state reset simulation targets
# ============================================================================

RESET_X_BUILD  := build/reset_x
RESET_X_RUN    := checks/reset_x/run_reset_x.sh
RESET_X_BENCH  := checks/reset_x/fcv_reset_x_tb.sv
RESET_X_ICG    := checks/reset_x/icg_cell_model.v
RESET_X_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/fcv_top.json'))['files']))")

RESET_X_SLICE_NETLIST ?= build/fcv_slice/results/asap7/fcv_slice/base/6_final.v
RESET_X_TOP_NETLIST   ?= build/top_flow/results/asap7/fcv_top/metal/6_final.v
RESET_X_LIB_DIR       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_X_LIBERTY       := $(foreach vt,LVT RVT SLVT,\
                           $(RESET_X_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                           $(RESET_X_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                           $(RESET_X_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                           $(RESET_X_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                           $(RESET_X_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

.PHONY: reset-x reset-x-bad reset-x-netlist reset-x-cells reset-x-edge-load reset-x-edge-load-bad

# ---------------------------------------------------------------- RTL
reset-x:
	test -n "$(RESET_X_RTL)"
	$(RESET_X_RUN) $(RESET_X_BUILD)/rtl 600 $(RESET_X_ICG) $(RESET_X_RTL) $(RESET_X_BENCH)

# ---------------------------------------------------------------- bad input
# The APB ready flip-flop without its reset must stop the bench at pready
reset-x-bad:
	test -n "$(RESET_X_RTL)"
	rm -rf $(RESET_X_BUILD)/bad
	mkdir -p $(RESET_X_BUILD)/bad
	cp -r rtl $(RESET_X_BUILD)/bad/
	patch -p1 -d $(RESET_X_BUILD)/bad --quiet < tests/cases/reset_x_pready_no_reset.patch
	! $(RESET_X_RUN) $(RESET_X_BUILD)/bad/sim 600 $(RESET_X_ICG) $(addprefix $(RESET_X_BUILD)/bad/,$(RESET_X_RTL)) $(RESET_X_BENCH)
	grep "^RESET-X FAIL pready unknown" $(RESET_X_BUILD)/bad/sim/run.log

# ---------------------------------------------------------------- final netlists
# Cell models come from the kit's Liberty functions. Yosys leaves out the
# ICG, whose function is a state table, and the ICG model stands in.
reset-x-cells:
	mkdir -p $(RESET_X_BUILD)/netlist
	yosys -q -l $(RESET_X_BUILD)/netlist/cells.log \
	  -p "$(foreach lib,$(RESET_X_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(RESET_X_BUILD)/netlist/cells.v"

# The slot edge registers have no reset and load behind the slot clock gate.
# In gates the load multiplexer merges with the edge adder, and at a slot's
# first load the unknown edge and slope registers reach the edge's next
# value through adder terms that only a reconvergent combination cancels.
# Four-state simulation cannot see that, so the edge registers are set to 0
# when rst_n first rises. The proof below shows on the same netlist that
# every edge bit takes its pending record bit whenever its slot activates,
# whatever any other register holds, so the deposit hides no real unknown.
reset-x-edge-load: reset-x-cells
	test -f $(RESET_X_SLICE_NETLIST)
	python3 checks/reset_x/edge_load.py --slice-netlist $(RESET_X_SLICE_NETLIST) \
	  --cells $(RESET_X_BUILD)/netlist/cells.v --work $(RESET_X_BUILD)/edge_load

# An edge bit that keeps its own value must fail the proof
reset-x-edge-load-bad: reset-x-cells
	! python3 checks/reset_x/edge_load.py --slice-netlist tests/cases/reset_x_edge_hold.v \
	  --cells $(RESET_X_BUILD)/netlist/cells.v --work $(RESET_X_BUILD)/edge_load_bad \
	  > $(RESET_X_BUILD)/edge_load_bad.log
	grep -q "^EDGE-LOAD FAIL an edge flip-flop loads" $(RESET_X_BUILD)/edge_load_bad.log

reset-x-netlist: reset-x-cells reset-x-edge-load
	test -f $(RESET_X_SLICE_NETLIST)
	test -f $(RESET_X_TOP_NETLIST)
	python3 checks/reset_x/edge_init.py --slice-netlist $(RESET_X_SLICE_NETLIST) \
	  --top-netlist $(RESET_X_TOP_NETLIST) --out $(RESET_X_BUILD)/netlist/fcv_reset_x_edge_init.v
	$(RESET_X_RUN) $(RESET_X_BUILD)/netlist 3600 --top fcv_reset_x_edge_init $(RESET_X_ICG) \
	  $(RESET_X_BUILD)/netlist/cells.v $(RESET_X_SLICE_NETLIST) $(RESET_X_TOP_NETLIST) \
	  $(RESET_X_BENCH) $(RESET_X_BUILD)/netlist/fcv_reset_x_edge_init.v
