# Synthesis

yosys -import

set top $::env(DESIGN)
set results $::env(RESULTS)
set libs $::env(SYNTH_LIBS)
puts "synth: $top, [llength $::env(RTL_FILES)] RTL files, [llength $libs] Liberty files"

# cells that the RTL instantiates, and hardened blocks
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -lib $lib
}
set blackboxes {}
foreach module [split [string trim $::env(BLACKBOXES)]] {
    lappend blackboxes --blackboxed-module $module
}

# Elaborate. SYNTH_KEEP_UNITS keeps the modules apart, for the cell count
# of each unit only.
set hierarchy {}
set flatten -flatten
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
    set hierarchy --keep-hierarchy
    set flatten {}
}
read_slang -D SYNTHESIS --ignore-assertions {*}$hierarchy --top $top {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse and fine generic synthesis, no mapping yet
synth -top $top {*}$flatten -noabc {*}$::env(SYNTH_ARGS)
opt -purge
tee -o $results/synth_generic.txt stat

# Gate groups of flops with a common enable. SE is tied low here and moved to
# scan_en when the scan flops are swapped in, so that shift reaches these flops.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map flops to the first Vt. DFFHQx4 has no scan twin.
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lindex [lsearch -all -inline $libs *SEQ*] 0] {*}$dont_use
opt

# map logic for delay at the clock period
setundef -zero
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel
puts "synth: ABC at $::env(CLOCK_PERIOD) ps with $::env(ABC_SCRIPT)"
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD)

# clean up, tie constants, buffer feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

# report and write
tee -o $results/synth_check.txt check -mapped
tee -o $results/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
puts "synth: wrote $results/1_synth.v"
