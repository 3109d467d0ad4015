# gnss_baseband

`gnss_baseband` is the BOC(1,1) acquisition and tracking baseband of a GNSS receiver for the
1575.42 MHz band (Galileo E1, GPS L1C, BeiDou B1C), built in ASAP7 for 1.0 GHz at SS (0.63 V,
100 C). It takes 4-bit complex samples at 65.472 MHz, searches with partial correlations and a
32-point Doppler FFT over a five-period sample ring, tracks 48 time-shared channels with five
correlators each and an FLL-assisted PLL, and talks to the chip fabric in 32-bit packets. It is
one flat block with four clock domains (core, adc, fab, ref) and two modes (func, shift).

![Run R23 (release 2.1), routed: SRAM macros outlined and named, standard cells coloured by unit, and the core_clk trunk from the root buffer under the north pin to the second tree level as routed](doc/images/routed_r23.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and packet specification is
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).
The integration notes for the chip are [doc/integration.rst](doc/integration.rst).

## Status

**Release 2.1** is main at the commit that records run R23 (RTL of 3181dd7): release 2.0 with the
mend of a SEARCH right behind ABORT_SEARCH, which could report cells of the aborted search. The
bench's `test=workload` checks 63 searches behind aborts against the model. Run R23
(`runs/r23_abort_mend.rst`) laid it out once from a clean clone and gave **SIGNOFF PASS** (27
checks, both modes, every corner; `lock` was not applicable in the clone and passed alone) with
every own check passing, under `--record`. It misses one target, the starting utilization (57.2%
against 56%, since at 56% the netlist would need a die over the specification's 64,300 um2). Two
attempts on 2.0's RTL, shorter word queues with a larger chip FIFO (R21) and area-oriented mapping
(R22), did not meet it (`runs/r21_utilization.rst`), so the miss stands open in `tb/pending` with
its cause, 2.1 is not signed off as a release, and its `--release` run has not been made. About
38.7 mW of the power saving is macro clock-pin energy, which rests on the typical-only SRAM models
and is an estimate.

**Release 2.0** is commit e99c133 (RTL of 9a196ca): release 1.1's function with ECO 1 folded into
the RTL, every SRAM clock pin gated by its access request, the acquisition's clock gated around
each search, and eight design faults mended. Run R20 (`runs/r20_design_faults.rst`) gave SIGNOFF
PASS under `--record` with the starting utilization at 57.0%; it had no `--release` run.

**Release 1.1** is commit ef02f7a, **signed off** by run R17 (`runs/r17_release.rst`) under
`--release`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `core_clk`, SS, 5% OCV, 3% uncertainty | slack >= 0 | +11.8 ps, extracted (2.0: +4.2 ps) | R23 |
| Setup, `fab_clk`, `adc_clk`, `ref_clk` | slack >= 0 | met at every corner (sign-off's `slack`) | R23 |
| Setup, shift | slack >= 0 | +3,672.7 ps at SS | R23 |
| Hold at SS, TT and FF, both modes | slack >= 0 | met at every corner in both modes, worst +6.5 ps at FF in both (a scan link into `u_tracking.u_config`) | R23 |
| Clock skew per domain (own script, extracted) | 80 ps | SS: core 57.3, adc 22.1, fab 16.6, ref 8.7 ps; core 40.3 at TT and 36.7 at FF | R23 |
| Insertion delay per domain | 350 ps | SS: core 248.3 to 305.6, adc 107.4 to 129.6, fab 98.4 to 115.0, ref 68.0 to 76.8 ps | R23 |
| SRAM clock lead | no lag, at most 80 ps lead | 26.5 ps mean at SS, 11.3 to 35.4 ps over 15 pins; hold met on every SRAM input | R23 |
| Clock pin slew at TT (sign-off) | 60 ps | 56.1 ps | R23 |
| Slew, capacitance (sign-off) | Liberty's limits | met at every corner in both modes (sign-off's `electrical`) | R23 |
| Hold buffers, share of standard-cell area | under 10% | 4.10% (9,844 cells: scan links 3.56%, functional 0.39%, ports 0.08%, SRAM inputs 0.07%) | R23 |
| SLVT share of cells | at most 35% | 2.14% of cells, 3.30% of cell area; RVT 61.7%, LVT 36.2% | R23 |
| Starting utilization | 56% | **57.2%, missed, open in `tb/pending`**: release 1.1's core is kept so that the die stays within 64,300 um2 (56% would need 65,654 um2); 61.5% routed. On 2.0's RTL, R21 (4-word queues, 56.54%) fails the acquisition bench at 8 and 12 lanes and R22 (area mapping) gives 56.94% | R23, R21, R22 |
| Outline | rectangle, 1.5:1; die at most 64,300 um2 | core 304.8 x 203.3 um, die 309.2 x 207.6 um (64,189 um2), as release 1.1 | R23 (`goals`) |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply mesh to M9; global route without overflow (24.6%), detailed route and the ECO's route without violation; sign-off routing, DRC and LVS pass | R23 |
| Static IR drop per rail | 3% | 0.71% on the worse rail | R23 |
| Power, `test=power` window at TT (sign-off) | at most 75.0 mW | 52.9 mW (1.1: 107.0) | R23 |
| Standard-cell power, the same less the macros | at most 43.0 mW | 33.6 mW (1.1: 49.1) | R23 |
| Power with a search running (own estimate) | figure only | 86.2 mW on R19 (1.0: 116.8 mW); not run on R20 or R23 | R19 |
| `bench_acq_cycles_per_period` | at most 256 | 256 | R23 |
| `bench_track_load_pct` | at most 79.0 | 78.55 | R23 |
| Size | about 50,000 placed cells, synthesized at most 150,000 without buffers and ties | 146,794 synthesized, 135,286 logic cells; 165,180 placed | R23 (`size`) |
| Bench | every run passes, under 40 s | 18 of 18 items; the runs take 77 s in all | R23 (`bench`) |
| Coverage | 90% of lines and branches | 98.32% of lines, 96.95% of branches | R23 (`coverage`) |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 17 of 20 | R23 (`mutants`) |
| Gate-level bench | every run passes on both netlists | 24 of 24 items | R23 (`gatesim`) |
| Four-state outputs after each reset | none unknown | passes after power-up and each reset (Yosys netlist of the RTL in Icarus) | R23 |
| Scan shift | every chain shifts | 8 of 8 chains (3,460 and 3,461 flops) | R20 |
| Shift-mode hold exceptions | proof or assertion | proved on the chains | R20 |

Each row names the run of its figure. R23 is `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a
clean clone with an empty build folder; the own clock figures read sign-off's extracted parasitics.

## Releases

| Release | Commit | Sign-off | What it holds |
|---|---|---|---|
| 2.1 | main | run R23, SIGNOFF PASS under `--record`; no `--release` run yet | 2.0 with the abort mend of the acquisition |
| 2.0 | e99c133 | run R20, SIGNOFF PASS under `--record`; no `--release` run | 1.1's function from the RTL, with SRAM and unit clock gates and eight design faults mended |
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
  rerouted 66 nets in one attempt with no such stop. In R20 and R23 it stopped once more, on other
  scan-enable pins (in R23 a transpose flop of the FFT), and the second attempt routed clean.
- Hold at FF is thin: +8.2 ps in shift and +9.6 ps in func on 1.1 (R17), +4.2 ps on 2.0 (R20),
  and +6.5 ps on 2.1 in both modes, a scan link from `u_tracking.u_config.stop_write[5]` into a
  chain input (R23). Setup at SS is +11.8 ps on 2.1 (+4.2 ps on 2.0). The paths were not traced
  further.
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
- The bench is slow: the twelve runs of release 2.1 took 77 s together in R23 (`workload` 50.6
  s), over the 40 s under which sign-off's gate-level and mutant runs stay quick. The
  acquisition's lockstep copy, the checks of the design faults mended in 2.0 and the 63 aborts,
  each with a search behind it, add to it, and the gate-level workload on the routed netlist takes about 30
  minutes a run.
- An enable that is stuck high changes no port, so a mutant of a gate enable can only be caught
  by the gate checks, and a gate open too long is a power loss that no check bounds.
- The acquisition gate's enable takes reset through its register, so a reset that finds the gate
  closed reaches the gated registers one edge late (a core reset lasts at least 615 cycles).
- The acquisition's word queues (six words a stream) and chip FIFO (192 chips) were sized by
  random searches near code ends, insertions and sequence wraps, not by a derived bound. With 160
  chips one search at 12 lanes still ran dry (B1C w 8571 p 16 c0 4070, 3 lane sets); with 192,
  seed 1 (300 searches) ran clean at 4, 8 and 12 lanes, and six more runs of 400 at 8 and 12.
  Queues of 3 to 5 words, with FIFOs of up to 248 chips, each ran dry at 12 lanes (run R21).
- The epoch sweep of `test=epoch_aligned` places its epochs 26 ns after a block's last sample at
  the adc pins so that 16 of them step through the block take cycle; a large change of the
  crossing delays could make it miss that cycle and pass without testing it.
- The main bench does not show the drain dropping the unsent record of a channel stopped in the
  next measurement block; the bench cannot tell from the ports in which block a STOP applies.
- A core reset whose clearing edge falls in the setup window of the ref edge that samples the held
  divider cannot be shown in RTL simulation. The held divider is reset only with the
  crossing's pointers, two core cycles or more after the last ref edge that can sample it.
- The netlist of 2.1 fills release 1.1's core to 57.2% at floorplan, against the
  specification's starting utilization of 56%. At 56% it would need a die of 65,654 um2, over the
  specification's 64,300 um2, so the outline of 1.1 is kept. The die holds at most 21,284 um2 of
  cells at 56%. 2.0's mends took 672 um2 against 107 of room, 410 of it in the acquisition's two
  extra queue words a stream, which R21 showed the code window needs (`runs/r21_utilization.rst`).
  Synthesis gives 2.1 another 137 um2, 142 of it in the acquisition, more than its abort mend
  accounts for; the unchanged loop filter moved by -5.6 um2 between the same two runs (R23).
- The searches behind aborts are checked against the model in the chip bench at 4 lanes only,
  on one snapshot and one pair of searches. At 8 and 12 lanes only the acquisition gate bench
  aborts searches, and it compares the gated copy with the ungated one and fails on a sweep with
  no search active, without checking results.
- Mutant 107 of sign-off's control set (`cells_valid` set instead of cleared in reset and on a
  discard) survives. By reading the RTL we find that it cannot reach a port: the detector clears
  its compare tree on the discard, and the one cell that the mutant lets through after it is
  cleared by the next `begin_search` before any result is formed. No test was written for it.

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
| `make acq-gate-check`, `make acq-gate-reject` | random searches, aborts and report stalls through the gated acquisition in lockstep with its ungated copy, with a share of L1C and B1C searches near code ends, insertions and sequence wraps (`ACQ_LANES` from the environment, 4 by default), each search held to 1,024 pass cycles a lane set and no sweep running without a search; and the lockstep check stopping a late enable and an early close |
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
| `tb/` | top-level testbench, the SRAM and clock-gate models (locked), and the list of open items, `tb/pending` (its locked list allows any row; it holds the starting utilization) |
| `model/` | bit-exact Python reference model and its tests |
| `tests/cases/` | bench cases generated by `model/make_cases.py` |
| `tests/checks/` | inputs of the own checks' rejection cases |
| `tests/gates/` | Verilator benches of the SRAM wrappers and of the gated acquisition |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis and OpenROAD stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs and records of the runs that decided something |
| `eco/` | functional ECO 1's scripts, patch and configuration, which release 2.0 no longer needs; they run at commit ef02f7a (release 1.1), not on main, and are outside the build and CI (`eco/README.rst`) |
