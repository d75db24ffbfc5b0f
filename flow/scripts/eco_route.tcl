# Incremental routing shared by the ECO stages

# Net signatures
# A net whose pins change, or whose cells move or change size, loses its
# detailed wires and is routed again; every other wire stays as it is.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Placed cells are locked while the ECO's own cells are legalized.
proc lock_placed {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  return $placed
}

proc unlock {placed} {
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
}

proc drop_changed_wires {before} {
  set block [ord::get_db_block]
  set rerouted {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $name
    }
  }
  puts "nets routed again: [llength $rerouted]"
  return $rerouted
}

# Clock rules lifted for the router
# The tree's root nets carry a rule with double spacing (36 nm on M1 and M2).
# The first route left their pin vias 18 to 27 nm from the rails, which the
# deck allows, but a router that reads those wires back checks them against
# the rule. On run R2's database that gave 222 of 230 violations all over the
# die, and the repair around one of them ended in DRT-1231 on a flop's SI pin.
# The rules are taken off the nets whose wires stay for the ECO route, and
# put back afterwards. A net routed again keeps its rule.
#
# A clean ECO route settles within a few iterations, and 20 bound a stuck one.
# The router keeps its own copy of the design between calls in one session,
# and after an error that copy is half torn up, so a failed route is not
# tried again.
proc route_eco {stage rerouted} {
  set block [ord::get_db_block]
  set clock_rules {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $rerouted} {
      lappend clock_rules $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  puts "nets routed without their rule: [expr {[llength $clock_rules] / 2}]"

  set failed [catch {detailed_route -verbose 1 -droute_end_iter 20 \
    -output_drc $::reports/$stage.drc.rpt} message]
  foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
  }
  set violations [expr {$failed ? -1 : [drt::detailed_route_num_drvs]}]
  if {$failed || $violations > 0 || ![design_is_routed -verbose]} {
    write_db $::build/$stage-failed.odb
    error [expr {$failed ? $message : "the $stage ECO left $violations routing violations or unrouted nets"}]
  }
}
