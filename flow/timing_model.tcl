set libraries [open $::env(VIEWS_LIBS)]
foreach lib [read $libraries] {
  read_liberty $lib
}
close $libraries

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# sign-off's mode is left unset, so scan_en stays free and the model keeps the checks at the
# scan pins
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)
set_propagated_clock [all_clocks]

set corner $::env(VIEWS_CORNER)
set cell [[ord::get_db_block] getName]
write_timing_model -library_name ${cell}_$corner $::env(VIEWS_LIB)

# the payload macro has a typical view alone, so the models of other corners are estimates
if {$corner ne "tt"} {
  set file [open $::env(VIEWS_LIB)]
  set text [read $file]
  close $file
  set note "estimate: fakeregfile_32x46 is timed by its typical view at this corner"
  if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
    error "no library comment in $::env(VIEWS_LIB)"
  }
  set file [open $::env(VIEWS_LIB) w]
  puts -nonewline $file $text
  close $file
}
