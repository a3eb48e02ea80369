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

# Read an extracted SPEF at both corners, as sign-off reads its own
# The kit's extraction rules are nominal. Sign-off scales every capacitance
# by 1.12 at the slow corner and 0.88 at the fast one, and the flow read
# 0.108 ns more setup slack than sign-off on a lane multiplier path with
# long wires on weak cells (0.159 against 0.051 ns) while it read the
# nominal file at both. The copies differ from the file in their
# capacitance unit alone.
proc read_corner_spef {file} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set copy [file rootname $file]_$corner.spef
    set input [open $file rb]
    set output [open $copy wb]
    set found 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        puts $output "*C_UNIT $factor PF"
        set found 1
        break
      }
      if {[string match {\*D_NET*} $line]} {
        break
      }
      puts $output $line
    }
    if {!$found} {
      close $input
      close $output
      error "no '*C_UNIT 1 PF' line in the header of $file"
    }
    fcopy $input $output
    close $input
    close $output
    read_spef -corner $corner $copy
  }
}
