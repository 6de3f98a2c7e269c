set block $::eco_block

# ROWS AND WHAT FILLS THEM
# Rows are kept by index from the lowest, each with its segments (rows are cut around the
# macros). Every row holds a sorted list of {x_min x_max kind name}, kind cell or fill. A new
# cell may go only where fill or nothing is, so that no start cell has to move.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set row_info [dict create]
set row_segments [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  set index [expr {($y - $row_base) / $row_height}]
  dict set row_info $index [list $y [$row getOrient]]
  dict lappend row_segments $index [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
}

set is_new [dict create]
foreach inst $::eco_new_cells {
  dict set is_new [$inst getName] 1
}
set occupancy [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} { continue }
  set box [$inst getBBox]
  set kind [expr {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] ? "fill" : "cell"}]
  set first [expr {int(floor(([$box yMin] - $row_base) / double($row_height)))}]
  set last [expr {int(ceil(([$box yMax] - $row_base) / double($row_height))) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupancy $index [list [$box xMin] [$box xMax] $kind [$inst getName]]
  }
}
dict for {index entries} $occupancy {
  dict set occupancy $index [lsort -integer -index 0 $entries]
}

# Stretches of a row between cells, each a list of its pieces {x_min x_max kind name}, where
# kind is fill or free (a gap that fill will close later)
proc eco_openings {index} {
  set entries [expr {[dict exists $::occupancy $index] ? [dict get $::occupancy $index] : {}}]
  set openings {}
  foreach segment [dict get $::row_segments $index] {
    lassign $segment segment_x0 segment_x1
    set pieces {}
    set cursor $segment_x0
    foreach entry $entries {
      lassign $entry x0 x1 kind name
      if {$x1 <= $segment_x0 || $x0 >= $segment_x1} { continue }
      if {$x0 > $cursor} { lappend pieces [list $cursor $x0 free {}] }
      if {$kind eq "cell"} {
        if {[llength $pieces]} { lappend openings $pieces }
        set pieces {}
      } else {
        lappend pieces $entry
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$segment_x1 > $cursor} { lappend pieces [list $cursor $segment_x1 free {}] }
    if {[llength $pieces]} { lappend openings $pieces }
  }
  return $openings
}

# Fill cells that a gap of this many sites takes, largest first as the fill step does
proc eco_fill_count {sites} {
  set count 0
  foreach size $::fill_sizes {
    incr count [expr {$sites / $size}]
    set sites [expr {$sites % $size}]
  }
  return $count
}

# Fill removed and fill added by a cell from x to x_end in an opening
proc eco_fill_cost {pieces x x_end} {
  set removed 0
  set before 0
  set after 0
  set run_before 0
  set run_after 0
  foreach piece $pieces {
    lassign $piece x0 x1 kind
    set free_before [expr {$kind eq "free"}]
    if {$free_before} {
      incr run_before [expr {$x1 - $x0}]
    } else {
      incr before [eco_fill_count [expr {$run_before / $::site_width}]]
      set run_before 0
    }
    if {$x1 <= $x || $x0 >= $x_end} {
      if {$free_before} {
        incr run_after [expr {$x1 - $x0}]
      } else {
        incr after [eco_fill_count [expr {$run_after / $::site_width}]]
        set run_after 0
      }
      continue
    }
    if {$kind eq "fill"} { incr removed }
    if {$x0 < $x} { incr run_after [expr {$x - $x0}] }
    incr after [eco_fill_count [expr {$run_after / $::site_width}]]
    set run_after [expr {$x1 > $x_end ? $x1 - $x_end : 0}]
  }
  incr before [eco_fill_count [expr {$run_before / $::site_width}]]
  incr after [eco_fill_count [expr {$run_after / $::site_width}]]
  return [list $removed [expr {$after - $before}]]
}

set fill_sizes {}
foreach master_name $::env(FILL_CELLS) {
  set master [[ord::get_db] findMaster $master_name]
  if {$master ne "NULL"} { lappend fill_sizes [expr {[$master getWidth] / $site_width}] }
}
set fill_sizes [lsort -integer -decreasing -unique $fill_sizes]

# SITES FOR THE NEW CELLS
# Widest first, each cell takes the place that costs least, searched outward row by row from
# its target: its distance from the target, 3 um for each fill cell that closing the gaps
# beside it will add, and 1 um for each fill cell that it removes. A cell therefore goes
# where fill cells of its own width lie, or against the edge of one.
set fill_added_cost 3000
set fill_removed_cost 1000
set ordered {}
foreach inst $::eco_new_cells {
  lappend ordered [list [[$inst getMaster] getWidth] [$inst getName]]
}
set ::eco_fill_removed {}
foreach entry [lsort -integer -decreasing -index 0 $ordered] {
  lassign $entry width name
  set inst [$block findInst $name]
  lassign [dict get $::eco_targets $name] target_x target_y
  set wanted_x [expr {$target_x - $width / 2.0}]
  set home [expr {int(floor(($target_y - $row_base) / double($row_height)))}]
  set best ""
  for {set step 0} {$step < [dict size $row_info]} {incr step} {
    set row_distance [expr {max(0, $step - 1) * $row_height}]
    if {$best ne "" && $row_distance > [lindex $best 0]} { break }
    foreach index [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
      if {![dict exists $row_info $index]} { continue }
      lassign [dict get $row_info $index] y orient
      set row_cost [expr {abs($y + $row_height / 2.0 - $target_y)}]
      foreach pieces [eco_openings $index] {
        set x0 [lindex $pieces 0 0]
        set x1 [lindex $pieces end 1]
        if {$x1 - $x0 < $width} { continue }
        if {$best ne "" && $row_cost + max($x0 - $wanted_x - $width, $wanted_x - $x1, 0) > [lindex $best 0]} { continue }
        set candidates [list [expr {round($wanted_x / double($site_width)) * $site_width}]]
        foreach piece $pieces {
          lappend candidates [lindex $piece 0] [expr {[lindex $piece 1] - $width}]
        }
        foreach x $candidates {
          set x [expr {min(max($x, $x0), $x1 - $width)}]
          lassign [eco_fill_cost $pieces $x [expr {$x + $width}]] removed added
          set cost [expr {abs($x - $wanted_x) + $row_cost + $fill_added_cost * $added + $fill_removed_cost * $removed}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $x $y $orient]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 220 "no opening of fill for the new cell $name"
  }
  lassign $best cost index x y orient

  # Fill under the cell goes; the row's list gets the cell.
  set kept {}
  foreach entry [dict get $occupancy $index] {
    lassign $entry x0 x1 kind fill_name
    if {$kind eq "fill" && $x0 < $x + $width && $x1 > $x} {
      set fill [$block findInst $fill_name]
      if {$fill ne "NULL"} {
        lappend ::eco_fill_removed [list $fill_name [[$fill getMaster] getName]]
        odb::dbInst_destroy $fill
      }
      continue
    }
    lappend kept $entry
  }
  lappend kept [list $x [expr {$x + $width}] cell $name]
  dict set occupancy $index [lsort -integer -index 0 $kept]

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# LEGAL PLACEMENT with every start cell held
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set places_before [dict create]
foreach inst $::eco_new_cells {
  dict set places_before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set legalised 0
foreach inst $::eco_new_cells {
  if {[$inst getLocation] ne [dict get $places_before [$inst getName]]} { incr legalised }
}

# FILL of the rest of each opening
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
check_placement -verbose
set fill_added 0
foreach inst [$block getInsts] {
  if {[string match eco_fill_* [$inst getName]]} { incr fill_added }
}

# Start cells that moved, counted against the start's own places
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::eco_start_places $name]} {
    lassign [dict get $::eco_start_places $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
      puts "eco: moved $name from $location $orient to [$inst getLocation] [$inst getOrient]"
    }
  }
}
if {$moved} {
  utl::error FLW 221 "$moved start cells moved"
}

set ::eco_place_of [dict create]
foreach inst $::eco_new_cells {
  dict set ::eco_place_of [$inst getName] [$inst getLocation]
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb
eco_report "placed: [llength $::eco_new_cells] new cells, $legalised of them moved by the legaliser,\
  [llength $::eco_fill_removed] fill cells removed and $fill_added added, $moved start cells moved ([eco_elapsed])"
