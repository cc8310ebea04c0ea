013: both levels rebuilt from an empty build folder, whole sign-off runs
========================================================================

Both levels were built again from the RTL to GDS on a new machine with an
empty build folder, from commit 9d1d8b4, whose layout inputs are those of
run 012. Then each level had a whole sign-off run with ``--record``, the
partition first.

.. code-block:: sh

   make kit synth LEVEL=nmci_partition
   make layout LEVEL=nmci_partition LAYOUT_TO=finish
   make layout-handoff partition-views LEVEL=nmci_partition LAYOUT_ODB=6_final
   make synth LEVEL=caracara_nmci && make layout LEVEL=caracara_nmci LAYOUT_TO=finish
   make layout-handoff LEVEL=caracara_nmci && make power-sources
   make check-floorplan check-layout report-slvt equiv-final scan-shift LEVEL=...
   make flat-timing four-state-all
   signoff run signoff/nmci_partition.toml -j 8 --record
   signoff run signoff/caracara_nmci.toml -j 8 --record

Layout
------

Every flow figure equals run 012's to the last digit, ``make power-sources``
wrote the same feed points, and the pictures drawn from the new DEFs are the
same files byte for byte as ``012_*_routed.png``. The partition took 13
minutes to its views and the top 4 minutes, on 8 threads.

.. code-block:: text

   nmci_partition  [INFO RCX-0910] Routed: setup slack 11.200, total 0.000, hold slack 20.111, pins at or over limits 0.
   nmci_partition  check_layout: 0 failed, 0 listed, 21 passed; setup WNS 11.0 ps TNS 0.0 ps at slow, hold WNS 19.1 ps at fast
   nmci_partition  report_slvt: SLVT 6.6% of 105877 cells, cap 35.0%
   nmci_partition  equiv-final: nmci_partition proved in 38 s; SCAN PASS
   caracara_nmci   [INFO RCX-0911] Round 1 kept: setup slack 22.599, total 0.000, hold slack 19.725, pins at or over limits 0.
   caracara_nmci   check_layout: 0 failed, 2 listed, 19 passed; setup WNS 22.5 ps TNS 0.0 ps at slow, hold WNS 19.7 ps at fast
   caracara_nmci   report_slvt: SLVT 23.7% of 27735 cells, cap 35.0%
   caracara_nmci   equiv-final: caracara_nmci proved in 6 s; SCAN PASS
   both            flat_timing: slow setup WNS 11.0 ps, hold WNS 37.7 ps; fast setup WNS 225.1 ps, hold WNS 19.7 ps
   both            FOUR-STATE PASS (three runs); check-floorplan: all checks passed at both levels

The SHA-1 of the outputs, for a later rebuild to compare with:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-1, first 12 digits
   * - ``build/flow/nmci_partition/final.def``
     - 9eeb913ed50a
   * - ``build/flow/nmci_partition/final.gds``
     - 7b1acb482291
   * - ``build/flow/caracara_nmci/final.def``
     - 272ec9530ce0
   * - ``build/flow/caracara_nmci/final.gds``
     - 85d8e734b696
   * - ``build/synth/nmci_partition/nmci_partition.v``
     - faf8a600d667
   * - ``build/synth/caracara_nmci/caracara_nmci.v``
     - 601ba8023bed

Partition sign-off
------------------

.. code-block:: text

   PASS  placement, design, size, structure, grid, crossings, lvs, equiv, bench, parasitics,
         electrical, slack, corners, macros, rtl, coverage, routing, gatesim, drc, power,
         mutants, ir, exceptions, constrained, clocks, sdc
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=89940 cell_area_um2=13698 power_mw=154.96 setup_slack_ns=0.018915 hold_slack_ns=0.006704
   SIGNOFF PASS nmci_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off. The whole run took 53 minutes on 8 cores. The
constraint audit at the slow corner, which ran out of its time-out in run 012,
finished in 42 minutes in functional mode and 40 in shift mode. Its figures
equal run 012's: setup +18.9 ps at SS and hold +6.7 ps (shift mode at FF),
drop 0.56%, 155 mW, coverage 99.7% of lines and of branches, mutants 30 of 30
and 19 of 20. ``runs/signoff.csv`` now holds its row.

Top sign-off
------------

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, parasitics, crossings, electrical,
         slack, corners, coverage, macros, rtl, bench, power, gatesim, routing, ir, lvs, clocks,
         constrained, exceptions, sdc, drc
   ir          drop/VDD 1.9951 % (at most 2), 14 mV
   OPEN  mutants      fail all: 70 % (at least 85), 21 of 30 caught
   FAIL  levels       1 of 2 items passed
           pass nmci_partition: build/signoff/nmci_partition/report.json says PASS
           fail pending/*: nothing fails under the pending row caracara_nmci:levels: remove the row
   OPEN  goals        bench_pc_column_per_kcycle 472 (at least 500); bench_mixed_fill_pct 37 (at least 50)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL caracara_nmci (not signed off): 26 passed; failed: levels; open: mutants, goals

The whole run took 70 minutes on 8 cores, most of it in the constraint audit
(48 minutes) and the DRC deck on 314 windows (52 minutes), which ran side
by side. The
partition's pass satisfies ``levels``, which failed only on its own pending
row, now removed, so the same layout stands open on mutants and goals alone.
Every figure equals run 012's: setup +30.7 ps and hold +19.2 ps on the
partition's views, 690 mW, 372,810 cells over all levels, coverage 99.8% of
lines and 98.0% of branches, 21 of 30 general and 17 of 20 control mutants.
The top's rows in ``runs/signoff.csv`` came out unchanged.

Top sign-off on the new bench
-----------------------------

The top's whole run was repeated on the same layout with the bench of commit
621b013, whose new parts of ``lend_reclaim`` and ``refresh`` catch seven more
general mutants, and with the pending rows for ``levels`` and the top's
mutants removed.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, parasitics, crossings, macros,
         electrical, slack, corners, coverage, rtl, bench, power, gatesim, routing, ir, lvs,
         clocks, constrained, exceptions, sdc, mutants, drc, levels
   mutants     all: 93 % (at least 85), 28 of 30 caught; control: 90 % (at least 70), 18 of 20
   OPEN  goals        bench_pc_column_per_kcycle 472 (at least 500); bench_mixed_fill_pct 37 (at least 50)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN caracara_nmci (not signed off): 28 passed; open: goals

The run took 63 minutes. The bench's twelve runs take 31.6 s together in RTL
simulation, under the 40 s that sign-off asks for, and pass in the gate-level
runs of both netlists. Every other figure, and the top's rows in
``runs/signoff.csv``, came out as in the first top run above.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 012
     - Run 013, first top run
     - Run 013, new bench
   * - Partition verdict
     - FAIL (audit time-out, no record)
     - PASS
     - PASS
   * - Top verdict
     - FAIL (levels)
     - FAIL (stale pending row)
     - OPEN (goals)
   * - Top mutants, general and control
     - 18 of 30, 17 of 20
     - 21 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - Top IR drop, VDD
     - 1.995%
     - 1.995%
     - 1.995%

Not run in this record: a layout with any change, and the protocol model
checks.
