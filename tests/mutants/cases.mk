# The corner-case bench beside the locked one: its runs on the RTL, and the mutants of
# both levels drawn again with it as an extra bench, which sign-off counts outside a
# release. The sign-off configurations stay as they are and a copy of each takes it.

CASES_DIR      := $(BUILD)/cases
CASES_TOP      := redbud_psw_cases_tb
CASES_TB       := tb/psw_tb_tlp.sv tb/psw_ref_model.sv tb/psw_scoreboard.sv tb/psw_tb_partner_pkg.sv \
                  tb/psw_tb_partner.sv tb/redbud_psw_tb.sv tb/redbud_psw_cases_tb.sv
CASES_RUNS     := completion_pass replay_space reset_release link_cut malformed_held link_loss_receive fc_init2_one_set retrain_after_reset updatefc_spacing k_cut_start_word k_cut_then_start \
                  replay_skip_released replay_release_stall tx_ready_gaps
comma_space    := ,$(space)

.PHONY: cases_bench cases_mutants cases_faults

cases_bench:
	mkdir -p $(CASES_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(CASES_TOP) -Mdir $(CASES_DIR)/obj $(RTL_FILES) $(GATE_MODELS) $(CASES_TB) $(SRAM_MODELS) \
	  > $(CASES_DIR)/build.log 2>&1 || { tail -n 20 $(CASES_DIR)/build.log; exit 1; }
	@for run in $(CASES_RUNS); do \
	  $(CASES_DIR)/obj/V$(CASES_TOP) +test=$$run +period_ns=8 > $(CASES_DIR)/$$run.log 2>&1; \
	  if tail -n 5 $(CASES_DIR)/$$run.log | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL\|%Error" $(CASES_DIR)/$$run.log; then \
	    echo "$$run: pass"; else echo "$$run: FAIL, see $(CASES_DIR)/$$run.log"; failed=1; fi; \
	done; exit $${failed:-0}

# One-line faults that only runs of the corner-case bench show at the pins of
# redbud_psw. Each entry is fault:run:cause, with + for a space in the cause. The patch
# tests/cases/fault_<fault>.patch goes on a copy of rtl/ (base), and the run must fail
# there with a message that holds the cause. The same check is then made on a pair
# whose run passes on its fault, and it must report that pair as not caught.
CASES_FAULTS       := framer_issue_load:tx_ready_gaps:with+bad+CRC replay_not_after:replay_skip_released:that+released+it \
                      replay_not_after:replay_release_stall:sent+again+with+different+bytes \
                      replay_release_hold:replay_release_stall:sent+again+with+different+bytes
CASES_FAULTS_CROSS := framer_issue_load:replay_skip_released:that+released+it
CASES_FAULT_NAMES  := $(sort $(foreach entry,$(CASES_FAULTS) $(CASES_FAULTS_CROSS),$(firstword $(subst :, ,$(entry)))))

define cases_fault_check
	fault=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; cause=$$(echo "$${rest#*:}" | tr + ' '); \
	dir=$(CASES_DIR)/fault_$$fault; log=$$dir/$$run.log; \
	$$dir/obj/V$(CASES_TOP) +test=$$run +period_ns=8 > $$log 2>&1; \
	if grep -q "^BENCH FAIL\|%Error" $$log && ! grep -q "^BENCH PASS" $$log && grep -q "$$cause" $$log; then \
	  caught=1; echo "fault $$fault: $$run fails, as it must: $$(grep -m 1 "$$cause" $$log | sed 's/^ *//')"; \
	elif grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL\|%Error" $$log; then \
	  caught=0; echo "fault $$fault: $$run passes, not caught"; \
	else \
	  caught=0; echo "fault $$fault: $$run ends neither failing for its cause nor passing, see $$log"; \
	fi
endef

cases_faults:
	@for fault in $(CASES_FAULT_NAMES); do \
	  dir=$(CASES_DIR)/fault_$$fault; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	  patch -d $$dir -p1 --batch --silent < tests/cases/fault_$$fault.patch || { echo "fault $$fault: patch does not apply"; exit 1; }; \
	  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(CASES_TOP) -Mdir $$dir/obj $(addprefix $$dir/,$(filter rtl/%,$(RTL_FILES))) \
	    $(filter-out rtl/%,$(RTL_FILES)) $(GATE_MODELS) $(CASES_TB) $(SRAM_MODELS) \
	    > $$dir/build.log 2>&1 || { tail -n 20 $$dir/build.log; exit 1; }; \
	done
	@for entry in $(CASES_FAULTS); do \
	  $(cases_fault_check); [ $$caught = 1 ] || failed=1; \
	done; \
	for entry in $(CASES_FAULTS_CROSS); do \
	  $(cases_fault_check); \
	  if [ $$caught = 0 ]; then echo "  the check reports this pair as not caught, as it must"; else echo "  the check took a passing pair as caught"; failed=1; fi; \
	done; exit $${failed:-0}

# Each configuration with the extra bench after its last line
define cases_config
	mkdir -p $(CASES_DIR)
	cp signoff/$(1).toml $(CASES_DIR)/$(1).toml
	printf '\n[[extra_bench]]\ntop = "%s"\nfiles = [%s]\nplusargs = [%s]\ntimescale = "1ns/1ps"\n' \
	  $(CASES_TOP) '$(subst $(space),$(comma_space),$(foreach file,$(2) $(CASES_TB),"$(file)"))' \
	  '$(subst $(space),$(comma_space),$(foreach run,$(CASES_RUNS),"+test=$(run)"))' >> $(CASES_DIR)/$(1).toml
	signoff validate $(CASES_DIR)/$(1).toml
endef

# The base's configurations, whose benches hold the base's credit figures
cases_mutants:
	$(call cases_config,redbud_psw,)
	$(call cases_config,psw_port,rtl/product/base/psw_product_pkg.sv $(filter-out $(PRODUCT_PKG),$(RTL_FILES)))
	signoff run $(CASES_DIR)/psw_port.toml --only lock,design,bench,mutants --out $(BUILD)/cases_mutants_psw_port
	signoff run $(CASES_DIR)/redbud_psw.toml --only lock,design,bench,mutants --out $(BUILD)/cases_mutants_redbud_psw
