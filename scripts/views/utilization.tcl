# ----------------------------------------------------------------------------
# utilization.tcl  Core utilization of the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

set target_utilization  46.0
set report_file         $output_dir/reports/utilization.txt

require_files $final_db
read_db $final_db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$final_db holds no block"
}

# ============================================================================
# Areas by kind of cell
# ============================================================================

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  fail "$final_db has no core area"
}

# The floorplan keeps the synthesized netlist's cell area on the block,
# since scan flops, the clock trees, repair buffers and taps change the
# placed area afterwards.
set recorded [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$recorded eq "NULL"} {
  fail "$final_db carries no synthesized cell area (property synth_cell_area_um2)"
}
set synthesized_area [$recorded getValue]

foreach kind {logic tap fill macro} {
  set count($kind) 0
  set area($kind)  0.0
}
set unplaced 0

# Decap cells are class CORE in the kit's LEF, so they are told by name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[regexp {__decap_[0-9]+$} [$master getName]] || $type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isBlock]} {
    set kind macro
  } else {
    set kind logic
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [um [$master getWidth]] * [um [$master getHeight]]}]
}

if {$unplaced} {
  fail "$unplaced instances of $final_db are not placed"
}
if {!$count(logic) || !$count(macro)} {
  fail "$final_db has $count(logic) standard cells and $count(macro) macros"
}

# ============================================================================
# Table
# ============================================================================

proc percent {value} {
  return [format "%.2f" [expr {100.0 * $value / $::core_area}]]
}

set planned     [expr {$synthesized_area + $area(macro)}]
set placed      [expr {$area(logic) + $area(macro)}]
set with_taps   [expr {$placed + $area(tap)}]
set with_fill   [expr {$with_taps + $area(fill)}]

set rows [list \
  [list "Core"                                  -               $core_area         100.00] \
  [list "Synthesized cells, at the floorplan"   -               $synthesized_area  [percent $synthesized_area]] \
  [list "SRAM macros"                           $count(macro)   $area(macro)       [percent $area(macro)]] \
  [list "Placed cells, no taps or fill"         $count(logic)   $area(logic)       [percent $area(logic)]] \
  [list "Tap cells"                             $count(tap)     $area(tap)         [percent $area(tap)]] \
  [list "Fill and decap cells"                  $count(fill)    $area(fill)        [percent $area(fill)]] \
  [list "Utilization as planned"                -               $planned           [percent $planned]] \
  [list "Placed, without taps and fill"         -               $placed            [percent $placed]] \
  [list "Placed, with taps"                     -               $with_taps         [percent $with_taps]] \
  [list "Placed, with taps and fill"            -               $with_fill         [percent $with_fill]] \
]

set lines {}
lappend lines "Utilization of $final_db, [format %.1f [um [$core dx]]] x [format %.1f [um [$core dy]]] um core"
lappend lines ""
lappend lines [format "%-40s %10s %14s %9s" Quantity Instances "Area (um2)" "Core (%)"]
foreach row $rows {
  lassign $row name instances value share
  lappend lines [format "%-40s %10s %14.0f %9s" $name $instances $value $share]
}
lappend lines ""

set planned_percent [expr {100.0 * $planned / $core_area}]
lappend lines [format "utilization %.2f%% as planned, target %.2f%%" $planned_percent $target_utilization]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
