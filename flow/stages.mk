# Partition layout through placement, one script and one database a stage.
# These rules serve the partition alone, whatever LEVEL says.

PARTITION      := psw_port
PNR            ?= openroad
OPENROAD       ?= openroad
LAYOUT_DIR     ?= build/$(PARTITION)
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth.v
LAYOUT_SDC     ?= constraints/$(PARTITION)_func.sdc
LAYOUT_SDC_ALL ?= $(LAYOUT_SDC) $(wildcard constraints/*.tcl)
LAYOUT_SCRIPTS := flow/$(PARTITION)
LAYOUT_SHARED  := flow/$(PARTITION).cfg.tcl $(LAYOUT_SCRIPTS)/load.tcl $(LAYOUT_SCRIPTS)/checks.tcl
LAYOUT_STAGES  := 2_floorplan 3_scan_swap 4_macros_pins 5_pdn 6_gpl 7_scan_stitch 8_place
LAYOUT_ENV      = DESIGN=$(PARTITION) BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)

.PHONY: floorplan scan_swap macros_pins pdn gpl scan_stitch place check_floorplan check_floorplan_bad check_constraints_bad picture FORCE

floorplan:   $(LAYOUT_DIR)/2_floorplan.odb
scan_swap:   $(LAYOUT_DIR)/3_scan_swap.odb
macros_pins: $(LAYOUT_DIR)/4_macros_pins.odb
pdn:         $(LAYOUT_DIR)/5_pdn.odb
gpl:         $(LAYOUT_DIR)/6_gpl.odb
scan_stitch: $(LAYOUT_DIR)/7_scan_stitch.odb
place:       $(LAYOUT_DIR)/8_place.odb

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
$(foreach i,2 3 4 5 6 7,$(eval $(call stage_key,$(word $(shell expr $(i) - 1),$(LAYOUT_STAGES)),$(word $(i),$(LAYOUT_STAGES)))))

$(LAYOUT_DIR)/%.odb:
	@echo "layout $* ($(PARTITION))"
	@$(LAYOUT_ENV) $(PNR) -exit -no_init $(LAYOUT_SCRIPTS)/$*.tcl > $(LAYOUT_DIR)/logs/$*.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$*.log; echo "layout $* failed, see $(LAYOUT_DIR)/logs/$*.log"; exit 1; }
	@grep -h "runtime:" $(LAYOUT_DIR)/logs/$*.log

$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/8_place.odb ;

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
	  if DESIGN=$(PARTITION) BUILD_DIR=$$case NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$$sdc \
	      $(PNR) -exit -no_init $(LAYOUT_SCRIPTS)/2_floorplan.tcl > $$case/2_floorplan.log 2>&1; then \
	    echo "$$sdc passed the floorplan stage"; exit 1; \
	  elif grep -q "matches nothing\|not constrained" $$case/2_floorplan.log; then \
	    echo "$$sdc stopped the flow: $$(grep -h "matches nothing\|not constrained" $$case/2_floorplan.log | tail -n 1)"; \
	  else \
	    tail -n 20 $$case/2_floorplan.log; echo "$$sdc: the floorplan stage did not run"; exit 1; \
	  fi; \
	done

picture: runs/$(PARTITION)_place.png

runs/$(PARTITION)_place.png: $(LAYOUT_DIR)/placed.def flow/picture.tcl
	$(LAYOUT_ENV) DEF_FILE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl

FORCE:
