# ==============================================================================
# flow.mk  Synthesis, floorplan, scan, grid and placement targets
# ==============================================================================

FLOW_OUT      ?= build/flow
FLOW_CORES    ?= 4
# Repair's Vt swap once made a synchronizer flop SLVT, and no flop may be SLVT
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_SL
FLOW_VT       := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/common.mk)
FLOW_LEVELS   := roc_slice roc_top

.PRECIOUS: $(FLOW_OUT)/%/synth.v $(addprefix $(FLOW_OUT)/%/,floorplan.odb scan_insert.odb pdn.odb \
  global_place.odb scan_stitch.odb detail_place.odb)

# Stage environment and command, for a level and a script
flow_env = LEVEL=$(1) FLOW_BUILD=$(FLOW_OUT)/$(1) NUM_CORES=$(FLOW_CORES) \
  ASAP7_USE_VT="$(FLOW_VT)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  SYNTH_NETLIST=$(FLOW_OUT)/$(1)/synth.v QT_QPA_PLATFORM=offscreen

define flow_run
	@mkdir -p $(FLOW_OUT)/$(1)/logs
	@echo "flow: $(1) $(3)"
	@$(call flow_env,$(1)) $(4) /usr/bin/time -f "%e s, %M KB" \
	  -o $(FLOW_OUT)/$(1)/logs/$(3).time \
	  openroad -exit -no_init -threads $(FLOW_CORES) $(2) \
	  > $(FLOW_OUT)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -40 $(FLOW_OUT)/$(1)/logs/$(3).log; exit 1; }
	@echo "flow: $(1) $(3) took $$(cat $(FLOW_OUT)/$(1)/logs/$(3).time)"
endef

.PHONY: flow-slice flow-top flow-ci flow-abstract flow-congestion flow-images \
        check-floorplan check-floorplan-fault \
        $(foreach l,$(FLOW_LEVELS),$(l)-synth $(l)-floorplan $(l)-place)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# ORFS checks its own inputs only, so the script and settings force a rebuild.
# Only the netlist is taken: ORFS copies the SDC away from the files it sources.
$(FLOW_OUT)/%/synth.v: flow/%/config.mk flow/common.mk flow/synth.tcl designs/%.json \
                       constraints/%.flow.sdc
	@mkdir -p $(FLOW_OUT)/$*/logs
	@echo "flow: $* synthesis"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$*/config.mk) WORK_HOME=$(abspath $(FLOW_OUT)/$*/orfs) \
	  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" clean_synth \
	  $(abspath $(FLOW_OUT)/$*/orfs/results/asap7/$*/base/1_2_yosys.v) \
	  > $(FLOW_OUT)/$*/logs/synth.log 2>&1 || { tail -40 $(FLOW_OUT)/$*/logs/synth.log; exit 1; }
	@cp $(FLOW_OUT)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	@cp $(FLOW_OUT)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(FLOW_OUT)/$*/synth_stat.txt
	@grep -h "Elapsed time" $(FLOW_OUT)/$*/orfs/logs/asap7/$*/base/1_*.log | sed 's/^/flow: $* synthesis /'

# Each level's synthesis depends on the RTL files that its design file lists,
# so a change to a top unit does not resynthesize the slice.
level_rtl = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
$(foreach l,$(FLOW_LEVELS),$(eval $(FLOW_OUT)/$(l)/synth.v: $(call level_rtl,$(l))))

# ------------------------------------------------------------------------------
# Own stages, each restarting from the database of the stage before
# ------------------------------------------------------------------------------

FLOW_COMMON = flow/common.tcl flow/%/settings.tcl

# A stage that reads constraints depends on its own level's files only, so
# that a change to the top's constraints does not restart the slice. The
# pattern rules give the recipes; these lines add each level's files.
level_sdc = $(wildcard constraints/$(1).*.sdc)
sdc_stages = $(foreach l,$(FLOW_LEVELS),$(foreach s,$(1),$(eval $(FLOW_OUT)/$(l)/$(s): $(call level_sdc,$(l)))))
$(call sdc_stages,global_place.odb placement_checks.done)

$(FLOW_OUT)/%/floorplan.odb: $(FLOW_OUT)/%/synth.v flow/%/floorplan.tcl $(FLOW_COMMON)
	$(call flow_run,$*,flow/$*/floorplan.tcl,floorplan)

$(FLOW_OUT)/%/scan_insert.odb: $(FLOW_OUT)/%/floorplan.odb flow/scan_insert.tcl $(FLOW_COMMON)
	$(call flow_run,$*,flow/scan_insert.tcl,scan_insert)

$(FLOW_OUT)/%/pdn.odb: $(FLOW_OUT)/%/scan_insert.odb flow/%/pdn.tcl $(FLOW_COMMON)
	$(call flow_run,$*,flow/$*/pdn.tcl,pdn)

$(FLOW_OUT)/%/global_place.odb: $(FLOW_OUT)/%/pdn.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call flow_run,$*,flow/global_place.tcl,global_place)

$(FLOW_OUT)/%/scan_stitch.odb: $(FLOW_OUT)/%/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call flow_run,$*,flow/scan_stitch.tcl,scan_stitch)

$(FLOW_OUT)/%/detail_place.odb: $(FLOW_OUT)/%/scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call flow_run,$*,flow/detail_place.tcl,detail_place)

# Timing after placement, one session per mode at SS
$(FLOW_OUT)/%/timing.done: $(FLOW_OUT)/%/detail_place.odb flow/report_timing.tcl $(FLOW_COMMON)
	$(call flow_run,$*,flow/report_timing.tcl,timing_flow,MODE=flow)
	$(call flow_run,$*,flow/report_timing.tcl,timing_func,MODE=func)
	$(call flow_run,$*,flow/report_timing.tcl,timing_shift,MODE=shift)
	$(call flow_run,$*,flow/report_timing.tcl,timing_bist,MODE=bist)
	@cat $(FLOW_OUT)/$*/timing/summary_*.txt
	@touch $@

# Placement checks of CI: constraints in each sign-off mode, macros, supplies
$(FLOW_OUT)/%/placement_checks.done: $(FLOW_OUT)/%/scan_stitch.odb flow/placement_checks.tcl \
                                     $(FLOW_COMMON)
	$(call flow_run,$*,flow/placement_checks.tcl,checks_func,STAGE=scan_stitch MODE=func)
	$(call flow_run,$*,flow/placement_checks.tcl,checks_shift,STAGE=scan_stitch MODE=shift)
	$(call flow_run,$*,flow/placement_checks.tcl,checks_bist,STAGE=scan_stitch MODE=bist)
	@touch $@

# ------------------------------------------------------------------------------
# Slice abstract for the top
# ------------------------------------------------------------------------------

FLOW_SLICE = $(FLOW_OUT)/roc_slice

$(FLOW_SLICE)/roc_slice.lef: $(FLOW_SLICE)/detail_place.odb flow/abstract.tcl flow/common.tcl \
                             flow/abstract_lef.tcl
	$(call flow_run,roc_slice,flow/abstract.tcl,abstract_ss,CORNER=ss)
	$(call flow_run,roc_slice,flow/abstract.tcl,abstract_ff,CORNER=ff)
	$(call flow_run,roc_slice,flow/abstract.tcl,abstract_tt,CORNER=tt)

$(FLOW_OUT)/roc_top/floorplan.odb: $(FLOW_SLICE)/roc_slice.lef

# ------------------------------------------------------------------------------
# Layout pictures and the top's congestion map
# ------------------------------------------------------------------------------

$(FLOW_OUT)/%/images.done: $(FLOW_OUT)/%/detail_place.odb flow/images.tcl
	$(call flow_run,$*,flow/images.tcl,images)
	@touch $@

# The routed and filled layout
$(FLOW_OUT)/%/images_final.done: $(FLOW_OUT)/%/final.odb flow/images.tcl
	$(call flow_run,$*,flow/images.tcl,images_final,IMAGE_STAGE=final)
	@touch $@

$(FLOW_OUT)/roc_top/congestion.done: $(FLOW_OUT)/roc_top/detail_place.odb flow/congestion.tcl
	$(call flow_run,roc_top,flow/congestion.tcl,congestion)
	@touch $@

# ------------------------------------------------------------------------------
# Floorplan and scan rules
# ------------------------------------------------------------------------------

check_floorplan = $(call flow_run,$(1),scripts/check_floorplan.tcl,check_floorplan_$(2),STAGE=$(2))

check-floorplan: $(FLOW_OUT)/roc_slice/scan_stitch.odb
	$(call check_floorplan,roc_slice,scan_stitch)

# The bad input must be caught, or this target fails
check-floorplan-fault: $(FLOW_OUT)/roc_slice/scan_stitch.odb
	$(call flow_run,roc_slice,tests/cases/floorplan_fault.tcl,floorplan_fault)
	@if $(call flow_env,roc_slice) STAGE=floorplan_fault openroad -exit -no_init \
	  scripts/check_floorplan.tcl > $(FLOW_OUT)/roc_slice/logs/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed the bad floorplan"; exit 1; fi
	@grep "^FAIL" $(FLOW_OUT)/roc_slice/logs/check_floorplan_fault.log
	@echo "check_floorplan caught the bad floorplan"

# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------

$(foreach l,$(FLOW_LEVELS),$(eval $(l)-synth: $(FLOW_OUT)/$(l)/synth.v))
$(foreach l,$(FLOW_LEVELS),$(eval $(l)-floorplan: $(FLOW_OUT)/$(l)/pdn.odb))
$(foreach l,$(FLOW_LEVELS),$(eval $(l)-place: $(FLOW_OUT)/$(l)/timing.done))

# CI: the slice through global placement and scan, with its checks
flow-ci: $(FLOW_OUT)/roc_slice/placement_checks.done check-floorplan

flow-slice: roc_slice-place $(FLOW_OUT)/roc_slice/images.done
flow-abstract: $(FLOW_SLICE)/roc_slice.lef
flow-top: roc_top-place $(FLOW_OUT)/roc_top/images.done $(FLOW_OUT)/roc_top/congestion.done
