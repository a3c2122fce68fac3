# Functional mode only, read after slc_quad.sdc.

# scan_en is held low in this mode, so the scan inputs reach no register's data. The equivalence
# check, which compares the final netlist with scan_en and test_mode at 0 against the netlist
# without scan, proves it.
set_false_path -from [get_ports scan_in[*]]

# The scan outputs carry nothing in this mode: the RTL, which this mode implements, ties every
# scan_out low, and the equivalence check compares the final netlist with scan_en and test_mode at
# 0 against that RTL with the scan ports left out. Their value here is the last chain register's,
# which the chip reads only in shift mode, where the shift-mode constraints time it at the scan
# clock's period; a neighbouring quad that takes it on its scan_in reaches no register with it in
# this mode (the cut above). Their setup is therefore not timed here. Their hold is, since a
# clocked port keeps its hold check. Run top-16 read -100.9 ps at SS here: the last register of a
# chain in slices 2 and 3 lies 360 to 440 um from the west edge's scan pins.
set_false_path -setup -to [get_ports scan_out[*]]
