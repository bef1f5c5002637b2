# ============================================================================
# virus_activity.mk    activity of the power virus on the final netlists
# ============================================================================

VIRUS_WORK          ?= build/virus_activity
VIRUS_TOP_NETLIST   ?= build/top_flow/results/asap7/fcv_top/metal/6_final.v
VIRUS_SLICE_NETLIST ?= build/fcv_slice/results/asap7/fcv_slice/base/6_final.v
VIRUS_TOP_SPEF      ?= build/top_flow/results/asap7/fcv_top/metal/6_final.spef
VIRUS_SLICE_SPEF    ?= build/fcv_slice/results/asap7/fcv_slice/base/6_final.spef
VIRUS_THREADS       ?= 2

# The bench run that the sign-off power check reads, with the same plusargs.
# VIRUS_TEST=workload gives the workload's activity from the same model.
VIRUS_TEST    ?= virus
VIRUS_ARGS     = +test=$(VIRUS_TEST) +period_ns=1
VIRUS_SAIF     = $(VIRUS_WORK)/fcv_top_$(VIRUS_TEST).saif
VIRUS_SIM      = $(VIRUS_WORK)/obj/virus_sim
VIRUS_SOURCES  = $(SCAN_WORK)/cells.v checks/scan_shift/icg_cells.v \
                 $(VIRUS_SLICE_NETLIST) $(VIRUS_TOP_NETLIST) tb/fcv_tb.sv

.PHONY: virus-activity virus-power

# ---------------------------------------------------------------- model
# Both final netlists under the bench, with the kit's cell functions. The
# model is built again whenever a netlist or the bench changes. The C++ is
# compiled without optimization in four groups: split into its 268 files at
# -O1, it compiled 42 of them in 15 minutes on two threads. The flow names
# most cells and nets with a leading underscore, which Verilator leaves out
# of the trace unless told.
$(VIRUS_SIM): $(VIRUS_SOURCES) flow/handoff/virus_activity.cpp flow/handoff/virus_activity.mk
	rm -rf $(VIRUS_WORK)/obj
	mkdir -p $(VIRUS_WORK)
	start=$$(date +%s); \
	verilator --cc --exe --build --timing --trace-saif --trace-underscore -j $(VIRUS_THREADS) --top-module fcv_tb \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-LATCH -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --output-groups 4 \
	  --Mdir $(VIRUS_WORK)/obj -o virus_sim -CFLAGS -O0 \
	  $(VIRUS_SOURCES) $(CURDIR)/flow/handoff/virus_activity.cpp \
	  > $(VIRUS_WORK)/build.log 2>&1 || { tail -20 $(VIRUS_WORK)/build.log; exit 1; }; \
	echo "virus-activity: build took $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------- run
# A run whose last bench line is not BENCH PASS leaves no SAIF behind
virus-activity: $(VIRUS_SIM)
	rm -f $(VIRUS_SAIF)
	start=$$(date +%s); \
	$(VIRUS_SIM) $(VIRUS_ARGS) +saif=$(VIRUS_SAIF).tmp > $(VIRUS_WORK)/run_$(VIRUS_TEST).log 2>&1; \
	status=$$?; \
	echo "virus-activity: run took $$(( $$(date +%s) - start )) s"; \
	grep -E "^(phase|FIGURE|BENCH)" $(VIRUS_WORK)/run_$(VIRUS_TEST).log; \
	[ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(VIRUS_WORK)/run_$(VIRUS_TEST).log | tail -1)" = "BENCH PASS" ] \
	  || { tail -20 $(VIRUS_WORK)/run_$(VIRUS_TEST).log; exit 1; }
	mv $(VIRUS_SAIF).tmp $(VIRUS_SAIF)
	ls -l $(VIRUS_SAIF)

# ---------------------------------------------------------------- replay
# The SAIF read back onto both netlists and their SPEF at TT, as chip
# integration reads it
virus-power:
	for file in $(VIRUS_SAIF) $(VIRUS_TOP_NETLIST) $(VIRUS_SLICE_NETLIST) $(VIRUS_TOP_SPEF) $(VIRUS_SLICE_SPEF); do \
	  [ -f $$file ] || { echo "virus-power: missing $$file"; exit 1; }; \
	done
	start=$$(date +%s); \
	POWER_SAIF=$(VIRUS_SAIF) POWER_TOP_NETLIST=$(VIRUS_TOP_NETLIST) POWER_SLICE_NETLIST=$(VIRUS_SLICE_NETLIST) \
	POWER_TOP_SPEF=$(VIRUS_TOP_SPEF) POWER_SLICE_SPEF=$(VIRUS_SLICE_SPEF) \
	sta -no_splash -exit -threads 1 flow/handoff/virus_power.tcl > $(VIRUS_WORK)/power_$(VIRUS_TEST).log 2>&1 \
	  || { tail -20 $(VIRUS_WORK)/power_$(VIRUS_TEST).log; exit 1; }; \
	echo "virus-power: $$(( $$(date +%s) - start )) s"
	grep -E "^(POWER|Total|Sequential|Combinational|Clock)" $(VIRUS_WORK)/power_$(VIRUS_TEST).log
