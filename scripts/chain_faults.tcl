set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram_256x128"}]
read_lef $platform/lef/$sram_macro.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set db [ord::get_db]

# The flop named in FLOP, as the chain view spells it, is where each fault goes in.
set flop ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $::env(FLOP)} {
    set flop $inst
  }
}
if {$flop eq ""} {
  utl::error FLW 985 "no instance $::env(FLOP) in $::env(DEF)"
}
set scan_input [$flop findITerm SI]
set chain_net [$scan_input getNet]

proc new_cell {master name} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation {*}[$::flop getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

switch $::env(FAULT) {
  tied_input {
    # The flop's SI from a tie cell, so that it leaves the chain.
    set tie [new_cell TIELOx1_ASAP7_75t_R fault_tie]
    set net [new_net fault_tie_net]
    [$tie findITerm L] connect $net
    $scan_input disconnect
    $scan_input connect $net
  }
  loop {
    # Two new scan flops beside the flop, each shifting into the other.
    set first [new_cell SDFHx1_ASAP7_75t_R fault_loop_first]
    set second [new_cell SDFHx1_ASAP7_75t_R fault_loop_second]
    set first_out [new_net fault_loop_first_out]
    set second_out [new_net fault_loop_second_out]
    foreach inst [list $first $second] out [list $first_out $second_out] in [list $second_out $first_out] {
      [$inst findITerm CLK] connect [[$flop findITerm CLK] getNet]
      [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
      [$inst findITerm QN] connect $out
      [$inst findITerm SI] connect $in
    }
  }
  unknown_cell {
    # An AND gate between the flop and the one before it.
    set gate [new_cell AND2x2_ASAP7_75t_R fault_and]
    set net [new_net fault_and_out]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $chain_net
    [$gate findITerm Y] connect $net
    $scan_input disconnect
    $scan_input connect $net
  }
  open_end {
    # scan_out[3] taken from the flop, so that its chain's last flop reaches no port.
    set port [$block findBTerm "scan_out\[3\]"]
    set driver ""
    foreach term [[$port getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
    } else {
      set input $port
    }
    $input disconnect
    $input connect [[$flop findITerm QN] getNet]
  }
  default {
    utl::error FLW 986 "unknown fault $::env(FAULT)"
  }
}

write_def $::env(OUT)
utl::info FLW 987 "$::env(FAULT) at $::env(FLOP) written to $::env(OUT)"
