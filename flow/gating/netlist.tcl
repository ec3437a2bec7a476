# Netlist for the bench, with the counters' nets named (yosys -c)

set out $::env(GATING_DIR)

yosys read_json $out/named.json

# Verilator has no models of these word-level cells
yosys bmuxmap
yosys demuxmap
yosys bwmuxmap

yosys write_verilog -noattr $out/netlist.v
