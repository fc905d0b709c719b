#!/usr/bin/env tclsh

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts stderr "tech_setup: $text"
  exit 1
}

proc write_list {name lines} {
  set out [open [file join $::tech_dir $name] w]
  foreach line $lines {
    puts $out $line
  }
  close $out
}

proc read_text {path} {
  set in [open $path rb]
  set data [read $in]
  close $in
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return $data
}

set platform_dir [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]]
set design [env_or DESIGN ""]
if {$design eq ""} {
  fail "DESIGN is not set; the block's block.mk sets it"
}
set tech_dir [env_or TECH_DIR [file join [env_or BUILD build] $design tech]]
set rtl_files [env_or RTL ""]
if {![llength $rtl_files]} {
  fail "RTL names no files; the block's block.mk sets it"
}
set macros [env_or MACROS ""]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
file mkdir $tech_dir

# liberty by corner
# Flops, clock gates and latches come from LVT alone, and LVT is read first so that it also gives the units.
set groups {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz}
foreach corner {SS FF} {
  set files [list [file join $lib_dir asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]]
  foreach vt {LVT SLVT RVT} {
    foreach group $groups {
      lappend files [file join $lib_dir asap7sc7p5t_[format $group $vt $corner]]
    }
  }
  foreach file $files {
    if {![file isfile $file]} {
      fail "the kit has no $file"
    }
  }
  set lib_files($corner) $files
}

# cells of the kit
set cells {}
foreach file $lib_files(SS) {
  foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read_text $file]] {
    lappend cells $name
  }
}
set cells [lsort -unique $cells]

set lef_cells {}
set lef_files [list [file join $lef_dir asap7_tech_1x_201209.lef]]
foreach vt {L SL R} {
  lappend lef_files [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macros {
  lappend lef_files [file join $lef_dir $macro.lef]
}
foreach file $lef_files {
  if {![file isfile $file]} {
    fail "the kit has no $file"
  }
  foreach {match name} [regexp -all -inline -line {^MACRO\s+(\w+)} [read_text $file]] {
    lappend lef_cells $name
  }
}
write_list lef.txt $lef_files

proc expand {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $::cells $pattern]
    if {![llength $matched]} {
      fail "no cell of the kit matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

proc require {names} {
  foreach name $names {
    if {$name ni $::cells && $name ni $::lef_cells} {
      fail "the kit has no cell $name"
    }
  }
  return $names
}

# clock gate that the wrapper instantiates
set instantiated {}
foreach file $rtl_files {
  foreach name [regexp -all -inline {\mICG\w+_ASAP7_75t_\w+} [read_text $file]] {
    lappend instantiated $name
  }
}
set instantiated [require [lsort -unique $instantiated]]

# don't use, every stage
# fractional drives crowd the M1 pins and were barred by the platform to ease routing
set dont_use [expand {*x1p*_ASAP7* *xp*_ASAP7*}]

# Q-output flop without a scan twin (SDFH has QN only)
lappend dont_use {*}[expand DFFHQx4_*]

# falling-edge flops, flops with asynchronous set and reset, and latches, none of which the design has or the
# scan swap maps
lappend dont_use {*}[expand {DFFL* DFFASR* DHL* DLL*}]

# delay cells serve hold repair alone
lappend dont_use {*}[expand HB*]

# clock gates come only from the wrapper
foreach name [expand ICG*] {
  if {$name ni $instantiated} {
    lappend dont_use $name
  }
}
set dont_use [lsort -unique $dont_use]
write_list dont_use.txt $dont_use

# synthesis also leaves scan flops to the scan swap
write_list dont_use_synth.txt [lsort -unique [concat $dont_use [expand SDF*]]]

# clock tree
write_list cts_cells.txt [require {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]

# hold buffers
# RVT delay cells give the most delay for their area and leak least; they stand in the don't-use list and are
# freed only for hold repair.
write_list hold_cells.txt [require {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}]

# tie cells, high then low, each with its pin
require {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
write_list tie_cells.txt {{TIEHIx1_ASAP7_75t_L H} {TIELOx1_ASAP7_75t_L L}}

# fillers of every threshold flavour, largest first
# The filler of a gap must match the implant of its neighbours. Decaps are left out, because the fill goes in
# after detailed routing and their M1 can come too close to the router's wires.
write_list fill_cells.txt [require {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}]

# well taps
write_list tap_cells.txt [require TAPCELL_ASAP7_75t_L]

# macro liberty without internal power
set macro_script [env_or MACRO_LIB_SCRIPT flow/macro_lib.tcl]
if {![file isfile $macro_script]} {
  fail "$macro_script is missing, so the macro Liberty copies cannot be made"
}
if {[catch {exec tclsh $macro_script $tech_dir >@ stdout 2>@ stderr} message]} {
  fail "$macro_script failed: $message"
}
set macro_libs {}
foreach macro $macros {
  set file [file join $tech_dir $macro.lib]
  if {![file isfile $file]} {
    fail "$macro_script wrote no $file"
  }
  lappend macro_libs $file
}

# corner lists, macros last because the register files' Liberty is in ns
write_list slow_libs.txt [concat $lib_files(SS) $macro_libs]
write_list fast_libs.txt [concat $lib_files(FF) $macro_libs]

puts "tech_setup: [llength $cells] cells, [llength $dont_use] barred, lists in $tech_dir"
