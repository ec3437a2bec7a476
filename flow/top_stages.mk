# Top-level layout through placement and a global route, one script and one database a stage

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif
OPENROAD       ?= openroad

TOP            := redbud_psw
TOP_BUILD      ?= build
TOP_DIR        ?= $(TOP_BUILD)/$(TOP)
TOP_NETLIST    ?= $(TOP_DIR)/synth.v
TOP_SDC        ?= constraints/$(TOP)_func.sdc
TOP_SDC_ALL    ?= $(TOP_SDC) $(wildcard constraints/*.tcl)
TOP_SCRIPTS    := flow/$(TOP)
TOP_SHARED     := flow/$(TOP).cfg.tcl $(TOP_SCRIPTS)/load.tcl flow/psw_port/checks.tcl
TOP_STAGES     := 2_floorplan 3_scan_flops 4_power_grid 5_global_place 6_scan_chains 7_detail_place 8_global_route

# Partition views from its placed database, one session a corner
BLOCK_DIR      ?= $(TOP_BUILD)/psw_port
BLOCK_DB       ?= $(BLOCK_DIR)/8_place.odb
BLOCK_SDC      ?= constraints/psw_port_func.sdc
VIEWS_DIR      ?= $(BLOCK_DIR)/views
VIEW_CORNERS   := slow fast typ
BLOCK_VIEWS    := $(VIEWS_DIR)/psw_port.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/psw_port_$(corner).lib)

TOP_ENV         = DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) VIEWS_DIR=$(VIEWS_DIR)

.PHONY: top_views top_floorplan top_scan_flops top_power_grid top_global_place top_scan_chains \
        top_place top_global_route top_picture

top_views:        $(BLOCK_VIEWS)
top_floorplan:    $(TOP_DIR)/2_floorplan.odb
top_scan_flops:   $(TOP_DIR)/3_scan_flops.odb
top_power_grid:   $(TOP_DIR)/4_power_grid.odb
top_global_place: $(TOP_DIR)/5_global_place.odb
top_scan_chains:  $(TOP_DIR)/6_scan_chains.odb
top_place:        $(TOP_DIR)/7_detail_place.odb
top_global_route: $(TOP_DIR)/8_global_route.odb

$(VIEWS_DIR)/psw_port_%.lib: $(BLOCK_DB) $(BLOCK_SDC) $(TOP_SCRIPTS)/views.tcl flow/$(TOP).cfg.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views $* from $(BLOCK_DB)"
	@VIEWS_DIR=$(VIEWS_DIR) CORNER=$* BLOCK_DB=$(BLOCK_DB) BLOCK_SDC=$(BLOCK_SDC) \
	  $(PNR) -exit -no_init $(TOP_SCRIPTS)/views.tcl > $(VIEWS_DIR)/logs/$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS_DIR)/logs/$*.log; echo "views $* failed, see $(VIEWS_DIR)/logs/$*.log"; exit 1; }

$(VIEWS_DIR)/psw_port.lef: $(VIEWS_DIR)/psw_port_slow.lib ;

# Content stamps
# A stage's key changes only when its script, the shared settings, the partition's
# views or the key of the stage before it change, so make reruns from the first changed stage.
define top_stage_key
$(TOP_DIR)/$(2).key: $(if $(1),$(TOP_DIR)/$(1).key,$(TOP_NETLIST) $(TOP_SDC_ALL) $(BLOCK_VIEWS)) FORCE
	@mkdir -p $(TOP_DIR)/logs
	@cat $(TOP_SCRIPTS)/$(2).tcl $(TOP_SHARED) $$(filter-out FORCE,$$^) | sha1sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(TOP_DIR)/$(2).odb: $(TOP_DIR)/$(2).key $(if $(1),$(TOP_DIR)/$(1).odb)
	@echo "layout $(2) ($(TOP))"
	@$(TOP_ENV) $(PNR) -exit -no_init $(TOP_SCRIPTS)/$(2).tcl > $(TOP_DIR)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/$(2).log; echo "layout $(2) failed, see $(TOP_DIR)/logs/$(2).log"; exit 1; }
	@grep -h "runtime:" $(TOP_DIR)/logs/$(2).log
endef

$(eval $(call top_stage_key,,2_floorplan))
$(foreach i,2 3 4 5 6 7,$(eval $(call top_stage_key,$(word $(shell expr $(i) - 1),$(TOP_STAGES)),$(word $(i),$(TOP_STAGES)))))

$(TOP_DIR)/placed.def $(TOP_DIR)/placed.v: $(TOP_DIR)/7_detail_place.odb ;

# Floorplan and scan targets on the placed top
.PHONY: top_check_floorplan top_check_floorplan_bad

top_check_floorplan: $(TOP_DIR)/placed.def
	VIEWS_DIR=$(VIEWS_DIR) DEF_FILE=$< $(OPENROAD) -exit -no_init flow/check_floorplan_top.tcl

# The check must fail on a layout that breaks its targets
top_check_floorplan_bad: $(TOP_DIR)/placed.def
	VIEWS_DIR=$(VIEWS_DIR) DEF_FILE=$< BAD_DEF=$(TOP_DIR)/floorplan_bad.def \
	  $(OPENROAD) -exit -no_init flow/check_floorplan_top.bad.tcl > $(TOP_DIR)/logs/floorplan_bad.log 2>&1
	@if VIEWS_DIR=$(VIEWS_DIR) DEF_FILE=$(TOP_DIR)/floorplan_bad.def $(OPENROAD) -exit -no_init flow/check_floorplan_top.tcl \
	    > $(TOP_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan_top passed a bad floorplan"; exit 1; \
	elif grep -h "^FAIL" $(TOP_DIR)/logs/check_floorplan_bad.log; then \
	  echo "check_floorplan_top failed on the bad floorplan, as it must"; \
	else \
	  tail -n 20 $(TOP_DIR)/logs/check_floorplan_bad.log; echo "check_floorplan_top did not run"; exit 1; \
	fi

# Picture of the placed top
top_picture: runs/$(TOP)_place.png

runs/$(TOP)_place.png: $(TOP_DIR)/placed.def $(TOP_SCRIPTS)/picture.tcl
	$(TOP_ENV) DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(TOP_SCRIPTS)/picture.tcl

FORCE:
