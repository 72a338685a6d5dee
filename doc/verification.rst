.. ----------------------------------------------------------------------------
.. verification.rst  Reference model, testbench and test cases
.. ----------------------------------------------------------------------------

==========================
Aizawl-MSD Verification
==========================

1 Method
========

The reference model (``model/msd_model.py``) implements the specification as
written: the level tracker, the detector flags, the event builder, the writer
and the walk of section 5.9, with the counters of the register map. Since
every region that leaves precedes every region still open, the model gives the
defect stream as all emitted regions sorted by key, with no cycle timing.

``model/gen_cases.py`` builds each bench run's sample words from planted
defects on a clean signal (samples alternating about +-20 around 0, strobes on
transition cells, lock and gate on). Every expected record comes from the
model's own detector on those samples. The generator checks that each run's
outcome is free of timing, by running the model under six settings of the
latencies that the specification leaves open, and that every walk ends well
before the next index, except where a case holds markers on purpose. Under
every setting, an index word placed just after a clk_rd reset must come before
the configuration is loaded, and a ring write meant to land during a walk must
land after its start and before its middle, with no record near it. Every
case ends on an empty track, so its last walk makes no merge. The files it
writes in ``tests/cases/`` carry a header line naming it.

In ``track_overflow`` markers arrive while a walk runs, so the generator also
models the write side of the event FIFO. A held marker stays at the head of
the FIFO until the walk ends. Records behind it fill the FIFO up to 15
entries, leaving the last for a marker. A marker that finds the FIFO full
waits in the holding register, and whatever arrives while it waits is
dropped. The case is accepted only if its results stay the same with every
walk time scaled by 0.8 and by 1.3, and no FIFO write falls within 100 clk_rd
cycles of the end of a hold.

The self-checking testbench (``tb/aizawl_msd_tb.sv``) was written from the
specification alone. It replays a run's stimulus, applies its schedule,
compares the defect stream word for word, and reads the counters through the
ring at the end. It also checks the ring frame rules in every cycle, the
valid/ready rules of the defect stream, and the reset rules of each port. At
the end of every run WALK_CYCLES must lie between two cycles per event of
WALK_EVENTS and that figure plus 52, and PEAK_CYCLES must be at least two
cycles per event of PEAK_EVENTS.

2 Runs
======

The bench has twelve runs, selected by ``+test=NAME``. Their content is given
below.

=================  ===========================================================================
Run                Content
=================  ===========================================================================
workload           Mixed defects, a U-shaped defect, a defect across the index, gaps in
                   rd_valid, gate and lock, and one pair of 512 + 512 events. Prints
                   ``FIGURE track_pair_cycles`` and ``FIGURE track_pair_events`` from
                   PEAK_CYCLES and PEAK_EVENTS, and gives the activity for power.
nested_types       One run over every type with bridged gaps, a nested defect over three
                   tracks, the equal-end tie of the walk (R1), and nine merges in one walk,
                   the last refused at a full forward list. A region absorbed by an older
                   one is itself absorbed in the next walk, where an event still labelled
                   with the first number resolves to the last survivor through the
                   redirected forward entry.
dense_flags        One flagged cell every 17 cells, 500 records per track, no drop (R2).
track_overflow     600 records in one track, 88 dropped and counted, none of which joins an
                   event of the next track (R2). Then, behind the walk of 512 + 512 events,
                   a marker held at the head of the FIFO, a track that fills it, a marker
                   in the holding register, and a track and a marker dropped, 22 drops in
                   RD_DROPS.
long_region        A scratch over 50 tracks, split every 16, with regions closing behind it
                   (R3). The first split is made by a merge, after the scratch event has
                   joined a single of the track before.
table_fill         512 table entries in use, a wrap join refused at a full table, and 504
                   closes in one walk. The window drops are counted (case S5, open).
index_wrap         A scratch across the index over several tracks, wrap joins at the padding
                   and just beyond it (R8), and a track of one event that wraps onto the
                   start of the track before. Two walks whose third wrap join merges the
                   regions of P[0] and P[n_p - 1], the older one each way, with seven more
                   merges that fill the forward list in the same walk.
reset_rd           rst_rd_n in mid-track: partial track dropped, break walk. An index word
                   four cycles after the release, before the configuration is loaded, is
                   passed over, and the builder restarts at the next index.
reset_core         rst_core_n in mid-track: sent regions stay sent, open ones are lost, track
                   numbers restart, an access in the first cycle after the reset.
reset_ring         rst_ring_n in mid-traffic: PADDING back to its default, reads in the first
                   ring cycle after the reset and after a status round. One word is taken
                   by a capture pulse pair on clk_rd, and at the end ring frames pass the
                   node on scan_clk in capture while clk_ring stands still.
ring_config        Padding, joining, the missing-pulse ratio and detection enable changed
                   between tracks. The padding is raised from 0 to 2 early in a walk of
                   300 + 300 events, and the last four pairs, two word angles apart, stay
                   apart at the padding taken at the walk's start.
backpressure       defect_ready low across a rotation; the window fills and drops are
                   counted. Two stalls hold 22 regions of one track, a later key is placed
                   among them, and a release stops at a key still open.
=================  ===========================================================================

In ``table_fill`` and ``backpressure`` the received words must be an in-order
subsequence of the expected ones, and REGION_DROPS must equal the number
missing. Every other run must deliver every expected word and read
REGION_DROPS as 0.

3 Case files
============

Each run has a folder ``tests/cases/NAME`` with the files below, all
hexadecimal text read by ``$readmemh``. Each list ends with a line of all ones,
which no real entry can equal.

================  ==================================================================================
File              Lines
================  ==================================================================================
stim.hex          one clk_rd cycle each: [59] rd_valid, [58] rd_gate, [57] rd_lock, [56] rd_index,
                  [55:48] rd_strobe, [47:0] rd_sample
config.hex        ring writes before the stimulus: {address[7:0], data[31:0]}
sched.hex         {cycle[31:0], action[7:0], argument[23:0]}; a ring write or check is followed by a
                  data line holding its value in bits 63:32 and ff in bits 31:24
expect.hex        region words in stream order
counters.hex      {address[7:0], mask[31:0], value[31:0]} checked after the drain
================  ==================================================================================

The schedule's actions are given below.

=======  ====================================================================
Action   Meaning
=======  ====================================================================
01       rst_rd_n low for ARGUMENT clk_rd cycles
02       rst_core_n low for ARGUMENT clk_core cycles
03       rst_ring_n low for ARGUMENT clk_ring cycles
04       defect_ready low (0) or high (1) from this cycle
05       ring write to address ARGUMENT[23:16]
06       ring read of address ARGUMENT[23:16], checked against the data line
07       end of stimulus; drain for ARGUMENT x 1000 clk_core cycles
08       capture: the line, which the next line repeats, is held on rd_* while
         occ_trigger_rd gives its two clk_rd pulses, and the stimulus goes on
         two lines later
=======  ====================================================================

4 Clock controller simulation
=============================

``tests/occ/run`` simulates two controllers in Icarus, on 10 ns and 12 ns
functional clocks, with the kit's cell models. It checks, for each, exactly two
functional-period pulses per trigger in capture, no pulse in the controller
that was not triggered, no pulse narrower than half the functional period
while the mode changes, no functional pulse in shift, scan_clk passing in
shift, and the functional clock passing in func. The cell models have no
delay, so glitch freedom is shown at the logic level only.
