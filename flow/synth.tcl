# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 LVT
# ============================================================================

yosys -import
source flow/common/kit.tcl

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set period_ps  $::env(SYNTH_PERIOD_PS)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Cells and macros as black boxes
foreach lib [concat $liberty_lvt_ss $macro_libs] {
  read_liberty -lib $lib
}

set slang_args [list --top $top]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# ABC runs later with the cell library and a delay target. No adder map is
# used, because the kit's full adders set the clock at this size.
synth -flatten -top $top -noabc
opt -purge

# Flops are named after the register bit they hold
yosys rename -wire -suffix _reg t:\$_*DFF*

select -assert-none t:\$dlatch t:\$_DLATCH_*

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $liberty_seq_lvt_ss {*}$dont_use_args
opt

set liberty_args {}
foreach lib $liberty_lvt_ss {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -D $period_ps

# ----------------------------------------------------------------------------
# Clean up
# ----------------------------------------------------------------------------

setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
# Internal buses are split, ports stay buses, so that the netlist binds
# to the bench and to the activity's port names as the RTL does. With
# splitnets -ports the gate-level bench, power and drop analysis of
# lane-r16 could not bind scan_in, scan_out, hdr_* and 21 more ports.
splitnets
opt_clean -purge
check -assert -mapped

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $netlist
