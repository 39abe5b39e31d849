set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
# A derived level names its folder of flow/, whose settings follow and override the released ones.
if {[info exists ::env(FLOW_LEVEL)]} {
  source flow/$::env(FLOW_LEVEL)/settings.tcl
}
source flow/dont_use.tcl
if {$kit_update_folder eq ""} {
  set liberty_folder ""
  set layer_rc $platform/setRC.tcl
  set extraction_rules $platform/rcx_patterns.rules
} else {
  set liberty_folder $kit_update_folder/lib
  set layer_rc $kit_update_folder/setRC.tcl
  set extraction_rules $kit_update_folder/rcx_patterns.rules
}
set_thread_count $threads

# HOLD REPAIR
# A hook of the layout tool may replace this with its own variant.
proc repair_hold {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# LIBRARIES
proc read_libraries {} {
  global platform macro_masters liberty_folder
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      set file asap7sc7p5t_[format $group $vt]
      if {$liberty_folder eq ""} {
        read_liberty $platform/lib/NLDM/$file
      } else {
        read_liberty $liberty_folder/[file rootname [file rootname $file]].lib
      }
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# STAGES
proc stage_database {stage} {
  global build_root
  return $build_root/$stage/$stage.odb
}

proc load_stage {stage} {
  global sdc dont_use_cells layer_rc
  read_libraries
  read_db [stage_database $stage]
  read_sdc $sdc
  source $layer_rc
  set_dont_use [concat $dont_use_cells [kit_update_banned_cells]]
}

proc save_stage {stage} {
  global build_root
  file mkdir $build_root/$stage
  write_db [stage_database $stage]
}

# QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# CLOCK DOMAINS
# Follows a clock pin back through buffers, inverters and clock gates to the clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops, their clock ports, and the two stages of every synchronizer. A first stage loads a flop
# of the other clock, or an asynchronous input, through wires, buffers or inverters alone; its
# second stage loads the first.
proc flop_domains {} {
  set domains {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm D] eq "NULL"} {
      continue
    }
    dict set domains [$inst getName] [clock_port $clock]
  }
  return $domains
}

proc buffered_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [list inst [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc synchronizer_stages {domains} {
  global asynchronous_inputs
  set first {}
  dict for {name clock} $domains {
    lassign [buffered_source [[[block] findInst $name] findITerm D]] kind source
    if {($kind eq "port" && $source in $asynchronous_inputs)
        || ($kind eq "inst" && [dict exists $domains $source] && [dict get $domains $source] ne $clock)} {
      dict set first $name 1
    }
  }
  set stages [dict keys $first]
  dict for {name clock} $domains {
    lassign [buffered_source [[[block] findInst $name] findITerm D]] kind source
    if {$kind eq "inst" && [dict exists $first $source]} {
      lappend stages $name
    }
  }
  return [lsort -unique $stages]
}
