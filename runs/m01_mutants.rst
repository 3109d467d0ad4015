M01: mutants check in CI time
=============================

The first attempt at ``signoff run signoff/gnss_baseband.toml --only mutants`` stopped before
drawing mutants:

.. code-block:: text

   error run: with no mutant on, run test=workload of gnss_baseband_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL search 303c0002 word 2 is 303b0000, model 30500014

Three RTL statements wrote through a part-select with a variable base (code load assembly,
front-end ring word packing, tracking sample rows). Yosys writes each as a select at a negative
offset, and Verilator evaluates that wrongly, so only the lowest slot was written. The stores
became decoded loops (commit 92a16ad), and Yosys's equivalence passes proved each changed module
equal to the one before.

The second attempt then drew mutants, but one workload run took 860 to 1,000 s of processor
time under the mutants build, against 45 s on the RTL. The bench scanned a growing list of
tracking overrun reports at every fab clock edge. With event-driven waits (commit ec9f2e1) the
workload run took 53 s there, and the whole check finished:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Hung
     - Proved equivalent
     - Survived
     - Bar
   * - all modules
     - 25
     - 1
     - 0
     - 4
     - 26 of 30
   * - control logic
     - 16
     - 1
     - 6 (replaced)
     - 3
     - 14 of 20

The check took 1,704 s on 6 cores for commit ec9f2e1's bench. The seven survivors are listed in
the README; no better test for them exists yet.
