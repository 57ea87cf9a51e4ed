# the constraints must read without a warning: a name that matches nothing stops the flow
sta::redirect_string_begin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set messages [sta::redirect_string_end]

set warnings [regexp -all -inline -line {^\[WARNING.*$} $messages]
if {[llength $warnings]} {
  foreach line $warnings {
    puts $line
  }
  error "constraints: [llength $warnings] warnings while reading $::env(SDC_FILE)"
}
puts "constraints: read without a warning"
