# ==============================================================================
# macros.tcl : tag and bitmap banks in the north band
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Banks by query
# ------------------------------------------------------------------------------

# The bank number is the last index in the instance name, as in
# g_bank[5].u_sram.u_macro (escaped or not), or else the number after "bank".
set bank_masters {tag fakeram_256x128 bitmap fakeram_256x64}
foreach {table master} $bank_masters {
    set banks($table) [dict create]
}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set table ""
    foreach {name master} $bank_masters {
        if {$master_name eq $master} {
            set table $name
        }
    }
    if {$table eq ""} {
        if {[[$inst getMaster] isBlock]} {
            error "macros: unexpected block [$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set indexes [regexp -all -inline {\\?\[(\d+)\\?\]} $name]
    if {[llength $indexes] > 0} {
        set bank [lindex $indexes end]
    } elseif {![regexp -nocase {bank_?(\d+)} $name -> bank]} {
        error "macros: no bank number in $name"
    }
    if {[dict exists $banks($table) $bank]} {
        error "macros: two $table banks numbered $bank"
    }
    dict set banks($table) $bank $inst
}
foreach {table master} $bank_masters {
    for {set bank 0} {$bank < 8} {incr bank} {
        if {![dict exists $banks($table) $bank]} {
            error "macros: $table bank $bank ($master) not found"
        }
    }
}

# ------------------------------------------------------------------------------
# Band geometry
# ------------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_x0     [expr {double([$core xMin]) / $dbu}]
set core_x1     [expr {double([$core xMax]) / $dbu}]
set core_y1     [expr {double([$core yMax]) / $dbu}]

set tag_master  [[dict get $banks(tag) 0] getMaster]
set bit_master  [[dict get $banks(bitmap) 0] getMaster]
set macro_w     [expr {double([$tag_master getWidth]) / $dbu}]
set tag_h       [expr {double([$tag_master getHeight]) / $dbu}]
set bit_h       [expr {double([$bit_master getHeight]) / $dbu}]

# Six pairs across the core: four of tag banks, two of bitmap columns. Each
# pair is a mirrored macro (pins east), a pin channel and a plain one (pins
# west), and the backs of neighbouring pairs abut, so the core edges take the
# two outer backs. Channels are rounded down to the M5 pitch.
set pair_count     6
set channel_w      [expr {($core_x1 - $core_x0 - 2 * $pair_count * $macro_w) / $pair_count}]
set channel_w      [expr {0.048 * floor($channel_w / 0.048)}]
set channel_min    4.0
if {$channel_w < $channel_min} {
    error [format "macros: pin channel %.3f um is under %.1f um" $channel_w $channel_min]
}
set band_w         [expr {$pair_count * (2 * $macro_w + $channel_w)}]
set band_x0        [expr {$core_x0 + ($core_x1 - $core_x0 - $band_w) / 2}]

# Tops flush with the core and bottoms on the M4 pitch, so that the pins sit
# on M4 tracks.
set band_y0        [expr {0.048 * floor(($core_y1 - $tag_h) / 0.048)}]

# The bitmap tiers stand macro_tier_gap apart, because rd_out[0] of an upper
# bank lies 0.048 um above its bottom edge and the lower bank's M4 blockage
# is wide metal, which wants 0.072 um of space. The gap keeps the M4 pitch.
if {abs($macro_tier_gap / 0.048 - round($macro_tier_gap / 0.048)) > 1e-6} {
    error "macros: tier gap $macro_tier_gap um is off the 0.048 um M4 pitch"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc place_bank {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

for {set pair 0} {$pair < $pair_count} {incr pair} {
    set west_x [expr {$band_x0 + $pair * (2 * $macro_w + $channel_w)}]
    set east_x [expr {$west_x + $macro_w + $channel_w}]
    if {$pair < 4} {
        place_bank [dict get $banks(tag) [expr {2 * $pair}]]     $west_x $band_y0 MY
        place_bank [dict get $banks(tag) [expr {2 * $pair + 1}]] $east_x $band_y0 R0
    } else {
        set first [expr {4 * ($pair - 4)}]
        for {set tier 0} {$tier < 2} {incr tier} {
            set y [expr {$band_y0 + $tag_h - (2 - $tier) * $bit_h - (1 - $tier) * $macro_tier_gap}]
            place_bank [dict get $banks(bitmap) [expr {$first + 2 * $tier}]]     $west_x $y MY
            place_bank [dict get $banks(bitmap) [expr {$first + 2 * $tier + 1}]] $east_x $y R0
        }
    }
}

puts [format "Pin channel width %.3f um, band %.3f um of %.3f um core width" \
    $channel_w $band_w [expr {$core_x1 - $core_x0}]]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows stop macro_halo_x short of the pin edges and macro_halo_y under the band
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
