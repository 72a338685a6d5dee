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
numbered S1 to S6.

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
       (make clock-reports; run 9)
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
     - Open. The release bound keeps the smallest key taken at the start of
       the walk, which is safe but not raised during the walk. Regions that
       close behind an older open region wait until the walk ends, and a walk
       that closes more than WINDOW_DEPTH of them drops and counts the rest.
       The age split bounds the wait to 16 walks.
     - listed as open; table_fill shows 480 drops behind older open regions
   * - S6
     - A reset of clk_rd alone restarted the track count and the detector
       settings while the core kept its lists.
     - high
     - The core owns track numbers, discards the partial track and walks the
       next track with joining off, and configuration is sent again in every
       transfer round (plan 6.2, 8).
     - reset_rd
