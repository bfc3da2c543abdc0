set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# spare cells per cluster
set clusters {search loop config result first_west first_east last_west last_east minimum}
set spare_counts {
  a21oi_2  {30 30  4  4  0  0  0  0  0}
  o21ai_2  {32 32  4  4  0  0  0  0  0}
  nand2_2  {30 30 12  8  0  0  0  0  0}
  nor2_2   {24 24  8  8  0  0  0  0  0}
  inv_2    {34 34  8  8  0  0  0  0  0}
  xor2_2   { 4  4  2  2  0  0  0  0  0}
  xnor2_2  { 4  4  2  2  0  0  0  0  0}
  mux2_2   { 6  6 32  8  0  0  0  0  0}
  buf_4    {12 12  4  4 16 16 12 12 24}
  conb_1   { 2  2  2  2  0  0  0  0  0}
  sdfrtp_1 { 4  8 12  8  0  0  0  0  0}
  sdfstp_1 { 0  0  4  0  0  0  0  0  0}
  diode_2  {16 16  4  4  2  2  2  2  4}
}
# The groups first, last and minimum repeat the sums of lanes 0 and 47 and
# the least sum of the minimum search from beside their registers, whose
# outputs are weak: ECO 1 made in metal alone ran them 100 to 940 um to the
# search cluster and broke the slew limit. A lane's registers spread over
# some 100 um, so each lane has a group beside the west half of them and one
# beside the east half.
# registers whose mean place is each cluster's centre, by their names, and
# the half of them, by place, for a cluster that takes only one
set cluster_units {
  search     {^u_min_search\.}
  loop       {^u_loop\.}
  config     {^u_config\.}
  first_west {^u_correlator\.g_lane\[0\]\.}
  first_east {^u_correlator\.g_lane\[0\]\.}
  last_west  {^u_correlator\.g_lane\[47\]\.}
  last_east  {^u_correlator\.g_lane\[47\]\.}
  minimum    {^u_min_search\.stage_3\[(4[2-9]|5[0-9])\]}
}
set cluster_halves {first_west west first_east east last_west west last_east east}
# The repeater groups stand as near to their registers as the density
# allows, so that the weak outputs drive only a short wire to them.
set repeater_clusters {first_west first_east last_west last_east minimum}
set repeater_radius 60.0
set result_ports res_*
set search_radius 150.0
set density_limit 0.70
# Four times the cluster's area serves at a mean density of 0.45. The global
# placement spreads the logic near 0.58 around the clusters, so the windows
# grow to seven or eight times.
set window_factor 4.0
set largest_window_factor 12.0
set clock_clearance 20.0
set tie_master_name conb_1
# about 0.1 pF on a tie output, in a group some 30 um across
set loads_per_tie 40

proc master_of {kind} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
  if {$master == "NULL"} {
    utl::error FLW 951 "no cell sky130_fd_sc_hd__$kind"
  }
  return $master
}

# cluster centres
# The registers of each unit are found by their names, the result cluster by
# its ports.
set places {}
foreach {cluster pattern} $cluster_units {
  dict set places $cluster {}
}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map [list "\\" ""] [$inst getName]]
  foreach {cluster pattern} $cluster_units {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      dict lappend places $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
}
dict for {cluster half} $cluster_halves {
  set sorted [lsort -real -index 0 [dict get $places $cluster]]
  set middle [expr {[llength $sorted] / 2}]
  dict set places $cluster [expr {$half eq "west" ? [lrange $sorted 0 [expr {$middle - 1}]] : [lrange $sorted $middle end]}]
}
set result_sum {0 0 0}
foreach bterm [$block getBTerms] {
  if {[string match $result_ports [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lassign $result_sum sum_x sum_y count
      set result_sum [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
  }
}
set centres {}
foreach {cluster pattern} $cluster_units {
  set count [llength [dict get $places $cluster]]
  if {$count == 0} {
    utl::error FLW 952 "no registers $pattern for the $cluster spares"
  }
  set x [tcl::mathop::+ {*}[lmap place [dict get $places $cluster] {lindex $place 0}]]
  set y [tcl::mathop::+ {*}[lmap place [dict get $places $cluster] {lindex $place 1}]]
  set half [expr {[dict exists $cluster_halves $cluster] ? "[dict get $cluster_halves $cluster] half of " : ""}]
  dict set centres $cluster [list [expr {$x / $count}] [expr {$y / $count}] "$count registers, ${half}$pattern"]
}
lassign $result_sum x y count
if {$count == 0} {
  utl::error FLW 953 "no placed $result_ports ports for the result spares"
}
dict set centres result [list [expr {$x / $count}] [expr {$y / $count}] "$count $result_ports ports"]

# grid
# Bins of 12 sites by 2 rows from the core's corner, so that a window of whole
# bins is whole rows and sites.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set bin_x [expr {12 * $site_width}]
set bin_y [expr {2 * $row_height}]
set grid_x [$core xMin]
set grid_y [$core yMin]
set columns [expr {int(ceil(([$core xMax] - $grid_x) / double($bin_x)))}]
set lines [expr {int(ceil(([$core yMax] - $grid_y) / double($bin_y)))}]
set bin_area [expr {double($bin_x) * $bin_y}]

set grid [list $grid_x $grid_y $bin_x $bin_y $columns $lines]

# spreads a weight for each unit of area over the bins that a box covers
proc add_box {values_name grid x0 y0 x1 y1 weight} {
  upvar $values_name values
  lassign $grid grid_x grid_y bin_x bin_y columns lines
  set first_column [expr {max(0, ($x0 - $grid_x) / $bin_x)}]
  set last_column [expr {min($columns - 1, ($x1 - $grid_x) / $bin_x)}]
  set first_line [expr {max(0, ($y0 - $grid_y) / $bin_y)}]
  set last_line [expr {min($lines - 1, ($y1 - $grid_y) / $bin_y)}]
  for {set line $first_line} {$line <= $last_line} {incr line} {
    set bin_y0 [expr {$grid_y + $line * $bin_y}]
    set overlap_y [expr {min($y1, $bin_y0 + $bin_y) - max($y0, $bin_y0)}]
    if {$overlap_y <= 0} {
      continue
    }
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set bin_x0 [expr {$grid_x + $column * $bin_x}]
      set overlap_x [expr {min($x1, $bin_x0 + $bin_x) - max($x0, $bin_x0)}]
      if {$overlap_x <= 0} {
        continue
      }
      set index [expr {$line * $columns + $column}]
      lset values $index [expr {[lindex $values $index] + $weight * $overlap_x * $overlap_y}]
    }
  }
}

# demand
# RUDY spreads each net's half-perimeter wire length evenly over its pin box
# and is given as a fraction of the tracks on the routing layers.
set bottom_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set tracks_per_um 0.0
set min_pitch Inf
foreach layer [$tech getLayers] {
  if {[$layer getType] != "ROUTING" || [$layer getRoutingLevel] < $bottom_level || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitch]}]
  set min_pitch [expr {min($min_pitch, [$layer getPitch])}]
}

set demand [lrepeat [expr {$columns * $lines}] 0.0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, $min_pitch)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, $min_pitch)}]
  add_box demand $grid $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] [expr {double($width + $height) / ($width * $height)}]
}
set tracks_per_bin [expr {$tracks_per_um * $bin_area / double($dbu)}]
set demand [lmap value $demand {expr {$value / $tracks_per_bin}}]

# density
# Cell area of the global placement, macros aside, as a fraction of each bin.
set cell_area [lrepeat [expr {$columns * $lines}] 0.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  add_box cell_area $grid [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1.0
}

# usable bins
# A bin takes spares only if both of its rows cover it and it is clear of the
# macros and their halos.
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set covered [lrepeat [expr {$columns * $lines}] 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {([$box yMin] - $grid_y) / $bin_y}]
  set first_column [expr {int(ceil(([$box xMin] - $grid_x) / double($bin_x)))}]
  set last_column [expr {([$box xMax] - $grid_x) / $bin_x - 1}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set index [expr {$line * $columns + $column}]
    lset covered $index [expr {[lindex $covered $index] + 1}]
  }
}
set blocked [lmap count $covered {expr {$count < 2}}]

# marks the bins that a box touches as blocked
proc block_box {blocked_name grid x0 y0 x1 y1} {
  upvar $blocked_name blocked
  lassign $grid grid_x grid_y bin_x bin_y columns lines
  set first_column [expr {max(0, ($x0 - $grid_x) / $bin_x)}]
  set last_column [expr {min($columns - 1, ($x1 - $grid_x - 1) / $bin_x)}]
  set first_line [expr {max(0, ($y0 - $grid_y) / $bin_y)}]
  set last_line [expr {min($lines - 1, ($y1 - $grid_y - 1) / $bin_y)}]
  for {set line $first_line} {$line <= $last_line} {incr line} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      lset blocked [expr {$line * $columns + $column}] 1
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    block_box blocked $grid [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  }
}

# clock buffers
# The clock tree script puts a root buffer in the second row above each clock
# pin and the core clock's trunk buffer on the core's centre line, above the
# root. Their places follow the same rule here, with a clearance around each.
set clock_master [master_of clkbuf_16]
set clearance [expr {round($clock_clearance * $dbu)}]
set clock_places {}
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  if {$port == "NULL"} {
    utl::error FLW 957 "clock [get_name $clock] has no port"
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend clock_places [list [get_name $clock] root $x [expr {[$core yMin] + 2 * $row_height}]]
  if {[get_name $clock] == "clk_core"} {
    lappend clock_places [list [get_name $clock] trunk $x [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
}

# clock gates
# The tree builder moves each clock gate close to the centre of the registers
# that it clocks, where its branch's buffers gather, so that centre is kept
# clear as well.
foreach inst [$block getInsts] {
  if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
  }
  if {$loads > 0} {
    set x [expr {round($sum_x / $loads - [$clock_master getWidth] / 2.0)}]
    set y [expr {round($sum_y / $loads - $row_height / 2.0)}]
    lappend clock_places [list [$inst getName] gate $x $y]
  }
}

foreach place $clock_places {
  lassign $place - - x y
  block_box blocked $grid [expr {$x - $clearance}] [expr {$y - $clearance}] \
    [expr {$x + [$clock_master getWidth] + $clearance}] [expr {$y + $row_height + $clearance}]
}

# Sums over windows come from running totals, one row and column wider than
# the grid.
proc running_totals {values columns lines} {
  set totals [lrepeat [expr {($columns + 1) * ($lines + 1)}] 0.0]
  for {set line 0} {$line < $lines} {incr line} {
    set row_sum 0.0
    for {set column 0} {$column < $columns} {incr column} {
      set row_sum [expr {$row_sum + [lindex $values [expr {$line * $columns + $column}]]}]
      set below [lindex $totals [expr {$line * ($columns + 1) + $column + 1}]]
      lset totals [expr {($line + 1) * ($columns + 1) + $column + 1}] [expr {$below + $row_sum}]
    }
  }
  return $totals
}

proc window_sum {totals columns column line width height} {
  set stride [expr {$columns + 1}]
  return [expr {[lindex $totals [expr {($line + $height) * $stride + $column + $width}]]
                - [lindex $totals [expr {$line * $stride + $column + $width}]]
                - [lindex $totals [expr {($line + $height) * $stride + $column}]]
                + [lindex $totals [expr {$line * $stride + $column}]]}]
}
set demand_totals [running_totals $demand $columns $lines]
set area_totals [running_totals $cell_area $columns $lines]

# rows by height, for the orientation of each spare
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [lindex [$row getOrigin] 1] $row
}

set clock_net [[$block findBTerm clk_core] getNet]
if {$clock_net == "NULL"} {
  utl::error FLW 954 "clock port clk_core has no net"
}
set tie_master [master_of $tie_master_name]
set tie_padding [expr {2 * $site_width}]

# widths in the groups, with a free site on either side of a conb_1
set widths {}
foreach {kind counts} $spare_counts {
  set width [[master_of $kind] getWidth]
  if {$kind == $tie_master_name} {
    incr width $tie_padding
  }
  dict set widths $kind $width
}

set report_lines {}
set cluster_index 0
foreach cluster $clusters {
  lassign [dict get $centres $cluster] centre_x centre_y centre_source

  # spares of the cluster
  # The scan pins of the registers are left to the scan stitching.
  set kinds {}
  set low_loads 0
  set area 0
  foreach {kind counts} $spare_counts {
    set count [lindex $counts $cluster_index]
    set master [master_of $kind]
    dict set kinds $kind $count
    set area [expr {$area + $count * double([dict get $widths $kind]) * [$master getHeight]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" && [$mterm getName] ni {CLK RESET_B SET_B SCD SCE}} {
        incr low_loads $count
      }
    }
  }
  set ties [expr {max(1, int(ceil($low_loads / double($loads_per_tie))))}]
  set area [expr {$area + $ties * double([dict get $widths $tie_master_name]) * [$tie_master getHeight]}]

  # Each tie cell serves a group of spares. The kinds are dealt out over the
  # groups in turn, so that every group holds a mix.
  set groups [lrepeat $ties {}]
  set dealt 0
  foreach {kind count} $kinds {
    for {set number 0} {$number < $count} {incr number} {
      set group [expr {$dealt % $ties}]
      lset groups $group [concat [lindex $groups $group] [list [list $kind $number]]]
      incr dealt
    }
  }

  # window
  # Near square, in whole bins, with its centre within the search radius. The
  # logic of the global placement and the spares together must stay under
  # the density limit in it. The window starts at four times the cluster's
  # area and grows until one qualifies, and of those the one with the lowest
  # demand is taken.
  set repeaters [expr {$cluster in $repeater_clusters}]
  set radius [expr {($repeaters ? $repeater_radius : $search_radius) * $dbu}]
  set blocked_totals [running_totals $blocked $columns $lines]
  set best {}
  set least_density Inf
  for {set factor $window_factor} {$best == {} && $factor <= $largest_window_factor} {set factor [expr {$factor + 0.5}]} {
    set side [expr {sqrt($factor * $area)}]
    set height [expr {int(ceil($side / $bin_y))}]
    set width [expr {int(ceil($factor * $area / ($height * $bin_y) / $bin_x))}]
    set window_area [expr {$width * $height * $bin_area}]
    for {set line 0} {$line + $height <= $lines} {incr line} {
      set middle_y [expr {$grid_y + ($line + $height / 2.0) * $bin_y}]
      if {abs($middle_y - $centre_y) > $radius} {
        continue
      }
      for {set column 0} {$column + $width <= $columns} {incr column} {
        set middle_x [expr {$grid_x + ($column + $width / 2.0) * $bin_x}]
        set distance [expr {hypot($middle_x - $centre_x, $middle_y - $centre_y)}]
        if {$distance > $radius || [window_sum $blocked_totals $columns $column $line $width $height] > 0} {
          continue
        }
        set logic_density [expr {[window_sum $area_totals $columns $column $line $width $height] / $window_area}]
        set least_density [expr {min($least_density, $logic_density)}]
        if {$logic_density + $area / $window_area >= $density_limit} {
          continue
        }
        set window_demand [expr {[window_sum $demand_totals $columns $column $line $width $height] / ($width * $height)}]
        if {$best == {} || ($repeaters && $distance < [lindex $best 1])
            || (!$repeaters && ($window_demand < [lindex $best 0]
                || ($window_demand == [lindex $best 0] && $distance < [lindex $best 1])))} {
          set best [list $window_demand $distance $column $line $logic_density]
        }
      }
    }
  }
  if {$best == {}} {
    utl::error FLW 955 "no free window up to $largest_window_factor times the $cluster cluster's area within [expr {$radius / $dbu}] um of its centre stays under a density of $density_limit (least logic density [format %.2f $least_density])"
  }
  set factor [expr {$factor - 0.5}]
  lassign $best window_demand distance column line logic_density
  set window_x0 [expr {$grid_x + $column * $bin_x}]
  set window_y0 [expr {$grid_y + $line * $bin_y}]
  set window_x1 [expr {$window_x0 + $width * $bin_x}]
  set window_y1 [expr {$window_y0 + $height * $bin_y}]
  for {set taken_line $line} {$taken_line < $line + $height} {incr taken_line} {
    for {set taken_column $column} {$taken_column < $column + $width} {incr taken_column} {
      lset blocked [expr {$taken_line * $columns + $taken_column}] 1
    }
  }
  set centre_index [expr {min($lines - 1, max(0, int(($centre_y - $grid_y) / $bin_y))) * $columns
                          + min($columns - 1, max(0, int(($centre_x - $grid_x) / $bin_x)))}]
  set centre_demand [lindex $demand $centre_index]

  # groups
  # Each group is packed around its tie cell in two rows or a few more, so
  # that the tie nets stay short. The groups stand at the centres of a grid
  # of tiles over the window, and the logic that they displace finds room in
  # the rest of each tile. A conb_1 keeps a site free on either side.
  set window_width [expr {$window_x1 - $window_x0}]
  set tile_columns [expr {max(1, min($ties, round(sqrt($ties * double($window_width) / ($window_y1 - $window_y0)))))}]
  set tile_lines [expr {int(ceil($ties / double($tile_columns)))}]
  set tiles [expr {$tile_columns * $tile_lines}]
  set tile_width [expr {double($window_width) / $tile_columns}]
  set tile_bins [expr {$height / $tile_lines}]
  for {set group 0} {$group < $ties} {incr group} {
    set cells [lindex $groups $group]
    set total_width [dict get $widths $tie_master_name]
    foreach cell $cells {
      incr total_width [dict get $widths [lindex $cell 0]]
    }
    set group_bins [expr {int(ceil($total_width / (2 * 0.8 * $tile_width)))}]
    if {$group_bins > $tile_bins} {
      utl::error FLW 958 "the $cluster window has no room for a group of [llength $cells] spares in a tile of [format %.1f [expr {$tile_width / $dbu}]] um by $tile_bins bins"
    }
    set row_count [expr {2 * $group_bins}]
    set row_width [expr {double($total_width) / $row_count}]
    set row_cells [lrepeat $row_count {}]
    set placed_width 0
    foreach cell $cells {
      set width [dict get $widths [lindex $cell 0]]
      set row [expr {min($row_count - 1, int(($placed_width + $width / 2.0) / $row_width))}]
      lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
      incr placed_width $width
    }
    set tie_row [expr {$row_count / 2}]
    set tie_cells [lindex $row_cells $tie_row]
    lset row_cells $tie_row [linsert $tie_cells [expr {[llength $tie_cells] / 2}] [list $tie_master_name tie]]

    set tile [expr {$group * $tiles / $ties}]
    set group_x [expr {$window_x0 + ($tile % $tile_columns + 0.5) * $tile_width}]
    set first_line [expr {$line + int(($tile / $tile_columns + 0.5) * $height / $tile_lines) - $group_bins / 2}]

    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$group]
    set low [odb::dbNet_create $block spare_${cluster}_low_$group]
    set high [odb::dbNet_create $block spare_${cluster}_high_$group]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1

    for {set row 0} {$row < $row_count} {incr row} {
      set y [expr {$grid_y + $first_line * $bin_y + $row * $row_height}]
      set cells [lindex $row_cells $row]
      set used 0
      foreach cell $cells {
        incr used [dict get $widths [lindex $cell 0]]
      }
      set x [expr {$grid_x + int(($group_x - $used / 2.0 - $grid_x) / $site_width) * $site_width}]
      set x [expr {max($window_x0, min($window_x1 - $used, $x))}]
      set orient ""
      foreach candidate [dict get $rows_at $y] {
        set box [$candidate getBBox]
        if {[$box xMin] <= $x && [$box xMax] >= $x + $used} {
          set orient [$candidate getOrient]
        }
      }
      if {$orient == ""} {
        utl::error FLW 956 "no row under the $cluster window at [expr {$y / double($dbu)}] um"
      }
      foreach cell $cells {
        lassign $cell kind number
        if {$kind == $tie_master_name} {
          incr x $site_width
        }
        if {$number == "tie"} {
          set inst $tie
        } else {
          set name [regsub {_\d+$} $kind {}]
          set inst [odb::dbInst_create $block [master_of $kind] spare_${cluster}_${name}_$number]
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT"} {
              continue
            }
            switch [$mterm getName] {
              CLK {$iterm connect $clock_net}
              RESET_B -
              SET_B {$iterm connect $high}
              SCD -
              SCE {}
              default {$iterm connect $low}
            }
          }
          # A dont_touch register stops the tree builder.
          if {![regexp {^sdf} $kind]} {
            $inst setDoNotTouch 1
          }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {$kind == $tie_master_name} {
          incr x $site_width
        }
      }
    }

    # A dont_touch net takes no more connections, so the tie nets are marked last.
    $low setDoNotTouch 1
    $high setDoNotTouch 1
  }

  lappend report_lines [list $cluster \
    [format "(%.1f, %.1f)" [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] $centre_source \
    [format "(%.2f, %.2f) to (%.2f, %.2f)" [expr {$window_x0 / double($dbu)}] [expr {$window_y0 / double($dbu)}] \
       [expr {$window_x1 / double($dbu)}] [expr {$window_y1 / double($dbu)}]] \
    [format %.1f [expr {$distance / $dbu}]] [format %.1f $factor] \
    [format %.2f $logic_density] [format %.2f [expr {$logic_density + $area / $window_area}]] \
    [format %.3f $window_demand] [format %.3f $centre_demand]]
  incr cluster_index
}
global_connect

# placed spares, counted from the block
set placed {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z_]+?)_([a-z0-9]+)_\d+$} [$inst getName] - cluster name]} {
    dict incr placed [list $cluster $name [[$inst getMaster] getName]]
  }
}
proc placed_count {placed cluster name master} {
  set key [list $cluster $name $master]
  return [expr {[dict exists $placed $key] ? [dict get $placed $key] : 0}]
}
set columns_format "%-34s[string repeat { %10s} [llength $clusters]]"
set counts_format "%-34s[string repeat { %10d} [llength $clusters]]"
set table [list [format $columns_format cell {*}$clusters]]
set sums [lrepeat [llength $clusters] 0]
foreach {kind counts} [concat $spare_counts [list tie {}]] {
  set master sky130_fd_sc_hd__[expr {$kind == "tie" ? $tie_master_name : $kind}]
  set name [regsub {_\d+$} $kind {}]
  set row [lmap cluster $clusters {placed_count $placed $cluster $name $master}]
  if {$kind == "tie"} {
    lappend table [format $counts_format "$master (tie)" {*}$row]
  } else {
    lappend table [format $counts_format $master {*}$row]
    set sums [lmap sum $sums count $row {expr {$sum + $count}}]
  }
}
lappend table [format $counts_format "spares" {*}$sums]
lappend table ""
lappend table "cluster    centre (um)         from                           window (um)                          distance  size  logic  with spares  demand  centre demand"
foreach line $report_lines {
  lassign $line cluster centre source window distance factor logic_density density window_demand centre_demand
  lappend table [format "%-10s %-19s %-30s %-36s %8s  %4s  %5s  %11s  %6s  %13s" $cluster $centre $source $window $distance $factor $logic_density $density $window_demand $centre_demand]
}
lappend table "size: window area over the cluster's cell area; logic: density of the global placement in the window"
lappend table ""
lappend table "clock places kept $clock_clearance um clear"
foreach place $clock_places {
  lassign $place name kind x y
  lappend table [format "%-5s (%7.2f, %6.2f) %s" $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [string map {\\ {}} $name]]
}
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
puts $report [join $table "\n"]
close $report
puts [join $table "\n"]
