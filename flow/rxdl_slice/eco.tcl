# ----------------------------------------------------------------------
# eco.tcl
# Link slice change orders on the clock stage database
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

# No change order is open, so the stage copies its input unchanged
read_db $::env(INPUT)
write_stage
