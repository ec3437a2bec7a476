# Partition layout from the netlist to GDS, one script and one database a stage.
# These rules serve the partition alone, whatever LEVEL says.

PARTITION      := psw_port
PORT_LEVEL     ?= $(PARTITION)_deep
PRODUCT        ?= deep
PNR            ?= openroad
OPENROAD       ?= openroad
LAYOUT_DIR     ?= build/$(PORT_LEVEL)
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth.v
LAYOUT_SDC     ?= constraints/$(PARTITION)_func.sdc
LAYOUT_SDC_ALL ?= $(LAYOUT_SDC) constraints/$(PARTITION)_shift.sdc $(wildcard constraints/*.tcl)
LAYOUT_SCRIPTS := flow/$(PARTITION)
LAYOUT_SHARED  := flow/$(PARTITION).cfg.tcl $(LAYOUT_SCRIPTS)/load.tcl $(LAYOUT_SCRIPTS)/checks.tcl flow/extraction.tcl
LAYOUT_STAGES  := 2_floorplan 3_scan_swap 4_macros_pins 5_pdn 6_gpl 7_scan_stitch 8_place \
                  9_cts 10_repair 11_shift_hold 12_groute 13_antenna 14_droute 15_eco 16_fill 17_final
LAYOUT_ENV      = PRODUCT=$(PRODUCT) DESIGN=$(PARTITION) BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)

.PHONY: floorplan scan_swap macros_pins pdn gpl scan_stitch place cts repair shift_hold groute antenna droute eco fill final gds views \
  layout measure measure_bad check_floorplan check_floorplan_bad check_constraints_bad picture route_picture FORCE

floorplan:   $(LAYOUT_DIR)/2_floorplan.odb
scan_swap:   $(LAYOUT_DIR)/3_scan_swap.odb
macros_pins: $(LAYOUT_DIR)/4_macros_pins.odb
pdn:         $(LAYOUT_DIR)/5_pdn.odb
gpl:         $(LAYOUT_DIR)/6_gpl.odb
scan_stitch: $(LAYOUT_DIR)/7_scan_stitch.odb
place:       $(LAYOUT_DIR)/8_place.odb
cts:         $(LAYOUT_DIR)/9_cts.odb
repair:      $(LAYOUT_DIR)/10_repair.odb
shift_hold:  $(LAYOUT_DIR)/11_shift_hold.odb
groute:      $(LAYOUT_DIR)/12_groute.odb
antenna:     $(LAYOUT_DIR)/13_antenna.odb
droute:      $(LAYOUT_DIR)/14_droute.odb
eco:         $(LAYOUT_DIR)/15_eco.odb
fill:        $(LAYOUT_DIR)/16_fill.odb
final:       $(LAYOUT_DIR)/17_final.odb
gds:         $(LAYOUT_DIR)/final.gds
views:       $(LAYOUT_DIR)/views/$(PARTITION).lef $(foreach corner,slow typ fast,$(LAYOUT_DIR)/views/$(PARTITION)_$(corner).lib)
layout:      gds views

# Content stamps
# A stage's key file changes only when its script, the shared settings or the
# key of the stage before it change, so make reruns from the first changed stage.
define stage_key
$(LAYOUT_DIR)/$(2).key: $(if $(1),$(LAYOUT_DIR)/$(1).key,$(LAYOUT_NETLIST) $(LAYOUT_SDC_ALL)) FORCE
	@mkdir -p $(LAYOUT_DIR)/logs
	@cat $(LAYOUT_SCRIPTS)/$(2).tcl $(LAYOUT_SHARED) $$(filter-out FORCE,$$^) | sha1sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(LAYOUT_DIR)/$(2).odb: $(LAYOUT_DIR)/$(2).key $(if $(1),$(LAYOUT_DIR)/$(1).odb)
endef

$(eval $(call stage_key,,2_floorplan))
$(foreach i,2 3 4 5 6 7 8 9 10 11 12 13 14 15 16,$(eval $(call stage_key,$(word $(shell expr $(i) - 1),$(LAYOUT_STAGES)),$(word $(i),$(LAYOUT_STAGES)))))

$(LAYOUT_DIR)/%.odb:
	@echo "layout $* ($(PARTITION))"
	@$(LAYOUT_ENV) $(PNR) -exit -no_init $(LAYOUT_SCRIPTS)/$*.tcl > $(LAYOUT_DIR)/logs/$*.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$*.log; echo "layout $* failed, see $(LAYOUT_DIR)/logs/$*.log"; exit 1; }
	@grep -h "runtime:" $(LAYOUT_DIR)/logs/$*.log

$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/8_place.odb ;
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef $(foreach corner,slow typ fast,$(LAYOUT_DIR)/final_$(corner).spef): $(LAYOUT_DIR)/17_final.odb ;
$(LAYOUT_DIR)/views/$(PARTITION).lef: $(LAYOUT_DIR)/views/$(PARTITION)_slow.lib ;

# GDS: the routed DEF streamed with the kit's cell and SRAM layouts. Only the product's
# own SRAMs are read: the SRAM layouts share cell names, and read into one layout the
# 1024x32's cells changed the base's 512x32 and 256x32 (sign-off's gds/macros item).
PRODUCT_SRAM_SIZES := 256x32 512x32 $(if $(filter deep,$(PRODUCT)),1024x32)
PYTHON_EXE ?= python3
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(foreach sram,$(PRODUCT_SRAM_SIZES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_$(sram)_c2_bm_bist.gds)

# The list of layouts is a stamp's content, so that a change of product or list
# streams the GDS again
$(LAYOUT_DIR)/gds.stamp: FORCE
	$(call content_stamp,$(KIT_GDS),$(KIT_GDS))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/psw_port/gds.py $(LAYOUT_DIR)/gds.stamp
	@echo "layout gds ($(PARTITION))"
	@$(PYTHON_EXE) flow/psw_port/gds.py --def $< --lefs "$(TECH_LEF) $(CELL_LEFS)" \
	  --gds "$(KIT_GDS)" --top $(PARTITION) --out $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; echo "layout gds failed"; exit 1; }
	@tail -n 3 $(LAYOUT_DIR)/logs/gds.log

# Timing views, one corner a session: with several loaded, the fast view would
# take the slow corner's clock to output.
# The views hold function and shift at once, since the top reads one view a corner in both modes.
VIEWS_SDC := constraints/$(PARTITION)_views.sdc
$(LAYOUT_DIR)/views/$(PARTITION)_%.lib: $(LAYOUT_DIR)/17_final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final_%.spef $(LAYOUT_SCRIPTS)/views.tcl $(VIEWS_SDC)
	@mkdir -p $(LAYOUT_DIR)/views/logs
	@echo "layout view $* ($(PARTITION))"
	@$(LAYOUT_ENV) SDC_FILE=$(VIEWS_SDC) CORNER=$* $(PNR) -exit -no_init $(LAYOUT_SCRIPTS)/views.tcl > $(LAYOUT_DIR)/views/logs/$*.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/views/logs/$*.log; echo "view $* failed"; exit 1; }

# Targets that sign-off doesn't measure, on the routed partition
MEASURES     := hold_buffers clock_tree utilization clock_gates
MEASURE_ENV   = $(LAYOUT_ENV) DEF_FILE=$(LAYOUT_DIR)/final.def SPEF_FILE=$(LAYOUT_DIR)/final.spef

measure: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef
	@for name in $(MEASURES); do \
	  $(MEASURE_ENV) $(OPENROAD) -exit -no_init flow/measure_$$name.tcl > $(LAYOUT_DIR)/logs/measure_$$name.log 2>&1; \
	  status=$$?; grep -h "^\(ok\|FAIL\|note\)" $(LAYOUT_DIR)/logs/measure_$$name.log; \
	  if [ $$status -ne 0 ]; then echo "measure_$$name failed, see $(LAYOUT_DIR)/logs/measure_$$name.log"; failed=1; fi; \
	done; exit $${failed:-0}

# Each measure must fail on its bad case under tests/cases, and on a missing layout
measure_bad: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef
	@for name in $(MEASURES); do \
	  bad=$(LAYOUT_DIR)/measure_$${name}_bad.def; \
	  $(MEASURE_ENV) BAD_DEF=$$bad $(OPENROAD) -exit -no_init tests/cases/measure_$${name}_bad.tcl \
	    > $(LAYOUT_DIR)/logs/measure_$${name}_case.log 2>&1 || { echo "bad case of measure_$$name not written"; exit 1; }; \
	  for input in $$bad $(LAYOUT_DIR)/missing.def; do \
	    log=$(LAYOUT_DIR)/logs/measure_$${name}_bad.log; \
	    if $(MEASURE_ENV) DEF_FILE=$$input $(OPENROAD) -exit -no_init flow/measure_$$name.tcl > $$log 2>&1; then \
	      echo "measure_$$name passed $$input"; exit 1; \
	    elif grep -q "^FAIL" $$log; then \
	      echo "measure_$$name failed on $$(basename $$input), as it must: $$(grep -h '^FAIL' $$log | head -n 1)"; \
	    else \
	      tail -n 20 $$log; echo "measure_$$name did not run on $$input"; exit 1; \
	    fi; \
	  done; \
	done

# Floorplan and scan targets on the placed design
check_floorplan: $(LAYOUT_DIR)/placed.def
	$(LAYOUT_ENV) DEF_FILE=$< $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# The check must fail on a design that breaks its targets
check_floorplan_bad: $(LAYOUT_DIR)/placed.def
	$(LAYOUT_ENV) DEF_FILE=$< BAD_DEF=$(LAYOUT_DIR)/floorplan_bad.def \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_bad.tcl > $(LAYOUT_DIR)/logs/floorplan_bad.log 2>&1
	@if $(LAYOUT_ENV) DEF_FILE=$(LAYOUT_DIR)/floorplan_bad.def $(OPENROAD) -exit -no_init flow/check_floorplan.tcl \
	    > $(LAYOUT_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	elif grep -h "^FAIL" $(LAYOUT_DIR)/logs/check_floorplan_bad.log; then \
	  echo "check_floorplan failed on the bad floorplan, as it must"; \
	else \
	  tail -n 20 $(LAYOUT_DIR)/logs/check_floorplan_bad.log; echo "check_floorplan did not run"; exit 1; \
	fi

# The floorplan stage must stop on constraints that match nothing or leave endpoints untimed
LAYOUT_BAD_SDCS := $(wildcard tests/cases/$(PARTITION)_sdc_*.sdc)

check_constraints_bad: $(LAYOUT_NETLIST)
	@for sdc in $(LAYOUT_BAD_SDCS); do \
	  case=$(LAYOUT_DIR)/bad_$$(basename $$sdc .sdc); mkdir -p $$case; \
	  if PRODUCT=$(PRODUCT) DESIGN=$(PARTITION) BUILD_DIR=$$case NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$$sdc \
	      $(PNR) -exit -no_init $(LAYOUT_SCRIPTS)/2_floorplan.tcl > $$case/2_floorplan.log 2>&1; then \
	    echo "$$sdc passed the floorplan stage"; exit 1; \
	  elif grep -q "matches nothing\|not constrained" $$case/2_floorplan.log; then \
	    echo "$$sdc stopped the flow: $$(grep -h "matches nothing\|not constrained" $$case/2_floorplan.log | tail -n 1)"; \
	  else \
	    tail -n 20 $$case/2_floorplan.log; echo "$$sdc: the floorplan stage did not run"; exit 1; \
	  fi; \
	done

picture: runs/$(PORT_LEVEL)_place.png
route_picture: runs/$(PORT_LEVEL)_route.png

runs/$(PORT_LEVEL)_place.png: $(LAYOUT_DIR)/placed.def flow/picture.tcl
	$(LAYOUT_ENV) DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl

runs/$(PORT_LEVEL)_route.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	$(LAYOUT_ENV) DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl

FORCE:
