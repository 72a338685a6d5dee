# ----------------------------------------------------------------------------
# aizawl_msd_common.tcl  Clocks, budgets and exceptions by mode
# ----------------------------------------------------------------------------

if {$sdc_mode ni {flow func shift capture}} {
    error "aizawl_msd: unknown constraint mode '$sdc_mode'"
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_rd   -period 10.0 [get_ports clk_rd]
create_clock -name clk_core -period 12.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.30 [get_clocks clk_rd]
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -setup 1.00 [get_clocks {clk_ring scan_clk}]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Test controls
# ============================================================================

set fast_muxes [get_cells {u_clock_rd/u_mux/u_cell u_clock_core/u_mux/u_cell}]
set ring_mux   [get_cells u_clock_ring/u_cell]

switch $sdc_mode {
    func {
        # Function: each controller passes its own clock and the ring mux passes clk_ring
        set_case_analysis 0 [get_ports test_mode]
        # scan_en is held low outside test, which also leaves the SRAMs selectable
        set_case_analysis 0 [get_ports scan_en]
        # The timer's clock network passes constants, so cut scan_clk's input of each mux as well
        set_disable_timing -from A1 -to X $fast_muxes
        # The timer's clock network passes constants, so cut scan_clk's input of the ring mux as well
        set_disable_timing -from A1 -to X $ring_mux
    }
    shift {
        # Shift: every register and SRAM clock pin runs on scan_clk and the SRAMs are deselected
        set_case_analysis 1 [get_ports test_mode]
        # Shift: the controllers' gates are forced closed and their muxes select scan_clk
        set_case_analysis 1 [get_ports scan_en]
        # The timer's clock network passes constants, so cut the gated clock's input of each mux as well
        set_disable_timing -from A0 -to X $fast_muxes
        # The timer's clock network passes constants, so cut clk_ring's input of the ring mux as well
        set_disable_timing -from A0 -to X $ring_mux
    }
    capture {
        # Capture: the fast domains take gated functional pulses and the ring domain takes scan_clk
        set_case_analysis 1 [get_ports test_mode]
        # Capture: the controllers' muxes pass their gates, which open for two pulses per trigger
        set_case_analysis 0 [get_ports scan_en]
        # The timer's clock network passes constants, so cut scan_clk's input of each mux as well
        set_disable_timing -from A1 -to X $fast_muxes
        # The timer's clock network passes constants, so cut clk_ring's input of the ring mux as well
        set_disable_timing -from A0 -to X $ring_mux
    }
    flow {
        # test_mode and scan_en stay free here, so that placement, tree and repair see function, shift and
        # capture paths in one run. Each register then sees its functional clock and scan_clk behind one
        # clock mux, which passes only one of them at a time.
        set_clock_groups -logically_exclusive -group {clk_rd clk_core clk_ring} -group {scan_clk}
    }
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM comes with a typical view only, so it takes 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ============================================================================
# Boundary
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_rd clk_core clk_ring scan_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# This limit also holds the SRAM's address and mask pins. Their own 0.04 ns lies at the edge of the SRAM's
# tables, which no driver meets, and its setup and hold do not change over them.
set_max_transition 0.75 [current_design]
set_max_fanout     20   [current_design]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

if {$sdc_mode in {flow func}} {

    # ---- read channel
    set read_channel [at_mean_arrival clk_rd]
    set_input_delay {*}$read_channel -max 4.0 [get_ports rd_*]
    set_input_delay {*}$read_channel -min 1.0 [get_ports rd_*]

    # ---- defect stream
    set defect_stream [at_mean_arrival clk_core]
    set_input_delay  {*}$defect_stream -max 6.0 [get_ports defect_ready]
    set_input_delay  {*}$defect_stream -min 0.0 [get_ports defect_ready]
    set_output_delay {*}$defect_stream -max 5.4 [get_ports {defect_valid defect_data*}]
    set_output_delay {*}$defect_stream -min 0.0 [get_ports {defect_valid defect_data*}]

    # ---- register ring
    set register_ring [at_mean_arrival clk_ring]
    set_input_delay  {*}$register_ring -max 16.0 [get_ports ring_in_*]
    set_input_delay  {*}$register_ring -min 0.0  [get_ports ring_in_*]
    set_output_delay {*}$register_ring -max 16.0 [get_ports ring_out_*]
    set_output_delay {*}$register_ring -min 0.0  [get_ports ring_out_*]

    # ---- resets and triggers
    # These are asynchronous. Each still gets a delay, so that every input has one, and its
    # set_max_delay under Asynchronous inputs replaces the clock's own check.
    set_input_delay {*}$read_channel  0.0 [get_ports {rst_rd_n occ_trigger_rd}]
    set_input_delay {*}$defect_stream 0.0 [get_ports {rst_core_n occ_trigger_core}]
    set_input_delay {*}$register_ring 0.0 [get_ports rst_ring_n]

    # ---- scan ports
    set tester [at_mean_arrival scan_clk]
    set_input_delay  {*}$tester -max 20.0 [get_ports scan_in*]
    set_input_delay  {*}$tester -min 0.0  [get_ports scan_in*]
    set_output_delay {*}$tester -max 20.0 [get_ports scan_out*]
    set_output_delay {*}$tester -min 0.0  [get_ports scan_out*]
}

if {$sdc_mode eq "flow"} {

    # ---- test controls
    set_input_delay {*}$tester -max 20.0 [get_ports {test_mode scan_en}]
    set_input_delay {*}$tester -min 0.0  [get_ports {test_mode scan_en}]
}

if {$sdc_mode in {shift capture}} {

    # ---- every port the tester drives or strobes
    set tester         [at_mean_arrival scan_clk]
    set tester_inputs  [get_ports {rd_* defect_ready ring_in_* test_mode scan_en scan_in*}]
    set tester_outputs [get_ports {defect_valid defect_data* ring_out_* scan_out*}]
    set_input_delay  {*}$tester -max 20.0 $tester_inputs
    set_input_delay  {*}$tester -min 0.0  $tester_inputs
    set_output_delay {*}$tester -max 20.0 $tester_outputs
    set_output_delay {*}$tester -min 0.0  $tester_outputs

    # ---- resets and triggers
    # These are asynchronous. Each still gets the tester's delay, and its set_max_delay under
    # Asynchronous inputs replaces the clock's own check.
    set_input_delay {*}$tester -max 20.0 [get_ports {rst_* occ_trigger_*}]
    set_input_delay {*}$tester -min 0.0  [get_ports {rst_* occ_trigger_*}]
}

# ============================================================================
# Asynchronous inputs
# ============================================================================

if {$sdc_mode in {flow func}} {

    # ---- resets

    # rst_rd_n asserts asynchronously and is released through u_reset_rd's synchronizer. Bound it to one
    # clk_rd period; the synchronizer, not timing, orders the release.
    set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_rd_n]
    set_false_path -hold -from [get_ports rst_rd_n]    ;# release is ordered by u_reset_rd

    # rst_core_n asserts asynchronously and is released through u_reset_core's synchronizer. Bound it to
    # one clk_core period.
    set_max_delay -ignore_clock_latency 12.0 -from [get_ports rst_core_n]
    set_false_path -hold -from [get_ports rst_core_n]    ;# release is ordered by u_reset_core

    # rst_ring_n asserts asynchronously and is released through u_reset_ring's synchronizer. Bound it to
    # one clk_ring period.
    set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_ring_n]
    set_false_path -hold -from [get_ports rst_ring_n]    ;# release is ordered by u_reset_ring

    # ---- capture triggers

    # occ_trigger_rd is asynchronous and enters u_clock_rd through a two-stage synchronizer on the
    # free-running clk_rd. Bound it to one clk_rd period.
    set_max_delay -ignore_clock_latency 10.0 -from [get_ports occ_trigger_rd]
    set_false_path -hold -from [get_ports occ_trigger_rd]    ;# synchronizer input

    # occ_trigger_core is asynchronous and enters u_clock_core through a two-stage synchronizer on the
    # free-running clk_core. Bound it to one clk_core period.
    set_max_delay -ignore_clock_latency 12.0 -from [get_ports occ_trigger_core]
    set_false_path -hold -from [get_ports occ_trigger_core]    ;# synchronizer input
}

# Chains are stitched after synthesis. Until then scan_in drives nothing and scan_out is tied low.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter "direction == input"]

if {$sdc_mode eq "func" && [llength $scan_loads]} {

    # ---- scan ports

    # scan_en is low, so scan_in reaches only scan inputs that no register selects. Bound it to the shift
    # budget and one scan_clk period, so that the chains' first stages stay constrained.
    set_max_delay -ignore_clock_latency 40.0 -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]    ;# not shifted in function

    # scan_out is not strobed in function. Bound it like scan_in, so that the chains' last stages stay
    # constrained.
    set_max_delay -ignore_clock_latency 40.0 -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]    ;# not strobed in function
}

if {$sdc_mode in {shift capture}} {

    # ---- resets

    # In test_mode each reset port reaches every register of its domain through the synchronizer's bypass.
    # The tester changes it only with scan_clk and never inside a capture window, so removal is not timed
    # and recovery is bounded to one scan_clk period from the tester's edge.
    set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rst_rd_n rst_core_n rst_ring_n}]
    set_false_path -hold -from [get_ports {rst_rd_n rst_core_n rst_ring_n}]    ;# held through each window

    # ---- capture triggers

    # occ_trigger_rd is asynchronous to the free-running clk_rd and enters u_clock_rd through a two-stage
    # synchronizer. Bound it to the tester's 20 ns and one clk_rd period.
    set_max_delay -ignore_clock_latency 30.0 -from [get_ports occ_trigger_rd]
    set_false_path -hold -from [get_ports occ_trigger_rd]    ;# synchronizer input

    # occ_trigger_core is asynchronous to the free-running clk_core and enters u_clock_core through a
    # two-stage synchronizer. Bound it to the tester's 20 ns and one clk_core period.
    set_max_delay -ignore_clock_latency 32.0 -from [get_ports occ_trigger_core]
    set_false_path -hold -from [get_ports occ_trigger_core]    ;# synchronizer input
}

# ============================================================================
# Crossings
# ============================================================================

if {$sdc_mode in {flow func}} {

    # ---- clk_rd and clk_core

    # Event FIFO, write side to read side: the Gray write pointer and the write side's reset state enter
    # two-stage synchronizers, and a FIFO word is read only once the synchronized pointer has passed it.
    # One clk_rd period keeps the pointer's bits within one cycle of each other.
    set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_rd] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_core]    ;# synchronized or qualified

    # Event FIFO, read side to write side: the Gray read pointer and the read side's reset state enter
    # two-stage synchronizers. One clk_rd period keeps the pointer's bits within one cycle of each other.
    set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_core] -to [get_clocks clk_rd]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rd]    ;# synchronized

    # ---- clk_ring and clk_rd

    # Configuration into clk_rd: the request toggle and the ring side's handshake levels enter
    # synchronizers, and the holding register is copied only after the synchronized request, while it
    # stays steady until the acknowledge returns. Status from clk_rd: the acknowledge toggle and the
    # ring side's handshake levels enter synchronizers. One clk_rd period settles the held data before
    # the request lands.
    set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_ring] -to [get_clocks clk_rd]
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_rd]    ;# request/acknowledge

    # Status into clk_ring: the request toggle and the clk_rd side's handshake levels enter
    # synchronizers, and the held counters are copied only after the synchronized request.
    # Configuration from clk_ring: the acknowledge toggle and the clk_rd side's handshake levels enter
    # synchronizers. Bound to one clk_rd period.
    set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_rd] -to [get_clocks clk_ring]
    set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_ring]    ;# request/acknowledge

    # ---- clk_ring and clk_core

    # Configuration into clk_core and status from it, handshaken as with clk_rd. One clk_core period.
    set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk_ring] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]    ;# request/acknowledge

    # Status into clk_ring and configuration from it, handshaken as with clk_rd. One clk_core period.
    set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk_core] -to [get_clocks clk_ring]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]    ;# request/acknowledge
}

if {$sdc_mode eq "capture"} {

    # The tester pulses one fast domain per capture window and gives the ring domain its scan_clk pulse in
    # a window of its own, so no path between domains is launched and captured in the same window. The
    # functional bounds are kept, since the same paths carry the FIFO, transfer and reset crossings.
    set ring_registers [all_registers -clock scan_clk]

    # ---- clk_rd and clk_core

    # Not captured in the same window (one fast domain per window)
    set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_rd] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_core]    ;# one domain per window

    # Not captured in the same window (one fast domain per window)
    set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_core] -to [get_clocks clk_rd]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rd]    ;# one domain per window

    # ---- ring registers on scan_clk and the fast domains

    # Not captured in the same window (the ring domain has a window of its own)
    set_max_delay -ignore_clock_latency 10.0 -from $ring_registers -to [get_clocks clk_rd]
    set_false_path -hold -from $ring_registers -to [get_clocks clk_rd]    ;# one domain per window

    # Not captured in the same window (the ring domain has a window of its own)
    set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_rd] -to $ring_registers
    set_false_path -hold -from [get_clocks clk_rd] -to $ring_registers    ;# one domain per window

    # Not captured in the same window (the ring domain has a window of its own)
    set_max_delay -ignore_clock_latency 12.0 -from $ring_registers -to [get_clocks clk_core]
    set_false_path -hold -from $ring_registers -to [get_clocks clk_core]    ;# one domain per window

    # Not captured in the same window (the ring domain has a window of its own)
    set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk_core] -to $ring_registers
    set_false_path -hold -from [get_clocks clk_core] -to $ring_registers    ;# one domain per window

    # ---- tester ports and the fast domains

    # The tester changes its inputs only with scan_clk while shifting and holds them through the capture
    # window, which opens at least one scan_clk period later. Their hold checks stay.
    set_max_delay -ignore_clock_latency 40.0 -from $tester_inputs -to [get_clocks {clk_rd clk_core}]

    # The tester strobes outputs one scan_clk period after the capture window closes. Their hold checks stay.
    set_max_delay -ignore_clock_latency 40.0 -from [get_clocks {clk_rd clk_core}] -to $tester_outputs
}
