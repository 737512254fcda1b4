# ============================================================================
# synth.tcl : Yosys synthesis of the top, lanes as black boxes
# ============================================================================

yosys -import
source flow/common/kit.tcl

set build $::env(TOP_BUILD)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

foreach lib [concat $liberty_lvt_ss $macro_libs] {
  read_liberty -lib $lib
}

# The lane is elaborated from its ports only. Its body is implemented and
# timed on its own and enters the top as a hardened macro.
read_slang --top pcl --blackboxed-module pcl_lane {*}$::env(TOP_RTL)
hierarchy -check -top pcl

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top pcl -flatten -noabc

# Flops are named after the register bit they hold, under their instance
# (u_pbus_stage0. and so on), which placement scripts look for. The Tcl
# command of the same name is bypassed.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# DFFHQx4 has no scan twin and stays out, so that every flop maps to a
# DFFHQN of drive 1 to 3.
dfflibmap -liberty $liberty_seq_lvt_ss {*}$dont_use_args
opt_clean

set liberty_args {}
foreach lib $liberty_lvt_ss {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge

# The lanes are instantiated at their default PORT_BOUNDARIES. The value
# that elaboration attaches would stop OpenROAD's netlist reader.
setparam -unset PORT_BOUNDARIES t:pcl_lane

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge
check -assert -noinit

# ----------------------------------------------------------------------------
# Netlist and statistics
# ----------------------------------------------------------------------------

tee -q -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
