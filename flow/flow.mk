PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(PROJECT_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_THREADS := 8
# Detailed routing is the step that uses every thread it is given: at 8 threads the route stage
# and the eco stage's route of every net took 1 h 35 min and 1 h 25 min in run 42. The two
# stages that route in detail run at this count, pinned like the other so that results repeat.
ROUTE_THREADS := 12
STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no
# scan twin, and RVT cells are read for the port driver model only.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

VERILOG_FILES ?= $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in d["files"]))' $(PROJECT_ROOT)/design.json $(PROJECT_ROOT))

# $(1) threads
ORFS_AT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(1) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  VERILOG_FILES='$(VERILOG_FILES)'
ORFS = $(call ORFS_AT,$(FLOW_THREADS))

SYNTH_INPUTS := $(VERILOG_FILES) $(wildcard $(PROJECT_ROOT)/design.json) \
  $(PROJECT_ROOT)/flow/synth.tcl $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/flow/flow.sdc
FLOORPLAN_INPUTS := $(PROJECT_ROOT)/flow/scan_swap.tcl $(PROJECT_ROOT)/flow/outline.tcl \
  $(PROJECT_ROOT)/flow/floorplan.tcl $(PROJECT_ROOT)/flow/tapcell.tcl $(PROJECT_ROOT)/flow/pdn.tcl \
  $(PROJECT_ROOT)/flow/set_rc.tcl
PLACE_INPUTS := $(PROJECT_ROOT)/flow/scan_stitch.tcl $(PROJECT_ROOT)/flow/post_resize.tcl
CTS_INPUTS := $(PROJECT_ROOT)/flow/pre_cts.tcl $(PROJECT_ROOT)/flow/post_cts.tcl
ROUTE_INPUTS := $(PROJECT_ROOT)/flow/pre_grt.tcl $(PROJECT_ROOT)/flow/post_grt.tcl $(PROJECT_ROOT)/flow/set_rc.tcl
ECO_INPUTS := $(PROJECT_ROOT)/flow/eco.tcl $(PROJECT_ROOT)/flow/eco_shift.tcl $(PROJECT_ROOT)/flow/eco_repair.tcl \
  $(PROJECT_ROOT)/flow/eco_route.tcl $(PROJECT_ROOT)/flow/eco_guides.tcl $(PROJECT_ROOT)/flow/eco_vt.tcl $(PROJECT_ROOT)/flow/eco_vt_apply.tcl $(PROJECT_ROOT)/flow/swap_check.tcl \
  $(PROJECT_ROOT)/flow/set_rc.tcl $(PROJECT_ROOT)/constraints/shift.sdc
FINISH_INPUTS := $(PROJECT_ROOT)/flow/set_rc.tcl

# A stage runs again only when the hash of its inputs, its settings and the stage before it
# changes. File dates are not used, because ORFS's own rules would rerun on a mere touch.
# Files are hashed under their paths in the checkout, so that another checkout of the same
# commit finds its stages unchanged.
# config.mk is arranged by stage, so a stage hashes it only up to the heading of the next one.
# $(1) stage, $(2) input files, $(3) ORFS targets, $(4) stage before, $(5) next heading in config.mk,
# $(6) threads
# The ORFS targets of a stage run one after another: given together under the jobserver, they
# ran side by side and the netlist was read before Yosys had written it.
define flow_stage
.PHONY: $(1)
$(1): $(4)
	@mkdir -p $(STAMPS)
	@{ $(if $(4),cat $(STAMPS)/$(4).sha;) cd $(PROJECT_ROOT) && sha256sum $(patsubst $(PROJECT_ROOT)/%,%,$(2)); echo '$(FLOW_DONT_USE) $(6)'; \
	  awk '/^# $(5)$$$$/ { exit } { print }' $(PROJECT_ROOT)/flow/config.mk; } \
	  | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then \
	  echo "$(1): inputs unchanged"; rm $(STAMPS)/$(1).new; \
	else \
	  rm -f $(STAMPS)/$(1).sha && for target in $(3); do $(call ORFS_AT,$(6)) $$$$target || exit 1; done && mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; \
	fi
endef

$(eval $(call flow_stage,synth,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,,floorplan,$(FLOW_THREADS)))
$(eval $(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),do-floorplan,synth,placement,$(FLOW_THREADS)))
$(eval $(call flow_stage,place,$(PLACE_INPUTS),do-place,floorplan,clock tree,$(FLOW_THREADS)))
$(eval $(call flow_stage,cts,$(CTS_INPUTS),do-cts,place,routing,$(FLOW_THREADS)))
# Global and detailed routing are stages of their own, so that a saved global route is not
# routed again when the detailed route starts in another session.
$(eval $(call flow_stage,grt,$(ROUTE_INPUTS),do-5_1_grt,cts,eco,$(FLOW_THREADS)))
$(eval $(call flow_stage,route,$(ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,grt,eco,$(ROUTE_THREADS)))
$(eval $(call flow_stage,eco,$(ECO_INPUTS),run,route,finish,$(ROUTE_THREADS)))
$(eval $(call flow_stage,finish,$(FINISH_INPUTS),do-finish do-gds,eco,,$(FLOW_THREADS)))

# CI stops after global placement. Keep-outs are judged on a copy that is only legalized.
.PHONY: global-place
global-place: floorplan
	$(ORFS) do-3_1_place_gp_skip_io
	$(ORFS) do-3_2_place_iop
	$(ORFS) do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/legalize_global.tcl RUN_LOG_NAME_STEM=3_3_legal

.PHONY: flow-clean
flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/fellfield_ecc/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/fellfield_ecc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/fellfield_ecc/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/fellfield_ecc/$(FLOW_VARIANT) $(STAMPS)
