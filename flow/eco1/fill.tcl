# ECO 1 fill

# Each new cell took exactly the fillers under it. Only the sites of the
# removed tie cells are empty, and fillers take them.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
puts "eco fill: [expr {[llength [$block getInsts]] - $before}] fillers in the sites of removed cells"
global_connect
check_placement -verbose
