# Hand-off views of both levels for chip integration, and the check of the top's timing model

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_CORNERS   := slow typ fast
HANDOFF_MODES     := func shift
# Sign-off names each corner's extraction after its library
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Sources, which point at another copy of the layouts when given on the command line
BLOCK_LAYOUT_DIR  ?= $(BUILD)/psw_port
BLOCK_VIEWS_DIR   ?= $(BLOCK_LAYOUT_DIR)/views
BLOCK_FINAL_DB    ?= $(BLOCK_LAYOUT_DIR)/16_final.odb
TOP_LAYOUT_DIR    ?= $(BUILD)/redbud_psw
TOP_DB            ?= $(TOP_LAYOUT_DIR)/18_final.odb
BLOCK_SIGNOFF_DIR ?= $(BUILD)/signoff_psw_port
TOP_SIGNOFF_DIR   ?= $(BUILD)/signoff_redbud_psw
HANDOFF_SDC       := constraints/redbud_psw_func.sdc
KEEPOUT_SIZE      := $(shell sed -n 's/^set keepout_size *{\(.*\)}/\1/p' flow/redbud_psw.cfg.tcl)

# Extraction and netlists come from the sign-off runs. HANDOFF_PARASITICS=flow takes
# the flow's own per-corner extraction instead, for work before sign-off has run.
HANDOFF_PARASITICS ?= signoff
ifeq ($(HANDOFF_PARASITICS),flow)
handoff_spef    = $($(1)_LAYOUT_DIR)/final_$(2).spef
handoff_netlist = $($(1)_LAYOUT_DIR)/final.v
else
handoff_spef    = $($(1)_SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
handoff_netlist = $($(1)_SIGNOFF_DIR)/layout/final.v
endif

HANDOFF_BLOCK := $(HANDOFF_DIR)/psw_port
HANDOFF_TOP   := $(HANDOFF_DIR)/redbud_psw
TOP_MODELS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/redbud_psw_$(corner).lib)
HANDOFF_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BLOCK)/psw_port_$(mode).sdc $(HANDOFF_TOP)/redbud_psw_$(mode).sdc)

.PHONY: handoff handoff_layouts handoff_check handoff_check_bad handoff_abstract_bad

handoff: handoff_layouts $(TOP_MODELS) $(HANDOFF_TOP)/redbud_psw.lef $(HANDOFF_SDCS)
	@for level in BLOCK:psw_port TOP:redbud_psw; do \
	  prefix=$${level%%:*}; name=$${level#*:}; out=$(HANDOFF_DIR)/$$name; \
	  case $$prefix in BLOCK) layout=$(BLOCK_LAYOUT_DIR);; *) layout=$(TOP_LAYOUT_DIR);; esac; \
	  mkdir -p $$out; cp $$layout/final.gds $$out/$$name.gds && cp $$layout/final.v $$out/$$name.v || exit 1; \
	done
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  cp $(call handoff_spef,BLOCK,$(corner)) $(HANDOFF_BLOCK)/psw_port_$(corner).spef || exit 1; \
	  cp $(call handoff_spef,TOP,$(corner)) $(HANDOFF_TOP)/redbud_psw_$(corner).spef || exit 1;)
	@# The partition's views are the ones the top was built and signed off with.
	cp $(BLOCK_VIEWS_DIR)/psw_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(BLOCK_VIEWS_DIR)/psw_port_$(corner).lib) $(HANDOFF_BLOCK)/
	@{ echo "commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with uncommitted changes')"; \
	  echo "extraction and netlists from the $(HANDOFF_PARASITICS) runs"; \
	  echo "the timing models of redbud_psw cover function mode only, and shift is timed on redbud_psw.v with redbud_psw_shift.sdc"; \
	  echo "bytes md5 file"; \
	  cd $(HANDOFF_DIR) && for file in $$(find psw_port redbud_psw -type f | sort); do \
	    echo "$$(stat -c %s $$file) $$(md5sum < $$file | cut -d' ' -f1) $$file"; done; } > $(HANDOFF_DIR)/MANIFEST.txt
	@echo "hand-off: $$(grep -c ' [0-9a-f]\{32\} ' $(HANDOFF_DIR)/MANIFEST.txt) files in $(HANDOFF_DIR), listed in MANIFEST.txt"

# The layouts are built only where they are missing. Extraction comes from the sign-off
# runs, which the flow does not start, so their absence stops the hand-off.
handoff_layouts:
	@test -f $(BLOCK_LAYOUT_DIR)/final.gds -a -f $(BLOCK_LAYOUT_DIR)/final.v -a -f $(BLOCK_VIEWS_DIR)/psw_port_slow.lib \
	  -a -f $(BLOCK_FINAL_DB) || $(MAKE) LEVEL=psw_port layout
	@test -f $(TOP_LAYOUT_DIR)/final.gds -a -f $(TOP_LAYOUT_DIR)/final.v -a -f $(TOP_DB) \
	  || $(MAKE) LEVEL=redbud_psw top_gds
	@for file in $(foreach level,BLOCK TOP,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner))) \
	    $(call handoff_netlist,$(level))); do \
	  test -f $$file || { echo "missing $$file: the whole sign-off run of its level (make signoff) writes it"; exit 1; }; \
	done
	@for file in $(BLOCK_LAYOUT_DIR)/final.gds $(BLOCK_LAYOUT_DIR)/final.v $(BLOCK_FINAL_DB) $(BLOCK_VIEWS_DIR)/psw_port.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(BLOCK_VIEWS_DIR)/psw_port_$(corner).lib) \
	    $(TOP_LAYOUT_DIR)/final.gds $(TOP_LAYOUT_DIR)/final.v $(TOP_DB); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; \
	done

# Timing model of the top, one corner a session, from its final database with
# that corner's extraction. The slow session also writes the abstract.
$(HANDOFF_TOP)/redbud_psw_%.lib: handoff_layouts flow/handoff/views.tcl flow/redbud_psw.cfg.tcl $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF_CHECK_DIR)/logs
	@echo "hand-off model of redbud_psw at $*"
	@DESIGN=redbud_psw CORNER=$* TOP_DB=$(TOP_DB) TOP_SPEF=$(call handoff_spef,TOP,$*) \
	  SDC_FILE=$(HANDOFF_SDC) VIEWS_DIR=$(BLOCK_VIEWS_DIR) OUT_DIR=$(HANDOFF_TOP) \
	  ABSTRACT_RAW=$(HANDOFF_CHECK_DIR)/redbud_psw_raw.lef \
	  $(PNR) $(PNR_FLAGS) -no_init flow/handoff/views.tcl > $(HANDOFF_CHECK_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECK_DIR)/logs/views_$*.log; echo "model at $* failed, see $(HANDOFF_CHECK_DIR)/logs/views_$*.log"; exit 1; }

# Abstract of the top, clear of the northeast keep-out and with its pins uncovered
$(HANDOFF_TOP)/redbud_psw.lef: $(HANDOFF_TOP)/redbud_psw_slow.lib flow/handoff/abstract.tcl
	tclsh flow/handoff/abstract.tcl cut $(HANDOFF_CHECK_DIR)/redbud_psw_raw.lef $@ $(KEEPOUT_SIZE) || { rm -f $@; exit 1; }

# Each mode's constraints as plain SDC, from a session that read them on the level's
# final database, so that the port budgets name their reference registers
$(HANDOFF_BLOCK)/psw_port_%.sdc: handoff_layouts flow/handoff/write_sdc.tcl constraints/psw_port_%.sdc constraints/psw_margins.tcl
	@mkdir -p $(HANDOFF_BLOCK) $(HANDOFF_CHECK_DIR)/logs
	@DESIGN=psw_port DB=$(BLOCK_FINAL_DB) SDC_FILE=constraints/psw_port_$*.sdc OUT=$@ \
	  $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(call handoff_spef,BLOCK,$(corner))) \
	  $(PNR) $(PNR_FLAGS) -no_init flow/handoff/write_sdc.tcl > $(HANDOFF_CHECK_DIR)/logs/sdc_psw_port_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECK_DIR)/logs/sdc_psw_port_$*.log; rm -f $@; exit 1; }

$(HANDOFF_TOP)/redbud_psw_%.sdc: handoff_layouts flow/handoff/write_sdc.tcl constraints/redbud_psw_%.sdc constraints/psw_margins.tcl
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_CHECK_DIR)/logs
	@DESIGN=redbud_psw DB=$(TOP_DB) SDC_FILE=constraints/redbud_psw_$*.sdc OUT=$@ VIEWS_DIR=$(BLOCK_VIEWS_DIR) \
	  $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(call handoff_spef,TOP,$(corner))) \
	  $(PNR) $(PNR_FLAGS) -no_init flow/handoff/write_sdc.tcl > $(HANDOFF_CHECK_DIR)/logs/sdc_redbud_psw_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECK_DIR)/logs/sdc_redbud_psw_$*.log; rm -f $@; exit 1; }

# The check of the abstract must fail on the abstract as written, which obstructs the
# keep-out and covers the supply pins, and on one without VSS shapes
handoff_abstract_bad: $(HANDOFF_TOP)/redbud_psw.lef
	@mkdir -p $(HANDOFF_CHECK_DIR)/bad
	@tclsh tests/cases/handoff_abstract_bad.tcl $< $(HANDOFF_CHECK_DIR)/bad/redbud_psw_bad.lef
	@for lef in $(HANDOFF_CHECK_DIR)/redbud_psw_raw.lef $(HANDOFF_CHECK_DIR)/bad/redbud_psw_bad.lef; do \
	  if tclsh flow/handoff/abstract.tcl check $$lef $(KEEPOUT_SIZE) > $(HANDOFF_CHECK_DIR)/bad/abstract.log 2>&1; then \
	    cat $(HANDOFF_CHECK_DIR)/bad/abstract.log; echo "the abstract check passed $$lef"; exit 1; \
	  fi; \
	  grep -q "^FAIL abstract" $(HANDOFF_CHECK_DIR)/bad/abstract.log || { cat $(HANDOFF_CHECK_DIR)/bad/abstract.log; exit 1; }; \
	  echo "the abstract check failed on $$lef, as it must:"; grep "^  " $(HANDOFF_CHECK_DIR)/bad/abstract.log | head -n 4; \
	done

# The top's model against flat timing of the top's and the four partitions' netlists,
# each with its own extraction, at every corner
HANDOFF_CHECK_ENV = DESIGN=redbud_psw SDC_FILE=$(HANDOFF_SDC) VIEWS_DIR=$(BLOCK_VIEWS_DIR) WORK_DIR=$(HANDOFF_CHECK_DIR) \
                    TOP_NETLIST=$(call handoff_netlist,TOP) BLOCK_NETLIST=$(call handoff_netlist,BLOCK)

# $(call handoff_side,corner,side,model,table,log)
define handoff_side
$(HANDOFF_CHECK_ENV) CORNER=$(1) SIDE=$(2) MODEL=$(3) OUT=$(4) \
  TOP_SPEF=$(call handoff_spef,TOP,$(1)) BLOCK_SPEF=$(call handoff_spef,BLOCK,$(1)) \
  $(PNR) $(PNR_FLAGS) -no_init flow/handoff/model_check.tcl > $(5) 2>&1
endef

handoff_check: $(TOP_MODELS)
	@mkdir -p $(HANDOFF_CHECK_DIR)/logs
	@rm -f $(HANDOFF_CHECK_DIR)/*_model.txt $(HANDOFF_CHECK_DIR)/*_model_arcs.txt $(HANDOFF_CHECK_DIR)/*_flat.txt \
	  $(HANDOFF_CHECK_DIR)/*_summary.txt
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  for side in model flat; do \
	    log=$(HANDOFF_CHECK_DIR)/logs/$(corner)_$$side.log; \
	    $(call handoff_side,$(corner),$$side,$(HANDOFF_TOP)/redbud_psw_$(corner).lib,$(HANDOFF_CHECK_DIR)/$(corner)_$$side.txt,$$log) \
	      || { grep -h "^FAIL" $$log || tail -n 20 $$log; echo "$$side timing at $(corner) failed, see $$log"; exit 1; }; \
	  done; \
	  tclsh flow/handoff/model_compare.tcl $(corner) $(HANDOFF_CHECK_DIR)/$(corner)_model.txt \
	    $(HANDOFF_CHECK_DIR)/$(corner)_flat.txt $(HANDOFF_CHECK_DIR)/$(corner)_summary.txt || failed=1;) \
	exit $${failed:-0}

# The check must fail on a model with one arc made 50 ps optimistic, on one with an arc
# on a pin that must have none, and on a missing model
handoff_check_bad: $(HANDOFF_TOP)/redbud_psw_slow.lib
	@mkdir -p $(HANDOFF_CHECK_DIR)/bad/logs
	@test -f $(HANDOFF_CHECK_DIR)/slow_model.txt -a -f $(HANDOFF_CHECK_DIR)/slow_flat.txt \
	  || { echo "run make handoff_check first, whose slow tables the bad cases start from"; exit 1; }
	@tclsh tests/cases/handoff_model_bad.tcl $(HANDOFF_TOP)/redbud_psw_slow.lib $(HANDOFF_CHECK_DIR)/slow_model.txt \
	  $(HANDOFF_CHECK_DIR)/slow_flat.txt $(HANDOFF_CHECK_DIR)/bad/optimistic.lib > $(HANDOFF_CHECK_DIR)/bad/logs/case.log \
	  && tclsh tests/cases/handoff_model_arc.tcl $(HANDOFF_TOP)/redbud_psw_slow.lib $(HANDOFF_CHECK_DIR)/bad/unclocked_arc.lib \
	    >> $(HANDOFF_CHECK_DIR)/bad/logs/case.log \
	  || { cat $(HANDOFF_CHECK_DIR)/bad/logs/case.log; echo "bad model not written"; exit 1; }
	@cat $(HANDOFF_CHECK_DIR)/bad/logs/case.log
	@for model in optimistic unclocked_arc missing; do \
	  pin=$$(sed -n 's/^changed \([^ :]*\).*/\1/p' $(HANDOFF_CHECK_DIR)/bad/logs/case.log | sed -n "$$( [ $$model = optimistic ] && echo 1 || echo 2 )p"); \
	  log=$(HANDOFF_CHECK_DIR)/bad/logs/$$model.log; summary=$(HANDOFF_CHECK_DIR)/bad/$${model}_summary.txt; \
	  cp $(HANDOFF_CHECK_DIR)/slow_flat.txt $(HANDOFF_CHECK_DIR)/bad/$${model}_flat.txt; \
	  $(call handoff_side,slow,model,$(HANDOFF_CHECK_DIR)/bad/$$model.lib,$(HANDOFF_CHECK_DIR)/bad/$${model}_model.txt,$$log); status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    tclsh flow/handoff/model_compare.tcl slow $(HANDOFF_CHECK_DIR)/bad/$${model}_model.txt \
	      $(HANDOFF_CHECK_DIR)/bad/$${model}_flat.txt $$summary >> $$log 2>&1; status=$$?; \
	  fi; \
	  if [ $$status -eq 0 ]; then \
	    echo "the model check passed the $$model model"; exit 1; \
	  elif [ $$model = missing ] && grep -q "^FAIL missing input" $$log; then \
	    echo "the model check failed on a missing model, as it must: $$(grep -h '^FAIL' $$log)"; \
	  elif grep -q "^FAIL model at" $$log && grep -qF "  $$pin" $$summary; then \
	    echo "the model check failed on the $$model model, as it must:"; grep -hF "  $$pin" $$summary; \
	  else \
	    tail -n 20 $$log; echo "the model check did not fail for the changed arc of the $$model model"; exit 1; \
	  fi; \
	done
