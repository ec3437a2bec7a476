# Netlist simulations in four states: the kit's cells without timing, from an unknown start

NETLIST_SIM_FLAGS := -nospecify --threads 1 --build-threads 2 --seed 1

# $(call netlist_sim,file list,bench,plusargs,log)
netlist_sim = $(SIM) $(SIM_FLAGS) $(NETLIST_SIM_FLAGS) -f $(1) --top $(2) $(3) > $(4) 2>&1
