set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFERS BY ENDPOINT
# A hold buffer is counted at the pins that its chain of hold buffers ends at. A chain that ends
# at pins of several classes counts once, in the first class of the list below that it reaches.
proc ends_of {net} {
  set ends {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match hold* [$inst getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend ends {*}[ends_of [$out getNet]]
        }
      }
    } else {
      lappend ends $term
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends $bterm
  }
  return $ends
}

proc class_of {term} {
  if {[catch {$term getInst} inst] || $inst eq ""} {
    return "output port"
  }
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate enable"
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    if {$pin eq "SI"} {
      return "scan input"
    }
    if {$pin eq "SE"} {
      return "scan enable"
    }
    if {[regexp {^u_write_in\.in_(addr|data|valid)} $name] || [regexp {^u_tracker\.request} $name]} {
      return "port register"
    }
    if {[regexp {^g_bank} $name]} {
      return "bank flop"
    }
    return "other flop"
  }
  return "other"
}

set order {"SRAM input" "port register" "scan input" "scan enable" "clock gate enable" "bank flop" "other flop" "output port" "other"}
foreach class $order {
  set count($class) 0
}
set total 0
set area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set classes {}
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      foreach end [ends_of [$out getNet]] {
        lappend classes [class_of $end]
      }
    }
  }
  foreach class $order {
    if {$class in $classes} {
      incr count($class)
      break
    }
  }
}
puts [format "hold buffers: %d, %.1f um2" $total $area]
foreach class $order {
  puts [format "  ending at %-18s %d" "$class:" $count($class)]
}
