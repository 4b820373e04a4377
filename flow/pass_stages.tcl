# Pass-through stages

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Flops on a net
# One buffer or inverter in between is looked through.
proc flops_on {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "load" && [$iterm isOutputSignal]} {
      continue
    }
    if {$direction eq "driver" && ![$iterm isOutputSignal]} {
      continue
    }
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$other isOutputSignal] == ($direction eq "driver")} {
          continue
        }
        foreach far [$next getITerms] {
          if {[is_flop [$far getInst]] && [$far isOutputSignal] == ($direction eq "driver")} {
            lappend found [$far getInst]
          }
        }
      }
    }
  }
  return $found
}

# Find the stage flops
# Stage 1 loads the dma_in ports and stage 2 drives the dma_out ports.
proc pass_stages {} {
  set stage1 {}
  set stage2 {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match dma_in* [$bterm getName]]} {
      lappend stage1 {*}[flops_on [$bterm getNet] load]
    } elseif {[string match dma_out* [$bterm getName]]} {
      lappend stage2 {*}[flops_on [$bterm getNet] driver]
    }
  }
  return [list [lsort -unique $stage1] [lsort -unique $stage2]]
}

# Height of a stage region
# The stage fills its share of the channel's width, two rows added, at most a third of the core.
proc stage_height {insts width core_height} {
  set height [expr {[area_of $insts] / $::env(PASS_REGION_FILL) / $width}]
  return [expr {min($core_height / 3.0, ceil($height / 0.27 + 2) * 0.27)}]
}
