.. ----------------------------------------------------------------------------
.. 09-late-sinks.rst  clk_core insertion delay: port buffer, trunk rule, late sinks
.. ----------------------------------------------------------------------------

===================================================================
Run 9: clk_core insertion delay within its cap
===================================================================

Run 8 passed sign-off, but the project's insertion table missed on one row:
clk_core at ss reached 3.201 ns against the 3.2 ns cap in func and
capture, counted from the input of the constraints' clkbuf_8 on the port.
Run 9 rebuilt the layout from the clock tree stage, with the placement of
run 8 and the scripts of commit ``71cbe5b``. (A later commit corrects one
comment in ``flow/cts.tcl``, which gave the port buffer's gain at the mux
as 58 ps; 58 ps is the gain at the gate's clock pin and 85 ps at the mux.)

1 Cause
=======

The latest sinks were timed on run 8's routed database with its extracted
parasitics at ss, stage by stage. Every late sink sat on the west half of
the tree, behind ``clk_core_root_0``:

.. code-block:: text

   sink     leaf               spine               branch             root in  branch in  spine in  leaf in
   3.201    clk_core_leaf_234  clk_core_spine_21   clk_core_branch_2  1.166    1.763      2.327     2.874
   3.126    clk_core_leaf_7    clk_core_spine_0    clk_core_branch_0  1.166    1.755      2.322     2.799
   2.704    clk_core_leaf_85   clk_core_spine_8    clk_core_branch_4  1.166    1.672      2.136     2.561

The west root net carried 0.362 pF of wire (2,157 um) against 0.261 pF
(1,741 um) on the east, and its branch inverters drove 0.153 to 0.162 pF
against 0.093 to 0.131 pF, so the branch inputs were 0.09 ns later and the
spine inputs 0.2 ns later than on the east. Three more findings:

- The trunk rule (twice the width and spacing on met3 and met4) reached the
  root and spine nets but not the branch nets. The comment named all three,
  and the net-name pattern left the branches out.
- ``clk_core_spine_21`` drove 11 leaves spread over 408 x 438 um along the
  west macro column (0.212 pF), a 0.545 ns stage against about 0.45 ns for
  the other spines. Its four leaves gave the four latest arrivals.
- The clkbuf_4 port buffer in front of the controller gave the gate a slow
  edge. Timed again on the same database and parasitics, other port
  buffers at the same place gave these mux output arrivals:

.. code-block:: text

   port buffer  gate CLK  mux X
   clkbuf_2     0.374     1.206
   clkbuf_4     0.367     1.164   (run 8)
   clkbuf_8     0.317     1.096
   clkbuf_16    0.309     1.079

2 Trials on placement
=====================

Tree variants were built on run 8's placement and timed on placement
parasitics at ss (run 8's tree read 3.246 ns there, 45 ps above the routed
figure). None of the structural variants helped, since each added load to
the mux or to a root net:

==========================================  =========  =========  ========
Tree (clk_core, placement parasitics, ss)   Latest     Mean       Skew
==========================================  =========  =========  ========
Run 8's tree                                3.246      3.026      0.386
Spines limited to 600 um half perimeter     3.432      3.144      0.785
Four roots at the mux                       3.300      3.055      0.440
Roots 30% of the way to their branches      3.388      3.164      0.394
Late-sink pass, clkbuf_4 port buffer        3.215      3.027      0.355
==========================================  =========  =========  ========

3 Fix
=====

In the clock tree stage (``flow/cts.tcl``):

- The branch nets take the trunk rule.
- The clk_core port buffer is a clkbuf_16, as the clk_rd one already was.
- A late-sink pass runs on each fast tree after it is built: for the latest
  sink it tries, in turn, a clkinv_16 leaf, a split of its spine, a split
  of its branch and a split of its leaf, keeps the first change that lowers
  the tree's latest arrival by more than 3 ps, and ends when none does.

The pass made two changes on clk_rd (both branches split, latest sink on
placement parasitics 2.890 to 2.819 ns) and one on clk_core (a spine split,
3.165 to 3.134 ns, with the clkbuf_16 port buffer already in). Every other
trial on clk_core made its latest sink later and was undone:

.. code-block:: text

   clk_core: try resize clk_core_leaf_9: latest 3.169 ns against 3.165 ns
   clk_core: try split clk_core_spine_0: latest 3.134 ns against 3.165 ns
   clk_core: try resize clk_core_leaf_333: latest 3.152 ns against 3.134 ns
   clk_core: try split clk_core_spine_31: latest 3.132 ns against 3.134 ns
   clk_core: try split clk_core_branch_7: latest 3.151 ns against 3.134 ns
   clk_core: try split clk_core_leaf_333: latest 3.158 ns against 3.134 ns
   clk_core: 1 changes, latest sink 3.134 ns

4 Results
=========

The layout was rebuilt from the clock tree stage in a clean checkout of
``71cbe5b``, whose build folder held run 8's synthesis, floorplan, grid and
placement (the stamps of those stages matched, so they were not run
again). The later stages, the views, ``signoff run --record`` and ``make
-k own-checks`` ran there; the sign-off run and the own checks ran side by
side once the views were built.

Global route ended with no overflow and +0.237 ns of setup on its
estimate (run 8: +0.140 ns), with 95 pins over the slew limit and 1,746
antenna diodes after its rounds (run 8: 88 and 1,741). The ECO stage read
-0.243 ns of setup from its extraction (run 8: -0.388 ns), repaired with a
0.05 ns margin to +0.032 ns on its estimate, and its router stopped once
with DRT-1231, this time on ``u_merger/cslot_end[36]$_DFFE_PN0P_``
RESET_B, a pin of a net the stage had not changed; the make rule's second
run, with that net's wires destroyed, routed clean.

.. code-block:: text

   func     ss_100C_1v60  clk_rd    clk_rd    tree   1496   2.676   2.812   2.728   0.136   3.2   0.6  met
   func     ss_100C_1v60  clk_core  clk_core  tree   5170   2.619   3.115   2.823   0.495   3.2   0.6  met
   capture  ss_100C_1v60  clk_core  clk_core  tree   5170   2.619   3.115   2.823   0.495   3.2   0.6  met
   shift    ss_100C_1v60  all       scan_clk  tree   7011   2.525   3.020   2.765   0.495   4.0   0.8  met
   Insertion delay: 32 rows within their caps and skew limits, in build/reports/insertion_delay.tsv

.. code-block:: text

   SIGNOFF PASS aizawl_msd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: synth_cells=51517 die_area_um2=5.9193e+06 cell_area_um2=5.1769e+05 wire_length_um=2.6935e+06
            power_mw=103.57 setup_slack_ns=0.078325 hold_slack_ns=0.033591 timed_endpoints=62901

``signoff run --release`` ran once on the same database, with its own
output folder, after the recorded run:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS aizawl_msd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

==========================================  ==============  ==============
Figure                                      Run 8           Run 9
==========================================  ==============  ==============
clk_core insertion at ss, latest            3.201 ns        3.115 ns
clk_core insertion at ss, from the pin      3.125 ns        3.020 ns
clk_core mean arrival at ss                 2.911 ns        2.823 ns
clk_core skew at ss                         0.497 ns        0.495 ns
clk_rd insertion at ss, latest              2.866 ns        2.812 ns
clk_rd skew at ss                           0.207 ns        0.136 ns
Clock pin slew at tt (limit 150 ps)         138.5 ps        149.2 ps
Setup WNS (func and capture, ss)            +0.043 ns       +0.078 ns
Hold WNS                                    +0.038 ns       +0.034 ns (shift, ff)
Power on the workload, tt                   103.5 mW        103.6 mW
Static IR drop                              0.036%          0.036%
Cell area                                   0.518 mm2       0.518 mm2
==========================================  ==============  ==============

The worst setup path is still the merger's read of a track-buffer role
into a region-table address (``u_tbuf/previous_data_role[1]`` to
``u_rtab/u_ram_hi/u_macro/addr0[7]``). The worst hold is a scan input in
shift at ff (``scan_in[1]`` to ``u_fifo/entry[13][19]`` SCD). The clock
pin slew at tt, 149.2 ps at ``u_merger/forward_source[31]`` CLK, is now
0.8 ps inside the sign-off limit of 150 ps; run 8 had 11.5 ps to spare.

clk_core's skew did not fall: the port buffer made every sink earlier by
about the same amount, and the west half of the tree is still the late
half. The latest arrival is 85 ps inside the cap counted from the driving
cell's input and 180 ps counted from the pin.

``make -k own-checks`` passed every check on run 9's database:
check_floorplan 62 of 62, scan shift 8 of 8 chains (748, 748, 1,032,
1,032, 1,033, 1,032, 1,033, 345), four-state run 5 of 5, controller
netlist run 30 of 30, the insertion table (32 rows), the view reports,
FIFO one-side resets 2,560 of 2,560, the timed clock controllers 32 of 32
at RTL, ss and ff with both SDF files wholly annotated (7,252 cells and
14,596 wires a corner), and both mutant proofs (forward_full 68 s search
and 422 s proof, pad_walk 13 s and 317 s). Every bad case was
rejected. The timed controller figures stand in the verification
document, section 6.
