# typical corner, with the macros' typical views
foreach lib [split [string trim [exec cat $::env(IR_LIBS)]]] {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)

# the platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# scan_en at 0, as in the functional mode
set_case_analysis 0 [get_ports scan_en]
report_power > $::env(IR_DIR)/power.rpt

# each rail fed at the bumps of the sign-off configuration
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $::env(IR_DIR)/$net.src \
    -voltage_file $::env(IR_DIR)/$net.voltage.csv -error_file $::env(IR_DIR)/$net.errors
}
