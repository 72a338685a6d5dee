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

![Final layout of run 15](runs/layout-small.png)

The picture shows the GDS of run 15: the eight SRAMs in two columns at the
west and east edges, the logic between them, met4 and met5 supplies over
all. runs/14-placement.png colors the cells of run 14's placement by unit,
with a legend; run 15 keeps that placement and changes 12 cells.

## Release 1.2

The tree is release 1.2: release 1.0 with three changes to the RTL. The
merger raises its release bound while a walk runs (plan 5.11.1), RD_DROPS
counts the FIFO entries that a read-side reset flushes (plan 4.5), and
each bundle transfer between clock domains is reset by its own domain
alone, with a ready and hold handshake, so that a reset of the far domain
can no longer tear a copy (plan 6.2). The first two were release 1.1's
functional ECO; release 1.2 is laid out by a new run of the flow, in the
outline frozen with release 1.0's RTL.

**Release 1.2 is signed off.** Run 15 (runs/15-sizing.rst) is run 14's
build, a clean checkout of commit `199fad3` laid out in the frozen outline
(runs/13-new-run.rst, section 5), carried forward to commit `50aa451`,
which adds the sizing stage: every stamp up to the ECO stage matched, so
the sizing stage, the final stage and GDS ran. The sizing stage changes
drive strengths on the ECO stage's own extraction, where run 14 had missed
setup by 0.172 ns at 3 endpoints and had 3 pins over the slew limit. The
sign-off command on run 15's database (`signoff run --record` at commit
`1d67cc7`, runs/signoff.csv) gives **SIGNOFF PASS**: 28 checks pass (lock,
frozen, rebuilt, levels, faults and record not applicable; lock passes
2 of 2 when run in the working copy). Setup is +0.114 ns at ss in func and
capture, hold +0.045 ns in shift at ff, and no pin is over the slew,
capacitance or fan-out limits. The project's own checks on run 15's
database and views are listed under "Own checks on run 15" below. Run 16,
`make gds` from a clean checkout of commit `1d67cc7`, rebuilt the same
layout (its final DEF is byte for byte run 15's), and the sign-off command
on it gave SIGNOFF PASS with the same figures. `signoff run --release`
on run 15's database at commit `1d67cc7` gives SIGNOFF PASS with 29
checks (runs/15-sizing.rst, section 6). The release bars do not judge the
two open items below, which are the project's own rows.

Two faults that the requirements rule out stay in release 1.2, with the
runs that show them (`make bench-misses`, outside CI). The release bound
is exact to the track for regions three or more tracks old and to 16
addresses for younger ones, so regions can wait behind a later key of
their own track and be dropped (closed_behind drops 13 of 37). A walk
makes at most eight merges, and absorbed region numbers keep their table
entries for a walk more, so joins can be refused while the live regions
would fit (many_merges, absorbed_entries). Trials of exact structures (run
13) cost about 39,700 cells for the bound and 18,600 for a forward list
that is not yet proved large enough, against the specification's
74,000-cell ceiling for a block of 59,617. The bound's 443,000 um2 of
cells (run 13) is more than the whole netlist that the frozen outline was
sized for at 46%. Every SRAM is in use, the region table entry has no free
bit, and a key bitmap in the track buffer words' spare bits would need a
write queue whose depth is not proved. Both faults therefore stay until
the specification either gives the block more storage and area or states a
bound and a join capacity that it can meet.

Release 1.1, functional ECO 1 on release 1.0's database (runs 10 to 12),
was never signed off and is replaced by release 1.2. Its scripts and
patches stay in eco/ and run from a checkout of commit `7b4a277`, where
the tree is release 1.0's and the Makefile includes them.

Timing figures rest on the SRAM's typical-only model with a 10% derate and
are estimates wherever a path touches an SRAM; power and IR drop rest on
5 mW per SRAM and are estimates too.

| Target | Limit | Release 1.2, run 15 | Source |
|---|---|---|---|
| Sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff run --record, run 15 |
| Bench, twelve runs and release_in_walk | all pass | 12 of 12 and release_in_walk (18 of 18 items) | signoff bench, run 15 |
| Exact-rule runs | all pass | 0 of 3 (closed_behind, many_merges, absorbed_entries) | make bench-misses |
| Line / branch coverage | 90% / 90% | 100% / 99.3% (one exclusion) | signoff coverage, run 15 |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 19 of 20, survivor 111 proved equal at the block's outputs | signoff mutants, run 15; make mutant-proofs |
| Track pair cycles (512 + 512 events) | at most 2,100 | 2,076 | workload run, FIGURE line |
| Synthesized cells | at most 74,000 (sign-off's bar: 111,000) | 59,617 | signoff size, run 15 |
| Die area | at most 5,950,000 um2 | 5,919,345 um2 (2,768.74 x 2,137.92 um); run 13: 6,028,590 | signoff goals, run 15 |
| Starting utilization | 46% when the outline was frozen | 46.83% in the frozen outline | check_floorplan, run 15 (run 14's placement) |
| Setup WNS, every mode and corner | at least 0 | +0.114 ns (func and capture at ss); run 14: -0.172 | signoff slack, run 15 |
| Hold WNS, every mode and corner | at least 0 | +0.045 ns (shift at ff) | signoff slack, run 15 |
| Slew, capacitance, fan-out | SDC and Liberty limits | met (run 14: 3 pins over the slew limit) | signoff electrical, run 15 |
| Clocks (insertion, skew, clock pin slew) | specification's limits | met | signoff clocks, run 15 |
| Power on the workload | -- | 109.7 mW at tt (estimate) | signoff power, run 15 |
| Static IR drop | at most 2.5% | 0.036% (estimate) | signoff ir, run 15 |
| Routing, antenna, DRC, LVS | clean | clean | signoff routing, antenna, drc, lvs, run 15 |
| Far-side reset across a transfer's copy and load edges | no torn bundle | 502 of 502 trials for each of the four transfers at ss and at ff (release 1.1's transfer: 83 torn at ss) | make transfer-reset at commit `90c2a1c` |
| Event FIFO one-side resets | every offered record counted once | 2,560 of 2,560 | make fifo-reset |

### Own checks on run 15

`make views` and then `make -k own-checks` ran on run 15's database, in
its build folder at commit `1d67cc7`. Each bad case was rejected.

| Check | Result on run 15 | Bad case |
|---|---|---|
| Floorplan and scan targets (check_floorplan) | 62 of 62; 46.83% of a 2,748.50 x 2,116.16 um core | rotated macro and met5 wire rejected |
| Scan chains on the final netlist (make scan-sim) | 8 of 8 (753, 753, 1,161 to 1,162, 363) | cut, crossed and stuck-mux chains rejected |
| Four-state run (make xsim) | 5 of 5; 1,386 output samples, none unknown | undriven defect_valid rejected |
| Clock controllers, zero-delay netlist (make occ-netlist) | 30 of 30 | closed core gate rejected |
| Insertion delay and skew, every tree, mode and corner (make clock-reports) | 32 rows within caps and limits; clk_core 3.025 ns at ss against 3.2, skew 0.378 ns | missing capture rows rejected |
| Timed clock controllers, RTL / SDF at ss / SDF at ff (make occ-timed) | 32 of 32 each; SDF wholly annotated (8,149 cells, 16,175 wires) | bypassed gate latch rejected |
| View reports (utilization, clock latency) | written | missing cell area rejected |
| Event FIFO one-side resets (make fifo-reset) | 2,560 of 2,560 | three broken FIFOs rejected |
| Far-side reset across a transfer (make transfer-reset, ss only then) | 502 of 502 | release 1.1's transfer: 83 torn, rejected |
| Mutant proofs (make mutant-proofs) | 108 proved equal; 111 proved equal at every other merger output and the table words (828, 957 and 1,621 s); the window side, added at commit `c895a39` and run there on the same RTL, proved in 43 s | five unequal copies rejected (two by a difference, one by an undecided proof, two by the window proof) |

## Release 1.0

Release 1.0 was signed off before release 1.2. Its figures come from
run 9 (runs/09-late-sinks.rst), made in a clean checkout of commit
`71cbe5b`; run 12 rebuilt it from commit `03db977` to the same figures.
Its synthesis, floorplan, grid and placement are those of run 8
(runs/08-constant-nets.rst), which `make signoff` rebuilt from the frozen
RTL (commit `78c45d5`) with the same scripts; their stamps matched, so run
9 ran the clock tree stage and every later stage, the views, the sign-off
command with `--record` and the project's own checks. runs/signoff.csv has
held run 15's figures since that run.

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
| window_release_bound | The release bound stays at the start of the oldest open regions' track (ages 3 to 16) or 16-address bucket (ages 0 to 2): closed_behind drops 13 and sends 24 of 37 words. An exact bound costs about 39,700 cells in trial synthesis (run 13). Review findings M1, E8 and E9. |
| merge_limit | A walk makes at most eight merges, and absorbed numbers keep their entries to the end of the next walk: many_merges (JOIN_LIMITS 1) and absorbed_entries (JOIN_LIMITS 8) fail. A 128-entry tagged forward list costs about 18,600 cells and is not proved sufficient. Review finding M2. |

Weaknesses found and not mended, outside the pending rows:

- The ECO stage's router stops with DRT-1231 on RESET_B pins of merger
  flops that the stage did not change (one pin in runs 8 and 9; in run 13
  two, then a third further on; none in runs 14 and 15). The make rule runs the stage again
  while each run lists a new pin, up to six runs. The cause of the lost
  access points was not found.
- The status rule after a ring reset (interface description, section
  2.1) holds with no spare clk_ring edge at nominal clocks, and a
  synchronizer that resolves early can bring the first status round one
  edge earlier; reset_ring checks the rule in zero-delay simulation.
- The core has no loaded mark, so after a core reset the writer can join
  the first records of track 1 with the default padding (review finding
  H4). A PADDING write takes effect in the writer at once but in the
  merger at the next walk (H5).
- The timed far-reset runs map each transfer alone with Yosys rather
  than the flow, and apply setup and hold checks only.
- The views and own checks ran on run 15's database; run 16's final DEF
  is the same file.
- The sizing stage judges setup in func at ss and hold in func at ff on
  the ECO stage's extraction (capture shares func's worst paths; shift
  and the other corners are left to sign-off), and its long-wire buffers
  are judged only by the next extraction. Its margins (+0.10 ns, 0.70 ns
  of slew) are what run 15 needed, with sign-off reading +0.114 ns.
- The sort window's registers stay exempt from the rtl check's register
  pairing ([[retimed]]): synthesis widens its two entry arrays into
  eight-entry words and renames every bit.
- The global route stage's repair after antenna repair does not converge:
  each full reroute gives other nets new antenna diodes. The ECO stage
  repairs them on incremental global routes.
- clk_core's skew at ss is 0.378 ns against its 0.6 ns limit and its
  insertion 3.025 ns against 3.2 ns (run 15; run 9: 0.495 and 3.115 ns).
  The clock pin slew at tt is 113.7 ps against 150 ps in run 15 (149.2 ps
  in run 9).
- The event FIFO's one-side reset runs use a model of the two-flop
  synchronizer, not metastability; overlapping resets, the test_mode reset
  bypass and the marker path are not exercised.
- The timed clock controller simulation covers the clock network, not the
  whole block, and applies no timing checks.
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
runs of a bundle transfer (with release 1.1's transfer, which must fail),
runs `signoff` on lock, design, bench, coverage and mutants, synthesizes,
runs the flow through placement with scan, runs `signoff --early` on the
placed database and holds it to the floorplan and scan targets. The
function steps run as one group beside synthesis and placement, each group
with its own log and tally; a group that leaves no tally fails the run.
Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs all twelve runs |
| `make cases` | regenerates tests/cases from the reference model |
| `make bench-misses` | the three runs of the model's exact rule, which today's merger fails (outside CI) |
| `make occ` | clock controller simulation on RTL |
| `make fifo-reset` | event FIFO one-side reset runs |
| `make transfer-reset` | each bundle transfer mapped to cells with SDF at ss and at ff, the far reset swept across its copy and load edges with timing checks |
| `make mutant-proofs` | equivalence proofs of the surviving mutants |
| `make synth` | synthesis into build/synth |
| `make place` | floorplan, grid, global placement, scan stitching and repair |
| `make cts`, `make route`, `make eco`, `make size`, `make gds` | clock trees, routing, the ECO stage, sizing on the ECO stage's extraction, final database and GDS |
| `make views` | GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, clock latency, reports |
| `make clock-reports` | insertion delay and skew of every tree in every mode at ss and ff |
| `make occ-timed` | clock controllers on RTL and on the routed netlist with SDF at ss and ff |
| `make own-checks` | floorplan check, netlist simulations, clock reports, view reports, FIFO resets, transfer resets, timed controllers, mutant proofs, and their bad cases |
| `make signoff` | every result from the committed files: the layout, views, the sign-off command (`--record`) and the own checks |

The build folder takes about 6 GB with a sign-off run. In run 14, at the
pinned thread counts (four, and eight for detailed routing, the ECO stage
and the sizing stage), synthesis to the routed database took 1 hour 25
minutes beside other runs, the ECO stage 20 minutes, final and GDS 2
minutes (run 13's ECO stage took 33 minutes in three runs, two stopped on
DRT-1231). In run 15 the sizing stage took 15 minutes with its
extractions, and the sign-off run 32 minutes at -j 8. Run 16 took 2 hours
8 minutes from a clean checkout to GDS beside other runs. Release 1.0 rebuilds from a checkout of
commit `7b4a277` with `make signoff`.

## Layout

| Folder | Holds |
|---|---|
| doc/ | specification (plan.rst), interface, integration notes, verification, review table |
| rtl/ | SystemVerilog RTL, one module per file |
| eco/ | functional ECO 1 (release 1.1): RTL and test patches, the netlist patch script, the ECO stages and their make rules, which run at commit `7b4a277` |
| tb/ | top-level testbench |
| model/ | reference model, its tests and the case generator |
| tests/ | generated bench cases, clock controller, FIFO, formal and netlist benches, bad-input cases |
| sdc/ | constraints for func, shift and capture, and the flow's |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | CI steps, floorplan check, clock reports, views, cell count, layout pictures |
| signoff/ | sign-off configuration of the block and of ECO 1 (run at commit `7b4a277`), the locked limits and the pending rows |
| runs/ | run table and run records |
