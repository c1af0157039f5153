set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set domain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domain $inst [clock_source [[$inst findITerm CLK] getNet]]
  }
}

# SYNCHRONIZER FIRST STAGES
# A chain must leave a synchronizer's first stage straight into its own second stage, so that
# the first stage feeds nothing else. A first stage is a scan flop whose D comes, through
# buffers and inverters alone, from a flop of the other clock domain.
proc through_buffers {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  return $driver
}

set second_stage {}
dict for {inst clock} $domain {
  set source [through_buffers [[$inst findITerm D] getNet]]
  if {$source eq ""} continue
  set source_inst [$source getInst]
  set source_clock [$source_inst findITerm CLK]
  if {$source_clock eq "NULL" || [$source_clock getNet] eq "NULL"} continue
  if {[clock_source [$source_clock getNet]] in [list $clock ""]} continue
  set out [[$inst findITerm QN] getNet]
  foreach other [dict keys $domain] {
    if {$other eq $inst} continue
    set feed [through_buffers [[$other findITerm D] getNet]]
    if {$feed ne "" && [$feed getInst] eq $inst} {
      dict set second_stage $inst $other
    }
  }
}

# CHAIN ORDER
# The main clock's flops are cut into vertical stripes of equal count, one chain each. A chain
# climbs the west half of its stripe and comes back down the east half, so it starts and ends
# near the scan pins on the south edge. A second stage travels with its first stage.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Flops of one clock gate follow each other, so that few shift paths cross between branches
# of the tree, whose clocks differ by their derates as well as their skew and would each need
# hold buffers. Within a half, gates follow their flops' mean height.
proc grouped {units decreasing} {
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 3] $unit
  }
  set keyed {}
  dict for {gate members} $groups {
    set height [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 2}]] / double([llength $members])}]
    lappend keyed [list $height $gate $members]
  }
  set direction [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set ordered {}
  foreach group [lsort $direction -real -index 0 $keyed] {
    lappend ordered {*}[lsort $direction -real -index 2 [lindex $group 2]]
  }
  return $ordered
}

proc chain_order {units chains} {
  set units [lsort -real -index 1 $units]
  set count [llength $units]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $units [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set stripe [lsort -real -index 1 $stripe]
    set half [expr {[llength $stripe] / 2}]
    set west [grouped [lrange $stripe 0 [expr {$half - 1}]] 0]
    set east [grouped [lrange $stripe $half end] 1]
    set members {}
    foreach unit [concat $west $east] {
      lappend members {*}[lindex $unit 0]
    }
    lappend order $members
  }
  return $order
}

set in_pairs [dict values $second_stage]
set units {clk {} ring_clk {}}
dict for {inst clock} $domain {
  if {$inst in $in_pairs} continue
  if {$clock ni {clk ring_clk}} {
    utl::error FLW 930 "scan flop [$inst getName] is clocked from '$clock'"
  }
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  set gate ""
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [[$driver getInst] getName]
  }
  dict lappend units $clock [list $members {*}[location $inst] $gate]
}
set chains [concat [chain_order [dict get $units clk] $::env(MAIN_SCAN_CHAINS)] [chain_order [dict get $units ring_clk] 1]]

# STITCHING
proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

set index 0
foreach members $chains {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $members {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $block $inst]
  }

  # The scan output was tied low until now.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set tie [driver_of $old]
    if {$tie ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
  utl::info FLW 931 "scan chain $index: [llength $members] flops"
  incr index
}
