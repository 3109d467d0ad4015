Functional ECO 1, kept for release 1.1
======================================

``release11/`` holds the scripts, patch and sign-off configuration of functional ECO 1 (error
code 7, bad value), which made release 1.1 from release 1.0's routed database (run E06,
``runs/e06_eco1.rst``). Release 2.0 has the change in ``rtl/``, ``model/`` and ``tb/`` and is laid
out from the RTL, so it no longer needs them.

The files are copies of those at commit ef02f7a, under the same paths below ``release11/``. They
run only there: ``make signoff`` at ef02f7a includes ``eco/eco1.mk``, builds release 1.0's
database and applies the ECO to it (4 h 44 min in run R17). On main they are not part of the
Makefile, the flow or CI, and their paths are those of ef02f7a's tree.
