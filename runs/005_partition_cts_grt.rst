005: partition through the clock tree and global routing
========================================================

.. code-block:: sh

   make layout LEVEL=nmci_partition LAYOUT_TO=grt LAYOUT_THREADS=8

The run took 209 s from the placed stage of run 001. Repair after the tree
runs from the project's hook with the port budgets taken against the built
tree.

Results
-------

.. code-block:: text

   [INFO CTS-0901]  Latency 286.7 - 312.3 ps, skew 25.6 ps, largest slew at a register 38.0 ps, wire 16758 um
   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   report_paths: setup WNS -2.2 ps, TNS -2.2 ps; hold WNS -15.9 ps
   report_paths: queue read data                  setup slack    16.9 ps
   report_paths: activate request out             setup slack    10.1 ps
   report_paths: activate grant in                setup slack    -2.2 ps

Global routing uses 37.7% of the tracks (M3 51.8%, M5 44.4%). Five gcell
edges are over by one track each, with free tracks beside them, and the
tightest spot is at 108% near the west macro column.

The setup miss and the hold misses are on the same registers, the activate
grant and request registers of the schedulers:

.. code-block:: text

                      337.4  337.4   clock network delay (propagated)
                      730.0 1067.4 ^ input external delay
     1   10.0   49.9   17.3 1084.6 ^ act_grant[1] (in)
     2    8.3   22.0   35.7 1120.3 ^ input196/Y (BUFx6f_ASAP7_75t_SL)
     1    0.6   13.4   21.0 1141.3 ^ remap13624/Y (AO21x1_ASAP7_75t_SL)
                      279.3 1188.3   clock network delay (propagated)
                             -2.2   slack (VIOLATED)

   g_channel[2].u_scheduler.g_pc[0].u_pc_scheduler.act_request$_SDFF_PP0_/D  -11.66 (hold)
   g_channel[2].u_scheduler.g_pc[0].u_pc_scheduler.token$_SDFF_PP0_/D        -9.89 (hold)

Diagnosis
---------

The grant input has 152 ps after its port delay of 730 ps, and 74 ps of it
are used. The rest goes to the clock: the budget counts from the mean arrival
(337 ps late at the slow corner with the 5% derate), while these registers
stand at the tree's root and are clocked at 279 ps early-derated. With setup
at zero on these paths, hold repair cannot pad them. The minimum input delay of
0 is also far below what the loop through the top can deliver, since the grant
is made from the request registers through the arbiter. Either the budget of the
activate loop moves some 15 ps from the top to the partition (the top has 28
ps on the loop at placement), or the grant input gets a minimum delay that the
top's loop guarantees, with its reason. Both are constraint changes that the
top must confirm after its own clock tree.

Detailed routing was not run, because the overflow is not zero and hold is
missed. Not checked: DRC, routed timing, IR drop.
