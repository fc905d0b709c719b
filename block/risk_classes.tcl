# path classes that the specification names as risks
# The AGU address reaches the compare through its A2 copy, so the match class starts at the A2 registers. The A1
# registers reach a completion register only through the scan chain.
# Each side is "registers REGEXP ?CLOCK?" over register instance names, "macros MASTER" or, as an end,
# "macro_pins MASTER PIN_REGEXP". Register ends are data pins without the scan pins, so shift paths stay out.
set classes {
  "AGU match" {
    from {registers {^g_match\[\d+\]\.u_match\.a2_}}
    to   {registers {^g_match\[\d+\]\.u_match\.cmpl_}}
  }
  "probe issue" {
    from {registers {^u_probe\.s1_free\[}}
    to   {registers {^u_probe\.probe_(valid|slot|addr|row)\[}}
  }
  "invalidate broadcast" {
    from {registers {^u_entries\.i1_}}
    to   {registers {^u_entries\.st_(wait|probed|filled|dead)\[}}
  }
  "dispatch lookup" {
    from {registers {^u_dispatch\.d1_}}
    to   {macro_pins fakeregfile_128x64 {^(raddr_in\[\d+\]|ren_in)$}}
  }
  "macro read data" {
    from {macros fakeregfile_*}
    to   {registers {.}}
  }
  "fill into buffer" {
    from {registers {^u_buffer\.f1_}}
    to   {macro_pins fakeregfile_64x64 {^(waddr_in\[\d+\]|wdata_in\[\d+\]|wmask_in\[\d+\]|wen_in)$}}
  }
  "register port, clk" {
    from {registers {^u_regport\.(hold_|read_hold\[|reg_state\[|core_ack|u_(req|ack)_sync\.q\y)}}
    to   {registers {^u_regport\.} clk}
  }
  "register port, clk_reg" {
    from {registers {^u_regport\.(hold_|read_hold\[|reg_state\[|core_ack|u_(req|ack)_sync\.q\y)}}
    to   {registers {^u_regport\.} clk_reg}
  }
}
