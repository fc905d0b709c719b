set design $::env(DESIGN)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set level_dir $build/$design
set report_dir $level_dir/reports
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "$level_dir/tech"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform $::env(FLOW_HOME)/platforms/asap7
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
file mkdir $report_dir
set_thread_count $threads

# the block's own files, which its block.mk names
foreach {variable name} {settings_file BLOCK_SETTINGS layer_rc_file LAYER_RC margins_file MARGINS
    pin_order_file PIN_ORDER macro_placement_file MACRO_PLACEMENT} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name names no file; the block's block.mk sets it"
  }
  set $variable $::env($name)
}
set macro_masters [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}]
source $settings_file

# libraries
# the technology set-up lists them in its folder; before it has run, the kit's own files stand in
proc tech_list {name} {
  set handle [open $::tech_dir/$name]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}
if {[file exists $tech_dir/lef.txt]} {
  set lef_files [tech_list lef.txt]
} else {
  set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    lappend lef_files $platform/lef/$macro.lef
  }
}
proc corner_libs {corner kit_tag} {
  if {[file exists $::tech_dir/${corner}_libs.txt]} {
    return [tech_list ${corner}_libs.txt]
  }
  set lib_dir $::platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${kit_tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${kit_tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_tag}_nldm_211120.lib.gz
  }
  foreach macro $::macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# stage input
set stage_inputs {
  floorplan    1_synth.v
  pdn          2_1_floorplan.odb
  scan_swap    2_2_pdn.odb
  place_global 2_3_scan.odb
  scan_stitch  3_1_gpl.odb
  place_detail 3_2_stitch.odb
  cts          3_3_place.odb
  route_global 4_cts.odb
  route_detail 5_1_grt.odb
  route_eco    5_2_route.odb
  finish       5_3_eco.odb
  routed       5_2_route.odb
  views        6_final.odb
  image        3_3_place.def
  check        3_3_place.odb
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
if {![dict exists $stage_inputs $stage]} {
  error "STAGE must be one of: [dict keys $stage_inputs]"
}
set input $level_dir/[dict get $stage_inputs $stage]
if {[info exists ::env(INPUT)]} {
  set input $::env(INPUT)
}
if {![file exists $input]} {
  error "stage $stage needs $input"
}

# corners
if {[file extension $input] ne ".odb"} {
  foreach lef $lef_files {
    read_lef $lef
  }
}
# A timing view is written in a session that loads its own corner alone (VIEW_CORNER), so that no value of the
# other corner can enter it.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner [dict get {slow SS fast FF} $corner]] {
    read_liberty -corner $corner $lib
  }
}

switch -- [file extension $input] {
  .v {
    read_verilog $input
    link_design $design
  }
  .odb {
    read_db $input
  }
  .def {
    read_def $input
  }
}

# wire rc
source $platform/setRC.tcl

# the layer values fitted to extraction of this block replace the kit's
source $layer_rc_file

# the kit gives M8 and M9 no resistance, which stops the supply drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# estimates of the router in use, where it has its own
# ESTIMATE_HOOK names a script that sets them after the layer values; with none, the layer values stand
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} {
  if {![file isfile $::env(ESTIMATE_HOOK)]} {
    error "ESTIMATE_HOOK names $::env(ESTIMATE_HOOK), which does not exist"
  }
  source $::env(ESTIMATE_HOOK)
}

# layers
set signal_layers M2-M7
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers
}

# scan enable in the flow
# Both modes hold the scan enable by case analysis, which leaves its buffer tree without slews, so no repair would
# see a slow leaf there. The flow frees it after reading the constraints; sign-off holds it again.
proc free_scan_enable {modes} {
  foreach mode $modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    unset_case_analysis [get_ports $::scan_enable_port]
  }
  if {[lindex $modes 0] ne ""} {
    set_mode [lindex $modes 0]
  }
}

# planned clock arrivals
# Placement times ideal clocks, which the tree will not give: each clock gate heads its own branch and is
# clocked ahead of its registers by its own delay and that of the branch. Each gate's clock pin gets its planned
# lead as a latency, and every register pin a latency of zero, so that a gate's lead does not pass on to the
# registers behind it. A gate over at most gate_drive_limit registers drives them without a branch of its own.
# The macros, whose clocks also run ahead, are left at zero: a lead of 30 ps took from their read paths at
# placement what the tree then failed to give them.
proc gate_registers {inst} {
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      incr count [gate_registers [$iterm getInst]]
    } elseif {[string match SDF* $master]} {
      incr count
    }
  }
  return $count
}
proc plan_clock_arrivals {} {
  set_clock_latency 0 [all_registers -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    lassign $::planned_gate_lead small_lead lead
    set gate_lead [expr {[gate_registers $inst] <= $::gate_drive_limit ? $small_lead : $lead}]
    set_clock_latency [expr {-$gate_lead}] [get_pins "[$inst getName]/CLK"]
  }
}

# cells barred from repair
if {[file exists $tech_dir/dont_use.txt]} {
  set dont_use [tech_list dont_use.txt]
} else {
  set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}
set_dont_use $dont_use
set tap_cell [expr {[file exists $tech_dir/tap_cells.txt] ? [lindex [tech_list tap_cells.txt] 0] : "TAPCELL_ASAP7_75t_L"}]
