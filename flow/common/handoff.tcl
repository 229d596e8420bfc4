# ----------------------------------------------------------------------
# handoff.tcl
# Integration views and port timing of any level
# ----------------------------------------------------------------------

set step   [expr {[info exists ::env(HANDOFF_STEP)] ? $::env(HANDOFF_STEP) : "views"}]
set corner $::env(CORNER)

# ======================================================================
# Port groups
# ======================================================================

# Signal ports of the top by interface, as the port budgets group them
proc port_groups {} {
  # The patterns overlap (fab*_valid and fab*_slot_valid), so each port
  # is taken once
  set fabric_outputs [get_ports [lsort -unique [lmap port [get_ports {fab*_valid fab*_data* fab*_parity*
    fab*_slot_valid* fab*_sop* fab*_eop* fab*_link* fab*_ready}] { get_full_name $port }]]]
  return [list \
    pcs            input  [get_ports pcs*] \
    fabric_credit  input  [get_ports fab*_credit] \
    ring_in        input  [get_ports ring_in*] \
    tx             output [get_ports tx*] \
    fabric         output $fabric_outputs \
    ring_out       output [get_ports ring_out*]]
}

# Worst setup and hold slack of each group, in ps, with its port
proc write_port_slacks {file header} {
  set channel [open $file w]
  puts $channel $header
  puts $channel [format "%-14s %-6s %6s %10s  %-24s %10s  %-24s" \
    Group Dir Ports "Setup" "at" "Hold" "at"]
  set failed 0
  foreach {group direction ports} [port_groups] {
    if {![llength $ports]} {
      puts "handoff: no port of group $group"
      exit 1
    }
    set worst(max) 1e30
    set worst(min) 1e30
    set where(max) -
    set where(min) -
    foreach port $ports {
      foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack]} { continue }
        if {$slack < $worst($side)} {
          set worst($side) $slack
          set where($side) [get_full_name $port]
        }
      }
    }
    foreach side {max min} {
      if {$worst($side) > 1e20} {
        puts "handoff: no $side slack at the $group ports"
        exit 1
      }
      if {$worst($side) < 0} { set failed 1 }
    }
    puts $channel [format "%-14s %-6s %6d %10.1f  %-24s %10.1f  %-24s" \
      $group $direction [llength $ports] $worst(max) $where(max) $worst(min) $where(min)]
    puts [format "handoff: %s %s setup %.1f ps at %s, hold %.1f ps at %s" \
      $::corner $group $worst(max) $where(max) $worst(min) $where(min)]
  }
  close $channel
  return $failed
}

# Mean register arrival of each clock, and the early and late arrival
# of the register that the port budgets count from
proc write_clock_references {file} {
  set channel [open $file w]
  foreach clock {clk ring_clk} {
    if {![llength [get_clocks -quiet $clock]]} { continue }
    set reference [lindex [at_mean_arrival $clock] end]
    set early [get_property $reference arrival_min_rise]
    set late  [get_property $reference arrival_max_rise]
    set mean  [mean_clock_arrival $clock]
    puts $channel [format "%s %s %.3f %.3f %.3f" $clock [get_full_name $reference] $early $late $mean]
    puts [format "handoff: %s %s mean register arrival %.1f ps, budgets count from %s at %.1f to %.1f ps" \
      $::corner $clock $mean [get_full_name $reference] $early $late]
  }
  close $channel
}

# ======================================================================
# Views of one level at one corner
# ======================================================================

if {$step eq "views"} {
  if {$::env(LEVEL) eq "rxdl"} {
    set timing_corners [list $corner]
    source $::env(FLOW_DIR)/rxdl/setup.tcl
    set level rxdl
  } else {
    source $::env(FLOW_DIR)/common/setup.tcl
  }
  source $::env(FLOW_DIR)/common/router.tcl

  read_db $::env(INPUT)
  source $platform_dir/setRC.tcl
  extract_routed

  # The constraints are read on the extracted wires, so that the budgets'
  # reference registers are chosen on them
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  puts [format "handoff: %s %s worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $level $corner [worst_slack -max] [worst_slack -min]]

  # Port figures of the top for the notes and the port check
  if {$level eq "rxdl"} {
    write_clock_references $stage_dir/rxdl_clocks_$corner.txt
    write_port_slacks $stage_dir/rxdl_ports_$corner.rpt \
      "Port slack of the views session, $corner corner, mode func"
  }

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
  }
  write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
  exit 0
}

# ======================================================================
# The top's Liberty as seen from outside
# ======================================================================

# The top's model is timed as one cell in a wrapper, from a clock edge
# at its pin. The budgets count from the reference registers' arrival,
# so they are moved by the late arrival where the block launches or
# the outside captures late, and by the early one otherwise.
if {$step eq "outside"} {
  set stage_dir $::env(STAGE_DIR)
  set corner_code [dict get {slow SS typical TT fast FF} $corner]
  foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner_code}_nldm_*.lib*] {
    read_liberty $lib
  }
  read_liberty $::env(HANDOFF_LIB)

  # Wrapper with the top's own ports
  set channel [open $::env(HANDOFF_NETLIST)]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[string match endmodule* [string trim $line]]} { break }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [string trim $line]
      lappend names $name
    }
  }
  close $channel
  set wrapper $stage_dir/rxdl_outside.v
  set channel [open $wrapper w]
  puts $channel "module rxdl_outside ([join $names {, }]);"
  foreach declaration $declarations { puts $channel "  $declaration" }
  puts $channel "  rxdl u_rxdl ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design rxdl_outside

  # Reference arrivals of the views session at this corner
  set channel [open $::env(HANDOFF_CLOCKS)]
  while {[gets $channel line] >= 0} {
    lassign $line clock reference early late mean
    set arrival($clock,early) $early
    set arrival($clock,late)  $late
  }
  close $channel

  # Constraints at the pins, which the flat run at the pins reads too
  set sdc $stage_dir/outside_$corner.sdc
  set channel [open $sdc w]
  puts $channel "create_clock -name clk      -period 709  \[get_ports clk\]"
  puts $channel "create_clock -name ring_clk -period 4000 \[get_ports ring_clk\]"
  puts $channel "set_clock_uncertainty -setup 20 \[get_clocks {clk ring_clk}\]"
  puts $channel "set_clock_uncertainty -hold  8  \[get_clocks {clk ring_clk}\]"
  puts $channel "set_propagated_clock \[all_clocks\]"
  puts $channel "set_case_analysis 0 \[get_ports {scan_en test_mode}\]"

  # The model's arcs count from its clock pin and hold its own clock
  # tree, which the timer adds only to a propagated clock. The clock
  # pins get no driver, since the reference arrivals have none either.
  puts $channel "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]"
  puts $channel "set_load 5 \[all_outputs\]"

  # The model's delay arcs are written without the block's derates and
  # its checks with them, so the outside derates the delays as the chip
  # does every cell
  foreach kind {cell_delay net_delay} {
    puts $channel "set_timing_derate -early 0.95 -$kind"
    puts $channel "set_timing_derate -late  1.05 -$kind"
  }

  # Budgets of the functional constraints, in ps
  set fabric_outputs {fab*_valid fab*_data* fab*_parity* fab*_slot_valid* fab*_sop* fab*_eop* fab*_link* fab*_ready}
  foreach {clock ports direction budget} [list \
      clk      {pcs* fab*_credit} input  250 \
      clk      tx*                output 320 \
      clk      $fabric_outputs    output 390 \
      ring_clk ring_in*           input  1600 \
      ring_clk ring_out*          output 1600] {
    set early $arrival($clock,early)
    set late  $arrival($clock,late)
    if {$direction eq "input"} {
      puts $channel [format "set_input_delay -clock %s -max %.3f \[get_ports {%s}\]" $clock [expr {$budget + $late}] $ports]
      puts $channel [format "set_input_delay -clock %s -min %.3f \[get_ports {%s}\]" $clock $early $ports]
    } else {
      puts $channel [format "set_output_delay -clock %s -max %.3f \[get_ports {%s}\]" $clock [expr {$budget - $early}] $ports]
      puts $channel [format "set_output_delay -clock %s -min %.3f \[get_ports {%s}\]" $clock [expr {-$late}] $ports]
    }
  }
  close $channel
  read_sdc $sdc

  set failed [write_port_slacks $::env(HANDOFF_REPORT) \
    "Port slack of [file tail $::env(HANDOFF_LIB)] in a wrapper, $corner corner, mode func"]
  exit $failed
}

# ======================================================================
# Flat timing at the ports
# ======================================================================

if {$step eq "flat"} {
  source scripts/flat_load.tcl
  if {[info exists ::env(HANDOFF_CLOCKS)]} { write_clock_references $::env(HANDOFF_CLOCKS) }
  set failed [write_port_slacks $::env(HANDOFF_REPORT) \
    "Flat port slack, $corner corner, mode func, $unannotated unannotated and $partial partly annotated drivers, from [join $inputs {, }]"]
  exit $failed
}

puts "handoff: unknown step $step"
exit 1
