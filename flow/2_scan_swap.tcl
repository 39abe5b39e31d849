source flow/common.tcl
load_stage floorplan

# SCAN FLOPS
# Every flop but the synchronizer stages becomes its scan twin of the same drive and threshold.
# The scan flops keep the QN output, so the swap leaves the function alone with SE low.
set domains [flop_domains]
set synchronizers [synchronizer_stages $domains]
set scan_enable [[block] findNet scan_en]
set swapped 0
set kept {}
dict for {name clock} $domains {
  set inst [[block] findInst $name]
  set master [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $scan_swap {
    if {[string match $plain* $master]} {
      set twin [[ord::get_db] findMaster [string map [list $plain $scan] $master]]
    }
  }
  if {$name in $synchronizers || $twin eq "" || $twin eq "NULL"} {
    lappend kept "$name $master $clock"
    continue
  }
  # The twin has more pins, so it replaces the flop as a new instance under the same name.
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create [block] $twin $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept"
foreach line $kept {
  puts "  kept: $line"
}
file mkdir $build_root/scan_swap
set report [open $build_root/scan_swap/kept_flops.txt w]
puts $report [join $kept \n]
close $report

save_stage scan_swap
