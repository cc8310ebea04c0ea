018: release 1.0
================

Release 1.0 is commit e5dbb4d. ``make signoff`` rebuilt both levels from a
fresh checkout of that commit, with an empty build folder, and then each level
was judged by ``signoff run --release``, on 8 cores:

.. code-block:: sh

   git clone <repository> release && cd release && git checkout e5dbb4d
   mkdir build            # or a link to an empty folder
   SIGNOFF_JOBS=8 SIGNOFF_RECORD=1 make signoff
   signoff run signoff/nmci_partition.toml --release -j 8 --out build/signoff/nmci_partition.release
   signoff run signoff/caracara_nmci.toml --release -j 8 --out build/signoff/caracara_nmci.release

The RTL, constraints and layout scripts are those of run 017. The commits
since run 017 added the hand-off views and the pin orders with their checks,
the model's trace run, bench parts at the interface's edges and documents.
Both layouts came out as in run 017: every figure that ``runs/signoff.csv``
records is unchanged, and the routed pictures ``018_*_routed.png`` are
byte for byte those of run 017. ``make signoff`` took 94 minutes, 12 of them
for the build and the project's checks, 37 for the partition's sign-off and
45 for the top's.

Build and project checks
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - Synthesis (cells at sign-off)
     - 93,454 (20 s)
     - 14,648 (3 s)
   * - Layout to GDS
     - 410 s
     - 116 s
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
   * - Plain channels between partitions
     - n/a
     - 11.86 and 11.90 um (the keep-out's channel is 70.99 um)
   * - Equivalence of the final netlist with the RTL
     - proved (23 s)
     - proved (5 s)
   * - Scan shift through every chain
     - 8 chains pass
     - 16 chains pass
   * - Four-state runs
     - pass (RTL and netlist)
     - pass (RTL)
   * - Hand-off views and their check
     - 11 files, pass
     - 11 files, pass
   * - Pin order against the final DEF
     - 556 pins, pass
     - 1,795 pins, pass

Flat timing across both levels: setup +9.8 ps and hold +44.3 ps at the slow
corner, setup +218.3 ps and hold +19.6 ps at the fast corner. The layout
check of the top lists the reset inputs ``rst_n`` and ``hresetn`` (no input
delay on purpose, each bounded by a ``set_max_delay``), as
``signoff/pending`` says.

.. code-block:: text

   check_floorplan: listed miss utilization 25.3%, target 64% (62 to 70% at this stage) (signoff/pending floorplan.caracara_nmci.utilization)
   check_views: PASS, 2 levels, 0 faults, 8 s
   check-pins: PASS both levels
   signoff_build: every step passed

Partition sign-off
------------------

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, crossings, equiv, lvs, electrical,
         parasitics, slack, corners, macros, bench, coverage, rtl, routing, power, gatesim, drc,
         ir, mutants, exceptions, constrained, clocks, sdc, goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nmci_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - Setup slack, worst mode and corner
     - +15.7 ps
     - +15.7 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +2.8 ps
     - +2.8 ps (shift, FF)
   * - Static IR drop on VDD and VSS (limit 0.8%)
     - 0.557%, 0.55%
     - 0.557%, 0.55%
   * - Power
     - 156 mW
     - 156 mW
   * - Mutants caught, general and control
     - 28 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Line and branch coverage
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - Bench simulation time (all 12 runs)
     - not recorded
     - 3.5 s

The two parts added to ``lend_reclaim`` after run 017 catch general mutants
21 and 29. The control survivors 95 and 105 are the two proved equivalent in
the verification chapter.

Top sign-off
------------

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, crossings, parasitics, electrical,
         slack, corners, macros, bench, rtl, power, gatesim, coverage, routing, lvs, ir, mutants,
         clocks, constrained, exceptions, sdc, drc, levels
   ir          drop/VDD 2.0103 % (at most 2.2), 14.1 mV at u_partition3 (500.292, 148.764)
   OPEN  goals        6 of 7 items passed, 0 s
           fail bench_mixed_fill_pct: 36 (at least 50)
   SIGNOFF OPEN caracara_nmci (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - Setup slack on the partition's views
     - +24.1 ps
     - +24.1 ps (func, SS)
   * - Hold slack
     - +19.2 ps
     - +19.2 ps
   * - Static IR drop on VDD and VSS (limit 2.2%)
     - 2.010%, 1.866%
     - 2.010%, 1.866%, at the east partition
   * - Power, with each partition at its own run's figure
     - 695 mW
     - 695 mW
   * - Cells over all levels
     - 386,831
     - 386,831
   * - Mutants caught, general and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Line and branch coverage
     - 99.8%, 98.1%
     - 99.8%, 98.1%
   * - Bench simulation time (all 12 runs, limit 40 s)
     - 36.1 s
     - 24.9 s
   * - Mixed-trace fill (goal 50%)
     - 36%
     - 36%

The top bench gained the reset-edge parts of its ``ck_reset`` and
``registers`` runs (27 cycles) and still runs in less time than in run 017,
on a less loaded machine, so the bench time is not comparable between the
two runs. The top's survivors 16, 21 and 108 are the three of the
verification chapter's table of equivalent survivors.

Release runs
------------

A release run allows nothing open: a check that a whole run leaves open on a
row of ``signoff/pending`` fails it, and the ``record`` check compares every
figure with ``runs/signoff.csv``. The partition's release run passes and the
top's fails on the open goal alone. Both verdicts are kept as they are.

Partition, 37 minutes:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, macros, bench, crossings, coverage, lvs,
         equiv, parasitics, electrical, slack, corners, rtl, routing, power, gatesim, drc, ir,
         mutants, exceptions, constrained, clocks, sdc, goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nmci_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, 51 minutes:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, crossings, parasitics, electrical,
         slack, corners, rtl, macros, power, bench, coverage, gatesim, routing, ir, lvs, clocks,
         constrained, exceptions, sdc, mutants, drc, levels
   FAIL  goals        6 of 7 items passed, 0 s
           fail bench_mixed_fill_pct: 36 (at least 50) [open: 36 against 50 (top bench, test=mixed,
           run 016): read/write turnaround is the first cause of about half the free column slots,
           30.7 points after host columns, which no choice among candidates can recover because each
           host WR keeps the pseudo-channel's reads out for tWTRS or tWTRL, and 18.4 after micro-op
           columns. Of three changes made for it, the refill without a gap gained 0.4 points, and the
           refresh phase spread and the turnaround preference each lost 1.5 and were left out; the age
           guard that bounds an older column's wait costs 1.0. Best figure 37.7 without the guard.
           CANDIDATES stays 3 (49 at 9, run 016)]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL caracara_nmci (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The only open item of the top is the mixed-trace fill goal. The top's other
rows of ``signoff/pending`` (top-logic utilization and the two rows of the
reset inputs in the layout check) are not sign-off items and stay listed
misses of the floorplan and layout checks.

Pictures and figures
--------------------

``runs/signoff.csv`` holds both levels' figures from this run's whole
sign-off runs, unchanged from run 017. The routed pictures are
``018_nmci_partition_routed.png`` and ``018_caracara_nmci_routed.png``, drawn
by ``scripts/layout_picture.sh`` from ``build/flow/LEVEL/final.def``.

What was not run or is open
---------------------------

* The top is not signed off: its mixed-trace fill goal is open, and its
  pending rows stay open (top-logic utilization, the two reset inputs of the
  layout check).
* ``make signoff`` does not run ``make power-sources``. The top's feed points
  in ``signoff/caracara_nmci.power.toml`` come from the top's mesh, which no
  run since they were written has changed.
* The candidate sweep (``make bench-sweep``) and the model's trace run are
  not part of ``make signoff``. The sweep ran after the release, on commit
  3eef711, whose top bench and RTL are the release's and whose partition
  model is that of commit 3bf7ff8: 84 of 84 runs pass and match the model,
  in 51 s on 8 jobs. The mixed fill is 36, 39, 43, 45, 47, 47 and 49% at
  ``CANDIDATES`` from 3 to 9, as in run 016. ``make model-trace`` on commit
  902e51f played the reference mixed trace on the model alone (MODEL-RUN
  PASS, 4,624 cycles, 5,745 lines of TSV).
* After the release, commit 3bf7ff8 changed the partition testbench and its
  model (a refresh part that posted columns outside its lanes' ranges, which
  failed the scoreboard with 8 of 68 seeds but not with seed 1, and a register
  request in the last cycle of a partition reset). The release's own bench
  passes with its seed, and no RTL changed. On commit bae41f5 the CI run's
  partition bench, coverage and mutants pass with the changed bench: 30 of 30
  and 18 of 20 mutants caught, 3.4 s of simulation for the 12 runs.
