# ----------------------------------------------------------------------
# flat_load.tcl
# Flat design of all three levels at one corner
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(FLAT_CORNER)
set corner_code  [dict get {slow SS fast FF} $corner]

# ======================================================================
# Libraries
# ======================================================================

foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_code}_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner_code}_nldm_220123.lib
}

# The register files have a typical view only, which every corner reads
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# ======================================================================
# Netlists
# ======================================================================

# The partitions' own netlists define the modules that the top
# instantiates, so the design links through them and not their views
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_QUEUE_NETLIST)
link_design -hier rxdl

set partitions {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  if {$module in {rxdl_slice rxdl_queue}} {
    dict lappend partitions $module [get_full_name $cell]
  }
}
if {![dict exists $partitions rxdl_slice] || ![dict exists $partitions rxdl_queue]} {
  puts "flat: the top instantiates no partition netlist"
  exit 1
}
puts "flat: $corner corner, [dict get $partitions rxdl_slice] [dict get $partitions rxdl_queue]"

# ======================================================================
# Parasitics
# ======================================================================

set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_QUEUE_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_QUEUE_SPEF) $::env(FLAT_SDC)]

read_spef $::env(FLAT_TOP_SPEF)
foreach instance [dict get $partitions rxdl_slice] {
  read_spef -path $instance $::env(FLAT_SLICE_SPEF)
}
foreach instance [dict get $partitions rxdl_queue] {
  read_spef -path $instance $::env(FLAT_QUEUE_SPEF)
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "flat: report_parasitic_annotation could not be read"
  exit 1
}

# An output that drives no net has nothing to annotate. Every other
# driver in the list counts, also one whose name can't be looked up.
set unannotated 0
set floating {}
set lines [split $annotation "\n"]
set first [lsearch -regexp $lines {unannotated drivers}]
foreach line [lrange $lines [expr {$first + 1}] [expr {$first + $listed}]] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && ![llength [get_nets -quiet -of_objects $pin]]} {
    lappend floating $name
  } else {
    incr unannotated
  }
}
puts "flat: $unannotated unannotated and $partial partly annotated drivers,\
  [llength $floating] outputs that drive no net"

# ======================================================================
# Constraints
# ======================================================================

# The port budgets count from the propagated clock
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Each partition's own constraints derate its register files by 10%,
# since they have a typical view only. The top's constraints treat the
# partitions as views and carry no such derate.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late  1.10 -cell_delay $register_files
}
