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

The picture shows the GDS of run 7: the eight SRAMs in two columns at the
west and east edges, the logic between them, met4 and met5 supplies over
all. runs/final-placement.png colors the same database's cells by unit.

## Status

The design is **not signed off**. RTL, testbench, reference model, the
constraints of three modes and the whole flow exist and run from committed
scripts: synthesis, floorplan, placement with scan, hand-built clock trees,
global and detailed routing on met1 to met4, a scripted ECO stage on the
routed database, fill, GDS, hand-off views and the project's own checks.
The RTL is frozen (commit `78c45d5`).

The last full sign-off run was made on the database of run 7
(runs/07-whole-trunks.rst; RTL of `78c45d5`, flow scripts of this commit):
SIGNOFF FAIL with 27 checks passed, among them routing, antenna,
parasitics, clocks, DRC, LVS, rtl and equiv; setup slack and electrical
(slew) are open, and both stand in signoff/pending with their figures.

Figures come from run 7 unless the source says otherwise. Timing figures
rest on the typical-only SRAM model with a 10% derate and are estimates
where a path touches an SRAM; power and IR drop rest on 5 mW per SRAM and
are estimates too.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench, twelve runs | all pass | 12 of 12 | signoff bench, run 7 |
| Line / branch coverage | 90% / 90% | 100% / 99.3% (one exclusion) | signoff coverage, run 7 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | signoff mutants, run 7 |
| Track pair cycles (512 + 512 events) | at most 2,100 | 2,076 | workload run, FIGURE line |
| Synthesized cells | at most 111,000 | 52,436 | signoff size, run 7 |
| Utilization as the plan defines it | 46% | 45.99% | utilization report, run 7 |
| Setup WNS, func and capture at ss | at least 0 | -0.391 ns, 8 endpoints, missed | signoff slack, run 7 |
| Hold WNS, every mode and corner | at least 0 | +0.053 ns | signoff slack, run 7 |
| Insertion delay at ss, clk_core / clk_rd / scan_clk in shift | at most 3.2 ns | 3.129 / 2.980 / 2.990 ns | clock reports on extracted parasitics, run 7 |
| Insertion delay at ss, clk_ring in capture | at most 4.0 ns | 2.731 ns | clock reports on extracted parasitics, run 7 |
| Skew at ss, clk_core / clk_rd / scan_clk in shift | at most 0.6 / 0.6 / 0.8 ns | 0.365 / 0.344 / 0.429 ns | clock reports on extracted parasitics, run 7 |
| Global route overflow | none | none | global route stage, run 7 |
| Routing, antenna | clean | clean (the ECO stage patches one notch at an SRAM pin) | signoff routing, antenna, run 7 |
| DRC | clean | clean (density not checked; SRAMs are black boxes) | signoff drc, run 7 |
| LVS | clean | clean (SRAMs are black boxes) | signoff lvs, run 7 |
| Static IR drop | at most 2.5% | 0.04% (0.655 mV, supplies ideal at every met5 pin) | signoff ir, run 7 |
| Power on the workload | -- | 105.8 mW | signoff power, run 7 |
| Scan chains on the final netlist | 8, every bit through | 8 of 8 (839, 839, 1042 to 1047, 357) | make scan-sim, run 7 |
| Four-state run, no unknown control output | 5 phases | 5 of 5 | make xsim, run 7 |
| Clock controllers on the final netlist | 30 checks | 30 of 30 | make occ-netlist, run 7 |
| Floorplan and scan targets | 62 items | 62 of 62 | check_floorplan, run 7 |

Passed in run 7: lock, design, bench, coverage, mutants, size, structure,
equiv, rtl, crossings, gatesim, power, ir, placement, macros, grid,
routing, antenna, parasitics, clocks, corners, sdc, constrained,
exceptions, drc, lvs and goals. Open: slack and electrical.

## Open items

- Setup misses by 0.391 ns at ss in func and capture on 8 endpoints
  (u_tbuf/u_buf_a_hi/rdata[27] to an address pin of u_rtab/u_ram_lo): the
  ECO stage's buffer pairs on weak drivers added delay that its setup
  repair, on placement parasitics, did not see.
- 128 pins at ss are over the 0.75 ns slew limit (worst 2.745 ns at a
  buffer input that the ECO stage's repair placed on placement
  parasitics); at ff one unused SRAM port-1 address pin sees 0.1365 ns
  against the SRAM's own 0.04 ns. Run 6 had 1,174 such pins.
- 53 cells in the netlist drive nothing: hierarchical synthesis keeps
  logic at module outputs that the parent leaves unread.
- The release bound of the sort window keeps the smallest open key taken at
  the start of a walk (review case S5); table_fill shows 480 drops.
- A walk with more than eight merges refuses the rest (counted in
  JOIN_LIMITS).
- Two mutants survive, both by reasoning equal to the design; no proof was
  run.
- The rtl check compares the sort window's entry registers, which
  synthesis widens and renames, only through its random runs (listed as
  renamed in the configuration); equiv compares them with the synthesized
  netlist by name.
- repair_design counted no slew violation on nets whose timer slew was
  15.8 ns (a weak o21ai_0 on a 1.4 mm wire); the ECO stage buffers such
  drivers itself, from extracted parasitics. The cause inside the repair
  was not found.
- The ECO stage's estimate on global routes stops (EST-0005) once its new
  cells are in, so its repair runs on placement parasitics (run 7).
- One SRAM pin (din0[31] of u_tbuf/u_buf_b_hi) needs a met4 patch from the
  ECO stage: the router leaves a notch there that it cannot clear.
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
