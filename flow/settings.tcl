# ----------------------------------------------------------------------------
# settings.tcl  Floorplan, pin, grid and scan figures of the flow
# ----------------------------------------------------------------------------

# ============================================================================
# Outline
# ============================================================================

set design_name        aizawl_msd
set die_margin         10.0

# The outline was sized at 46% utilization and 1.3:1 with release 1.0's
# netlist and is frozen with that RTL, as the die area goal requires; the
# larger netlists since then start at a higher utilization in it.
set core_width         2748.50
set core_height        2116.16

# ============================================================================
# Macros
# ============================================================================

set sram_master        sky130_sram_2kbyte_1rw1r_32x512_8
set sram_edge_gap      20.0
set sram_row_gap       60.0
set sram_corridor      150.0
set sram_top_channel   100.0
set sram_halo          2.0

# The data pins are met4 stubs on the north edge, 1.06 um deep, with the
# macro's obstructions from 0.62 um inside the edge. A routing cell row that
# starts 0.58 um below the edge holds the stubs' centres and none of the
# obstructions; at 0.8 um the obstructions closed that row to all but 0 to 3
# vertical tracks and global routing overflowed along every north edge.
set sram_grid_pitch    6.9
set sram_grid_offset   0.58

# Rows from north to south, each one 64-bit memory
set sram_rows {
  {u_tbuf u_buf_a}
  {u_rtab u_ram}
  {u_tbuf u_buf_b}
  {u_tbuf u_buf_c}
}

# Port 0 clock, address and control face the centre, data faces north
set sram_columns {
  west  _lo  R180
  east  _hi  MX
}

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal met3
set pin_layer_vertical   met4

# Edge by interface; regions are placed by pins.tcl
set pin_groups {
  read_channel  west   {clk_rd rst_rd_n rd_*}
  defect        east   {defect_*}
  core_clock    north  {clk_core rst_core_n}
  ring          north  {clk_ring rst_ring_n ring_*}
  test          north  {scan_* test_mode occ_trigger_*}
}

# ============================================================================
# Cells
# ============================================================================

set dont_use_cells {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# ============================================================================
# Routing
# ============================================================================

set signal_layers      met1-met4
set clock_layers       met3-met4
set supply_pin_layer   met5

# ============================================================================
# Grid
# ============================================================================

set power_net          VDD
set ground_net         VSS
set rail_width         0.48
set strap_width        1.6
set strap_pitch_met4   27.14
set strap_pitch_met5   27.2

# ============================================================================
# Scan
# ============================================================================

# Clock domain, the controller whose output clocks it, and its chains
set scan_domains {
  clk_rd    u_clock_rd    2
  clk_core  u_clock_core  5
  clk_ring  u_clock_ring  1
}

# The clock controllers keep their own registers out of the chains
set scan_excluded      {^u_clock_rd[./] ^u_clock_core[./]}

# A chain never ends on a synchronizer's first stage or a reset synchronizer
set scan_no_chain_end  {{[./]stage_1\y} {^u_reset_}}

set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_enable_port   scan_en
