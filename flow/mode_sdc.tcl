set libraries [open $::env(VIEWS_LIBS)]
foreach lib [read $libraries] {
  read_liberty $lib
}
close $libraries

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# constraints as sign-off reads them, with its mode set and the port budgets taken from the
# extracted clock arrivals
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_SDC)

# write_sdc names the slow library of each cell that it derates. The library is replaced by a
# wildcard, so that the file reads at every corner.
set file [open $::env(VIEWS_SDC)]
set text [read $file]
close $file
regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
set file [open $::env(VIEWS_SDC) w]
puts -nonewline $file $text
close $file
