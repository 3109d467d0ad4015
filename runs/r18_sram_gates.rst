R18: SRAM clock gates alone
===========================

R18 ran the flow on commit eca651a, where every SRAM wrapper gates its macro's clock pins with its
access request and the tree stage taps each gate beside its macro. The acquisition was not gated
yet. It ran ``make cts`` and then ``make build/gnss_baseband/final.gds THREADS=8
DROUTE_THREADS=10`` in a copy of that commit with an empty build folder, beside other work on the
machine. The timing ECO was stopped after its start and the final database was written from the
detailed route (``ROUTED_STAGE=15_detail_route``), so that sign-off's ``power`` could be read
early. The run's aim was to prove the tree stage through the gates and to measure the macro
saving on its own.

Tree and taps
-------------

``flow/clock_tree.py`` found the 15 gates, and ``flow/cts.tcl`` tapped each one, from
``logs/10_cts.log``::

    core_clk: 11686 sinks, 528 leaf buffers, 132 clock gates with 963 clones, 15 SRAM gates, ...
    CTS gate u_code_memory.g_macro\[1\].u_sram.u_clock_gate.u_icg of ... on the output of
    clkbuf_3_core_clk_559: 226 ps against a target of 207 ps, 30 um away

After the shift repair, with placement estimates at SS, the own clock report read::

    clock slow core_clk registers: 26137, skew 46.0 ps (target 80) PASS
    clock slow core_clk registers: insertion 257.2 to 303.1 ps (target 350) PASS
    clock slow core_clk SRAM offset: mean 25.9 ps, 13.4 to 34.0 ps over 15 pins (target 0 to 80) PASS

The gates' enable pins had 55.0 ps (ring) to 637.5 ps of setup slack and at least 78.9 ps of hold
at that stage. The global route had no overflow and +4.4 ps of setup; the detailed route ended
with no violation after 2,223 s.

Sign-off on the detailed route
------------------------------

``signoff run --only power,ir`` and ``--only slack,electrical,clocks`` on that final database:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - R17 (release 1.1)
     - R18
   * - ``power_mw``
     - 107.0
     - 68.4
   * - ``macro_power_mw``
     - 57.9
     - 19.2
   * - ``power_mw - macro_power_mw``
     - 49.1
     - 49.2
   * - ring macros, clock pins and leakage
     - 14.10
     - 0.65
   * - code memory macros
     - 11.30
     - 0.93
   * - power unit register file
     - 5.51
     - 0.13
   * - tracking state register files
     - 11.06
     - 1.62
   * - IR drop, worse rail
     - 1.93%
     - 0.86%
   * - setup, SS / hold, FF
     - +11.6 / +8.2 ps
     - +16.3 / +9.3 ps

The power rows come from ``scripts/power_units.py`` on sign-off's ``power/instances.tsv``. The
ring's 0.65 mW is its macros' leakage alone: its clock pins saw no edge in the window. The macro
figures rest on the typical-only SRAM models.

Slack and clocks passed. ``electrical`` failed on four enable pins of the transform's transpose
gates, 321.4 ps of slew at FF against 320 ps, the kind of miss that the timing ECO and the slew
ECO repair; they did not run here.

What it decided
---------------

The SRAM gates meet the specification's ``power_mw`` goal alone, but leave the standard cells at
49.2 mW against 43.0. The acquisition gate of commit 132d55b is therefore needed for the cell goal,
and R19 carries both.
