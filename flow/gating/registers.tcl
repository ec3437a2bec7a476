# Registers of the RTL with their load enables, for the duty counters (yosys -c)

set out $::env(GATING_DIR)

# Macros and the clock gate cell stay black boxes
foreach lib $::env(GATING_LIBS) {
    yosys read_liberty -lib $lib
}
yosys read_verilog -sv -lib $::env(GATING_GATE_MODEL)

yosys read_slang --top $::env(GATING_TOP) --ignore-assertions {*}$::env(GATING_RTL)
yosys hierarchy -top $::env(GATING_TOP)

# Mark every wire that a flop drives before aliases are merged, so that each
# flop bit keeps the name of the register that the RTL assigns
yosys select -set flops t:*dff* t:*dlatch* %u
yosys select -set registers @flops %x:+\[Q\] w:* %i
yosys setattr -set gating_register 1 @registers

# Hold multiplexers become load enables. Synchronous resets are left in the
# data path, so a clear counts as a load.
yosys proc
yosys opt_expr
yosys opt_clean
yosys opt_dff -nosdff
yosys opt_clean
yosys tee -o $out/registers_stat.txt stat

yosys write_json $out/registers.json
