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
valid/ready rules of the defect stream, and the reset rules of each port.
After every ring reset it reads a status register of each domain in turn at
clk_ring edges 5 to 10 after rst_ring_n rises, and each read must return 0,
since no status round can have completed by the tenth edge. At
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
                   ring cycle after the reset and after a status round, and status reads
                   of both domains that must return 0 up to the tenth edge. One word is taken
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

Three more runs take their expectations from the model's exact rule. Under
it the release bound is the smallest key that an open region can still have,
exact to the address at every age, and a join is refused only when the live
regions do not fit the 512-entry table. Absorbed numbers hold no entry, and a
walk may make any number of merges. The merger fails these
runs, so they are not among the bench runs or in CI. ``make bench-misses``
builds the bench, runs the three and fails when any of them fails. Their
clean words are exactly +20 and -20 with no strobe, and a defect word has all
eight samples 0 and every strobe set. PADDING is 1.

The generator checks the figures that each rule gives in the model, which
are listed below. Region words are counted after a window of WINDOW_DEPTH
entries, which drops a region that finds it full.

=================  ========================================  ====================  ====================
Run                Content                                   Merger of the tree    Exact rule
=================  ========================================  ====================  ====================
closed_behind      36 three-track regions close in walk 4    24 words,             37 words,
                   behind an open twelve-track region keyed  REGION_DROPS 13       REGION_DROPS 0
                   after them (tracks of 1,200 words).
many_merges        One defect on track 3 bridges ten         2 words,              1 word,
                   two-track regions, so walk 3 makes nine   JOIN_LIMITS 1         JOIN_LIMITS 0
                   merges (tracks of 1,200 words).
absorbed_entries   512 regions of four tracks, eight merges  JOIN_LIMITS 8,        8 two-track regions,
                   in walk 3, then eight new regions in      16 one-track          JOIN_LIMITS 0,
                   walk 4 beside 504 live ones (tracks of    regions, 24 words,    512 words,
                   3,200 words).                             REGION_DROPS 496      REGION_DROPS 0
=================  ========================================  ====================  ====================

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
delay, so this run shows glitch freedom at the logic level only; section 6
gives the same checks with the routed netlist's delays.

5 Event FIFO resets
===================

``tests/fifo_reset/run`` resets one side of the event FIFO alone while
records flow, with the FIFO's own reset synchronizers, in Icarus. The
two-flop synchronizers are replaced by a model that can make one
reset-handshake bit (ready or hold) cross a clock edge later than the other
and a pointer bit resolve one edge late, so that the handshake is exercised
as it can behave on silicon. The model file sets no timescale, so its 0.5 ns
window is read in seconds, and every pointer bit that changed since the
previous edge can be late. That is stricter than the window alone. The sweep
is given below.

===================  ===========================================================
Parameter            Values
===================  ===========================================================
Side reset           write (clk_rd) or read (clk_core)
Synchronizer skew    none; pointers only; ready bit late; hold bit late
Fill at the reset    2 to 15 entries after a read pause, or steady traffic
Reset pulse          1 ns or 150 ns
Clock phase          clk_core 0.05 to 1.80 ns after clk_rd, in 0.25 ns steps
Reset offset         0.37 to 55.27 ns in 6.1 ns steps over the 60 ns pattern
===================  ===========================================================

Every record taken after the write side left reset must be read exactly
once, in order and intact. Each record offered must raise either RD_RECORDS
or RD_DROPS by one. Records unread when a reset begins, and those taken in
the first four clk_rd edges after a read-side reset, may be lost. After a
read-side reset RD_DROPS must also rise, in one step and within the delay
that the interface description gives, by exactly the records taken and never
read. Over a case RD_DROPS therefore rises by the records not taken plus the
records taken and flushed, and nothing else may raise it. The read side must
show empty during its own reset and within four clk_core edges of a
write-side reset, and at least 40 records must pass after each reset.

``make fifo-reset`` and ``make fifo-reset-case`` give the results below.
The first line is the FIFO of the tree. The other three are broken copies
made at run time, which must fail.

=============================================  =====================================================
FIFO                                           Result
=============================================  =====================================================
RTL                                            2,560 cases pass. 181,278 records checked,
                                               10,955 taken and flushed by read-side resets and
                                               counted (at most 15 in one reset), 8,640 handshake
                                               bits a cycle late, 151,294 pointer bits an edge late.
Read side ignores the write side's hold        1,403 cases fail, with stale and repeated records
                                               and wedges.
Write pointer crossing without its register    14 cases fail, all with the hold bit late.
Flushed entries not counted                    1,278 of the 1,280 read-side cases fail.
=============================================  =====================================================

With the ready bit late the count arrives one clk_rd edge later than without
skew, and a bench that allows one edge less fails 319 cases, all with the
ready bit late. Overlapping resets of both sides, the test_mode reset bypass
and the marker path, flushed markers included, are not exercised by this run.

6 Clock controller waveforms with delays
========================================

``tests/occ/msd_clock_controller_timed_tb.sv`` drives both controllers with
clk_rd at 10 ns, clk_core at 12 ns and scan_clk at 40 ns, and watches every
edge at each controller's output (the clock mux u_clock_rd/u_mux/u_cell and
u_clock_core/u_mux/u_cell) and, on the netlist, at every clock pin behind the
two trees. It runs the sequence of section 4 (func, six capture triggers,
shift with triggers given, capture after shift, return to func and twelve
rounds of mode changes) and makes 32 checks. Each trigger must give exactly
two pulses at the output and at every clock pin of its domain, with each
high phase within 0.5 ns of half the functional period, rising edges one
period apart to within 0.01 ns, and no edge in the other domain. In shift
every probe must repeat scan_clk edge for edge, and with scan_clk held low
no probe may rise while triggers are given. No probe may rise while capture
and shift change places, and over the whole run no high or low phase may be
shorter than half the functional period less 0.5 ns (4.5 ns on clk_rd,
5.5 ns on clk_core). The bench prints ``N passed, M failed``, exits with an
error on any failure and writes its figures to ``build/occ_timed/waveforms.tsv``.

The RTL run simulates the two controllers of ``rtl/`` with the kit's
functional cell models at zero delay. The netlist runs take the final
netlist of run 15 (``build/pnr/6_final.v`` of ``build/pnr/6_final.odb``)
with the kit's timing cell models (FUNCTIONAL not defined, Icarus Verilog 13
with ``-gspecify -ginterconnect -T max``) and an SDF per corner. OpenSTA's
``write_sdf`` writes the SDF from the database, the corner's cell Liberty and
the extracted SPEF of the hand-off views, one session per corner
(``scripts/views/sdf.tcl``). The SDF carries no OCV derate.

Icarus reads an SDF of the whole block too slowly to use, so
``tests/occ/timed_netlist.py`` keeps the clock network alone: the cells in
the fan-in of the two muxes, the trees and the 7,323 clock pins at their ends
in run 15 (1,506 on clk_rd, 5,817 on clk_core, eight of them SRAM clk0 pins).
Its delays come from the whole block's SDF, so the cells left out still load
every edge. Per corner, 8,149 cells and 16,175 wires were annotated in run 15.
The eight SRAM cells take no arcs, since the SRAM model has no specify block,
and their wire delays are annotated. Icarus applies no timing check, so the
checks of 7,329 cells were read and not used.

The pulse figures below were measured at each controller's output and over
every clock pin of the domain, over four triggers per domain (run 15, 32 of
32 checks passed in each run).

========  =========================  ===============  ==============  ============  ==================  =========  =============  ========
Domain    Source                     Point            High (ns)       Spacing (ns)  Trigger to first    Pulses     Narrowest      Glitches
                                                                                    pulse (ns)          per        phase (ns)
                                                                                                        trigger
========  =========================  ===============  ==============  ============  ==================  =========  =============  ========
clk_rd    RTL                        output           5.000           10.000        30.300 to 39.800    2          5.000          0
clk_rd    netlist+SDF ss_100C_1v60   output           5.206           10.000        31.613 to 41.113    2          4.794          0
clk_rd    netlist+SDF ss_100C_1v60   1,506 pins       5.137 to 5.182  10.000        32.764 to 42.481    2          4.818          0
clk_rd    netlist+SDF ff_n40C_1v95   output           5.051           10.000        30.768 to 40.268    2          4.949          0
clk_rd    netlist+SDF ff_n40C_1v95   1,506 pins       5.013 to 5.044  10.000        31.220 to 40.817    2          4.956          0
clk_core  RTL                        output           6.000           12.000        38.300 to 44.200    2          6.000          0
clk_core  netlist+SDF ss_100C_1v60   output           6.208           12.000        39.466 to 45.366    2          5.792          0
clk_core  netlist+SDF ss_100C_1v60   5,817 pins       6.062 to 6.101  12.000        40.820 to 47.081    2          5.899          0
clk_core  netlist+SDF ff_n40C_1v95   output           6.040           12.000        38.730 to 44.630    2          5.960          0
clk_core  netlist+SDF ff_n40C_1v95   5,817 pins       5.981 to 6.007  12.000        39.265 to 45.311    2          5.981          0
========  =========================  ===============  ==============  ============  ==================  =========  =============  ========

On run 15 the SDF of each corner annotated 8,149 cells and 16,175 wires
with no error and no unmatched path.

Every run also counted no extra or missing edge in shift and no rising edge
while capture and shift changed places. The trigger passes a two-stage
synchronizer and the counter, so the first pulse follows the trigger by three
to four functional periods plus the insertion delay. The high phases are
longer than half the period because the gate and the mux rise faster than
they fall. The clk_core pin figures include the eight SRAM clock pins, whose
load comes from the SRAM's typical-only model, so they are estimates.

The insertion delay that the same runs measured in func, from the clock port
to the clock pins, is given below as a check of the annotation.

========  =============  ==================  ===================
Domain    Corner         func (ns)           shift, scan_clk (ns)
========  =============  ==================  ===================
clk_rd    ss_100C_1v60   2.464 to 2.681      2.581 to 2.798
clk_rd    ff_n40C_1v95   0.920 to 1.017      0.983 to 1.080
clk_core  ss_100C_1v60   2.520 to 2.881      2.455 to 2.816
clk_core  ff_n40C_1v95   0.965 to 1.111      0.967 to 1.113
========  =============  ==================  ===================

With the constraints' 5% late derate applied, the ss maxima (2.881 and
2.681 ns) come within 1 ps of the clock reports of run 15 (3.025 ns on
clk_core, 2.815 ns on clk_rd), so the tree's delays were taken in full.

``make occ-timed`` writes both SDF files and runs the RTL and both corners,
and ``make occ-timed-case`` runs the bad input. In
``tests/cases/occ_timed_latch_bypassed`` the clk_core gate is replaced by an
AND of the clock and its enable. At ss the bench then fails 5 checks in
run 15: each clk_core trigger gives three pulses at the output and at every
clock pin, and each entry into capture from func leaves a runt, while
clk_rd still passes.

The simulator drops a pulse that is shorter than the delay of the path it
enters, as a cell would, so a glitch of less than one cell delay is not
seen. Setup, hold and pulse-width checks of the cells were not simulated.
The SRAM's own arcs and the logic outside
the clock network were not simulated.

7 Surviving mutants
===================

The sign-off mutant run leaves one control mutant of the merger alive,
number 111: walk_start stuck at 1 where pad_walk is loaded, so pad_walk is
loaded in every idle cycle, not only at walk start. The draws of earlier
runs also left mutant 108, the forward list's full flag, whose proof is
kept. ``make mutant-proofs`` compares each with the design in a sequential
equivalence check of ``msd_merger``: a mutated copy is made at run time by
``sed``, both copies share every input, reset is held low in the first
cycle, and SymbiYosys (smtbmc with Yices) first searches 12 cycles from
reset for a difference at the outputs and then proves equality by
k-induction, with every register pair of the two copies asserted equal in
the same run. An undecided proof fails. The results on the tree's RTL,
from the run of ``make mutant-proofs`` among run 15's own checks (commit
``1d67cc7``, beside other runs), are given below; time is the search and
the proof together.

=======  ==============================================  ======================================  =======  =========
Mutant   Change                                          Result                                  Depth    Time
=======  ==============================================  ======================================  =======  =========
108      the forward list's full flag ANDs only          equal at every merger output in every   k = 2    828 s
         entries 0 to 4 (stuck at 1 after entry 4)       cycle; proved with the invariant that
                                                         the list fills from entry 0
111      pad_walk is loaded in every idle cycle,         equal at every strobed output; five     k = 2    957 s
         not only at walk start                          data outputs compared only while their
                                                         strobes are high
111      the same, with each copy's region table and     equal at every other merger output and  k = 2    1,621 s
         its SRAMs inside the check (pad_walk_table)     both watched table words in every
                                                         cycle; the insert word and key
                                                         compared only with insert_valid
111      the window side: the sort window at depth 24    equal at every window output and        k = 2    43 s
         with other insert data while insert_valid is    register, 2,885 paired bits
         low (window, run at commit ``c895a39``)
=======  ==============================================  ======================================  =======  =========

Mutant 108 is therefore proved equal to the design. Mutant 111 does differ at
the merger's own ports, since table_wdata changes while table_write is low.

The proof pad_walk_table places each copy's region table in the check, with
its two sram_512x32 wrappers around a model of the SRAM macro's port 0
written from the kit's behavioral model. Inputs are registered on the rising
edge, a write stores the bytes of din0 that wmask0 selects when csb0 and web0
are low, a read word is held until the next rising edge and is unknown after
any other edge, and din0 is unused without a write. The model stores one word
at a free address shared by all four macros and gives both copies the same
word at another address only when both read it, which is sound because the
watched words are compared in every cycle. Every other merger output and
both watched table words are compared in every cycle without a strobe. Only
insert_key_address and insert_word, which go to the sort window, are still
compared with insert_valid.

The window side is proved by ``make mutant-proof-window``
(tests/formal/window_proof). It pairs the sort window at the block's
WINDOW_DEPTH with a second window whose key and word inputs are free while
insert_valid is low. Yosys's equiv_make pairs every register and output of
the two by name, and equiv_simple and equiv_induct prove every pair equal,
each step starting from equal pairs. The same run holds the top to one
reader: insert_key_address and insert_word are each declared once, connected
by name at the merger and the window, and named on no other line. Together
with pad_walk_table, mutant 111 is therefore equal to the design at the
block's outputs, so every mutant of the draw is either caught or proved
equal to the design. A SymbiYosys miter of the two windows at depth 24 ended
neither its 12-cycle search within 20 minutes nor its induction within 25,
and a merger miter with the window inside had not finished within 20 minutes
either.

The proofs assume that the registers without reset, and the SRAM contents,
start equal in both copies, and pad_walk_table removes the region table's
own assertion on its free-entry finder, which needs the merger's protocol.
``make mutant-proofs-case`` runs two unequal mutants. One never loads
pad_walk, and the search reports it at step 8 after reset. The other
(tests/cases/table_written_while_idle) inverts table_wdata while table_write
is low and makes the region table write in every cycle, and the table proof
reports it at step 1. Two bad cases hold the window proof: a window that
takes an insertion when bit 63 of an idle word is set
(tests/cases/window_phantom_insertion) leaves arrive_valid unproved, and a
top whose defect port also reads insert_word
(tests/cases/window_insert_second_reader) fails the reader check.

The draw on the tree also left two control mutants of the bundle
transfers' reset handshake, both on the ring side. Neither is equal to the
design. Each makes the ring side ready before the far side's hold has passed
both flops since the ring reset, so the first status round after a ring reset
completes early, and every later round keeps the offset. A status register
then returns its count at a read that the interface description requires to
return 0. The status reads after each ring reset (section 1) catch both in
reset_ring, as given below.

=======  ==============================================  ======================================  ===========
Mutant   Change                                          First failing read in reset_ring        Round
=======  ==============================================  ======================================  ===========
0        u_status_rd's hold synchronizer: the first      RD_RECORDS at clk_ring edge 10 gives    one edge
         flop loses its reset, so it samples the far     0x0000000a, not 0                       early
         side's hold during the ring reset
104      u_status_core's ready rises one edge after      TRACKS at clk_ring edge 9 gives         two edges
         the ring reset, without the far side's hold     0x00000002, not 0                       early
=======  ==============================================  ======================================  ===========

The sign-off mutant run counts both as caught, which leaves 30 of 30 and 19
of 20 in control logic, with survivor 111 of the merger as above.

8 Release bound and flush count
===============================

The merger raises the release bound while a walk runs (plan 5.11.1), and
the event FIFO counts in RD_DROPS the entries that a read-side reset
flushes (plan 4.5). The checks below hold the design to both.

===============================  ==================================================================
Check                            What it holds the design to
===============================  ==================================================================
Reference model unit tests       The bound never passes an open key: six seeded runs of 40 random
                                 tracks with scratches that split at the age limit, wrap joins and
                                 merges compare the bound with every open key at every step; a bound
                                 that leaves out the older ages fails the check. The counts by age
                                 equal the open regions by age. A merge takes no tail of a region not
                                 yet extended (review finding E1), seen failing on a model that takes
                                 every tail.
Bench, release_in_walk           An old region closes at the start of a walk and 200 younger regions
                                 close behind it in the same walk. None is dropped and all 201 leave
                                 in key order; a bound taken only at walk starts drops 177. The
                                 sign-off command takes the run as an extra bench (the bench holds
                                 twelve runs at most), which counts for coverage and mutants.
Bench, exact-rule runs           closed_behind, many_merges and absorbed_entries (section 2) fail:
                                 the bound is not the smallest open key and joins are refused while
                                 the live regions would fit. ``make bench-misses`` runs them.
FIFO one-side resets             Section 5: RD_DROPS rises by exactly the records not taken plus those
                                 taken and flushed; a FIFO that does not count them fails.
===============================  ==================================================================

``make mutant-proofs`` runs section 7's proofs on the merger with the
bound's registers (count_track, the 17 age counts, the three lower address
bounds, the 96 bucket counts and the bound's term registers) held equal in
both copies; the counts take a step's keys only with d_valid, which is low
while pad_walk's registers may differ, so they need no window. The merger's
own checks of its age counts are left out of the miter, since its free
inputs break them and they are not part of the equivalence. ``make
mutant-proofs-case`` also rejects a third unequal copy
(tests/cases/oldest_age_dropped) whose age-15 counts are lost as a walk
starts: its bound differs only after a region has stayed open for 16
tracks, beyond the 12-cycle search, so only the induction step rejects it
(the proof ends undecided at the age-count pair, which fails the run).

The generator's check of release_in_walk also runs the model with release
1.0's bound and requires that it overflows the window there, so the case
cannot pass under the old rule. table_fill's 480 drops are the same with an
exact bound in the model: eight regions whose keys precede those of the 496
regions that close first stay open until the end of the walk, and the key
order holds all 496 behind them in a window of 24 entries.
