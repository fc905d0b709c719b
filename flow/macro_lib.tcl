#!/usr/bin/env tclsh

# The kit's register-file Liberty charges energy on every clock edge and a fixed leakage, while sign-off adds its
# own power figure for each macro instance. The copies of the block's macros (MACROS) written here carry no
# internal_power group and zero leakage, so that figure is the only macro power counted. Timing and area are
# left as they are.

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh flow/macro_lib.tcl OUT_DIR"
  exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

foreach macro $::env(MACROS) {
  set in [open [file join $lib_dir $macro.lib] r]
  set lines [split [read $in] "\n"]
  close $in

  # drop each internal_power group, from its opening line to the line that closes it
  set kept {}
  set depth 0
  set groups 0
  set leakage 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
      incr groups
    } elseif {$depth == 0} {
      if {[regsub {^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+\s*;} $line {\10;} line]} {
        incr leakage
      }
      lappend kept $line
      continue
    }
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    if {$depth < 0} {
      puts stderr "$macro: unbalanced braces in an internal_power group"
      exit 1
    }
  }
  if {$depth != 0 || $groups == 0 || $leakage != 1} {
    puts stderr "$macro: $groups internal_power groups, $leakage leakage lines, depth $depth at the end"
    exit 1
  }

  set out [open [file join $out_dir $macro.lib] w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  puts "$macro: $groups internal_power groups removed, leakage set to 0"
}
