# the match class from the A1 registers, which reach no completion register, and the probe class from a
# free-slot register that does not exist
dict set classes "AGU match" from {registers {^g_match\[\d+\]\.u_match\.a1_}}
dict set classes "probe issue" from {registers {^u_probe\.s0_free\[}}
