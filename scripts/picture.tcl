# Layout picture of a DEF (PICTURE_DEF), written to PICTURE_PNG
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# Cells are drawn only where a row is a pixel or more tall, so the picture is
# taken at 1600 pixels across and halved afterwards
save_image -resolution [expr {$width / 1600.0}] -area [list 0 0 $width $height] $::env(PICTURE_PNG)
exit
