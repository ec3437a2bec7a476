# Top-level layout from the netlist to GDS, one script and one database a stage

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif
OPENROAD       ?= openroad

TOP            := redbud_psw
TOP_LEVEL      ?= $(TOP)_deep
TOP_BUILD      ?= build
TOP_DIR        ?= $(TOP_BUILD)/$(TOP_LEVEL)
TOP_NETLIST    ?= $(TOP_DIR)/synth.v
TOP_SDC        ?= constraints/$(TOP)_func.sdc
TOP_SDC_ALL    ?= $(TOP_SDC) constraints/$(TOP)_shift.sdc $(wildcard constraints/*.tcl)
TOP_SCRIPTS    := flow/$(TOP)
TOP_SHARED     := flow/$(TOP).cfg.tcl $(TOP_SCRIPTS)/load.tcl flow/psw_port/checks.tcl flow/extraction.tcl
TOP_STAGES     := 2_floorplan 3_scan_flops 4_power_grid 5_global_place 6_scan_chains 7_detail_place 8_global_route \
                  9_cts 10_repair 11_shift_hold 12_groute 13_antenna 14_droute 15_eco 16_shift_eco 17_fill 18_final

# Partition views
# The top reads the routed partition's views, which the partition's own flow
# writes. The top never rebuilds them: its first stage key holds their content.
BLOCK_DIR      ?= $(TOP_BUILD)/$(PORT_LEVEL)
VIEWS_DIR      ?= $(BLOCK_DIR)/views
VIEW_CORNERS   := slow fast typ
BLOCK_VIEWS    := $(VIEWS_DIR)/psw_port.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/psw_port_$(corner).lib)
BLOCK_GDS      ?= $(BLOCK_DIR)/final.gds

# Views from the partition's placed database, for a top that runs ahead of it:
# make top_global_route VIEWS_DIR=build/redbud_psw/placed_views
BLOCK_DB       ?= $(BLOCK_DIR)/8_place.odb
BLOCK_SDC      ?= constraints/psw_port_func.sdc
PLACED_VIEWS   := $(TOP_DIR)/placed_views

TOP_ENV         = PRODUCT=$(PRODUCT) DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) VIEWS_DIR=$(VIEWS_DIR)

.PHONY: top_placed_views top_floorplan top_scan_flops top_power_grid top_global_place top_scan_chains \
        top_place top_global_route top_cts top_repair top_shift_hold top_groute top_antenna top_droute \
        top_eco top_shift_eco top_fill top_final top_gds top_layout top_picture top_route_picture

top_placed_views: $(PLACED_VIEWS)/psw_port.lef $(foreach corner,$(VIEW_CORNERS),$(PLACED_VIEWS)/psw_port_$(corner).lib)
top_floorplan:    $(TOP_DIR)/2_floorplan.odb
top_scan_flops:   $(TOP_DIR)/3_scan_flops.odb
top_power_grid:   $(TOP_DIR)/4_power_grid.odb
top_global_place: $(TOP_DIR)/5_global_place.odb
top_scan_chains:  $(TOP_DIR)/6_scan_chains.odb
top_place:        $(TOP_DIR)/7_detail_place.odb
top_global_route: $(TOP_DIR)/8_global_route.odb
top_cts:          $(TOP_DIR)/9_cts.odb
top_repair:       $(TOP_DIR)/10_repair.odb
top_shift_hold:   $(TOP_DIR)/11_shift_hold.odb
top_groute:       $(TOP_DIR)/12_groute.odb
top_antenna:      $(TOP_DIR)/13_antenna.odb
top_droute:       $(TOP_DIR)/14_droute.odb
top_eco:          $(TOP_DIR)/15_eco.odb
top_shift_eco:    $(TOP_DIR)/16_shift_eco.odb
top_fill:         $(TOP_DIR)/17_fill.odb
top_final:        $(TOP_DIR)/18_final.odb
top_gds:          $(TOP_DIR)/final.gds
top_layout:       top_gds

$(PLACED_VIEWS)/psw_port_%.lib: $(BLOCK_SDC) $(TOP_SCRIPTS)/views.tcl flow/$(TOP).cfg.tcl
	@test -f $(BLOCK_DB) || { echo "missing partition database $(BLOCK_DB)"; exit 1; }
	@mkdir -p $(PLACED_VIEWS)/logs
	@echo "views $* from $(BLOCK_DB)"
	@PRODUCT=$(PRODUCT) VIEWS_DIR=$(PLACED_VIEWS) CORNER=$* BLOCK_DB=$(BLOCK_DB) BLOCK_SDC=$(BLOCK_SDC) \
	  $(PNR) -exit -no_init $(TOP_SCRIPTS)/views.tcl > $(PLACED_VIEWS)/logs/$*.log 2>&1 \
	  || { tail -n 30 $(PLACED_VIEWS)/logs/$*.log; echo "views $* failed, see $(PLACED_VIEWS)/logs/$*.log"; exit 1; }

$(PLACED_VIEWS)/psw_port.lef: $(PLACED_VIEWS)/psw_port_slow.lib ;

# Content stamps
# A stage's key changes only when its script, the shared settings, the partition's
# views or the key of the stage before it change, so make reruns from the first changed stage.
define top_stage_key
$(TOP_DIR)/$(2).key: $(if $(1),$(TOP_DIR)/$(1).key,$(TOP_NETLIST) $(TOP_SDC_ALL)) FORCE
	@mkdir -p $(TOP_DIR)/logs
	@for view in $(BLOCK_VIEWS); do test -f $$$$view || { echo "missing partition view $$$$view"; exit 1; }; done
	@cat $(TOP_SCRIPTS)/$(2).tcl $(TOP_SHARED) $$(filter-out FORCE,$$^) $(if $(1),,$(BLOCK_VIEWS)) | sha1sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(TOP_DIR)/$(2).odb: $(TOP_DIR)/$(2).key $(if $(1),$(TOP_DIR)/$(1).odb)
	@echo "layout $(2) ($(TOP))"
	@$(TOP_ENV) $(PNR) -exit -no_init $(TOP_SCRIPTS)/$(2).tcl > $(TOP_DIR)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/$(2).log; echo "layout $(2) failed, see $(TOP_DIR)/logs/$(2).log"; exit 1; }
	@grep -h "runtime:" $(TOP_DIR)/logs/$(2).log
endef

$(eval $(call top_stage_key,,2_floorplan))
$(foreach i,2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17,$(eval $(call top_stage_key,$(word $(shell expr $(i) - 1),$(TOP_STAGES)),$(word $(i),$(TOP_STAGES)))))

$(TOP_DIR)/placed.def $(TOP_DIR)/placed.v: $(TOP_DIR)/7_detail_place.odb ;
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/18_final.odb ;

# GDS: the routed DEF with the kit's cells and the partitions' own GDS
TOP_KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(foreach sram,$(PRODUCT_SRAM_SIZES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_$(sram)_c2_bm_bist.gds)

# The partition's GDS is read, never named as a prerequisite, so that making the
# top never runs the partition's flow.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_SCRIPTS)/gds.py FORCE
	@test -f $(BLOCK_GDS) || { echo "missing partition GDS $(BLOCK_GDS)"; exit 1; }
	@if [ -f $@ ] && [ $@ -nt $< ] && [ $@ -nt $(BLOCK_GDS) ] && [ $@ -nt $(TOP_SCRIPTS)/gds.py ]; then exit 0; fi; \
	  echo "layout gds ($(TOP))"; \
	  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef CELL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(PYTHON_EXE) $(TOP_SCRIPTS)/gds.py --def $< --lefs "$(VIEWS_DIR)/psw_port.lef" \
	  --kit-gds "$(TOP_KIT_GDS)" --block-gds $(BLOCK_GDS) --top $(TOP) --out $@ > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/gds.log; echo "layout gds failed"; exit 1; }; \
	  tail -n 3 $(TOP_DIR)/logs/gds.log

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

# Pictures of the placed and the routed top
top_picture: runs/$(TOP_LEVEL)_place.png
top_route_picture: runs/$(TOP_LEVEL)_route.png

runs/$(TOP_LEVEL)_route.png: $(TOP_DIR)/final.def $(TOP_SCRIPTS)/picture.tcl
	$(TOP_ENV) DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(TOP_SCRIPTS)/picture.tcl

runs/$(TOP_LEVEL)_place.png: $(TOP_DIR)/placed.def $(TOP_SCRIPTS)/picture.tcl
	$(TOP_ENV) DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(TOP_SCRIPTS)/picture.tcl

FORCE:

# Targets that sign-off doesn't measure: channels and hold buffers
TOP_MEASURES     := channels hold_buffers clock_gates
TOP_MEASURE_ENV   = $(TOP_ENV) DEF_FILE=$(TOP_DIR)/final.def

.PHONY: top_measure top_measure_bad

top_measure: $(TOP_DIR)/final.def
	@for name in $(TOP_MEASURES); do \
	  $(TOP_MEASURE_ENV) $(OPENROAD) -exit -no_init flow/measure_top_$$name.tcl > $(TOP_DIR)/logs/measure_top_$$name.log 2>&1; \
	  status=$$?; grep -h "^\(ok\|FAIL\)" $(TOP_DIR)/logs/measure_top_$$name.log; \
	  if [ $$status -ne 0 ]; then echo "measure_top_$$name failed, see $(TOP_DIR)/logs/measure_top_$$name.log"; failed=1; fi; \
	done; exit $${failed:-0}

# Each measure must fail on its bad case under tests/cases, and on a missing layout
top_measure_bad: $(TOP_DIR)/final.def
	@for name in $(TOP_MEASURES); do \
	  bad=$(TOP_DIR)/measure_top_$${name}_bad.def; \
	  $(TOP_MEASURE_ENV) BAD_DEF=$$bad $(OPENROAD) -exit -no_init tests/cases/measure_top_$${name}_bad.tcl \
	    > $(TOP_DIR)/logs/measure_top_$${name}_case.log 2>&1 || { echo "bad case of measure_top_$$name not written"; exit 1; }; \
	  for input in $$bad $(TOP_DIR)/missing.def; do \
	    log=$(TOP_DIR)/logs/measure_top_$${name}_bad.log; \
	    if $(TOP_MEASURE_ENV) DEF_FILE=$$input $(OPENROAD) -exit -no_init flow/measure_top_$$name.tcl > $$log 2>&1; then \
	      echo "measure_top_$$name passed $$input"; exit 1; \
	    elif grep -q "^FAIL" $$log; then \
	      echo "measure_top_$$name failed on $$(basename $$input), as it must: $$(grep -h '^FAIL' $$log | head -n 1)"; \
	    else \
	      tail -n 20 $$log; echo "measure_top_$$name did not run on $$input"; exit 1; \
	    fi; \
	  done; \
	done
