yosys -import

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBERTY
# Logic is mapped to the LVT cells at SS. The RVT files only declare the kit
# cells that the RTL wrappers instantiate (clamps and clock gates).
proc corner_libs {vt} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
}
set logic_libs [corner_libs LVT]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set wrapper_libs [list {*}[corner_libs RVT] $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

foreach lib [list {*}$logic_libs $flop_lib {*}$wrapper_libs] {
  read_liberty -lib $lib
}

# RTL
# The hardened tile is read for its ports alone and kept as a black box.
# Assertions are for simulation, so their checkers are not built.
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  read_slang --threads $::env(THREADS) --ignore-assertions {*}$::env(SYNTH_BLACKBOX_RTL) --top $::env(SYNTH_BLACKBOX)
  blackbox $::env(SYNTH_BLACKBOX)
}
read_slang --threads $::env(THREADS) --ignore-assertions {*}$::env(SYNTH_RTL) --top $top
hierarchy -check -top $top

# The clamp enables are one register for each tile, all alike, and are
# placed beside their tiles, so they are kept from being merged.
setattr -set keep 1 w:*u_clamp_enable.open_state %ci1 {t:$dff} %i

# GENERIC SYNTHESIS
# Adders are left to ABC as plain gates and never mapped to the kit's full and
# half adders, which are slow at SS.
synth -top $top -flatten -noabc
opt_clean -purge

# FLIP-FLOPS
# No kit flop has an enable or a synchronous reset, so both become logic.
# Every flop takes the name of the wire it drives before mapping, so that the
# netlist keeps the RTL's register names.
dfflegalize -cell {$_DFF_P_} 01
splitnets
yosys rename -wire t:*DFF*
# DFFHQx4 has no scan twin, so only the DFFHQN flops are left to choose from.
dfflibmap -liberty $flop_lib -dont_use DFFHQx4_*

# LOGIC
set constraints [file join [file dirname $netlist] abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(SYNTH_ABC_DELAY) {*}$liberty_args -constr $constraints \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use FAx1_*
opt_clean -purge

# TIES AND BUFFERS
# One tie cell for each constant keeps tied pins local, such as the stop
# numbers of the eight tiles.
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# NETLIST AND REPORTS
set stat_args {}
foreach lib [list {*}$logic_libs $flop_lib {*}$wrapper_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
