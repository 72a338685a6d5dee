.. ----------------------------------------------------------------------------
.. 10-eco1.rst  Functional ECO 1: release bound and FIFO flush count
.. ----------------------------------------------------------------------------

===================================================================
Run 10: functional ECO 1 on release 1.0's final database
===================================================================

Release 1.0 (run 9, commit ``e389480``) was rebuilt from a clean checkout
by ``make gds views`` and the sign-off command: SIGNOFF PASS, 28 checks,
every figure equal to run 9's (setup +0.078 ns, hold +0.034 ns, power
103.57 mW, 51,517 synthesized cells), and runs/signoff.csv unchanged. That
database is the start of functional ECO 1, which makes release 1.1.

1 The change
============

Two RTL changes, each a patch in ``eco/patches`` applied by ``make
eco1-src`` to a copy of the frozen tree:

- The merger's release bound follows the open regions during a walk (plan
  5.11.1): counts of open table regions per age (T minus the key track, 0
  to 16), lower address bounds and 16-address bucket counts for the ages 0
  to 2, and a bound register that keeps its larger value. The rule was
  written into the plan first, reviewed from the requirements and the plan
  alone (review findings E1 to E11), and implemented in the reference model
  before the RTL.
- The event FIFO counts in RD_DROPS the entries that a read-side reset
  flushes (plan 4.5): the read pointer's Gray copy keeps the last read
  position through the read side's reset, and one cycle after the write
  side first sees the read side not ready it adds the unread entries.

The bench patch prints each run's REGION_DROPS as a figure; the FIFO patch
holds the one-side reset bench to the new count and adds a broken copy that
does not count.

2 The patch
===========

``eco/cone.py`` compares the synthesized netlists of release 1.0 and of the
patched tree, unit by unit (the merger, and the event FIFO with its
synchronizers flattened in). Registers are known by their RTL name and bit.
New registers, and the registers named as changed, get their input cones
copied gate by gate back to register outputs that both netlists hold; the
registers that the new netlist lacks are removed.

====================  =========  =========  =========  ============  ===========
Unit                  New regs   Changed    Removed    Cells added   Pins rewired
====================  =========  =========  =========  ============  ===========
u_merger              700        47         63         9,669         47
u_fifo                2          37         0          422           41
====================  =========  =========  =========  ============  ===========

The merger's changed registers are bound_track, bound_address, bound_open
and the previous-track term (walk_track_term, walk_address_term); the
removed ones are release 1.0's bound terms (open_*, start_*, fold_*) and the
registers that only they read. The FIFO's changed registers are the room
flags, the write pointer, RD_DROPS, the read pointer's Gray copy (whose four
kept cells have their reset pin tied inactive; its top bit is a new
register, no longer shared with the read address) and the first stage of
the read pointer's synchronizer, whose top bit now takes that register.

The patch stage (``eco/eco1_patch.tcl``) removes the final stage's fill and
decaps (242,005 cells), adds the cells, rewires the changed registers'
inputs, removes the 63 registers (each removed scan register's chain input
is joined to the next register in its chain) and sweeps the logic that no
longer reaches a live load: 1,257 cells (20 of them antenna diodes) and
1,308 nets. ``build/eco1/pnr/eco1_replaced.txt`` lists every cell and net
removed and every pin rewired; it is a build product, not committed.

3 Placement and clock
=====================

Each new cell starts at the centre of the placed cells it connects to,
moved twelve times to the mean of its nets' other cells. Trials on the
database, judged at global route:

- Legalized from those positions alone, the new cells filled every gap
  around the merger: 40 um bins were 96 to 99% full and global routing
  overflowed there.
- Spread by hand to 20 um bins of at most 65% fill, they took 4.0 m of wire
  in their 10,171 nets.

The stage now runs the global placer on the new cells alone, from those
positions, with every placed cell locked (target density 0.6), and then
the legalizer. Its thread count is pinned at three, since the placer
repeats only at a fixed count.

The 700 new merger registers get 70 new leaves (clkinv_8, at most 20
registers within 250 um, as the tree's own). Trials on placement
parasitics, against 3.134 ns for the tree's latest clk_core sink at ss
before the patch:

==============================================================  ==============
New leaves fed from                                             Latest sink
==============================================================  ==============
the nine nearest spines (cells at their connections' centres)   3.264 ns
eight new spines at their leaves' centres, fed from branches    3.207 ns
spines chosen by their sinks' arrivals                          3.235 ns
new spines beside the branches (cells placed by the placer)     3.294 ns
new spines at their leaves' centres (cells placed by the placer) 3.509 ns
nearby spines with room and an early latest sink, two new       3.185 ns
leaves each at most, new spines beside branches for the rest
==============================================================  ==============

The last rule is the stage's. The two new FIFO registers join the leaf of
their nearest register on the same clock, and every new register joins the
reset net of its nearest register on the same reset.

4 Routing
=========

A global route of the new nets alone among release 1.0's wires overflowed
by 309,613 (met1 97 over in one cell): those wires left 5 to 9 tracks per
global-route cell around the merger. The patch stage therefore removes
every signal wire, and the ECO routes the whole block again with release
1.0's global-route settings: no overflow. This is not the incremental route
that the change asked for; the pins, pin order and outline are kept, and
every placed cell of release 1.0 that the patch did not remove stays in its
place.

Repair on global routes in func added 471 cells and resized 788, and left
setup at -0.555 ns on the estimate, which reads about 0.3 ns worse than
extraction on this block; the hold passes in shift and capture changed
nothing (hold +0.066 and +0.069 ns on placement parasitics). Release 1.0's
ECO stage (``flow/eco.tcl``) then repairs the routed database on its own
extraction, as it did release 1.0's.

5 Checks of the change
======================

Run on the patched tree (``make eco1-src``), before the layout:

=====================================  ===========================  ==========================================
Check                                  Release 1.0 (run 9, rebuilt)  Release 1.1
=====================================  ===========================  ==========================================
Bench, twelve runs                     12 of 12                      12 of 12 (signoff bench on the ECO's
                                                                     configuration, 18 of 18 items)
release_in_walk                        fails: 177 of 201 dropped     passes: none dropped (make eco1-bench)
table_fill / backpressure drops        480 / 34                      480 / 34
Track pair cycles (512 + 512 events)   2,076                         2,076
Line / branch coverage                 100% / 99.3%                  100% / 99.3%
Mutants caught, all / control          30 of 30 / 18 of 20           30 of 30 / 19 of 20
FIFO one-side resets                   2,560 of 2,560                2,560 of 2,560, flushed entries counted
=====================================  ===========================  ==========================================

The mutant draw of release 1.1 leaves one control survivor, number 110:
walk_start stuck at 1 where pad_walk is loaded, the same change to pad_walk
as release 1.0's survivor 111. It is not yet proved for the ECO's merger.

table_fill still drops 480 regions, as many as an exact bound gives in the
reference model: eight regions whose keys precede those of the 496 regions
that close first in the walk stay open until its end, and the key order
holds all 496 behind them in the 24-entry window.

6 State at the end of this run
==============================

The patch, the repairs in func, shift and capture, and the global route of
the whole block (no overflow) are done. Detailed routing of the whole block
converged to 0 violations after 77 minutes (8 threads; 4,617 after the
first pass, 320 after the sixth), and the first antenna repair that
followed (221 antenna violations, 178 nets) stopped the session on signal
11 before the database was saved. The route stage now saves the route
before its antenna rounds and no longer wraps an incremental global route
around the wire removal (the one difference from release 1.0's route
stage, whose antenna rounds are the same); the cause of the crash was not
found.

So the ECO's database has not reached the routed state, release 1.0's ECO
stage, the final stage, GDS, views or sign-off, and release 1.1 is not
signed off. What remains, in order: ``make eco1-gds`` (from the capture
hold pass's saved database: detailed route, antenna rounds, extraction and
``flow/eco.tcl``, final, GDS), ``signoff run
signoff/aizawl_msd_eco1.toml``, and ``make eco1-own-checks``. Open
questions for that run:

- Setup: the repair on global routes left -0.555 ns on the estimate;
  ``flow/eco.tcl`` repairs on extraction.
- Insertion delay: the tree's latest clk_core sink is 3.185 ns on placement
  parasitics (3.134 ns before the patch; release 1.0's extracted figure is
  3.115 ns against the 3.2 ns cap).
- The 702 new registers are not scan registers and are on no chain; the
  63 removed ones shortened the clk_core chains. The scan checks and the
  floorplan check's chain items will show it.
- The rtl check pairs registers by name; the new arrays are flattened by
  synthesis (age_bucket[0] to age_bucket[479]), as the sort window's are.

The placement of the patched database (after the repairs, before routing):

.. image:: eco1-placement.png

Run 11 (runs/11-eco1-scan.rst) continues from here, with the new registers
on the scan chains.
