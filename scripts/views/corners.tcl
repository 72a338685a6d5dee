# ----------------------------------------------------------------------------
# corners.tcl  Corners and session loading for the views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow common.tcl]

set final_db   $::env(FINAL_DB)
set output_dir $::env(HANDOFF_DIR)

# ============================================================================
# Corners
# ============================================================================

# Cell Liberty and OpenRCX rules of each corner
set corner_liberty {
  ss_100C_1v60  sky130_fd_sc_hd__ss_100C_1v60.lib
  ff_n40C_1v95  sky130_fd_sc_hd__ff_n40C_1v95.lib
  tt_025C_1v80  sky130_fd_sc_hd__tt_025C_1v80.lib
}
set corner_rules {
  ss_100C_1v60  rules.openrcx.sky130A.max.calibre
  ff_n40C_1v95  rules.openrcx.sky130A.min.calibre
  tt_025C_1v80  rules.openrcx.sky130A.nom.calibre
}
set rules_dir  $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set sdc_dir    [file normalize [file join [file dirname [info script]] .. .. sdc]]

proc check_corner {corner} {
  if {![dict exists $::corner_liberty $corner]} {
    fail "unknown corner $corner"
  }
}

proc corner_spef {corner} {
  return $::output_dir/aizawl_msd_$corner.spef
}

proc require_files {args} {
  foreach path $args {
    if {![file exists $path]} {
      fail "missing $path"
    }
  }
}

# ============================================================================
# Sessions
# ============================================================================

# Only the named corner's cell Liberty is read. The SRAM's typical view
# serves every corner, with the derate that the constraints put on it.
proc load_corner {corner} {
  global views_dir sram_master final_db

  check_corner $corner
  set cell_liberty $views_dir/[dict get $::corner_liberty $corner]
  set sram_liberty $views_dir/${sram_master}_TT_1p8V_25C.lib
  require_files $cell_liberty $sram_liberty $final_db

  read_liberty $cell_liberty
  read_liberty $sram_liberty
  read_db $final_db
}

# A driver without parasitics is allowed only on a tie cell, whose net
# carries a constant, or where its net has no load.
proc check_parasitics {} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
      fail "unread line from report_parasitic_annotation: $line"
    }
    if {[regexp {__conb_[0-9]+$} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
      fail "$line drives [llength $loads] pins without parasitics"
    }
  }
}

# The port budgets are placed against the mean clock arrival, which the
# constraints measure as they are read, so the parasitics come first.
proc read_mode {mode} {
  set ::env(SDC_FILE) $::sdc_dir/aizawl_msd_$mode.sdc
  set ::clock_tree_built 1
  read_constraints
}
