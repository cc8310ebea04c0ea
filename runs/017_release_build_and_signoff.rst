017: both levels rebuilt from an empty build folder and signed off
==================================================================

``make signoff`` rebuilt both levels from the RTL of commit 8f0de1b (the
waiting entries, reset floor, reset entry and age guard of run 016) in an
empty build folder, ran the project's checks and then the whole sign-off run
of each level, on 8 cores:

.. code-block:: sh

   SIGNOFF_JOBS=8 SIGNOFF_RECORD=1 make signoff

While the partition's sign-off ran, the checkout moved to commit aed1fcf,
which trims three waits of the top bench and removes the pending row of the
column-rate goal that run 016 met. Nothing that the layouts or the partition's
sign-off read changed, so the top's sign-off ran on aed1fcf and the
partition's on 8f0de1b.

Build and project checks
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - Synthesis (cells)
     - 93,454 (31 s)
     - 14,647 (8 s)
   * - Layout to GDS
     - 679 s
     - 196 s
   * - Routed slack in the flow, setup / hold
     - +9.9 / +22.8 ps
     - +20.7 / +19.6 ps
   * - Layout check (routed, slow and fast corners)
     - 0 failed, 21 passed; +8.0 / +17.6 ps; router DRC 0
     - 0 failed, 2 listed, 19 passed; +13.5 / +19.6 ps; router DRC 0
   * - Floorplan check, utilization
     - 66.5% against 62%
     - 25.3% against 64%, the listed miss
   * - SLVT share (cap 35%)
     - 7.7% of 109,986 cells
     - 20.6% of 28,743 cells
   * - Equivalence of the final netlist with the RTL
     - proved
     - proved
   * - Scan shift through every chain
     - 8 chains pass
     - 16 chains pass
   * - Four-state runs
     - pass (RTL and netlist)
     - pass (RTL)

Flat timing across both levels: setup +9.8 ps and hold +44.3 ps at the slow
corner, setup +218.3 ps and hold +19.6 ps at the fast corner.

Partition sign-off
------------------

.. code-block:: text

   PASS  lock, placement, design, size, structure, grid, lvs, macros, parasitics, electrical, slack,
         corners, crossings, coverage, equiv, rtl, bench, power, routing, gatesim, ir, drc, mutants,
         exceptions, clocks, constrained, sdc, goals
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nmci_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 017
   * - Setup slack, worst mode and corner
     - +18.9 ps
     - +15.7 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +6.7 ps
     - +2.8 ps (shift, FF)
   * - Static IR drop (limit 0.8%)
     - 0.56%
     - 0.557% (3.9 mV), 0.24 points to spare
   * - Power
     - 155 mW
     - 156 mW
   * - Synthesized cells
     - 89,940
     - 93,454
   * - Routed utilization
     - 66.8%
     - 69.3%
   * - Mutants caught, general and control
     - 30 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - Line and branch coverage
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - Outline (goal ``die_area_um2`` <= 27,011)
     - 27,010 um2
     - 27,010 um2

The whole run took 59 minutes, most of it in the constraint audit at the slow
corner. The four surviving mutants of the new draw are listed in the
verification chapter with the run that now catches each or the reason it
cannot change an output.

Top sign-off
------------

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, crossings, parasitics, electrical,
         slack, corners, rtl, bench, macros, power, coverage, gatesim, routing, ir, lvs, clocks,
         constrained, exceptions, sdc, mutants, drc, levels
   ir          drop/VDD 2.0103 % (at most 2.2), 14.1 mV at u_partition3 (500.292, 148.764)
   OPEN  goals        6 of 7 items passed
           fail bench_mixed_fill_pct: 36 (at least 50)
   SIGNOFF OPEN caracara_nmci (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on the mixed fill alone, which ``signoff/pending`` holds with
its cause (run 016). Every other check passes, among them the new outline goal
(154,679 um2 against 154,680), the column-rate goal (500) and ``levels``, which
reads the partition's pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 017
   * - Setup slack on the partition's views
     - +30.7 ps
     - +24.1 ps (func, SS)
   * - Hold slack
     - +19.2 ps
     - +19.2 ps (func and shift, FF)
   * - Static IR drop on VDD and VSS (limit 2.2%, was 2.0%)
     - 1.995%, 1.85%
     - 2.010%, 1.866%, 0.19 points to spare, at the east partition
   * - Power, with each partition at its own run's figure
     - 690 mW
     - 695 mW
   * - Cells over all levels
     - 372,810
     - 386,831
   * - Mutants caught, general and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Line and branch coverage
     - 99.8%, 98.0%
     - 99.8%, 98.1%
   * - Bench run time (all 12 runs)
     - 31.6 s
     - 36.1 s

The whole run took 64 minutes. The top's drop grew by 0.015 points with the
partition's 1.2 mW more and now has the margin that the new split gives it.
Control mutant 103 is caught by the activate part of ``test=timing``. The
surviving mutants are listed in the verification chapter.

``runs/signoff.csv`` holds both levels' figures from these runs. The routed
pictures are ``017_nmci_partition_routed.png`` and
``017_caracara_nmci_routed.png``.

Not run here: the hand-off views and their check, and the pin-order check,
which ``make signoff`` gained after this run (commits 0f4bb27 and 517ab83);
they were run on the same layouts separately and pass.
