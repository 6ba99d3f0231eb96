set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Compact derivative. TSV field: the block's figures, 81.108 x 25.191 um, centred on the north
# edge. The field belongs to the die, so it is set as figures and not as fractions of this outline
# (a tenth of this height would be 19.5 um).
set tsv_width [expr {round(81.108 * $dbu)}]
set tsv_height [expr {round(25.191 * $dbu)}]
set tsv_x1 [expr {[$die xMin] + ([$die dx] - $tsv_width) / 2}]
set tsv_x2 [expr {$tsv_x1 + $tsv_width}]
set tsv_y1 [expr {[$die yMax] - $tsv_height}]
set tsv_y2 [$die yMax]
puts "TSV field: [expr {$tsv_x1 / double($dbu)}] [expr {$tsv_y1 / double($dbu)}]\
    [expr {$tsv_x2 / double($dbu)}] [expr {$tsv_y2 / double($dbu)}] um"

odb::dbBlockage_create $block $tsv_x1 $tsv_y1 $tsv_x2 $tsv_y2
# A placement keep-out 3 um deep below the field, with its rows cut: the guide macros' top pins
# stand just under the field, and global placement drew eight of their read cells up to 2.75 um
# into it (first compact placement), where no row stands. With the rows kept under the keep-out,
# their end caps stood inside it and detailed placement stopped (DPL-0033, second placement).
set keepout [expr {3 * $dbu}]
odb::dbBlockage_create $block $tsv_x1 [expr {$tsv_y1 - $keepout}] $tsv_x2 $tsv_y1
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer $tsv_x1 $tsv_y1 $tsv_x2 $tsv_y2
}

# rows under the field and its keep-out are cut, at least one row more at its south side,
# whose upper rail would otherwise end at the field's edge with no strap to join
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $tsv_y1 - max($row_height, $keepout) || [$box yMin] >= $tsv_y2} continue
    if {[$box xMax] <= $tsv_x1 || [$box xMin] >= $tsv_x2} continue
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    set west_sites [expr {($tsv_x1 - $x) / $site_width}]
    set east_x [expr {$x + int(ceil(double($tsv_x2 - $x) / $site_width)) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
    }
}

# the rows on the die's south and north edges go: their outer rails lie half outside the die,
# where no via can join them to the straps
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
        odb::dbRow_destroy $row
    }
}

# scan flops
source [file join $::env(FLOW_DIR) scan_replace.tcl]
