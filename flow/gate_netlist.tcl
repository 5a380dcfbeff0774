# Mapped card netlist for the gate-level smoke run
yosys -import

foreach file $::env(RTL_SRC) {
    read_verilog -defer $file
}

hierarchy -top $::env(TOP)

# The same mapping as the card flow, block RAMs included. The hierarchy is
# kept so that repeated blocks compile once in Verilator.
synth_ecp5 -top $::env(TOP) -nowidelut -noflatten

tee -o $::env(OUT)/stat.txt stat
write_verilog -noattr $::env(OUT)/$::env(TOP)_netlist.v
