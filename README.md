# gnss_baseband

`gnss_baseband` is the BOC(1,1) acquisition and tracking baseband of a GNSS receiver for the
1575.42 MHz band (Galileo E1, GPS L1C, BeiDou B1C), built in ASAP7 for 1.0 GHz at SS (0.63 V,
100 C). It takes 4-bit complex samples at 65.472 MHz, searches with partial correlations and a
32-point Doppler FFT over a five-period sample ring, tracks 48 time-shared channels with five
correlators each and an FLL-assisted PLL, and talks to the chip fabric in 32-bit packets. It is
one flat block with four clock domains (core, adc, fab, ref) and two modes (func, shift).

![Run R11, routed: SRAM macros outlined and named, standard cells coloured by unit, and the core_clk trunk from the root buffer under the north pin to the second tree level as routed](doc/images/routed_r11.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and packet specification is
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).
The integration notes for the chip are [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. The RTL was frozen at commit 6f5a3e9 and changed after that only
for the RTL check (`runs/rtl_check.rst`, 141,688 synthesized cells, 27,040 flip-flops, 132
clock gates). Run R11 (`runs/r11_clock_tree.rst`) is the first layout of it and the first with
the scripted clock tree of the plan: leaf buffers and cloned clock gates one stage above every
register, a four-way top tree of equal depth in SLVT, balanced by delay buffers. It started `make
signoff` in a worktree of commit 9c83710 with an empty build folder and finished it at commit
9e9f8ee, after a fix to the fill list before detailed routing. Detailed routing ended with
no violation after nine iterations. Sign-off's setup miss fell from R10's -41.5 ps on 80
endpoints to -1.2 ps on one, hold is met at SS, TT and FF in both modes, and the clock-pin slew
at TT passes. Eight pins on the test_mode tree stay over the slew limit. Sign-off's verdict was SIGNOFF FAIL:
24 checks pass, RTL check, DRC, LVS, equivalence, gate-level simulation, power and IR drop among them, and slack and
electrical stand open. The two failed checks are clocks, which passes on the design but still had
R10's row in the pending list, and record, which compares with R10's recorded figures. The
pending list is renewed from R11 for the next run.

`ACQ_LANES` is 4: the first synthesis at 8 lanes gave 226,254 cells against a planned 50,000,
so the smallest allowed value is the nearest (run R01). The block then has 12 macros.

The block is flat, so sign-off's timing is already flat timing; no separate flat-timing script
exists.

Known weaknesses, besides the pending list:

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
- The eleven bench runs take 2.93 ms of simulated time, 29 s together on a loaded 15-core
  machine. The two ring fills of the workload at the fastest allowed sample rate are 1.48 ms of
  it and cannot shrink while the search at a new centre rate has to skip four complete periods
  of the old setting. CI runs the mutants and coverage too, side by side with the flow to global
  placement. `.ci/run` in a clean clone of commit c775a31 with an empty build folder took 743 s
  (12.4 minutes, aim 20), with the function checks on 7 cores and the flow on 8 threads. The
  function checks were its longest part at 739 s, and the flow part took 587 s.
- Sign-off's power and IR drop take their activity from the run `test=power`, which keeps every
  clock at its signed-off period and tracks 48 channels while the ring is written. No search
  runs in its window (a snapshot needs 8 ms at the signed-off sample period), so the figure
  leaves out the FFT, power unit and detector activity of a search.
- Loop lock after pull-in is not shown in bench time; the pull-in trajectory is checked against
  the model dump by dump.
- The timing ECO stage (`make eco`, `flow/eco.tcl`) is not part of `make signoff`. On R11's
  routed block it added 74 buffers, rerouted only 144 nets with no violation and closed R11's
  one setup miss (`runs/e03_eco_r11.rst`). On R12's it repaired slew only (timing was met
  before it), but its router stopped with DRT-1231 on an untouched scan-enable net that it had
  ripped up, and the second attempt in the same session ended with 712 violations
  (`runs/r12_closure.rst`). Each attempt now runs in a session of its own from the database
  written before routing; see the run record for whether that has routed clean.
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
  R11's routed netlist, with 158 of 85,608 compare points resting on random cycles.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `core_clk`, SS, 5% OCV, 3% uncertainty | slack >= 0 | -1.2 ps on 1 of 56,687 endpoints (`u_acquisition.u_code` chunk data), extracted | R11 |
| Setup, `fab_clk`, `adc_clk`, `ref_clk` | slack >= 0 | met at every corner (sign-off's `slack`) | R11 |
| Setup, shift | slack >= 0 | +4,373 ps at SS | R11 |
| Hold at SS, TT and FF, both modes | slack >= 0 | met at every corner in both modes (worst +27.4 ps) | R11 |
| Clock skew per domain (own script, extracted) | 80 ps | SS: core 61.1, adc 15.5, fab 24.4, ref 9.7 ps; core 47.2 at TT and 40.4 at FF | R11 |
| Insertion delay per domain | 350 ps | SS: core 239 to 300, adc 103 to 119, fab 115 to 140, ref 70 to 80 ps (the run's script still held adc to the plan's earlier 100 ps, since restated) | R11 |
| SRAM clock lead | restated from R11: no lag, at most 80 ps lead (was 40 to 80 ps) | 23.7 ps mean at SS, 11.6 to 30.1 ps; hold met on every SRAM input | R11 |
| Clock pin slew at TT (sign-off) | 60 ps | 41.3 ps worst over 27,046 pins | R11 |
| Slew, capacitance (sign-off) | Liberty's 320 ps | 8 pins over at every corner, all on the test_mode tree (worst 701 ps at SS); capacitance met | R11 |
| Hold buffers, share of standard-cell area | under 10% | 11.25% (28,123 cells: scan links 10.44%, functional 0.50%, SRAM inputs 0.22%, ports 0.09%) from the 35 ps hold margin; the margin is now 15 ps, not yet run | R11 |
| SLVT share of cells | at most 35% | 1.92% of cells, 2.95% of cell area (the clock tree); RVT 66.7%, LVT 31.4% | R11 |
| Starting utilization | 56% | 56.0% at floorplan, 63.1% routed (25,641 um2 of cells and 13,483 um2 of macros in a 61,975 um2 core) | R11 |
| Outline | rectangle, 1.5:1; die at most 64,300 um2 | core 304.8 x 203.3 um, die 309.2 x 207.6 um (64,189 um2) | R11 (`goals`) |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply mesh to M9; global route without overflow (24.8%), detailed route without violation after nine iterations; sign-off routing, DRC and LVS pass | R11 |
| Static IR drop per rail | 3% | VDD 1.93%, VSS 1.89%, fed at the M9 block pins, with the macro powers of the specification | R11 |
| Power | figure only | 107.4 mW at TT over the `test=power` window; with a search running, R10's estimate is 111.1 mW (`runs/power_search.rst`) | R11, `test=power` |
| `bench_acq_cycles_per_period` | at most 256 | 256 | bench, `test=workload` |
| `bench_track_load_pct` | at most 79.0 | 78.56 | bench, `test=workload` |
| Size | about 50,000 placed cells, synthesized at most 150,000 without buffers and ties | 141,676 synthesized, 130,755 without buffers and ties | R11 (`size`) |
| Bench | every run passes, under 40 s | 11 of 11 | R11 (`bench`) |
| Coverage | 90% of lines and branches | 97.71% of lines, 96.21% of branches | R11 (`coverage`) |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 17 of 20 | R11 (`mutants`) |
| Gate-level bench | every run passes on both netlists | 11 of 11 runs on the synthesized and the final netlist, from three random starts and all ones | R11 (`gatesim`) |
| Four-state outputs after each reset | none unknown | passes (Yosys netlist of the RTL in Icarus) | R11, `make xcheck` |
| Scan shift | every chain shifts | 8 of 8 chains (3,370 and 3,371 flops) return every bit with its polarity after exactly their length, on the routed netlist with 50 ps flop outputs and no wire delays | R11, `make scan-shift` |
| Shift-mode hold exceptions | proof or assertion | proved on the chains: 1,128 cut links inside one domain, none into a scan input | R11, `make check-exceptions` |

Each row names the run of its figure. R11 is commit 9e9f8ee (RTL check fixes after the freeze at
6f5a3e9); R10 is commit ff35382. The own clock figures of R11 read sign-off's extracted
parasitics; R10's read placement estimates.

## Build and test

The project needs the installed `signoff` command (the sign-off), Yosys, OpenROAD, Verilator and
the ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and can be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make test` | the test command, three parts side by side with a log each in `build/gnss_baseband/test/`: the model tests; `signoff run signoff/gnss_baseband.toml --only lock,design,bench,mutants,coverage` on 7 cores; the flow through global placement, `signoff run --early` on the placed database and the floorplan check with its rejection case |
| `make place` | synthesis through detailed placement, one database per stage in `build/gnss_baseband/` |
| `make cts`, `make route`, `make gds`, `make handoff` | clock trees, scan stitching on the built trees and repairs; global and detailed routing; fill, final database and GDS; the hand-off views (GDS, netlist, LEF abstract, Liberty and SPEF at SS, TT and FF, SDC per mode) |
| `make handoff-check`, `make handoff-check-reject` | reads the LEF, the SS model and the functional SDC back as the chip reads them and compares every port's slacks with the routed block's at SS; and its rejection case |
| `make eco` | timing ECO on the routed database (stage 16): slew, setup and hold repair on extracted parasitics, then routing of the changed nets only, each attempt in a session of its own; not part of `make signoff` (`make final ROUTED_STAGE=16_eco` takes it) |
| `make signoff` | everything through GDS and the views, then `signoff run` in both modes and every corner, the floorplan check and the own measurements, each with its rejection case |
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
are `final.gds` and `final.v` in `build/gnss_baseband/`, and the others are in
`build/gnss_baseband/handoff/`.

| File | Contents |
|---|---|
| `final.gds` | layout, with the 9 `fakeram_256x128` and 3 `fakeregfile_128x64` as empty cells |
| `final.v` | netlist without fill, decap and tap cells |
| `gnss_baseband.lef` | outline, 135 signal pins, VDD and VSS on M9, obstructions per layer |
| `gnss_baseband_slow.lib`, `_typical.lib`, `_fast.lib` | timing models at SS, TT and FF |
| `gnss_baseband_slow.spef`, `_typical.spef`, `_fast.spef` | extracted parasitics |
| `gnss_baseband_func.sdc`, `_shift.sdc` | constraints at the ports, one file per mode |

- The SRAMs have no layout in the kit, so the GDS keeps each as an empty cell named after its
  master and placed as in the DEF. The chip merges the memory layouts at its own stream-out by
  reading their GDS into the same layout, where the cells of the same name take the memory's
  shapes; its DRC and LVS then see them. Sign-off here takes them as black boxes.
- `flow/abstract.py` writes the abstract, because OpenROAD's `write_abstract_lef
  -bloat_occupied_layers` blocks every layer that holds a shape over the whole block, M8 and M9
  over the supply pins included. The abstract has the pins (R10: 70 east and 10 west on M4, 37
  north and 18 south on M5), VDD and VSS as their 14 M9 straps each, M1 to M7 blocked whole, M8
  blocked only at the block's 20 straps and V8 at its 280 via arrays, and nothing on M9 besides
  the pins. The chip can therefore route M8 and M9 between the straps.
- Each corner's model is written in an OpenROAD session with only that corner's libraries (the
  SRAMs keep their typical view), from `func.sdc` without `set_driving_cell` and `set_load`.
  write_timing_model sets the port loads aside, but a net keeps the load that it was first timed
  with, so the R10 model written with `set_load` counted the 10 fF twice and was 93 ps slow on
  `fab_out_valid`. OpenSTA also sets the derates aside, so the models carry none. The func
  constraints hold `scan_en`, `scan_in` and `test_mode` at 0, so the models have no arcs from
  these ports: the shift SDC reads on them, but no scan input is timed. Shift at the chip needs a
  model written from `shift.sdc`, which the flow does not write yet.
- The kit has one set of extraction rules, so the three SPEF files hold the same extraction. For
  R10 the slow one equals sign-off's `parasitics/SS.spef` except for its date line.
- A mode's SDC keeps the clocks, uncertainties, case analysis, drivers, loads, derates and the
  exceptions on ports. A port delay that counts from the mean register arrival
  (`at_mean_arrival`) becomes a delay from the clock port with the reference register's arrival
  at SS added (R10, `fab_clk`: 116.6 ps early, 140.3 ps late). The fast model's `fab_clk` tree
  is 66 to 80 ps, so at FF these delays put the fabric inputs 40 to 50 ps later than they are,
  which is optimistic for a chip that times their hold at FF with this SDC.

`make handoff-check` reads the technology LEF, the abstract and the slow model into OpenROAD,
places the block in a wrapper with the same ports and reads `gnss_baseband_func.sdc` on the
wrapper. It compares every port's worst setup and hold slack with the routed block's, timed flat
from `final.odb`, the slow SPEF and `constraints/func.sdc`, and writes
`build/gnss_baseband/reports/handoff_check.txt`. It fails if a view cannot be read, if a port of
the block is missing from the LEF or the model, if a pin lies on another layer or side, or if a
check is timed on one side only. `make handoff-check-reject` shows it failing on a copy of the LEF
without `fab_out_valid`. On R10's views (worst bit of each bus, in ps; the clock ports, the
ports that the func mode holds constant, the `scan_out` outputs and the reset ports' hold are
untimed on both sides):

| Port | Check | Model | Flat | Model - flat |
|---|---|---|---|---|
| `adc_data[*]` | setup / hold | 7,312.5 / 153.9 | 7,304.7 / 141.6 | 7.8 / 12.3 |
| `fab_in_data[*]` | setup / hold | 851.8 / 109.5 | 840.1 / 93.0 | 11.7 / 16.5 |
| `fab_in_valid` | setup / hold | 836.4 / 131.0 | 823.9 / 113.4 | 12.5 / 17.6 |
| `fab_out_ready` | setup / hold | 576.8 / 66.4 | 550.8 / 51.4 | 26.0 / 15.0 |
| `fab_in_ready` | setup / hold | 384.0 / 500.6 | 376.3 / 482.1 | 7.7 / 18.5 |
| `fab_out_valid` | setup / hold | 339.8 / 529.3 | 332.2 / 500.2 | 7.6 / 29.1 |
| `fab_out_data[*]` | setup / hold | 289.8 / 561.6 | 281.8 / 536.3 | 8.0 / 25.3 |
| `time_epoch` | setup / hold | 21,707.8 / 529.0 | 21,700.3 / 505.7 | 7.5 / 23.3 |
| `time_mark[*]` | setup / hold | 21,636.2 / 538.4 | 21,628.6 / 512.7 | 7.6 / 25.7 |
| `core_rst_n` | setup | 845.2 | 720.3 | 124.9 |
| `fab_rst_n` | setup | 1,052.9 | 918.8 | 134.1 |
| `ref_rst_n` | setup | 1,024.9 | 912.2 | 112.7 |
| `adc_rst_n` | setup | 1,022.2 | 836.4 | 185.8 |

The model is optimistic on every port. The reset ports' bound of one core period counts without
the clock latency inside the block (`set_max_delay -ignore_clock_latency`), and a model's setup
arc always takes that latency off, so these ports read 113 to 186 ps better. On the other ports
the 8 to 29 ps come from the derates that the models lack inside the block, and at the outputs'
hold also from the single clock-to-output table of OpenSTA's models, which holds the late delay.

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and records of the runs that decided something |
