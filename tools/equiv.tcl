#!/usr/bin/env tclsh
# usage: tclsh tools/equiv.tcl NETLIST WORK_DIR
# Exits 0 when the netlist is proved equal to the RTL, 1 when they differ, and 2 for anything else.
package require json

proc fail {message} {
  puts "EQUIV FAIL $message"
  exit 2
}

proc lines {path} {
  set handle [open $path]
  set found [lmap line [split [read $handle] "\n"] {string trim $line}]
  close $handle
  return [lsearch -all -inline -not -exact $found {}]
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc quoted {items} {
  return [join [lmap item $items {format '%s' $item}] ", "]
}

proc check {netlist work_dir} {
  foreach name {BUILD DESIGN BLOCK_SETTINGS TECH_DIR ENTRIES THREADS EQUIV_WALL} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  set tech_dir $::env(TECH_DIR)
  set stages [file join $::env(BUILD) $::env(DESIGN) synth_stages]
  source $::env(BLOCK_SETTINGS)
  # the design description names the RTL; an ECO gives its patched copy's
  set description [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
  foreach path [list $description $netlist $stages $tech_dir/slow_libs.txt $tech_dir/tap_cells.txt $tech_dir/fill_cells.txt] {
    if {![file exists $path]} {
      fail "$path is missing"
    }
  }
  set design [json::json2dict [read_file $description]]
  set top [dict get $design top]
  set sources [dict get $design files]
  set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]
  set started [clock seconds]

  # the checker refuses paths through a link, so every path it reads is resolved
  set libraries [lmap lib [lines $tech_dir/slow_libs.txt] {exec realpath $lib}]
  set physical_cells [concat [lines $tech_dir/tap_cells.txt] [lines $tech_dir/fill_cells.txt]]
  file mkdir $work_dir
  set work_dir [exec realpath $work_dir]
  set inputs [file join $work_dir in]
  file delete -force $inputs
  file mkdir $inputs

  # reference from the RTL, macros as boxes, scan outputs left out
  set scan_outputs [list $scan_out_port]
  set command [list gatesyn ref --top $top -G ENTRIES=$::env(ENTRIES) --threads $::env(THREADS)]
  foreach lib $libraries {
    lappend command --lib $lib
  }
  foreach port $scan_outputs {
    lappend command --remove-port $port
  }
  lappend command -o $inputs/ref.v --findings $inputs/ref_findings.txt {*}$sources
  if {[catch {exec {*}$command >& $work_dir/ref.log}]} {
    fail "the reference was not written, see $work_dir/ref.log"
  }

  # netlist copy with the scan outputs turned into wires
  set text [read_file $netlist]
  if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> header]} {
    fail "$netlist has no module $top"
  }
  set ports [lmap port [split [string range $text {*}$header] ,] {string trim $port}]
  foreach port $scan_outputs {
    if {$port ni $ports} {
      fail "$netlist has no port $port"
    }
    set ports [lsearch -all -inline -not -exact $ports $port]
    set pattern "\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
    if {![regsub $pattern $text "\n\\1wire\\2 $port;" text]} {
      fail "$netlist does not declare $port as an output"
    }
  }
  set text [string replace $text {*}$header [join $ports ",\n    "]]
  write_file $inputs/net.v $text
  unset text

  # synthesis stages guide the search, linked where the file system allows
  if {[catch {exec cp -al $stages $inputs/stages}]} {
    file delete -force $inputs/stages
    exec cp -a $stages $inputs/stages
  }

  # job
  set job [string map [list \
    @TOP@ $top \
    @LIBRARIES@ [quoted $libraries] \
    @CLOCKS@ [quoted $clocks] \
    @SCAN_ENABLE@ $scan_enable_port \
    @PHYSICAL_CELLS@ [quoted $physical_cells] \
    @THREADS@ $::env(THREADS) \
    @WALL@ $::env(EQUIV_WALL) \
  ] [read_file [file join [file dirname [info script]] equiv.yaml]]]
  write_file $work_dir/job.yaml $job

  # run in the work folder, with the inputs one folder below
  cd $work_dir
  file delete -force report.json check.log
  set status [catch {exec eqcheck --config job.yaml >& run.log} result options]
  set code 0
  if {$status} {
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
      set code [lindex $error_code 2]
    } else {
      set code 5
    }
  }
  set messages {}
  if {[file exists run.log]} {
    set messages [lmap line [split [read_file run.log] "\n"] {regsub {^\[[^]]*\] \[\w+\] \[\w+\] } $line {}}]
  }
  set verdict [lsearch -inline -glob $messages {Verdict:*}]
  regsub {^Verdict:\s*} $verdict {} verdict
  set details [lrange [lsearch -all -inline -regexp $messages {^(Found difference|diagnosis)}] 0 7]
  set seconds [expr {[clock seconds] - $started}]
  switch -- $code {
    0 {
      puts "EQUIV PASS $netlist equals the RTL ($seconds s): $verdict"
      exit 0
    }
    1 {
      puts "EQUIV FAIL $netlist differs from the RTL ($seconds s): $verdict"
      puts "  [join $details "\n  "]"
      exit 1
    }
    2 {
      puts "EQUIV FAIL no answer within the budget, or the proof stayed open ($seconds s): $verdict"
      puts "  [join $details "\n  "]"
      exit 2
    }
    default {
      fail "the check did not run (exit $code, $seconds s), see $work_dir/run.log"
    }
  }
}

lassign $argv netlist work_dir
if {$netlist eq "" || $work_dir eq ""} {
  fail "usage: tclsh tools/equiv.tcl NETLIST WORK_DIR"
}

# an error of the script itself must not read as a difference
if {[catch {check $netlist $work_dir} message]} {
  fail $message
}
