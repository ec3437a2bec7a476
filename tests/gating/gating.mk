# Every gated module of both levels against its ungated form as main took it with
# release 1.1's function (commit e150a50), by random co-simulation

COSIM_DIR      := $(BUILD)/cosim
COSIM_RELEASE  ?= e150a50
COSIM_SEEDS    := 1 2 3
COSIM_CYCLES   := 1000000
COSIM_TIMEOUT  := 300
COSIM_TOP      := psw_route_unit psw_config_space psw_completer
COSIM_PORT     := psw_credit_cross psw_egress_writer psw_fc_sched psw_ingress_read psw_ingress_write \
                  psw_replay_engine psw_rx_tlp_check psw_tx_framer
COSIM_EXPECT_TOP  := top=psw_route_unit/0,psw_route_unit/1,psw_route_unit/2,psw_route_unit/3,psw_config_space,psw_completer
COSIM_EXPECT_PORT := port=$(subst $(space),$(comma),$(COSIM_PORT))

# Set by the rules below for each set of runs
COSIM_RUN_DIR  ?= $(COSIM_DIR)/good
COSIM_RTL      ?= rtl
COSIM_BENCHES  ?= top port
COSIM_RUN_SEEDS ?= $(COSIM_SEEDS)
COSIM_RUN_CYCLES ?= $(COSIM_CYCLES)

COSIM_FILES_top  := $(COSIM_RTL)/psw_clock_gate.sv tests/models/sg13g2_slgcp_1.sv
COSIM_FILES_port := $(addprefix $(COSIM_RTL)/,psw_crc_pkg.sv psw_rx_pkg.sv psw_tx_gray_pkg.sv psw_sync.sv psw_clock_gate.sv) \
                    tests/models/sg13g2_slgcp_1.sv

# Inputs are drawn freely, which the modules' own assertions reject, and equal outputs
# hold for any inputs, so the runs leave the assertions off.
COSIM_PLUSARGS  = +verilator+noassert +verilator+seed+$(1) +cycles=$(2)

.PHONY: cosim cosim_bad cosim_runs

cosim:
	rm -rf $(COSIM_DIR)/good
	$(MAKE) --no-print-directory cosim_runs COSIM_RUN_DIR=$(COSIM_DIR)/good COSIM_RTL=rtl
	python3 tests/gating/report.py --dir $(COSIM_DIR)/good --seeds $(COSIM_SEEDS) \
	  --expect $(COSIM_EXPECT_TOP) --expect $(COSIM_EXPECT_PORT)

cosim_runs: $(foreach bench,$(COSIM_BENCHES),$(foreach seed,$(COSIM_RUN_SEEDS),$(COSIM_RUN_DIR)/$(bench)/seed_$(seed).status))

# $(call cosim_bench_rules,bench,modules): the released copies, the pairs, the build, and a run per seed
define cosim_bench_rules
$(COSIM_RUN_DIR)/$(1)/obj/Vgating_cosim_$(1):
	rm -rf $(COSIM_RUN_DIR)/$(1) && mkdir -p $(COSIM_RUN_DIR)/$(1)/released
	for module in $(2); do \
	  git show $(COSIM_RELEASE):rtl/$$$$module.sv > $(COSIM_RUN_DIR)/$(1)/released/$$$$module.orig || exit 1; \
	  sed "s/^module $$$$module\b/module $$$${module}_released/" $(COSIM_RUN_DIR)/$(1)/released/$$$$module.orig \
	    > $(COSIM_RUN_DIR)/$(1)/released/$$$$module.sv || exit 1; \
	done
	python3 tests/gating/pairs.py --gated $(COSIM_RTL) --released $(COSIM_RUN_DIR)/$(1)/released \
	  --out $(COSIM_RUN_DIR)/$(1)/pairs.sv $(2) > $(COSIM_RUN_DIR)/$(1)/pairs.log || { cat $(COSIM_RUN_DIR)/$(1)/pairs.log; exit 1; }
	cat $(COSIM_RUN_DIR)/$(1)/pairs.log
	verilator --binary --timing -j 1 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gating_cosim_$(1) -Mdir $(COSIM_RUN_DIR)/$(1)/obj $(COSIM_FILES_$(1)) \
	  $(foreach module,$(2),$(COSIM_RTL)/$(module).sv $(COSIM_RUN_DIR)/$(1)/released/$(module).sv) \
	  $(COSIM_RUN_DIR)/$(1)/pairs.sv tests/gating/gate_count.sv tests/gating/cosim_$(1).sv \
	  > $(COSIM_RUN_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(COSIM_RUN_DIR)/$(1)/build.log; exit 1; }

# A run never fails here, so every seed runs, and the report judges its exit status
$(COSIM_RUN_DIR)/$(1)/seed_%.status: $(COSIM_RUN_DIR)/$(1)/obj/Vgating_cosim_$(1)
	timeout $(COSIM_TIMEOUT) $$< $$(call COSIM_PLUSARGS,$$*,$(COSIM_RUN_CYCLES)) > $(COSIM_RUN_DIR)/$(1)/seed_$$*.log 2>&1; \
	  echo $$$$? > $$@
	@grep -h "^FIGURE module\|^MISMATCH\|^GATE\|^COSIM" $(COSIM_RUN_DIR)/$(1)/seed_$$*.log | sed "s/^/$(1) seed $$*: /" || true
endef

$(eval $(call cosim_bench_rules,top,$(COSIM_TOP)))
$(eval $(call cosim_bench_rules,port,$(COSIM_PORT)))

# Bad cases, each of which the report must fail for its own reason. Three faults go into
# one copy of rtl/: the credit ring's gates without their clear term, a prefetch window
# gate of the route unit opened by the wrong register number, and the egress writer's
# commit gate held open. The rest start from a clean top bench: a line the report can't
# read, a run too short to open every gate, a run that times out, a run killed before
# its end, and a missing run.
COSIM_BAD := $(COSIM_DIR)/bad

# $(call cosim_must_fail,folder,seeds,expect,reason,report name,case)
define cosim_must_fail
	@if python3 tests/gating/report.py --dir $(1) --seeds $(2) --expect $(3) > $(1)/$(5).log 2>&1; then \
	  cat $(1)/$(5).log; echo "co-simulation passed on $(6)"; exit 1; fi
	@grep -q "$(4)" $(1)/$(5).log || { cat $(1)/$(5).log; echo "co-simulation failed on $(6), but not for its reason"; exit 1; }
	@grep "COSIM FAIL: .*$(4)" $(1)/$(5).log | head -n 1
	@echo "co-simulation fails on $(6), as it must"
endef

cosim_bad:
	rm -rf $(COSIM_BAD) && mkdir -p $(COSIM_BAD)
	cp -r rtl $(COSIM_BAD)/rtl
	sed -i "s/assign load = clear_counts || (write_entry\[queue\]/assign load = (write_entry[queue]/" \
	  $(COSIM_BAD)/rtl/psw_credit_cross.sv
	! cmp -s rtl/psw_credit_cross.sv $(COSIM_BAD)/rtl/psw_credit_cross.sv
	sed -i "s/(selected \&\& write_register_q == 4'd9)/(selected \&\& write_register_q == 4'd8)/" \
	  $(COSIM_BAD)/rtl/psw_route_unit.sv
	! cmp -s rtl/psw_route_unit.sv $(COSIM_BAD)/rtl/psw_route_unit.sv
	sed -i "s/\.enable      (commit_load),/.enable      (1'b1),/" $(COSIM_BAD)/rtl/psw_egress_writer.sv
	! cmp -s rtl/psw_egress_writer.sv $(COSIM_BAD)/rtl/psw_egress_writer.sv
	$(MAKE) --no-print-directory cosim_runs COSIM_RUN_DIR=$(COSIM_BAD)/gates COSIM_RTL=$(COSIM_BAD)/rtl \
	  COSIM_RUN_SEEDS=1 COSIM_RUN_CYCLES=200000
	$(call cosim_must_fail,$(COSIM_BAD)/gates,1,port=psw_credit_cross,MISMATCH [^ ]*u_credit_cross ring ,report_ring,the ring gate without its clear)
	$(call cosim_must_fail,$(COSIM_BAD)/gates,1,top=psw_route_unit/1,MISMATCH [^ ]*u_route_unit prefetch_,report_window,the window gate opened by the wrong register)
	$(call cosim_must_fail,$(COSIM_BAD)/gates,1,port=psw_egress_writer,psw_egress_writer has a gate that never closed,report_open,the commit gate held open)

	$(MAKE) --no-print-directory cosim_runs COSIM_RUN_DIR=$(COSIM_BAD)/clean COSIM_RTL=rtl COSIM_BENCHES=top \
	  COSIM_RUN_SEEDS=1 COSIM_RUN_CYCLES=20000
	python3 tests/gating/report.py --dir $(COSIM_BAD)/clean --seeds 1 --expect $(COSIM_EXPECT_TOP) \
	  > $(COSIM_BAD)/clean/report.log || { cat $(COSIM_BAD)/clean/report.log; exit 1; }
	tail -n 1 $(COSIM_BAD)/clean/report.log
	mkdir -p $(COSIM_BAD)/unparsed/top $(COSIM_BAD)/short/top $(COSIM_BAD)/timeout/top $(COSIM_BAD)/killed/top
	cp $(COSIM_BAD)/clean/top/seed_1.log $(COSIM_BAD)/clean/top/seed_1.status $(COSIM_BAD)/unparsed/top/
	echo "%Warning: unexpected line" >> $(COSIM_BAD)/unparsed/top/seed_1.log
	$(call cosim_must_fail,$(COSIM_BAD)/unparsed,1,$(COSIM_EXPECT_TOP),unparsed line: %Warning,report,a line the report can't read)
	$(COSIM_BAD)/clean/top/obj/Vgating_cosim_top $(call COSIM_PLUSARGS,1,2) > $(COSIM_BAD)/short/top/seed_1.log 2>&1; \
	  echo $$? > $(COSIM_BAD)/short/top/seed_1.status
	$(call cosim_must_fail,$(COSIM_BAD)/short,1,top=psw_completer,psw_completer has a gate that never opened,report,a run that opens no gate)
	timeout 1 $(COSIM_BAD)/clean/top/obj/Vgating_cosim_top $(call COSIM_PLUSARGS,1,1000000000) \
	  > $(COSIM_BAD)/timeout/top/seed_1.log 2>&1; echo $$? > $(COSIM_BAD)/timeout/top/seed_1.status
	$(call cosim_must_fail,$(COSIM_BAD)/timeout,1,$(COSIM_EXPECT_TOP),top seed 1: timed out,report,a run that times out)
	timeout -s KILL 1 $(COSIM_BAD)/clean/top/obj/Vgating_cosim_top $(call COSIM_PLUSARGS,1,1000000000) \
	  > $(COSIM_BAD)/killed/top/seed_1.log 2>&1; echo $$? > $(COSIM_BAD)/killed/top/seed_1.status
	$(call cosim_must_fail,$(COSIM_BAD)/killed,1,$(COSIM_EXPECT_TOP),top seed 1: ended by signal 9,report_killed,a run killed before its end)
	$(call cosim_must_fail,$(COSIM_BAD)/clean,1 2,$(COSIM_EXPECT_TOP),top seed 2: run missing,report_missing,a missing run)
