# Redbud-PSW: RTL to hand-off views, one level at a time (LEVEL=psw_port or redbud_psw)
# of one product (PRODUCT=deep, the deep-buffer derivative, or base)

PRODUCT      ?= deep
LEVEL_SUFFIX := $(if $(filter deep,$(PRODUCT)),_deep,$(if $(filter base,$(PRODUCT)),,$(error PRODUCT is base or deep)))
PORT_LEVEL   := psw_port$(LEVEL_SUFFIX)
TOP_LEVEL    := redbud_psw$(LEVEL_SUFFIX)
LEVEL        ?= psw_port
LEVELS       := psw_port redbud_psw
LEVEL_NAME   := $(LEVEL)$(LEVEL_SUFFIX)
BUILD        := build
LEVEL_DIR    := $(BUILD)/$(LEVEL_NAME)

.DEFAULT_GOAL := all

comma := ,
space := $(subst ,, )

include tools/tools.mk
-include flow/stages.mk
-include flow/top_stages.mk
-include model/model.mk
-include tests/scan/scan.mk

# Kit views, slow corner
KIT_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
SLOW_LIBS   := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
TECH_LEF    := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS   := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(sram).lef)
SIGNOFF_DIR := $(dir $(realpath $(shell command -v signoff)))..

# Design
# The product's package, which sets the payload depth, comes first
RTL_DIR     ?= rtl
PRODUCT_PKG := $(RTL_DIR)/product/$(PRODUCT)/psw_product_pkg.sv
RTL_FILES   := $(PRODUCT_PKG) $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
BLACKBOXES_psw_port   :=
BLACKBOXES_redbud_psw := psw_port
# Liberty of the placed partition, for timing the top through it once the flow has written it
BLOCK_LIBS_redbud_psw ?= $(wildcard $(BUILD)/$(PORT_LEVEL)/views/psw_port_slow.lib)
SDC_FILE    := constraints/$(LEVEL)_func.sdc
SDC_INPUTS  := $(SDC_FILE) $(wildcard constraints/*.tcl)

export PRODUCT LEVEL LEVEL_DIR SLOW_LIBS TECH_LEF CELL_LEFS SIGNOFF_DIR RTL_FILES SDC_FILE SYNTH_THREADS
export BLACKBOXES = $(BLACKBOXES_$(LEVEL))
export BLOCK_LIBS = $(BLOCK_LIBS_$(LEVEL))

# A stamp holds the words of a stage's command and the md5 sums of its inputs. It is
# rewritten only when these change, so a stage runs again only when its inputs' content does.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; md5sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth synth-all timing equiv early clean FORCE

all: synth-all

# Synthesis
synth: $(LEVEL_DIR)/synth.v $(LEVEL_DIR)/reports/synth_worst_paths.txt
	@cat $(LEVEL_DIR)/reports/synth_counts.txt

synth-all:
	$(foreach level,$(LEVELS),$(MAKE) synth LEVEL=$(level) &&) true

$(LEVEL_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(SYNTH_RUN) $(BLACKBOXES),$(RTL_FILES) $(SDC_INPUTS) tools/synth.tcl tools/tools.mk)

$(LEVEL_DIR)/synth.v: $(LEVEL_DIR)/synth.stamp
	rm -f $@
	mkdir -p $(LEVEL_DIR)/reports
	$(SYNTH_RUN)

# Slow-corner paths of the synthesized netlist
timing: $(LEVEL_DIR)/reports/synth_worst_paths.txt

$(LEVEL_DIR)/reports/synth_worst_paths.txt: $(LEVEL_DIR)/synth.v $(LEVEL_DIR)/synth.stamp tools/synth_timing.tcl
	NETLIST=$(LEVEL_DIR)/synth.v $(NETLIST_TIMING)

# Constraints and taps before routing, on the placed design where the flow has written one.
# Nothing is rebuilt for it, since the layout's own targets do that.
EARLY_INPUT ?= $(firstword $(wildcard $(LEVEL_DIR)/placed.def) $(LEVEL_DIR)/synth.v)

early:
	signoff run signoff/$(LEVEL_NAME).toml --early $(EARLY_INPUT) --out $(BUILD)/signoff_early_$(LEVEL_NAME)

# Equivalence of the partition's last flow netlist (scan stitched, globally placed) with the RTL
EQUIV_NETLIST ?= $(BUILD)/$(PORT_LEVEL)/placed.v

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/job.stamp: FORCE
	$(call content_stamp,$(EQUIV) $(EQUIV_WALL_S),$(EQUIV_NETLIST) $(BUILD)/$(PORT_LEVEL)/synth.v $(RTL_FILES) $(EQUIV_INPUTS))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/job.stamp
	rm -f $@
	$(call equiv_check,$(EQUIV_NETLIST))
	touch $@

clean:
	rm -rf $(LEVEL_DIR)

FORCE:

# Continuous integration: the derivative's partition through placement with its checks,
# equivalence and synthesis of every level, then early sign-off of every level, the
# locked bench on the base and the derivative's bench with coverage. Beside the layout
# part run the base's own benches (credit return, index checks, corner cases and the
# one-line faults that only they catch, release 2.2's cases) and the derivative's (the same on patched copies, and the long-link bench
# with its failing base). Mutants take about 40 minutes, twice CI's 20-minute aim, so
# they run by 'make mutants'.
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-layout ci-signoff ci-benches-base ci-benches-deep

ci:
	$(MAKE) -j 3 ci-layout ci-benches-base ci-benches-deep
	$(MAKE) ci-signoff

ci-benches-base:
	$(MAKE) PRODUCT=base credit_return index_check cases_bench cases_faults eco2_cases

ci-benches-deep:
	$(MAKE) arbiter_check deep_credit_return deep_eco2_cases deep_cases_bench longlink longlink_base

ci-layout:
	$(MAKE) LEVEL=psw_port synth
	$(MAKE) LEVEL=psw_port place -o $(BUILD)/$(PORT_LEVEL)/synth.v
	$(MAKE) LEVEL=psw_port equiv
	$(MAKE) check_floorplan check_floorplan_bad check_constraints_bad -o $(BUILD)/$(PORT_LEVEL)/synth.v
	$(MAKE) LEVEL=redbud_psw synth
	$(MAKE) PRODUCT=base LEVEL=psw_port synth
	$(MAKE) PRODUCT=base LEVEL=psw_port place -o $(BUILD)/psw_port/synth.v
	$(MAKE) PRODUCT=base LEVEL=redbud_psw synth

ci-signoff: deep_bench_sources
	signoff run signoff/psw_port_deep.toml --early $(BUILD)/psw_port_deep/placed.def --out $(CI_DIR)/early_psw_port_deep
	signoff run signoff/redbud_psw_deep.toml --early $(BUILD)/redbud_psw_deep/synth.v --out $(CI_DIR)/early_redbud_psw_deep
	signoff run signoff/psw_port.toml --early $(BUILD)/psw_port/placed.def --out $(CI_DIR)/early_psw_port
	signoff run signoff/redbud_psw.toml --early $(BUILD)/redbud_psw/synth.v --out $(CI_DIR)/early_redbud_psw
	signoff run signoff/psw_port.toml --only lock,design,bench --out $(CI_DIR)/bench_psw_port
	signoff run signoff/redbud_psw.toml --only lock,design,bench,coverage --out $(CI_DIR)/bench_redbud_psw
	signoff run signoff/psw_port_deep.toml --only lock,design,bench --out $(CI_DIR)/bench_psw_port_deep
	signoff run signoff/redbud_psw_deep.toml --only lock,design,bench,coverage --out $(CI_DIR)/bench_redbud_psw_deep

# Credit return, measured inside the design by its own bench: the last symbol of an UpdateFC
# at the PIPE pins to the partition's limit register and to the route units' copies
SRAM_MODELS := $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/verilog/$(sram).v) \
               $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATE_MODELS := tests/models/sg13g2_slgcp_1.sv
CREDIT_DIR  := $(BUILD)/credit_return
CREDIT_TB   := tb/psw_tb_partner_pkg.sv tb/psw_tb_partner.sv tb/credit_return_tb.sv

.PHONY: credit_return

credit_return:
	mkdir -p $(CREDIT_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module credit_return_tb -Mdir $(CREDIT_DIR)/obj $(RTL_FILES) $(GATE_MODELS) $(CREDIT_TB) $(SRAM_MODELS) > $(CREDIT_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(CREDIT_DIR)/build.log; exit 1; }
	$(CREDIT_DIR)/obj/Vcredit_return_tb > $(CREDIT_DIR)/run.log 2>&1 || true
	@grep -h "FIGURE\|ERROR" $(CREDIT_DIR)/run.log
	@! grep -q "^BENCH FAIL" $(CREDIT_DIR)/run.log && grep -q "^BENCH PASS" $(CREDIT_DIR)/run.log
	@# The same measurement held to a budget it can't meet must fail
	$(CREDIT_DIR)/obj/Vcredit_return_tb +budget_cycles=6 > $(CREDIT_DIR)/run_bad.log 2>&1 || true
	@grep -q "^BENCH FAIL" $(CREDIT_DIR)/run_bad.log && echo "credit return check fails on a 6-cycle budget, as it must"

# Sign-off of the derivative from its netlists: the partition to GDS with its views, its
# own measures and its whole sign-off run, then the top on those views, its measures, the
# scan simulations and the top's whole sign-off run, which takes the partition's report as
# its macro's, then flat timing, the hold-buffer split and the stricter antenna deck.
# Every run holds the release bars, under which nothing may be open.
SIGNOFF_FLAGS ?= --release

.PHONY: signoff

signoff: deep_bench_sources
	$(MAKE) LEVEL=psw_port synth
	$(MAKE) LEVEL=redbud_psw synth
	$(MAKE) layout measure
	signoff run signoff/$(PORT_LEVEL).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_$(PORT_LEVEL)
	$(MAKE) top_gds top_measure scan_sim reset_x_sim
	signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_$(TOP_LEVEL)
	$(MAKE) flat_timing hold_causes antenna_strict

# Mutants over the whole RTL, drawn at the top, whose bench tests every partition
.PHONY: mutants

mutants: deep_bench_sources
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,mutants --out $(BUILD)/mutants_$(TOP_LEVEL)

# The kit's extra DRC rules on the top's GDS, which its own sign-off runs leave out at
# this size. The configuration is the top's with the extra rules switched on.
DRC_EXTRA_DIR := $(BUILD)/drc_extra_$(TOP_LEVEL)
.PHONY: drc_extra

drc_extra:
	mkdir -p $(DRC_EXTRA_DIR)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1a patience = 8' signoff/$(TOP_LEVEL).toml > $(DRC_EXTRA_DIR)/$(TOP_LEVEL).toml
	grep -q '^extra_rules = true' $(DRC_EXTRA_DIR)/$(TOP_LEVEL).toml
	signoff run $(DRC_EXTRA_DIR)/$(TOP_LEVEL).toml --only drc --out $(BUILD)/signoff_drc_extra_$(TOP_LEVEL)

# Flat timing and the hand-off views read the product's routed top and its sign-off run
TOP_LAYOUT_DIR    ?= $(BUILD)/$(TOP_LEVEL)
TOP_DB            ?= $(TOP_LAYOUT_DIR)/18_final.odb
TOP_SIGNOFF_DIR   ?= $(BUILD)/signoff_$(TOP_LEVEL)
BLOCK_SIGNOFF_DIR ?= $(BUILD)/signoff_$(PORT_LEVEL)

-include flow/flat_timing.mk
-include flow/credit_status.mk
-include flow/handoff.mk
-include flow/antenna_strict.mk
-include flow/hold_report.mk
-include tests/arbiter/arbiter.mk
-include tests/index/index_check.mk
-include tests/credit/credit.mk
-include tests/mutants/cases.mk
-include tests/eco2/cases.mk
-include tests/longlink/longlink.mk
-include tests/deep/deep.mk
-include flow/gating.mk
-include tests/gating/gating.mk
