E05: functional ECO 1 on release 1.0's routed block
===================================================

ECO 1 adds error code 7 (bad value) to the command parser (``eco/eco1.patch``, interface note
`Error codes`). It ran as ``make eco1-final`` at commit 735fa69 and its successors, in a build
folder holding a copy of run R14's stages with their stamps, so that release 1.0's ``final.odb``
was R14's own. The ECO's stages are in ``build/gnss_baseband/eco1/``.

Cones
-----

The patched RTL was synthesised with 1.0's script (260 s). ``flow/eco_cones.py`` compared it with
1.0's synthesis. Its report, in the final version:

.. code-block:: text

    sinks 27467, of which 10816 differ in structure and 49 in function
    sinks that reach a patched unit and simulate alike, given to the solver 1269
      left undecided, and patched 0
    changed sinks 49
    new cells 371
    nets taken from the released netlist 189, of which 81 by simulated values, proved equal
    nets refused after the solver found them different 104, in 3 rounds
    register, gate and macro outputs read 100

A first version took every sink whose cone differed in structure as changed, which gave 10,816
sinks in the acquisition engine, tracking engine and loop filter, whose RTL did not change.
Resynthesising 1.0's RTL gave a netlist equal to 1.0's byte for byte, so synthesis is repeatable,
but the patch adds objects that Yosys numbers over the whole design, and ABC then maps later
units differently. The script therefore simulates both netlists on 4,096 random patterns, in
blocks with ones at 50%, 25%, 75%, 2% and 98%, and sends every sink that differs in structure,
reads a command parser register and simulates alike to Z3. Simulation alone found 13 sinks and
missed ``error_code[2]`` and the 34 time base registers behind ``tb_config_valid``, whose change
needs a TB_DIVIDER write of exactly 1. The solver found those 36 and proved the other 1,233
unchanged. The 49 are ``state[0:2]``, ``error_code[0:2]``, ``skip_count[0:7]`` and
``search_start`` of the command parser, and ``config_hold[0:31]``, ``config_busy`` and
``u_config_sync.source_toggle`` of the time base.

A reused net must still have its driver in the database with the same function, which a first
placement found missing for ``_145460_`` (repair had changed it), so the script reads the
database and builds such cones anew.

The second trial also took released nets whose simulated values matched a new net, with 245 new
cells. Sign-off's equivalence check on that trial failed on 37 registers
(``u_command_parser.error_code[2]``, ``skip_count[6]``, ``state[2]``, ``u_time_base.config_busy``,
``config_hold[0]`` and 32 more), the same rare condition again: nets that differ only for a
TB_DIVIDER of 1 had simulated alike. Since then every net taken by its values alone goes to the
solver, and one that it does not prove equal is built anew, which refused 104 nets in three
rounds and gave 371 new cells.

Placement and routing
---------------------

Trial 1 legalised the 245 cells and routed them (attempt 1 stopped with DRT-1231 on
``u_tracking.u_buffer.buffer_block[0][25]$_DFFE_PP_/SE``, an untouched scan-enable net, and
attempt 2 routed clean). Its timing at SS then missed:

.. code-block:: text

    corner check  WNS before   TNS before endpoints  WNS after    TNS after endpoints
    SS     setup        11.3          0.0         0      -83.0       -374.5         5

The worst path ran from the search control's state through released logic into the new cone
(``error_code[0]``, -83.0 ps). Two causes were read off it:

- The repair had read 1.0's SPEF for the released nets and had no parasitics at all on the new
  nets, so it found no setup violation. Routed, ``eco1_cell_80`` drove 10.0 fF over 46.7 um
  where the repair had seen 0.5 fF.
- New loads far from their driver slowed released paths: ``_130114_`` (AND3x1) went from 0.6 to
  8.2 fF with one new load 30 um away, and the ``search_active`` inverter from 13.4 to 23.6 fF.

Trial 2 therefore estimates every net from placement, repairs setup with a margin of 40 ps
(``ECO1_SETUP_MARGIN``), and gives each released net whose new loads lie more than 10 um from its
driver a ``BUFx4f_ASAP7_75t_L`` beside the driver (``ECO1_TAP_DISTANCE``, 47 taps). Estimated
slack on the 49 changed inputs was then +43.6 ps at SS against +39.4 ps for the same inputs of
1.0. It routed clean in two attempts (DRT-1231 on the same pin again) and met timing at every
corner (SS setup +11.4 ps, FF hold +9.6 ps), but its equivalence failed, as told above.

Trial 3, the ECO as it stands, takes released nets by simulated values only with the solver's
proof. With 10 um taps it adds 483 cells; with 25 um taps (tried on the placement only) 422, and
the repair then had to resize 26 new cells against 97 ps of estimated setup miss in the time base,
so the 10 um version was routed. Sign-off's equivalence check on its placed database, before
routing, passed 6 of 6 items. From ``reports/eco1_placed.txt``:

.. code-block:: text

    cells added                  483
      from the patched netlist   371
      taps                       112
    cells removed                192
    cells resized                0
    start cells moved            0
    pins reconnected             49
    fill and decap cleared       3604
    nets to route                838

Its first route was stopped by the kernel's out-of-memory killer (28.3 GB resident) while a
sign-off run of trial 2 shared the machine; the route was started again alone.

From ``reports/eco1_route.txt``:

.. code-block:: text

    detailed route seconds       3320
    detailed route attempts      3
    nets cleared after DRT-1231  2
    route violations             0
    unrouted nets                0

    corner check  WNS before   TNS before endpoints  WNS after    TNS after endpoints
    SS     setup        11.3          0.0         0        7.8          0.0         0
    SS     hold         30.9          0.0         0       30.9          0.0         0
    TT     setup       249.6          0.0         0      246.1          0.0         0
    TT     hold         18.7          0.0         0       18.7          0.0         0
    FF     setup       365.7          0.0         0      362.4          0.0         0
    FF     hold          9.6          0.0         0        9.6          0.0         0

Attempt 1 stopped at DRT-1231 on ``u_sample_input.delivered[30]$_SDFFE_PP0P_/SI`` and attempt 2
on ``u_tracking.u_buffer.buffer_block[0][25]$_DFFE_PP_/SE``, two untouched scan nets, each after
about 15 minutes. Attempt 3, with both nets' wires removed, routed clean with 3786, 442, 339, 17, 1, 0
violations in turn (peak 26.5 GB). Setup at SS lost 3.5 ps against 1.0.


Checks on the ECO
-----------------

Sign-off of the ECO's own configuration ran as ``signoff run signoff/gnss_baseband_eco1.toml -j
10 --record`` on trial 3's database, beside the view sessions and the search estimate, and took
4,361 s (72 minutes). It gave ``SIGNOFF PASS gnss_baseband_eco1: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``, the record check being N/A because this run wrote the
ECO's 18 figures to ``runs/signoff.csv``. The frozen check passed its seven items with the 192 listed removals (``note:
placement: frozen.except allows 192 changes``); its figures are ``cells_added=483 cells_removed=192 cells_resized=0
cells_moved=0 nets_rerouted=1224``. Equivalence with
the patched synthesis passed 6 of 6 items, and setup and hold passed in both modes at every corner
(``slack``, 45 of 45 items).

The project's checks ran on the ECO's database through the rules of release 1.0, with
``BUILD=build/gnss_baseband/eco1``, and each passed with its rejection case:

.. list-table:: Own checks on ECO 1 (trial 3) and on release 1.0 (R14)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ECO 1
     - R14
   * - core skew at SS, TT, FF
     - 43.9, 37.6, 37.2 ps
     - 44.0, 37.5, 37.0 ps
   * - core insertion at SS
     - 251.9 to 295.8 ps
     - 251.6 to 295.5 ps
   * - SRAM lead at SS
     - 23.6 ps mean, 11.5 to 29.6 ps
     - 23.6 ps mean, 11.5 to 29.6 ps
   * - hold cells
     - 4.35% of cell area
     - 4.36%
   * - SLVT
     - 2.22% of cells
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
     - 0.7 ps func SS and FF, 0.5 ps shift SS, 0.6 ps shift FF (tolerance 2.0)
     - H01: 0.7 ps

The search estimate (``make eco1-power-search``) on the ECO gives 116.82 mW with 1.921% on VDD and
1.879% on VSS, the same as on R14 to the second decimal.

Targets
-------

.. list-table:: Targets of ``doc/plan.rst`` against trial 3
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Trial 3
   * - changed register and gate inputs
     - 49
     - 49
   * - cells added (patch and repair)
     - at most 400
     - 483, missed
   * - cells removed
     - at most 400
     - 192
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 1,000
     - 1,224, missed
   * - setup and hold slack, every corner and mode
     - not negative
     - met, SS setup +7.8 ps, FF hold +9.6 ps (func)
   * - detailed-route violations
     - 0
     - 0

The added cells miss: 371 come from the patched netlist and 112 are taps. The rerouted nets miss
too: sign-off counts 1,224 nets whose wires changed, against the 838 nets that the patch left
without wires, so the router also rerouted about 386 neighbours while it cleared violations.
Both misses stand in ``signoff/pending`` with their causes. Not tried: taps only on released nets that the repair finds
critical, and a search for released nets equal to a refused one elsewhere in the netlist.

Not run: the clean-checkout ``make signoff`` with ``--release`` that rebuilds 1.0 and the ECO, and
``make signoff``'s own sequencing of the two configurations side by side. The stages above ran one
at a time, by hand, in the order that ``make signoff`` gives them.
