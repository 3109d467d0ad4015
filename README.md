# gnss_baseband

`gnss_baseband` is the BOC(1,1) acquisition and tracking baseband of a GNSS receiver for the
1575.42 MHz band (Galileo E1, GPS L1C, BeiDou B1C), built in ASAP7 for 1.0 GHz at SS (0.63 V,
100 C). It takes 4-bit complex samples at 65.472 MHz, searches with partial correlations and a
32-point Doppler FFT over a five-period sample ring, tracks 48 time-shared channels with five
correlators each and an FLL-assisted PLL, and talks to the chip fabric in 32-bit packets. It is
one flat block with four clock domains (core, adc, fab, ref) and two modes (func, shift).

![Routed signal layers M2 to M7 of run R07 (pre-freeze RTL): macro row on the south edge, power and channel-state macros on the north edge](doc/images/routed_r07.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and packet specification is
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The RTL is frozen at commit 6f5a3e9 (140,770 cells at
`ACQ_LANES` = 4, 27,126 flip-flops, 132 clock gates). The model, the bench, coverage and the
mutant bars pass on it, and the flow takes it through placement, scan stitching, the clock trees
and both repair stages (run R08). The first full pass to GDS and sign-off (run R07) ran on the
earlier, larger RTL, before the freeze; its figures show what the next pass must fix, and the
frozen design has not yet been routed. Every miss stands in `signoff/pending`.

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
- The ten bench runs take 2.46 ms of simulated time, 21 to 26 s together on a shared 15-core
  machine. The two ring fills of the workload at the fastest allowed sample rate are 1.48 ms of
  it and cannot shrink while the search at a new centre rate has to skip four complete periods
  of the old setting. CI runs the mutants and coverage too and takes about 40 minutes, over its
  20-minute aim.
- Loop lock after pull-in is not shown in bench time; the pull-in trajectory is checked against
  the model dump by dump.
- After the clock tree repair, hold misses by -9.6 ps on four functional endpoints in the ring
  buffer's age registers (TNS -28.8 ps, run R09): hold repair reports them fixed and
  legalisation undoes it, in both rounds.
- The shift SDC takes hold off the crossings. `make check-exceptions` proves on the stitched
  chains of each build that no path it cuts ends on a scan input or lockup latch and that the
  chain links it cuts stay in one domain, hold-checked in func. The proof leans on the stitch
  script's check that every scan flop's enable comes from `scan_en`.
- The scan shift simulation gives flop and latch outputs 50 ps and every other cell and wire no
  delay, so it shows chain order and polarity, not shift timing; sign-off's shift mode times the
  chains.
- Clock pin slew reaches 139 ps at TT on 93 pins behind the tracking datapath gates (limit 60 ps),
  and the `test_mode` net, constant in both modes, is never buffered (824 ps of slew), both in run
  R07.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `core_clk`, SS, 5% OCV, 3% uncertainty | slack >= 0 | frozen RTL: -18.4 ps after the tree and repair (placement parasitics); pre-freeze RTL routed: -30.2 ps on 8 of 56,496 endpoints, extracted, func SS | R08, R07 |
| Setup, `fab_clk`, `adc_clk`, `ref_clk` | slack >= 0 | +518, +827, +533 ps after the tree and repair | R08 |
| Hold at SS, FF and TT, both modes | slack >= 0 | frozen RTL: -67.0 ps (TNS -4.1 ns) at the fast corner, repair stopped; shift met; pre-freeze RTL routed: -1.1 ps on 3 scan links at FF in both modes and -8.6 ps on 5 `fab_out_data` outputs in shift at FF; SS and TT met | R08, R07 |
| Clock skew per domain | 80 ps | slow corner: core 141.9, adc 37.0, fab 16.1, ref 15.1 ps | R08 |
| Insertion delay per domain | 350 ps (adc 100 ps in the plan) | slow corner: core 404 to 546, adc 135 to 172, fab 125 to 141, ref 92 to 107 ps | R08 |
| SRAM clock lead | about 60 ps (plan) | 22.7 ps mean at the slow corner | R08 |
| Hold buffers, share of standard-cell area | under 10% | 3.41% (8,511 cells: scan links 2.75%, functional 0.43%, ports 0.11%, SRAM inputs 0.11%) | R07 |
| SLVT share of cells | at most 35% | 0% (RVT 69.5%, LVT 30.5% of cells) | R07 |
| Starting utilization | 56% | 56% at floorplan, 60% after the tree and repairs | R08 |
| Outline | rectangle, 1.5:1 | core 304.9 x 203.3 um; goal at 56% on the frozen cells: die 321.2 x 215.5 um | R08 |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply mesh to M9; routed with 1,623 router markers left after seven iterations, at the pin columns of the 128 x 64 macros | R07 |
| Static IR drop per rail | 3% | not measured: the power check needs the workload at the signed-off adc and ref periods, and the bench runs them faster | R07 |
| `bench_acq_cycles_per_period` | at most 256 | 256 | bench, `test=workload` |
| `bench_track_load_pct` | at most 79.0 | 78.56 | bench, `test=workload` |
| Size | about 50,000 placed cells, synthesized at most 150,000 without buffers and ties | 140,770 synthesized, 130,083 without buffers and ties | `signoff --only size` |
| Bench | every run passes, under 40 s | 10 of 10, 21 to 26 s | `signoff --only bench` |
| Coverage | 90% of lines and branches | 97.71% of lines, 96.20% of branches | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 17 of 20 | `signoff --only mutants` |
| Four-state outputs after each reset | none unknown | 6 outputs defined after each of five resets (Yosys netlist of the RTL in Icarus) | `make xcheck` |
| Scan shift | every chain shifts | 8 of 8 chains return every bit with its polarity after exactly their length (3,419 and 3,420 flops), on the routed netlist with 50 ps flop outputs and no wire delays | R07 |

The frozen-RTL figures come from commits 6f5a3e9 (RTL) and abc6e92 (flow), run R08; the
bench, coverage and mutant figures from commit 59bf33c. R07 ran on commit f521aff with the
pre-freeze RTL.

## Build and test

The project needs the installed `signoff` command (the sign-off), Yosys, OpenROAD, Verilator and
the ASAP7 platform under `$FLOW_HOME`. `build/` holds every result and can be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, `signoff run signoff/gnss_baseband.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check with its rejection case |
| `make place` | synthesis through detailed placement, one database per stage in `build/gnss_baseband/` |
| `make cts`, `make route`, `make gds`, `make handoff` | scan stitching, clock trees and repairs; global and detailed routing; fill, final database and GDS; the hand-off views (LEF, Liberty and SPEF per corner, SDC per mode, netlist) |
| `make signoff` | everything through GDS and the views, then `signoff run` in both modes and every corner, the floorplan check and the own measurements, each with its rejection case |
| `make measure`, `make measure-reject` | clock skew and insertion per domain and corner, hold-buffer share, threshold shares, utilization, the four-state check and the scan shift simulation, and their rejection cases |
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
