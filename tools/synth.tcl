lassign $argv netlist stages reports sdc
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count 5

# LIBRARIES
# Standard cells at SS first, since the first library sets the units (ps, fF); the macros' typical views last.
# A level on the kit update names the update's folder, whose Liberty and layer RC replace the kit's.
set kit_folder ""
if {[info exists env(SYNTH_KIT_FOLDER)]} {
  set kit_folder $env(SYNTH_KIT_FOLDER)
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    set file asap7sc7p5t_[format $group $vt]
    if {$kit_folder eq ""} {
      read_liberty $platform/lib/NLDM/$file
    } else {
      read_liberty $kit_folder/lib/[file rootname [file rootname $file]].lib
    }
  }
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {$kit_folder eq ""} {
  flow_source $platform/setRC.tcl
} else {
  flow_source $kit_folder/setRC.tcl
}

# CELLS
# The Q-output flops have no scan twin (the scan flops have QN only), the scan flops come in after the
# floorplan, and the later kit update bans SLVT sequential cells and the smallest drive of each SLVT family.
source [file join [file dirname [info script]] .. flow dont_use.tcl]
set_dont_use [concat {DFFHQx4_* DFFLQx4_* SDF*} [kit_update_banned_cells]]

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top ufd_engine {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates come from the clock_gate wrapper, always-enabled ones included.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $stages

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
