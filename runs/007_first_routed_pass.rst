007: first pass of both levels through routing and GDS
======================================================

Both levels went from their netlists to GDS for the first time, on the RTL of
commit 8f88ddc, seed 1, 8 threads, with the clock-tree settings of the
physical design chapter (BUFx12 and BUFx8 in RVT) and the partition's views
written from its routed database, one corner a session.

.. code-block:: sh

   make layout LEVEL=nmci_partition LAYOUT_TO=finish
   make layout-handoff LEVEL=nmci_partition
   make partition-views LEVEL=nmci_partition LAYOUT_ODB=6_final
   make synth LEVEL=caracara_nmci
   make layout LEVEL=caracara_nmci LAYOUT_TO=finish
   signoff run signoff/nmci_partition.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna -j 4

The partition took 588 s from its netlist to GDS, the top 219 s. Detailed
routing took 21 s at each level.

Results
-------

.. code-block:: text

   nmci_partition  [INFO CTS-0901]  Latency 320.5 - 347.2 ps, skew 26.6 ps, largest slew at a register 48.0 ps
   nmci_partition  [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   nmci_partition  [INFO FLW-0009] Clock ck slack -0.592
   nmci_partition  5_route_drc.rpt: 0 violations; [INFO ANT-0002] Found 0 net violations.
   nmci_partition  Percentage drop : 0.55 % (VDD, flow's own analysis, every top strap a source)
   signoff         PASS  placement, grid, macros; setup met in func and shift at SS, TT and FF
   signoff         FAIL  slack  hold/func/FF: -0.009 ns, act_grant[6] to ...u_pc_scheduler.token; 4 of 26861 endpoints miss
   signoff         FAIL  electrical  port_buffers: 6 ports meet logic with no buffer: scan_out[1], scan_out[2], ...
   caracara_nmci   [INFO CTS-0901]  Latency 170.6 - 558.2 ps, skew 387.5 ps (hclk sinks and the partitions' pins included)
   caracara_nmci   report_paths: setup WNS -64.2 ps, TNS -2008.5 ps; hold WNS 2.5 ps
   caracara_nmci   report_paths: activate request to grant        setup slack    68.8 ps
   caracara_nmci   5_route_drc.rpt: 0 violations

Diagnosis
---------

The partition's grant registers had no window: sign-off took the port budget
from a reference register 28 ps earlier than the token register at the fast
corner, and the grant path to the token register shares its D pin with the
issue loop, so the flow's hold repair, which saw +10 ps, could not pad it
without breaking setup. Flat timing of both levels later gave this path 124 ps
of hold at the fast corner, since the top's grant comes from a register
through the arbiter. The grant side therefore got 30 ps more of the loop (the
top had 69 ps to spare on it) and a minimum input delay of 30 ps.

The scan chains ended on flops that drive ``scan_out`` directly, since the
flow buffers ports before the chains are stitched. The stitching now puts a
buffer before each ``scan_out``.

At the top, the ``ck`` registers sit at 525 to 575 ps of latency, the FIFO
macros at 490 to 520 ps and the partitions' pins at 168 to 228 ps, to which each
partition adds its own 320 ps, so the tree is balanced to the partitions'
registers. The setup misses were two flow artefacts: hold repair padded the
``tsv_cmd`` outputs for the path from ``scan_en`` through the partitions'
slot gates (which sign-off holds constant), and bounded ``scan_en`` to the bus
clock's gates by the one-cycle crossing limit. Both got flow-only exceptions.
The top's final report also stopped twice: on M8 and M9 without resistance
(the platform's values), and on 60 fillers below the keep-out's halo, whose
rail stopped at the halo's obstruction.

Not run: the top's sign-off, IR drop with bump sources, DRC and LVS decks,
equivalence of the final netlists. The pictures are
``007_nmci_partition_routed.png`` and ``007_caracara_nmci_routed.png``.
