# macros by name
set stride {}
set context {}
set buffer {}
foreach inst $macros {
  set name [string map {/ . \\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_stride\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> bank] && $master eq "fakeregfile_128x64"} {
    dict set stride $bank $inst
  } elseif {[regexp {^u_context\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> bank] && $master eq "fakeregfile_128x64"} {
    dict set context $bank $inst
  } elseif {[regexp {^u_buffer\.g_bank\[(\d+)\]\.g_copy\[(\d+)\]\.u_sram\.u_macro$} $name -> bank copy] && $master eq "fakeregfile_64x64"} {
    dict set buffer $bank,$copy $inst
  } else {
    error "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
if {[dict size $stride] != 8 || [dict size $context] != 4 || [dict size $buffer] != 6} {
  error "expected 8 stride, 4 context and 6 buffer macros, found [dict size $stride], [dict size $context] and [dict size $buffer]"
}

# macro origins sit on the M4 track step, so that their pins meet the tracks
set track_step 0.048
set macro_width [um [[[dict get $stride 0] getMaster] getWidth]]
set predictor_height [um [[[dict get $stride 0] getMaster] getHeight]]
set buffer_height [um [[[dict get $buffer 0,0] getMaster] getHeight]]
set core_mid_x [expr {$core_lx + $core_width / 2}]

# predictors: the east half in three columns and four rows, stride banks from the north, context banks south
# of them; the east column and the outer rows are flush with the core, and logic fills the gaps
set columns 3
set rows 4
set column_pitch [expr {($core_ux - $core_mid_x) / $columns}]
set row_pitch [expr {($core_height - $predictor_height) / ($rows - 1)}]
set predictors {}
foreach bank [lsort -integer [dict keys $stride]] {
  lappend predictors [dict get $stride $bank]
}
foreach bank [lsort -integer [dict keys $context]] {
  lappend predictors [dict get $context $bank]
}
set slot 0
foreach inst $predictors {
  set row [expr {$slot / $columns}]
  set column [expr {$slot % $columns}]
  set x [snap [expr {$core_mid_x + ($column + 1) * $column_pitch - $macro_width}] $track_step down]
  set y [expr {$core_uy - $predictor_height - $row * $row_pitch}]
  set y [snap $y $track_step [expr {$row == 0 ? "down" : "up"}]]
  place_macro_at $inst $x $y
  incr slot
}

# buffer: two columns (bank 0 west of bank 1) in the west half below the north quarter; the copies of each
# load pipe sit level with that pipe's pins, and the outer rows move apart where they would come closer to the
# middle row than the routing gap
set buffer_gap 10.0
set bank_x {0.30 0.62}
set pipe_y {}
foreach pipe {0 1 2} {
  set sum 0.0
  set count 0
  foreach row $pin_rows {
    lassign $row pin edge group layer offset
    if {$group eq "pipe$pipe"} {
      set sum [expr {$sum + $offset}]
      incr count
    }
  }
  dict set pipe_y $pipe [expr {$die_height - $sum / $count - $buffer_height / 2}]
}
set row_step [expr {$buffer_height + $buffer_gap}]
set middle [dict get $pipe_y 1]
set buffer_y [dict create \
  0 [expr {max([dict get $pipe_y 0], $middle + $row_step)}] \
  1 $middle \
  2 [expr {min([dict get $pipe_y 2], $middle - $row_step)}]]
set lift [expr {max(0.0, $core_ly - [dict get $buffer_y 2])}]
dict for {pipe y} $buffer_y {
  dict set buffer_y $pipe [snap [expr {$y + $lift}] $track_step up]
}
if {[dict get $buffer_y 0] + $buffer_height > $core_ly + 0.75 * $core_height} {
  error "the buffer macros reach into the north quarter"
}
dict for {key inst} $buffer {
  lassign [split $key ,] bank copy
  set x [snap [expr {$core_lx + [lindex $bank_x $bank] * $core_width / 2}] $track_step down]
  place_macro_at $inst $x [dict get $buffer_y $copy]
}
