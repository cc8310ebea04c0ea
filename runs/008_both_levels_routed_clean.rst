008: both levels routed with setup and hold met in the flow
==========================================================

The RTL of commit 388c8a5 (the protocol findings F1, F2 and F4 in), seed 1.
Against run 007 the partition's activate loop took 40 ps more of the cycle and
``act_grant`` a 30 ps minimum delay, the hold margins rose to 25 ps
(partition) and 20 ps (top), the router's own repair now runs on the extracted
routed wires, the scan chains end in a buffer, and the top's rows keep clear of
the keep-out's halo.

.. code-block:: sh

   make synth LEVEL=nmci_partition
   make layout LEVEL=nmci_partition LAYOUT_TO=finish
   make layout-handoff LEVEL=nmci_partition
   make partition-views LEVEL=nmci_partition LAYOUT_ODB=6_final
   make synth LEVEL=caracara_nmci
   make layout LEVEL=caracara_nmci LAYOUT_TO=finish
   make layout-handoff LEVEL=caracara_nmci
   make check-layout LEVEL=...; make flat-timing; make equiv-final LEVEL=...; make scan-shift LEVEL=...

The partition took 879 s to GDS and the top 328 s, on a shared machine.

Results
-------

.. code-block:: text

   nmci_partition  [INFO CTS-0901]  Latency 312.0 - 345.9 ps, skew 33.9 ps, largest slew at a register 48.2 ps
   nmci_partition  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   nmci_partition  [INFO RCX-0910] Routed: setup slack -0.621, total -0.621, hold slack 11.072
   nmci_partition  [INFO RCX-0911] Round 1 kept: setup slack 4.694, total 0.000, hold slack 19.586
   nmci_partition  check_layout: 0 failed, 0 listed, 21 passed; setup WNS 10.8 ps at slow, hold WNS 9.2 ps at fast
   nmci_partition  report_slvt: SLVT 6.7% of 106743 cells; utilization 67.0% after routing
   nmci_partition  equiv-final: proved in 48 s; scan-shift: 8 chains of 1,635 or 1,636 flops pass
   caracara_nmci   [INFO CTS-0901]  Latency 173.8 - 553.8 ps, skew 379.9 ps (ck, the partitions' pins included)
   caracara_nmci   [INFO RCX-0911] Round 2 kept: setup slack 22.543, total 0.000, hold slack 16.108
   caracara_nmci   check_layout: 0 failed, 2 listed, 19 passed; setup WNS 16.6 ps at slow, hold WNS 16.1 ps at fast
   caracara_nmci   flat_timing: slow setup WNS 16.6 ps; hold WNS 19.0 ps. fast setup WNS 218.3 ps; hold WNS 16.1 ps
   caracara_nmci   report_slvt: SLVT 23.0% of 31434 cells; top-logic utilization 30.8% after routing
   caracara_nmci   equiv-final: proved in 11 s; scan-shift: 16 chains pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 007
     - Partition 008
     - Top 007
     - Top 008
   * - Setup WNS, slow, routed (ps)
     - -0.6 (flow)
     - +10.8
     - -64.2
     - +16.6
   * - Hold WNS, fast, routed (ps)
     - -10.0 (sign-off)
     - +9.2
     - +2.5
     - +16.1
   * - Router DRC
     - 0
     - 0
     - 0 (1 in a fresh check)
     - 0
   * - Flow's IR drop, every top strap a source
     - 0.55%
     - 0.55%
     - stopped (M8, M9)
     - 1.90% VDD, 1.60% VSS

Diagnosis
---------

The top's ``ck`` registers sit at about 550 ps of latency because they must meet
the partitions' registers, which the partitions' pins reach at 170 to 230 ps
and each partition's own tree 310 to 345 ps later. With the 5% derate on that
latency every input and output port of the top needs some 60 ps of hold, so
repair put 15,757 buffers into the top (1,256 um2), most of them on the link
inputs and the scan paths. The tsv_cmd outputs got some of them at global
routing as well, although they have over 100 ps of hold, and lost setup; the
routed repair, aiming at 20 ps of setup, sized them back.

The top's 2,312 gcell edges over the adjusted capacity all have free tracks,
and the router finished without a violation. The flow's IR figures count every
top strap as a source, so they are not the sign-off figures: the bump array
of the physical design chapter is the top's source model.

Not run in this record: the whole sign-off of either level (see the runs
table), DRC decks. The pictures are ``008_nmci_partition_routed.png`` and
``008_caracara_nmci_routed.png``.
