# gnss_baseband

`gnss_baseband` is the BOC(1,1) acquisition and tracking baseband of a GNSS receiver for the
1575.42 MHz band (Galileo E1, GPS L1C, BeiDou B1C), built in ASAP7 for 1.0 GHz at SS (0.63 V,
100 C). It takes 4-bit complex samples at 65.472 MHz, searches with partial correlations and a
32-point Doppler FFT over a five-period sample ring, tracks 48 time-shared channels with five
correlators each and an FLL-assisted PLL, and talks to the chip fabric in 32-bit packets. It is
one flat block with four clock domains (core, adc, fab, ref) and two modes (func, shift).

![Run R14 (release 1.0), routed: SRAM macros outlined and named, standard cells coloured by unit, and the core_clk trunk from the root buffer under the north pin to the second tree level as routed](doc/images/routed_r14.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and packet specification is
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).
The integration notes for the chip are [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.1** is commit ef02f7a: release 1.0 with ECO 1 (error code 7, bad value;
`doc/interface.rst`, *Error codes*) and the fixes of the review of 1.0 to the hand-off views and
the search power estimate. The block is **signed off** there: run R17 (`runs/r17_release.rst`),
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone of that commit with an empty
build folder, rebuilt 1.0's `final.odb` byte for byte and ECO 1 on it, and gave SIGNOFF PASS for
both configurations under the release bars, in both modes and at every corner: 1.0's with 29
checks, the ECO's with 30 (equivalence with the patched synthesis, the RTL check against the
patched RTL, frozen and the record check among them). Every own check of both parts passed with
its rejection case, the hand-off read-back included (most optimistic port 0.7 ps against 2.0 ps).
The run took 4 h 44 min (17,033 s) on a machine that ran nothing else but a logger of its memory and load. The two release runs
before it, R15 (`runs/r15_release.rst`, commit a1be3f7) and R16 (`runs/r16_release.rst`, commit
2b02759), failed sign-off's RTL check alone, whose register search ends after a fixed 30 minutes
and waited for cores in pools held by the other checks' runs; `make signoff` now runs the two
sign-offs one after the other, each with a pool of all the machine's cores. What 1.1 holds, from
the runs that built it before R17 (run E06 ran everything after 1.0's GDS as `make signoff` on a
copy of run R14's stages):

- ECO 1 (run E06, `runs/e06_eco1.rst`, the third attempt at its targets) changes 49 register
  inputs. The net `tb_config_valid` between the command parser and the time base is driven anew
  in place, which mends the 34 time base inputs, and `search_start` takes one gate beside its
  register; the other 14 parser inputs take new cones. It adds 319 cells (265 from the patched
  netlist and 54 buffers that keep new loads off released nets), removes 73, moves no start cell,
  and reroutes 777 nets (sign-off's frozen figure) with no violation. All of the plan's ECO
  targets are met. Setup and hold are met at every corner in both modes (SS setup +11.6 ps, hold
  +8.2 ps at FF in shift). Its own configuration gave SIGNOFF PASS with 29 checks, frozen and
  equivalence with the patched synthesis among them, in a `--record` run, and every own check
  passed with its rejection case, the read-back included (most optimistic port 0.7 ps against
  2.0 ps). Release 1.0's configuration gave SIGNOFF PASS with 28 checks in the same run.
- The first complete ECO, run E05 (`runs/e05_eco1.rst`), built every changed input's cone anew
  and missed two targets: 483 cells added and 1,224 nets rerouted.
- The hand-off views now read no better than the flat block by more than 2.0 ps at any port, in
  func and shift at SS and FF, and shift-mode models exist (run H01, `runs/h01_handoff_views.rst`);
  release 1.0's views fail that rule on 222 checks.
- The 3.5% drop that the project's own solve once read beside the timer was PSM counting each
  instance's power twice; the estimate now guards against it (`runs/power_search.rst`).

The picture above is R14's; the ECO's 319 cells, 0.2% of the placed cells, cannot be told apart
at its scale.

**Release 1.0** is commit 9954b39. The block is **signed off** there: run R14,
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone of that commit with an empty
build folder, gave SIGNOFF PASS under the release bars, with 29 checks passing in both modes and
at every corner (the lock check among them, against the specification's locked limits), and every own
check of `make signoff` passed (`runs/r14_release.rst`). The run took 3 h 30 min (12,594 s) on
8 threads, with the machine running nothing else but the drawing of the layout picture. The RTL was frozen at commit 6f5a3e9 and changed after that only for
sign-off's RTL check (`runs/rtl_check.rst`, 141,676 synthesized cells, 27,040 flip-flops, 132
clock gates).

R14 is the first run whose routed stage is the timing ECO (`16_eco`) followed by the slew ECO
(`17_vt_swap`). Its global and detailed routes are byte for byte those of run R12. The timing
ECO added 80 buffers on 47 nets for slew (timing was met before it), routed the 131 nets of the
changed cells and one scan-enable net cleared after a DRT-1231 stop again, and kept every other
wire; the slew ECO then found no pin within 5% of the limit. Before R14, run R12b signed off
R12's detailed route with the slew ECO alone (`runs/r12_closure.rst`).

Since R11, the tree repair's hold margin is 15 ps (hold cells 11.25% to 4.36% of cell area),
setup repair keeps 5 ps (R11's -1.2 ps setup endpoint is gone), and the test_mode net has a
repeater chain per load group (R11's 701 ps slew on its eight loads is gone).

`ACQ_LANES` is 4: the first synthesis at 8 lanes gave 226,254 cells against a planned 50,000,
so the smallest allowed value is the nearest (run R01). The block then has 12 macros.

The block is flat, so sign-off's timing is already flat timing; no separate flat-timing script
exists.

Known weaknesses, besides the pending list:

- Sign-off's RTL check pairs renamed registers by a search that ends after a fixed 30 minutes
  and waits for a core of its run's pool for each solver call. It failed both configurations in
  R16 with pools of 5 and 8 cores held by the other checks, and passed both in R17, 39 and 40
  minutes into sign-offs of their own on pools of 15; its margin against the search time is not
  measured, so a slower or busier machine can fail it again. The release run takes 4 h 44 min
  (R17), which leaves little of a six-hour window for a second attempt.
- Four mutants survive the bench (`signoff --only mutants`, 29 of 30 and 17 of 20 caught on the
  frozen RTL), and none of them can change a port:
  - `second_older` inverted in the sample buffer. Both buffers are full only if a block
    completes while the other waits untaken, but an idle engine takes a waiting block at the
    next slot end and a busy one takes it two slots before it releases its own. The coverage
    run never reaches that select.
  - The fab side's far-close synchroniser stuck at 1, which resets the fab-side pointers as
    soon as that side closes. This differs only in a fab reset, and there the core side closes
    by its 3rd core edge, at least one core cycle before the reset pointer can pass the core's
    pointer synchroniser at the 1 ns and 2 ns clock periods.
  - `configure` stuck at 1 for `first_offset` in the code generator. Its inputs are registers
    of the search control that change only when a search starts, so it is reloaded with the
    value it already holds.
  - `m_valid` stuck at 1 in the tracking datapath. The correlators then also run after the
    last slot of a block, but the write-back and the dump capture have taken that slot's
    values before the first extra update, as they must before a following slot, and every
    slot starts from a load.
- Release 1.0's eleven bench runs take 2.93 ms of simulated time, 29 s together on a loaded 15-core
  machine. The two ring fills of the workload at the fastest allowed sample rate are 1.48 ms of
  it and cannot shrink while the search at a new centre rate has to skip four complete periods
  of the old setting. CI runs the mutants and coverage too, side by side with the flow to global
  placement, and ECO 1's patched model and bench. `.ci/run` in a clean clone of commit f79e0fc
  with an empty build folder and an empty HOME took 631 s (10.5 minutes) with its four parts
  passing: the function checks 628 s, the flow 389 s and ECO 1's part 254 s, side by side, while
  the search power estimate ran on the same machine for its first six minutes. The patched bench
  on release 1.0's RTL (`make eco1-bench-release10`, 245 s) left `make test` at that commit; with
  it, a clean clone of c180825 had taken 1,434 s.
- Sign-off's power and IR drop take their activity from the run `test=power`, which keeps every
  clock at its signed-off period and tracks 48 channels while the ring is written. No search
  runs in its window (a snapshot needs 8 ms at the signed-off sample period), so the figure
  leaves out the FFT, power unit and detector activity of a search.
- Loop lock after pull-in is not shown in bench time; the pull-in trajectory is checked against
  the model dump by dump.
- The timing ECO stage (`make eco`, `flow/eco.tcl`) has been exercised on two routed blocks only
  (R11 and R12, whose detailed route R14 repeats), and each time it had little to do: on R11
  one setup endpoint and slew, on R12 slew only (80 buffers on 47 nets). On R12 its first
  detailed-route attempt stopped with DRT-1231 on an untouched scan-enable net that it had
  ripped up; the second, in a session of its own with that net's wires removed, routed clean
  (`runs/e04_eco_r12.rst`, R14). A block with many misses has not been through it.
- Hold margin is thin: +8.5 ps at FF in shift mode and +9.6 ps in func mode (R14), and +8.2 ps
  in shift on ECO 1 (E06 and R17). The tree
  repair's 15 ps margin at placement estimates came to that after routing, and the timing ECO's
  5 ps hold margin found nothing to repair.
- The power and IR-drop estimate with a search running (`make power-search`) was repeated on
  R14 (116.82 mW, 1.921% on VDD and 1.879% on VSS) after the 3.5% that a solve beside the timer
  had read was traced to PSM counting each instance twice (`runs/power_search.rst`). On ECO 1's
  database (E06, `make eco1-power-search`) it reads the same to the second decimal.
- ECO 1's 14 command parser inputs other than `search_start` still take whole new cones from the
  patched netlist (about 250 of the 319 cells), since no single net of that netlist holds the
  rejection condition alone; the condition search found candidates for two of the 15 inputs and
  the solver proved one.
- ECO 1's detailed route stops once with DRT-1231 on `u_tracking.u_buffer.buffer_block[0][25]`'s
  scan-enable pin, which the patch does not touch, and routes clean in a second session with that
  net's wires removed (about 18 minutes lost; the same pin stopped R14's timing ECO and E04 and
  E05). The first attempt could remove that net's wires up front.
- `make signoff` ran 1.0's sign-off and the ECO's one after the other in run E06, because the
  recipe's shell ran the first in the foreground. The outer make was stopped 25 minutes into
  1.0's sign-off, the ECO's part was started by hand with the same command beside it, and the
  recipe now groups each part before sending it to the background. The fixed recipe then ran on
  the same stages: the two sign-offs side by side in 58 minutes, both SIGNOFF PASS with the record
  check passing.
- `flow/eco_cones.py` takes a sink as unchanged when it differs only in structure and either
  reads no command parser register or is proved equal by Z3. A change that reaches a sink
  through another unit's logic without reading a parser register would need the unit listed in
  `ECO1_UNITS`; sign-off's equivalence check is what proves the patch.
- The slew ECO times only SS, where R12's misses were. In R14 it changed nothing; in R12b it
  changed five cells to SLVT, and sign-off judged hold at TT and FF after it; the stage itself
  does not.
- The flow's Vt list from the floorplan on (`FLOW_VT_LIST`) is not exported to the stages, so a
  change of it does not change their stamps. Exporting it rebuilds every stage once.
- The shift SDC takes hold off the crossings. `make check-exceptions` proves on the stitched
  chains of each build that no path it cuts ends on a scan input or lockup latch and that the
  chain links it cuts stay in one domain, hold-checked in func. The proof leans on the stitch
  script's check that every scan flop's enable comes from `scan_en`.
- The scan shift simulation gives flop and latch outputs 50 ps and every other cell and wire no
  delay, so it shows chain order and polarity, not shift timing; sign-off's shift mode times the
  chains.
- DRC ran on 131 of the die's 651 windows, which sign-off draws; the others were not checked.
- Sign-off's RTL check failed on R10, whose synthesis joined array words and recoded state
  machines, and whose RTL held a copied register and constant register bits
  (`runs/rtl_check.rst`). Seven RTL registers that nothing reads stay without a partner. With those fixed the check passes on
  R11's, R12b's and R14's routed netlists.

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
| Power | figure only | 107.0 mW at TT over the `test=power` window; with a search running, 116.8 mW and 1.92% / 1.88% drop (estimate on R14, `runs/power_search.rst`; the same to the second decimal on E06's ECO database) | R17, `test=power` |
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

Each row names the run of its figure; the figures are those of ECO 1's database, release 1.1.
R17 is `make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a clean clone of commit ef02f7a with an
empty build folder (`runs/r17_release.rst`), and R14 the same of commit 9954b39
(`runs/r14_release.rst`, release 1.0, whose figures R17 repeats for 1.0's database). The own
clock figures read sign-off's extracted parasitics.

## Build and test

The project needs the installed `signoff` command (the sign-off), Yosys, OpenROAD, Verilator and
the ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and can be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make test` | the test command, four parts side by side with a log each in `build/gnss_baseband/test/`: the model tests; `signoff run signoff/gnss_baseband.toml --only lock,design,bench,mutants,coverage` on 7 cores; the flow through global placement, `signoff run --early` on the placed database and the floorplan check with its rejection case; and ECO 1's patched model tests and bench (`make test-eco1`) |
| `make place` | synthesis through detailed placement, one database per stage in `build/gnss_baseband/` |
| `make cts`, `make route`, `make gds`, `make handoff` | clock trees, scan stitching on the built trees and repairs; global and detailed routing; fill, final database and GDS; the hand-off views (GDS, netlist, LEF abstract, late and early Liberty per mode and corner, SPEF at SS, TT and FF, SDC per mode and corner) |
| `make handoff-check`, `make handoff-check-reject` | reads the LEF and each mode's models back as the chip reads them, for func and shift at SS and FF, and fails on a port whose model reads more than 2.0 ps better than the routed block; and its rejection cases |
| `make eco` | timing ECO on the routed database (stage 16): slew, setup and hold repair on extracted parasitics, then routing of the changed nets only, each attempt in a session of its own; in `make signoff`, followed by the slew ECO (stage 17, `flow/vt_swap.tcl`), which moves drivers of pins near the slew limit to SLVT |
| `make signoff` | release 1.1: release 1.0 through GDS with ECO 1's synthesis beside it, then 1.0's views beside ECO 1's build up to its routed database, then 1.0's sign-off (`signoff run` in both modes and every corner on a pool of all cores, `SIGNOFF_POOL`) beside ECO 1's final database, GDS and views, and then ECO 1's sign-off on a pool of all cores, read-back and measurements beside 1.0's own checks (the floorplan check, the read-back and the measurements, each with its rejection case); a log each in `build/gnss_baseband/logs/signoff_release10.log` and `signoff_eco1.log` |
| `make eco1-final`, `make eco1-handoff`, `make eco1-signoff`, `make eco1-power-search` | functional ECO 1 on release 1.0's `final.odb` (`eco/eco1.mk`): patched sources, synthesis, changed cones (`flow/eco_cones.py`), patch, repair and legalisation of the new logic (`flow/eco_apply.py`), routing of the touched nets (`flow/eco1_route.tcl`), then the final database and GDS, the views, and `signoff run signoff/gnss_baseband_eco1.toml` with the own checks, and the search power estimate, in `build/gnss_baseband/eco1/` |
| `make test-eco1` | the patched model tests and the patched bench (`make eco1-bench`) |
| `make eco1-bench-release10` | the patched bench on release 1.0's RTL, where `test=bad_values` alone must fail; not in `make test` (runs E05 and E06) |
| `make measure`, `make measure-reject` | clock skew and insertion per domain and corner, hold-buffer share, threshold shares, utilization, the four-state check, the scan shift simulation and the proof of the shift-mode hold exceptions, and their rejection cases |
| `make early` | `signoff run --early` on the detailed-placement database |
| `make synth-odb` | links the synthesized netlist into `final.odb`, so sign-off's logic checks (`--only rtl`) can judge a synthesis before any layout; `make final` overwrites it |
| `make picture` | draws the layout picture of a stage's database |
| `make layout-picture` | draws `LAYOUT_ODB` (default `final.odb`) with the macros named, the standard cells coloured by unit and the upper levels of the core_clk tree, into `LAYOUT_PNG` (default `build/gnss_baseband/layout.png`); `LAYOUT_RUN` names the run in the title |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops and layers of a placed database |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |

`.ci/run` installs what it uses and runs `make test` in an empty build folder.

## Hand-off views

`make handoff` writes the views of the routed block from `final.odb`. The GDS and the netlist
are `final.gds` and `final.v` in `build/gnss_baseband/` (the ECO's in
`build/gnss_baseband/eco1/`), and the others are in `handoff/` beside them.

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
| `tb/` | top-level testbench and the SRAM models |
| `model/` | bit-exact Python reference model and its tests |
| `tests/cases/` | bench cases generated by `model/make_cases.py`, and check inputs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis and OpenROAD stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations of release 1.0 and of ECO 1, locked limits and the pending list |
| `eco/` | ECO 1: the RTL, model and bench patch, its design descriptions and its make rules |
| `runs/` | table of runs and records of the runs that decided something |
