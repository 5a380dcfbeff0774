# Mapped card netlist for the gate-level smoke run
yosys -import

foreach file $::env(RTL_SRC) {
    read_verilog -defer $file
}

hierarchy -top $::env(TOP)

# The Yosys ECP5 library has DP16KD only as an empty black box, so we skip
# map_ram and map_ffram and leave every memory inferred. The other steps run as
# in the card flow, with the hierarchy kept so repeated blocks compile once.
synth_ecp5 -top $::env(TOP) -nowidelut -noflatten -run begin:map_ram
synth_ecp5 -top $::env(TOP) -nowidelut -noflatten -run map_gates:edif

tee -o $::env(OUT)/stat.txt stat
write_verilog -noattr $::env(OUT)/$::env(TOP)_netlist.v
