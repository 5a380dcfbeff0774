# Whole-card synthesis for the LFE5U-85F
yosys -import

foreach file $::env(RTL_SRC) {
    read_verilog -defer $file
}

hierarchy -top $::env(TOP)
synth_ecp5 -top $::env(TOP) -nowidelut -json $::env(OUT)/$::env(TOP).json
tee -o $::env(OUT)/stat.txt stat
