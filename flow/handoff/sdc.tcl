source [file join [file dirname [info script]] settings.tcl]

# One corner a session, as sign-off reads them: the register that the port budgets refer to is
# the one nearest the mean clock arrival at that corner, and differs between corners.
set corner $::env(HANDOFF_CORNER)
read_corner_liberty $corner
read_db $::env(HANDOFF_DB)
read_spef $out/$design.spef

set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach file [mode_files $mode] {
  read_sdc $file
}
write_sdc -no_timestamp $out/${design}_${mode}_$corner.sdc
