# the TSV field's blockage and obstructions cut to a tenth of the die's height, as fractions of
# the compact outline would set them (19.467 um instead of 25.191 um)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set field_y [expr {[$die yMax] - round([$die dy] / 10.0)}]

set field ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 || [$box yMax] != [$die yMax]} continue
    if {[$box xMin] >= $centre || [$box xMax] <= $centre} continue
    set field [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block [lindex $field 0] $field_y [lindex $field 2] [$die yMax]
}
if {$field eq ""} { error "no TSV field blockage on the north edge" }

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $field} continue
    set layer [$box getTechLayer]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer [lindex $field 0] $field_y [lindex $field 2] [$die yMax]
}
write_db $::env(OUTPUT)
