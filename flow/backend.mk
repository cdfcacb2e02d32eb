# ==============================================================================
# backend.mk  Clock tree, routing, finish, GDS and hand-off views
# ==============================================================================

.PRECIOUS: $(addprefix $(FLOW_OUT)/%/,cts.odb global_route.odb route.odb eco.odb eco_recovered.odb \
  final.odb final.gds)

.PHONY: $(foreach l,$(FLOW_LEVELS),$(l)-cts $(l)-route $(l)-recovery $(l)-eco $(l)-final $(l)-gds) \
        check-slice-pin-access check-slice-pin-access-fault \
  roc_slice-views

BACKEND_COMMON = $(FLOW_COMMON)
$(call sdc_stages,cts.odb global_route.odb route.odb eco.odb eco_recovered.odb final.odb)

# From the clock tree on, the top reads the routed slice's views, whose
# clock tree paths give the tree builder each slice's insertion delay
BACKEND_ENV = SLICE_VIEWS=$(FLOW_SLICE)/views
$(FLOW_OUT)/roc_top/cts.odb: $(FLOW_SLICE)/views/views.done
# The top's clock plan is read from its settings and used from the tree on
$(FLOW_OUT)/roc_top/cts.odb: flow/roc_top/clock_plan.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

$(FLOW_OUT)/%/cts.odb: $(FLOW_OUT)/%/detail_place.odb flow/cts.tcl $(BACKEND_COMMON)
	$(call flow_run,$*,flow/cts.tcl,cts,$(BACKEND_ENV))

# The top repairs hold after its tree in two sessions (flow/cts_hold.tcl)
$(FLOW_OUT)/roc_top/cts.odb: $(FLOW_OUT)/roc_top/detail_place.odb flow/cts.tcl flow/cts_hold.tcl flow/timing_moves.tcl \
                             $(subst %,roc_top,$(BACKEND_COMMON))
	$(call flow_run,roc_top,flow/cts.tcl,cts,$(BACKEND_ENV))
	$(call flow_run,roc_top,flow/cts_hold.tcl,cts_hold_core,$(BACKEND_ENV) HOLD_PASS=core)
	$(call flow_run,roc_top,flow/cts_hold.tcl,cts_hold_divided,$(BACKEND_ENV) HOLD_PASS=divided)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

$(FLOW_OUT)/%/global_route.odb: $(FLOW_OUT)/%/cts.odb flow/route.tcl $(BACKEND_COMMON)
	$(call flow_run,$*,flow/route.tcl,global_route,$(BACKEND_ENV) ROUTE_STEP=global)

$(FLOW_OUT)/%/route.odb: $(FLOW_OUT)/%/global_route.odb flow/route.tcl $(BACKEND_COMMON)
	$(call flow_run,$*,flow/route.tcl,route,$(BACKEND_ENV) ROUTE_STEP=detail)
	$(call flow_run,$*,flow/route.tcl,route_extract,$(BACKEND_ENV) ROUTE_STEP=extract)

# ------------------------------------------------------------------------------
# Timing repair on the routed database
# ------------------------------------------------------------------------------

# The repair reroutes only the nets it touched. A level with hold repair
# plans its buffers first in a session with the fast corner alone, and a
# level with setup repair plans its changes in a session with both corners;
# for any other level those sessions end at once. The database is extracted in a
# session of its own, as after the main route.
$(FLOW_OUT)/%/eco.odb: $(FLOW_OUT)/%/route.odb flow/eco.tcl flow/eco_setup.tcl flow/timing_moves.tcl \
                       flow/route.tcl $(BACKEND_COMMON)
	$(call flow_run,$*,flow/eco.tcl,eco_hold,$(BACKEND_ENV) ECO_STEP=hold)
	$(call flow_run,$*,flow/eco.tcl,eco_setup,$(BACKEND_ENV) ECO_STEP=setup)
	$(call flow_run,$*,flow/eco.tcl,eco,$(BACKEND_ENV))
	$(call flow_run,$*,flow/route.tcl,eco_extract,$(BACKEND_ENV) ROUTE_STEP=extract EXTRACT_STAGE=eco)

# ------------------------------------------------------------------------------
# Leakage recovery on the repaired database
# ------------------------------------------------------------------------------

# The swaps are judged in a session with the slow corner alone, and a second
# session reports hold at the fast corner.
$(FLOW_OUT)/%/eco_recovered.odb: $(FLOW_OUT)/%/eco.odb flow/power_recovery.tcl $(BACKEND_COMMON)
	$(call flow_run,$*,flow/power_recovery.tcl,power_recovery,$(BACKEND_ENV) RECOVERY_FROM=eco RECOVERY_CORNER=ss)
	$(call flow_run,$*,flow/power_recovery.tcl,power_recovery_ff,$(BACKEND_ENV) RECOVERY_FROM=eco RECOVERY_CORNER=ff)

# ------------------------------------------------------------------------------
# Fill, final database, netlist, DEF and SPEF
# ------------------------------------------------------------------------------

$(FLOW_OUT)/%/final.odb: $(FLOW_OUT)/%/eco_recovered.odb flow/finish.tcl $(BACKEND_COMMON)
	$(call flow_run,$*,flow/finish.tcl,finish,$(BACKEND_ENV))

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

KIT_DIR      ?= $(FLOW_HOME)/platforms/asap7
BACKEND_VTS  := $(subst VT,,$(FLOW_VT))
BACKEND_SRAM := $(shell sed -n 's/^SRAM_MACROS *= *//p' flow/common.mk)

gds_lefs = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(BACKEND_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,$(BACKEND_SRAM),$(KIT_DIR)/lef/$(m).lef) \
  $(if $(filter roc_top,$(1)),$(FLOW_SLICE)/views/roc_slice.lef)
gds_files = $(foreach vt,$(BACKEND_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(if $(filter roc_top,$(1)),$(FLOW_SLICE)/final.gds)

# The kit has no layout for the fakeram and fakeregfile macros, so their
# cells stay empty in the stream and are judged as black boxes.
$(FLOW_OUT)/%/final.gds: $(FLOW_OUT)/%/final.odb flow/gds.py
	@echo "flow: $* gds"
	@GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "%e s, %M KB" -o $(FLOW_OUT)/$*/logs/gds.time \
	  $(PYTHON_EXE) flow/gds.py --design $* --def $(FLOW_OUT)/$*/final.def \
	  --lef $(call gds_lefs,$*) --gds $(call gds_files,$*) --out $@ \
	  > $(FLOW_OUT)/$*/logs/gds.log 2>&1 || { tail -40 $(FLOW_OUT)/$*/logs/gds.log; exit 1; }
	@echo "flow: $* gds took $$(cat $(FLOW_OUT)/$*/logs/gds.time)"

$(FLOW_OUT)/roc_top/final.gds: $(FLOW_SLICE)/views/views.done

# ------------------------------------------------------------------------------
# Slice views for the top
# ------------------------------------------------------------------------------

# One corner per session, since a session with both gives the fast view the
# slow clock-to-output.
$(FLOW_SLICE)/views/views.done: $(FLOW_SLICE)/final.odb $(FLOW_SLICE)/final.gds flow/views.tcl flow/abstract_lef.tcl \
                                flow/common.tcl flow/roc_slice/settings.tcl \
                                constraints/roc_slice.views.sdc
	@mkdir -p $(FLOW_SLICE)/views
	$(call flow_run,roc_slice,flow/views.tcl,views_ss,CORNER=ss)
	$(call flow_run,roc_slice,flow/views.tcl,views_tt,CORNER=tt)
	$(call flow_run,roc_slice,flow/views.tcl,views_ff,CORNER=ff)
	@cp $(FLOW_SLICE)/final.gds $(FLOW_SLICE)/views/roc_slice.gds
	@touch $@

# Pin access of the slice's abstract with the eight slices placed as in the
# top: the top's detailed route stops at the first pin without an access
# point (DRT-0073)
check-slice-pin-access: $(FLOW_SLICE)/views/views.done scripts/slice_pin_access.tcl
	$(call flow_run,roc_slice,scripts/slice_pin_access.tcl,slice_pin_access,SLICE_LEF=$(FLOW_SLICE)/views/roc_slice.lef)

# The bad input must be caught, or this target fails
check-slice-pin-access-fault: $(FLOW_SLICE)/views/views.done scripts/slice_pin_access.tcl \
                              tests/cases/slice_pin_access_fault.py
	python3 tests/cases/slice_pin_access_fault.py $(FLOW_SLICE)/views/roc_slice.lef \
	  $(FLOW_SLICE)/logs/slice_pin_access_fault.lef
	@if $(call flow_env,roc_slice) SLICE_LEF=$(FLOW_SLICE)/logs/slice_pin_access_fault.lef \
	  openroad -exit -no_init -threads $(FLOW_CORES) scripts/slice_pin_access.tcl \
	  > $(FLOW_SLICE)/logs/slice_pin_access_fault.log 2>&1; then \
	  echo "slice_pin_access passed the bad abstract"; exit 1; fi
	@grep "^FAIL" $(FLOW_SLICE)/logs/slice_pin_access_fault.log
	@echo "slice_pin_access caught the bad abstract"

# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------

$(foreach l,$(FLOW_LEVELS),$(eval $(l)-cts: $(FLOW_OUT)/$(l)/cts.odb))
$(foreach l,$(FLOW_LEVELS),$(eval $(l)-route: $(FLOW_OUT)/$(l)/route.odb))
$(foreach l,$(FLOW_LEVELS),$(eval $(l)-eco: $(FLOW_OUT)/$(l)/eco.odb))
$(foreach l,$(FLOW_LEVELS),$(eval $(l)-recovery: $(FLOW_OUT)/$(l)/eco_recovered.odb))
$(foreach l,$(FLOW_LEVELS),$(eval $(l)-final: $(FLOW_OUT)/$(l)/final.odb))
$(foreach l,$(FLOW_LEVELS),$(eval $(l)-gds: $(FLOW_OUT)/$(l)/final.gds))
roc_slice-views: $(FLOW_SLICE)/views/views.done
