# The floorplan stage repairs timing before the flow's own steps bar any cell,
# so the level's barred cells are barred here, ahead of that first repair.
set_dont_use $::env(DONT_USE_CELLS)
utl::info FLW 901 "barred before the floorplan's repair: [llength $::env(DONT_USE_CELLS)] patterns"
