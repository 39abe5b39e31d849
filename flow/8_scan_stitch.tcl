source flow/common.tcl
load_stage global_place

# ORDER BY LOCATION
# Flops are taken along a serpentine of horizontal bands, so that each link of a chain is short.
proc serpentine {insts} {
  global scan_band
  set band [database_units $scan_band]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set domains [flop_domains]
set link_flops {}
set core_flops {}
dict for {name clock} $domains {
  set inst [[block] findInst $name]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  switch -- $clock {
    link_clk { lappend link_flops $inst }
    core_clk { lappend core_flops $inst }
    default { error "scan: $name is clocked by '$clock'" }
  }
}

# CHAINS
# Chain 0 holds the link domain and chains 1 to 7 share the core domain in equal runs.
set chains [dict create $link_chain [serpentine $link_flops]]
set core_chains [expr {$scan_chains - 1}]
set ordered [serpentine $core_flops]
set length [expr {int(ceil(double([llength $ordered]) / $core_chains))}]
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  set first [expr {($chain - 1) * $length}]
  dict set chains $chain [lrange $ordered $first [expr {$first + $length - 1}]]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# The tie cells that held the scan outputs low go once nothing reads them.
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

file mkdir $build_root/scan_stitch
set report [open $build_root/scan_stitch/chains.txt w]
dict for {chain flops} $chains {
  set previous [port_net scan_in\[$chain\]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$chain [$inst getName] [dict get $domains [$inst getName]]"
  }
  set output [[block] findBTerm scan_out\[$chain\]]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  puts "chain $chain: [llength $flops] flops"
}
close $report

# SCAN ENABLE TREE
# The enable reaches every scan flop through leaf buffers for runs of flops along the serpentine,
# a middle level, and one root buffer at the port.
proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc buffer_level {loads master_name level fanout} {
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set name scan_enable_${level}_[expr {$first / $fanout}]
    set buffer [odb::dbInst_create [block] $master $name]
    $buffer setLocation {*}[centroid $group]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [block] ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set enable_pins {}
foreach inst [serpentine [concat $link_flops $core_flops]] {
  lappend enable_pins [$inst findITerm SE]
}
set leaves [buffer_level $enable_pins $scan_enable_buffer leaf $scan_enable_fanout]
set middles [buffer_level $leaves $scan_enable_root_buffer middle $scan_enable_fanout]
set root [buffer_level $middles $scan_enable_root_buffer root [llength $middles]]
[lindex $root 0] connect [port_net scan_en]
puts "scan enable: [llength $leaves] leaf and [llength $middles] middle buffers"

global_connect

save_stage scan_stitch
