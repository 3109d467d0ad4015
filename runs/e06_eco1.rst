E06: functional ECO 1, third attempt at its targets
===================================================

Run E05 (``e05_eco1.rst``) built ECO 1 on release 1.0's routed block and signed it off, but
missed two of the targets that ``doc/plan.rst`` set before its first run: it added 483 cells
against at most 400 and rerouted 1,224 nets against at most 1,000. Two tap distances (10 um and
25 um) did not bring the cells under 400, since 371 of them came from the patched netlist.
E06 changes how the patch is cut from the two syntheses, not the taps.

It ran at commit 149ca26 as ``make signoff SIGNOFF_FLAGS=--record`` in a build folder holding a
copy of run R14's stages with their stamps, so that release 1.0's ``final.odb`` was R14's own;
make rebuilt only 1.0's hand-off views (their scripts changed after R14), the ECO's stages, and
the two sign-offs with the project's checks.

Cause
-----

E05's 371 cells sat in two groups: 262 in the new cones of the 15 command parser inputs and 125
in those of the 34 time base inputs (16 shared). The 34 time base inputs changed only because
``tb_config_valid``, a net between the parser and the time base, gained the term ``!divider_bad``.
E05 rebuilt each of their cones from the patched netlist, with the 32 ``config_hold`` muxes
and the taps that the divider bits then needed, although the released cones behind
``tb_config_valid`` were right once that one net carried its new function.

Method
------

``flow/eco_cones.py`` now takes two steps before it walks the new cones:

- Nets between units keep their RTL names in both syntheses. A named net whose function changed
  (the solver decides where the patterns agree) is a candidate to be driven anew in place. The
  solver then compares every register, gate or macro input that reads it in the released
  netlist, with the candidates carrying their new functions, against the patched netlist. A
  candidate that breaks an input which did not change, or mends none, is dropped, and the rest
  is proved again. Released nets in the fan-out of a net driven anew change function, so none of
  them is taken for new logic.
- A changed input whose new function equals its released one wherever some net p of its new
  cone is 0, and a constant wherever p is 1, takes one gate beside it (p ? constant : its
  released input). Candidates are screened on the simulated patterns and proved by the solver.

``flow/eco_apply.py`` gives a net driven anew its new driver at the old driver's place (the first
placement, with the driver at the mean of its neighbours, stopped in repair on a long wire) and
leaves the old driver on a net of its own, which the dead-logic sweep then removes.

From ``reports/eco1_cones.txt``:

.. code-block:: text

    changed sinks 49
    named nets between units whose function changed 1, driven anew 1, in 1 rounds
      tb_config_valid
    changed sinks mended by them 34, patched at the sink 15
    conditions proved at the sink 1, taken 1 for 1 sinks, whole new cones 14
      \u_command_parser.search_start$_SDFF_PP0_/D: 0 when _061809_
    new cells 265
    nets taken from the released netlist 151, of which 80 by simulated values, proved equal
    nets refused after the solver found them different 6, in 3 rounds

Only ``search_start`` had a condition of that form. The screen found candidates for two of the
15 parser inputs (11 in all) and the solver proved one; the other 14 keep their whole new cones
(about 250 cells), since no single net of the patched netlist holds the rejection condition
alone.

Placement and routing
---------------------

From ``reports/eco1_placed.txt`` and ``reports/eco1_route.txt``:

.. code-block:: text

    cells added                  319
      from the patched netlist   265
      taps                       54
    cells removed                73
    cells resized                0
    start cells moved            0
    pins reconnected             15
    nets driven anew             1
    fill and decap cleared       2321
    nets to route                578

    detailed route seconds       2300
    detailed route attempts      2
    nets cleared after DRT-1231  1
    route violations             0
    unrouted nets                0

    corner check  WNS before   TNS before endpoints  WNS after    TNS after endpoints
    SS     setup        11.3          0.0         0       11.6          0.0         0
    SS     hold         30.9          0.0         0       31.2          0.0         0
    TT     setup       249.6          0.0         0      249.8          0.0         0
    TT     hold         18.7          0.0         0       18.7          0.0         0
    FF     setup       365.7          0.0         0      365.9          0.0         0
    FF     hold          9.6          0.0         0        9.6          0.0         0

The first route attempt stopped after about 18 minutes with DRT-1231 on
``u_tracking.u_buffer.buffer_block[0][25]$_DFFE_PP_/SE``, the untouched scan-enable pin that also
stopped E04's, E05's and R14's first attempts; the second, with that net's wires removed, routed
clean in 14 minutes (peak 26.3 GB). Its first pass started at 335 violations, against 3,786 in
E05. Setup at SS is 0.3 ps better than 1.0's, since the worst path is 1.0's own.

Sign-off's equivalence check also ran on the placed database, before routing, and passed 6 of 6
items.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` then wrote 1.0's views again (their scripts changed after
R14) beside the ECO's build up to its routed database, and ran the two configurations' sign-offs
with ``--record``:

- ``signoff run signoff/gnss_baseband.toml``: ``SIGNOFF PASS gnss_baseband: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record``, with setup +11.3 ps and hold
  +8.5 ps, R14's figures. The floorplan check, the read-back and every own measurement passed
  with their rejection cases.
- ``signoff run signoff/gnss_baseband_eco1.toml``: ``SIGNOFF PASS gnss_baseband_eco1: 29 passed;
  not applicable: antenna, rebuilt, levels, faults, record``. Frozen passed its seven items with
  the 73 listed removals, with the figures ``cells_added=319 cells_removed=73 cells_resized=0
  cells_moved=0 nets_rerouted=777``. Equivalence with the patched synthesis passed 6 of 6 items,
  slack 45 of 45 items, and the RTL check, the gate-level bench and the bench on the patched RTL
  passed.

``runs/signoff.csv`` holds both configurations' figures from this run. Against E05's, the ECO's
setup slack is +11.6 ps (+7.8), hold +8.2 ps (+8.4), cell area 23,703 um2 (23,708.5) and wire
length 1,135,560 um (1,140,220). 1.0's rows, recorded from R12b before, now hold R14's figures,
which differ by at most 1.4% (hold 8.49 ps against 8.61 ps).

``make signoff`` did not run the two sign-offs side by side as it should: its recipe sent only the
status line of each part to the background, so the shell ran 1.0's part in the foreground. The
outer make was stopped 25 minutes into 1.0's sign-off, which went on, and the ECO's part was
started by hand beside it with the same command (``make signoff-eco1 SIGNOFF_FLAGS=--record``,
its log and status where ``make signoff`` puts them). The recipe now groups each part with its
status line; the fix was tried on a small makefile, not on the block. 1.0's part took 64 minutes
(04:58 to 06:02) and the ECO's 66 (05:23 to 06:29), side by side for 39.

The project's checks on the ECO's database, each with its rejection case:

.. list-table:: Own checks on ECO 1 (E06) and on release 1.0 (R14)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ECO 1 (E06)
     - R14
   * - core skew at SS, TT, FF
     - 44.0, 38.3, 37.4 ps
     - 44.0, 37.5, 37.0 ps
   * - core insertion at SS
     - 251.7 to 295.7 ps
     - 251.6 to 295.5 ps
   * - SRAM lead at SS
     - 23.7 ps mean, 11.5 to 29.6 ps
     - 23.6 ps mean, 11.5 to 29.6 ps
   * - hold cells
     - 4.35% of cell area
     - 4.36%
   * - SLVT
     - 2.21% of cells
     - 2.21%
   * - utilization
     - 60.2%
     - 60.2%
   * - four-state check (patched RTL)
     - 6 outputs defined after each reset
     - passed
   * - scan shift
     - 8 chains, every bit with its polarity
     - 8 chains, every bit with its polarity
   * - shift exceptions
     - proved, 1,128 cut links in one domain
     - proved, 1,128 cut links in one domain
   * - hand-off read-back, most optimistic
     - 0.7 ps func SS and FF, 0.6 ps shift SS, 0.5 ps shift FF (tolerance 2.0)
     - H01: 0.7 ps

The search estimate (``make eco1-power-search``) on E06's database gives 116.82 mW with 1.921% on
VDD and 1.879% on VSS, as on R14 and E05.

Targets
-------

.. list-table:: Targets of ``doc/plan.rst`` against E05 and E06
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - E05
     - E06
   * - changed register and gate inputs
     - 49
     - 49
     - 49
   * - cells added (patch and repair)
     - at most 400
     - 483, missed
     - 319
   * - cells removed
     - at most 400
     - 192
     - 73
   * - start cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - at most 1,000
     - 1,224, missed
     - 777
   * - setup and hold slack, every corner and mode
     - not negative
     - met, SS setup +7.8 ps
     - met, SS setup +11.6 ps, FF hold +8.2 ps (shift)
   * - detailed-route violations
     - 0
     - 0
     - 0

Every target is met, and the two rows of ``signoff/pending`` are removed. Nets rerouted: the patch
left 578 nets without wires, and the router rerouted about 199 neighbours as it cleared
violations (E05: 838 and about 386).

``make eco1-bench-release10`` at commit f79e0fc ran the patched bench on release 1.0's RTL in
245 s: ``run/test=bad_values`` failed and the other 11 runs passed, as they must. It is no longer
part of ``make test``; CI at f79e0fc (``.ci/run`` in a clean clone, empty HOME) then took 631 s
with four parts passing.

The fixed recipe then ran as ``make signoff`` (no flags) at commit e58091d in the same folder,
with every stage up to date: the two sign-offs ran side by side from 07:05 to 07:58 and 08:03,
and gave ``SIGNOFF PASS gnss_baseband: 29 passed`` and ``SIGNOFF PASS gnss_baseband_eco1: 30
passed``, the record check passing 20 of 20 items against the figures above in each, with every
own check and rejection case passing and both status files 0.

Not run: the clean-checkout ``make signoff`` with ``--release``, which rebuilds 1.0 before these
steps.
