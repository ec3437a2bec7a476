# The egress arbiter against its frozen form: random co-simulation and a bounded proof

ARBITER_DIR    := $(BUILD)/arbiter
ARBITER_FILES  := tests/cases/psw_egress_arbiter_frozen.sv tests/arbiter/arbiter_cosim.sv
ARBITER_SEEDS  := 1 2 3 4
ARBITER_CYCLES := 1000000

.PHONY: arbiter_check arbiter_cosim arbiter_cosim_bad arbiter_bmc

arbiter_check: arbiter_cosim arbiter_cosim_bad arbiter_bmc

define arbiter_build
	mkdir -p $(2)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module arbiter_cosim \
	  -Mdir $(2)/obj $(1) $(ARBITER_FILES) > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

arbiter_cosim:
	$(call arbiter_build,rtl/psw_egress_arbiter.sv,$(ARBITER_DIR)/good)
	@for seed in $(ARBITER_SEEDS); do \
	  $(ARBITER_DIR)/good/obj/Varbiter_cosim +cycles=$(ARBITER_CYCLES) +verilator+seed+$$seed > $(ARBITER_DIR)/good/run_$$seed.log 2>&1; \
	  grep -h "FIGURE\|MISMATCH" $(ARBITER_DIR)/good/run_$$seed.log; \
	  grep -q "^COSIM PASS" $(ARBITER_DIR)/good/run_$$seed.log || exit 1; \
	done

# A status that leaves out the pending commit must be caught
arbiter_cosim_bad:
	rm -rf $(ARBITER_DIR)/bad && mkdir -p $(ARBITER_DIR)/bad/rtl
	cp rtl/psw_egress_arbiter.sv $(ARBITER_DIR)/bad/rtl/
	cd $(ARBITER_DIR)/bad && patch -p1 < $(CURDIR)/tests/cases/arbiter_status_late.patch > patch.log
	$(call arbiter_build,$(ARBITER_DIR)/bad/rtl/psw_egress_arbiter.sv,$(ARBITER_DIR)/bad)
	$(ARBITER_DIR)/bad/obj/Varbiter_cosim +cycles=100000 +verilator+seed+1 > $(ARBITER_DIR)/bad/run.log 2>&1 || true
	@grep -q "^COSIM FAIL" $(ARBITER_DIR)/bad/run.log && grep -c MISMATCH $(ARBITER_DIR)/bad/run.log > /dev/null \
	  && echo "co-simulation fails on a status without the pending commit, as it must"

# Outputs equal in every cycle for the first eight cycles from reset, for any inputs
arbiter_bmc:
	mkdir -p $(ARBITER_DIR)
	sby -f -d $(ARBITER_DIR)/bmc tests/arbiter/arbiter_equiv.sby > $(ARBITER_DIR)/bmc.log 2>&1 || { tail -n 5 $(ARBITER_DIR)/bmc.log; exit 1; }
	@tail -n 1 $(ARBITER_DIR)/bmc.log
