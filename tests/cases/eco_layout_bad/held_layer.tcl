source flow/sirente_dtu_eco/common.tcl

read_db $results/route.odb
set block [ord::get_db_block]

# a lone wire of 10 um on M8 at the die's centre
set box [$block getDieArea]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set wire [odb::dbWire_create [odb::dbNet_create $block eco_bad_m8]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$encoder end

compare_wiring [read_wiring start_wires.txt] faults/held_layer
