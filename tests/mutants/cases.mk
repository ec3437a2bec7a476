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

.PHONY: cases_bench cases_mutants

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
