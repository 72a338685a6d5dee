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
                                                                    wrap joins, merges across ages); closed_behind drops 0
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
