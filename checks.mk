# ==============================================================================
# checks.mk  Project checks of targets that signoff does not measure
# ==============================================================================

CHECKS_OUT     ?= build/checks
FLOW_OUT       ?= build/flow
CHECKS_TIMEOUT ?= 1800

# The flow's results that the checks read, so that make -j runs each check
# after its level is finished
CHECKS_SLICE_DONE ?= $(FLOW_OUT)/roc_slice/views/views.done
CHECKS_TOP_DONE   ?= $(FLOW_OUT)/roc_top/final.gds $(CHECKS_SLICE_DONE)

design_list = $(shell python3 -c "import json; d = json.load(open('designs/roc_top.json')); \
  print(' '.join($(1)))")
TOP_RTL   := $(call design_list,d['files'])
BENCH_SRC := $(call design_list,d['bench']['files'])

.PHONY: checks checks-fault \
        reset-xcheck reset-xcheck-fault reset-xcheck-netlist \
        clock-gating clock-gating-fault slvt-share slvt-share-fault \
        sram-enables sram-enables-fault scan-shift scan-shift-slice scan-shift-top \
        scan-shift-fault utilization utilization-fault \
        power-ratios power-ratios-slice power-ratios-top power-ratios-fault \
        ir-maps ir-maps-slice ir-maps-top ir-maps-fault flat-timing flat-timing-fault bist-rerun \
        short-reset equiv-gates equiv-gates-fault mutant13-proof mutant13-proof-fault

checks: reset-xcheck clock-gating slvt-share sram-enables scan-shift utilization \
        power-ratios ir-maps flat-timing bist-rerun short-reset mutant13-proof check-slice-pin-access
checks-fault: reset-xcheck-fault clock-gating-fault slvt-share-fault sram-enables-fault \
              scan-shift-fault utilization-fault power-ratios-fault ir-maps-fault flat-timing-fault \
              check-slice-pin-access-fault mutant13-proof-fault

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

# A check passes only with its PASS line and no FAIL line, so a crash, a
# time-out or a missing report fails.
verdict = grep -h "^\(PASS\|FAIL\)" $(1) | head -20; \
  if grep -q "^FAIL" $(1) || ! grep -q "^PASS $(2):" $(1); then \
    echo "FAIL $(2): see $(1), $$(( $$(date +%s) - start )) s"; exit 1; fi; \
  echo "$(2): $$(( $$(date +%s) - start )) s"

# A bad input must make the check report every expected finding
fault_verdict = grep -h "^FAIL" $(1) | head -10; \
  for pattern in $(3); do \
    if ! grep -q "^FAIL $(2).*$$pattern" $(1); then \
      echo "FAIL $(2)-fault: the check did not report '$$pattern', see $(1)"; exit 1; fi; \
  done; \
  echo "PASS $(2)-fault: the bad input was caught, $$(( $$(date +%s) - start )) s"

openroad_check = timeout $(CHECKS_TIMEOUT) openroad -exit -no_init -threads 1 $(1)
sta_check      = timeout $(CHECKS_TIMEOUT) sta -exit -no_init -threads 1 $(1)

# ------------------------------------------------------------------------------
# Kit models for simulation
# ------------------------------------------------------------------------------

$(CHECKS_OUT)/asap7_models.v: scripts/kit_models.tcl
	@mkdir -p $(@D)
	@tclsh scripts/kit_models.tcl $@ > /dev/null

$(CHECKS_OUT)/asap7_icg.v: scripts/kit_models.tcl
	@mkdir -p $(@D)
	@tclsh scripts/kit_models.tcl $@ ICGx2_ASAP7_75t_R > /dev/null

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

XCHECK_MODELS = $(CHECKS_OUT)/asap7_icg.v tb/models/fakeregfile_64x64.sv

# Compile and run roc_reset_xcheck: output name, then the design sources
define reset_xcheck
	start=$$(date +%s); \
	iverilog -g2012 -o $(CHECKS_OUT)/$(1).vvp -s roc_reset_xcheck $(2) scripts/reset_xcheck.sv \
	  > $(CHECKS_OUT)/$(1).log 2>&1 || echo "FAIL reset-xcheck: Icarus cannot compile the design" \
	  >> $(CHECKS_OUT)/$(1).log; \
	[ -f $(CHECKS_OUT)/$(1).vvp ] && timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_OUT)/$(1).vvp \
	  >> $(CHECKS_OUT)/$(1).log 2>&1
endef

reset-xcheck: $(CHECKS_OUT)/asap7_icg.v
	@rm -f $(CHECKS_OUT)/reset_xcheck.vvp
	@$(call reset_xcheck,reset_xcheck,$(XCHECK_MODELS) $(TOP_RTL)); \
	grep "^reset-xcheck:" $(CHECKS_OUT)/reset_xcheck.log; \
	$(call verdict,$(CHECKS_OUT)/reset_xcheck.log,reset-xcheck)

# The divider without its reset leaves axil_clk and the AXI outputs unknown
reset-xcheck-fault: $(CHECKS_OUT)/asap7_icg.v
	@rm -f $(CHECKS_OUT)/reset_xcheck_fault.vvp
	@$(call reset_xcheck,reset_xcheck_fault,$(XCHECK_MODELS) \
	  $(subst rtl/roc_clock_divider.sv,tests/cases/checks_reset_divider.sv,$(TOP_RTL))); \
	$(call fault_verdict,$(CHECKS_OUT)/reset_xcheck_fault.log,reset-xcheck,"power-up: axil_clk_out is unknown")

# The synthesized netlists with the kit's cell models, outside CI
reset-xcheck-netlist: $(CHECKS_OUT)/asap7_models.v
	@rm -f $(CHECKS_OUT)/reset_xcheck_netlist.vvp
	@$(call reset_xcheck,reset_xcheck_netlist,-DROC_NETLIST $(CHECKS_OUT)/asap7_models.v \
	  tb/models/fakeregfile_64x64.sv rtl/roc_pkg.sv $(FLOW_OUT)/roc_top/synth.v $(FLOW_OUT)/roc_slice/synth.v); \
	$(call verdict,$(CHECKS_OUT)/reset_xcheck_netlist.log,reset-xcheck)

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

GATING_SLICE ?= $(FLOW_OUT)/roc_slice/final.v
GATING_TOP   ?= $(FLOW_OUT)/roc_top/final.v

clock-gating: $(CHECKS_TOP_DONE)
	@mkdir -p $(CHECKS_OUT)
	@start=$$(date +%s); \
	SLICE_NETLIST=$(GATING_SLICE) TOP_NETLIST=$(GATING_TOP) \
	  $(call openroad_check,scripts/clock_gating.tcl) > $(CHECKS_OUT)/clock_gating.log 2>&1; \
	grep -A12 "^level" $(CHECKS_OUT)/clock_gating.log | grep -v "^\(PASS\|FAIL\)"; \
	$(call verdict,$(CHECKS_OUT)/clock_gating.log,clock-gating)

# No root gate and the tracker's gates bypassed in every slice
clock-gating-fault:
	@mkdir -p $(CHECKS_OUT)
	@start=$$(date +%s); \
	tclsh tests/cases/checks_clock_gating_fault.tcl $(GATING_SLICE) $(CHECKS_OUT)/clock_gating_fault.v \
	  > $(CHECKS_OUT)/clock_gating_fault.log 2>&1; \
	SLICE_NETLIST=$(CHECKS_OUT)/clock_gating_fault.v TOP_NETLIST=$(GATING_TOP) \
	  $(call openroad_check,scripts/clock_gating.tcl) >> $(CHECKS_OUT)/clock_gating_fault.log 2>&1; \
	$(call fault_verdict,$(CHECKS_OUT)/clock_gating_fault.log,clock-gating,"has no root gate" "limit at least 90%")

# ------------------------------------------------------------------------------
# Threshold voltage
# ------------------------------------------------------------------------------

SLVT_SLICE_DB ?= $(FLOW_OUT)/roc_slice/final.odb
SLVT_TOP_DB   ?= $(FLOW_OUT)/roc_top/final.odb

slvt-share: $(CHECKS_TOP_DONE)
	@mkdir -p $(CHECKS_OUT)
	@start=$$(date +%s); \
	SLICE_DB=$(SLVT_SLICE_DB) TOP_DB=$(SLVT_TOP_DB) \
	  $(call openroad_check,scripts/slvt_share.tcl) > $(CHECKS_OUT)/slvt_share.log 2>&1; \
	grep -A3 "^level" $(CHECKS_OUT)/slvt_share.log | grep -v "^\(PASS\|FAIL\)"; \
	$(call verdict,$(CHECKS_OUT)/slvt_share.log,slvt-share)

# Logic cells, one flop and the root gate of the slice turned SLVT
slvt-share-fault:
	@mkdir -p $(CHECKS_OUT)
	@start=$$(date +%s); \
	SLICE_DB=$(SLVT_SLICE_DB) FAULT_DB=$(CHECKS_OUT)/slvt_fault.odb \
	  $(call openroad_check,tests/cases/checks_slvt_fault.tcl) > $(CHECKS_OUT)/slvt_share_fault.log 2>&1; \
	SLICE_DB=$(CHECKS_OUT)/slvt_fault.odb TOP_DB=$(SLVT_TOP_DB) \
	  $(call openroad_check,scripts/slvt_share.tcl) >> $(CHECKS_OUT)/slvt_share_fault.log 2>&1; \
	$(call fault_verdict,$(CHECKS_OUT)/slvt_share_fault.log,slvt-share,"cells are SLVT" "SLVT flops" "SLVT clock")

# ------------------------------------------------------------------------------
# SRAM enables from the testbench's activity
# ------------------------------------------------------------------------------

SRAM_OUT  = $(CHECKS_OUT)/sram
SRAM_RUNS = workload quarter idle

# The testbench with the probes of sram_trace.sv, which alone are traced
$(SRAM_OUT)/obj/bench: $(CHECKS_OUT)/asap7_icg.v scripts/sram_trace.sv scripts/sram_trace.vlt \
                       $(TOP_RTL) $(BENCH_SRC) $(wildcard tb/*.svh)
	@mkdir -p $(SRAM_OUT)
	@verilator --binary -j 4 --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(SRAM_OUT)/obj --top-module roc_tb -o bench \
	  -Itb -Irtl scripts/sram_trace.vlt $(CHECKS_OUT)/asap7_icg.v tb/models/fakeregfile_64x64.sv \
	  $(TOP_RTL) $(BENCH_SRC) scripts/sram_trace.sv > $(SRAM_OUT)/build.log 2>&1 \
	  || { tail -20 $(SRAM_OUT)/build.log; echo "FAIL sram-enables: the testbench does not build"; exit 1; }

sram_arguments = $(foreach run,$(SRAM_RUNS),$(run)=$(1)/$(run).vcd,$(SRAM_OUT)/$(run).log)

# The runs write their traces through the probe, never the testbench itself
$(SRAM_OUT)/traces.done: $(SRAM_OUT)/obj/bench
	@for run in $(SRAM_RUNS); do \
	  rm -f $(SRAM_OUT)/$$run.vcd; \
	  timeout $(CHECKS_TIMEOUT) $(SRAM_OUT)/obj/bench +verilator+seed+1 +test=$$run +period_ns=1 \
	    +sram_trace=$(SRAM_OUT)/$$run.vcd > $(SRAM_OUT)/$$run.log 2>&1; \
	done
	@touch $@

# The enable duties in this log also set the SRAMs' power in the power
# reports and the IR maps
$(SRAM_OUT)/check.log: $(SRAM_OUT)/traces.done scripts/sram_enables.tcl
	@tclsh scripts/sram_enables.tcl $(call sram_arguments,$(SRAM_OUT)) > $@ 2>&1; true

sram-enables: $(SRAM_OUT)/check.log
	@start=$$(date +%s); \
	grep -v "^\(PASS\|FAIL\)" $(SRAM_OUT)/check.log; \
	$(call verdict,$(SRAM_OUT)/check.log,sram-enables)

# Two presence ways read in one lookup, and a tag enable in an idle cycle
sram-enables-fault: $(SRAM_OUT)/traces.done
	@start=$$(date +%s); \
	tclsh tests/cases/checks_sram_fault.tcl $(SRAM_OUT)/workload.vcd $(SRAM_OUT)/idle.vcd \
	  $(SRAM_OUT)/fault > $(SRAM_OUT)/fault.log 2>&1; \
	cp $(SRAM_OUT)/quarter.vcd $(SRAM_OUT)/fault/quarter.vcd; \
	tclsh scripts/sram_enables.tcl $(call sram_arguments,$(SRAM_OUT)/fault) >> $(SRAM_OUT)/fault.log 2>&1; \
	$(call fault_verdict,$(SRAM_OUT)/fault.log,sram-enables,"presence ways in one lookup" "in an idle cycle")

# ------------------------------------------------------------------------------
# Memory BIST run twice with idle gating on
# ------------------------------------------------------------------------------

BIST_OUT = $(CHECKS_OUT)/bist

$(BIST_OUT)/obj/bench: $(CHECKS_OUT)/asap7_icg.v tb/models/fakeregfile_64x64.sv $(TOP_RTL) $(BENCH_SRC) \
                       $(wildcard tb/*.svh)
	@mkdir -p $(BIST_OUT)
	@verilator --binary -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(BIST_OUT)/obj --top-module roc_tb -o bench \
	  -Itb -Irtl $(CHECKS_OUT)/asap7_icg.v tb/models/fakeregfile_64x64.sv $(TOP_RTL) $(BENCH_SRC) \
	  > $(BIST_OUT)/build.log 2>&1 \
	  || { tail -20 $(BIST_OUT)/build.log; echo "FAIL bist-rerun: the testbench does not build"; exit 1; }

# The bench's own run keeps the slice clocks running, so this run alone
# covers a second BIST run with IDLE_EN at its reset value.
bist-rerun: $(BIST_OUT)/obj/bench
	@start=$$(date +%s); \
	timeout $(CHECKS_TIMEOUT) $(BIST_OUT)/obj/bench +verilator+seed+1 +test=bist_rerun +period_ns=1 \
	  > $(BIST_OUT)/check.log 2>&1; \
	if grep -q "^BENCH PASS" $(BIST_OUT)/check.log && ! grep -q "^BENCH FAIL" $(BIST_OUT)/check.log; then \
	  echo "PASS bist-rerun: two BIST runs without a core reset, idle gating on" >> $(BIST_OUT)/check.log; \
	else \
	  echo "FAIL bist-rerun: second BIST run without a core reset, idle gating on" >> $(BIST_OUT)/check.log; fi; \
	grep "^\(ERROR\|BIST\)" $(BIST_OUT)/check.log; \
	$(call verdict,$(BIST_OUT)/check.log,bist-rerun)

# ------------------------------------------------------------------------------
# Core reset of one cycle with every slice clock stopped
# ------------------------------------------------------------------------------

# The bench's runs hold the core reset for many cycles. This run resets idle
# slices with their clocks stopped, through a synchronized copy that is low
# for one edge only. It uses the testbench built for bist-rerun.
short-reset: $(BIST_OUT)/obj/bench
	@start=$$(date +%s); \
	timeout $(CHECKS_TIMEOUT) $(BIST_OUT)/obj/bench +verilator+seed+1 +test=short_reset +period_ns=1 \
	  > $(BIST_OUT)/short_reset.log 2>&1; \
	if grep -q "^BENCH PASS" $(BIST_OUT)/short_reset.log && ! grep -q "^BENCH FAIL" $(BIST_OUT)/short_reset.log; then \
	  echo "PASS short-reset: core reset of one cycle resets every idle slice" >> $(BIST_OUT)/short_reset.log; \
	else \
	  echo "FAIL short-reset: core reset of one cycle with every slice clock stopped" >> $(BIST_OUT)/short_reset.log; fi; \
	grep "^ERROR" $(BIST_OUT)/short_reset.log; \
	$(call verdict,$(BIST_OUT)/short_reset.log,short-reset)

# ------------------------------------------------------------------------------
# Slice mutant 13 against the design, formal
# ------------------------------------------------------------------------------

MUTANT13_OUT = $(CHECKS_OUT)/mutant13
SLICE_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/roc_slice.json'))['files']))")

# Step miter, state registers and environment in a folder: folder, slice RTL
define mutant13_build
	rm -rf $(1); mkdir -p $(1); \
	yosys -q -l $(1)/yosys.log -p "read_verilog -sv -formal -icells scripts/mutant13_models.sv; \
	  read_slang --top roc_slice -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions -Irtl $(2); \
	  script scripts/mutant13_step.ys; write_rtlil $(1)/step.il" > /dev/null 2>&1 \
	  || echo "FAIL mutant13-proof: Yosys stopped, see $(1)/yosys.log" >> $(1)/check.log; \
	[ -f $(1)/step.il ] && python3 scripts/mutant13_glue.py $(1)/step.il $(1)/glue.sv >> $(1)/check.log; \
	cp scripts/mutant13_env.sv scripts/mutant13_proof.sby $(1)/
endef

# A proof passes only with sby's PASS; a counterexample, an induction that
# fails or a time-out fails the check
mutant13-proof:
	@start=$$(date +%s); \
	$(call mutant13_build,$(MUTANT13_OUT)/proof,$(SLICE_RTL)); \
	(cd $(MUTANT13_OUT)/proof && timeout 660 sby -f mutant13_proof.sby proof > sby.log 2>&1); \
	grep "summary\|DONE" $(MUTANT13_OUT)/proof/sby.log | sed 's/^SBY [0-9:]* //' >> $(MUTANT13_OUT)/proof/check.log; \
	if grep -q "DONE (PASS" $(MUTANT13_OUT)/proof/sby.log; then \
	  echo "PASS mutant13-proof: outputs and next state of the mutant equal the design's in every cycle out of reset, unbounded" >> $(MUTANT13_OUT)/proof/check.log; \
	else \
	  echo "FAIL mutant13-proof: not proved, sby $$(grep -o 'DONE ([A-Z]*' $(MUTANT13_OUT)/proof/sby.log | cut -c7-)" >> $(MUTANT13_OUT)/proof/check.log; fi; \
	grep -v "^\(PASS\|FAIL\)" $(MUTANT13_OUT)/proof/check.log; \
	$(call verdict,$(MUTANT13_OUT)/proof/check.log,mutant13-proof)

# The same proof with the busy term out of the enable in test mode must find
# a counterexample within three cycles
mutant13-proof-fault:
	@start=$$(date +%s); \
	$(call mutant13_build,$(MUTANT13_OUT)/fault,$(subst rtl/roc_slice.sv,tests/cases/mutant13_root_enable_fault.sv,$(SLICE_RTL))); \
	(cd $(MUTANT13_OUT)/fault && timeout 660 sby -f mutant13_proof.sby fault > sby.log 2>&1); \
	if grep -q "DONE (FAIL" $(MUTANT13_OUT)/fault/sby.log; then \
	  echo "FAIL mutant13-proof: counterexample, $$(grep -o 'failed assertion.*' $(MUTANT13_OUT)/fault/sby.log | head -1)" >> $(MUTANT13_OUT)/fault/check.log; fi; \
	$(call fault_verdict,$(MUTANT13_OUT)/fault/check.log,mutant13-proof,"counterexample")

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

SCAN_OUT   = $(CHECKS_OUT)/scan
SCAN_STAGE ?= final

# Chains and netlist of a level, then the shift bench: level, database,
# output directory, slice chain table
define scan_shift
	start=$$(date +%s); \
	rm -rf $(3); mkdir -p $(3); \
	SCAN_DB=$(2) SCAN_OUT=$(3) SLICE_CHAINS=$(4) \
	  $(call openroad_check,scripts/scan_chains.tcl) > $(3)/check.log 2>&1; \
	grep -A12 "^input" $(3)/check.log | grep -v "^\(PASS\|FAIL\)"; \
	if [ -f $(3)/netlist.v ]; then \
	  iverilog -g2012 -o $(3)/shift.vvp -s roc_scan_shift -DSCAN_TOP=$(1) -I$(3) \
	    $(CHECKS_OUT)/asap7_models.v tb/models/fakeregfile_64x64.sv $(3)/netlist.v $(5) \
	    scripts/scan_shift.sv >> $(3)/check.log 2>&1 \
	    || echo "FAIL scan-shift: Icarus cannot compile the $(1) netlist" >> $(3)/check.log; \
	  [ -f $(3)/shift.vvp ] && timeout $(CHECKS_TIMEOUT) vvp -n $(3)/shift.vvp >> $(3)/check.log 2>&1; \
	fi
endef

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(CHECKS_OUT)/asap7_models.v $(CHECKS_SLICE_DONE)
	@$(call scan_shift,roc_slice,$(FLOW_OUT)/roc_slice/$(SCAN_STAGE).odb,$(SCAN_OUT)/roc_slice,); \
	$(call verdict,$(SCAN_OUT)/roc_slice/check.log,scan-shift)

# The top's chains 0 to 7 run through the slice netlist, traced here again.
# Icarus takes more than half an hour for all ten chains.
scan-shift-top: CHECKS_TIMEOUT = 5400
scan-shift-top: $(CHECKS_OUT)/asap7_models.v $(CHECKS_TOP_DONE)
	@mkdir -p $(SCAN_OUT)/roc_top_slice
	@SCAN_DB=$(FLOW_OUT)/roc_slice/$(SCAN_STAGE).odb SCAN_OUT=$(SCAN_OUT)/roc_top_slice \
	  $(call openroad_check,scripts/scan_chains.tcl) > $(SCAN_OUT)/roc_top_slice/check.log 2>&1; \
	$(call scan_shift,roc_top,$(FLOW_OUT)/roc_top/$(SCAN_STAGE).odb,$(SCAN_OUT)/roc_top,$(SCAN_OUT)/roc_top_slice/chains.txt,$(SCAN_OUT)/roc_top_slice/netlist.v); \
	cat $(SCAN_OUT)/roc_top_slice/check.log >> $(SCAN_OUT)/roc_top/check.log; \
	$(call verdict,$(SCAN_OUT)/roc_top/check.log,scan-shift)

# One flop of the slice chain with its scan enable tied low
scan-shift-fault: $(CHECKS_OUT)/asap7_models.v
	@mkdir -p $(SCAN_OUT)
	@SCAN_DB=$(FLOW_OUT)/roc_slice/$(SCAN_STAGE).odb FAULT_DB=$(SCAN_OUT)/fault.odb \
	  $(call openroad_check,tests/cases/checks_scan_fault.tcl) > $(SCAN_OUT)/fault_input.log 2>&1; \
	$(call scan_shift,roc_slice,$(SCAN_OUT)/fault.odb,$(SCAN_OUT)/fault,); \
	$(call fault_verdict,$(SCAN_OUT)/fault/check.log,scan-shift,"chains shift wrong bits" "expected 0")

# ------------------------------------------------------------------------------
# Utilization and channels
# ------------------------------------------------------------------------------

# The sizing rule holds at the floorplan, before the clock tree and repair
# add cells. The routed slice and the channels are measured on final.
UTIL_SLICE_DB  ?= $(FLOW_OUT)/roc_slice/floorplan.odb
UTIL_ROUTED_DB ?= $(FLOW_OUT)/roc_slice/final.odb
UTIL_TOP_DB    ?= $(FLOW_OUT)/roc_top/final.odb

utilization: $(CHECKS_TOP_DONE)
	@mkdir -p $(CHECKS_OUT)
	@start=$$(date +%s); \
	SLICE_DB=$(UTIL_SLICE_DB) SLICE_ROUTED_DB=$(UTIL_ROUTED_DB) TOP_DB=$(UTIL_TOP_DB) \
	  $(call openroad_check,scripts/utilization.tcl) > $(CHECKS_OUT)/utilization.log 2>&1; \
	grep -v "^\(PASS\|FAIL\|\[INFO\|OpenROAD\|Features\|This program\|Components\)" $(CHECKS_OUT)/utilization.log; \
	$(call verdict,$(CHECKS_OUT)/utilization.log,utilization)

# A slice outline a tenth lower, and slice 1 moved 3 um east
utilization-fault:
	@mkdir -p $(CHECKS_OUT)
	@start=$$(date +%s); \
	SLICE_DB=$(UTIL_SLICE_DB) TOP_DB=$(UTIL_TOP_DB) FAULT_SLICE_DB=$(CHECKS_OUT)/utilization_fault_slice.odb \
	  FAULT_TOP_DB=$(CHECKS_OUT)/utilization_fault_top.odb \
	  $(call openroad_check,tests/cases/checks_utilization_fault.tcl) > $(CHECKS_OUT)/utilization_fault.log 2>&1; \
	SLICE_DB=$(CHECKS_OUT)/utilization_fault_slice.odb SLICE_ROUTED_DB=$(UTIL_ROUTED_DB) \
	  TOP_DB=$(CHECKS_OUT)/utilization_fault_top.odb \
	  $(call openroad_check,scripts/utilization.tcl) >> $(CHECKS_OUT)/utilization_fault.log 2>&1; \
	$(call fault_verdict,$(CHECKS_OUT)/utilization_fault.log,utilization,"at sizing" "routed outline" "channel is 15.000 um")

# ------------------------------------------------------------------------------
# Standard-cell power at three loads
# ------------------------------------------------------------------------------

POWER_OUT     = $(CHECKS_OUT)/power
POWER_TIMEOUT ?= 3600
POWER_JOBS    ?= 2
POWER_MODELS  = $(POWER_OUT)/liberty_cells.v $(POWER_OUT)/kit_cells.v tb/models/fakeregfile_64x64.sv

POWER_SLICE_NETLIST ?= $(FLOW_OUT)/roc_slice/final.v
POWER_SLICE_SPEF    ?= $(FLOW_OUT)/roc_slice/final.spef
POWER_TOP_NETLIST   ?= $(FLOW_OUT)/roc_top/final.v
POWER_TOP_SPEF      ?= $(FLOW_OUT)/roc_top/final.spef
POWER_SLICE_VIEWS   ?= $(FLOW_OUT)/roc_slice/views

$(POWER_OUT)/liberty_cells.v: scripts/liberty_models.tcl
	@mkdir -p $(@D)
	@MODELS=$@ yosys -q -c scripts/liberty_models.tcl

$(POWER_OUT)/kit_cells.v: scripts/kit_models.tcl
	@mkdir -p $(@D)
	@tclsh scripts/kit_models.tcl $@ 'ICG*' > /dev/null

# Netlist runs and power of a level: level, run folder, netlists simulated,
# traced scope, scopes left untraced, netlists linked, SPEF, cells left out,
# results of the slice for the block's figure, slice views linked
define power_level
	start=$$(date +%s); \
	POWER_DIR=$(2) POWER_NETLISTS="$(3)" POWER_TRACE_SCOPE=$(4) POWER_QUIET_SCOPES="$(5)" \
	  POWER_MODELS="$(POWER_MODELS)" POWER_RTL="$(TOP_RTL)" POWER_BENCH="$(BENCH_SRC)" \
	  POWER_RTL_LOGS=$(SRAM_OUT) POWER_TIMEOUT=$(POWER_TIMEOUT) POWER_JOBS=$(POWER_JOBS) \
	  tclsh scripts/power_runs.tcl; \
	cp $(2)/runs.log $(2)/check.log; \
	if ! grep -q "^FAIL" $(2)/check.log; then \
	  POWER_LEVEL=$(1) POWER_NETLISTS="$(6)" POWER_SPEF="$(7)" POWER_SCOPE=$(subst .,/,$(4)) \
	    POWER_DIR=$(2) POWER_RTL_LOGS=$(SRAM_OUT) POWER_EXCLUDE="$(8)" POWER_SLICE_LOG=$(9) \
	    POWER_SLICE_VIEWS=$(10) $(call openroad_check,scripts/power_ratios.tcl) >> $(2)/check.log 2>&1; \
	fi; \
	grep -B1 -A4 "^load" $(2)/check.log | grep -v "^--"
endef

power-ratios: power-ratios-slice power-ratios-top

# The runs of a level (power-runs-*) are apart from its verdict, so that the
# top's runs and the IR maps, which read their results, follow them whether
# or not they pass. Their results stand in check.log, which the verdict reads.
.PHONY: power-runs-slice power-runs-top

# Slice 0 in the top's bench, the other slices with it
power-runs-slice: $(POWER_MODELS) $(SRAM_OUT)/check.log $(CHECKS_SLICE_DONE)
	@$(call power_level,roc_slice,$(POWER_OUT)/roc_slice,$(POWER_SLICE_NETLIST),roc_tb.dut.u_slice0,,\
	  $(POWER_SLICE_NETLIST),$(POWER_SLICE_SPEF),); true

power-ratios-slice: power-runs-slice
	@start=$$(date +%s); \
	$(call verdict,$(POWER_OUT)/roc_slice/check.log,power-ratios)

# The top's own cells, with the slices simulated as RTL and linked as their
# routed views, and the block with the slice's results, so the slice runs
# first
power-runs-top: $(POWER_MODELS) $(SRAM_OUT)/check.log $(CHECKS_TOP_DONE) power-runs-slice
	@$(call power_level,roc_top,$(POWER_OUT)/roc_top,$(POWER_TOP_NETLIST),roc_tb.dut,roc_tb.dut.u_slice*,\
	  $(POWER_TOP_NETLIST),$(POWER_TOP_SPEF),u_slice*,$(POWER_OUT)/roc_slice/check.log,$(POWER_SLICE_VIEWS)); true

power-ratios-top: power-runs-top
	@start=$$(date +%s); \
	$(call verdict,$(POWER_OUT)/roc_top/check.log,power-ratios)

# The idle run of the slice replaced by its workload run, traces and logs,
# which must put idle at full load, and the SPEF cut after its first 1,000
# nets
power-ratios-fault:
	@rm -rf $(POWER_OUT)/fault; mkdir -p $(POWER_OUT)/fault/rtl
	@start=$$(date +%s); \
	for run in workload quarter; do \
	  cp $(POWER_OUT)/roc_slice/$$run.vcd $(POWER_OUT)/roc_slice/$$run.log $(POWER_OUT)/fault/ 2>/dev/null; \
	  cp $(SRAM_OUT)/$$run.log $(POWER_OUT)/fault/rtl/ 2>/dev/null; \
	done; \
	cp $(POWER_OUT)/roc_slice/workload.vcd $(POWER_OUT)/fault/idle.vcd 2>/dev/null; \
	cp $(POWER_OUT)/roc_slice/workload.log $(POWER_OUT)/fault/idle.log 2>/dev/null; \
	cp $(SRAM_OUT)/workload.log $(POWER_OUT)/fault/rtl/idle.log 2>/dev/null; \
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(POWER_SLICE_SPEF) > $(POWER_OUT)/fault/cut.spef; \
	POWER_LEVEL=roc_slice POWER_NETLISTS="$(POWER_SLICE_NETLIST)" POWER_SPEF=$(POWER_OUT)/fault/cut.spef \
	  POWER_SCOPE=roc_tb/dut/u_slice0 POWER_DIR=$(POWER_OUT)/fault POWER_RTL_LOGS=$(POWER_OUT)/fault/rtl \
	  POWER_EXCLUDE= $(call openroad_check,scripts/power_ratios.tcl) > $(POWER_OUT)/fault/check.log 2>&1; \
	$(call fault_verdict,$(POWER_OUT)/fault/check.log,power-ratios,"idle at 100.0% of full load" "drivers unannotated")

# ------------------------------------------------------------------------------
# IR drop maps per rail
# ------------------------------------------------------------------------------

# Each level reads the full-load trace of its own power check, so
# power-ratios runs first on the same netlist. The limits are the
# specification's 3% split between the levels, at 1.25 times full load.
IR_OUT         = $(CHECKS_OUT)/ir
IR_SLICE_DB    ?= $(FLOW_OUT)/roc_slice/final.odb
IR_TOP_DB      ?= $(FLOW_OUT)/roc_top/final.odb
IR_SLICE_SPEF  ?= $(FLOW_OUT)/roc_slice/final.spef
IR_TOP_SPEF    ?= $(FLOW_OUT)/roc_top/final.spef
IR_SLICE_VIEWS ?= $(FLOW_OUT)/roc_slice/views
IR_SLICE_LIMIT = 0.75
IR_TOP_LIMIT   = 2.25
IR_SLICE_LOG   ?= $(IR_OUT)/roc_slice/check.log

# Level, database, parasitics, traced scope, limit
define ir_level
	start=$$(date +%s); \
	rm -rf $(IR_OUT)/$(1); mkdir -p $(IR_OUT)/$(1); \
	IR_LEVEL=$(1) IR_DB=$(2) IR_SPEF=$(3) IR_TRACE=$(POWER_OUT)/$(1)/workload_window.vcd IR_SCOPE=$(4) \
	  IR_SRAM_LOG=$(SRAM_OUT)/check.log IR_OUT=$(IR_OUT)/$(1) IR_LIMIT_PCT=$(5) \
	  IR_SLICE_LEF=$(IR_SLICE_VIEWS)/roc_slice.lef IR_SLICE_LIB=$(IR_SLICE_VIEWS)/roc_slice_ss.lib \
	  IR_SLICE_POWER_LOG=$(POWER_OUT)/roc_slice/check.log IR_SLICE_IR_LOG=$(IR_SLICE_LOG) QT_QPA_PLATFORM=offscreen \
	  $(call openroad_check,scripts/ir_maps.tcl) > $(IR_OUT)/$(1)/check.log 2>&1; \
	grep "full load\|V[DS][DS]" $(IR_OUT)/$(1)/check.log | grep -v "^\(PASS\|FAIL\|block V[DS][DS] u_\)"
endef

ir-maps: ir-maps-slice ir-maps-top

IR_SLICE_AFTER ?= power-runs-slice
IR_TOP_AFTER   ?= power-runs-top ir-runs-slice

# As for power, the runs are apart from the verdicts, so that the top's run,
# which adds the slice's drop for the block's figure, follows the slice's
# run whether or not it passes
.PHONY: ir-runs-slice ir-runs-top

ir-runs-slice: $(IR_SLICE_AFTER)
	@$(call ir_level,roc_slice,$(IR_SLICE_DB),$(IR_SLICE_SPEF),roc_tb/dut/u_slice0,$(IR_SLICE_LIMIT)); true

ir-maps-slice: ir-runs-slice
	@start=$$(date +%s); \
	$(call verdict,$(IR_OUT)/roc_slice/check.log,ir-maps)

ir-runs-top: $(IR_TOP_AFTER)
	@$(call ir_level,roc_top,$(IR_TOP_DB),$(IR_TOP_SPEF),roc_tb/dut,$(IR_TOP_LIMIT)); true

ir-maps-top: ir-runs-top
	@start=$$(date +%s); \
	$(call verdict,$(IR_OUT)/roc_top/check.log,ir-maps)

# The slice without its VSS M5 straps, whose rails then reach no source, and
# the top with a slice that drops 15 mV on VDD, which puts the block over 3%
ir-maps-fault:
	@mkdir -p $(IR_OUT)/fault
	@start=$$(date +%s); \
	IR_DB=$(IR_SLICE_DB) FAULT_DB=$(IR_OUT)/fault.odb \
	  $(call openroad_check,tests/cases/checks_ir_fault.tcl) > $(IR_OUT)/fault_input.log 2>&1; \
	$(MAKE) --no-print-directory ir-maps-slice IR_SLICE_AFTER= IR_SLICE_DB=$(IR_OUT)/fault.odb IR_OUT=$(IR_OUT)/fault \
	  > /dev/null 2>&1; \
	sed 's/^roc_slice VDD: [0-9.]* mV at full load/roc_slice VDD: 15.00 mV at full load/' $(IR_OUT)/roc_slice/check.log \
	  > $(IR_OUT)/fault/slice_drop.log; \
	$(MAKE) --no-print-directory ir-maps-top IR_TOP_AFTER= IR_SLICE_AFTER= IR_OUT=$(IR_OUT)/fault \
	  IR_SLICE_LOG=$(IR_OUT)/fault/slice_drop.log > /dev/null 2>&1; \
	cat $(IR_OUT)/fault/roc_top/check.log >> $(IR_OUT)/fault/roc_slice/check.log; \
	$(call fault_verdict,$(IR_OUT)/fault/roc_slice/check.log,ir-maps,"VSS: the grid has shapes" "block VDD drops")

# ------------------------------------------------------------------------------
# Flat timing across the levels
# ------------------------------------------------------------------------------

FLAT_OUT           = $(CHECKS_OUT)/flat_timing
FLAT_MODES         = func shift bist
FLAT_TOP_NETLIST   ?= $(FLOW_OUT)/roc_top/final.v
FLAT_SLICE_NETLIST ?= $(FLOW_OUT)/roc_slice/final.v
FLAT_TOP_SPEF      ?= $(FLOW_OUT)/roc_top/final.spef
FLAT_SLICE_SPEF    ?= $(FLOW_OUT)/roc_slice/final.spef
FLAT_SDC_DIR       ?= constraints

# One sta session per mode and corner, into the given folder. A session
# whose log has neither its PASS line nor a FAIL line stopped early, and fails.
define flat_timing
	start=$$(date +%s); \
	rm -rf $(1); mkdir -p $(1); \
	for mode in $(FLAT_MODES); do for corner in ss ff; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_OUT=$(1) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
	    $(call sta_check,scripts/flat_timing.tcl) > $(1)/$${mode}_$$corner.log 2>&1; \
	  grep -q "^\(PASS\|FAIL\) flat-timing: $$mode" $(1)/$${mode}_$$corner.log \
	    || echo "FAIL flat-timing: $$mode: $$corner: sta stopped without a verdict, see $(1)/$${mode}_$$corner.log" \
	      >> $(1)/$${mode}_$$corner.log; \
	  cat $(1)/$${mode}_$$corner.log >> $(1)/check.log; \
	done; done; \
	grep -h "^\(mode\|func\|shift\|bist\) " $(1)/check.log | sort -u -k1,2
endef

flat-timing: $(CHECKS_TOP_DONE)
	@$(call flat_timing,$(FLAT_OUT)); \
	$(call verdict,$(FLAT_OUT)/check.log,flat-timing)

# The functional constraints with 900 ps of setup uncertainty, and the
# slice's parasitics missing
flat-timing-fault:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory flat-timing CHECKS_TOP_DONE= FLAT_MODES=func FLAT_SLICE_SPEF=$(FLAT_OUT)_fault/none.spef \
	  FLAT_OUT=$(FLAT_OUT)_fault FLAT_SDC_DIR=tests/cases/flat_timing_fault > /dev/null 2>&1; \
	$(call fault_verdict,$(FLAT_OUT)_fault/check.log,flat-timing,"setup WNS" "slice parasitics")

# ------------------------------------------------------------------------------
# Equivalence of the gate groups
# ------------------------------------------------------------------------------

# The units whose clock gates were split into groups, each proved equal to
# its RTL at EQUIV_REF, the last commit with one gate per stage or entry
EQUIV_OUT   = $(CHECKS_OUT)/equiv_gates
EQUIV_REF  ?= b083e4f
EQUIV_UNITS = roc_passthrough roc_router roc_ha_port

# One yosys session per unit, the new file given by its pattern. A session
# that ends without a verdict fails.
define equiv_gates
	start=$$(date +%s); \
	rm -rf $(1); mkdir -p $(1); \
	for unit in $(EQUIV_UNITS); do \
	  git show $(EQUIV_REF):rtl/$$unit.sv > $(1)/$$unit.ref.sv \
	    || echo "FAIL equiv-gates: $$unit, no reference at $(EQUIV_REF)" >> $(1)/check.log; \
	  EQUIV_TOP=$$unit EQUIV_GOLD=$(1)/$$unit.ref.sv EQUIV_GATE=$$(printf "$(2)" $$unit) \
	    EQUIV_STATUS=$(1)/$$unit.status timeout $(CHECKS_TIMEOUT) \
	    yosys -q -l $(1)/$$unit.log -c scripts/equiv_gates.tcl > $(1)/$$unit.out 2>&1; \
	  grep -q "^\(PASS\|FAIL\) equiv-gates: $$unit" $(1)/$$unit.out \
	    || echo "FAIL equiv-gates: $$unit, yosys stopped without a verdict, see $(1)/$$unit.log" >> $(1)/$$unit.out; \
	  cat $(1)/$$unit.out >> $(1)/check.log; \
	done
endef

equiv-gates:
	@$(call equiv_gates,$(EQUIV_OUT),rtl/%s.sv); \
	$(call verdict,$(EQUIV_OUT)/check.log,equiv-gates)

# Copies with one group's enable wrong: stage 1 group 5 of the pass-through
# on stage 1's valid, router group 2 loaded with the other entry, snoop entry
# group 1 loaded on every snoop
equiv-gates-fault:
	@$(call equiv_gates,$(EQUIV_OUT)_fault,tests/cases/equiv_gates_%s_fault.sv); \
	$(call fault_verdict,$(EQUIV_OUT)_fault/check.log,equiv-gates,"roc_passthrough" "roc_router" "roc_ha_port")
