.. ----------------------------------------------------------------------------
.. plan.rst  Aizawl-MSD specification
.. ----------------------------------------------------------------------------

=======================================
Aizawl-MSD Media Surface Defect Scanner
=======================================

1 Design
========

Aizawl-MSD scans one surface of a disk under certification. It takes the read
channel's 64-bit word on clk_rd, flags dropouts, thermal asperities and missing
pulses in eight bit cells per cycle, turns flagged runs into 64-bit event
records, keeps each track's records in SRAM, joins events on neighboring
tracks into regions, and sends closed regions out in key order as a 64-bit
valid/ready stream on clk_core. A register ring on clk_ring sets the
thresholds and padding and reads the counters. The SoC carries two copies, one
per surface.

The block is built in sky130hd with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros and is hardened flat as one level, ``aizawl_msd``. Its planned size is
about 52,000 standard cells, synthesized for delay. The plan's first estimate
of 37,000 was corrected after the first synthesis, which gave 60,000 cells
with a window of 40 entries and 50,600 with the smallest allowed window of 24. The data flow is
shown below.

::

   rd_* --> input stage --> level tracker --> 8 detector lanes --> event builder
                                                                      |
                                              event FIFO (16 x 64) <--+   clk_rd
   ------------------------------------------------------------------------------
                                                  |                       clk_core
                 track buffer writer <------------+
                        |
          track buffers A, B, C (3 x 512 x 64) <--> merger <--> region table (512 x 64)
                                                      |
                                      sort window (WINDOW_DEPTH) --> defect port --> defect_*
   ------------------------------------------------------------------------------
   ring_in_* --> ring node --> ring_out_*       configuration and status transfers  clk_ring

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The four clocks are asynchronous to each other. Their targets are given in
the table below.

============  =========  =============================  ===================  ==============  ==========
Clock         Period     Source                         Setup uncertainty    Insertion cap   Skew cap
============  =========  =============================  ===================  ==============  ==========
clk_rd        10.0 ns    read channel, forwarded        0.30 ns              3.2 ns          0.6 ns
clk_core      12.0 ns    SoC PLL                        0.36 ns              3.2 ns          0.6 ns
clk_ring      40.0 ns    register ring                  1.0 ns               4.0 ns          0.8 ns
scan_clk      40.0 ns    test controller, shift only    1.0 ns               (mode's tree)   0.8 ns
============  =========  =============================  ===================  ==============  ==========

Hold uncertainty is 0.05 ns on every clock. Insertion delay is measured from
the clock port, through the controller or the test clock mux, to every
register and SRAM clock pin, in every mode and at every corner.

2.2 Modes
---------

The three modes are set by two ports. The tester changes ``test_mode`` and
``scan_en`` only while scan_clk is low and no capture window is open. After
test_mode rises, the gate enable is cleared at the next functional edge, so one
more full functional pulse can pass. The tester therefore raises test_mode at
least two functional cycles before scan_en, and lowers test_mode only while the
functional clocks are stopped or the scan_clk edge count no longer matters,
since the enable then returns to 1 without waiting for a clock edge.

=========  =========  =======  ===============================================================
Mode       test_mode  scan_en  Clocking
=========  =========  =======  ===============================================================
func       0          0        Each controller passes its functional clock. clk_ring clocks the ring node.
shift      1          1        Every register and SRAM clock pin runs on scan_clk. SRAMs are deselected.
capture    1          0        The triggered fast domain gets exactly two functional-period pulses. The clk_ring domain gets one scan_clk pulse in a window of its own.
=========  =========  =======  ===============================================================

2.3 On-chip clock controllers
-----------------------------

Each fast domain (clk_rd, clk_core) has a controller at the root of its tree.
The functional clock passes a latch-based clock gate (sky130_fd_sc_hd__sdlclkp)
and then a clock mux whose other input is scan_clk. The mux select is
test_mode AND scan_en. In func the gate enable is held at 1. In capture, the
domain's trigger (occ_trigger_rd, occ_trigger_core) passes a two-stage
synchronizer on the free-running functional clock, and a counter opens the
gate for exactly two rising edges after each rising edge of the synchronized
trigger. scan_en forces the gate closed, so no functional pulse reaches the
tree in shift. A new trigger edge that arrives while a pair of pulses is being
given is ignored. The controller's own registers run on the free-running
functional clock, are not scanned, and return to idle while test_mode is 0.

The clk_ring domain has a test clock mux only, with select test_mode, so it
runs on scan_clk in shift and capture.

2.4 Resets
----------

rst_rd_n, rst_core_n and rst_ring_n are asynchronous and active low. Each is
asserted asynchronously and released through a two-stage synchronizer in its
own domain. In test_mode each synchronizer is bypassed by its reset port. A
synchronized reset clears only registers of its own domain. The other domains
learn of it through synchronized handshake levels (section 6.2). What a reset
of one domain alone does is given in section 8.

3 Formats
=========

3.1 Event record
----------------

The event builder sends records and end-of-track markers through the event
FIFO. Angles in a record count bit cells since the index, saturating at
2^23 - 1. The fields are listed in the table below.

========  ============  =============================================================
Bits      Field         Meaning
========  ============  =============================================================
63        marker        0 for an event record
62:60     types         bit 62 missing pulse, bit 61 thermal asperity, bit 60 dropout
59:54     depth         largest amplitude (section 4.3) over the run's flagged cells
53:46     zero
45:23     start         angle of the run's first flagged cell
22:0      end           angle of the run's last flagged cell
========  ============  =============================================================

An end-of-track marker has bit 63 set, bits 62:23 zero, and in bits 22:0 the
length of the finished track in bit cells (saturating at 2^23 - 1).

3.2 Track buffer word
---------------------

Each track buffer word holds one event in word angles. A word angle is a bit
cell angle divided by eight, so 20 bits cover a track of 8,388,608 cells. The
writer stores the label fields as zero, and the merger writes them back when
it labels an event of the current track.

========  ============  ===================================================
Bits      Field         Meaning
========  ============  ===================================================
63:55     label         region number, valid when labelled is 1
54        labelled      the event belongs to a region-table region
53:40     zero
39:20     start         first word angle (record start / 8)
19:0      end           last word angle (record end / 8)
========  ============  ===================================================

3.3 Region-table entry
----------------------

A region-table entry holds one open region that spans two or more events.
Its fields are listed below.

========  ============  ==================================================================
Bits      Field         Meaning
========  ============  ==================================================================
63        last parity   bit 0 of the last track on which the region has an event
62:58     first         bits 4:0 of the region's first track
57:49     key address   position of the key event in the list of the first track
48:40     tail          position of the region's last event in the list of its last track
39:20     minimum       smallest word angle of any event of the region
19:0      maximum       largest word angle of any event of the region
========  ============  ==================================================================

A valid bit per entry is kept in flip-flops. Read data of an entry that is not
valid is never used.

3.4 Region word
---------------

Each region leaves on defect_data in the format below. Angles are word
angles.

========  ============  ===================================================================
Bits      Field         Meaning
========  ============  ===================================================================
63        continued     the region goes on in a later region word (split at the age limit)
62:49     first track   track of the region's first event
48:44     span          last track minus first track
43:40     zero
39:20     minimum       smallest word angle of the region
19:0      maximum       largest word angle of the region
========  ============  ===================================================================

3.5 Region key
--------------

Every region has a key, (key track, key address). The key track is the first
track. The key address is the position, in that track's list, of the event
that founded the region. Because every track list is sorted by angle, this is
the order of the founding events' angles. When two regions join, the joined
region takes the smaller key. A key never changes otherwise, except when the
region is split (section 5.6). Keys compare by track first, as the signed
14-bit difference of the two tracks, then by address. Regions leave the block
in increasing key order.

4 Front end (clk_rd)
====================

4.1 Input stage
---------------

Every ``rd_*`` input is registered at the boundary. A word with rd_valid low
carries no bit cells and changes nothing. The eight 6-bit samples are signed
two's complement values (-32 to 31). Sample i is rd_sample[6i+5:6i] and bit
cell i of the word is cell 8t+i of the stream.

4.2 Level tracker
-----------------

One baseline B and one envelope E are kept for the whole word stream, and
every lane compares its own sample against them. A word is gated when
rd_valid, rd_gate and CONTROL.enable are 1. Only gated words update B and E,
and the flags of a gated word use the values left by the previous gated word.

B is signed with four fraction bits (10 bits, reset value 0). E is unsigned
with four fraction bits (10 bits, reset value 1008, full scale). With
b = B >>> 4 and e = E >> 4, and M the sum of the word's eight samples, the
update after a gated word is::

   B' = B + ((2*M - B) >>> base_shift)
   P  = max over i of |s_i - b|
   E' = (16*P >= E) ? 16*P : E - (E >> env_shift)

Shifts marked >>> are arithmetic (floor). A single phase of a periodic
pattern is never tracked on its own, so a pattern of +20 and -20 in
alternate cells gives a baseline near 0 and an envelope near 20 in every lane.

4.3 Detector lanes
------------------

Lane i flags cell i of a gated word. With ``d_i = s_i - b`` and ``a_i = |d_i|``
(the cell's amplitude, 0 to 63), the flags are:

============  =============================================================
Flag          Condition
============  =============================================================
dropout       e < drop_level and a_i < drop_level
asperity      d_i > ta_level
missing       rd_lock and rd_strobe[i] and 16*a_i < e*mp_ratio
============  =============================================================

A cell is flagged when any of its three flags is set. Cells of words that are
not gated are not flagged.

4.4 Event builder
-----------------

The builder follows flagged cells in angle order across lanes and words. The
angle of a cell is the number of cells since the index, saturating at 2^23 -
1. A word with rd_index set is an index word, and its cell 0 has angle 0.

After a reset of clk_rd the builder is idle. It starts at the first index word
that arrives once the configuration has been loaded (section 6.2), and emits
nothing before it.

A run opens at a flagged cell. It takes in every later flagged cell and
bridges gaps of fewer than GAP = 16 unflagged cells. When 16 unflagged cells
follow the run's last flagged cell, the run ends and its record is emitted. The
record holds the angle of its first and last flagged cells, the OR of their
type flags, and the largest amplitude a_i of its flagged cells as depth.

An index word is handled before its cells. If a run is open, the run is cut
and its record is emitted. Then the end-of-track marker is emitted with the
angle reached, which is the finished track's length. No marker is emitted for
the first index word after the builder starts.

Because a run ends only after 16 unflagged cells, run ends are at least 17
cells apart. At most one record is emitted per word, and the index word's
marker is written in the following cycle, in which no record can end.

4.5 Event FIFO
--------------

The FIFO holds 16 entries of 64 bits. Its pointers are Gray coded and cross
through two-stage synchronizers. The write side writes a record only when it
sees at least two free entries, so one entry is always left for a marker. A
marker that finds no free entry waits in a holding register, and records that
arrive while it waits are dropped. A second marker that arrives while one
waits is dropped. Every dropped record or marker is counted in RD_DROPS, and
so is every record or marker that a reset of clk_core flushes from the FIFO
unread: the read pointer's Gray copy keeps the
last read position through the read side's reset until the write side
holds, and one cycle after the write side first sees the read side not
ready it adds the entries between that position and its write pointer to
RD_DROPS; its write pointer clears one cycle after its hold.

The read side takes the write position one register after its
synchronizer, and it is blocked in the cycle that the write side's hold
level arrives through its own synchronizer, so a pointer that a clk_rd
reset clears at once is never read as a mix of old and new bits.

The FIFO is reset as one unit (section 8).

5 Core (clk_core)
=================

5.1 Track buffers and writer
----------------------------

Three buffers (A, B, C) of 512 words rotate between the roles writing,
current and previous. Each buffer is two macros, bits 31:0 and 63:32. Each
buffer has an event count, and each of the current and previous buffers also
keeps its track's last word angle, (length - 1) / 8, or 0 for a length of 0.

The writer takes one FIFO entry per cycle. A record whose start word angle is
at most PADDING.pad + 1 beyond the end of the last stored event of the track
is joined to that event, which takes the larger end. Otherwise the record is
written at the next position of the writing buffer. Joined records count as
one event. Consecutive events of a list are therefore more than pad + 1 word
angles apart. Once a track holds 512 events, a record that would start a new
event is dropped and counted in TRACK_DROPS. A record that joins the last
stored event of a full track is still joined, and a dropped record is never
compared with. A marker rotates the buffers: writing becomes current, current
becomes previous, and previous becomes the new, empty writing buffer. The
track number T, 14 bits, counts up by one, and a walk of the new current track
(T) against the previous track (T - 1) starts. If a walk is still running when
a marker arrives, the writer holds the marker and stops reading the FIFO until
the walk ends; the marker keeps its FIFO entry, at the head, until then.
Records behind it wait in the FIFO, and any that then meet a full FIFO are
dropped on the write side.

After a reset of clk_core the writer drops records until the first marker,
which rotates nothing. The first complete track after the reset is track 1.
The writer also counts, for each finished track, the records of each type
(TYPE_COUNTS) and the largest depth (DEPTH_MAX).

5.2 Merger
----------

The merger walks the current list C (n_c events, track T) and the previous
list P (n_p events, track T - 1) in angle order with two indices, i into P
and j into C. Every step examines the pair (P[i], C[j]) and then advances one
index, so a walk takes n_p + n_c steps. The SRAM registers its address on the
rising edge and drives read data after the falling edge, so read data is
captured at the next rising edge in a register placed next to its macro, and
the comparison and advance use the second cycle. A step therefore takes two
core cycles. A full pair of 512 + 512 events takes 2,048 cycles, which leaves
52 cycles of the 2,100-cycle budget for the start of the walk (the wrap
comparisons, at most 40 cycles) and its end.

Two events overlap when cross-track joining is on (CONTROL.join) and their
word spans, each extended by the angular padding PADDING.pad on its upper end,
intersect::

   overlap(p, c) = join and p.start <= c.end + pad and c.start <= p.end + pad

The merger takes the padding and the join setting at the start of each walk.

The index that advances is the one whose event has the smaller end. On equal
ends, i advances. Because the events of each list, extended by the padding,
do not overlap each other (section 5.1), this finds every overlapping pair.

An event belongs to one of two kinds of region. A single is a region of one
event and has no table entry. Its key is (track, position). A table region has
two or more events and a region-table entry. A region enters the table only
when a second event joins it, so every live entry belongs to a region with an
event on the previous or current track. An absorbed number keeps its entry
until the end of the walk after its merge (section 5.5), so the 512 entries
hold the live table regions and the numbers absorbed in the running and the
previous walk. A join that needs a new entry when none is free is refused
(section 5.10), even where the live regions alone would fit.

5.3 Joining
-----------

When C[j] meets P[i] (overlap, or a wrap comparison), C[j] joins the region of
P[i]. Let R be the region of P[i] and X the region that C[j] already has:

====================  =====================================================================
Case                  Outcome
====================  =====================================================================
R single, X none      A new table region is allocated (lowest free number) with key
                      (T - 1, i), first track T - 1, last parity of T, box of both
                      events and tail j. P[i] and C[j] now belong to it.
R single, X exists    P[i] joins X. X's box takes P[i] in, its first track becomes the
                      earlier of its own and T - 1, and its key the smaller of its key and
                      (T - 1, i).
R table, X none       R is extended by C[j] (section 5.4).
R table, X exists,    The two regions merge (section 5.5).
R differs from X
R equals X            Nothing changes but the tail, which becomes the larger of tail and j.
====================  =====================================================================

5.4 Extension and the age limit
-------------------------------

A table region R is extended in walk T when its last parity differs from bit 0
of T before the join. On that first extension in the walk, if T minus R's
first track is 16 or more, R is split (section 5.6). Otherwise R's last parity
becomes bit 0 of T, its tail becomes j, and its box takes C[j] in. On later
joins in the same walk the tail becomes the larger of tail and j and the box
takes C[j] in.

5.5 Merging
-----------

When C[j], which already belongs to X, meets an event of another table region
R, the region with the smaller key survives and the other is absorbed. First
tracks are compared by age, T minus the first track in 5-bit arithmetic (the
table holds bits 4:0 of the first track), which is 0 to 16; the larger age is
the earlier track. The survivor takes the union of both boxes, the earlier
first track, the smaller key, last parity of T, and as tail the largest of j,
X's tail, and R's tail if R has already been extended in walk T. The tail of a
region not yet extended in walk T is a position in the previous list and is
not taken. The absorbed number is entered in the
forward list, so that events that still carry it are resolved to the
survivor. A forward entry made in walk T is kept to the end of walk T + 1,
after which no stored event carries the number, and the number is freed. The
forward list holds eight entries for the running walk and eight for the walk
before, so a walk makes at most eight merges. A merge that finds no free
forward entry is not made, C[j] stays in X, and the refusal is counted in
JOIN_LIMITS. When a number is absorbed, every
forward entry that points to it is redirected to the survivor in the same
step, so a label resolves in one look-up.

The survivor is held to the age limit as well. When T minus its first track
is 16 or more after the merge, the merged region, C[j] included, leaves as
continued with its key, and the region goes on under the survivor's number with
first track T, last parity of T, key (T, j), box of C[j] alone and the tail it has after the
merge, which can be n_c - 1 after a wrap join. C[j] is then in both parts. The split is counted in SPLITS.

5.6 Splitting
-------------

A region that would be extended to a span of more than 15 tracks is split.
The part so far (first track to T - 1) is emitted with continued set and its
old key. The region goes on under the same number with first track T, last
parity of T, key (T, j), box of C[j] alone and tail j. The split is counted in SPLITS. The
remainder holds C[j], so every continued region word is followed, later in the
stream, by at least one more part of the region.

5.7 Closing
-----------

When index i advances past P[i], its region may close. A single that no event
has joined closes with first track T - 1, span 0 and the box of P[i]. A table
region R closes when it has not been extended in this walk and i equals its
tail, so P[i] was its last event. Its region word has first track as stored,
span (T - 1) minus first track, and its box. Its valid bit is cleared. A
single that joined a region does not close.

A region that closes, and the part of a region that is split, are inserted in
the sort window.

5.8 Wrap comparisons
--------------------

Runs are cut at the index, so a defect across the index leaves an event at the
end of each track and another at the start. Before the first step the merger
reads P[0], P[n_p - 1], C[0] and C[n_c - 1] and makes three wrap comparisons.
An event x on a track whose last word angle is L wraps onto an event y when::

   join and (L - x.end) + y.start <= pad

The wrap joins are made in this order, before the first step, each as in
section 5.3:

1. C[0] meets P[n_p - 1] when P[n_p - 1] wraps onto C[0].
2. C[n_c - 1] meets P[0] when C[n_c - 1] wraps onto P[0].
3. C[n_c - 1] and C[0] join when C[n_c - 1] wraps onto C[0] and n_c > 1.
   When neither has a region, a table region is allocated with key (T, 0),
   first track T, last parity of T, the box of both and tail n_c - 1. When one
   has a region, the other joins it: the box takes the event in, the tail
   becomes n_c - 1, and the key becomes the smaller of its key and the event's
   (T, position). When both have different regions, they merge as in section
   5.5.

A wrap comparison that names a missing event (n_p or n_c is 0) is skipped.

The steps of the walk then treat those joins as already made.

5.9 Reference algorithm
-----------------------

The walk is given below as a reference. The reference model implements it as
written, and the RTL must produce the same region words, in the same key
order, and the same counters.

::

   walk(T, P, C, join, pad, last_p, last_c):
       region_p[0..n_p-1] = none          # region of each previous event in this walk
       region_c[0..n_c-1] = none
       wrap joins (section 5.8)
       i = 0, j = 0
       while i < n_p or j < n_c:
           if i < n_p and j < n_c and overlap(P[i], C[j]):
               meet(i, j)                 # section 5.3
           if j == n_c or (i < n_p and P[i].end <= C[j].end):
               pass_previous(i)           # section 5.7
               i = i + 1
           else:
               write back C[j] with its region number, if it has a table region
               j = j + 1
       retire the forward entries made in walk T - 1 and free their numbers

   region of P[i] = forward(region_p[i]) if set
                    else forward(P[i].label) if P[i].labelled
                    else single (T - 1, i)

5.10 Region table
-----------------

The region table is two macros, bits 31:0 and 63:32, with a valid bit per entry
in flip-flops. Port 0 is used for reads and writes, at most one read and one
write per step. A region that is read while its update is still pending is
taken from the forwarding register, so a read always sees the last write.
When no entry is free, a join that needs a new entry is not made, both events
stay as they were, and the refusal is counted in JOIN_LIMITS.

5.11 Sort window
----------------

The window holds WINDOW_DEPTH entries in increasing key order. WINDOW_DEPTH
is 24, the value in the allowed range of 24 to 48 nearest to the planned
size. An entry is a
region word and its key address. A new entry's key is broadcast to every
entry, and the entries behind its place shift by one in the same cycle. The
window accepts one insertion per core cycle.

The head leaves when its key is smaller than the release bound. The bound
follows the open regions through each walk, never passes the key of an open
region, and can stay below the smallest open key, as section 5.11.1 gives. A region that finds the window full is dropped and
counted in REGION_DROPS. A head that leaves in the cycle of an insertion frees
its entry for it.

Every region that leaves precedes every region still open, so the stream is
in increasing key order whatever the timing, and a region is dropped only
when the window is full.

5.11.1 Release bound
~~~~~~~~~~~~~~~~~~~~

The key track of a region is its first track (section 3.5), and during walk T
every open table region has a first track from T - 16 to T: a region that is
extended in walk T at an age of 16 is split (section 5.6), and one that is not
extended closes. The age of a region in walk T is T minus its first track, 0
to 16. The merger keeps, for each age, the count of open table regions of that
age (17 counts of 10 bits). At the start of each walk every count moves up one
age. The count of age 16 is zero at the end of every walk, since each region
of that age is split or closes in it, so no count is lost.

Each step changes at most three keys, all known in the step's apply cycle
from the operands that the decide cycle read and the entry that it wrote:

* the written region gains its new key when it is allocated, or when its key
  differs from the key it had (a single of the previous track joining with a
  smaller key, section 5.3, or a split, sections 5.5 and 5.6): the count of
  the new key's age rises and, if the region had a key, the count of the old
  key's age falls;
* an absorbed region loses its key (section 5.5);
* a region that closes loses its key (section 5.7).

For the ages 0, 1 and 2 the merger also keeps a lower address bound, the
smallest key address given to a region of that age since its count was last
zero, and bucket counts: the key addresses 0 to 511 fall into 32 buckets of
16 addresses, and a count of 0 to 16 per bucket says how many open regions of
that age have a key in the bucket. Every key that a walk gives is of age 0 or
1, so every open region of age 2 or less is in its age's buckets, and a key
that leaves is taken out of the bucket it was put in. At the start of each
walk the bucket counts and lower address bounds move up one age with the
counts; those of age 2 are dropped, since from age 3 on only the count is
kept, and those of age 0 start empty. Within one age the key addresses are
positions on one track's list, so no two open regions of an age share a key.
The regions of age 2 in walk T are mostly those that walk T - 1 founded, and
they make up most of the closes of walk T.

The open term is (T - a, address) for the largest age a whose count is not
zero, where the address is 0 for an age of 3 or more, and for the ages 0 to 2
the larger of the age's lower address bound and 16 times its lowest bucket
whose count is not zero.

During walk T the bound is the smaller of the open term and (T - 1, i), which
no single of the previous track at or after P[i] can precede; once i has
passed the last previous event, (T, 0) stands for it. Between walks it is the
smaller of the open term and (T, 0). With no open table region the open term
is left out. The bound register keeps its old value where the new one would
be smaller: every key given later is at least (T - 1, i), which is at or above
every earlier bound, so a bound once valid stays valid, and the bound does not
fall where the open term coarsens (an age passing from 2 to 3 at a walk
start).

A walk starts only after the apply cycle of the last step of the walk before.
T changes at the start; the counts, lower address bounds and buckets move up
one age in the next cycle, and until then the open term is formed against the
track that the counts were taken on, so the term is always formed from the
counts and the T of one walk. One cycle changes a count by -2 to +1 (a merge
that splits at the age limit takes two keys of age 16 and gives one of age
0).

No key is given below the bound. A new key is (T - 1, i) for an allocation or
a single that joins, (T, j) for a split or a wrap join on the current track,
and the survivor of a merge keeps its key, so no new key is smaller than
(T - 1, i). The counts change at the end of the apply cycle, the open term is
registered one cycle later and the bound one cycle after that; i is delayed
by one register more than the counts before its term is formed, so a key is
counted before i passes it. A closed region's word, or a split part's, is
handed to the window at the end of the decide cycle, one cycle before its
count falls, and the bound reaches the window's head compare three cycles
after the bound register, so a region is in the window before the bound can
pass its key.

The bound is exact to the track for ages 3 and more, and to 16 addresses, or
to the lower address bound where that is larger, for ages 0 to 2. It is
therefore not always the smallest open key. While the oldest open regions
are three or more tracks old, the bound stays at the start of their first
track, so a region of that track that closes waits for every open region of
the track, also for those with larger keys. For ages 0 to 2 the same holds
within a 16-address bucket. A region that closes behind an open region with
a smaller key waits for it, as the key order requires. WINDOW_DEPTH (24)
entries hold the waiting regions, and further ones are dropped and counted.

The counts take 17 x 10 flip-flops, the lower address bounds 3 x 9 and the
bucket counts 3 x 32 x 5. The open term is formed in one register stage from
the counts and the bound in a second.

5.12 Defect port
----------------

The defect port holds the head in an output register. defect_valid is high
while the register holds a region, and the region is taken in a cycle with
defect_valid and defect_ready both high. A new head can be loaded in the cycle
the old one is taken. The port has an output and a spare register, so with
defect_ready low the block holds up to WINDOW_DEPTH + 2 regions before it
drops one.

6 Ring node (clk_ring)
======================

6.1 Frames
----------

A frame is ring_in_valid with write, ack, hop, address and data. The node
passes every frame to ring_out_* one clk_ring cycle later. A valid frame with
ack clear and hop zero is for this node. A write stores the data in the
addressed register and leaves with the data unchanged. A read leaves with the
register's value as data. Either leaves with ack set. Every other valid frame
with a nonzero hop leaves with hop decremented, and one with ack set and hop
zero leaves unchanged. A frame with ring_in_valid low leaves with
ring_out_valid low.

6.2 Transfers between domains
-----------------------------

Configuration crosses from clk_ring to clk_rd and to clk_core, and status
crosses back, by a toggle request and acknowledge handshake. The source loads
a holding register on the edge that toggles the request, and the far side
copies the whole bundle from it once the toggle has arrived, so the far side
sees old or new values, never a mix. The transfers repeat without end, so a
domain that leaves reset receives the current configuration within one round.
A register write takes effect in the far domains within ten clk_ring cycles.
The clk_rd side marks its configuration loaded after its first round since
its reset.

Each side of a transfer is reset only by its own domain's reset. The sides
exchange ready and hold levels, each through two flops. A side leaves its
reset not ready, becomes ready once it has seen the other side holding, and
holds while it is not ready or while the other side is not ready, so every
hold lasts until the other side has seen it. Both sides clear their toggles
synchronously while either one holds, and the handshake then restarts from
its reset state on both sides. Each toggle passes two flops and one more
register, so that a toggle cleared by a reset arrives no earlier than the
hold that masks it, and the copy and the toggles are masked in the cycle
that the hold synchronizer's output rises. The holding register has no reset
and loads only on the edge that toggles the request, from an enable register
that resets low. A reset therefore never changes the far side's copy or
load enable asynchronously. The destination keeps its bundle through a reset
of the source, and a ring reset does not clear the clk_rd side's loaded mark.

7 Registers
===========

The register map and the counters are given in the interface description. The
defaults are chosen so that a signal of about +-20 around 0 passes clean.

8 Reset of one domain
=====================

A reset of one domain leaves the other domains running. No port accepts a
transfer while the logic behind it is in reset.

==============  ===========================================================================
Reset           Outcome
==============  ===========================================================================
rst_rd_n        The front end and the FIFO are reset. The core sees the FIFO's reset
                through a synchronizer, discards the partial track in the writing buffer
                and sets a break. The next rotation's walk runs with joining off, so every
                region open before the reset closes and the new track's events start
                fresh. The core also sets the break when it leaves reset while rst_rd_n
                is still asserted, at power-up too, so the walk of track 1 then joins
                nothing. The builder restarts at the first index word after the
                configuration has been loaded again. Track numbers are kept by the core
                and go on without a gap.
rst_core_n      The core and the FIFO are reset. defect_valid is low. While the core is
                in reset the write side drops and counts every record and marker. After
                the reset the writer drops records up to the first marker, so track 1 is
                the first complete track. Open regions and the window are lost.
rst_ring_n      The ring node is reset and its registers return to their defaults, which
                the next transfers carry to the other domains. ring_out_valid stays low
                and no frame is taken until the third clk_ring edge after rst_ring_n
                rises. Status registers read zero until the first status round
                completes.
==============  ===========================================================================

A bundle transfer keeps the bundle at its destination through a reset of its
source and restarts its handshake once both sides have seen the reset
(section 6.2). The FIFO's reset is the OR of both sides' resets, each
synchronized into the other domain. Both pointers are held at zero while
either side is in reset, and the read side sees the FIFO empty. The read
pointer's Gray copy is the one exception: it keeps the last read position through a
read-side reset until the write side holds, so that the write side can
count the flushed entries (section 4.5).

9 Floorplan
===========

The outline is a rectangle of width to height 1.3 to 1, sized so that the
synthesized standard cells and the eight macros fill 46% of the core. The
SRAMs stand in two columns of four, 20 um inside the west and east core edges.
The west column is turned R180 and holds bits 31:0, and the east column is
mirrored (MX) and holds bits 63:32, so that every macro's port 0 address,
control and clock pins face the center. From north to south the rows are track
buffer A, the region table, track buffer B and track buffer C. Neighbors in a
column are 60 um apart, a channel of about 100 um is left above the top row,
and a corridor of about 150 um is left at mid-height of each column for the
boundary pins.

The outline follows from the synthesized netlist. The table gives the
derivation for the netlist of the trial placement.

==============================  =================================================
Quantity                        Value
==============================  =================================================
Standard cells (synthesized)    406,795 um2
Eight SRAMs                     8 x 683.1 x 416.54 = 2,276,308 um2
Core at 46%                     2,683,103 / 0.46 = 5,832,833 um2
Core at 1.3 to 1                2,754 x 2,119 um
SRAM column height              4 x 416.54 + 2 x 60 + 150 = 1,936 um, plus a
                                100 um channel above, 2,036 um of 2,119
Logic between the columns       2,754 - 2 x (20 + 683.1) = 1,348 um wide
==============================  =================================================

The read-channel pins enter through the west corridor to the front end. The
merger, writer and FIFO read side sit at the center. The sort window and the
defect port sit east of center at the east corridor. The ring node sits at the
north under the ring and test pins. The grid has met1 rails and met4 vertical
and met5 horizontal straps, with block pins on met5. Signals use met1 to met4.

10 Budgets
==========

At the slow corner the controller root may take 1.2 ns of the 3.2 ns
insertion cap, which leaves 2.0 ns for the tree. The farthest SRAM clock pin
lies about 2.35 mm from the clk_core pin (Manhattan), because clk0 is 375 um
above each macro's lower edge on its center side.

The SRAM read of the merger leaves half a cycle. The address is registered on
the rising edge, read data follows about 0.4 to 0.6 ns after the falling edge
(6.0 ns), and the capture register takes it at the next rising edge, so about
12.0 - 6.6 - 0.36 = 5.0 ns remain for the wire and the capture setup. This
rests on the typical-only SRAM model with a 10% derate and is an estimate.

A track pair of 512 + 512 events takes 2 x 1,024 = 2,048 cycles of steps.
The start (four reads, three wrap comparisons and the pipeline fill) and the
end take at most 52 cycles, so the pair ends within 2,100 cycles. Static IR
drop is at most 2.5% (45 mV at 1.8 V), with 5 mW per SRAM, an estimate from
the typical-only model. Placed timing at the slow corner must be within 5%
of the period before routing starts (-0.6 ns on clk_core, -0.5 ns on
clk_rd).

Each fast tree is built by script from its controller's mux, which is a
mux2_8 in the layout: two roots beside the mux, then branches, spines and
leaves, each at the centre of the loads it drives, four inverter levels in
all (clkinv_16, and clkinv_8 at the leaves), with a fan-out of four on the
long root and branch wires. scan_clk has one buffer per controller beside
its pin, and each branch is delayed until the three trees agree in shift.

11 RTL freeze
=============

The RTL is frozen as of the change that keeps each bundle transfer's
holding register from loading while its link is in reset. From then on an
RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.
