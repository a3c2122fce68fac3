# Functional mode only, read after slc_quad.sdc.

# scan_en is held low in this mode, so the scan inputs reach no register's data. The equivalence
# check, which compares the final netlist with scan_en and test_mode at 0 against the netlist
# without scan, proves it.
set_false_path -from [get_ports scan_in[*]]
