.. ----------------------------------------------------------------------------
.. 13-new-run.rst  Merger trials, transfer resets and a new layout run
.. ----------------------------------------------------------------------------

=================================================================
Run 13: merger trials, transfer resets and a new layout run
=================================================================

The tree now holds the RTL of release 1.1 (the release bound raised during
a walk, RD_DROPS counting the entries that a read-side reset flushes) and
the bundle transfers' reset handshake, and is laid out by a new run of the
flow rather than as an ECO on release 1.0's database. This record gives the
trials that decided what went into the RTL, the timed runs of the
transfers, and the layout run.

1 Exact release bound and join capacity
=======================================

Three bench runs built from the reference model's exact rule fail on the
merger (``make bench-misses``, outside CI):

================  ==========================================  =======================================
Run               Merger of the tree                          Exact rule
================  ==========================================  =======================================
closed_behind     24 of 37 region words, REGION_DROPS 13      37 words, no drops
many_merges       2 words for one region, JOIN_LIMITS 1       1 word, no refusal
absorbed_entries  JOIN_LIMITS 8, REGION_DROPS 496             512 words, no drops or refusals
================  ==========================================  =======================================

Before any RTL was written, candidate structures were run beside the
reference model's walk in Python and synthesized alone (yosys with abc,
sky130_fd_sc_hd at the typical corner, unconstrained). The scripts and
prototypes were scratch work and are not kept. On the same measure the
merger is 16,838 cells and its release-bound logic 5,852.

==================================================  ==============  =====================================================
Structure                                           Cells           Result
==================================================  ==============  =====================================================
A bit per age and key address (17 x 512 flops)      39,693          exact: bound equal to the smallest open key at every
                                                                    step of 160 random walks (1,506,966 steps, splits,
                                                                    wrap joins, merges across ages); closed_behind drops 0;
                                                                    442,969 um2 of cells
Bucket counts for all 17 ages                       25,192          exact to 16 addresses only
The bitmap in the track buffers' spare bits         6,503 + queue   exactness rests on a deletion queue whose depth
                                                                    has no proof (the writer's buffer has too few free
                                                                    port cycles for a run of closes at age 2)
Forward entries tagged with walk and list           2,463 (16)      table holds live regions only; same words as an
position, absorbed numbers freed at once            5,062 (32)      ideal merger on 160 random cases and both issue
                                                    18,565 (128)    cases; a constructed case of 128 nested regions
                                                                    needs 128 entries at once, and the proven bound is
                                                                    1,024
==================================================  ==============  =====================================================

The walk can close the smallest open key in every step, so an exact bound
must hold the order of up to 512 open keys outside the region table, which
has no free bits, and no memory is free. With the block at about 60,600
synthesized cells, the exact bitmap and a 128-entry list together come to
about 111,000, above the specification's 74,000-cell ceiling. Neither
mend was put into the RTL. The plan now states the bound and the capacity
that hold (5.2, 5.5, 5.11.1), and both stay open (review findings M1, M2).

2 Transfer resets
=================

``make transfer-reset`` synthesizes one 23-bit transfer (clk_ring to
clk_rd, as u_config_rd), writes its SDF at ss with OpenSTA, and simulates
it in Icarus with each flop's setup and hold limits from the SDF driving
its notifier. It sweeps the far reset from -4 to +1 ns around the copy edge
and around the holding load edge, 251 trials each. On the transfer of
release 1.1:

::

   TORN source_rst_n at the copy edge -2.38 ns: destination_data is x1x1x1x1x1x1x1x1x1x1x1x
   SWEEP destination: source_rst_n at the copy edge -4.00 to +1.00 ns: 251 trials, 27 failed, 253 timing violations
   SWEEP source: destination_rst_n at the holding load edge -4.00 to +1.00 ns: 251 trials, 56 failed, 276 timing violations
   FAIL transfer-reset: 419 passed, 83 failed

With the reset handshake (plan 6.2):

::

   SWEEP destination: source_rst_n at the copy edge -4.00 to +1.00 ns: 251 trials, 0 failed, 0 timing violations
   SWEEP source: destination_rst_n at the holding load edge -4.00 to +1.00 ns: 251 trials, 0 failed, 0 timing violations
   PASS transfer-reset: 502 passed, 0 failed

The sign-off command's crossing check passed with the synchronized-reset
waiver removed (18 of 18 items, on the placed database of a trial run in
place of the final one). The run covers one transfer at one corner, setup
and hold only.

3 Trial on release 1.1's tree
=============================

The tree with release 1.1's RTL and the old transfers was taken from a
clean checkout of commit ``91ccb6b`` through placement by CI and through
the clock trees in the build folder, and stopped in global routing when
the transfer change landed. Its figures judged the merger's new logic in a
new run before the layout that counts:

=========================  ===========================================
Stage                      Result
=========================  ===========================================
Placement at ss            WNS +0.030 ns after detailed placement
Clock trees                clk_core latest sink 3.176 ns, clk_rd 2.895 ns
                           (placement parasitics); WNS +0.239 ns after
                           repair, hold at ff +0.051 ns
=========================  ===========================================

4 Layout run
============

Run 13 took the tree of commit ``d09fabe`` (release 1.2's RTL and scripts)
from synthesis to GDS in the build folder, then the sign-off command with
``--record``. Later commits up to ``6a34a87`` change documents, tests and
the ECO stage's make rule, not the inputs of any stage that ran. The ECO
stage stopped twice on DRT-1231 (two RESET_B pins of merger flops, then a
third further on); the old make rule ran it only twice, so the third run
was started by hand with the rule's command and the three listed pins, as
the rule of ``6a34a87`` now does.

=========================  ================================================================
Stage                      Result
=========================  ================================================================
Synthesis                  59,605 cells (release 1.0: 51,517)
Floorplan                  core sized at 46% from the netlist: die 2,794.96 x 2,156.96 um,
                           6,028,590 um2
Placement at ss            WNS +0.445 ns, design area 2,929,350 um2
Clock trees                clk_core latest sink 3.175 ns, clk_rd 2.895 ns; WNS +0.166 ns,
                           hold at ff +0.060 ns
Global route               no overflow; WNS +0.259 ns after antenna repair, hold +0.059 ns
Detailed route             0 violations after 37 minutes (8 threads)
ECO stage                  extracted at ss -0.428 ns and 48 pins over the slew limit;
                           repaired on global-route estimates to +0.048 ns and 0 pins;
                           0 router violations
=========================  ================================================================

The sign-off command on that database:

::

   FAIL  slack        64 of 66 items passed
         fail setup/func/ss_100C_1v60: -0.22015 ns (at least 0), u_tbuf/u_buf_a_hi/rdata[29]$_DFFE_PP_/Q
              to u_rtab/u_ram_lo/u_macro/addr0[3]; 4 of 19028 endpoints miss, by 0.6849 ns in all
         fail setup/capture/ss_100C_1v60: -0.22015 ns (same path)
   PASS  clocks       21 of 21 items passed
   PASS  electrical   28 of 28 items passed
   PASS  lvs          10 of 10 items passed

The worst path leaves a track buffer's read register on the west column,
crosses the block through seven wire buffers (buf_12 and buf_16) into the
merger's decide logic and ends at the region table's address pin: 11.6 ns
of data path against 12 ns. The ECO stage repaired it on global-route
estimates, which read it about 0.27 ns faster than the sign-off
extraction.

The die exceeds the 5,950,000 um2 goal, since the floorplan sized the
core at 46% from release 1.2's larger netlist. The outline is a target
that the specification froze with release 1.0's RTL, so the floorplan now
keeps that outline (core 2,748.50 x 2,116.16 um), in which release 1.2's
netlist starts at 46.83%. The floorplan check holds the outline and a
starting utilization of at least 46%; on run 13's placed database it
fails (``FAIL utilization 45.97% of a 2774.72 x 2135.20 um core``), and a
settings file with another core width fails its outline item.

5 Layout in the frozen outline (run 14)
=======================================

Run 14 took a clean checkout of commit ``199fad3`` (run 13's RTL and
scripts with the frozen outline) from synthesis to GDS, then the sign-off
command with ``--record``. The sign-off configuration's chain-end crossing
entries were renewed for this layout first (commit ``00436a2``), since
placement stitched the chains differently: on the old entries the crossing
check failed with three unlisted chain ends and four entries that matched
nothing.

=========================  ================================================================
Stage                      Result
=========================  ================================================================
Floorplan                  core 2,748.50 x 2,116.16 um, die 5,919,345 um2, 46.83% at the
                           start; floorplan check 62 of 62 on the placed database
Placement at ss            WNS +0.380 ns, design area 2,927,319 um2
Clock trees                clk_core latest sink 3.150 ns, clk_rd 2.906 ns; WNS +0.309 ns,
                           hold at ff +0.083 ns
Global route               no overflow; WNS +0.203 ns after antenna repair, hold +0.082 ns
Detailed route             0 violations after 28 minutes (8 threads)
ECO stage                  extracted at ss -0.590 ns and 46 pins over the slew limit;
                           repaired on global-route estimates to +0.010 ns and 0 pins;
                           0 router violations, in one run
=========================  ================================================================

A second pass of the ECO stage on the first pass's result was tried, to
repair on that result's own extraction. It read -0.172 ns extracted where
its global-route estimate read +0.023 ns, and stopped at its first repair
on RSZ-0074 (the global router read a net of the first pass's result as
reaching one of its two pins), as release 1.0's ECO stage had on run 11's
patched database. The pass was taken out of the flow again.

The sign-off command on run 14's database:

::

   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst u_tbuf/u_buf_a_lo/sram_input_buffer_13522552/A 0.797 ns
              (at most 0.75), u_merger/_26399_/C1 0.79 ns (at most 0.75)
   OPEN  slack        64 of 66 items passed
         fail setup/func/ss_100C_1v60: -0.17158 ns (at least 0), u_tbuf/u_buf_a_hi/rdata[23]$_DFFE_PP_/Q
              to u_rtab/u_ram_lo/u_macro/addr0[6]; 3 of 19053 endpoints miss, by 0.2311 ns in all
   PASS  drc          3 of 3 items passed
   FAIL  goals        3 of 4 items passed
         fail pending/*: nothing fails under the pending row aizawl_msd:goals: remove the row
   SIGNOFF FAIL aizawl_msd (not signed off): 25 passed; failed: electrical, goals; open: slack

The die is 5,919,345 um2 and meets its goal; the goals check failed only on
the pending row left from run 13, which is removed. Hold is +0.044 ns
(shift at ff), power 109.7 mW at tt. The setup miss is the same path as
run 13's, a little shorter: the track buffers' read registers sit in the
SRAM columns at the block's edges and the region table's address pins in
the columns on the other side, and the estimate that the ECO stage repairs
on reads the repaired wire-buffer chains about 0.2 ns faster than the
sign-off extraction. A repair on the extracted parasitics that does not
rebuild global routes is the next step; the slew misses sit on the same
kind of long nets.

6 Not run
=========

The views and the project's own checks on the final netlists (scan shift,
four-state, timed clock controllers, clock reports) were not run on run 13
or run 14. The mutant proofs ran on the tree's RTL (commit ``4c140af``),
the floorplan check on run 14's placement (62 of 62), and CI on clean
clones of ``f1a4357`` and ``bcf821a`` (12 passed, 0 failed each).
