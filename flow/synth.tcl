# Synthesis

yosys -import

set build $::env(BUILD_DIR)
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Clock gates and clock muxes are instantiated by their wrappers, never inferred.
# dfrbp_2 and the bus keeper are left to the back end.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Read cells and macros as black boxes
read_liberty -lib $stdcell_lib
foreach macro $macros {
    read_liberty -lib $macro_dir/${macro}_slow_1p08V_125C.lib
}

# Elaborate
puts "synth: reading [llength $::env(RTL_FILES)] source files"
read_slang --ignore-assertions --top $::env(TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# Flatten and keep register names
synth -top $::env(TOP) -flatten
opt_clean -purge
splitnets
yosys rename -wire {t:$*DFF*}

# Map registers and logic at the slow corner
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -liberty $stdcell_lib {*}$dont_use_args -constr $build/abc.constr -D $::env(CLOCK_PERIOD_PS) \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Report and write
tee -q -o $build/reports/synth_check.txt check
set liberty_args [list -liberty $stdcell_lib]
foreach macro $macros {
    lappend liberty_args -liberty $macro_dir/${macro}_slow_1p08V_125C.lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/gme_synth.v
puts "synth: wrote $build/gme_synth.v"
