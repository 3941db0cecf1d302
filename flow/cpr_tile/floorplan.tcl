# cpr_tile floorplan

# outline
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# routing tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
