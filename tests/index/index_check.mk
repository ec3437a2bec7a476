# Index checks bound into every partition, on the RTL runs of the bench. The
# sign-off bench may not reach inside the design, so they run here.
INDEX_DIR   := $(BUILD)/index_check
INDEX_BENCH_FILES := tb/psw_tb_tlp.sv tb/psw_ref_model.sv tb/psw_scoreboard.sv tb/psw_tb_partner_pkg.sv \
               tb/psw_tb_partner.sv tb/redbud_psw_tb.sv
INDEX_RUNS  := workload enum order errors_rx errors_tx fc fc_refresh reset_core reset_port empty_slot \
               link_control scan

# $(call index_bench,folder,rtl files)
define index_bench
	mkdir -p $(1)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module redbud_psw_tb -Mdir $(1)/obj $(2) $(GATE_MODELS) $(SRAM_MODELS) $(INDEX_BENCH_FILES) tb/psw_index_check.sv \
	  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

.PHONY: index_check index_check_bad

index_check:
	$(call index_bench,$(INDEX_DIR),$(RTL_FILES))
	@for run in $(INDEX_RUNS); do \
	  $(INDEX_DIR)/obj/Vredbud_psw_tb +test=$$run +period_ns=8 > $(INDEX_DIR)/$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(INDEX_DIR)/$$run.log && ! grep -q -e "Assertion failed" -e "^BENCH FAIL" $(INDEX_DIR)/$$run.log; \
	  then echo "index check, $$run: pass"; else echo "index check, $$run: FAIL"; exit 1; fi; \
	done

# The same checks on a round robin that does not wrap must fail
index_check_bad:
	rm -rf $(INDEX_DIR)/bad
	mkdir -p $(INDEX_DIR)/bad
	cp -r $(RTL_DIR) $(INDEX_DIR)/bad/rtl
	cd $(INDEX_DIR)/bad && patch -p1 < $(CURDIR)/tests/cases/index_check_wrap.patch > patch.log
	$(call index_bench,$(INDEX_DIR)/bad,$(addprefix $(INDEX_DIR)/bad/,$(RTL_FILES)))
	$(INDEX_DIR)/bad/obj/Vredbud_psw_tb +test=workload +period_ns=8 > $(INDEX_DIR)/bad/run.log 2>&1 || true
	@grep -h "Assertion failed" $(INDEX_DIR)/bad/run.log | head -n 1
	@grep -q "Assertion failed.*past the 3 entries" $(INDEX_DIR)/bad/run.log && echo "index check fails on a type index of 3, as it must"
