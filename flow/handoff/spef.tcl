source [file join [file dirname [info script]] settings.tcl]

read_corner_liberty slow
read_db $::env(HANDOFF_DB)

# The kit's rules hold one extraction corner, so one SPEF serves SS, TT and FF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
