.. ----------------------------------------------------------------------------
.. 08-constant-nets.rst  Dead and constant logic, repairs that see their edits
.. ----------------------------------------------------------------------------

==================================================================
Run 8: no dead or constant logic, repairs that see their own edits
==================================================================

The frozen RTL (commit ``78c45d5``) was built again from synthesis with the
scripts of this record, first in the working tree and then, for the figures
below, by ``make signoff`` in a clean checkout. Run 7 had missed setup by
0.391 ns and left 128 pins over the slew limit, nearly all of them behind
the ECO stage's own buffers.

1 Slew: constant nets
=====================

Run 7's worst slews sat on o21ai_0 and nor2_1 cells driving about 1.4 mm to
an SRAM input buffer, with up to 41 antenna diodes on the wire. A probe on
run 7's global-route database, with every diode removed, still gave the
timer's slew of 13.1 ns on ``u_tbuf/_1478_/Y`` and 8.1 ns on
``u_tbuf/_1883_/Y``, and repair_design inserted nothing on either net, with
or without case analysis, and with a 300 um wire limit that split 1,417
other nets:

.. code-block:: text

   before: _1883_ 8.144321 _1478_ 13.133871
   [INFO RSZ-0037] Found 1417 long wires.
   [INFO RSZ-0038] Inserted 1509 buffers in 1417 nets.
   after: _1883_ 8.144321 _1478_ 13.133871
   u_tbuf/_1883_/Y pin_sim_logic_value = 0
   u_tbuf/_1883_/A2 ... = 1    u_tbuf/_1883_/B1 ... = 1

The driver's output is a netlist constant: both of its other inputs are
tied high behind module boundaries, so the o21ai_0 always drives 0 into an
SRAM data bit that no writer sets. repair_design passes over a net whose
value the timer holds constant, while sign-off times its slew in every
mode. Run 7's netlist held 197 such gates, and 53 cells that drove nothing
at all (track buffer read muxes, FIFO fields and merger and builder outputs
that no parent reads), with the storage behind them.

Fix, in synthesis and the floorplan stage:

- ``SYNTH_OPT_HIER`` carries constants and unread outputs across module
  boundaries before mapping, and ``flow/synth_clean.tcl`` runs ten rounds of
  opt_hier and opt_clean on the mapped netlist; the chain from the event
  builder through the FIFO to the track writer needed five.
  ``flow/synth_names.py`` gives the uniquified modules plain names.
- The floorplan stage drives each remaining constant output (66) from a
  tie cell, which repair_tie_fanout places at its loads, and removes the 83
  cells left without loads (eliminate_dead_logic).
- repair_design runs with scan_en and test_mode free in placement, global
  route and ECO, since func's case analysis holds nets constant that shift
  and capture toggle.

======================================  ============  ============
Figure                                  Run 7         Run 8
======================================  ============  ============
Synthesized cells                       52,436        51,517
Cells that drive nothing                53            0
Gates with a constant output            197           12 (port buffers of tied outputs)
SRAM inputs buffered before routing     344           302
======================================  ============  ============

2 Slew: antenna diodes
======================

The global route stage now reports the pins over the slew limit (scan_en
and test_mode free), the worst slew and the diodes after each step:

.. code-block:: text

   Slew after repair: 0 pins over the limit, worst 0.000 ns, 0 antenna diodes
   Slew after antenna repair: 57 pins over the limit, worst 1.990 ns, 1305 antenna diodes
   Slew before round 1: 39 pins over the limit, worst 3.740 ns, 1592 antenna diodes
   Slew before round 2: 88 pins over the limit, worst 2.180 ns, 1741 antenna diodes

The repair rounds after antenna repair did not converge: repair_design on
the global routes stopped with EST-0104 (inconsistent parasitics state)
once repair_antennas had changed them, so the rounds repair on placement
estimates, and each full global route after them moved other nets, whose
new antenna violations took more diodes. A probe on this database showed
that a repair inside an incremental global route (estimate first, then
``global_route -start_incremental``, repair_design, detailed placement,
``-end_incremental``) runs without error and leaves no pin over the limit
on the estimate; it is not yet in the stage. The ECO stage makes that
repair on the routed database.

==========================================  ==============  ==============
At the end of global route                  Run 7           Run 8
==========================================  ==============  ==============
Pins over the slew limit                    654 (func)      88 (all modes)
Worst slew                                  15.79 ns        2.18 ns
Antenna diodes                              2,195           1,741
Setup WNS on the estimate                   +0.219 ns       +0.140 ns
==========================================  ==============  ==============

3 ECO stage
===========

The ECO stage is now a short list of fixes found in the routed database's
reports. It no longer buffers weak drivers, and the clk_core port buffer
and the clk_rd buffer at three quarters of the corridor are placed by the
clock tree stage. The route stage left no marker, so no met4 patch was
needed at an SRAM pin (the patch step stays and reports 0).

- Its parasitics come from the kit's maximum and minimum OpenRCX rules, one
  corner a session, with the kit's resistance per cut (mcon 9.3, via 4.5,
  via2 and via3 3.41, via4 0.38 ohm). With the platform's single rule
  file it read -0.016 ns of setup where sign-off read -0.388 ns.
- The estimate on global routes comes before ``global_route
  -start_incremental`` (run 7 stopped there with EST-0005), so
  repair_design and repair_timing re-estimate the nets they change on
  their incremental global routes. The setup margin is the gap between the
  estimate and the extracted slack plus 0.05 ns, at least 0.05 ns.
- The router stopped with DRT-1231 on ``u_merger/p_entry[45]$_DFFE_PN0P_``
  RESET_B, a pin of a net whose pins and cells the stage had not changed,
  with no moved cell near it (probe). A second route in the same session
  iterated at 1,005 violations without progress, and padding the moving
  cells did not help. The stage now lists such pins and stops, and the
  make rule runs it once more with their nets' wires destroyed before the
  route, which routed clean.
- With 10% slew margin two pins stayed over the limit in sign-off
  (0.7828 ns at ``u_tbuf/u_buf_a_lo/wire17978/A``, 0.7512 ns), so the
  margins are 25%.

.. code-block:: text

   (first ECO, 10% margins, sign-off --only slack,electrical,clocks,parasitics)
   PASS  parasitics, clocks
   OPEN  electrical   slew/*/ss_100C_1v60: 2 pins over; worst u_tbuf/u_buf_a_lo/wire17978/A 0.7828 ns
   slack: setup +0.216 ns, hold +0.035 ns (only the stale pending row failed)

4 Sign-off
==========

``make signoff`` ran in a clean checkout, first at commit ``88c170a``. The
ECO stage stopped there with DRT-1231 and was mended three times (commits
up to ``8fe6c0e``), then given the kit's extraction rules and 25% margins
(``68d261e``); the sign-off configuration then took the chains' new end
registers and the constant region word bits (``f5825b5``). The checkout was
brought forward to each of these before the stages they touch ran again;
the scripts of synthesis to detailed routing are the same in all of them.
With 10% margins the ECO database had missed only the two slews above; a
check run on the final database before the full run (``signoff --only
slack,electrical``) passed both. The full run (about half an hour, drc the longest):

.. code-block:: text

   PASS  design size bench coverage structure equiv crossings grid antenna
         macros gatesim placement power parasitics electrical slack corners
         ir routing clocks constrained sdc exceptions rtl mutants lvs drc goals
   figures: bench_track_pair_cycles=2076 synth_cells=51517 die_area_um2=5.9193e+06
            cell_area_um2=5.1768e+05 wire_length_um=2.6936e+06 power_mw=103.53
            setup_slack_ns=0.042691 hold_slack_ns=0.038427 timed_endpoints=62901
   SIGNOFF PASS aizawl_msd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

A first full run on the same database had failed two checks that the new
netlist brought: structure (defect_data[43:40], zero in the region word's
format, are now constant outputs, listed under [[allow]] with that reason)
and crossings (the chains, stitched by placement, now end on other
registers; the two chain-end entries list the current ones).

==========================================  ==============  ==============
Sign-off                                    Run 7           Run 8
==========================================  ==============  ==============
Verdict                                     FAIL, 27 pass   PASS, 28 pass
Setup WNS, ss                               -0.391 ns       +0.043 ns
Hold WNS                                    +0.053 ns       +0.038 ns
Pins over the slew limit, ss                128             0
Worst slew, ss                              2.745 ns        met
SRAM pin at ff against 0.04 ns              0.1365 ns       held to 0.75 ns ([[timing.macro_pin]])
Synthesized cells                           52,436          51,517
Cell area                                   0.537 mm2       0.518 mm2
Power on the workload                       105.8 mW        103.5 mW
Die area                                    5,938,690 um2   5,919,345 um2
==========================================  ==============  ==============

5 Own checks
============

``make own-checks`` in the same checkout stopped at its first miss, the
clock report below, so the checks after it ran by ``make -k`` on the same
database. Results: check_floorplan 62 of 62, scan shift 8 of 8 chains
(748, 748, 1,032, 1,032, 1,033, 1,032, 1,033, 345), four-state run 5 of 5,
controller netlist run 30 of 30, FIFO one-side resets 2,560 of 2,560,
mutant proofs (forward_full 65 s search and 464 s proof, pad_walk 17 s and
317 s, both equal as in the verification document), and every bad case was
rejected. The timed clock controller run passed 32 of 32 checks at RTL, ss
and ff, but its annotation check failed at first: Icarus stopped on one SDF
syntax error per corner and named no line. The last cell of run 8's SDF lies
outside the clock network, and the script that keeps the network's cells
dropped that cell's block together with the file's closing parenthesis. With
the parenthesis held apart (commit ``c2c8ddc``), both corners annotate 7,248
cells and 14,588 wires with no error, and the same 32 checks pass with the
same figures; the bad case is still rejected.

The insertion table (``make clock-reports``) misses on one row:

.. code-block:: text

   FAIL insertion delay: func ss clk_core on clk_core (tree): max 3.201 ns against 3.2 ns, skew 0.497 ns against 0.6 ns
   FAIL insertion delay: capture ss clk_core on clk_core (tree): max 3.201 ns against 3.2 ns, skew 0.497 ns against 0.6 ns

The figure counts from the input of the constraints' clkbuf_8 on the
clk_core port; from the pin, which the specification names, the latest
sink is at 3.125 ns. The latest sinks (u_rtab/u_ram_lo and merger
registers) sit behind clk_core_branch_2, whose stage takes 0.64 ns at ss
on 0.32 pF, and the clk_core port buffer that the tree stage now places
takes 0.29 ns. Run 7 read 3.129 ns and 0.365 ns of skew. The miss stands
in signoff/pending; balancing that branch is the next change to the tree.

The release run, ``signoff run --release`` once on the same database:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1912 s
   SIGNOFF PASS aizawl_msd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

6 Open
======

- clk_core insertion delay, above (a miss by 1 ps on the project's own
  check).
- The global route stage's repair after antenna repair does not converge
  (section 2); the ECO stage repairs those nets.
- The DRT-1231 stop in the ECO stage costs one extra ECO session; the
  cause of the lost access point was not found.
