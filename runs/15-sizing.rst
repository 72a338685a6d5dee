.. ----------------------------------------------------------------------------
.. 15-sizing.rst  Sizing on the ECO stage's extraction
.. ----------------------------------------------------------------------------

=================================================
Run 15: sizing on the ECO stage's extraction
=================================================

Run 14 (runs/13-new-run.rst, section 5) left release 1.2 with setup
-0.172 ns at ss in func and capture (3 endpoints) and three pins over the
0.75 ns slew limit. This record gives the cause, the stage that the flow
gained for it, and run 15, which is run 14's database carried through that
stage.

1 Cause
=======

The ECO stage repairs on global-route estimates and then routes the cells
that it changed. On run 14 its estimate read the worst path at +0.010 ns
and the extraction of its result at -0.172 ns. The worst path, as the
sign-off command's setup report on run 14 gives it:

::

   u_tbuf/u_buf_a_hi/rdata[23]$_DFFE_PP_/Q   sedfxtp_4   110 fF  slew 0.480  1.848 ns
   u_tbuf/place19369 .. wire22836            buf_12, buf_8, buf_12        1.131 ns
   u_merger (13 cells)                                                     6.295 ns
     of which _26398_/Y                      o2111ai_1    21 fF  slew 0.790  0.411 ns
   u_rtab/_10087_, _10089_                   nand2_2, nand2_8             0.713 ns
   u_rtab/u_ram_lo place14213 .. sram_input_buffer_8122498               1.000 ns
   u_rtab/u_ram_lo/u_macro/addr0[6]          arrival 14.269, required 14.097 ns

The path runs from a read register of the east column's track buffer to
an address pin of the region table in the west column. Several of its
cells are the smallest of their function and drive wires that the
estimate read shorter than the router drew them (o2111ai_1 at 0.79 ns of
slew, the pin that the electrical check flagged as well). The other two
slew misses are the data input buffers of u_tbuf/u_buf_a_lo, at the end
of 567 and 574 um wires from buf_16 drivers on the far side of that SRAM.

Repairing on the extraction itself avoids the estimate. The resizer
re-estimates every net that it changes, and a second ECO pass on the first
pass's result stopped on RSZ-0074 (run 14), so the new stage does not use
it: a change of drive strength keeps each net's extracted wire, and the
timing engine then judges the extraction with the new cells' pins. On run
14's ECO database, with its own extraction read, replacing u_merger/_26398_
by o2111ai_4 alone moved the worst slack from -0.172 to -0.033 ns.

2 The sizing stage
==================

Stage 5_4_size (flow/eco_size.tcl, make size) reads the ECO stage's
database and its extraction at ss and ff (flow/extract.tcl, the kit's
maximum and minimum rules), with the func constraints:

- Slew: each pin over 0.70 ns, in every mode (scan_en and test_mode
  free), gets the smallest stronger drive of its net's driver that brings
  it under 0.70 ns with no loss of setup or hold.
- Setup: for the worst endpoint under +0.10 ns at ss, every cell of its
  worst path (registers, clock cells and macros excepted) is tried at
  every other drive of its function; the one change that gains the
  endpoint most, with no loss of the worst setup slack, no hold slack at ff
  under the smaller of its start and 0.05 ns, and no higher slew on its
  nets than before or than 0.70 ns, is kept. An endpoint where no change
  gains 1 ps is set aside.
- Long wires: a slew pin whose driver has no stronger drive gets a buf_8
  halfway between driver and pin; a point on a macro moves to the macro's
  nearest edge, 10 um outside it. Nothing is judged after this step, since
  the two new nets have no extraction in the session.
- Every other cell is locked while the changed cells are legalized; the
  nets of changed cells, and the trunk-rule nets (which a second router
  session breaks, see eco.tcl), are routed again on incremental global
  routes, with antenna repair and the SRAM pin notch patch of the ECO
  stage (flow/eco_route.tcl). A route that stops on DRT-1231 lists the pin
  and the make rule runs the stage again, as for the ECO stage.

Three trial runs on a copy of run 14's ECO database came first. The
first stopped on signal 11: the script read a path object after a cell
change had rebuilt it. In the second the long-wire buffers stood at the
straight midpoint, which lay on the SRAM, and the global route overflowed
on their nets (capacity 0 over the macro). The third, with both mended,
routed with 0 violations; its own extraction gave setup +0.114 ns
at ss, hold +0.097 ns at ff in func, and no pin over the slew, capacitance
or fan-out limits.

3 Run 15
========

Run 15 is run 14's build (a clean checkout of ``199fad3``) brought forward
to commit ``50aa451``, which adds the sizing stage and changes nothing
that an earlier stage hashes: every stamp up to the ECO stage matched, so
``make gds`` ran the extraction of the ECO stage's result, the sizing
stage, the final stage and GDS. The sign-off command then ran with
``--record`` at commit ``1d67cc7`` (the pending rows electrical and slack
removed).

=========================  ================================================================
Stage                      Result
=========================  ================================================================
Stages to the ECO stage    run 14's (stamps matched)
Sizing, on the extraction  start: setup -0.172 ns at ss, 3 pins over the slew limit, hold
                           +0.099 ns at ff (func); 2 drivers and 8 cells on setup paths
                           resized, 2 long-wire buffers; judged before the buffers: setup
                           +0.111 ns
Legalization               5 of the 12 changed cells moved, 8.2 um at most
Route                      38 nets and 106 trunk-rule nets routed again; 0 violations after
                           one antenna round; about 15 minutes with the extractions (8
                           threads)
Final and GDS              under a minute
=========================  ================================================================

The cells that the stage changed:

::

   u_merger/_26398_             o2111ai_1 -> o2111ai_2   slew at _26399_/C1 0.79 -> 0.51 ns
   u_merger/_26670_             nand2_1   -> nand2_2     slew at place16331/A 0.73 -> 0.40 ns
   u_merger/_26348_             nor4_4    -> nor4_1      addr0[7]  -0.031 -> +0.177 ns
   u_merger/_26505_             o22ai_1   -> o22ai_4     addr0[2]  -0.029 -> +0.134 ns
   u_rtab/_10950_               nand2_1   -> nand2_8     addr0[8]  +0.015 -> +0.262 ns
   u_rtab/u_ram_lo/wire22738    buf_6     -> buf_16      addr0[6]  +0.030 -> +0.138 ns
   u_rtab/u_ram_lo/wire22737    buf_8     -> buf_16      addr0[0]  +0.055 -> +0.142 ns
   u_rtab/u_ram_hi/rebuffer23035 buf_2    -> buf_12      u_ram_hi addr0[1] +0.066 -> +0.203 ns
   u_merger/_26491_             o211ai_1  -> o211ai_4    addr0[3]  +0.092 -> +0.210 ns
   u_rtab/_10090_               nand2_1   -> nand2_8     addr0[5]  +0.099 -> +0.332 ns
   u_tbuf/u_buf_a_lo/eco_slew_0, eco_slew_1   buf_8, at 723.5 um east, beside the SRAM

(The slack after each change is the endpoint's on the extraction with the
new cell, before the later changes; addr0[6] was already at +0.030 ns
after the slew repair of _26398_.) One change is to a smaller cell (nor4_4
to nor4_1): on the extraction, its lower input load gained more on the
path than its weaker drive lost.

The sign-off command on run 15's database (``signoff run --record``, 32
minutes at -j 8):

::

   PASS  bench        18 of 18 items passed
   PASS  crossings    18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   29 of 29 items passed
         slew/func/ss_100C_1v60: 0 pins over; worst u_rtab/u_ram_lo/u_macro/addr1[0] 0.2557 ns (at most 0.75)
   PASS  slack        66 of 66 items passed
         setup/func/ss_100C_1v60: 0.11435 ns, u_tbuf/u_buf_a_hi/rdata[29]$_DFFE_PP_/Q to u_rtab/u_ram_lo/u_macro/addr0[2]
         hold/shift/ff_n40C_1v95: 0.04505 ns, scan_in[0] to u_builder/word_count[14]$_DFFE_PP_/SCD
   PASS  ir           2 of 2 items passed   (0.036% at VSS, estimate)
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS aizawl_msd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(Lock is not applicable in the build's own checkout, which has no
reference copy of the locked limits beside it; ``signoff run --only
lock,design`` in the project's working copy at ``1d67cc7`` passed lock, 2
of 2 items.) The sign-off extraction gave the same worst setup slack as the sizing
stage's own extraction, +0.114 ns. Setup is +0.114 ns in func and capture
at ss, hold +0.045 ns in shift at ff, power 109.7 mW at tt (estimate), IR
drop 0.036% (estimate), die 5,919,345 um2, cell area 588,740 um2. The
timing figures of paths that touch an SRAM are estimates (typical-only
model with a 10% derate).

4 Views and own checks
======================

``make views`` (about 6 minutes, one thread a view) and then ``make -k
own-checks`` ran on run 15's database in its build folder at commit
``1d67cc7``, beside the sign-off run. Excerpts:

::

   check_floorplan: PASS (0 of 62 items failed)
   PASS chain 2 clk_core length 1161: first bit out after 1161 shifts, 257 bits compared   (and 7 more)
   PASS scan: 8 passed, 0 failed on build/pnr/6_final.v
   PASS xsim: 5 passed, 0 failed on build/pnr/6_final.v
   PASS occ: 30 passed, 0 failed on build/pnr/6_final.v
   Insertion delay: 32 rows within their caps and skew limits, in build/reports/insertion_delay.tsv
   ANNOTATION ss_100C_1v60: 8149 cells, 16175 wires, 8 SRAM cells left out, ...; 0 errors, 0 paths unmatched
   PASS occ-timed ss_100C_1v60: 32 passed, 0 failed
   PASS occ-timed ff_n40C_1v95: 32 passed, 0 failed
   2560 passed, 0 failed                                  (make fifo-reset)
   PASS transfer-reset: 502 passed, 0 failed
   PASS forward_full: mutant equal to the design at every output in every cycle, 2-induction, smtbmc yices
   PASS pad_walk: mutant equal to the design at every output, write and insertion data with their strobes, ...
   PASS pad_walk_table: mutant equal to the design at every output and watched table word in every cycle ...

Every bad case was rejected (``PASS case ...: the ... rejects the bad
netlist``, and the like for the FIFO, transfer and view cases). The
insertion table gives clk_core 3.025 ns at ss (cap 3.2 ns) with 0.378 ns
of skew, and clk_rd 2.815 ns with 0.229 ns. The integration notes and
section 6 of the verification description now carry run 15's figures.

5 Clean rebuild (run 16)
========================

Run 16 took a clean checkout of commit ``1d67cc7`` and ran ``make gds``
from synthesis, at the pinned thread counts, beside other runs: synthesis
to the routed database took 1 hour 34 minutes, the ECO stage 20 minutes
(one run), the sizing stage 14 minutes, final and GDS under a minute, 2
hours 8 minutes in all. Every stage repeated run 14's and run 15's figures
(placement WNS +0.380 ns, hold after global route +0.082 ns, 0 route
violations, the ECO stage's extraction -0.590 ns, the same ten resized
cells and two buffers), and its final DEF is byte for byte run 15's; the
GDS files differ only in the date that the stream writer puts in the
header.

``signoff run --record`` on run 16's database (26 minutes at -j 8) gave
SIGNOFF PASS with 28 checks, as on run 15 (lock, frozen, rebuilt, levels,
faults and record not applicable), and wrote a runs/signoff.csv equal to
run 15's line for line.

::

   PASS  lvs          10 of 10 items passed, 846 s
   PASS  drc          3 of 3 items passed, 1560 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS aizawl_msd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

6 Release bars
==============

``signoff run --release`` ran once on run 15's database, in its build
folder at commit ``1d67cc7``, with its own output folder (30 minutes at
-j 8). It applies the release bars, under which an open item fails, and
gave SIGNOFF PASS with 29 checks (lock, frozen, rebuilt, levels and faults
not applicable), with the same figures as the recorded run.

::

   PASS  slack        66 of 66 items passed, 227 s
   PASS  lvs          10 of 10 items passed, 900 s
   PASS  drc          3 of 3 items passed, 1747 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS aizawl_msd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The pending rows of that commit (window_release_bound, merge_limit and
mutant_survivors) are the project's own items and are keyed by no check of
the command, so the release bars do not judge them.

7 Not run
=========

The views and own checks ran on run 15's database, not again on run 16's,
whose DEF is the same.
