# Close-up of an ECO's touched nets (PICTURE_NETS, a table whose first column
# names them) in a DEF (PICTURE_DEF), written to PICTURE_PNG
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Touched nets and the box around their pins
set names {}
set table [open $::env(PICTURE_NETS)]
gets $table
while {[gets $table line] >= 0} {
  lappend names [lindex [split $line "\t"] 0]
}
close $table
foreach name $names {
  if {[$block findNet $name] eq "NULL"} { error "net $name is not in the DEF" }
}

# A square of PICTURE_SIZE um around the cells named by PICTURE_CENTRE (a pattern)
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $::env(PICTURE_CENTRE) [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {![llength $xs]} { error "no cell matches $::env(PICTURE_CENTRE)" }
set half [expr {$::env(PICTURE_SIZE) / 2.0}]
set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
set area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
foreach name $names {
  select -type Net -name $name -highlight 0
}
set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -resolution [expr {$width / 1400.0}] -area $area $::env(PICTURE_PNG)
exit
