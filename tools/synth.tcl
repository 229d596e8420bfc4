# ----------------------------------------------------------------------
# synth.tcl
# Synthesis script for gatesyn, partitions and top
# ----------------------------------------------------------------------

lassign $argv top netlist sdc report_dir reset
set words [lrange $argv 5 end]

# Timing views among the sources are hardened partitions, kept as boxes
set blocks  [lsearch -all -inline -glob $words *.lib]
set sources [lsearch -all -inline -not -glob $words *.lib]

set_thread_count 4

# ======================================================================
# Libraries, slow corner
# ======================================================================

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef

foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}

# Macros come last because the first library sets the time unit
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach block $blocks {
  read_liberty $block
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# DFFHQx4 has no scan twin, and scan flops are swapped in after the
# floorplan, so both stay out of the netlist. FAx1 comes in one drive
# only, which repair cannot size, and its sum output is slow, so adders
# are built from simple gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4* SDF* ICG*}

# ======================================================================
# Registers
# ======================================================================

# Registers are kept as written, in their own polarity, so that the
# sign-off RTL check and the equivalence check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {*}$reset

# ======================================================================
# Read and constrain
# ======================================================================

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# ======================================================================
# Build
# ======================================================================

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort high -stages $report_dir/stages
write_netlist $netlist

report_results               > $report_dir/synth.results.rpt
report_cell_usage            > $report_dir/synth.cells.rpt
report_checks -path_count 20 > $report_dir/synth.paths.rpt
