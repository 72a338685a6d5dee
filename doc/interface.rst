.. ----------------------------------------------------------------------------
.. interface.rst  Aizawl-MSD ports, registers and collisions
.. ----------------------------------------------------------------------------

=============================
Aizawl-MSD Interface
=============================

1 Ports
=======

1.1 Read channel (clk_rd, west edge)
------------------------------------

The read channel drives one word per clk_rd cycle with no backpressure. Its
inputs are valid from 4.0 ns after the clk_rd edge and held 1.0 ns after the
next edge. The ports are listed below.

=================  =====  ======  ===========================================================
Port               Width  Dir     Function
=================  =====  ======  ===========================================================
clk_rd             1      in      read clock, 100 MHz, forwarded by the read channel
rst_rd_n           1      in      asynchronous reset of the clk_rd domain, active low
rd_valid           1      in      the word carries eight bit cells
rd_sample          48     in      sample i in bits 6i+5:6i, signed two's complement
rd_strobe          8      in      bit i set: the timing loop expects a transition in cell i
rd_lock            1      in      timing recovery locked
rd_gate            1      in      read gate
rd_index           1      in      once-around index; cell 0 of this word is angle 0
=================  =====  ======  ===========================================================

The four reserved bits of the read channel's 64-bit word are not brought into
the block. While rst_rd_n is asserted, and until the builder has started
(plan, section 4.4), words are ignored.

1.2 Defect stream (clk_core, east edge)
---------------------------------------

Regions leave as 64-bit region words (plan, section 3.4) under a valid/ready
handshake. A word is transferred in a clk_core cycle in which defect_valid and
defect_ready are both high. defect_valid, once high, stays high with
defect_data unchanged until the word is taken. The outputs have 5.4 ns and
defect_ready 6.0 ns of the cycle outside the block.

Words leave in increasing key order (plan, section 3.5) between resets of
clk_core; after such a reset the order starts again. Keys compare by the
signed 14-bit difference of their tracks, so the order holds while a word
waits fewer than 8,192 tracks in the window; a head held longer is read as lying above
the release bound until the bound is 8,192 tracks further on. A region
leaves once the release bound has passed its key. The bound never passes the
key of an open region, but it can stay below the smallest open key (plan,
section 5.11.1), so a region can wait behind an open region of the same
first track that has a larger key.

=================  =====  ======  ===========================================================
Port               Width  Dir     Function
=================  =====  ======  ===========================================================
defect_valid       1      out     defect_data holds a region word; low while rst_core_n is asserted
defect_data        64     out     region word
defect_ready       1      in      the DMA fabric takes the word in this cycle
=================  =====  ======  ===========================================================

1.3 Core clock and resets
-------------------------

The core clock and its reset are listed below.

=================  =====  ======  ===========================================================
Port               Width  Dir     Function
=================  =====  ======  ===========================================================
clk_core           1      in      core clock, 83.3 MHz, from the SoC PLL
rst_core_n         1      in      asynchronous reset of the clk_core domain, active low
=================  =====  ======  ===========================================================

1.4 Register ring (clk_ring, north edge)
----------------------------------------

The ring ports carry one frame per clk_ring cycle in and out. Each way has
16 ns of the 40 ns cycle outside the block.

=================  =====  ======  ===========================================================
Port               Width  Dir     Function
=================  =====  ======  ===========================================================
clk_ring           1      in      ring clock, 25 MHz
rst_ring_n         1      in      asynchronous reset of the clk_ring domain, active low
ring_in_valid      1      in      a frame is present
ring_in_write      1      in      1 write, 0 read
ring_in_ack        1      in      the frame has been taken by a node
ring_in_hop        4      in      nodes still to pass; 0 addresses the next node
ring_in_addr       8      in      register address
ring_in_data       32     in      write data, or read data once ack is set
ring_out_valid     1      out     as ring_in_valid, one cycle later; low in reset
ring_out_write     1      out     as ring_in_write
ring_out_ack       1      out     set when this node took the frame
ring_out_hop       4      out     ring_in_hop, decremented if nonzero and the frame was not taken
ring_out_addr      8      out     as ring_in_addr
ring_out_data      32     out     read data for a taken read, else as ring_in_data
=================  =====  ======  ===========================================================

With ring_in_valid low only ring_out_valid (low) is defined.

1.5 Test (scan_clk, north edge)
-------------------------------

The test ports are used in shift and capture only and have 20 ns on scan_clk.

=================  =====  ======  ===========================================================
Port               Width  Dir     Function
=================  =====  ======  ===========================================================
scan_clk           1      in      scan clock, 25 MHz
test_mode          1      in      1 in shift and capture
scan_en            1      in      1 in shift
occ_trigger_rd     1      in      each rising edge gives two clk_rd pulses in capture
occ_trigger_core   1      in      each rising edge gives two clk_core pulses in capture
scan_in            8      in      chain inputs (chains 0 and 1 clk_rd, 2 to 6 clk_core, 7 clk_ring)
scan_out           8      out     chain outputs, low in the RTL before stitching
=================  =====  ======  ===========================================================

2 Registers
===========

2.1 Register map
----------------

Registers are 32 bits wide and addressed through the ring. Writes to
read-only or unmapped addresses are ignored, and reads of unmapped addresses
return 0. The map is given below.

=======  ===============  ====  ==========  ==================================================
Addr     Name             Type  Reset       Fields
=======  ===============  ====  ==========  ==================================================
0x00     ID               RO    0x4D534401  block identifier and version
0x01     CONTROL          RW    0x00000003  [0] enable detection, [1] join (cross-track padding 1)
0x02     DETECT           RW    0x35061C08  [5:0] drop_level, [13:8] ta_level, [19:16] mp_ratio,
                                            [26:24] base_shift, [30:28] env_shift
0x03     PADDING          RW    0x00000002  [7:0] pad, angular padding in word angles
0x08     RD_RECORDS       RO    0           [15:0] records written into the FIFO, wrapping
0x09     RD_DROPS         RO    0           [15:0] records and markers dropped on the write side or flushed by a core reset, saturating
0x0A     TRACKS           RO    0           [15:0] rotations since the core reset, wrapping
0x0B     TRACK_DROPS      RO    0           [15:0] records dropped at a full track, saturating
0x0C     REGIONS          RO    0           [15:0] region words sent on the defect stream, wrapping
0x0D     REGION_DROPS     RO    0           [15:0] regions dropped at a full window, saturating
0x0E     JOIN_LIMITS      RO    0           [15:0] joins refused for lack of a table entry or forward entry, saturating
0x0F     SPLITS           RO    0           [15:0] regions split at the age limit, wrapping
0x10     TYPE_COUNTS      RO    0           [7:0] dropout, [15:8] asperity, [23:16] missing records
                                            of the last finished track, each saturating at 255,
                                            over the records stored or joined in the track, not
                                            those dropped at a full track
0x11     DEPTH_MAX        RO    0           [5:0] largest depth of the last finished track, over
                                            the same records as TYPE_COUNTS
0x12     WALK_CYCLES      RO    0           [15:0] core cycles of the last walk, from rotation to its end
0x13     WALK_EVENTS      RO    0           [15:0] n_p + n_c of the last walk
0x14     PEAK_CYCLES      RO    0           [15:0] WALK_CYCLES of the walk with the most events since the core reset
0x15     PEAK_EVENTS      RO    0           [15:0] WALK_EVENTS of that walk
=======  ===============  ====  ==========  ==================================================

Unused bits of a register read 0. The counters at 0x08 and 0x09 belong to the
clk_rd domain, the others to clk_core, and each is cleared by its own domain's
reset. The ring reads them from the copies of the last status round, which read
0 after a ring reset until that round completes. On a tie in event count the
later walk sets PEAK_CYCLES and PEAK_EVENTS.

The first status round after a ring reset completes no earlier than the
tenth clk_ring edge after rst_ring_n rises, with the clocks at their nominal
frequencies and each synchronizer taking two edges of its clock, so a status
read taken at any of the first ten edges returns 0. A synchronizer that
resolves a changing input at its first edge can bring the round one edge
earlier.

A record that enters the FIFO is counted in RD_RECORDS even when a clk_core
reset flushes it before it is read. RD_DROPS then counts it as well, and it
counts a flushed marker in the same way.

2.2 Detector settings
---------------------

The DETECT fields are used as plan section 4 gives them. The defaults are
drop_level 8, ta_level 28, mp_ratio 6, base_shift 5 and env_shift 3.

3 Requests that meet
====================

Where two requests can meet on one register, entry or resource, the outcome is
given below.

===============================================  ==============================================================
Case                                             Outcome
===============================================  ==============================================================
Window insertion and head release in one cycle   Both happen. The inserted key is never smaller than the leaving
                                                 head's, since the inserted region was open. A full window that
                                                 releases its head in that cycle accepts the insertion.
Insertion into a full window                     The region is dropped and counted in REGION_DROPS.
Ring write during a configuration transfer       The round in flight carries the old bundle. The write reaches the
                                                 far domain with the next round, whole.
Reset of a transfer's source during a round      The destination keeps the bundle it holds or takes the round's
                                                 bundle whole. The rounds resume once both sides have seen the
                                                 reset.
Ring read of a counter during a status round     The read returns the copy of the last completed round.
Region read while its update is pending          The read returns the pending update (forwarding register).
Two wrap or step joins naming one region         Joins apply in the order of plan section 5.8 and 5.9; a join of a
                                                 region with itself changes only its tail.
Record with fewer than two free FIFO entries     Dropped and counted in RD_DROPS.
Marker with no free FIFO entry                   Held until an entry frees. A second marker while one is held
                                                 is dropped and counted.
Marker while a walk runs (index during a walk)   The writer holds the marker and stops reading the FIFO until the
                                                 walk ends.
Record for a 513th event of a track              Dropped and counted in TRACK_DROPS.
Join that needs a new table entry, none free     Not made, counted in JOIN_LIMITS.
Merge with no free forward entry                 Not made, counted in JOIN_LIMITS.
Frame for this node during rst_ring_n            Not taken; ring_out_valid is low.
Word on rd_* during rst_rd_n                     Ignored.
defect_ready during rst_core_n                   Ignored; defect_valid is low.
FIFO entries not yet read at rst_core_n          Flushed. RD_DROPS rises by the number of flushed records and
                                                 markers in one step, within five clk_rd cycles of the start of
                                                 the reset.
===============================================  ==============================================================

4 Throughput
============

The front end takes eight bit cells per clk_rd cycle continuously. A walk of
n_p + n_c events takes at most 2 (n_p + n_c) + 52 core cycles when it makes no
merge. A track must last longer than the walk of its pair, about 2,600 clk_rd
cycles for full tracks, or its marker waits and records behind it may be
dropped.
