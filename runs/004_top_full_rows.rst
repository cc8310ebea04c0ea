004: top with rows in every region that can hold its logic
==========================================================

After runs 002 and 003 the strip, the link column, the area below the keep-out
and the north band got their rows back. The outline stays at 556.20 x 278.10
um and the partition at its least height, since a taller partition only widens
the link column. What the row leaves goes to the link column (27.918 um), the
east margin is 1.08 um, and the east pins stand beside the strip so that their
buffers find rows there. The placer keeps no halo around the blocks.

.. code-block:: sh

   make partition-views LEVEL=nmci_partition LAYOUT_ODB=3_6_place_repair_timing
   make synth LEVEL=caracara_nmci PARTITION_LIB=build/flow/nmci_partition/views/nmci_partition_slow.lib \
       PARTITION_LEF=build/flow/nmci_partition/views/nmci_partition.lef
   make layout LEVEL=caracara_nmci LAYOUT_TO=place_repair_timing

Run (a) used the top netlist of runs 002 and 003, run (b) the one synthesized
again against the views as written for the record (14,710 cells). Run (b) gave
the same figures on 4 and on 8 threads, and took 92 s from the netlist to the
placed stage.

Results
-------

.. code-block:: text

   report_paths: setup WNS 20.4 ps, TNS 0.0 ps; hold WNS 3.4 ps
   report_paths: activate request to grant        setup slack    28.3 ps
   report_paths: budget expiry                    setup slack   260.6 ps
   report_paths: FIFO read data                   setup slack    59.1 ps
   report_paths: partition credits                setup slack    20.4 ps
   report_paths: partition register read data     setup slack   122.5 ps
   check_floorplan: FAIL utilization 25.3%, target 64% (62 to 70% at this stage)
   [INFO GRT-9010] 88 gcell edges exceed the adjusted capacity by 88 tracks; all have free tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - 002 (b)
     - 004 (a)
     - 004 (b)
   * - Worst setup slack
     - -263.1 ps
     - -2,242.8 ps
     - -27.5 ps
     - +20.4 ps
   * - Total negative slack
     - -172,908 ps
     - -495,318 ps
     - -72.5 ps
     - 0
   * - Utilization of the top logic
     - 8.6%
     - 68.4%
     - 25.4%
     - 25.3%
   * - SLVT share
     - 14.0%
     - not run
     - 18.8%
     - 11.3%

All other floorplan checks pass: the keep-out and its halo are empty, every pin
is on its edge, the FIFO macros face the logic, signal routing stays at or
below M7 and crosses the partitions on M7 alone, and the 16 chains hold all
3,240 scan flops.

The sign-off command's early run on the DEF of run (b) passed every check it
makes (lock, placement, exceptions, constrained, sdc) in 2.3 minutes.

The placer put the crossbar and the drop counters in the strip under
``u_partition0`` and ``u_partition1``, the arbiter at the strip's centre (x
281 um), and the register access and AHB slave in the east half of the strip.
The area below the keep-out holds almost nothing. The activate loop to
``u_partition3`` meets with 28.3 ps. Its worst path runs from the request pin
of ``u_partition0`` through 100 ps of repeaters and the arbiter's prefix logic
to the grant pin of ``u_partition3``. The FIFO read data reaches the malformed
check with 59.1 ps, and the partitions' register read data reaches the
response register with 122.5 ps. Routing the boundary nets on M6 and M7
(``set_net_routing``) moved the placement estimate of run (a) by 0.5 ps only,
because those nets are already buffered, so it was not kept.

The worst path of run (b) starts at ``credit_return[8]`` of ``u_partition3``,
for which the partition's slow view gives 512 ps from the clock, while the
partition alone times that port at 263 ps. The view holds a second arc for the
pin that starts at 402 ps. Flat timing will tell whether the top's figure is
pessimistic.

Diagnosis
---------

The timing target is met at placement. The utilization target is not, and
cannot be with this top: 64% of these rows would hold about 10,000 um2 of top
cells, three and a half times the 2,831 um2 that placement gives. The floorplan
check fails on this item alone, and the target stays open until the plan
restates it or the top logic grows.

Not checked: the top's clock tree, routing, flat timing with the partition's
parasitics, IR drop.
