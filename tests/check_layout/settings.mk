export PLATFORM = asap7
export DESIGN_NAME = lpm_tile
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export DIE_AREA = 0 0 3.24 2.16
FLOW_SCRIPTS = flow/scripts
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/bar_cells.tcl
