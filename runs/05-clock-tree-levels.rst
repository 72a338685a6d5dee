.. ----------------------------------------------------------------------------
.. 05-clock-tree-levels.rst  Hand-built inverter trees and the pin-row offset
.. ----------------------------------------------------------------------------

=============================================================
Run 5: hand-built trees, then global routing beside the SRAMs
=============================================================

Trials on the placed database of run 3 (the netlist of commit ``88dce08``),
with ``flow/cts.tcl`` at four threads and placement parasitics. Each trial
changed what the previous one's path report pointed at; insertion is the
latest clock pin at ss_100C_1v60 from ``scripts/insertion_report.tcl``.

The builder's binary tree is gone. Each tree is built by script from its
controller's mux: sinks are split at the median of the longer side into
leaf clusters, leaves into spines, spines into branches and branches into
roots, each buffer or inverter at the centre of what it drives and the
roots beside the mux.

=====  ==================================================  =======  =======  =====  =======  =======
Trial  Change                                              rd max   core     core   shift    shift
                                                                    max      skew   max      skew
=====  ==================================================  =======  =======  =====  =======  =======
A      clkbuf_16 on three levels, 16 roots at the mux      2.92     3.47     0.81   3.98     0.94
B      four clkbuf_16 levels, fan-out 2 at the root        3.20     3.83     0.75   4.34     0.91
C      clkinv_16/clkinv_8 levels, leaf span 250 um         2.92     3.29     0.33   3.80     0.59
D      fan-out 4 at root and branch; a scan_clk buffer     2.77     3.17     0.50   3.33     0.50
       per controller beside the port
E      mux2_8 in the controllers' muxes                    2.69     2.98     0.49   3.13     0.49
=====  ==================================================  =======  =======  =====  =======  =======

Every figure is in ns, func at ss for rd and core, shift at ss for scan_clk.
What each trial showed:

- A and B: at the slow corner a clkbuf_16 takes about 0.26 ns plus 1.0 ns
  per pF; a root that drives a millimetre of wire took 0.6 to 0.9 ns with a
  0.5 to 0.7 ns edge, and one leaf cluster stretched along a macro edge
  came in 0.4 ns after the rest.
- C: a clkinv_16 takes 0.10 ns plus 0.66 ns per pF. Four inverter levels
  keep the edge, and a span limit on leaves removed the late cluster.
- D: each root and branch drove eight 38 fF inverter inputs over its
  quarter; fan-out four cut those stages by 0.3 ns. One scan_clk buffer
  feeding all three muxes drove 2.3 mm; one per mux halves that.
- E: the controller's mux2_4 took 0.6 ns into the two roots; a mux2_8
  takes 0.13 ns less and gives the roots a sharper edge.

Trial E at the fast corner: core 1.24 ns (skew 0.24), rd 1.09 ns, shift
1.34 ns. Setup after the tree +0.284 ns at ss, hold +0.063 ns at ff.
scan_en, held by case analysis in every mode, had been left as one net of
7,269 pins; the tree stage now buffers it and test_mode with the analysis
lifted (681 buffers in 7 nets on this database).

Global routing of trial E
=========================

With met1 to met4 adjusted by 0.45, 0.30, 0.15 and 0.15, global routing
ended with 146 overflows after 50 extra iterations; with met4 at 0 still
124. Every overflow lay in the routing-cell row at the north edge of an SRAM
(y = 511, 987, 1552 and 2029 um) over the macro's pin span, with a vertical
capacity of 0 to 3 tracks and only that macro's own pin nets as users. The
data pins are met4 stubs 1.06 um deep on that edge, and the macro's
obstructions start 0.62 um inside it; with the top edge 0.8 um above a
routing-cell boundary the obstructions reached into the pin row and closed
its vertical tracks. The same database with each macro moved down by
0.22 um, so that the row starts 0.58 um below the edge, routed with no
overflow (met2 19.4%, met4 6.7% used). ``sram_grid_offset`` is now 0.58 um.

An incremental route around the legalization after repair crashed in the
router's callback (signal 11 in addDirtyNet); the stage now legalizes and
routes the whole design again instead.

Also changed before the next full run: the holding register of each bundle
transfer no longer loads while its link is in reset, and each synchronizer
first stage now shifts into its own second stage. The floorplan check
holds the second rule and fails on the run-3 placement ("7 of 33
synchronizer first stages shift into their own second stage").
