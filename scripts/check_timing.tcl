set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef

# One corner a session, as sign-off times them
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib
read_def $::env(DEF)

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set passed 0
set failed 0
proc check {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# CLOCK TREES
# A register's arrival is taken midway between its early and late arrival, so that the 5%
# derates do not count as skew. Macros are listed apart, since they have no skew target.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
# The port registers are clocked ahead of the others on purpose, so they are listed apart too.
# FLOW_CONFIG lists the layout settings in the order that they are read; the last one holds.
set port_registers [lindex [split [exec sed -n {s/^export PORT_REGISTERS = //p} {*}$::env(FLOW_CONFIG)] \n] end]
set skew_target 30.0
set insertion_target 300.0
foreach clock {clk ring_clk} {
  set registers {}
  set macros {}
  set ports {}
  set latest 0.0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      check "$clock arrival" 0 "no arrival at [get_full_name $pin]"
      continue
    }
    set cell_name [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell_name]} continue
    set latest [expr {max($latest, $late)}]
    if {$cell_name in $macro_masters} {
      lappend macros [list [expr {($late + $early) / 2}] [get_full_name $pin]]
    } elseif {[regexp $port_registers [get_full_name [$pin instance]]]} {
      lappend ports [expr {($late + $early) / 2}]
    } else {
      lappend registers [list [expr {($late + $early) / 2}] [get_full_name $pin]]
    }
  }
  if {[llength $registers] == 0} {
    check "$clock tree" 0 "no register on $clock"
    continue
  }
  set registers [lsort -real -index 0 $registers]
  lassign [lindex $registers 0] first first_pin
  lassign [lindex $registers end] last last_pin
  set skew [expr {$last - $first}]
  set detail [format "%.1f ps over %d registers at %s, from %s (%.1f) to %s (%.1f)" \
    $skew [llength $registers] $corner $first_pin $first $last_pin $last]
  if {$clock eq "clk"} {
    check "$clock skew" [expr {$skew <= $skew_target}] "$detail, target $skew_target"
    if {$corner eq "slow"} {
      check "$clock insertion" [expr {$latest <= $insertion_target}] \
        [format "%.1f ps at the latest sink, target under %.0f" $latest $insertion_target]
    }
  } else {
    puts "INFO $clock skew: $detail"
    puts [format "INFO $clock insertion: %.1f ps at the latest sink" $latest]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $registers {lindex $item 0}]] / [llength $registers]}]
  if {[llength $ports] > 0} {
    set ports [lsort -real $ports]
    puts [format "INFO $clock port registers: %d, %.1f to %.1f ps from the register mean" [llength $ports] \
      [expr {[lindex $ports 0] - $mean}] [expr {[lindex $ports end] - $mean}]]
  }
  foreach item [lsort -real -index 0 $macros] {
    lassign $item arrival pin
    puts [format "INFO $clock macro %s: %.1f ps, %+.1f from the register mean" $pin $arrival [expr {$arrival - $mean}]]
  }

  # CLOCK LEADS
  # Every SRAM clock pin is clocked ahead of the registers' mean for the hold of its inputs, by
  # at least 30 ps at SS and 20 ps at FF, and every port register ahead of it at both corners.
  if {$clock eq "clk"} {
    set least [expr {$corner eq "slow" ? 30.0 : 20.0}]
    set leads [lsort -real [lmap item $macros {expr {$mean - [lindex $item 0]}}]]
    set macro_count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        incr macro_count
      }
    }
    check "SRAM leads" [expr {[llength $leads] > 0 && [llength $leads] == $macro_count && [lindex $leads 0] >= $least}] \
      [format "%d of %d macros, %.1f to %.1f ps ahead of the register mean at %s, target at least %.0f" [llength $leads] \
        $macro_count [lindex $leads 0] [lindex $leads end] $corner $least]
    set port_leads [lsort -real [lmap arrival $ports {expr {$mean - $arrival}}]]
    check "port register leads" [expr {[llength $port_leads] > 0 && [lindex $port_leads 0] > 0}] \
      [format "%d port registers, %.1f to %.1f ps ahead of the register mean at %s, target above 0" [llength $port_leads] \
        [lindex $port_leads 0] [lindex $port_leads end] $corner]
  }
}

# The worst path of each path group is found, and the worst of all is the first after sorting by
# slack; the layout tool also times recovery checks, in a group of their own.

# CLOCK GATES
# Each gate's enable keeps 100 ps of setup slack at the slow corner, because the gate is
# clocked ahead of its registers by its own delay and the branch below it.
if {$corner eq "slow"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA"]
  set paths [find_timing_paths -to $enables -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $gates] == 0 || [llength $paths] == 0} {
    check "gating" 0 "[llength $gates] clock gates, [llength $paths] enable paths"
  } else {
    set path [lindex $paths 0]
    check "gating" [expr {[get_property $path slack] >= 100.0}] [format "%d gates, worst enable slack %.1f ps, from %s to %s, target at least 100" \
      [llength $gates] [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# BANK CHOICE FLAGS
# Every path from a tracker expired or full flag keeps 120 ps of setup slack at the slow
# corner, for the spare gates of late change 1.
if {$corner eq "slow"} {
  set flags [get_cells -quiet {u_tracker.expired_q* u_tracker.full_q*}]
  set paths [find_timing_paths -from $flags -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $flags] != 12 || [llength $paths] == 0} {
    check "flag paths" 0 "[llength $flags] flag registers, [llength $paths] paths"
  } else {
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    check "flag paths" [expr {$slack >= 120.0}] [format "worst %.1f ps, from %s to %s, target at least 120" \
      $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set tracker [get_cells -filter "ref_name =~ SDFH*" {u_tracker.*}]
    set loop [lindex [find_timing_paths -from $flags -to $tracker -path_delay max -sort_by_slack] 0]
    puts [format "INFO flag loop: %.1f ps, from %s to %s" [get_property $loop slack] \
      [get_full_name [get_property $loop startpoint]] [get_full_name [get_property $loop endpoint]]]
    report_checks -from $flags -path_delay max -fields {fanout cap slew} -digits 1
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
