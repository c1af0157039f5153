# SCAN ORDER BY CLOCK BRANCH
# Once the tree stands, each chain is stitched again in the order in which a walk of the tree
# meets its flops, so that a shift step stays under one leaf where it can and otherwise goes
# to a sibling branch. The flops of each chain stay the same, its first and last flops stay
# those of the first stitching, and a synchronizer's second stage still follows its first.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Leaf order: a depth-first walk from the clock ports through buffers and gates.
set rank {}
set next_rank 0
foreach port {clk ring_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    dict set rank [$net getName] $next_rank
    incr next_rank
    set children {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|ICG|CKINV|INV)} $master]} continue
      if {[string match ICG* $master] && [[$term getMTerm] getName] ne "CLK"} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [$inst getLocation] x y
          lappend children [list $x $y [$out getNet]]
        }
      }
    }
    foreach child [lsort -integer -decreasing -index 0 $children] {
      lappend pending [lindex $child 2]
    }
  }
}

# Chains as they stand, from each scan input port.
set successor {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    utl::error FLW 970 "scan input of [$inst getName] comes from no flop or port"
  }
  lassign $source kind from
  dict set successor [$from getName] $inst
}

set chains 0
set moved 0
while {[dict exists $successor "scan_in\[$chains\]"]} {
  set members {}
  set inst [dict get $successor "scan_in\[$chains\]"]
  while {1} {
    lappend members $inst
    if {![dict exists $successor [$inst getName]]} break
    set inst [dict get $successor [$inst getName]]
  }

  # Units: a flop, or a synchronizer's two stages, whose first stage drives the second's D.
  set units {}
  set index 0
  while {$index < [llength $members]} {
    set first [lindex $members $index]
    set unit [list $first]
    set second [lindex $members [expr {$index + 1}]]
    if {$second ne ""} {
      set d_source [scan_source [[$second findITerm D] getNet]]
      if {[lindex $d_source 1] eq $first} {
        lappend unit $second
        incr index
      }
    }
    incr index
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    lassign [[lindex $unit 0] getLocation] x y
    lappend units [list [dict get $rank [$leaf getName]] $y $x $unit]
  }
  # The first and last units stay those of the first stitching, so that the paths from scan_in
  # and to scan_out keep their length.
  set middle [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lrange $units 1 end-1]]]]
  set ordered [concat [list [lindex $units 0]] $middle [list [lindex $units end]]]

  # Stitching again
  # The chain keeps its port buffers: it starts on the net that fed its first scan input and
  # ends on the input of the buffer that drives its scan output.
  set previous [[[lindex $members 0] findITerm SI] getNet]
  foreach unit $ordered {
    foreach inst [lindex $unit 3] {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne $previous} {
        $pin disconnect
        $pin connect $previous
        incr moved
      }
      set previous [[$inst findITerm QN] getNet]
    }
  }
  set port [$block findBTerm "scan_out\[$chains\]"]
  set end [net_driver [$port getNet]]
  if {$end ne "" && [regexp {^(BUF|HB)} [[[$end getInst] getMaster] getName]]} {
    set input [[$end getInst] findITerm A]
    if {[$input getNet] ne $previous} {
      $input disconnect
      $input connect $previous
    }
  } elseif {[$port getNet] ne $previous} {
    $port disconnect
    $port connect $previous
  }
  utl::info FLW 971 "scan chain $chains: [llength $members] flops in [llength $units] units, by clock branch"
  incr chains
}
utl::info FLW 972 "stitched $chains chains again by clock branch, $moved scan inputs moved"

# Buffers and inverters that fed only scan inputs may now drive nothing.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set out ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set out [$term getNet]
      }
    }
    if {$out eq "" || $out eq "NULL"} continue
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      set removed 1
    }
  }
}
