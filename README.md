# gnss_baseband

`gnss_baseband` is the BOC(1,1) acquisition and tracking baseband of a GNSS receiver for the
1575.42 MHz band (Galileo E1, GPS L1C, BeiDou B1C), built in ASAP7 for 1.0 GHz at SS (0.63 V,
100 C). It takes 4-bit complex samples at 65.472 MHz, searches with partial correlations and a
32-point Doppler FFT over a five-period sample ring, tracks 48 time-shared channels with five
correlators each and an FLL-assisted PLL, and talks to the chip fabric in 32-bit packets. It is
one flat block with four clock domains (core, adc, fab, ref) and two modes (func, shift).

![Run R19 (release 2.0 in progress, not signed off), routed: SRAM macros outlined and named, standard cells coloured by unit, and the core_clk trunk from the root buffer under the north pin to the second tree level as routed](doc/images/routed_r19.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and packet specification is
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).
The integration notes for the chip are [doc/integration.rst](doc/integration.rst).

## Status

**Release 2.0 is in progress** on main: release 1.1's function with ECO 1 folded into the RTL,
every SRAM clock pin gated by its access request and the acquisition's clock gated around each
search, implemented again from the RTL. It is not signed off: its release run from a clean
checkout has not been made. Run R19 (`runs/r19_acquisition_gate.rst`) built it to GDS, and
sign-off's power over the `test=power` window reads 51.7 mW (specification: at most 75.0), of
which 32.5 mW in standard cells (at most 43.0), against release 1.1's 107.0 and 49.1 mW. About
38.7 mW of the saving is macro clock-pin energy, which rests on the typical-only SRAM models and
is an estimate. The plan of the change and its power tables are in `doc/plan.rst` (*Clock
gating, release 2.0*), and its review in `doc/design_review.rst` (C1 to C13).

**Release 1.1** is commit ef02f7a, **signed off** by run R17 (`runs/r17_release.rst`):
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone with an empty build folder gave
SIGNOFF PASS for release 1.0's database (29 checks) and for ECO 1 on it (30 checks), with every
own check passing. The table below holds its figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `core_clk`, SS, 5% OCV, 3% uncertainty | slack >= 0 | +11.6 ps, extracted (R14: +11.3 ps, core reset synchroniser into the code generator) | R17 |
| Setup, `fab_clk`, `adc_clk`, `ref_clk` | slack >= 0 | met at every corner (sign-off's `slack`) | R17 |
| Setup, shift | slack >= 0 | +3,547.6 ps at SS | R17 |
| Hold at SS, TT and FF, both modes | slack >= 0 | met at every corner in both modes, worst +8.2 ps (shift, FF, `scan_in[6]` into chain 6) and +9.6 ps in func at FF | R17 |
| Clock skew per domain (own script, extracted) | 80 ps | SS: core 44.0, adc 16.5, fab 24.8, ref 9.6 ps; core 38.3 at TT and 37.4 at FF | R17 |
| Insertion delay per domain | 350 ps | SS: core 251.7 to 295.7, adc 103.4 to 119.9, fab 112.9 to 137.6, ref 69.4 to 79.0 ps | R17 |
| SRAM clock lead | restated from R11: no lag, at most 80 ps lead | 23.7 ps mean at SS, 11.5 to 29.6 ps over 15 pins; hold met on every SRAM input | R17 |
| Clock pin slew at TT (sign-off) | 60 ps | 40.9 ps | R17 |
| Slew, capacitance (sign-off) | Liberty's 320 ps | met at every corner in both modes, worst 262.5 ps at SS; capacitance worst 11.3 fF at SS against 23.0 fF | R17 |
| Hold buffers, share of standard-cell area | under 10% | 4.35% (10,114 cells: scan links 3.78%, functional 0.42%, SRAM inputs 0.10%, ports 0.06%) | R17 |
| SLVT share of cells | at most 35% | 2.21% of cells, 3.23% of cell area; RVT 62.8%, LVT 35.0% | R17 |
| Starting utilization | 56% | 56.0% at floorplan, 60.2% routed (23,845 um2 of cells with taps and 13,483 um2 of macros in a 61,975 um2 core) | R17 |
| Outline | rectangle, 1.5:1; die at most 64,300 um2 | core 304.8 x 203.3 um, die 309.2 x 207.6 um (64,189 um2); frozen by the ECO | R17 (`goals`, `frozen`) |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply mesh to M9; 1.0's global route without overflow (24.2%) and detailed route without violation, the ECO's route of 777 nets without violation; sign-off routing, DRC and LVS pass | R17 |
| Static IR drop per rail | 3% | 1.93% on the worse rail (R14: VDD 1.93%, VSS 1.88%), fed at the M9 block pins, with the macro powers of the specification | R17 |
| Power, `test=power` window at TT (sign-off) | at most 75.0 mW (goal of 2.0) | 107.0 mW on 1.1; 51.7 mW on 2.0 (R19) | R17, R19 |
| Standard-cell power, the same less the macros | at most 43.0 mW (goal of 2.0) | 49.1 mW on 1.1; 32.5 mW on 2.0 (R19) | R17, R19 |
| Power with a search running (own estimate) | figure only | 116.8 mW on 1.0, drop 1.92% on VDD and 1.88% on VSS (`runs/power_search.rst`); 86.2 mW on 2.0, drop 1.02% and 0.98% | R14, R19 |
| `bench_acq_cycles_per_period` | at most 256 | 256 | R17 (`bench`, `test=workload`) |
| `bench_track_load_pct` | at most 79.0 | 78.56 | R17 (`bench`, `test=workload`) |
| Size | about 50,000 placed cells, synthesized at most 150,000 without buffers and ties | 141,476 synthesized, 130,655 without buffers and ties; 160,309 placed | R17 (`size`) |
| Bench | every run passes, under 40 s | 18 of 18 items on the patched RTL, `test=bad_values` among them | R17 (`bench`) |
| Coverage | 90% of lines and branches | 97.79% of lines, 96.32% of branches on the patched RTL | R17 (`coverage`) |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 17 of 20 on the patched RTL | R17 (`mutants`) |
| Gate-level bench | every run passes on both netlists | 24 of 24 items (12 runs on the patched synthesis and the ECO's final netlist, from three random starts and all ones) | R17 (`gatesim`) |
| Four-state outputs after each reset | none unknown | passes after power-up and each of the four resets (Yosys netlist of the patched RTL in Icarus) | R17, `make eco1-signoff` |
| Scan shift | every chain shifts | 8 of 8 chains (3,370 and 3,371 flops) return every bit with its polarity after exactly their length, on the ECO's routed netlist with 50 ps flop outputs and no wire delays | R17, `make eco1-signoff` |
| Shift-mode hold exceptions | proof or assertion | proved on the chains: 1,128 cut links inside one domain, none into a scan input | R17, `make eco1-signoff` |

Each row names the run of its figure. R17 is `make signoff THREADS=8 SIGNOFF_FLAGS=--release` in
a clean clone of commit ef02f7a with an empty build folder, and the figures are those of ECO 1's
database. The own clock figures read sign-off's extracted parasitics.

## Releases

| Release | Commit | Sign-off | What it holds |
|---|---|---|---|
| 2.0 | main, in progress | not signed off | 1.1's function from the RTL, with SRAM and unit clock gates |
| 1.1 | ef02f7a | run R17, SIGNOFF PASS under `--release` | 1.0 with ECO 1, error code 7 (bad value), as a functional ECO on 1.0's routed database (run E06) |
| 1.0 | 9954b39 | run R14, SIGNOFF PASS under `--release` | first release |

Release 1.1 is rebuilt by `make signoff` at commit ef02f7a, which builds 1.0's database and the
ECO on it (4 h 44 min in R17). Since then the specification has locked the testbench as 1.1's
patched bench and added two power goals, so sign-off's `lock` check now fails at that commit;
every other check is as R17 recorded it. Release 1.0 is rebuilt the same way at commit 9954b39.

## Known weaknesses

Details are in the run records named.

- Sign-off's RTL check ends its register search after a fixed 30 minutes and waits for a core of
  its run's pool for each solver call. It failed in R15 and R16 with shared pools and passed in
  R17 on pools of 15 cores; its margin against that time is not measured (`runs/r16_release.rst`).
- Four mutants survived release 1.1's bench, none able to change a port (`runs/m01_mutants.rst`).
- Sign-off's power workload, `test=power`, runs no search, so the FFT, power unit and detector
  activity of a search is only in the own estimate (`runs/power_search.rst`).
- Loop lock after pull-in is not shown in bench time; the pull-in trajectory is checked against
  the model dump by dump.
- The timing ECO (`make eco`) has had little to do on every routed block so far, and its first
  detailed route stopped with DRT-1231 on the scan-enable pin of
  `u_tracking.u_buffer.buffer_block[0][25]` in R14, E04, E05 and E06; a second session routed clean
  (`runs/e04_eco_r12.rst`). The cause was not found. On 2.0's new placement (R19) the timing ECO
  rerouted 66 nets in one attempt with no such stop.
- Hold at FF is thin: +8.2 ps in shift at `scan_in[6]` and +9.6 ps in func (R17), and thinner on
  2.0's first layout, +7.3 ps in shift and +8.4 ps in func (R19), whose paths were not traced yet.
- The shift SDC takes hold off the crossings; `make check-exceptions` proves on the stitched chains
  that no cut path ends on a scan input and that every cut chain link stays in one domain.
- The scan shift simulation gives flop outputs 50 ps and wires no delay, so it shows chain order
  and polarity, not shift timing, which sign-off's shift mode times.
- DRC ran on 131 of the die's 651 windows, which sign-off draws.
- The slew ECO times SS only, and the flow's Vt list (`FLOW_VT_LIST`) is not part of the stages'
  stamps.
- The SRAM wrappers' gate checks count macro clock edges in the high phase of the core clock
  only, so a glitch in the low phase would pass them (the real gate cannot make one); they and the
  acquisition's lockstep check run in the RTL bench, not in the gate-level bench.
- The bench is slow: the twelve runs of release 2.0 take about 56 s together on an idle machine
  (`workload` 34.6 s), over the 40 s under which sign-off's gate-level and mutant runs stay quick.
  The acquisition's lockstep copy and the checks of the design faults mended in 2.0 add to it.
- An enable that is stuck high changes no port, so a mutant of a gate enable can only be caught
  by the gate checks, and a gate open too long is a power loss that no check bounds.
- The acquisition gate's enable takes reset through its register, so a reset that finds the gate
  closed reaches the gated registers one edge late (a core reset lasts at least 615 cycles).
- The acquisition's word queues (six words a stream) and chip FIFO (192 chips) were sized by
  random searches near code ends, insertions and sequence wraps, not by a derived bound. With 160
  chips one search at 12 lanes still ran dry (B1C w 8571 p 16 c0 4070, 3 lane sets); with 192,
  seed 1 (300 searches) ran clean at 4, 8 and 12 lanes, and six more runs of 400 at 8 and 12.
- The epoch sweep of `test=epoch_aligned` places its epochs 26 ns after a block's last sample at
  the adc pins so that 16 of them step through the block take cycle; a large change of the
  crossing delays could make it miss that cycle and pass without testing it.
- The main bench does not show the drain dropping the unsent record of a channel stopped in the
  next measurement block; the bench cannot tell from the ports in which block a STOP applies.
- A core reset whose clearing edge falls in the setup window of the ref edge that samples the held
  divider cannot be shown in RTL simulation. The held divider is reset only with the
  crossing's pointers, two core cycles or more after the last ref edge that can sample it.
- The mended netlist fills release 1.1's core to 57.0% at floorplan, against the specification's
  starting utilization of 56%. At 56% it would need a die of 65,362 um2, over the specification's
  64,300 um2, so the outline of 1.1 is kept.

## Build and test

The project needs the installed `signoff` command (the sign-off), Yosys, OpenROAD, Verilator and
the ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and can be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make test` | the test command, three parts side by side with a log each in `build/gnss_baseband/test/`: the model tests, the SRAM and acquisition gate checks with their rejection cases and the chip bench from random power-up states; `signoff run signoff/gnss_baseband.toml --only lock,design,bench,mutants,coverage` on 7 cores; and the flow through global placement, `signoff run --early` on the placed database and the floorplan check with its rejection case |
| `make place` | synthesis through detailed placement, one database per stage in `build/gnss_baseband/` |
| `make cts`, `make route`, `make gds`, `make handoff` | clock trees, scan stitching on the built trees and repairs; global and detailed routing; fill, final database and GDS; the hand-off views (GDS, netlist, LEF abstract, late and early Liberty per mode and corner, SPEF at SS, TT and FF, SDC per mode and corner) |
| `make handoff-check`, `make handoff-check-reject` | reads the LEF and each mode's models back as the chip reads them, for func and shift at SS and FF, and fails on a port whose model reads more than 2.0 ps better than the routed block; and its rejection cases |
| `make eco` | timing ECO on the routed database (stage 16): slew, setup and hold repair on extracted parasitics, then routing of the changed nets only, each attempt in a session of its own; in `make signoff`, followed by the slew ECO (stage 17, `flow/vt_swap.tcl`), which moves drivers of pins near the slew limit to SLVT |
| `make signoff` | everything through GDS and the hand-off views, then `signoff run signoff/gnss_baseband.toml` in both modes and every corner on a pool of all cores (`SIGNOFF_POOL`), then the own checks: the floorplan check, the read-back and the measurements, each with its rejection case |
| `make measure`, `make measure-reject` | clock skew and insertion per domain and corner, hold-buffer share, threshold shares, utilization, the four-state check, the scan shift simulation and the proof of the shift-mode hold exceptions, and their rejection cases |
| `make early` | `signoff run --early` on the detailed-placement database |
| `make synth-odb` | links the synthesized netlist into `final.odb`, so sign-off's logic checks (`--only rtl`) can judge a synthesis before any layout; `make final` overwrites it |
| `make picture` | draws the layout picture of a stage's database |
| `make layout-picture` | draws `LAYOUT_ODB` (default `final.odb`) with the macros named, the standard cells coloured by unit and the upper levels of the core_clk tree, into `LAYOUT_PNG` (default `build/gnss_baseband/layout.png`); `LAYOUT_RUN` names the run in the title |
| `make gate-check`, `make gate-check-reject` | a Verilator bench of both SRAM wrappers under random accesses with the wrappers' own gate checks, and the checks stopping a delayed enable, an enable tied high and a write gate on the read enable |
| `make acq-gate-check`, `make acq-gate-reject` | random searches, aborts and report stalls through the gated acquisition in lockstep with its ungated copy, with a share of L1C and B1C searches near code ends, insertions and sequence wraps (`ACQ_LANES` from the environment, 4 by default), each search held to 1,024 pass cycles a lane set; and the lockstep check stopping a late enable and an early close |
| `make bench-random-start` | the chip bench with the RTL's own checks, runs `errors` and `reset_core` from three random power-up states |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops and layers of a placed database |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |

`.ci/run` installs what it uses and runs `make test` in an empty build folder.

## Hand-off views

`make handoff` writes the views of the routed block from `final.odb`. The GDS and the netlist
are `final.gds` and `final.v` in `build/gnss_baseband/`, and the others are in `handoff/` beside them.

| File | Contents |
|---|---|
| `final.gds` | layout, with the 9 `fakeram_256x128` and 3 `fakeregfile_128x64` as empty cells |
| `final.v` | netlist without fill, decap and tap cells |
| `gnss_baseband.lef` | outline, 135 signal pins, VDD and VSS on M9, obstructions per layer |
| `gnss_baseband_slow.lib`, `_typical.lib`, `_fast.lib` and their `_early.lib` | func timing models at SS, TT and FF, late and early |
| `gnss_baseband_shift_slow.lib`, `_shift_fast.lib` and their `_early.lib` | shift timing models at SS and FF, late and early |
| `gnss_baseband_slow.spef`, `_typical.spef`, `_fast.spef` | extracted parasitics |
| `gnss_baseband_func.sdc`, `_func_typical.sdc`, `_func_fast.sdc`, `_shift.sdc`, `_shift_fast.sdc` | constraints at the ports, one file per mode and corner |

- The SRAMs have no layout in the kit, so the GDS keeps each as an empty cell named after its
  master and placed as in the DEF. The chip merges the memory layouts at its own stream-out.
  Sign-off here takes them as black boxes.
- `flow/abstract.py` writes the abstract: M1 to M7 blocked whole, M8 only at the block's 20
  straps and V8 at its 280 via arrays, and nothing on M9 besides the pins, so the chip can route
  M8 and M9 between the straps.
- The chip reads both models of a mode and corner (`read_liberty -max` the late one, `-min` the
  early one) with the port constraints of the same mode and corner. The models carry the
  block's derates in their check arcs and clock-to-output tables, and the reset ports' check arcs
  come from a model written with ideal clocks. `doc/integration.rst` (*Timing models*) gives the
  method, and `runs/h01_handoff_views.rst` the causes of release 1.0's optimism and the fixes.

`make handoff-check` reads the technology LEF, the abstract and each mode's models back into
OpenROAD in a wrapper with the block's ports, for func and shift at SS and FF, and compares every
port's worst setup and hold slack with the routed block's, timed flat with the same parasitics and
constraints. It fails if a view cannot be read, if a port is missing from the LEF or a model, if a
pin lies on another layer or side, if a check is timed on one side only, or if a model reads more
than 2.0 ps better than the flat block (the tolerance is the largest port net's Elmore delay with
its load, derived in `doc/integration.rst`). `make handoff-check-reject` shows it failing on a LEF
without `fab_out_valid` and on models with 5 ps taken off `fab_in_valid`'s check arcs. Release
1.0's views fail the tolerance on 222 checks (up to 132.7 ps at `fab_rst_n` setup); the views
written again from R14's block read at most 0.7 ps better than flat (run H01).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `gnss_baseband` |
| `tb/` | top-level testbench, the SRAM and clock-gate models (locked), and the list of open items, `tb/pending` (locked list) |
| `model/` | bit-exact Python reference model and its tests |
| `tests/cases/` | bench cases generated by `model/make_cases.py` |
| `tests/checks/` | inputs of the own checks' rejection cases |
| `tests/gates/` | Verilator benches of the SRAM wrappers and of the gated acquisition |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis and OpenROAD stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs and records of the runs that decided something |
