.. ----------------------------------------------------------------------------
.. 11-eco1-scan.rst  Functional ECO 1 with scan, routed, and its sign-off
.. ----------------------------------------------------------------------------

=====================================================================
Run 11: functional ECO 1 with scan on its new registers, to sign-off
=====================================================================

Run 10 (runs/10-eco1.rst) stopped after the detailed route of the patched
database. This run changed the patch stage so that the new registers are
scan flops in the existing chains, routed the whole block, found the cause
of the crash after the detailed route, and ran the sign-off command on the
routed database without its post-route repair, since release 1.0's ECO
stage stopped on that database. Release 1.1 is not signed off.

The stages from the patch to the detailed route ran in a clean clone whose
files were those of commit ``b36c0bd`` (its route stage script saved the
detailed route before its antenna rounds), the diode stage of commit
``0e3e35e`` ran by hand on the saved detailed route (the same command as
its make rule), and release 1.0's final database of run 9, rebuilt in run
10, was the start.

1 Changes before the run
========================

- Scan: the plan makes every register but the clock controllers' a scan
  flop (plan, test section). Run 10's 702 new registers were plain flops
  on no chain. The patch stage now makes each new register as its scan
  twin (sdfrtp_1 for dfrtp_1, and so on) and stitches each domain's new
  registers into that domain's chains: the new registers are cut into as
  many slices from west to east as the domain has chains, and each slice
  is ordered nearest first from the chain register nearest its centre and
  put into the chain just after that register. Every chain keeps its ends,
  its domain and each synchronizer first stage's place ahead of its second
  stage. Each new register takes the scan enable net of its nearest scan
  register.
- The patched merger declared count_track after its first use, which
  Verilator and synthesis accepted and the proof tool's reader refused.
  The declaration moved up; the synthesized netlist is the same apart from
  source line attributes (compared after removing them), and so are both
  patches that eco/cone.py takes from it.
- make eco1-mutant-proofs and eco1-mutant-proofs-case (doc/verification.rst,
  section 8): release 1.1's surviving mutant 110 is proved as release 1.0's
  111 was.
- The ECO stages run again only when their inputs' content changes
  (stamps, as release 1.0's stages).

2 Patch, clock and repair
=========================

=====================================================  ===========================  ===========================
Figure                                                 Run 10                       Run 11
=====================================================  ===========================  ===========================
Cells added / registers / cells swept                  10,091 / 702 / 1,257         10,091 / 702 / 1,257
New registers on scan chains                           none                         702 (140 or 141 on each
                                                                                    clk_core chain, 1 on a
                                                                                    clk_rd chain)
New leaves / new spines                                70 / 8                       69 / 8
Latest clk_core sink at ss, placement parasitics       3.185 ns                     3.188 ns
Func repair on global routes: cells added / resized    471 / 788                    838 / 835
Setup WNS after func repair (global-route estimate)    -0.555 ns                    -0.418 ns
Hold after func repair (ff) / shift / capture          +0.098 / +0.066 / +0.069 ns  +0.113 / +0.066 / +0.069 ns
Global route overflow                                  none                         none
=====================================================  ===========================  ===========================

The scan notes of the patch stage (build/eco1/pnr/eco1_replaced.txt):

- chain 1 (clk_rd): 1 new register (u_fifo.flush_drop) ahead of the read
  pointer synchronizer's first stage of bit 4, after its second stage of
  bit 0;
- chains 2 to 6 (clk_core): 140, 140, 140, 140 and 141 new registers.

3 Detailed route and the crash after it
=======================================

The detailed route of the whole block took 110 minutes at 8 threads
(21,858 violations after the first pass, 1,350 after the fifth, then the
guide and stubborn tile passes to 0; run 10 took 77). It left 3.02 m of
wire and 517,857 vias, with no violation. The route stage saved it, and
the first antenna repair stopped on signal 11, as in run 10:

::

    [INFO ANT-0002] Found 202 net violations.
    [INFO ANT-0001] Found 234 pin violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)
     4# grt::RepairAntennas::insertDiode(...)

The patch stage's sweep removes the antenna diodes of dead nets (20 of
them), which leaves 1,776 diodes named ANTENNA_1 to ANTENNA_1796.
If repair_antennas names a new diode from the count of those it finds,
its first name (ANTENNA_1777) is taken, the new cell is not made, and
setDiodeLoc reads the box of a cell that does not exist, which is where the
stack ends. This cause is inferred from the stack and the names in the
database; the tool's source was not read, and no antenna repair has yet
run after the renumbering (section 4). A stage of its own
(eco/eco1_diodes.tcl) now numbers the diodes again from 1 after the
detailed route, and the route stage leaves the antenna rounds to the ECO
stage, which runs the same rounds after its repairs.

4 Release 1.0's ECO stage on the routed database
================================================

flow/eco.tcl extracted the routed database and stopped in its first
repair:

::

    Extracted at ss: setup WNS -0.956 ns, 50 pins over the slew limit
    Estimated on global routes at ss: setup WNS -0.496 ns, 10 pins over the slew limit
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_merger/eco1__33009_/Y' and net 'u_merger/eco1_n5592' ...: found route to 1 pins, expected 2

Two findings:

- The global router takes each routed net's wires as its route, and read
  the wires of 53 nets (new ones and release 1.0's) as reaching only some
  of their pins (114 EST-0026 warnings). The sign-off's routing check finds
  every net of the same database whole (section 5), so the wires are not
  open. A trial that removed those nets' wires and routed them globally
  again (with the overflow that the other wires leave, 5 in all) broke the
  estimate (setup +2.162 ns) and stopped on RSZ-0074 on another net; it is
  not in the flow.
- Extraction reads the ECO's new logic slower than the global-route
  estimate: on the worst path (u_merger/p_num[3] to
  u_merger/age_count[148], 31 cells of the new release bound logic) the
  estimate gives -0.323 ns and extraction -0.956 ns, with 10 to 30% more
  capacitance on most of its nets. Release 1.0's ECO stage read the
  opposite (estimate about 0.3 ns worse than extraction). The path also
  has 0.41 ns of clock skew against it (launch 3.033 ns, capture 2.619 ns
  on a new leaf) and the scan flop's setup of 0.716 ns at ss. The func
  repair before routing aimed at the estimate, so it stopped 0.5 ns short.

A third trial (a copy of flow/eco.tcl, kept out of the repository) left
out the full global route and its estimate: it read the two extracted
SPEF files, started the incremental global route on them, and repaired on
extraction with a setup margin of 0.05 ns. repair_design resized 293 cells
and buffered 38 nets for 316 slew misses, and repair_timing then reported
setup +0.067 ns on its own estimate after 69 resizes and 18 pin swaps (the
nets it changed are estimated on the incremental global routes, so this
figure is not extraction's). Ending the incremental route took 20 minutes,
and the detailed route of the 1,205 changed and trunk nets began with
9,989 violations at 40% of its first pass and 32,475 at 90% (with no
global route of the other nets, the incremental route's guides ignore
their wires), and then stopped on DRT-1231 at
u_merger/cslot_end[36]/RESET_B, the pin of run 9's DRT-1231. No extraction
of its result exists, and it is not in the flow.

5 Sign-off of the routed database without repair
================================================

The final stage (fill, decaps, the flow's final checks) and GDS were run on
the routed database without its ECO stage (FINAL_FROM=eco1_5_route, in a
second clone with the same inputs), and the sign-off command ran on it
with signoff/aizawl_msd_eco1.toml:

=============  =======  =========================================================================
Check          Verdict  Items and figures
=============  =======  =========================================================================
design         pass     14 of 14
size           pass     59,605 synthesized cells (release 1.0: 51,517; at most 111,000)
structure      pass     7 of 7 (the four listed constant outputs)
bench          pass     18 of 18 items; table_fill drops 480, backpressure 34, track pair 2,076
                        cycles
coverage       pass     100% lines, 99.3% branches
mutants        pass     100% of all, 95% of control (survivor 110)
gatesim        pass     24 of 24, on the synthesized and the final netlist
rtl            pass     7,713 of 7,713 registers' next states proved equal to the RTL, with
                        scan_en at 0
equiv          pass     6 of 6, with scan_en at 0
crossings      pass     18 of 18 (the chain ends named in the configuration are unchanged)
frozen         pass     pins, pin order, outline unchanged; 11,010 cells added, 1,300 removed,
                        127 resized, 69 moved, 39,715 nets rerouted
placement      pass     4 of 4
macros, grid   pass     7 of 7, 7 of 7
routing        pass     6 of 6; 0 router violations, 3.02 m of wire
drc, lvs       pass     3 of 3, 10 of 10
parasitics     pass     3 of 3
corners, sdc,  pass     15 of 15, 32 of 32, 26 of 26, 3 of 3
constrained,
exceptions
power, ir      pass     108.2 mW on the workload at tt (release 1.0: 103.6); drop 0.036%
goals          pass     3 of 3; bench_table_fill_region_drops 480, recorded
antenna        FAIL     202 nets over the ratio (no antenna repair after the detailed route)
electrical     FAIL     slew at ss: 50 pins over 0.75 ns in each mode, worst 1.31 ns at
                        u_merger/_19144_/B
slack          FAIL     setup at ss in func and capture -0.956 ns (u_merger/p_num[3] to
                        u_merger/age_count[148]), 376 endpoints, 106.6 ns in all; hold met
                        everywhere (worst +0.044 ns)
clocks         FAIL     clock pin slew at tt 150.6 ps against 150 ps at u_merger/p_num[3]/CLK,
                        26 pins over; port skew met
record         error    runs/signoff.csv has no row for the ECO's configuration (a row is
                        recorded with --record by a run that passes)
=============  =======  =========================================================================

The verdict is SIGNOFF FAIL with 25 checks passed (lock, rebuilt, levels
and faults not applicable). Every failure but the record is one that the
ECO stage repairs in release 1.0 (antenna, slew, setup) or follows from
it: the clock pin slew at tt is 0.6 ps over at the launching register of
the worst path, whose leaf in release 1.0 was 0.8 ps under the limit.
The layout of this database (GDS, with fill):

.. image:: eco1-route.png

6 State at the end of this run
==============================

Release 1.1 is not signed off. What landed: the scan stitching of the
new registers, the diode numbering stage, the content stamps of the ECO
stages, the mutant proofs of release 1.1, and this record. The committed
make rules still run flow/eco.tcl after the route, which stops with
RSZ-0074 on this database, so ``make eco1-gds`` does not reach a final
database from a clean checkout; the final database and GDS of section 5
were made by hand from the routed database.

Next, in order, each judged before the 110-minute route:

- The repair before routing (eco/eco1_repair.tcl, func) aims at the
  global-route estimate, which reads the new logic 0.5 to 0.6 ns fast on
  this database: give it a setup margin of that size, as release 1.0's ECO
  stage derives its margin from the two figures.
- The new registers' leaves: on the worst path the capturing leaf is 0.41
  ns earlier than the launching one. The clock rule that picks spines by
  their early latest sink suits the tree's insertion cap but not paths
  into the new registers, whose inputs come from deep logic.
- The post-route repair: a stage that does not depend on the global
  router reading every routed net's wires (section 4).
- Then the sign-off with ``--record`` (its record row), ``make
  eco1-views`` and ``make eco1-own-checks`` (scan shift through the longer
  chains, insertion table, timed clock controllers).

The floorplan and scan check (scripts/check_floorplan.tcl) had run only on
placed databases: on a routed one it stopped on the wire reader, and it
counted fill and antenna diodes as logic in the macro channels (804 in
release 1.0's final database). Both are mended, with a routed bad case
(one signal wire on met5, which it fails). On this run's final database it
passes 62 of 62: chains of 748, 749, 1,172, 1,172, 1,173, 1,109, 1,174 and
345 registers, 7,642 of 7,642 scan registers in a chain, each on scan_en,
33 of 33 synchronizer first stages shifting into their own second stage.
Release 1.0's final database passes 62 of 62 as well. The scan shift
simulation (``tests/netlist/run scan``) on this run's final netlist
passes all eight chains (8 passed, 0 failed, 108 s): each chain's first
bit comes out after as many shifts as it has registers. The four-state
run (5 of 5 phases with no unknown control output) and the zero-delay
clock controller run (30 of 30) pass on the same netlist. Insertion delay
tables, views and the timed clock controller run need the views, which
were not made from this database.
