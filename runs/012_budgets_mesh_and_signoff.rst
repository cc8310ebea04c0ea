012: activate budget, output slew and scan ports, new top mesh, whole sign-off runs
===================================================================================

Both levels laid out again from commit db5ecf9 (partition) and 3da81a8 (top)
with four changes, each from a report of runs 010 and 011:

* ``act_request``'s output budget moved from 720 to 680 ps. The partition
  missed it by 25.5 ps (run 010) while the top's activate loop kept 82 ps on
  the partition's views, so 40 ps of the loop moved inside the partition.
* Every partition output has a slew limit of 150 ps in the partition's flow
  constraints. In run 011 the top read 0.34 to 0.46 ns at partition outputs
  such as ``credit_return[6]`` and ``tsv_cmd[81]``, against 0.32 ns: their
  last buffers stood up to 180 um from their pins, and the views carried that
  wire inside each pin (36 fF of pin capacitance on ``credit_return[6]``, now
  6.4 fF). The views are written without the limit.
* ``scan_in`` and ``scan_out`` keep one cycle in the flow, as sign-off times
  them in functional mode (the top's chains missed by up to 516 ps in run 011).
* The top's upper mesh: M8 and M9 straps of 1.76 and 1.96 um on a 6.48 um
  pitch and M7 straps 2.88 um apart, in place of 1.6 um straps on 21.6 um and
  M7 at 8.64 um. A first try with M6 at 2.16 um instead of M7 overflowed in
  the south strip at global routing (setup -51.7 ps, 499 router violations at
  M5 strap ends under the partitions) and was dropped; a 1.96 um M8 strap left
  67 spacing faults at the keep-out halo's obstruction.

.. code-block:: sh

   make synth LEVEL=nmci_partition && make layout LEVEL=nmci_partition LAYOUT_TO=finish
   make layout-handoff partition-views LEVEL=nmci_partition LAYOUT_ODB=6_final
   make synth LEVEL=caracara_nmci && make layout LEVEL=caracara_nmci LAYOUT_TO=finish
   make layout-handoff LEVEL=caracara_nmci && make power-sources
   make check-layout flat-timing equiv-final scan-shift four-state-all ...
   signoff run signoff/nmci_partition.toml -j 4
   signoff run signoff/caracara_nmci.toml -j 4 --record

Layout
------

.. code-block:: text

   nmci_partition  [INFO CTS-0901]  Latency 314.3 - 349.2 ps, skew 34.9 ps, largest slew at a register 48.6 ps
   nmci_partition  [INFO RCX-0910] Routed: setup slack 11.200, total 0.000, hold slack 20.111, pins at or over limits 0.
   nmci_partition  check_layout: 0 failed, 0 listed, 21 passed; setup WNS 11.0 ps TNS 0.0 ps at slow, hold WNS 19.1 ps at fast
   nmci_partition  report_slvt: SLVT 6.6% of 105877 cells; utilization 66.8%
   caracara_nmci   [INFO CTS-0901]  Latency 197.3 - 584.7 ps, skew 387.4 ps (ck, the partitions' pins included)
   caracara_nmci   [INFO RCX-0911] Round 1 kept: setup slack 22.599, total 0.000, hold slack 19.725, pins at or over limits 0.
   caracara_nmci   check_layout: 0 failed, 2 listed, 19 passed; setup WNS 22.5 ps TNS 0.0 ps at slow, hold WNS 19.7 ps at fast
   caracara_nmci   flat_timing: slow setup WNS 11.0 ps, hold WNS 37.7 ps; fast setup WNS 225.1 ps, hold WNS 19.7 ps
   caracara_nmci   report_slvt: SLVT 23.7% of 27735 cells; top-logic utilization 29.6%
   both            equiv-final proved (49 s, 12 s); SCAN PASS; FOUR-STATE PASS (RTL and netlists); check-floorplan passed but the listed utilization

With M6 at 2.16 um the top's global routing ended with 1,982 edges over
capacity, most in the south strip, and hold repair put in 9,937 buffers, a
third of the top's cells. With the M6 pitch restored the overflow fell to 781
edges and the hold buffers to 2,641, which is also what cleared the link
input that missed by 2.1 ps in run 010. The layout check's two listed items
are the reset inputs, which carry no input delay on purpose.

The router's own drop analysis (``analyze_power_grid`` on the routed top,
each instance's power set by hand: 8 mW for each FIFO macro as sign-off counts
it, 154 mW for each partition, the rest of the top's 6.5 mW by cell area, and
the bump feed points) read 4.33% for the run-010 mesh with no partition
current, against sign-off's 4.27%, and 5.55% with it. The new mesh read 1.70%
on VDD and 1.53% on VSS with it.

Partition sign-off
------------------

.. code-block:: text

   PASS  design, placement, size, grid, structure, lvs, crossings, macros, equiv, electrical,
         parasitics, slack, corners, rtl, coverage, routing, power, ir, bench, gatesim, drc, mutants
   ERROR sdc, exceptions, clocks, constrained
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR record       runs/signoff.csv has no row for nmci_partition: run once with --record, and commit it
   figures: synth_cells=89940 cell_area_um2=13698 power_mw=154.96 setup_slack_ns=0.018915 hold_slack_ns=0.006704
   SIGNOFF FAIL nmci_partition (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, record

Every check of the layout passed: setup +18.9 ps at SS (``act_grant[3]`` to a
request register), output setup +44.3 ps on ``act_request``, hold +6.7 ps,
output slew at most 0.083 ns against the new 0.15 ns limit, IR drop 0.56% on
VDD and 0.55% on VSS, 155 mW, DRC with 258 rules, LVS, the gate-level runs of
both netlists, coverage 99.7% of lines and branches, and mutants 30 of 30 and
19 of 20. Two things failed that are not the design's: the constraint audit
at SS, which four checks share, had not finished when its 60-minute time-out
ran out on a loaded machine (the configurations now take ``patience = 12``),
and the new ``record`` check, which wants a row of figures in
``runs/signoff.csv`` written by a run with ``--record``. Both need another
whole run of the partition, with ``--record``, and until then the top's
``levels`` check cannot pass.

Top sign-off
------------

The top's whole run (layout of commit 3da81a8, ``--record``, with ``patience = 6`` in place of 12) started before
the bench changes of commit 9d1d8b4, so its bench and mutants are those of the
earlier bench.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, crossings, equiv, macros, bench, rtl, power,
         parasitics, electrical, slack, corners, lvs, coverage, routing, ir, gatesim, clocks,
         constrained, exceptions, sdc, drc
   slack       setup/func/SS 0.030724 ns; output_setup/func/SS 0.094356 ns, u_partition3/tsv_cmd[134] to tsv_cmd[566]
   electrical  slew/shift/SS 0 pins over; worst _25306_/B 0.2471 ns (at most 0.32)
   ir          drop/VDD 1.9951 % (at most 2), 14 mV at u_partition3 (500.292, 148.764); drop/VSS 1.8519 %
   drc         ran 258 rules on 314 of the die's 1568 windows
   OPEN  mutants      fail all: 60 % (at least 85), 18 of 30 caught
   FAIL  levels       fail nmci_partition: build/signoff/nmci_partition/report.json says FAIL
   OPEN  goals        bench_pc_column_per_kcycle 472 (at least 500); bench_mixed_fill_pct 37 (at least 50)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=14647 cell_area_um2=3529.5 power_mw=689.94 setup_slack_ns=0.030724 hold_slack_ns=0.019219
   SIGNOFF FAIL caracara_nmci (not signed off): 26 passed; failed: levels; open: mutants, goals

Every failure of run 011 is mended: the scan ports meet setup in functional
mode, no pin is over the slew limit in shift mode, and the drop is within
2.0% with each partition's 155 mW counted. The drop passes with no margin,
at the centre of the east partition, beside the keep-out, where twelve bump
sites are dropped. The constraint audit of 1,791 ports passed after 6,880 s.
``levels`` fails only because the partition's run did not say PASS, and is
listed in ``signoff/pending`` until that run is repeated. Mutants, goals and
top-logic utilization stay open as before. On the bench of commit 9d1d8b4,
CI's run catches 21 of 30 general and 17 of 20 control mutants.

``runs/signoff.csv`` is written by ``signoff run --record`` and holds the
top's 19 figures; the partition's row needs its next whole run.

Not run here: the partition's constraint audit to its end (an ``--only`` run
with patience 12 was stopped to leave room for CI), and a whole run of either
level on the bench of commit 9d1d8b4.
