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

![Final layout, metal and via layers](runs/final-layout.png)

The picture shows the GDS of run 6 after its ECO stage: the eight SRAMs in
two columns at the west and east edges, the logic between them, met4 and
met5 supplies over all. runs/final-placement.png colors the same database's
cells by unit.

## Status

The design is **not signed off**. RTL, testbench, reference model, the
constraints of three modes and the whole flow exist and run from committed
scripts: synthesis, floorplan, placement with scan, hand-built clock trees,
global and detailed routing on met1 to met4, a scripted ECO stage on the
routed database, fill, GDS, hand-off views and the project's own checks.
The RTL is frozen (commit `78c45d5`). The last sign-off run, made in parts
on the database of run 6 (scripts of this commit, RTL of `78c45d5`), left
antenna, parasitics, electrical, slack, routing, clocks, lvs (the same 15
open nets), drc (45 minimum-area errors on the same trunk) and rtl open;
every open item stands in signoff/pending with its figure.

Figures come from run 6 (runs/06-first-route.rst) unless the source says
otherwise. Timing figures rest on the typical-only SRAM model with a 10%
derate and are estimates where a path touches an SRAM; power and IR drop
rest on 5 mW per SRAM and are estimates too.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench, twelve runs | all pass | 12 of 12 | signoff bench, run 6 |
| Line / branch coverage | 90% / 90% | 100% / 99.3% (one exclusion) | signoff coverage, run 6 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | signoff mutants, run 6 |
| Track pair cycles (512 + 512 events) | at most 2,100 | 2,076 | workload run, FIGURE line |
| Synthesized cells | at most 111,000 | 52,442 | cell count, run 6 |
| Utilization as the plan defines it | 46% | 45.99% | utilization report, run 6 |
| Setup WNS, func and capture at ss | at least 0 | -0.119 ns, one endpoint, missed | signoff slack, run 6 |
| Hold WNS, every mode at ff / ss | at least 0 | func +0.08 ns; shift -0.098 / -0.137 ns, missed | signoff slack, run 6 |
| Insertion delay at ss, clk_core / clk_rd / scan_clk in shift | at most 3.2 ns | 3.044 / 2.671 / 3.198 ns, placement parasitics only | insertion report, run 6 |
| Insertion delay at ss, clk_ring in capture | at most 4.0 ns | 2.879 ns, placement parasitics only | insertion report, run 6 |
| Skew at ss, clk_core / scan_clk in shift | at most 0.6 / 0.8 ns | 0.522 / 0.522 ns, placement parasitics only | insertion report, run 6 |
| Global route overflow | none | none | global route stage, run 6 |
| Router violations after the ECO | none | 0 by the router; the sign-off trace finds 15 open trunk nets and 45 minimum-area markers | signoff routing, run 6 |
| Antenna | none | 7 nets | signoff antenna, run 6 |
| DRC | clean | 45 minimum-area errors on the clk_core root nets (clean before the ECO stage) | signoff drc, run 6 |
| LVS | clean | 9 of 10 items; the 15 open trunk nets | signoff lvs, run 6 |
| Static IR drop | at most 2.5% | 0.036% (supplies ideal at every met5 pin) | signoff ir, run 6 |
| Power on the workload | -- | 105.5 mW (SRAMs 58.6 mW) | signoff power, run 6 |
| Scan chains on the final netlist | 8, every bit through | 8 of 8 (839, 839, 1042 to 1047, 357) | make scan-sim, run 6 |
| Four-state run, no unknown control output | 5 phases | 5 of 5 | make xsim, run 6 |
| Clock controllers on the final netlist | 30 checks | 30 of 30 | make occ-netlist, run 6 |
| Floorplan and scan targets | 62 items | 62 of 62 | check_floorplan, run 6 |

Passed in run 6: lock, design, bench, coverage, mutants, size, structure,
equiv, crossings, gatesim, power, ir, placement, macros, grid, corners, sdc,
constrained and exceptions (several of them fail only on their own stale
pending row, which this commit removes).

## Open items

- Fifteen clock trunk nets (clk_rd spines and clk_core roots, all with the
  double-width rule) are open in the routed database, which also leaves
  them without parasitics and stops the extracted insertion report; 45
  minimum-area markers sit on the same nets. The cause is not yet traced.
- The antenna repair stacks diodes on long nets: after the ECO stage 1,174
  pins at ss are over the slew limit, nearly all diodes, and 7 nets from the
  west read-channel pins still break the ratio. Those nets want buffers, as
  the SRAM inputs got.
- Setup misses by 0.119 ns at ss on one FIFO-to-writer path; hold in shift
  misses by up to 0.137 ns on the ring inputs, whose delay cells from the
  ECO stage did not land on the failing paths.
- The controllers' own registers on clk_rd see a 381 ps clock edge at
  typical: the ECO's port buffer stands at the pin, 730 um from them.
- The rtl check pairs 1,449 sort-window registers wrongly and reports 232
  next-state differences; equiv against the synthesized netlist passes.
- 53 cells in the netlist drive nothing: hierarchical synthesis keeps
  logic at module outputs that the parent leaves unread.
- The release bound of the sort window keeps the smallest open key taken at
  the start of a walk (review case S5); table_fill shows 480 drops.
- A walk with more than eight merges refuses the rest (counted in
  JOIN_LIMITS).
- Two mutants survive, both by reasoning equal to the design; no proof was
  run.
- Weaknesses found and not mended: the FIFO's two reset-handshake bits can
  cross a cycle apart; a held marker whose track was wholly dropped never
  shows its length at an output; chain-end registers without reset leave
  scan_out[0, 1, 5, 6] unknown after reset until first shifted.

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with read_slang,
OpenROAD-flow-scripts (FLOW_HOME), Verilator 5, Icarus Verilog 13,
KLayout, Python 3 with pytest, and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros (PDK_ROOT).

## Use

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, checks the committed cases against their
generator, runs the clock controller simulation, runs `signoff` on lock,
design, bench, coverage and mutants, synthesizes, runs the flow through
placement with scan, runs `signoff --early` on the placed database and
holds it to the floorplan and scan targets. Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs all twelve runs |
| `make cases` | regenerates tests/cases from the reference model |
| `make occ` | clock controller simulation |
| `make synth` | synthesis into build/synth |
| `make place` | floorplan, grid, global placement, scan stitching and repair |
| `make cts`, `make route`, `make eco`, `make gds` | clock trees, routing, the ECO stage, final database and GDS |
| `make views` | GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, layout reports |
| `make own-checks` | floorplan check, netlist simulations, clock reports, view reports and their bad cases |
| `make signoff` | every result from a clean checkout, the sign-off command and the own checks |
| `make record` | a full sign-off run that renews runs/signoff.csv |

The build folder takes about 5 GB with a sign-off run; a full rebuild takes
about three hours at the pinned thread counts (four, and eight for detailed
routing).

## Layout

| Folder | Holds |
|---|---|
| doc/ | specification (plan.rst), interface, review table, verification |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| model/ | reference model, its tests and the case generator |
| tests/ | generated bench cases, clock controller and netlist benches, bad-input cases |
| sdc/ | constraints for func, shift and capture, and the flow's |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | CI steps, floorplan check, clock reports, views, cell count, layout pictures |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and run records |
