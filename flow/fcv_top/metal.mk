# ============================================================================
# metal.mk    release 1.4 change in metal on the base top
# ============================================================================

TOP_METAL         := $(TOP_BUILD)/results/asap7/fcv_top/metal
TOP_METAL_REPORTS := $(TOP_BUILD)/reports/asap7/fcv_top/metal
TOP_CHANGE        := $(TOP_BUILD)/results/asap7/fcv_top/change

.PHONY: top-metal top-change-synth metal-query-bad

# The slow Liberty of every flavour, for the cell functions
TOP_METAL_LIBS = $(foreach flavor,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                   $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))

# ---------------------------------------------------------------- changed RTL
# The RTL with ACCESS_ERROR at its default, synthesized by the top's flow,
# is the netlist that equiv compares with the changed layout
top-change-synth:
	$(TOP_ORFS) FLOW_VARIANT=change VERILOG_TOP_PARAMS= synth

# ---------------------------------------------------------------- change in metal
# The base's final top (release 1.3's layout) gets the access error flag
# in spare cells, is finished again and has its changed paths timed
# (flow/fcv_top/metal_stage.sh)
top-metal: top-change-synth
	$(TOP_FLOW)/metal_stage.sh $(TOP_RESULTS) $(TOP_BUILD)/reports/asap7/fcv_top/base $(TOP_ORFS)

# ---------------------------------------------------------------- bad input
# A base netlist whose PSLVERR register has lost its name must stop the
# query, and so must a missing netlist
TOP_METAL_BAD = $(TOP_BUILD)/metal_bad

metal-query-bad:
	mkdir -p $(TOP_METAL_BAD)
	sed 's/u_apb\.pslverr\$$/u_apb.renamed$$/' $(TOP_RESULTS)/6_final.v > $(TOP_METAL_BAD)/renamed.v
	! python3 $(TOP_FLOW)/metal_query.py --netlist $(TOP_METAL_BAD)/renamed.v \
	  --libs $(TOP_METAL_LIBS) --out $(TOP_METAL_BAD)/nets.tcl > $(TOP_METAL_BAD)/renamed.log 2>&1
	grep -q "metal_query: 0 registers match u_apb" $(TOP_METAL_BAD)/renamed.log
	! python3 $(TOP_FLOW)/metal_query.py --netlist $(TOP_METAL_BAD)/absent.v \
	  --libs $(TOP_METAL_LIBS) --out $(TOP_METAL_BAD)/nets.tcl > $(TOP_METAL_BAD)/absent.log 2>&1
	grep -q "absent.v" $(TOP_METAL_BAD)/absent.log
	@echo "metal-query-bad: the renamed register and the missing netlist stopped the query"
