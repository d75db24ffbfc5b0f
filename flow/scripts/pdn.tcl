source [file dirname [info script]]/stage.tcl
load_stage 2_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2, straps on M5 and M6 every 5.4 um, and M7 straps every
# 10.8 um as the block's supply pins, so that a chip grid on M8 and above can
# reach them. The M7 straps take 14 of every 169 tracks. The V6 cuts are set
# 78 nm apart, since pdngen's default of 34 nm breaks the deck's cut spacing.
# The M5 offset of 1.9 um puts two straps of each net over every regfile and
# the pilot table. At the kit's 0.3 um lane 0's regfiles got one each, and with
# the supply entering on M7 they had the worst drop of the block.
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.9
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grids
# The M5 straps run on over the macros and take their M4 supply stripes.
define_pdn_grid -name macros -voltage_domains Core -macro \
  -cells {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32} \
  -orient {R0 MY MX R180} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# M5 straps over the macros
# A strap counts for a macro when it lies within the macro's width and covers
# nine tenths of its height or more, since the straps end short of the core's
# top edge. Every regfile and the pilot table must have two of each net.
set block [ord::get_db_block]
set strap_layer [[ord::get_db_tech] findLayer M5]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $strap_layer && [$box getDY] > [$box getDX]} {
        dict lappend straps $net $box
      }
    }
  }
}

set report [open $reports/pdn.straps.rpt w]
puts $report [format "%-36s %-18s %4s %4s" macro master VDD VSS]
set short {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bounds [$inst getBBox]
  set counts {}
  foreach net {VDD VSS} {
    set count 0
    foreach box [dict get $straps $net] {
      set overlap [expr {min([$box yMax], [$bounds yMax]) - max([$box yMin], [$bounds yMin])}]
      if {[$box xMin] >= [$bounds xMin] && [$box xMax] <= [$bounds xMax]
          && $overlap >= 0.9 * [$bounds getDY]} {
        incr count
      }
    }
    lappend counts $count
    if {$count < 2 && $master in {fakeregfile_64x64 fakeram7_256x32}} {
      lappend short "[$inst getName] $net $count"
    }
  }
  puts $report [format "%-36s %-18s %4d %4d" [$inst getName] $master {*}$counts]
}
close $report
puts [exec cat $reports/pdn.straps.rpt]
if {[llength $short]} {
  error "fewer than two M5 straps over: [join $short {, }]"
}

report_stage pdn
save_stage 2_pdn
