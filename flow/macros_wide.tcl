# ==============================================================================
# macros_wide.tcl : six 256 x 256 macros in the north band
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------

# One master serves both tables, so the table comes from the instance path
# (u_tag_table or u_branch) and the macro number from the last index in the
# name, as in u_tag_table.g_bank[3].u_sram.u_macro.
set table_paths {tag u_tag_table bitmap u_branch}
set table_sizes {tag 4 bitmap 2}
foreach {table path} $table_paths {
    set macros($table) [dict create]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[lsearch -exact $macro_masters [$master getName]] < 0} {
        error "macros: unexpected block $name ([$master getName])"
    }
    set table ""
    foreach {candidate path} $table_paths {
        if {[string match "${path}.*" $name] || [string match "${path}/*" $name]} {
            set table $candidate
        }
    }
    if {$table eq ""} {
        error "macros: $name belongs to no table"
    }
    set indexes [regexp -all -inline {\\?\[(\d+)\\?\]} $name]
    if {[llength $indexes] == 0} {
        error "macros: no macro number in $name"
    }
    set number [lindex $indexes end]
    if {[dict exists $macros($table) $number]} {
        error "macros: two $table macros numbered $number"
    }
    dict set macros($table) $number $inst
}
foreach {table count} $table_sizes {
    if {[dict size $macros($table)] != $count} {
        error "macros: [dict size $macros($table)] $table macros, not $count"
    }
    for {set number 0} {$number < $count} {incr number} {
        if {![dict exists $macros($table) $number]} {
            error "macros: $table macro $number not found"
        }
    }
}

# ------------------------------------------------------------------------------
# Band geometry
# ------------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set master  [[dict get $macros(tag) 0] getMaster]
set macro_w [expr {double([$master getWidth]) / $dbu}]
set macro_h [expr {double([$master getHeight]) / $dbu}]

# Three pairs across the core: two of tag macros in the west and middle, above
# the lanes and the tracker, and the bitmap pair in the east, above the
# branch checker. Each pair is a mirrored macro (pins east), a pin channel
# and a plain one (pins west), and the backs of neighbouring pairs abut.
# Channel width and band offset come from the outline file.
set pairs {{tag 0 1} {tag 2 3} {bitmap 0 1}}
set pair_count [llength $pairs]
set channel_w  $band_channel_w
if {abs($channel_w / 0.048 - round($channel_w / 0.048)) > 1e-6} {
    error "macros: pin channel $channel_w um is off the 0.048 um pitch"
}
set band_w  [expr {$pair_count * (2 * $macro_w + $channel_w)}]
set band_x0 [expr {$core_x0 + $band_offset}]
if {$band_x0 + $band_w > $core_x1 + 1e-6} {
    error [format "macros: band of %.3f um from %.3f um leaves the core" $band_w $band_x0]
}

# Tops flush with the core and bottoms on the M4 pitch, so that the pins sit
# on M4 tracks
set band_y0 [expr {0.048 * floor(($core_y1 - $macro_h) / 0.048)}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc place_bank {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set pair_index 0
foreach pair $pairs {
    lassign $pair table west east
    set west_x [expr {$band_x0 + $pair_index * (2 * $macro_w + $channel_w)}]
    set east_x [expr {$west_x + $macro_w + $channel_w}]
    place_bank [dict get $macros($table) $west] $west_x $band_y0 MY
    place_bank [dict get $macros($table) $east] $east_x $band_y0 R0
    incr pair_index
}

puts [format "Pin channel width %.3f um, band %.3f um of %.3f um core width" \
    $channel_w $band_w [expr {$core_x1 - $core_x0}]]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows stop macro_halo_x short of the pin edges and macro_halo_y under the band
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
