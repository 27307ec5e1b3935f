# ==============================================================================
# pins.tcl : places every port from the pin table
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_h [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set pin_table $flow_dir/pin_table.csv
set table_ports [dict create]
set channel [open $pin_table r]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "port,*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line ","]
    if {[llength $fields] != 4} {
        error "pins: cannot read '$line' in $pin_table"
    }
    lassign $fields port edge layer offset
    switch $edge {
        S { set location [list [expr {$die_w / 2 + $offset}] 0] }
        N { set location [list [expr {$die_w / 2 + $offset}] $die_h] }
        W { set location [list 0 [expr {$die_h / 2 + $offset}]] }
        E { set location [list $die_w [expr {$die_h / 2 + $offset}]] }
        default { error "pins: edge '$edge' of $port is not N, S, E or W" }
    }
    if {[$block findBTerm $port] eq "NULL"} {
        error "pins: $port of the pin table is no port of the design"
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    dict set table_ports $port $edge
}
close $channel

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $table_ports [$bterm getName]]} {
        error "pins: port [$bterm getName] has no row in the pin table"
    }
}
puts "Placed [dict size $table_ports] pins from the pin table"
