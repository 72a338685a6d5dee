.. ----------------------------------------------------------------------------
.. 12-eco1-repair.rst  Functional ECO 1: post-route repair stage and reroute
.. ----------------------------------------------------------------------------

==================================================================
Run 12: functional ECO 1 with a post-route repair on extraction
==================================================================

Run 11 (runs/11-eco1-scan.rst) routed release 1.1 with 0 router
violations, but release 1.0's ECO stage stopped on its first repair, so
antennas, slew and setup were left unrepaired. This run replaces that
stage, for the ECO only, by two stages of its own, and rebuilt release 1.0
and the ECO from a clean checkout on a new machine (the build folder of
run 11 was lost with the old one). Release 1.1 is not signed off: the run
reached the 15th pass of the ECO's detailed route, every figure before it
equal to run 11's.

1 Changes before the run
========================

Release 1.0's stages, scripts and thread counts are unchanged. The ECO's
stages up to the detailed route are run 11's; after it:

- Repair stage (``eco/eco1_eco.tcl``, database ``eco1_6_repair``). The
  routed database is extracted at ss and ff in sessions of their own
  (``flow/extract.tcl``). ``eco/eco1_clock_leaves.tcl`` extracts it at the
  typical corner with the nominal rules, in its own session, and lists the
  clock leaves with any sink whose clock pin slew is over 0.140 ns (10 ps
  under the 0.15 ns limit). The repair stage reads the two SPEF files,
  makes each listed leaf a clkinv_16, runs repair_design with 25% slew and
  capacitance margins, repair_timing for setup with a 0.10 ns margin and
  for hold with 0.03 ns, and legalizes with every unchanged cell locked.
  It then destroys the wires of every net whose pins changed or whose cells
  changed master, place or orientation, of the nets under the route
  stage's last markers, and of the trunk-rule nets, and saves the
  database. It never calls the global router, whose reading of routed
  wires stopped release 1.0's ECO stage on run 11's database (RSZ-0074).
- Route stage (``eco/eco1_reroute.tcl``, database ``5_3_eco``). The whole
  design is routed globally with the route stage's layer adjustments; the
  router keeps the wired nets' routes and routes the unwired ones around
  them. Around the merger that leaves global cells over by one or two
  tracks, so the global route runs with ``-allow_congestion`` and the
  detailed router settles it. Then release 1.0's ECO stage's steps: the
  detailed route, a second run of the stage with the wires of listed pins'
  nets destroyed when the router stops on a pin without access point
  (DRT-1231), at most three antenna rounds, and met4 patches over the
  notches at SRAM pins.
- The make rules give each stage a content stamp, as for the other
  stages.

Trials on run 11's routed database in the previous build folder, before
these stages were written (their logs went with that machine; the
figures are those noted at the time):

- The repair stage on run 11's routed database found the same 9 clock
  leaves over 0.140 ns at the typical corner as the sign-off command's
  clock check (worst clk_core_leaf_23, 0.1626 ns at an SRAM clk0, and
  clk_core_leaf_281, 0.1506 ns); repair_design took 316 slew misses down
  to 4 pins inside the 25% margin (293 cells resized, 12 buffers);
  repair_timing took setup at ss from -0.913 to +0.065 ns on its own
  estimate (75 cells resized, 19 pin swaps; the nets it changes are timed
  on the wire load model, so this is not extraction's figure); hold at ff
  needed nothing (+0.084 ns); legalization moved 385 cells, at most 91 um;
  1,163 nets and 64 trunk nets were left to route again. About 12
  minutes.
- Incremental global routing (``-start_incremental`` before the repairs,
  ``-end_incremental`` after) spent over 20 minutes in its maze stage
  around the merger and was stopped.
- A full global route without ``-allow_congestion`` stopped on GRT-0116,
  with 489 global cells over by one or two tracks around the merger.
- With ``-allow_congestion`` the global route took about 20 minutes; the
  detailed route then had 7,347 markers at 80% of its first pass after 4
  minutes and stopped on DRT-1231 at
  ``u_merger/cslot_end[36]$_DFFE_PN0P_/RESET_B``, the pin on which release
  1.0's ECO stage stops in every run (run 9, and this run's rebuild of
  release 1.0, section 2). Its second run was cut off by the end of that
  machine.

CI: the function and ECO steps now run as one group beside synthesis and
placement (``scripts/ci``), each group with its own log and tally; a
group that leaves no tally fails the run (seen once with a copy whose
function group stops before its tally: 5 passed, 1 failed, exit 1).

2 Release 1.0 rebuilt
=====================

``make gds`` in a clean checkout of commit ``03db977`` on the new machine
(release 1.0's files are unchanged since run 9), then ``make views`` and
``signoff run signoff/aizawl_msd.toml -j 4 --record``:

=======================  ========  =====================================
Stage                    Minutes   Note
=======================  ========  =====================================
synthesis                2
floorplan and grid       1
global placement         16
placement, scan, repair  6
clock trees              10
global route             29
detailed route           56        0 violations after the 8th iteration
ECO stage                36        DRT-1231 at cslot_end[36]/RESET_B,
                                   second run routed clean
final and GDS            1
=======================  ========  =====================================

The sign-off command gives SIGNOFF PASS with 29 checks (not applicable:
frozen, rebuilt, levels, faults, record), setup +0.078 ns, hold +0.034
ns, 103.57 mW, 51,517 synthesized cells, and runs/signoff.csv is
unchanged by ``--record``: release 1.0 rebuilds to run 9's figures.
``make -k own-checks`` then ran on it beside the ECO's stages and passed
(10:17 to 11:20): check_floorplan 62 of 62, scan shift 8 of 8 chains,
four-state run 5 of 5, clock controllers 30 of 30 on the final netlist and
32 of 32 timed at RTL, ss and ff, insertion table within every cap
(clk_core 3.115 ns at ss, skew 0.495 ns), FIFO one-side resets 2,560 of
2,560, the mutant proofs (forward_full, pad_walk, pad_walk_table), and
every bad case rejected.

3 ECO stages to the detailed route
==================================

The patched tree's synthesis and the cones were made by their make rules
beside release 1.0's flow; ``make eco1-gds`` started when release 1.0's
GDS was written (09:15) and ran the patch stage, the repair passes per
mode and the detailed route, with release 1.0's views, sign-off run and
own checks beside it. Every figure that run 11's record gives repeats:

=====================================================  ======================================
Figure                                                 Run 12 (run 11 the same)
=====================================================  ======================================
Cones: merger / FIFO                                   700 new, 47 changed, 63 removed
                                                       registers, 9,669 cells / 2 new, 37
                                                       changed, 422 cells
Patch stage                                            10,095 cells added, 63 registers and
                                                       1,257 cells removed; 701 registers on
                                                       69 new leaves and 8 new spines, 1 on
                                                       an existing leaf; 702 new scan
                                                       registers in the chains
Func repair on global routes                           838 cells added, 835 resized; setup
                                                       WNS -5.121 to -0.418 ns at ss, hold
                                                       +0.113 ns at ff
Shift / capture hold passes                            nothing to repair (+0.066 / +0.069 ns)
Detailed route: markers after passes 1 and 5          21,858 / 1,350 (later passes: 688
                                                       after the 8th, 162 after the 14th;
                                                       run 11's record gives none)
=====================================================  ======================================

The patch stage took 6 minutes, the repair passes 12, and the detailed
route started at 09:33 on 8 threads. This run made no new layout picture: its
patch and route repeat run 11's, whose pictures are runs/eco1-placement.png
and runs/eco1-route.png.

4 Repair stage
==============

Not reached at the time of this record: the detailed route was in its
15th pass (162 markers after the 14th) at 11:50, 137 minutes in, against
run 11's 110 minutes to 0 markers; the sign-off run and own checks of
release 1.0, and CI runs, shared the machine with it here.

5 Route stage
=============

Not run: it comes after the repair stage, which had not started when
this record was written.

6 State at the end of this run
==============================

Release 1.1 is not signed off, and the ECO's repair and route stages
have not yet run from a clean checkout. Release 1.0 rebuilds from a clean
checkout to run 9's figures and passes the sign-off command. What landed
with this record: the repair and route stages of the ECO (section 1),
their make rules and content stamps, and CI's two groups.

Next, in order: the repair stage on this route (about 12 minutes for the
repairs in the trial of section 1, after the two extractions), the route
stage and its second run on a pin without access, then ``make eco1-gds``'s
final database and GDS, ``signoff run signoff/aizawl_msd_eco1.toml
--record``, ``make eco1-views`` and ``make eco1-own-checks``. From a
clean checkout the whole of ``make signoff`` takes over six hours; it can
be taken in parts, since each stage starts from the saved database of the
one before and is redone only when its stamp's content changes.
