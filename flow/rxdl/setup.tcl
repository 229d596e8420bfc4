# ----------------------------------------------------------------------
# setup.tcl
# Top-level libraries, netlist and timing setup
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set stage_dir    $::env(STAGE_DIR)
file mkdir $stage_dir

set_thread_count 4

# ======================================================================
# Timing libraries
# ======================================================================

# Slow corner only: placement and the tree are judged at SS, hold comes later
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Partition timing views, slow corner
read_liberty $::env(RXDL_SLICE_LIB)
read_liberty $::env(RXDL_QUEUE_LIB)

# ======================================================================
# Constraints and parasitics
# ======================================================================

# Every stage calls this once its design is loaded
proc read_constraints {} {
  global platform_dir
  read_sdc $::env(RXDL_SDC)

  # Placement OCV, as the sign-off corner has it
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05

  source $platform_dir/setRC.tcl

  # The top's nets are mostly the buses that cross the partitions on M6
  # and M7, so both signals and the H-tree are estimated on those layers
  # and not by the platform's mean of the lower ones
  set_wire_rc -signal -layers {M6 M7}
  set_wire_rc -clock  -layers {M6 M7}

  # M8 and M9 carry no resistance in the platform, which stops the drop
  # analysis. They are given a small one so that the grid can be solved.
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Every stage ends with its database and a DEF for sign-off and pictures
proc write_stage {} {
  write_db  $::stage_dir/rxdl.odb
  write_def $::stage_dir/rxdl.def
}

# ======================================================================
# Floorplan plan
# ======================================================================

# Channel widths in um, as derived in the floorplan document
set plan(west_column)  12.0
set plan(east_column)  14.0
set plan(channel)      10.0
set plan(channel_max)  12.0
set plan(station_row)  12.0
set plan(qs_window)    10.8
set plan(margin)        6.0
set plan(halo)          1.08
set plan(site_width)    0.054
set plan(row_height)    0.270
