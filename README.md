# Aizawl-MSD media surface defect scanner

Aizawl-MSD scans one disk surface during media certification. It takes the
read channel's 64-bit word on clk_rd (eight 6-bit samples per 10 ns cycle),
flags dropouts, thermal asperities and missing pulses in every bit cell,
builds event records, keeps each track's events in SRAM, joins events on
neighboring tracks into regions, and sends closed regions out in key order
as a 64-bit valid/ready stream on clk_core (83.3 MHz). A register ring on
clk_ring sets thresholds and padding and reads counters. It is one flat
sky130hd block, `aizawl_msd`, with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros.

![Final layout of run 9](runs/layout-small.png)

The picture shows the GDS of run 9: the eight SRAMs in two columns at the
west and east edges, the logic between them, met4 and met5 supplies over
all. runs/final-placement.png colors the cells of the same database by
unit, with a legend.

## Release 1.1 (functional ECO 1)

Release 1.1 is release 1.0's final database with two functional changes
patched in by a scripted ECO (`eco/`, runs/10-eco1.rst and
runs/11-eco1-scan.rst): the merger's
release bound now follows the open regions while a walk runs (plan
5.11.1), and RD_DROPS counts the FIFO entries that a read-side reset
flushes (plan 4.5). The frozen tree (`rtl/`, `tb/`, `tests/`) stays
release 1.0's, and `make signoff` builds release 1.0 and then the ECO.

**Release 1.1 is not signed off.** Its RTL and tests pass on the patched
tree. Run 11 (runs/11-eco1-scan.rst) patched, repaired and routed its
database with 0 router violations, its 702 new registers scan flops in the
existing chains; release 1.0's ECO stage, which repairs antennas, slew and
setup on the routed database, stopped on its first repair there (RSZ-0074:
the global router reads the wires of 53 nets as reaching only some of
their pins, though sign-off's routing check finds every net whole). The
sign-off command on that routed database without the repair passes 25
checks (among them rtl, equiv, frozen, crossings, gatesim, routing, DRC
and LVS) and fails antenna (202 nets), electrical (50 pins over the slew
limit at ss), slack (setup -0.956 ns at ss in the new release-bound logic;
hold met) and clocks (clock pin slew at tt 150.6 ps against 150 ps), with
no record row yet. Extraction reads the new logic 0.5 to 0.6 ns slower
than the global-route estimate that the repair before routing aimed at.

The ECO therefore has two stages of its own after the route in place of
release 1.0's ECO stage: a repair on the extracted parasitics, which also
makes the clock leaves near the typical corner's clock-pin slew limit
clkinv_16 and removes the wires of the nets it changes
(`eco/eco1_eco.tcl`), and a route of the whole design around the wired
nets with the antenna rounds (`eco/eco1_reroute.tcl`). Run 12
(runs/12-eco1-repair.rst) rebuilt release 1.0 and the ECO from a clean
checkout of commit `03db977` on a new machine: release 1.0 to run 9's figures, and the ECO's
stages into its detailed route with every figure that run 11's record
gives; that route was in its 17th pass and not yet converging (263
markers) when run 12 was recorded, so the repair stage had not started. The route stage
has not yet run on a clean checkout, so `make eco1-gds`, and the ECO half
of `make signoff`, are not yet known to reach a final database; the
sign-off figures of release 1.1 below are still run 11's.

Release 1.1's figures below come from run 11 unless marked: the stages ran
in a clean clone of commit `b36c0bd` (the diode stage of `0e3e35e` by hand,
with its make rule's command), the sign-off on its routed database in a
second clone; the RTL rows come from the ECO's configuration and own
targets run on the same patched tree (run 10, and the sign-off run of run
11, which repeats them). Release 1.0 was rebuilt from a clean checkout in
run 12 (`make gds views`, then the sign-off command with `--record`):
SIGNOFF PASS with 29 checks, every figure equal to run 9's,
runs/signoff.csv unchanged, and `make -k own-checks` passed.

Two changes from the plan as asked: the ECO reroutes every signal net,
since the new nets alone overflowed global routing among release 1.0's
wires by 309,613 around the merger; and table_fill still drops 480 regions
in release 1.1, since eight regions with older keys stay open to the end of
its walk and the key order holds the rest in the 24-entry window (an exact
bound in the reference model drops the same 480). The case that release
1.1's bound is for, release_in_walk, drops none (release 1.0: 177 of 201).

| Target | Limit | Release 1.0 (run 9, rebuilt) | Release 1.1 (run 11) | Source |
|---|---|---|---|---|
| Bench, twelve runs | all pass | 12 of 12 | 12 of 12 (signoff bench, 18 of 18 items) | signoff bench |
| release_in_walk (regions behind an old region) | no region dropped | fails, 177 of 201 dropped | passes, none dropped | make eco1-bench |
| table_fill region drops | none (the ECO's target) | 480 | 480, the key order's own count (see above) | bench figure |
| Line / branch coverage | 90% / 90% | 100% / 99.3% | 100% / 99.3% | signoff coverage |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 18 of 20 | 30 of 30 / 19 of 20, the survivor proved as release 1.0's | signoff mutants, make eco1-mutant-proofs |
| Track pair cycles | at most 2,100 | 2,076 | 2,076 | workload run |
| Event FIFO one-side resets | every offered record counted once | 2,560 of 2,560 (flushed records not in RD_DROPS) | 2,560 of 2,560, flushed records counted | make fifo-reset, make eco1-fifo-reset |
| Sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF FAIL without the post-route repair: 25 checks pass; antenna, electrical, slack, clocks fail; record has no row | signoff run |
| Setup / hold WNS | at least 0 | +0.078 / +0.034 ns | -0.956 / +0.044 ns, without the post-route repair | signoff slack |
| Synthesized cells | at most 111,000 | 51,517 | 59,605 | signoff size |
| Power on the workload | -- | 103.6 mW at tt | 108.2 mW at tt (estimate) | signoff power |
| Scan chains on the final netlist | 8, every bit through | 8 of 8 | 8 of 8 (748, 749, 1,172, 1,172, 1,173, 1,109, 1,174, 345), the 702 new registers in them | tests/netlist/run scan, check_floorplan (62 of 62), on the unrepaired final netlist |
| Four-state run / clock controllers, zero-delay netlist | 5 phases / 30 checks | 5 of 5 / 30 of 30 | 5 of 5 / 30 of 30, on the unrepaired final netlist | tests/netlist/run xsim, occ |
| Insertion delay at ss, clk_core | at most 3.2 ns | 3.115 ns | not yet measured (3.188 ns on placement parasitics, 3.134 before the patch) | make clock-reports |
| Routing, DRC, LVS | clean | clean | clean: 0 router violations, DRC and LVS pass | signoff routing, drc, lvs |
| Global route overflow | none | none | none | ECO repair stage |

## Release 1.0

This is release 1.0 of the block. Its figures come from run 9
(runs/09-late-sinks.rst), made in a clean checkout of commit `71cbe5b`.
Its synthesis, floorplan, grid and placement are those of run 8
(runs/08-constant-nets.rst), which `make signoff` rebuilt from the frozen
RTL (commit `78c45d5`) with the same scripts; their stamps matched, so run
9 ran the clock tree stage and every later stage, the views, the sign-off
command with `--record` (runs/signoff.csv) and the project's own checks.

The sign-off command gives **SIGNOFF PASS** (28 checks passed; lock,
frozen, rebuilt, levels, faults and record not applicable): setup and hold
are met in func, shift and capture at ss, tt and ff on extracted
parasitics with 5% OCV, and slew, capacitance, DRC, LVS, antennas, the
grid and IR drop are clean. The block is signed off by that command. The
project's own checks pass, the insertion table among them (clk_core 3.115
ns at ss against the 3.2 ns cap). `signoff run --release`, run once on the
same database, gives SIGNOFF PASS with 29 checks (runs/09-late-sinks.rst).

Timing figures rest on the SRAM's typical-only model with a 10% derate and
are estimates wherever a path touches an SRAM; power and IR drop rest on
5 mW per SRAM and are estimates too.

| Target | Limit | Measured, run 9 | Source |
|---|---|---|---|
| Sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff run --record, run 9 |
| Bench, twelve runs | all pass | 12 of 12 (18 of 18 items) | signoff bench, run 9 |
| Line / branch coverage | 90% / 90% | 100% / 99.3% (one exclusion) | signoff coverage, run 9 |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 18 of 20, the other 2 proved equivalent | signoff mutants, run 9 |
| Track pair cycles (512 + 512 events) | at most 2,100 | 2,076 | workload run, FIGURE line |
| Synthesized cells | at most 111,000 | 51,517, none without a load | signoff size, run 9 |
| Die area | at most 5,950,000 um2 | 5,919,345 um2 (2,768.74 x 2,137.92 um) | signoff goals, run 9 |
| Utilization as the plan defines it | 46% | 45.95% | utilization report, run 9 |
| Setup WNS, every mode and corner | at least 0 | +0.078 ns (func and capture at ss) | signoff slack, run 9 |
| Hold WNS, every mode and corner | at least 0 | +0.034 ns (shift at ff) | signoff slack, run 9 |
| Slew, capacitance, fan-out | SDC and Liberty limits | met; SRAM address and mask pins held to 0.75 ns | signoff electrical, run 9 |
| Insertion delay at ss, clk_rd / clk_core, func and capture | at most 3.2 ns | 2.812 / 3.115 ns (3.020 from the clk_core pin) | make clock-reports, run 9 |
| Insertion delay at ss, scan_clk in shift / clk_ring in capture | at most 3.2 / 4.0 ns | 3.020 / 2.820 ns | make clock-reports, run 9 |
| Skew at ss, clk_rd / clk_core / scan_clk in shift / clk_ring | at most 0.6 / 0.6 / 0.8 / 0.8 ns | 0.136 / 0.495 / 0.495 / 0.112 ns | make clock-reports, run 9 |
| Global route overflow | none | none | global route stage, run 9 |
| Routing, antenna, DRC, LVS | clean | clean (DRC density not checked; SRAMs are black boxes) | signoff routing, antenna, drc, lvs, run 9 |
| Static IR drop | at most 2.5% | 0.036% (0.655 mV) | signoff ir, run 9 |
| Power on the workload | -- | 103.6 mW at tt | signoff power, run 9 |
| Scan chains on the final netlist | 8, every bit through | 8 of 8 (748, 748, 1,032 to 1,033, 345) | make scan-sim, run 9 |
| Four-state run, no unknown control output | 5 phases | 5 of 5 | make xsim, run 9 |
| Clock controllers, zero-delay netlist / with SDF at ss and ff | 30 / 32 checks | 30 of 30 / 32 of 32 at RTL, ss and ff, SDF wholly annotated | make occ-netlist, make occ-timed, run 9 |
| Event FIFO one-side resets | no record lost, repeated or wedged | 2,560 of 2,560 cases | make fifo-reset, run 9 |
| Floorplan and scan targets | 62 items | 62 of 62 | check_floorplan, run 9 |

## Open items

Every row of signoff/pending is listed below with its reason.

| Row | Reason |
|---|---|
| eco1_signoff | Release 1.1 is not signed off. Run 11 routed the ECO's database with 0 router violations, but release 1.0's ECO stage stopped on its first repair (RSZ-0074: the global router reads 53 nets' wires as reaching only some of their pins), so antennas, slew and setup were unrepaired. On that database the sign-off command fails antenna (202 nets), electrical (50 pins over the slew limit at ss), slack (setup -0.956 ns at ss in the new release-bound logic, which extraction reads 0.5 ns slower than the global-route estimate that the repair before routing aimed at) and clocks (clock pin slew at tt 150.6 ps against 150 ps), and has no record row; 25 checks pass (runs/11-eco1-scan.rst). The ECO now has its own repair stage on extraction and route stage in place of release 1.0's ECO stage; run 12 (runs/12-eco1-repair.rst) has not yet taken the route stage to its end from a clean checkout. |
| window_release_bound | Release 1.0 does not raise the release bound during a walk (release_in_walk: 177 of 201 regions dropped); release 1.1 does (none dropped). table_fill drops 480 in both, as many as an exact bound does in the reference model: eight regions with older keys stay open to the end of its walk. Review findings E8 (a full window drops the region the others wait for) and E9 (a region joined across the index on one track holds that track's singles for a walk) stay open. |
| merge_limit | More than eight merges in one walk are refused and counted in JOIN_LIMITS. |
| mutant_survivors | Survivor 111 (pad_walk loaded in every idle cycle) is proved equal by `make mutant-proofs` at every other merger output and, with each copy's region table and a model of the SRAM inside the check, at the table words. The insert word and key toward the sort window are compared only with insert_valid, and that the window reads them only then rests on reading the RTL; a proof with the window at depth 24 did not finish in 20 minutes. Survivor 108 is proved equal; the sign-off's mutant check counts both as equivalent. Release 1.1's draw leaves survivor 110 (walk_start stuck at 1 where pad_walk is loaded), the same change to pad_walk: `make eco1-mutant-proofs` proves it equal on release 1.1's merger to the same extent (with and without the region table; the window side rests on reading the RTL), and `make eco1-mutant-proofs-case` rejects three unequal copies. |
| fifo_read_reset_drops | Release 1.0 only: after a read-side reset, the two or three records taken before the write side sees it are flushed and counted in RD_RECORDS, not in RD_DROPS. Release 1.1 counts every flushed entry (FIFO reset runs 2,560 of 2,560 with the count checked); flushed markers are counted but no run exercises them. |

Weaknesses found and not mended, outside the pending rows:

- Release 1.1's ECO does not route incrementally: the patch's 10,171 new
  nets routed among release 1.0's wires overflowed global routing by
  309,613 around the merger, so every signal net is routed again. Its 702
  new registers are scan flops put into the existing chains (140 or 141 in
  the middle of each clk_core chain, run 11), so each clk_core chain is
  about 140 registers longer (the scan shift simulation passes all eight
  chains on run 11's final netlist, before its post-route repair).
- The sort window's 1,449 registers stay exempt from the rtl check's
  register pairing ([[retimed]]) in both releases: synthesis widens its
  two entry arrays into eight-entry words and renames every bit, and the
  ECO keeps release 1.0's window cells. Release 1.1's new arrays are
  flattened the same way (age_bucket[0] to age_bucket[479]); the rtl check
  of run 11 proved all 7,713 registers it paired, these among them.
- Release 1.1's new logic reads 0.5 to 0.6 ns slower on extraction than on
  the global-route estimate (worst path -0.956 against -0.323 ns, run 11),
  so the repair before routing, which aims at the estimate, stops short;
  release 1.0's ECO stage stopped on RSZ-0074 on this database (the global
  router reads 53 nets' wires as reaching only some of their pins). The
  ECO's own repair stage on extraction replaces it for the ECO; it does not
  time the nets it creates on real wires (they fall back to the wire load
  model), and its route stage has not yet run to its end from a clean
  checkout (run 12). Open in the eco1_signoff row.
- The ECO's route stage routes the whole design globally with overflow
  of one or two tracks in about 500 global cells around the merger
  (trials on run 11's database), which the detailed router has to settle;
  whether it does, and how long it takes, is not yet known.
- The ECO's detailed route of the whole block was not converging in run
  12 after 153 minutes (162 markers after its 14th pass, 263 after its
  16th), where run 11's record gives 0 in 110 minutes.

- The global route stage's repair after antenna repair does not converge:
  each full reroute gives other nets new antenna diodes (95 pins over the
  slew limit, 1,746 diodes at the end of the stage in run 9). The ECO stage repairs
  them on incremental global routes; a repair inside an incremental route
  in the global route stage ran clean in a probe and is not yet in the flow.
- The ECO stage's router stops once with DRT-1231 on a pin of a net that
  the stage did not change (RESET_B of u_merger/p_entry[45] in run 8, of
  u_merger/cslot_end[36] in run 9); the make rule runs the stage again with
  that net routed afresh. The cause of the lost access point was not found.
- The estimate on global routes in a fresh session reads setup about
  0.3 ns worse than sign-off's extraction (-0.697 against -0.388 ns on the
  routed database of run 8; -0.513 against -0.243 ns from the ECO stage's
  own extraction in run 9), so the ECO stage's setup repair overshoots.
- The clock pin slew at tt is 149.2 ps at u_merger/forward_source[31]
  against sign-off's 150 ps (run 9; 138.5 ps in run 8). It passes with
  0.8 ps to spare. Its leaf, clk_core_leaf_333, is a clkinv_8 driving 20
  registers over 110 um; the clock tree stage's late-sink pass tried a
  clkinv_16 and a split there and undid both, since each made the tree's
  latest sink later on placement parasitics.
- clk_core's skew at ss is 0.495 ns against its 0.6 ns limit (run 9):
  the west half of its tree, behind the heavier root net, is about 0.2 ns
  later than the east half at the spines.
- The event FIFO's one-side reset runs use a model of the two-flop
  synchronizer, not metastability; overlapping resets, the test_mode reset
  bypass and the marker path are not exercised.
- The timed clock controller simulation covers the clock network (7,262
  cells in run 9), not the whole block, and applies no timing checks.
- A held marker whose track was wholly dropped never shows its length at
  an output; chain-end registers without reset leave some scan_out bits
  unknown after reset until first shifted.

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with read_slang,
SymbiYosys with Yices, OpenROAD-flow-scripts (FLOW_HOME), Verilator 5,
Icarus Verilog 13, KLayout, Python 3 with pytest, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros (PDK_ROOT).

## Use

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, checks the committed cases against their
generator, runs the clock controller simulation, the event FIFO's
one-side reset runs (with their broken copies) and the timed far-side reset
runs of a bundle transfer (with the earlier transfer), runs `signoff` on lock,
design, bench, coverage and mutants, applies the ECO's patches to a copy
of the tree and runs `signoff` on its lock, design and bench, its bench with
release_in_walk and its FIFO reset runs, synthesizes, runs the flow through
placement with scan, runs `signoff --early` on the placed database and
holds it to the floorplan and scan targets. The function and ECO steps run
as one group beside synthesis and placement, each group with its own log
and tally; a group that leaves no tally fails the run. Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs all twelve runs |
| `make cases` | regenerates tests/cases from the reference model |
| `make bench-misses` | the three runs of the model's exact rule, which today's merger fails (outside CI) |
| `make occ` | clock controller simulation on RTL |
| `make fifo-reset` | event FIFO one-side reset runs |
| `make transfer-reset` | one bundle transfer mapped to cells with SDF at ss, the far reset swept across its copy and load edges with timing checks |
| `make mutant-proofs` | equivalence proofs of the surviving mutants |
| `make synth` | synthesis into build/synth |
| `make place` | floorplan, grid, global placement, scan stitching and repair |
| `make cts`, `make route`, `make eco`, `make gds` | clock trees, routing, the ECO stage, final database and GDS |
| `make views` | GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, clock latency, reports |
| `make clock-reports` | insertion delay and skew of every tree in every mode at ss and ff |
| `make occ-timed` | clock controllers on RTL and on the routed netlist with SDF at ss and ff |
| `make own-checks` | floorplan check, netlist simulations, clock reports, view reports, FIFO resets, transfer resets, timed controllers, mutant proofs, and their bad cases |
| `make eco1-src`, `make eco1-bench`, `make eco1-fifo-reset` | release 1.1: the patched copy of the tree, its bench with release_in_walk, its FIFO reset runs |
| `make eco1-gds`, `make eco1-views`, `make eco1-own-checks` | release 1.1: the ECO stages on release 1.0's final database, its views, its own checks |
| `make eco1-mutant-proofs`, `make eco1-mutant-proofs-case` | release 1.1: the surviving merger mutants proved equal on its merger, and three unequal copies that the proofs reject |
| `make signoff` | every result from the committed files: release 1.0 with the sign-off command (`--record`) and the own checks, then the ECO with its sign-off and own checks |

The build folder takes about 6 GB with a sign-off run. In run 12, at the
pinned thread counts (four, three for the ECO's patch stage, and eight for
detailed routing and the ECO stages), release 1.0's layout took 2 hours 36
minutes from a clean checkout, its views 11 minutes and its sign-off run 49 minutes (at -j 4, beside
the ECO's stages), and
the ECO's stages from the patch to the end of its detailed route about 2
hours 15 minutes; the ECO's repair and route stages after it have not yet
run to their end from a clean checkout, so a full `make signoff` takes
over six hours.

## Layout

| Folder | Holds |
|---|---|
| doc/ | specification (plan.rst), interface, integration notes, verification, review table |
| rtl/ | SystemVerilog RTL of release 1.0, one module per file (frozen) |
| eco/ | functional ECO 1: RTL and test patches, the netlist patch script, the ECO stages and their make rules |
| tb/ | top-level testbench |
| model/ | reference model, its tests and the case generator |
| tests/ | generated bench cases, clock controller, FIFO, formal and netlist benches, bad-input cases |
| sdc/ | constraints for func, shift and capture, and the flow's |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | CI steps, floorplan check, clock reports, views, cell count, layout pictures |
| signoff/ | sign-off configurations of release 1.0 and of ECO 1, the locked limits and the pending rows |
| runs/ | run table and run records |
