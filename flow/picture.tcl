foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# mean position of the cells whose names match any of the patterns, in um
proc centre {patterns} {
  set count 0
  set x 0.0
  set y 0.0
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "picture: no cell matches $patterns"
  }
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# cells by highlight group: the payload and issue registers of each issue port, the sensor,
# and the named registers of the logic. Unnamed gates stay hidden, since their speckle over
# the whole core hides the regions and makes the picture several times larger.
set groups {
  0 {u_payload*g_port??0* u_issue.g_port??0*}
  1 {u_payload*g_port??1* u_issue.g_port??1*}
  2 {u_payload*g_port??2* u_issue.g_port??2*}
  3 {u_payload*g_port??3* u_issue.g_port??3*}
  4 {u_droop_sensor}
  5 {u_age_matrix* u_select*}
  6 {u_entry_array*}
  7 {u_dispatch* u_credit* u_quota* u_ring_node* u_regs*}
}

# the die with room for the pins, and for the labels and key under the south edge
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set area [list -6.0 -14.0 [expr {$die_width + 3.0}] [expr {$die_height + 5.0}]]

set labels {}
foreach port {0 1 2 3} {
  lassign [centre [list "u_payload*g_port??${port}*u_macro"]] x y
  lappend labels [list $x -4.5 "port $port" center white]
}
set sensor [[$block findInst u_droop_sensor] getBBox]
set x [expr {([$sensor xMin] + [$sensor xMax]) / 2.0 / $dbu}]
set y [expr {[$sensor yMin] / $dbu - 3.0}]
lappend labels [list $x $y "sensor" "top center" white]

foreach {name patterns} {
  "entry array" {u_entry_array*}
  "age matrix" {u_age_matrix*}
} {
  lassign [centre $patterns] x y
  lappend labels [list $x $y $name center white]
}

# load wakeup and issued tag pins between the groups of ports 1 and 2
set gap_west [lindex [centre {u_payload*g_port??1*u_macro}] 0]
set gap_east [lindex [centre {u_payload*g_port??2*u_macro}] 0]
lappend labels [list [expr {($gap_west + $gap_east) / 2.0}] -4.5 "load" center white]

# a key to the logic's colours under the port labels, in about the colours of their groups
lappend labels [list 0.0 -11.0 "age matrix, select" "left center" #9acd32]
lappend labels [list [expr {$die_width / 2.0}] -11.0 "entry array" center #d09050]
lappend labels [list $die_width -11.0 "dispatch, credit, quota, ring" "right center" #9090ff]

# release 2.1's spare clusters, each a red cross at the middle of its cells, or a yellow x once a
# change uses one of its cells, with a key entry
set spares {}
set used {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+_r\d+)_} [$inst getName]  -> cluster]} {
    set box [$inst getBBox]
    dict lappend spares $cluster [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} {
        dict set used $cluster 1
      }
    }
  }
}
dict for {cluster points} $spares {
  set xs [lmap {x y} $points { set x }]
  set ys [lmap {x y} $points { set y }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
  if {[dict exists $used $cluster]} {
    lappend labels [list $x $y "x" center #ffff00]
  } else {
    lappend labels [list $x $y "+" center #ff2020]
  }
}
if {[dict size $spares]} {
  set key "+ spare cluster ([dict size $spares])"
  if {[dict size $used]} {
    set key "$key, x with spares in use ([dict size $used])"
  }
  lappend labels [list [expr {$die_width / 2.0}] -15.0 $key center #ff2020]
  lset area 1 -17.5
}

# select and add_label work only in the GUI, so the drawing runs in gui::show, which needs no
# window here. openroad -gui under the offscreen platform wrote no image.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false

  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[select -type Inst -name $pattern -highlight $group] == 0} {
        error "picture: no cell matches $pattern"
      }
    }
  }

  foreach label $labels {
    lassign $label x y text anchor colour
    add_label -position [list $x $y] -anchor $anchor -color $colour -size 11 $text
  }

  save_image -area $area -width 800 $::env(PICTURE_PNG)
} false

# name the generator in a text chunk after the PNG header
set file [open $::env(PICTURE_PNG) rb]
set image [read $file]
close $file
if {[string range $image 12 15] ne "IHDR"} {
  error "picture: $::env(PICTURE_PNG) does not start with a PNG header"
}
set note [encoding convertto iso8859-1 "Comment\0generated by flow/picture.tcl from the final layout of [$block getName]"]
set chunk [binary format I [string length $note]]tEXt$note[binary format I [zlib crc32 tEXt$note]]
set file [open $::env(PICTURE_PNG) wb]
puts -nonewline $file [string range $image 0 32]$chunk[string range $image 33 end]
close $file
