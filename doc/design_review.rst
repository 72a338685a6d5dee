.. ----------------------------------------------------------------------------
.. design_review.rst  Plan review findings and their cover
.. ----------------------------------------------------------------------------

=========================
Aizawl-MSD Design Review
=========================

1 Scope
=======

The plan was reviewed before design work from the requirements and the plan
alone, and a second time later from the same two documents. Each finding was
worked through as a concrete case. The table in section 2 gives the failing
case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it. Bench runs are named as in the testbench
(``+test=NAME``).

2 Findings
==========

The findings of both reviews are listed below. The second review's cases are
numbered S1 to S6. Section 3 lists the review of the release bound of release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - A dropout over cells 1,000 to 1,099 holding missing-pulse runs gave
       three records out of angle order, and a dropout with a 3-cell gap gave
       two regions.
     - high
     - One run covers flagged cells of every type with a type mask, and gaps
       under 16 cells are bridged (plan 4.4).
     - nested_types; model unit test
   * - R2
     - One isolated missing pulse per word gives 100 M records/s against a
       drain of 83.3 M/s, and the 513th record of a track wrapped the
       address.
     - high
     - Run ends are at least 17 cells apart (at most one record per word).
       A record that meets a full FIFO or a full track is dropped and counted
       (plan 4.5, 5.1).
     - dense_flags (no drop at the densest legal pattern); track_overflow
   * - R3
     - A region open from track 100 holds the release bound while small
       regions close behind it, and the window fills by track 140.
     - high
     - A region is split at a span of 16 tracks, its part so far leaving as
       continued, so no region holds the bound for more than 16 walks (plan
       5.6).
     - long_region; backpressure
   * - R4
     - A reset of rst_rd_n cleared the write pointer alone, and the read side
       saw 27 entries or stale records.
     - high
     - The FIFO resets as one unit, each side's reset synchronized into the
       other, and both pointers are held at zero (plan 8).
     - reset_rd; reset_core; FIFO one-side reset runs (verification 5)
   * - R5
     - One trigger opened both controllers, so cross-domain paths were
       captured.
     - high
     - One trigger per fast domain, one fast domain per capture window, and
       the clk_ring capture pulse in a window of its own (plan 2.3).
     - clock controller simulation (untriggered domain gives no pulse), on
       RTL, the final netlist and the routed netlist with SDF (verification
       4 and 6)
   * - R6
     - scan_clk crossed 1.76 mm to the clk_rd controller, so shift
       insertion exceeded function insertion by 0.5 to 1.4 ns.
     - high
     - The clk_rd controller sits at the inner end of the west corridor with
       scan_clk entering above it; root 1.2 ns and tree 2.0 ns in every mode.
     - insertion-delay table of every tree in every mode at ss and ff
       (make clock-reports; runs 9 and 15)
   * - R7
     - After a track of 512 isolated events, the next track's events each
       needed a new entry before any was freed (1,024 entries).
     - medium
     - An entry is allocated only when a region reaches its second event;
       singles close from their record (plan 5.2).
     - table_fill; model unit test
   * - R8
     - A scratch across the index left as two regions of 101 tracks, and a
       run across the index had its start after its end.
     - medium
     - Runs are cut at the index, and each walk begins with three wrap
       comparisons (plan 5.8).
     - index_wrap; model unit test
   * - R9
     - The bottom row's clock pins were 2.6 to 2.8 mm from the clk_core pin.
     - medium
     - West column R180 and east column MX put clk0 375 um above the macro's
       lower edge.
     - floorplan check (macro orientation); insertion-delay report
   * - R10
     - The size check lets synthesis hold 1.5 times the cells limit.
     - medium
     - Not taken. The limit is a ceiling at twice the planned size; the
       planned size is held by WINDOW_DEPTH and the count at each synthesis.
     - cell count per unit in the run records
   * - S1
     - A +20, -20 pattern gives each lane one phase, so per-lane baselines
       settle at +20 and -20 and a good track is flagged.
     - high
     - One baseline and one envelope are computed from all eight samples of
       each word, and every lane compares its own sample against them (plan
       4.2).
     - every bench run (the clean signal alternates about 0); model unit test
   * - S2
     - When two regions merge, events that still carry the freed number are
       later joined to a freed or reused entry.
     - high
     - Absorbed numbers enter a forward list that is resolved in one
       look-up, and a number is freed only after the following walk, when no
       stored event carries it (plan 5.5). A walk with more than eight
       merges refuses the rest and counts them, which is listed as open.
     - model unit test (U-shaped defect); index_wrap
   * - S3
     - The index had no path to clk_core, so rotation could overtake the last
       record of a track.
     - high
     - An end-of-track marker follows the cut record through the FIFO, with
       one entry kept free for it, and the writer rotates only on the marker,
       also for an empty track (plan 4.4, 4.5, 5.1).
     - every bench run (empty drain tracks); dense_flags
   * - S4
     - An open region's box minimum could fall after a later region had left,
       so the stream left order.
     - high
     - The key is the position of the founding event on the first track, and
       a merge takes the smaller key (plan 3.5).
     - model unit test; long_region
   * - S5
     - After the smallest open region closes or splits, the next smallest key
       is in SRAM and cannot be found in time.
     - high
     - Release 1.0: open; the bound keeps the smallest key taken at the
       start of the walk. Release 1.1 (functional ECO 1): the bound follows
       the open regions during the walk by counts per age, with 16-address
       buckets for the ages 0 to 2 (plan 5.11.1), reviewed again as E1 to
       E11 below. A region that closes behind an older open region still
       waits for it, as the key order requires.
     - release_in_walk (release 1.0 drops 177 of 201 regions, release 1.1
       none); table_fill drops 480 in both releases, as many as an exact
       bound gives in the reference model, since eight older regions stay
       open until the end of the walk
   * - S6
     - A reset of clk_rd alone restarted the track count and the detector
       settings while the core kept its lists.
     - high
     - The core owns track numbers, discards the partial track and walks the
       next track with joining off, and configuration is sent again in every
       transfer round (plan 6.2, 8).
     - reset_rd

3 Review of the release bound (release 1.1)
===========================================

The change to plan 5.11 was reviewed from the requirements and the changed
plan alone, before the RTL of functional ECO 1 was written and apart from
the design work, with concrete cases on the stream order, splits and
merges in the cycle the bound moves, resets of each domain, the window full,
index and track wrap, empty and back-to-back walks, and regions of age 16.
The reviewed text had two bucket sets (ages 1 and 2) and a bucket sum; it
was changed to three bucket sets before the review ended, which findings E2
and E3 also ask for. Model tests are in the reference model's unit tests;
bench runs are named as above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - E1
     - The plan said a merge takes the largest of both tails, but the tail of
       a region not yet extended in the walk points into the previous list;
       such a region would never close.
     - high
     - Plan 5.5 now takes R's tail only if R was already extended in the
       walk. The RTL and the model did so already.
     - model test test_merge_takes_no_tail_of_a_region_not_yet_extended,
       seen failing on a model that takes every tail
   * - E2
     - Nothing recorded whether a region of age 1 or 2 was in a bucket, so a
       close or an absorb could lower another region's bucket and let the
       bound pass an open key.
     - high
     - Every key of age 0 to 2 is in a bucket: three bucket sets move up one
       age at each walk start (plan 5.11.1).
     - model test test_release_bound_never_passes_an_open_key (every open
       key against the bound at every step, six seeds with splits, wraps and
       merges), seen failing on a bound that leaves out the older ages;
       test_release_bound_counts_every_open_region; the thirteen bench runs on
       the ECO RTL
   * - E3
     - The lower address bounds did not move up with the counts, so the age-2
       bound was never set.
     - high
     - They move with the counts and buckets (plan 5.11.1).
     - as E2
   * - E4
     - The bound falls when the oldest regions pass from age 2 to age 3, whose
       address is 0, and (T - 1, i) does not fit 9 bits once i passes the
       last previous event.
     - medium
     - The bound register keeps its larger value, which stays valid since no
       later key is smaller; (T, 0) stands once i has passed the last event,
       as the RTL already did (plan 5.11.1).
     - as E2 (the model keeps the same maximum)
   * - E5
     - The order of the last step's count change, the new T and the shift at
       a walk boundary was not stated; one order leaves a phantom count, the
       other forms the term one track too high.
     - medium
     - A walk starts only after the last apply cycle; the counts follow T one
       cycle after the start, and the term is formed against the track the
       counts were taken on (plan 5.11.1).
     - workload and track_overflow (walks back to back behind held markers);
       every bench run on the ECO RTL
   * - E6
     - The last parity of a split part was not stated; read literally the
       part would never close.
     - medium
     - Plan 5.5 and 5.6 now give the split part the last parity of T, as the
       RTL and the model did.
     - long_region
   * - E7
     - First tracks are held in 5 bits; compared directly they pick the wrong
       survivor across a 32-track wrap.
     - medium
     - Plan 5.5 now compares them by age, T minus the first track in 5-bit
       arithmetic, as the RTL did.
     - long_region (50 tracks, across the 5-bit wrap)
   * - E8
     - A full window drops the region that every waiting entry is held
       behind.
     - medium
     - Not taken in release 1.1: the window is unchanged by ECO 1. The order
       is kept and the drop is counted in REGION_DROPS. Listed as open.
     - listed as open
   * - E9
     - A region joined across the index on one track gets key (T, 0) and holds
       every single of track T for the next walk.
     - medium
     - Not taken: the key is the specification's (plan 5.8) and a change would
       change the order of existing streams; release 1.0 holds the same
       singles. Listed as open.
     - listed as open; index_wrap
   * - E10
     - After defect_ready is low for more than 8,192 tracks the signed head
       compare reads the head as above the bound; after a clk_core reset the
       key order starts again.
     - low
     - Stated as limits in the interface description (region stream).
     - none (by reading)
   * - E11
     - The plan's timing paragraph named only closes, not the registers, and
       not the range of one cycle's count change.
     - low
     - Reworded (plan 5.11.1).
     - none (wording)

4 Merger capacity and transfer resets
=====================================

The cases below were worked on the RTL that the tree now holds, as bench
runs or timed runs that fail on it, and each was compared with the
requirements. The cost figures of M1 and M2 come from trial synthesis of
the structures alone (yosys with abc, sky130_fd_sc_hd at the typical
corner, no constraints) and from the reference model's walk with each
structure beside it, as runs/13-new-run.rst gives.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - M1
     - 36 three-track regions of track 1 close in walk 4 behind a
       twelve-track region keyed (1, 36), the only open region. The bound
       stays at (1, 0), the start of the oldest open track, so the window
       keeps 24 and drops 13, where the requirements let all 36 leave.
     - high
     - None yet. An exact bound needs the open keys in key order outside
       the region table, since the walk can close the smallest open key
       in every step. A bit per age and key address (17 x 512) gives the
       exact bound, checked at every step of 160 random walks, but costs
       about 39,700 cells against the specification's 74,000-cell ceiling
       for a block of about 60,600. No memory is free. Plan 5.11.1 states
       the bound that holds. Listed as open.
     - closed_behind (make bench-misses, fails)
   * - M2
     - One defect on track 3 bridges ten two-track regions, so the walk
       needs nine merges and the eight-entry forward list refuses the
       ninth. In a second case eight absorbed numbers keep their entries
       for the next walk, so eight joins are refused beside 504 live
       regions.
     - high
     - None yet. Freeing an absorbed number at once needs forward entries
       tagged with the walk and the list position they cover. With such
       entries the table holds only live regions, but a case of 128
       nested regions needs 128 forward entries at once, about 18,600
       cells, and the plan bounds the need only at 1,024. Plan 5.2 and 5.5
       state the capacity that holds. Listed as open.
     - many_merges, absorbed_entries (make bench-misses, fail)
   * - M3
     - A ring reset asserted inside the setup window of the clk_rd edge
       that copies u_config_rd's bundle cleared the copy enable through
       the far side's link reset, so the destination flops could keep,
       take or lose each bit (a timed run tore the bundle in 27 of 251
       trials, and the holding load in 56 of 251).
     - high
     - Each side is reset by its own reset alone and the sides exchange
       ready and hold levels, so a reset reaches the far side only as a
       synchronized level that clears the toggles synchronously (plan
       6.2).
     - make transfer-reset (502 trials for each transfer and corner, none
       torn);
       transfer_link_reset_async (the old transfer, rejected)

5 Review of the transfers' reset handshake
==========================================

Plan 6.2 and 8, as changed for finding M3, were reviewed from the
requirements and the plan alone, with cases of either reset in each phase
of a round, one-cycle, back-to-back and overlapping resets, both orders of
release at power-up, and a register write in the cycle of a reset. No
deadlock and no torn copy was found in those cases. The findings below were
then checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - H1
     - A source reset in the cycle before the far side copies could change
       the holding register during the copy, if the holding register were
       reset.
     - medium
     - The holding register has no reset and loads only on the edge that
       toggles the request, from an enable register that resets low. Plan
       6.2 now says so.
     - make transfer-reset (source reset swept across the copy edge)
   * - H2
     - With a metastable hold synchronizer the cleared toggle can arrive in
       the same cycle as the hold, not after it.
     - low
     - The copy, the acknowledge and the request are masked in that same
       cycle by the hold synchronizer's output, and the toggles pass one
       register more. Plan 6.2 now says so.
     - make transfer-reset
   * - H3
     - A clk_rd reset clears the event FIFO's write pointer copy at once, so
       the core could sample a mixed Gray value before it sees the reset
       and read a stale entry.
     - medium
     - None needed: the write position passes one register after its
       synchronizer, and the read side is blocked in the cycle that the
       write side's hold arrives through its own synchronizer, so a mixed
       pointer is never used. Plan 4.5 now says so.
     - FIFO one-side reset runs (pointer bits resolved late, 2,560 cases)
   * - H4
     - The core has no loaded mark. After a core reset the writer can join
       the first records of track 1 with the default padding, since the
       configuration arrives up to ten clk_ring cycles after the release.
     - low
     - Not taken. Listed as open.
     - listed as open
   * - H5
     - A PADDING write takes effect in the writer at once but in the merger
       only at the next walk, so a track stored across the write can be
       walked with a padding its events were not joined with, and an
       overlap can be missed.
     - low
     - Not taken: software changes PADDING between scans. Listed as open.
     - listed as open
