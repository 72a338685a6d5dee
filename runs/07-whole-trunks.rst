.. ----------------------------------------------------------------------------
.. 07-whole-trunks.rst  Fixes moved ahead of routing; trunks whole; full sign-off
.. ----------------------------------------------------------------------------

=============================================================
Run 7: fixes ahead of routing, whole trunks, full sign-off
=============================================================

The RTL of commit ``78c45d5`` (frozen) and the placement of run 6 (the
floorplan, placement and synthesis scripts did not change) were taken
again through the clock tree, global route, detailed route, ECO, fill and
GDS stages with the scripts of this commit. The fixes that run 6's ECO
stage had made on the routed database moved into the stages that come
before routing, and the ECO stage was rewritten.

What changed and why
====================

Clock tree stage (flow/cts.tcl):

- Tree nets are named after their driver with ``_out``: in run 6 a net
  and its driving cell shared a name, which stopped Yosys on the final
  netlist and broke the extracted SPEF.
- Leaves take at most 20 sinks, the constraints' fan-out limit (run 6 had
  24 and its ECO added 120 twin leaves); spines take up to 16 leaves, so
  that clk_core keeps two roots (see the trials below).
- A clkbuf_16 halfway along the 730 um corridor between the clk_rd pin
  and its controller (run 6: a 300 ps edge at typical on the controller's
  registers, against 150 ps).
- A dlygate4sd3_1 behind each of the 47 ring input port buffers, the
  registers' pins moved in the database (run 6's ECO named them with
  bracketed patterns and missed them; shift hold missed by 0.137 ns).

Global route stage (flow/global_route.tcl): a buf_4 8 um out from each of
the 344 driven SRAM inputs before any route; repair_design with a
600 um wire-length limit and 20%/25% slew and capacitance margins; setup
repair with a 0.10 ns margin.

ECO stage (flow/eco.tcl, flow/extract.tcl): no fixed edits of its own
except at the clock ports; it stops on a net named like a cell, repairs
slew, capacitance and setup on extracted parasitics, reroutes the nets
whose pins, cells or markers changed, and routes every trunk-rule net
afresh whenever it routes at all (run 6: a second router session left 15
trunk nets open, and the trial recorded in run 6 showed why).

Clock tree trials
=================

Each trial ran flow/cts.tcl on the placed database with one change; the
figures are from ``scripts/insertion_report.tcl`` or the stage log on
placement parasitics at ss.

============================================  ===================================  ==============================
Trial                                         clk_core max / skew (func)           scan_clk in shift
============================================  ===================================  ==============================
spine fan-out 12 (four clk_core roots)        3.172 / 0.694 ns                     3.325 ns max
spine 16 (two roots), taken                   3.087 / 0.464 ns                     3.240 ns max, 2.829 mean
spine 8, branch 8                             --                                   2.929 ns mean
root fan-out 2 (four roots)                   --                                   2.855 ns mean
scan_clk branch buffers halfway to the muxes  --                                   3.202 ns mean
============================================  ===================================  ==============================

With four roots the mux's stage rose to 0.69 ns (A1 to X) and each
root's to 0.78 ns (0.56 to 0.64 ns edges); two roots cost less than the
deeper alternatives. A clkbuf_8 beside the clk_rd controller, behind the
long wire, took 0.49 ns (0.44 ns edge at its input); halfway it costs
less.

Routing
=======

- Global route: no overflow, before or after repair (256 buffers, 151
  cells resized); setup +0.219 ns at ss after repair; five antenna rounds
  inserted 2,195 diodes and 333 jumpers.
- Detailed route at eight threads: 8 markers left, all met4 spacing on
  one net into din0[31] of u_tbuf/u_buf_b_hi; three antenna rounds added
  87, 7 and 1 diodes; no antenna violation left.

Sign-off on the first ECO version (7a)
======================================

The first version of the new ECO stage (repair on global-route
estimates, no port changes) and a full ``signoff run --record``
(build/signoff-full7, 34 minutes): SIGNOFF FAIL, 21 checks passed.

.. code-block:: text

   PASS  lock design bench size coverage structure equiv crossings grid
         gatesim macros mutants power corners placement constrained sdc
         exceptions ir rtl goals
   FAIL  antenna, lvs, parasitics, slack: only their stale pending rows
         (nothing under them fails)
   OPEN  routing     rules/Metal_Spacing/met4: 2 at 2356.665 987.415 um
                     (u_tbuf/u_buf_b_hi/sram_input_net_20320260)
   OPEN  drc         m4.2: 1 at (2356.55, 987.41)
   OPEN  clocks      tree: clk_core drives 6 registers with no tree between;
                     slew/tt 152.03 ps (at most 150) at the clk_rd controller
   OPEN  electrical  slew/func/ss: 790 pins over, worst ANTENNA_1797/DIODE
                     16.71 ns; port_buffers: clk_core
   figures: setup_slack_ns=0.094558 hold_slack_ns=0.055795 power_mw=105.8
            cell_area_um2=5.3464e+05 wire_length_um=2.8634e+06

The trunk nets are whole (parasitics and LVS pass), the minimum-area
errors are gone, and antenna, setup and hold are met.

Insertion delay and skew on the extracted parasitics of 7a
(``scripts/insertion_report.tcl`` with the hand-off SPEF at ss):

=========  ================  =======  =======  =======
Mode       Domain            max      mean     skew
=========  ================  =======  =======  =======
func       clk_rd            2.871    2.743    0.344
func       clk_core          2.845    2.659    0.363
func       clk_ring          1.488    1.459    0.110
shift      scan_clk          2.992    2.766    0.431
capture    clk_ring on scan  2.731    2.702    0.110
=========  ================  =======  =======  =======

What the open items of 7a showed:

- The worst slews sit on nets from the weakest cells: an o21ai_0 drives
  the long wire to an SRAM input buffer, on which the antenna rounds had
  put 41 diodes; repair on global-route estimates had not seen it.
- The router leaves din0[31]'s pin on its own x (off the met4 track) and
  jogs 0.27 um above the macro edge; the notch between the pin's end and
  the jog is the one DRC error, real in the deck (m4.2).
- The clk_core port met its controller with no buffer.

Second ECO version (7b)
=======================

The ECO stage then took a clkbuf_4 between the clk_core port and its
controller, moved the clk_rd buffer three quarters of the way to its
controller, patched the one notch at din0[31] with a met4 rectangle of the
net's own wire, and repaired on parasitics extracted by OpenRCX. Run inside
the ECO session, the extraction left wires that the router refused
(DRT-1010, non-orthogonal wires at SRAM and port pins), so it moved into a
session of its own (flow/extract.tcl). Full ``signoff run --record``
(build/signoff-full7c): SIGNOFF FAIL, 27 checks passed.

.. code-block:: text

   PASS  ... antenna parasitics clocks routing lvs drc rtl (27 in all)
   FAIL  slack       setup/func/ss -1.5473 ns, u_merger/forward_valid[0] to
                     u_rtab/valid[474]; 22 of 18265 endpoints miss
   OPEN  electrical  slew/func/ss: 787 pins over, worst ANTENNA_1797/DIODE 16.71 ns;
                     capacitance/func/ss: fanout20676/X 197.5 fF (at most 100.7)
   figures: setup_slack_ns=-1.5473 hold_slack_ns=0.052016 power_mw=105.8

The clock tree, routing, DRC and LVS items were clean. The repair on
extracted parasitics had estimated its own new nets without parasitics:
it put a clkdlybuf4s15_1 on a 20-load net (197.5 fF against 100.7), which
cost the 1.5 ns of setup. The slew misses were untouched: the timer gave
u_tbuf/_1478_/Y 15.8 ns at ss even on placement parasitics, but
repair_design, run on that stage's database with a 600 um wire limit,
counted no slew violation there and inserted nothing on the net (a probe
on the global-route database; the cause inside the repair was not found).

Final ECO version (7d): the database of this record
===================================================

The ECO stage now finds weak drivers on the parasitics that
flow/extract.tcl extracts from the routed database before the session
(97 output pins over 0.7 ns at ss, read before the session's global route:
in the first try, 7c, they were read after it and the estimate on global
routes stopped the stage with EST-0005), and
puts a buf_8 beside each and another halfway to its loads. Its repair runs
on placement parasitics, since the estimate on global routes still stopped
with EST-0005 once the new cells were in (the stage logs the fallback):
2 slew and 4 fan-out violations found, 4 buffers, 3 cells resized, no
setup violation found. 308 nets were rerouted with the 50 trunk-rule nets
afresh; the router's 4 markers are the din0[31] notch, which the stage
patched.

Full ``signoff run --record`` (build/signoff-full7d, 35 minutes, drc the
longest at 23), then ``--only electrical,slack`` again once their pending
rows were written (both OPEN, SIGNOFF PARTIAL). DRC and LVS are clean:

.. code-block:: text

   PASS  lock design size bench coverage structure equiv crossings gatesim
         grid antenna macros parasitics mutants corners power placement
         constrained clocks sdc exceptions ir routing rtl lvs drc (27 in all)
   FAIL  electrical  slew/func/ss: 128 pins over; worst u_tbuf/u_buf_a_lo/wire20482/A
                     2.745 ns (at most 0.75); slew/func/ff: 21 pins, among them
                     u_tbuf/u_buf_a_lo/u_macro/addr1[0] 0.1365 ns (at most 0.04)
   FAIL  slack       setup/func/ss -0.39088 ns, u_tbuf/u_buf_a_hi/rdata[27] to
                     u_rtab/u_ram_lo/u_macro/addr0[7]; 8 of 18265 endpoints miss
   figures: setup_slack_ns=-0.39088 hold_slack_ns=0.052687 power_mw=105.81
            cell_area_um2=5.3681e+05 wire_length_um=2.865e+06 timed_endpoints=64675
   SIGNOFF FAIL aizawl_msd (not signed off): 27 passed; failed: slack, electrical

The slew misses fell from 787 pins to 128, and the worst from 16.7 ns to
2.7 ns; the ECO's own repair buffers on placement parasitics now carry the
worst edges. The setup miss comes from the buf_8 pairs on the SRAM data
paths, which the stage's setup repair did not see on placement parasitics.

Own checks on the final netlist and database (``make views``, ``make
own-checks``): scan shift 8 of 8 chains (839, 839, 1042, 1047, 1044,
1045, 1045, 357), four-state run 5 of 5, controller checks 30 of 30,
check_floorplan 62 of 62, utilization 45.99% as planned, every bad case
rejected. Insertion delay and skew on the extracted hand-off SPEF, ns:

=========  ================  ========  ========  ========  ========
Mode       Domain            ss max    ss skew   ff max    ff skew
=========  ================  ========  ========  ========  ========
func       clk_rd            2.980     0.344     1.124     0.140
func       clk_core          3.129     0.365     1.187     0.152
func       clk_ring          1.488     0.110     0.593     0.052
shift      scan_clk (all)    2.990     0.429     1.153     0.156
capture    clk_ring on scan  2.731     0.110     1.065     0.052
=========  ================  ========  ========  ========  ========

Every domain meets its insertion cap (3.2 ns, 4.0 ns on clk_ring) and its
skew limit (0.6 ns, 0.8 ns on clk_ring and scan_clk). clk_core's 3.129 ns
includes the new port buffer (0.27 ns more than 7a's 2.845 ns).

Next
====

- Repair setup and slew in the ECO stage on parasitics it can trust: the
  global-route estimate stops with EST-0005 after edits, and extracted
  parasitics leave new nets unestimated. A second extraction round after
  the first edits, in a session of its own, would serve both.
- Find why repair_design counts no slew violation on a net the timer
  gives 15.8 ns, and move the weak-driver buffers into the global route
  stage, ahead of the antenna diodes.
