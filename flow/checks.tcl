set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc microns {dbu values} {
  return [lmap value $values {format %.3f [expr {$value / double($dbu)}]}]
}

# constraints that match nothing
# The stage's own SDC was written after the first reading and has lost such
# names, so the functional constraints are read once more here. Warnings that
# the second reading gives for delays it replaces are not counted.
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(FUNCTIONAL_SDC)} message]
set messages [sta::redirect_string_end]
if {$read_failed} {
  lappend failures "constraints: $message"
}
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|is empty} $line]} {
    lappend failures "constraints: [string trim $line]"
  }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [split [string trim [sta::redirect_string_end]] "\n"]
if {[llength $messages] > 0} {
  set endpoints [lmap line [lrange $messages 1 20] {string trim $line}]
  lappend failures "endpoints: [string trim [lindex $messages 0]] [join $endpoints {, }]"
}

# unclocked registers
# A register or macro clock pin behind a gate whose enable is a constant has
# no clock for the timer, and its checks are lost without an unconstrained
# endpoint when its data pins are tied.
sta::redirect_string_begin
check_setup -verbose -no_clock
set messages [split [string trim [sta::redirect_string_end]] "\n"]
if {[llength $messages] > 0} {
  set pins [lmap line [lrange $messages 1 20] {string trim $line}]
  lappend failures "clocks: [string trim [lindex $messages 0]] [join $pins {, }]"
}

# macros
# Each macro must be fixed, on the manufacturing grid, inside the core, clear
# of the others and upright or mirrored only.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend failures "macros: none in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} {
    lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macros: $name at ([microns $dbu [list $x $y]]) is off the [microns $dbu $grid] um grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macros: $name ([microns $dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]) leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macros: $name is turned ([$inst getOrient])"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  foreach other [lrange $macros [expr {$first + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros: [[lindex $macros $first] getName] overlaps [$other getName]"
    }
  }
}

# supply pins
# Every supply pin must be on a net of its own kind. A macro's pins must also
# reach the grid, through vias of its net inside the macro's outline.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $kind} {
      incr unconnected
      if {$unconnected <= 20} {
        lappend failures "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 20} {
  lappend failures "supplies: [expr {$unconnected - 20}] more pins not on a supply net"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set vias {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] == $net} {
        incr pins
      }
    }
    if {$pins == 0} {
      continue
    }
    set reached 0
    foreach via $vias {
      lassign $via x0 y0 x1 y1
      if {$x0 >= [$box xMin] && $y0 >= [$box yMin] && $x1 <= [$box xMax] && $y1 <= [$box yMax]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend failures "supplies: [$inst getName] has no via of [$net getName] over it"
    }
  }
}

set report [open $::env(REPORTS_DIR)/3_checks.rpt w]
puts $report "macros [llength $macros], supply pins off their nets $unconnected"
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check: $failure"
  }
  utl::error FLW 931 "[llength $failures] failed checks after global placement, listed in 3_checks.rpt"
}
puts "check: constraints, endpoints, clocks, [llength $macros] macros and supply pins pass"
