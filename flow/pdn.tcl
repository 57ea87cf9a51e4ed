add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_ly [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# sensor supply pins, on M4 along its north edge
set sensor [$block findInst u_droop_sensor]
foreach net {VDD VSS} {
  set box [[$sensor findITerm $net] getBBox]
  set pin_y($net) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set lower [expr {$pin_y(VDD) < $pin_y(VSS) ? "VDD" : "VSS"}]
set pin_gap [expr {abs($pin_y(VDD) - $pin_y(VSS))}]
set band_mid [expr {($pin_y(VDD) + $pin_y(VSS)) / 2.0}]

# core: rails, M5 and M6 straps over array and macros, coarse M7, M8 and M9 mesh on top
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# 2.16 um pitch puts two straps per rail over every 5.9 um wide macro supply pin
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.16 -offset 0.3

# M6 straps are phased so that the sensor's pin band falls midway between two of them
# (1.224 um is half a strap and half the gap from one strap to the next)
set m6_offset [expr {fmod($band_mid - $core_ly - 1.224, 2.16)}]
if {$m6_offset < 0} {
  set m6_offset [expr {$m6_offset + 2.16}]
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.32 -offset $m6_offset

# one M6 strap per sensor rail, right over its pin, as wide as the gap between the pins allows
set sensor_width 0.288
if {$pin_gap - $sensor_width < 0.064} {
  set sensor_width 0.16
}
if {$pin_gap - $sensor_width < 0.064} {
  error "pdn: sensor supply pins $pin_gap um apart leave no room for two M6 straps"
}
add_pdn_stripe -grid core -layer M6 -width $sensor_width -spacing [expr {$pin_gap - $sensor_width}] \
  -pitch 4.32 -offset [expr {min($pin_y(VDD), $pin_y(VSS)) - $sensor_width / 2.0 - $core_ly}] \
  -number_of_straps 2 -starts_with [expr {$lower eq "VDD" ? "POWER" : "GROUND"}]

# M6 and M8 both run east-west, so M7 carries straps between them
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 10.8 -offset 2.0

# M8 and M9 carry the bump current across the block. Straps are at the deck's 2 um
# maximum width, and 1 um apart as the wide-metal spacing requires.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of an array stand 45 nm apart at least, wider than the default array
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default V8 array under a 2 um crossing is not streamed as drawn
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# payload macros: each draws up to 8 mA at the centre of its M4 pin lines, so the
# straps over them are denser than the core's on M5 to M7. Pairs stand back to back
# 0.02 um apart, and the generator drops a macro grid's straps where its halo overlaps
# the neighbour's, which left the inner half of every macro without straps. Each
# orientation therefore gets its own grid with no halo on the side that faces the pair.
foreach {orient halo} {R0 {2.16 2.16 0 2.16} MY {0 2.16 2.16 2.16}} {
  define_pdn_grid -name payload_$orient -macro -cells fakeregfile_32x46 -voltage_domains CORE \
    -orient $orient -halo $halo
  add_pdn_stripe -grid payload_$orient -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.3
  add_pdn_stripe -grid payload_$orient -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid payload_$orient -layer M7 -width 0.288 -spacing 0.504 -pitch 2.16 -offset 0.3
  add_pdn_connect -grid payload_$orient -layers {M4 M5}
  add_pdn_connect -grid payload_$orient -layers {M5 M6}
  add_pdn_connect -grid payload_$orient -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid payload_$orient -layers {M7 M8}
}

# sensor: M5 stubs about every 0.5 um per rail over the pin band, up to the M6 straps
define_pdn_grid -name sensor -macro -instances u_droop_sensor -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid sensor -layer M5 -width 0.12 -pitch 0.5 -offset 0.2
add_pdn_connect -grid sensor -layers {M4 M5}
add_pdn_connect -grid sensor -layers {M5 M6}
