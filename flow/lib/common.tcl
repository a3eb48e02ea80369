# Layout flow helpers

set design_setup flow/alp/setup.tcl
if {[info exists ::env(DESIGN_SETUP)]} {
  set design_setup $::env(DESIGN_SETUP)
}
set design_dir [file dirname $design_setup]
set flow_lib_dir [file dirname [file normalize [info script]]]
source $design_setup
set_thread_count $thread_count

proc stage_dir {stage} {
  set dir $::build_dir/$stage
  file mkdir $dir
  return $dir
}

proc say {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
  flush stdout
}

proc read_kit {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_constraints {mode} {
  set ::env(MODE) $mode
  foreach sdc $::sdc_files {
    if {![file exists $sdc]} {
      error "constraints file $sdc is missing"
    }
    read_sdc $sdc
  }
  source $::rc_script
  set_dont_use $::dont_use_cells
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db $dir/$::design.odb
  write_def $dir/$::design.def
  say "$stage: wrote $dir/$::design.odb and $dir/$::design.def"
}

proc sram_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      lappend insts $inst
    }
  }
  return $insts
}

proc find_sram {path} {
  set pattern "(^|\[./\])[string map {/ {[./]}} $path]\$"
  set found {}
  foreach inst [sram_insts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM at $path, found [llength $found]"
  }
  return [lindex $found 0]
}
