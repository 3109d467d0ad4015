# gnss_baseband

`gnss_baseband` is the BOC(1,1) acquisition and tracking baseband of a GNSS receiver for the
1575.42 MHz band (Galileo E1, GPS L1C, BeiDou B1C), built in ASAP7 for 1.0 GHz at SS (0.63 V,
100 C). It takes 4-bit complex samples at 65.472 MHz, searches with partial correlations and a
32-point Doppler FFT over a five-period sample ring, tracks 48 time-shared channels with five
correlators each and an FLL-assisted PLL, and talks to the chip fabric in 32-bit packets. It is
one flat block with four clock domains (core, adc, fab, ref) and two modes (func, shift).

![Placed layout of run R05: macro row on the south edge, power and channel-state macros on the north edge, M9 supply pins in orange](doc/images/placed_r05.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and packet specification is
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The RTL, the reference model, the testbench and the flow
through detailed placement exist at full size; clock trees, routing, GDS and the full sign-off
run do not yet. `signoff run signoff/gnss_baseband.toml --only lock,design,bench,mutants` passes
with all ten bench runs and the mutant bars. Placed timing at SS misses the 1 ns clock by 0.7 ps
on one endpoint with ideal clocks (run R05), and the synthesized netlist is over its size
ceiling. Every miss stands in `signoff/pending`. The placed figures below come from commit
0452ce3 (run R05 in `runs/`), the bench and mutant figures from commit ec9f2e1.

`ACQ_LANES` is 4: the first synthesis at 8 lanes gave 226,254 cells against a planned 50,000,
so the smallest allowed value is the nearest (run R01). The block then has 12 macros.

Known weaknesses, besides the pending list:

- Four mutants survive the bench (`signoff --only mutants`, 29 of 30 and 17 of 20 caught), and
  none of them can change a port:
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
- The ten bench runs take 2.46 ms of simulated time, 21 to 26 s together on a shared 15-core
  machine (32.6 s and 3.05 ms before, same machine). The two ring fills of the workload at the
  fastest allowed sample rate are 1.48 ms of it and cannot shrink while the search at a new
  centre rate has to skip four complete periods of the old setting. The mutants check takes
  16 to 19 minutes on 5 cores of that machine. CI took close to an hour (synthesis 10 minutes,
  mutants 28), over its 20-minute aim, and has not been timed again.
- Loop lock after pull-in is not shown in bench time; the pull-in trajectory is checked against
  the model dump by dump.
- No trial global route has finished: before the clock tree `core_clk` and `scan_en` are
  single nets of 19,019 and 27,333 pins.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `core_clk`, SS, 5% OCV, 3% uncertainty | slack >= 0 (placed: >= -50 ps) | -0.7 ps on one endpoint, TNS -0.7 ps, after detailed placement with ideal clocks | R05 |
| Setup, `fab_clk`, `adc_clk`, `ref_clk` | slack >= 0 | +511, +810, +544 ps | R05 |
| Hold at SS, FF and TT, both modes | slack >= 0 | not run: no clock tree yet | |
| Clock skew per domain | 80 ps | not run | |
| Insertion delay per domain | 350 ps | not run | |
| Hold buffers, share of standard-cell area | under 10% | not run | |
| SLVT share of cells | at most 35% | 0% (LVT and RVT only) | R05 |
| Starting utilization | 56% | 56.0% at floorplan, 57% after repair | R05 |
| Outline | rectangle, 1.5:1 | core 315.0 x 210.1 um, die 319.3 x 214.4 um | R05 |
| Routing layers | signals M1 to M7, M8 and M9 power | signals limited to M2 to M7 in the flow, supply mesh to M9; not routed yet | R05 |
| Static IR drop per rail | 3% | not run | |
| `bench_acq_cycles_per_period` | at most 256 | 256 | bench, `test=workload` |
| `bench_track_load_pct` | at most 79.0 | 78.57 | bench, `test=workload` |
| Size | about 50,000 placed cells, synthesized at most 150,000 | 169,168 synthesized | R05 |
| Bench | every run passes | 10 of 10 | `signoff --only lock,design,bench` |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 17 of 20, in 26 minutes on 8 cores | `signoff --only mutants` |

## Build and test

The project needs the installed `signoff` command (the sign-off), Yosys, OpenROAD, Verilator and
the ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and can be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, `signoff run signoff/gnss_baseband.toml --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check with its rejection case |
| `make place` | synthesis through detailed placement, one database per stage in `build/gnss_baseband/` |
| `make early` | `signoff run --early` on the detailed-placement database |
| `make picture` | draws the layout picture of a stage's database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops and layers of a placed database |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |

`.ci/run` installs what it uses and runs `make test` in an empty build folder.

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
