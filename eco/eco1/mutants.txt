# name | file | sed expression on the patched copy
term_removed   | rfp_probe.sv   | s/(~two_free | single_probe)/~two_free/
bit_inverted   | rfp_probe.sv   | s/(~two_free | single_probe)/(~two_free | ~single_probe)/
reset_to_one   | rfp_regport.sv | s/ctrl <= 4'b0111;/ctrl <= 4'b1111;/
not_written    | rfp_regport.sv | s/ctrl <= hold_wdata\[3:0\];/ctrl <= {ctrl[3], hold_wdata[2:0]};/
not_read_back  | rfp_regport.sv | s/8'h00: read_value\[3:0\] = ctrl;/8'h00: read_value[2:0] = ctrl[2:0];/
wrong_bit      | rfp_regport.sv | s/assign cfg_single_probe = ctrl\[3\];/assign cfg_single_probe = ctrl[2];/
one_cycle_late | rfp_probe.sv   | s/^\(  assign contest *= .*\)single_probe);/  logic single_probe_late;\n  always_ff @(posedge clk) single_probe_late <= single_probe;\n\1single_probe_late);/
turn_before_write | rfp_probe.sv   | s/(contest & turn)/(contest \& turn_seen)/;s/(contest & ~turn)/(contest \& ~turn_seen)/;s/^\(  assign contest .*\)$/\1\n  logic turn_before, single_before, turn_seen;\n  always_ff @(posedge clk) {turn_before, single_before} <= {turn, single_probe};\n  assign turn_seen = single_probe \& ~single_before ? turn_before : turn;/
contest_on_waiting | rfp_probe.sv   | s/ & any_free & (~two_free | single_probe);/ \& any_free \& ~two_free | (|(ent_wait \& {ROWS{2'b01}})) \& (|(ent_wait \& {ROWS{2'b10}})) \& any_free \& single_probe;/
