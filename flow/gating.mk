# Enable and change duty of every register bank, clock gate and SRAM, from one RTL run of the workload

GATING_DIR     := $(BUILD)/gating
GATING_WORK    := $(GATING_DIR)/work
GATING_TOP     := redbud_psw
GATING_RUN     := +test=workload +period_ns=8
GATING_SRAMS   := 12
GATING_THREADS := 4
GATING_BENCH    = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(GATING_TOP).json"))["bench"]["files"]))')
GATING_GATE    := tests/models/sg13g2_slgcp_1.sv
GATING_LIBS    := $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
GATING_ENV      = GATING_TOP=$(GATING_TOP) GATING_RTL="$(RTL_FILES)" GATING_LIBS="$(GATING_LIBS)" GATING_GATE_MODEL=$(GATING_GATE)

# $(call gating_bench,folder,netlist): the bench on the counted netlist. The run takes
# about a second, so the C++ is built without optimisation, which takes far less time.
define gating_bench
	verilator --binary --timing -j $(GATING_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module $(GATING_TOP)_tb -Mdir $(1)/obj \
	  $(2) $(GATING_GATE) $(SRAM_MODELS) $(GATING_BENCH) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

# $(call gating_run,folder,plusargs): the exit code stays beside the log for the report to judge
define gating_run
	$(1)/obj/V$(GATING_TOP)_tb $(2) > $(1)/run.log 2>&1; echo $$? > $(1)/run.status
endef

# $(call gating_report,folder,meta,output)
gating_report = python3 flow/gating/report.py --meta $(2) --log $(1)/run.log --status $$(cat $(1)/run.status) --out $(3)

.PHONY: gating_duty gating_duty_bad

gating_duty:
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_WORK)
	@date +%s.%N > $(GATING_WORK)/start
	$(GATING_ENV) GATING_DIR=$(GATING_WORK) yosys -q -l $(GATING_WORK)/registers.log -c flow/gating/registers.tcl
	python3 flow/gating/instrument.py analyse --registers $(GATING_WORK)/registers.json --top $(GATING_TOP) \
	  --reset core_rst_n --srams $(GATING_SRAMS) --named $(GATING_WORK)/named.json --meta $(GATING_WORK)/meta.json
	GATING_DIR=$(GATING_WORK) yosys -q -l $(GATING_WORK)/netlist.log -c flow/gating/netlist.tcl
	python3 flow/gating/instrument.py insert --meta $(GATING_WORK)/meta.json --netlist $(GATING_WORK)/netlist.v \
	  --output $(GATING_WORK)/counted.v
	$(call gating_bench,$(GATING_WORK),$(GATING_WORK)/counted.v)
	$(call gating_run,$(GATING_WORK),$(GATING_RUN))
	$(call gating_report,$(GATING_WORK),$(GATING_WORK)/meta.json,$(GATING_DIR)) --start $(GATING_WORK)/start

# Each bad input must make the report fail: a bench that fails (watchdog cut to 5 us), a
# run that crashed, a design without registers, a netlist that lost one counter, and one
# whose counters sample on the wrong clock edge.
GATING_BAD := $(GATING_DIR)/bad

define gating_must_fail
	@if $(1) > $(2)/report.log 2>&1; then cat $(2)/report.log; echo "gating duty passed on $(3)"; exit 1; \
	else grep -h "FAIL" $(2)/report.log; echo "gating duty fails on $(3), as it must"; fi
endef

gating_duty_bad:
	@test -x $(GATING_WORK)/obj/V$(GATING_TOP)_tb || { echo "gating_duty_bad needs the build of make gating_duty"; exit 1; }
	rm -rf $(GATING_BAD)
	mkdir -p $(GATING_BAD)/bench $(GATING_BAD)/crash $(GATING_BAD)/empty $(GATING_BAD)/counter $(GATING_BAD)/edge
	ln -s $(abspath $(GATING_WORK)/obj) $(GATING_BAD)/bench/obj
	$(call gating_run,$(GATING_BAD)/bench,$(GATING_RUN) +watchdog_ns=5000)
	$(call gating_must_fail,$(call gating_report,$(GATING_BAD)/bench,$(GATING_WORK)/meta.json,$(GATING_BAD)/bench),$(GATING_BAD)/bench,a failing bench)
	cp $(GATING_WORK)/run.log $(GATING_BAD)/crash/run.log
	echo 139 > $(GATING_BAD)/crash/run.status
	$(call gating_must_fail,$(call gating_report,$(GATING_BAD)/crash,$(GATING_WORK)/meta.json,$(GATING_BAD)/crash),$(GATING_BAD)/crash,a crashed run)
	python3 -c 'import json, sys; meta = json.load(open(sys.argv[1])); meta["banks"] = []; meta["groups"] = []; \
	  json.dump(meta, open(sys.argv[2], "w"))' $(GATING_WORK)/meta.json $(GATING_BAD)/empty/meta.json
	cp $(GATING_WORK)/run.log $(GATING_WORK)/run.status $(GATING_BAD)/empty/
	$(call gating_must_fail,$(call gating_report,$(GATING_BAD)/empty,$(GATING_BAD)/empty/meta.json,$(GATING_BAD)/empty),$(GATING_BAD)/empty,an empty table)
	@# The final block's own count drops too, so that only the check by name can see the loss
	count=$$(grep -c '$$display("GATING [a-z_]* [0-9]* %0d' $(GATING_WORK)/counted.v); \
	  sed -e '0,/$$display("GATING bank_enabled /{//d}' -e "s/GATING end $$count\"/GATING end $$((count - 1))\"/" \
	  $(GATING_WORK)/counted.v > $(GATING_BAD)/counter/counted.v
	$(call gating_bench,$(GATING_BAD)/counter,$(GATING_BAD)/counter/counted.v)
	$(call gating_run,$(GATING_BAD)/counter,$(GATING_RUN))
	$(call gating_must_fail,$(call gating_report,$(GATING_BAD)/counter,$(GATING_WORK)/meta.json,$(GATING_BAD)/counter),$(GATING_BAD)/counter,a netlist without one counter)
	sed -e 's/always @(posedge gating_/always @(swap gating_/' -e 's/always @(negedge gating_/always @(posedge gating_/' \
	  -e 's/always @(swap gating_/always @(negedge gating_/' $(GATING_WORK)/counted.v > $(GATING_BAD)/edge/counted.v
	$(call gating_bench,$(GATING_BAD)/edge,$(GATING_BAD)/edge/counted.v)
	$(call gating_run,$(GATING_BAD)/edge,$(GATING_RUN))
	$(call gating_must_fail,$(call gating_report,$(GATING_BAD)/edge,$(GATING_WORK)/meta.json,$(GATING_BAD)/edge),$(GATING_BAD)/edge,counters that sample on the wrong edge)
