# usage: sta -no_splash -exit scripts/check_views_sdc.tcl, with SDC, OUTPUT, LIBS, NETLIST and DESIGN set
# REFERENCE names the project's own constraints as this script wrote them to OUTPUT; with it SDC is judged against
# them, and CHECK_NAME names the report.

proc fail_run {text} {
  puts "check_views_sdc: $text"
  exit 1
}
foreach name {SDC OUTPUT LIBS NETLIST DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
}
foreach name {SDC LIBS NETLIST} {
  if {![file isfile $::env($name)]} {
    fail_run "$::env($name) is missing"
  }
}
set sdc $::env(SDC)
set judged [expr {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""}]
set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "views_sdc"}]
set failed {}
set lines {}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# commands of a written file: continuation lines joined, comments dropped, and the reference pin of each port
# delay left out, since the timer picks the register nearest the mean arrival afresh in every session
proc commands {path} {
  set text [string map [list "\\\n" " "] [read_text $path]]
  set found {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend found [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $line ""]
  }
  return $found
}

# nothing sourced
# the file must carry every value itself, so any command that reads another file or asks the sign-off set-up
# for the mean arrival fails it
if {$judged} {
  set sourced {}
  set number 0
  foreach line [split [read_text $sdc] "\n"] {
    incr number
    if {[regexp {(^|[\[;])\s*(source|package\s+require|load|at_mean_arrival|mean_clock_arrival)\M} $line]} {
      lappend sourced "line $number: [string range [string trim $line] 0 79]"
    }
  }
  if {[llength $sourced]} {
    lappend failed "it reads other files or the sign-off set-up, first at [lindex $sourced 0]"
  }
  lappend lines "lines that read other files: [llength $sourced]"
}

# design
foreach lib [split [string trim [read_text $::env(LIBS)]] "\n"] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# constraints
# the project's own constraints place the port budgets at the mean arrival only once the tree is built
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
if {$status} {
  lappend failed "the file does not read: $message"
}
set warnings [lsearch -all -inline -regexp [split $read_log "\n"] {^(Warning|Error)}]
if {[llength $warnings]} {
  lappend failed "[llength $warnings] warnings while reading ([lindex $warnings 0])"
}

# clocks and unconstrained ports
with_output_to_variable clock_report {report_clock_properties}
with_output_to_variable setup_report {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints}
set counts {input 0 output 0 endpoint 0}
foreach {pattern key} {{(\d+) input ports? missing} input {(\d+) output ports? missing} output
    {(\d+) unconstrained endpoints?} endpoint} {
  if {[regexp $pattern $setup_report -> count]} {
    dict set counts $key $count
  }
}
lappend lines "clocks:"
foreach line [split [string trim $clock_report] "\n"] {
  lappend lines "  $line"
}
lappend lines [format "inputs without a delay %d, outputs without a delay %d, unconstrained endpoints %d" \
  [dict get $counts input] [dict get $counts output] [dict get $counts endpoint]]
if {[dict get $counts input] > 0 || [dict get $counts output] > 0} {
  lappend failed "[dict get $counts input] inputs and [dict get $counts output] outputs have no delay"
}
write_sdc -no_timestamp $::env(OUTPUT)
set handle [open $::env(OUTPUT) a]
puts $handle "# unconstrained endpoints [dict get $counts endpoint]"
close $handle

# against the project's own constraints
if {$judged} {
  if {![file isfile $::env(REFERENCE)]} {
    fail_run "$::env(REFERENCE) is missing"
  }
  set written [commands $::env(OUTPUT)]
  set reference [commands $::env(REFERENCE)]
  set tally {}
  foreach command $reference {
    dict incr tally $command 1
  }
  foreach command $written {
    dict incr tally $command -1
  }
  set missing {}
  set extra {}
  dict for {command count} $tally {
    if {$count > 0} {
      lappend missing $command
    } elseif {$count < 0} {
      lappend extra $command
    }
  }
  set delays {}
  foreach kind {set_input_delay set_output_delay} {
    lappend delays [llength [lsearch -all $written "$kind *"]] [llength [lsearch -all $reference "$kind *"]]
  }
  lappend lines [format "commands %d, the project's constraints %d; input delays %d against %d, output delays %d against %d" \
    [llength $written] [llength $reference] {*}$delays]
  lappend lines "missing against the project's constraints: [llength $missing], not in them: [llength $extra]"
  foreach command [lrange $missing 0 4] {
    lappend lines "  missing: [string range $command 0 159]"
  }
  foreach command [lrange $extra 0 4] {
    lappend lines "  extra: [string range $command 0 159]"
  }
  if {[regexp {# unconstrained endpoints (\d+)} [read_text $::env(REFERENCE)] -> count]} {
    lappend lines "unconstrained endpoints [dict get $counts endpoint], the project's constraints $count (not judged)"
  }
  if {[llength $missing] || [llength $extra]} {
    lappend failed "[llength $missing] commands missing and [llength $extra] extra against the project's constraints"
  }
}

set lines [linsert $lines 0 "$sdc on [file tail $::env(NETLIST)]"]
lappend lines "views_sdc: [expr {[llength $failed] ? "FAIL ([join $failed {; }])" : "PASS"}]"
if {$judged} {
  set report_dir [file join [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}] $::env(DESIGN) reports]
  file mkdir $report_dir
  set handle [open [file join $report_dir $check_name.txt] w]
  puts $handle [join $lines "\n"]
  close $handle
}
puts [join $lines "\n"]
exit [expr {[llength $failed] ? 1 : 0}]
