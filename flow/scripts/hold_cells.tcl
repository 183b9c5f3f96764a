# Hold delay cells of both levels

# Name patterns of the cells that the flow inserts to repair hold, with the step that inserts each:
# repair_timing -hold at both levels, the delay cells beside the partition's key-stage registers
# (flow/mat_stage/cts.tcl, prefix vector_hold) and those before the partition's outputs
# (flow/mat_stage/eco.tcl, prefix output_hold). A new hold insertion step adds its prefix here.
set hold_cell_kinds {
  repair_timing {^hold[0-9]+$}
  vector_hold   {^vector_hold_[0-9]+$}
  output_hold   {^output_hold_[0-9]+$}
}

# Kind of hold cell that an instance name shows, or "" for any other cell. A name that holds
# "hold" and matches no pattern is an error, since it would drop out of every count.
proc hold_cell_kind {name} {
  foreach {kind pattern} $::hold_cell_kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  if {[string match -nocase *hold* $name]} {
    error "hold cell count: $name holds 'hold' but matches no hold insertion step's pattern"
  }
  return ""
}

# Hold cells and standard-cell area of a block: a dict with the count and area of each kind, and
# the totals under "all" and "cells". Fillers, tap cells and macros are left out of the area.
proc hold_cell_share {block} {
  set units [$block getDbUnitsPerMicron]
  set share [dict create cells 0.0 all {0 0.0}]
  foreach {kind pattern} $::hold_cell_kinds {
    dict set share $kind {0 0.0}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict set share cells [expr {[dict get $share cells] + $area}]
    set kind [hold_cell_kind [$inst getName]]
    if {$kind eq ""} {
      continue
    }
    foreach key [list $kind all] {
      lassign [dict get $share $key] count total
      dict set share $key [list [expr {$count + 1}] [expr {$total + $area}]]
    }
  }
  return $share
}
