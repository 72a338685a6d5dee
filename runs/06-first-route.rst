.. ----------------------------------------------------------------------------
.. 06-first-route.rst  First routed database, GDS and sign-off checks
.. ----------------------------------------------------------------------------

====================================================
Run 6: first routed database, GDS and its ECO stage
====================================================

The RTL of commit ``78c45d5`` (frozen) was synthesized and taken through
every stage with the scripts of commit ``2cf4905``: floorplan with the SRAM
tops 0.58 um above a routing-cell boundary, placement (WNS +0.381 ns at ss,
ideal clocks, 49% utilization after repair), the hand-built trees, global
route, detailed route on met1 to met4 at eight threads, fill and GDS.

Clock trees
===========

``scripts/insertion_report.tcl`` on ``5_cts.odb`` (placement parasitics),
latest clock pin, ns:

==========  ================  =======  =======  ==========  =======
Mode        Domain            ss max   ss skew  ff max      ff skew
==========  ================  =======  =======  ==========  =======
func        clk_rd            2.671    0.196    1.081       0.084
func        clk_core          3.044    0.522    1.250       0.227
func        clk_ring          1.538    0.201    0.647       0.100
shift       scan_clk (all)    3.198    0.522    1.353       0.283
capture     clk_ring on scan  2.879    0.201    1.170       0.100
==========  ================  =======  =======  ==========  =======

Setup after the tree +0.374 ns at ss; hold at ff +0.052 (func), +0.061
(shift), +0.052 ns (capture).

Routing
=======

Global route: no overflow after the first pass or after repair (met2 about
19%, met4 about 7% used). Antenna repair in the global-route stage found
830 violations and took five rounds; the detailed route stage ended with 0
router violations after three more antenna rounds and 26 nets still over
the ratio, all into SRAM inputs. Detailed routing took about 75 minutes.

Sign-off on the routed database before any fix
===============================================

``signoff run --only timing,drc`` on this database (build/signoff-pre):

- drc: clean (3 of 4 items; the fourth is the stale pending row), 30
  minutes; density not checked, the SRAMs are black boxes.
- sdc, constrained, exceptions: pass.
- slack: setup -0.118 ns at ss in func and capture, one endpoint
  (``u_fifo/entry[3][29]`` to ``u_writer/write_count[5]``); hold -0.043 ns
  at ff and -0.016 ns at tt in shift, 16 endpoints, all from ``ring_in_*``
  ports to ring registers.
- parasitics: 507 nets without parasitics. The tree stage had named each
  tree net after the cell driving it, and the extracted names collided.
  The same collision stopped Yosys on the final netlist, so rtl,
  structure, equiv and crossings could not run.
- electrical: 2,317 pins over the slew limit at ss, almost all on nets
  carrying antenna diodes: the repair rounds had put up to 88 diodes on one
  net into an SRAM input (gate area 0.06 um2), 6,038 in all. Also 18 SRAM
  data outputs over their 27.56 fF limit and 120 leaf inverters over the
  fan-out limit of 20 (leaf clusters were allowed 24 sinks).
- clocks: the clk_rd and clk_core ports drive their controllers' gate and
  six registers with no buffer; the clk_rd ones see a 300 ps edge at
  typical after 730 um of wire.

ECO stage
=========

``flow/eco.tcl`` on the routed database, as stage 5_3_eco: nets renamed
apart from their cells (529), every diode removed, a buf_4 8 um out from
each driven SRAM input (344), a twin beside each leaf over fan-out 20 (120),
a clkbuf_16 at the clk_rd and clk_core pins, a delay cell behind each
``ring_in_*`` port buffer for the shift-mode hold (47), repair_design and
setup repair with a 0.15 ns margin on placement parasitics, then
legalization of the new cells only, rerouting of the 1,603 nets whose pins
changed and antenna rounds. The router's incremental mode crashed twice
(signal 11 in addDirtyNet on nets it had not routed in the session, and in
dbWire_destroy on a net without wire); the stage therefore routes the
whole design globally first, legalizes only new cells, and destroys only
existing wires.

After the first ECO route, 0 router violations and 316 antenna nets (no
diodes left); the next rounds put back 1,027 and then 349 diodes.

The ECO stage ended with 0 router violations and 7 antenna nets; fill,
the final database and the GDS followed (``make gds``).

Sign-off on the ECO database
============================

Made in parts with separate output folders, since a whole run would not end
before this landing: timing and layout (build/so-a), logic (so-logic),
gatesim, power and IR (so-power), function (so-func), drc (so-drc) and lvs
(so-lvs). drc took 36 minutes and lvs 17.

======================  ========  ================================================
Check                   Verdict   Figure or cause
======================  ========  ================================================
lock, design, bench     pass      12 of 12 runs
coverage                pass      lines 100%, branches 99.3%
mutants                 pass      30 of 30, 18 of 20 in control logic
size, structure         pass
equiv                   pass      compared with scan_en = 0
crossings               pass      func and capture, every crossing listed
rtl                     open      232 of 5,654 registers differ; 1,449 sort-window
                                  registers on each side found no partner
gatesim                 pass      every run on both netlists
power                   pass      105.5 mW on the workload (SRAMs 58.6 mW)
ir                      pass      0.036% (0.655 mV), supplies over the met5 pins
placement, macros,      pass
grid
sdc, constrained,       pass
exceptions, corners
antenna                 open      7 nets into u_input registers from the west pins
parasitics              open      15 trunk nets with partial parasitics
routing                 open      the same 15 nets open; 45 minimum-area markers
                                  on the clk_core root nets
electrical              open      1,174 slew misses at ss, nearly all on diodes;
                                  13 capacitance misses; fan-out now met
slack                   open      setup -0.119 ns (one endpoint); hold in shift
                                  -0.137 ns at ss, -0.098 ns at ff
clocks                  open      tree now built at every port; 381 ps edge at tt
                                  on the clk_rd controller's registers
lvs                     open      9 of 10 items; the 15 open trunk nets, e.g.
                                  clk_rd_spine_2_out in 4 pieces
drc                     open      45 minimum-area errors (m3.6, m4.4a) at the
                                  router's markers on the clk_core root nets
======================  ========  ================================================

What the open items showed:

- The delay cells for the ring inputs landed on the other loads of each
  port buffer: the register D pins were named by patterns with brackets,
  which ``get_pins`` took as character classes, so those pins stayed on the
  port buffer. The later repair also turned one delay cell into a buf_4.
- The clk_rd port buffer stands at the pin, 730 um from the controller's
  registers, so their edge is still slow; it belongs beside them.
- Removing the diodes and buffering the SRAM inputs mended the SRAM nets,
  but the following repair rounds stacked diodes on other long nets again
  (1,027, 349 and 118 in three rounds).

Own checks on the final netlist and database: scan shift 8 of 8 chains,
four-state run 5 of 5 phases, controller checks 30 of 30,
check_floorplan 62 of 62, utilization 45.99% as the plan defines it. The
extracted clock reports (``make clock-reports``, and the latency table of
``make views``) stop on the open trunk nets: "clk_core_root_0/Y drives 4
pins without parasitics".

Full sign-off run
=================

``signoff run signoff/aizawl_msd.toml --record`` on the same ECO database
and GDS (RTL ``78c45d5``, scripts of ``5c645b4``), in one run of 34 minutes
(drc the longest check at 34 minutes, lvs 19): SIGNOFF FAIL, 20 checks
passed. The figures went to runs/signoff.csv. Excerpt:

.. code-block:: text

   PASS  lock, design, bench, size, coverage, structure, equiv, crossings,
         grid, macros, gatesim, mutants, placement, corners, power,
         exceptions, constrained, sdc, ir
   OPEN  antenna      7 nets break an antenna rule: net17883 on met3 at
                      u_input/word_sample[6]$_DFF_P_/D (ratio 8567.95, at most 6781.76) ...
   OPEN  parasitics   15 of 59505 loaded nets have no or partial parasitics
   OPEN  electrical   slew/func/ss: 1174 pins over; worst ANTENNA_1470/DIODE 16.78 ns
                      capacitance/func/ss: 13 pins over; worst input17856/X 373.9 fF
   OPEN  slack        setup/func/ss -0.11856 ns, u_fifo/entry[3][29] to u_writer/write_count[5]
                      hold/shift/ss -0.13683 ns, ring_in_addr[0] to u_ring/ring_out_addr[0]
   OPEN  clocks       slew/func/tt 380.69 ps (at most 150), u_clock_rd/u_sync_trigger/stage_1/CLK
   OPEN  routing      15 of 59822 signal nets open; Min_Area met3 16, met4 29
   OPEN  rtl          232 of 5654 registers' next states differ (sort window pairing)
   OPEN  lvs          15 opens: clk_rd_spine_0_out is in 2 pieces ...
   OPEN  drc          m3.6: 16, m4.4a: 29
   FAIL  record       (the pending row written before the record existed)
   figures: synth_cells=52436 cell_area_um2=5.2717e+05 power_mw=105.54
            setup_slack_ns=-0.11856 hold_slack_ns=-0.13683 timed_endpoints=64623

Two findings followed from this run:

- The rtl check pairs registers by name. Synthesis widens the sort
  window's two entry arrays into eight-entry words (entry_address[0..2] of
  72 bits, entry_word[0..2] of 480), so the bit names say nothing about
  the entry. The configuration now lists those registers as renamed by
  synthesis ([[retimed]]); ``signoff run --only rtl`` on the same database
  then passed every item but the stale pending row, with their logic
  resting on the check's random runs.
- The open trunk nets come from the ECO stage's second router session.
  Extraction with OpenRCX of the database before the ECO stage left no
  clock net in pieces; a trial on it that only ran a second global and
  detailed route, changing nothing, left 46 of the 54 trunk-rule nets in
  two to six pieces; the same trial with the 54 trunk wires destroyed
  before the second session left none.
