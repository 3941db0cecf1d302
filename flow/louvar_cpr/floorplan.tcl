# louvar_cpr floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# tile outline
set tile_master [[ord::get_db] findMaster cpr_tile]
if {$tile_master eq "NULL"} { error "floorplan: no LEF view of cpr_tile" }
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# Tile origins fall on a 0.432 um step in x, where the M1, M3 and M5 tracks
# and the placement sites all repeat, and on a 0.192 um step in y, where the
# M4 and M6 tracks do. Each tile pin then sits on a track of the top, and
# facing side pins of neighbouring tiles share one track.
set step_x 0.432
set step_y 0.192

# row of eight tiles
set tile_pitch [snap_up [expr {$tile_width + $::env(TILE_CHANNEL)}] $step_x]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $::env(TILE_CHANNEL_MAX)} {
    error [format "floorplan: a channel of %.3f um is wider than %s um" $channel $::env(TILE_CHANNEL_MAX)]
}
set row_left [snap_up $::env(WEST_COLUMN) $step_x]
set row_bottom [snap_up $::env(SOUTH_STRIP) $step_y]
set row_width [expr {7 * $tile_pitch + $tile_width}]
set row_top [expr {$row_bottom + $tile_height}]

# die and core
# Width is the west column, the row and the east column. Height is the south
# strip, the tile and the north strip, rounded up to whole rows.
set row_height 0.27
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [snap_up [expr {$row_left + $row_width + $::env(EAST_COLUMN)}] $step_x]
set die_height [expr {2 * $margin_y + [snap_up [expr {$row_top + $::env(NORTH_STRIP) - 2 * $margin_y}] $row_height]}]

if {abs($die_width - $::env(DIE_WIDTH)) > 0.001 || abs($die_height - $::env(DIE_HEIGHT)) > 0.001} {
    error [format "floorplan: the tile outline gives a die of %.3f x %.3f um, the settings %s x %s" \
        $die_width $die_height $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
}

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# routing tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: tile %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um" \
    $tile_width $tile_height $channel $die_width $die_height]
puts [format "floorplan: row from x %.3f to %.3f, y %.3f to %.3f" \
    $row_left [expr {$row_left + $row_width}] $row_bottom $row_top]
