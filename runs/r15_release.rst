R15: release run of 1.1, make signoff from a clean checkout
===========================================================

R15 ran on commit a1be3f7. A clean clone of that commit, with an empty build folder, ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It started at 11:21 UTC and ended at 16:50 UTC, after 19,773 s, with exit status 2.

Verdicts, from ``logs/signoff_release10.log`` and ``logs/signoff_eco1.log``::

    SIGNOFF PASS gnss_baseband: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gnss_baseband_eco1 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

Release 1.0's part passed, the record check (20 of 20) and every own check of ``make signoff``
with its rejection case included (status 0). The ECO's part failed on sign-off's RTL check alone
(status 2); its record check passed 20 of 20, and the hand-off read-back and the own checks on the ECO's
database ran after the sign-off; a search of its log for 'fail' and 'error' finds only the RTL
check and the make error that it caused (the lines were searched, not each figure read).

What was built
--------------

- Release 1.0's stages: ``final.odb`` is byte for byte R14's (sha256 27100a8f49dd...).
  The GDS digest differs from R14's. Stage times: global route 838 s, detailed route 2,747 s,
  timing ECO 2,957 s.
- ECO 1: ``eco1_placed.odb`` and ``eco1_routed.odb`` are byte for byte E06's
  (``runs/e06_eco1.rst``), and so is its ``final.odb``. The route stopped once with DRT-1231 on
  ``u_tracking.u_buffer.buffer_block[0][25]``'s scan-enable pin, as in E06, and the second
  session routed clean; ``eco1_routed.odb`` took 2,970 s.

From ``eco1/reports/eco1_route.txt``:

.. code-block:: text

    detailed route seconds       2536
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

The ECO's RTL check failure
---------------------------

.. code-block:: text

    FAIL  rtl          4 of 6 items passed, 4855 s
        fail registers: 746 of 28484 registers' next states differ from the RTL
        fail macros: 242 of 1689 macro inputs differ from the RTL

The same database and the same patched sources (the two ``eco1/src`` trees are identical) passed
this check 7 of 7 in E06's sign-off at commit e58091d. In R15, the check's solver ran with a
conflict limit of 100 (``rtl/abc.log``: ``&fraig -x -C 100; &sat -a -z -C 100``), against 3000 in
E06. Its list of points not proved holds 745 unmatched and 385 undecided registers, not
counter-examples. Cause as far as read: the check ran at a lower effort in the release run, where
it ran beside 1.0's sign-off, 1.0's own checks and the ECO's views on 15 cores; why the effort
changed was not traced.

After the release run, ``signoff run signoff/gnss_baseband_eco1.toml --only rtl -j 4`` on the same
build folder, with nothing else running, gave::

    PASS  rtl          7 of 7 items passed, 704 s

That is a partial run and does not sign off the ECO. Release 1.1 is not named: the release needs
one ``--release`` run that passes both configurations.
