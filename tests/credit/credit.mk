# The credit status path against release 2.0 (commit bab7406). The arbiters and every
# other module are unchanged text, and the credit crossbar, run beside its released
# form on the same random inputs, must give the local ready flags in the same cycle
# and every status copy exactly one cycle later.

CREDIT_COSIM_DIR     := $(BUILD)/credit_cosim
CREDIT_COSIM_RELEASE := bab7406
CREDIT_COSIM_CHANGED := rtl/psw_credit_crossbar.sv
CREDIT_COSIM_SEEDS   := 1 2 3

.PHONY: credit_cosim credit_cosim_bad

define credit_cosim_build
	rm -rf $(1) && mkdir -p $(1)
	git show $(CREDIT_COSIM_RELEASE):rtl/psw_credit_crossbar.sv \
	  | sed "s/^module psw_credit_crossbar\b/module psw_credit_crossbar_released/" > $(1)/released.sv
	grep -q "^module psw_credit_crossbar_released" $(1)/released.sv
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module credit_status_cosim \
	  -Mdir $(1)/obj $(2) $(1)/released.sv tests/credit/credit_status_cosim.sv > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
endef

credit_cosim:
	@changed=$$(git diff --name-only $(CREDIT_COSIM_RELEASE) -- rtl | sort | tr '\n' ' '); \
	  if [ "$$changed" != "$(CREDIT_COSIM_CHANGED) " ]; then \
	    echo "RTL changed since $(CREDIT_COSIM_RELEASE): $$changed(expected $(CREDIT_COSIM_CHANGED))"; exit 1; fi; \
	  echo "RTL since $(CREDIT_COSIM_RELEASE): only $(CREDIT_COSIM_CHANGED) changed"
	$(call credit_cosim_build,$(CREDIT_COSIM_DIR)/good,rtl/psw_credit_crossbar.sv)
	@for seed in $(CREDIT_COSIM_SEEDS); do \
	  $(CREDIT_COSIM_DIR)/good/obj/Vcredit_status_cosim +verilator+seed+$$seed > $(CREDIT_COSIM_DIR)/good/seed_$$seed.log 2>&1; \
	  grep -h "FIGURE\|MISMATCH\|COSIM" $(CREDIT_COSIM_DIR)/good/seed_$$seed.log | sed "s/^/seed $$seed: /"; \
	  grep "^COSIM" $(CREDIT_COSIM_DIR)/good/seed_$$seed.log | tail -n 1 | grep -q "^COSIM PASS" || exit 1; \
	done

# The same check must fail on the released crossbar in place of the new one, which has
# no extra cycle, and on the new one held to a delay of two cycles
credit_cosim_bad:
	rm -rf $(CREDIT_COSIM_DIR)/bad_rtl && mkdir -p $(CREDIT_COSIM_DIR)/bad_rtl
	git show $(CREDIT_COSIM_RELEASE):rtl/psw_credit_crossbar.sv > $(CREDIT_COSIM_DIR)/bad_rtl/psw_credit_crossbar.sv
	! cmp -s rtl/psw_credit_crossbar.sv $(CREDIT_COSIM_DIR)/bad_rtl/psw_credit_crossbar.sv
	$(call credit_cosim_build,$(CREDIT_COSIM_DIR)/bad,$(CREDIT_COSIM_DIR)/bad_rtl/psw_credit_crossbar.sv)
	$(CREDIT_COSIM_DIR)/bad/obj/Vcredit_status_cosim +verilator+seed+1 +cycles=20000 > $(CREDIT_COSIM_DIR)/bad/released.log 2>&1 || true
	@grep "^COSIM" $(CREDIT_COSIM_DIR)/bad/released.log | tail -n 1 | grep "^COSIM FAIL" \
	  && echo "co-simulation fails on the released crossbar, as it must"
	$(CREDIT_COSIM_DIR)/good/obj/Vcredit_status_cosim +verilator+seed+1 +cycles=20000 +delay=2 > $(CREDIT_COSIM_DIR)/bad/delay_2.log 2>&1 || true
	@grep "^COSIM" $(CREDIT_COSIM_DIR)/bad/delay_2.log | tail -n 1 | grep "^COSIM FAIL" \
	  && echo "co-simulation fails on a delay of two cycles, as it must"
