# ============================================================================
# open.tcl : session setup shared by the OpenROAD stages
# ============================================================================

source flow/common/kit.tcl

set_thread_count 4

# Known output-pin timing groups of the kit's SIMPLE library
suppress_message STA 1212

# Cell Liberty goes first, so that its ps and fF set the session's units
proc read_kit_liberty {} {
  foreach lib [concat $::liberty_lvt_ss $::liberty_slvt_ss $::macro_libs] {
    read_liberty $lib
  }
}

proc read_kit_lef {} {
  read_lef $::tech_lef
  read_lef $::cell_lef_lvt
  read_lef $::cell_lef_slvt
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Checkpoint of the previous stage with its constraints and wire model
proc open_stage {odb sdc} {
  read_kit_liberty
  read_db $odb
  read_sdc $sdc
  source $::kit_dir/setRC.tcl
}

# SLVT is kept for timing repair
proc apply_dont_use {allow_slvt} {
  set_dont_use $::dont_use_cells
  if {!$allow_slvt} {
    set_dont_use *_ASAP7_75t_SL
  }
}

proc write_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.partial
  file rename -force $odb.partial $odb
}
