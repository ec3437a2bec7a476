# Benches of the deep-buffer derivative. The released benches hold the base's advertised
# data credits, so copies in the build folder take the patches under tests/deep, which
# change those figures and nothing else.

BUILD            ?= build
DEEP_DIR         := $(BUILD)/deep
DEEP_SRC         := $(DEEP_DIR)/src
DEEP_SOURCES     := $(DEEP_SRC)/sources.stamp
DEEP_PATCHES     := $(sort $(wildcard tests/deep/*.patch))
PRODUCT_RTL_BODY ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
DEEP_RTL_FILES   ?= rtl/product/deep/psw_product_pkg.sv $(PRODUCT_RTL_BODY)
DEEP_KIT_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DEEP_MODELS      := tests/models/sg13g2_slgcp_1.sv \
                    $(foreach sram,256x32 512x32 1024x32,$(DEEP_KIT_SRAMS)/RM_IHPSG13_2P_$(sram)_c2_bm_bist.v) \
                    $(DEEP_KIT_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The bench's files and runs as the design's description lists them, from the patched copy
DEEP_BENCH_JSON  := designs/redbud_psw.json
DEEP_BENCH_TOP   := redbud_psw_tb
DEEP_BENCH_TB    = $(addprefix $(DEEP_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEEP_BENCH_JSON)"))["bench"]["files"]))'))
DEEP_BENCH_RUNS  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEEP_BENCH_JSON)"))["bench"]["plusargs"]))')
DEEP_PARTNER_TB  := $(DEEP_SRC)/tb/psw_tb_tlp.sv $(DEEP_SRC)/tb/psw_ref_model.sv $(DEEP_SRC)/tb/psw_scoreboard.sv \
                    $(DEEP_SRC)/tb/psw_tb_partner_pkg.sv $(DEEP_SRC)/tb/psw_tb_partner.sv $(DEEP_SRC)/tb/redbud_psw_tb.sv
DEEP_ECO2_RUNS   = $(or $(ECO2_CASES_RUNS),forward_progress posted_insists insist_link_down nonposted_waits malformed_upstream malformed_downstream)
DEEP_CASES_RUNS  = $(or $(CASES_RUNS),completion_pass replay_space reset_release link_cut malformed_held link_loss_receive fc_init2_one_set retrain_after_reset updatefc_spacing k_cut_start_word k_cut_then_start replay_skip_released replay_release_stall tx_ready_gaps)
DEEP_JOBS        ?= 4

.PHONY: deep_bench_sources deep_bench deep_eco2_cases deep_cases_bench deep_credit_return

deep_bench_sources: $(DEEP_SOURCES)

# Patched copies of tb/ and release 2.2's bench, made again whenever a patch or a source changes
$(DEEP_SRC)/key: FORCE
	@mkdir -p $(@D)
	@cat $(DEEP_PATCHES) tb/*.sv eco/*_tb.sv | sha1sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(DEEP_SOURCES): $(DEEP_SRC)/key
	rm -rf $(DEEP_SRC)/tb $(DEEP_SRC)/eco
	mkdir -p $(DEEP_SRC)/eco
	cp -r tb $(DEEP_SRC)/
	cp eco/*_tb.sv $(DEEP_SRC)/eco/
	for patch in $(DEEP_PATCHES); do patch -d $(DEEP_SRC) -p1 --forward --batch < $$patch || exit 1; done
	touch $@

# Builds top $(2) from $(3) into $(1)
define deep_build
	mkdir -p $(1)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module $(2) -Mdir $(1)/obj $(DEEP_RTL_FILES) $(DEEP_MODELS) $(3) \
	  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

# Runs each of $(3) as +test=NAME on the build in $(1) of top $(2), $(DEEP_JOBS) at a time,
# and fails unless every run ends with BENCH PASS and no simulator error
define deep_runs
	@printf '%s\n' $(patsubst +test=%,%,$(3)) | xargs -P $(DEEP_JOBS) -I RUN sh -c \
	  '$(1)/obj/V$(2) +test=RUN +period_ns=8 > $(1)/RUN.log 2>&1; true'
	@for run in $(patsubst +test=%,%,$(3)); do \
	  log=$(1)/$$run.log; \
	  grep -h "^FIGURE" $$log; \
	  if grep "^BENCH " $$log | tail -n 1 | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL\|%Error" $$log; then \
	    echo "$$run: pass"; else echo "$$run: FAIL, see $$log"; failed=1; fi; \
	done; exit $${failed:-0}
endef

# The locked bench with the derivative's figures
deep_bench: $(DEEP_SOURCES)
	$(call deep_build,$(DEEP_DIR)/bench,$(DEEP_BENCH_TOP),$(DEEP_BENCH_TB))
	$(call deep_runs,$(DEEP_DIR)/bench,$(DEEP_BENCH_TOP),$(DEEP_BENCH_RUNS))

# Release 2.2's own bench
deep_eco2_cases: $(DEEP_SOURCES)
	$(call deep_build,$(DEEP_DIR)/eco2,redbud_psw_eco2_tb,$(DEEP_PARTNER_TB) $(DEEP_SRC)/eco/redbud_psw_eco2_tb.sv)
	$(call deep_runs,$(DEEP_DIR)/eco2,redbud_psw_eco2_tb,$(DEEP_ECO2_RUNS))

# The corner-case bench
deep_cases_bench: $(DEEP_SOURCES)
	$(call deep_build,$(DEEP_DIR)/cases,redbud_psw_cases_tb,$(DEEP_PARTNER_TB) $(DEEP_SRC)/tb/redbud_psw_cases_tb.sv)
	$(call deep_runs,$(DEEP_DIR)/cases,redbud_psw_cases_tb,$(DEEP_CASES_RUNS))

# Credit return within 10 core_clk cycles, and the same measurement failing a 6-cycle budget
deep_credit_return: $(DEEP_SOURCES)
	$(call deep_build,$(DEEP_DIR)/credit_return,credit_return_tb,$(DEEP_SRC)/tb/psw_tb_partner_pkg.sv $(DEEP_SRC)/tb/psw_tb_partner.sv $(DEEP_SRC)/tb/credit_return_tb.sv)
	$(DEEP_DIR)/credit_return/obj/Vcredit_return_tb > $(DEEP_DIR)/credit_return/run.log 2>&1 || true
	@grep -h "FIGURE\|ERROR" $(DEEP_DIR)/credit_return/run.log
	@! grep -q "^BENCH FAIL\|%Error" $(DEEP_DIR)/credit_return/run.log && grep -q "^BENCH PASS" $(DEEP_DIR)/credit_return/run.log
	$(DEEP_DIR)/credit_return/obj/Vcredit_return_tb +budget_cycles=6 > $(DEEP_DIR)/credit_return/run_bad.log 2>&1 || true
	@grep -q "^BENCH FAIL" $(DEEP_DIR)/credit_return/run_bad.log && echo "credit return check fails on a 6-cycle budget, as it must"

FORCE:
