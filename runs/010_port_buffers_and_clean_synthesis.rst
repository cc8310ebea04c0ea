010: every port buffered, both levels from a clean synthesis
============================================================

The layout that CI rebuilds from commit a541d00: both levels synthesized
afresh on the current constraints, every port keeping a buffer of its own
through placement and repair, the grant budget at 675 ps and the request
budget at 720 ps, then routed to GDS.

.. code-block:: sh

   make synth LEVEL=nmci_partition
   make layout LEVEL=nmci_partition LAYOUT_TO=finish
   make layout-handoff LEVEL=nmci_partition
   make partition-views LEVEL=nmci_partition LAYOUT_ODB=6_final
   make synth LEVEL=caracara_nmci
   make layout LEVEL=caracara_nmci LAYOUT_TO=finish
   make layout-handoff LEVEL=caracara_nmci
   make check-layout LEVEL=...; make flat-timing; make equiv-final LEVEL=...

Results
-------

.. code-block:: text

   nmci_partition  [INFO CTS-0901]  Latency 339.8 - 355.1 ps, skew 15.2 ps, largest slew at a register 48.6 ps
   nmci_partition  [INFO RCX-0910] Routed: setup slack -5.831, total -7.393, hold slack 17.886
   nmci_partition  check_layout: 0 failed, 1 listed, 20 passed; setup WNS -25.5 ps TNS -46.8 ps at slow, hold WNS 13.4 ps at fast
   nmci_partition  report_paths: activate request out  setup slack  -25.5 ps; activate grant in  13.9 ps; queue read data  24.9 ps
   nmci_partition  report_slvt: SLVT 14.4% of 105987 cells; utilization 67.0%
   nmci_partition  equiv-final: proved in 53 s; scan-shift: SCAN PASS; four-state netlist: FOUR-STATE PASS
   caracara_nmci   [INFO RCX-0911] Round 1 kept: setup slack 17.293, total 0.000, hold slack 18.801, pins at or over limits 69
   caracara_nmci   check_layout: 0 failed, 3 listed, 18 passed; setup WNS -2.1 ps TNS -2.2 ps at slow, hold WNS 18.8 ps at fast
   caracara_nmci   flat_timing: slow setup WNS -2.1 ps (listed); fast setup WNS 202.1 ps, hold WNS 18.8 ps
   caracara_nmci   report_slvt: SLVT 21.3% of 30784 cells; top-logic utilization 30.7%

Diagnosis
---------

Run 008's partition had come from a netlist synthesized on older budgets. The
same RTL synthesized on the current constraints, as CI does, placed the far
channels' activate request registers about 250 um from their south-edge pins,
and ``act_request[7]`` missed by 41.3 ps (CI run of commit fc0e4e3). The
register is clocked up to 40 ps after the mean arrival, and its pin is reached
through 90 ps of inverters and wire. 20 ps more of the loop on the request side
brought the miss to 25.5 ps. The router's repair read the path 20 ps better on
its own extraction (-5.8 ps) than the final extraction does. The fix left is
physical: place each channel's activate pins beside its scheduler, which the
top's loop can afford (it had 83 ps to spare in run 008), or keep the request
registers at the pins.

At the top, one link input misses by 2.1 ps. Hold repair put seven buffers and
delay cells on it (330 ps) although the path keeps 85 ps of hold at the fast
corner, and the input budget's reference register is clocked 89 ps after the
input register. Three of the cells are ``HB2xp67`` delay cells, a family that the
flow's dont-use list bars; which repair step put them in was not traced. The router's
repair also left 69 pins at or over their slew or capacitance limit.

Both misses are listed in ``signoff/pending``. Not run on this layout: the
whole sign-off of either level. The pictures are
``010_nmci_partition_routed.png`` and ``010_caracara_nmci_routed.png``.
