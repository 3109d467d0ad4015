E01: first trial of the timing ECO stage
========================================

``flow/eco.tcl`` (stage ``16_eco``, ``make eco``) is the scripted timing ECO on the routed block.
It is not part of ``make signoff``: its one trial did not finish, and no result depends on it.

The trial ran on run R07's routed database (pre-freeze RTL, commit f521aff), copied into a
scratch build as ``15_detail_route.odb``, with four threads. What was seen:

- Extraction with the platform's ``rcx_patterns.rules`` took about two minutes and gave the same
  figures as R07's sign-off: setup -30.22 ps against sign-off's -30.2 ps, hold -1.05 ps against
  -1.05 ps. (R07's tree nets still carried their buffers' names, so some SPEF pins were not found.)
- Repair on the SPEF parasitics alone stopped at once: the resizer needs a global route
  (RSZ-0074, then a crash in ``GlobalRouter::getPinGridPositions``) or consistent estimates
  (EST-0104). With a full global route and global-route parasitics, setup repair took the 13
  endpoints from -69.6 to -44.7 ps on those parasitics and changed 76 cells; 172 nets lost their
  wires.
- ``global_route -end_incremental -congestion_report_file`` failed inside the command ("can't read
  report"); without the report file it passed.
- The detailed router then counted 2,253,243 violations at 30% of its first iteration and grew
  past 34 GB, so the trial was stopped. It routes every net again over the kept wires. The next
  trial must find out why the kept wires are not taken as routed (the guides of the new global
  route, or R07's net names), on a database of the frozen RTL.
