# Whole-card synthesis for the LFE5U-85F
yosys -import

foreach file $::env(RTL_SRC) {
    read_verilog -defer $file
}

hierarchy -top $::env(TOP)

# Memories are mapped once per unique module and the logic on the flat card.
# Memory mapping of the flat card took 40% of the run, and mapping the logic
# module by module lost 1,200 LUTs that ABC packs across module boundaries.
synth_ecp5 -top $::env(TOP) -nowidelut -noflatten -run :map_ffram
flatten

# Registers repeated across instances merge only after flattening
opt_merge -share_all
synth_ecp5 -top $::env(TOP) -nowidelut -run map_ffram:
opt_merge -share_all
opt_clean

tee -o $::env(OUT)/stat.txt stat
write_json $::env(OUT)/$::env(TOP).json
