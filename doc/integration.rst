.. ----------------------------------------------------------------------------
.. integration.rst  Notes for the SoC integration of aizawl_msd
.. ----------------------------------------------------------------------------

============================
Aizawl-MSD Integration Notes
============================

1 Design
========

Aizawl-MSD is one flat sky130hd block, ``aizawl_msd``, with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. The SoC carries two copies, one
per disk surface, each between the read-channel interface and the DMA
fabric. The top places each copy as a hard macro from the views that
``make views`` builds (section 9), and needs no other file of the block.

Figures in these notes name the run that made them. They come from run
15, the run of release 1.2, and every figure carries its run in the table
or sentence that gives it. The sign-off command passes on run 15, and the
project's own checks ran on its database and views (see the README).
Figures that rest on the SRAM's typical-only model are estimates (section
8).

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle of 2,768.74 x 2,137.92 um (``run 15``, abstract
LEF). Signals inside use met1 to met4 and the supply straps use met4 and
met5. The abstract blocks every layer from li1 to met5 over the whole
outline, so the top routes no wire over the block and reaches it only at
its pins and its met5 supply straps.

2.2 Edges and layers
--------------------

Pins are grouped by interface, and each group sits on the edge that faces
its partner. Pins on the west and east edges are on met3, and pins on the
north edge are on met4. No pin is on the south edge. The groups are listed
below, with their positions on the edge in ``run 15``.

==============  ======  =====  ====  ===============================================================
Group           Edge    Layer  Pins  Position along the edge (``run 15``)  
==============  ======  =====  ====  ===============================================================
Read channel    west    met3   62    clk_rd, rst_rd_n and rd_* between y = 1,028 and 1,110 um;
                                     clk_rd at y = 1,061.8 um, the middle of the west corridor
Defect stream   east    met3   66    defect_* between y = 1,024 and 1,113 um
Core clock      north   met4   2     clk_core at x = 1,384.1 um (the center), rst_core_n beside it
Register ring   north   met4   96    clk_ring at x = 1,264.5 um; ring_in_* from x = 1,266 to 1,353 um;
                                     ring_out_* from x = 1,415 to 1,500 um
Test            north   met4   21    scan_clk at x = 713.5 um, above the clk_rd controller;
                                     scan_*, test_mode, occ_trigger_* up to x = 773 um
==============  ======  =====  ====  ===============================================================

Each clock pin is placed where its tree starts, so the top should bring
each clock to its pin from outside the edge, not along it. The read-channel
and defect-stream pins enter through corridors between the SRAM columns, at
mid-height of the west and east edges.

3 Power
=======

3.1 Supply pins
---------------

The supply pins are the block's met5 straps, VDD and VSS, 1.6 um wide,
running east to west over the whole core, 27.2 um apart for each net and
alternating. The abstract of ``run 15`` has 78 VDD and 79 VSS shapes. The
top connects its own met5 or upper grid to every strap. Inside the block
the met5 straps drop to met4 straps and to the met1 rails, and every SRAM
takes its supply from the met4 and met5 grid.

3.2 IR drop share
-----------------

The specification allows a static drop of 2.5% per rail (45 mV at 1.8 V),
and the drops of the top and the block add. The table below gives the share
of each level, which the block's own sign-off and the top's analysis must
each meet.

==========================================  ==========  ========  =======================================
Level                                       Share       At 1.8 V  Measured
==========================================  ==========  ========  =======================================
Block, from its met5 pins to any cell       0.5%        9 mV      0.036% (0.655 mV), ``run 15``, estimate
Top, from its supply pads to the met5 pins  2.0%        36 mV     not run in the block's repository
Total                                       2.5%        45 mV
==========================================  ==========  ========  =======================================

The block's figure was computed with every met5 pin held at the ideal
supply and 5 mW per SRAM, an estimate from the typical-only model. The
sign-off command checks the block alone against the full 2.5%. The 0.5%
share is not checked by any script.

4 Clocks
========

4.1 Clock pins
--------------

The four clocks are asynchronous to each other, so the top balances no
skew between them. Each fast clock (clk_rd, clk_core) reaches its tree
through its on-chip clock controller, a clock gate followed by a mux whose
other input is scan_clk. clk_ring reaches its tree through a mux with
scan_clk. The mode decides which clock drives each tree, as the table
below gives.

=========  ===========  ===========  ==========  =======================================
Mode       clk_rd tree  clk_core     clk_ring    Notes
                        tree         tree
=========  ===========  ===========  ==========  =======================================
func       clk_rd       clk_core     clk_ring    test_mode 0, scan_en 0
shift      scan_clk     scan_clk     scan_clk    test_mode 1, scan_en 1
capture    clk_rd       clk_core     scan_clk    test_mode 1, scan_en 0, gated pulses
=========  ===========  ===========  ==========  =======================================

The controllers' own registers (six in each) run on the free-running
clk_rd and clk_core ahead of the gate, in every mode. They meet the tree
only at the gate, so they are given apart from it below.

4.2 Insertion delay
-------------------

Insertion delay is measured from each clock port, through the controller or
the mux, to every register and SRAM clock pin, as the constraints time it.
They put a sky130_fd_sc_hd__clkbuf_8 on every clock port, so each figure
includes that cell's delay into the pin. The table below gives the largest
late arrival and the skew at ss for each tree, with the specification's
caps, from the insertion table that ``make clock-reports`` writes.

=========  ===========  =========  ==========  ==========  ===========  ===========  =========
Mode       Tree         Clock      Max (ns)    Skew (ns)   Cap (ns)     Skew limit   Run
=========  ===========  =========  ==========  ==========  ===========  ===========  =========
func       clk_rd       clk_rd     2.815       0.229       3.2          0.6          ``run 15``
func       clk_core     clk_core   3.025       0.378       3.2          0.6          ``run 15``
func       clk_ring     clk_ring   1.502       0.111       4.0          0.8          ``run 15``
shift      clk_rd       scan_clk   2.937       0.229       3.2          0.8          ``run 15``
shift      clk_core     scan_clk   2.957       0.378       3.2          0.8          ``run 15``
shift      clk_ring     scan_clk   2.740       0.111       4.0          0.8          ``run 15``
shift      all three    scan_clk   2.957       0.378       --           0.8          ``run 15``
capture    clk_rd       clk_rd     2.815       0.229       3.2          0.6          ``run 15``
capture    clk_core     clk_core   3.025       0.378       3.2          0.6          ``run 15``
capture    clk_ring     scan_clk   2.740       0.111       4.0          0.8          ``run 15``
=========  ===========  =========  ==========  ==========  ===========  ===========  =========

In capture the fast trees see the same gate and mux as in func, since the
timer treats the gate as open, so their figures equal those of func. At ff
every figure is at most 1.167 ns. The controllers' own registers arrive at
0.659 ns (clk_rd) and 0.291 ns (clk_core) at ss in ``run 15``. Every tree
is within its cap, clk_core by 175 ps when counted from the driving cell's
input as here, and by 256 ps counted from the pin (section 4.3).

4.3 Latency for balancing
-------------------------

The top balances the block's clock pins against neighbors whose trees run
near 3 ns. The top's tree drives each pin itself, so the latency for
balancing starts at the pin, with a sharp edge there, and the constraints'
clkbuf_8 is left out. The Liberty models start at the pins in the same way.
The table below gives, from the latency table, the mean and the largest
late arrival at the registers of each tree.

=========  =========  ===================  ===================  ===================  ========
Mode       Pin        Tree                 ss mean / max (ns)   ff mean / max (ns)   Run
=========  =========  ===================  ===================  ===================  ========
func       clk_rd     clk_rd               2.396 / 2.474        0.904 / 0.942        ``run 15``
func       clk_core   clk_core             2.791 / 2.944        1.074 / 1.136        ``run 15``
func       clk_ring   clk_ring             1.401 / 1.445        0.560 / 0.579        ``run 15``
shift      scan_clk   all three            2.690 / 2.837        1.055 / 1.122        ``run 15``
capture    clk_rd     clk_rd               2.396 / 2.474        0.904 / 0.942        ``run 15``
capture    clk_core   clk_core             2.791 / 2.944        1.074 / 1.136        ``run 15``
capture    scan_clk   clk_ring             2.577 / 2.620        1.003 / 1.022        ``run 15``
=========  =========  ===================  ===================  ===================  ========

Against a neighbor whose registers sit 3.0 ns behind the root of its tree
at ss, the top must bring the edge to clk_rd about 0.60 ns, and to
clk_core about 0.21 ns, later than to that root (``run 15``). A slow edge at
the pin adds to these figures. With the constraints' clkbuf_8 on the pin the
mean becomes 2.737 ns on clk_rd and 2.872 ns on clk_core (``run 15``), most
of the difference on clk_rd, whose pin drives the corridor wire to its
port buffer. clk_ring and scan_clk
cross no data path to a neighbor in the same window and need no balancing
beyond their port budgets.

5 Port budgets
==============

Each port budget counts from the clock edge at the block's register whose
clock arrival lies nearest the mean arrival of that clock's registers, at
ss and at ff. The written constraints name that register as the reference
pin of each input and output delay. The budgets in func are listed below.

=============================  =========  ==========  ============  ==========================================
Ports                          Clock      Direction   Max / min     Meaning
=============================  =========  ==========  ============  ==========================================
rd_*                           clk_rd     in          4.0 / 1.0 ns  valid 4.0 ns after the edge, held 1.0 ns
                                                                    after the next
defect_valid, defect_data      clk_core   out         5.4 / 0.0 ns  5.4 ns of the cycle outside the block
defect_ready                   clk_core   in          6.0 / 0.0 ns  6.0 ns of the cycle outside the block
ring_in_*                      clk_ring   in          16 / 0 ns     16 ns of the 40 ns cycle outside
ring_out_*                     clk_ring   out         16 / 0 ns     16 ns of the 40 ns cycle outside
scan_in, scan_out              scan_clk   in, out     20 / 0 ns     bounded in func, used in test only
=============================  =========  ==========  ============  ==========================================

In shift and capture every port that the tester drives or strobes has 20 ns
on scan_clk. The resets and the capture triggers are asynchronous, and each
is bounded by a maximum delay instead of a budget. In func the bound is one
period of the port's own clock. In shift and capture the resets are bounded
to one scan_clk period, and the triggers to the tester's 20 ns plus one
period of their clock. Their hold is not timed, because a synchronizer, or
the tester holding the port through each window, orders their effect. The
reason for each exception is written beside it in the SDC view of each
mode.

6 Test
======

6.1 Sequence
------------

The tester changes test_mode and scan_en only while scan_clk is low and no
capture window is open. The sequence is as follows.

1. Raise test_mode at least two functional cycles before scan_en, because
   one more functional pulse can pass after test_mode rises.
2. Raise scan_en and shift. Every register and SRAM clock pin runs on
   scan_clk, and the SRAMs are deselected.
3. Lower scan_en and open a capture window for one fast domain: pulse
   occ_trigger_rd or occ_trigger_core once. Each rising edge of a trigger
   gives exactly two functional-period pulses in that domain only.
4. Capture the ring domain in a window of its own, with one scan_clk pulse
   and no trigger.
5. Raise scan_en and shift out, one scan_clk period or more after the
   window closes.
6. Lower test_mode only while the functional clocks are stopped, because
   the gate enable then returns to 1 without waiting for an edge.

Paths between domains are not captured in the same window, and the capture
constraints leave their hold unchecked for that reason. A tester that pulses
two domains in one window breaks this assumption.

6.2 Chains
----------

Chain i runs from scan_in[i] to scan_out[i]. The eight chains are listed
below. The controllers' own registers are not scanned.

==========  ==========  ===================================
Chains      Domain      Length, release 1.2 (``run 15``)
==========  ==========  ===================================
0 and 1     clk_rd      753 and 753
2 to 6      clk_core    1,161 to 1,162
7           clk_ring    363
==========  ==========  ===================================

Placement stitches the chains, so their lengths follow each layout. The
scan shift run on run 15's final netlist (``make scan-sim``) finds each
chain's first bit out after as many shifts as its length, and compares 256
to 1,055 bits a chain with no miss.

7 Resets
========

rst_rd_n, rst_core_n and rst_ring_n are asynchronous and active low. Each
may be asserted alone, at any time, and is released through a two-stage
synchronizer in its own domain, while the other domains keep running. A
reset clears only registers of its own domain. The configuration and status
transfers learn of it through levels synchronized in the other domains, so
an asserted reset never changes another domain's registers asynchronously.
No port accepts a transfer while the logic behind it is in reset. The behavior
of each port during its domain's reset is given below.

============  ==================================================================
Reset         Ports during the reset
============  ==================================================================
rst_rd_n      Words on rd_* are ignored.
rst_core_n    defect_valid is low and defect_ready is ignored.
rst_ring_n    ring_out_valid stays low and no frame is taken until the third
              clk_ring edge after rst_ring_n rises.
============  ==================================================================

A register write takes effect in the far domains within ten clk_ring cycles.
After rst_rd_n or rst_core_n rises, the ring transfers bring the
configuration back in the same time, so software need not write it again.
After rst_ring_n the registers return to their defaults, which the next
transfers carry to the other domains. What each reset does inside the block
is given in the specification (section 8). In test_mode each reset port
bypasses its synchronizer, and the tester changes it only outside capture
windows.

8 Timing models and estimates
=============================

The SRAM is delivered with a typical view only (TT, 1.8 V, 25 C). The block
uses it at every corner with a 10% derate, so every timing figure of a
path that touches an SRAM is an estimate, and so is the SRAM's clock pin
load in the insertion and latency figures. This applies to the block's
sign-off, to the Liberty models and to the figures in these notes.

The Liberty model of each corner describes the block in func. It is written
from the func constraints with the driving cell left off the clock ports,
one corner per session, so each clock pin's min and max clock tree path
starts at the pin. Its min clock tree path on clk_rd and clk_core is the
controllers' own registers. Shift and capture are timed by the SDC views
against the netlist and SPEF, not by the Liberty model.

9 Views
=======

``make views`` builds the hand-off views from the final database into
build/views. They are built, never committed. The files are listed below.

===================================  ===================================================
File                                 Content
===================================  ===================================================
aizawl_msd.gds                       layout of the final database
aizawl_msd.lef                       abstract: pins, met5 supply straps, obstructions
aizawl_msd.v                         final netlist
aizawl_msd.pwr.v                     final netlist with supply connections
aizawl_msd_ss_100C_1v60.spef         extracted parasitics, slow corner
aizawl_msd_ff_n40C_1v95.spef         extracted parasitics, fast corner
aizawl_msd_tt_025C_1v80.spef         extracted parasitics, typical corner
aizawl_msd_ss_100C_1v60.lib          timing model in func, slow corner
aizawl_msd_ff_n40C_1v95.lib          timing model in func, fast corner
aizawl_msd_tt_025C_1v80.lib          timing model in func, typical corner
aizawl_msd_func.sdc                  constraints of func, with the reason of each exception
aizawl_msd_shift.sdc                 constraints of shift, with reasons
aizawl_msd_capture.sdc               constraints of capture, with reasons
reports/clock_latency.tsv            latency from the pin at every register clock pin,
                                     per mode, early and late, at ss and ff
reports/clock_latency_ports.tsv      latency per clock pin, per mode and corner: pins,
                                     minimum, mean and maximum, from the pin and with
                                     the constraints' clkbuf_8 on the pin
reports/clock_latency_summary.txt    the same per clock pin, as text
reports/utilization.txt              core utilization
===================================  ===================================================

``make clock-reports`` writes the insertion table, insertion_delay.tsv, in
build/reports. It gives every tree of every mode at ss and ff with its
pins, minimum, maximum and mean arrival, skew, cap and limit, and names the
database and the SPEF that each figure comes from.
