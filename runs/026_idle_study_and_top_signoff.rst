026: idle throughput over 64 random streams, and the top's whole sign-off run
=================================  ================  ================
Figure                             Run 025           Run 026
=================================  ================  ================
``bench_idle_uops_per_kcycle``     3981              3980
``bench_cycles`` (workload run)    11,288            45,328
``power_mw``                       308.9             323.6
IR drop, VDD / VSS                 1.214% / 1.152%   1.517% / 1.441%
=================================  ================  ================

The power is taken over the whole workload run, which now spends most of
its 41 us with every link at full rate, where before the filling and
draining of the FIFOs took a larger share: the link FIFO macros go from 47.8
to 60.2 mW, and the top's own cells from 8.3 to 10.5 mW, with each partition
still at the 63.23 mW of its own run. The drop, at a link FIFO macro of link
1, stays under the 2.2% limit. Power and drop are estimates, as the run's
notes say.

The layouts are run 025's, so the routed pictures are still
``024_caracara_nmci_final.png`` and ``024_nmci_partition_final.png``, and no
new picture is committed.
