# Abstract of the block

read_db $::env(PD_FINAL_ODB)
set block [ord::get_db_block]
file mkdir $::env(PD_VIEWS_DIR)

# Stretch the cover to the outline
# write_abstract_lef covers the bounding box of the block's shapes, which stopped 2.1 um
# below the top edge, so an obstruction on M9 over the die, not saved, widens the box.
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M9] [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# Cover each layer that the block uses
# Signals are routed on M1 to M7 and the supply straps reach M9, so each used layer is
# blocked over the whole outline and the top level routes to the pins only.
set lef_file $::env(PD_VIEWS_DIR)/scd.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Report the outline, pins and covered layers
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  }
}
puts [format "views_lef: die %.3f x %.3f um, %d signal and %d supply pins" [expr {[$die dx] / 1000.0}] \
  [expr {[$die dy] / 1000.0}] [expr {[llength [$block getBTerms]] - $supply_pins}] $supply_pins]
set lef [open $lef_file]
regexp {\n  OBS\n(.*?)\n  END\n} [read $lef] -> obstructions
close $lef
set obstruction_layers {}
foreach {match layer} [regexp -all -inline {LAYER (\S+)} $obstructions] {
  lappend obstruction_layers $layer
}
puts "views_lef: obstructions on [lsort -dictionary $obstruction_layers]"
puts "views_lef: wrote $lef_file"
