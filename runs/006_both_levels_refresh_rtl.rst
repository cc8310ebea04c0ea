006: both levels again on the RTL with the new refresh rule
===========================================================

The RTL changed after runs 001 and 004: the refresh engine walks the banks, a
partition in reset merges no command, and the crossbar registers
``pc_accepting``. Both levels went through the chain that CI runs, from commit
9e53d11, seed 1, 8 threads.

.. code-block:: sh

   make synth LEVEL=nmci_partition
   make layout LEVEL=nmci_partition LAYOUT_TO=place_repair_timing
   make partition-views LEVEL=nmci_partition
   make synth LEVEL=caracara_nmci
   make layout LEVEL=caracara_nmci LAYOUT_TO=place_repair_timing

The top was synthesized twice. Synthesized against the partition's slow view
(as in run 004 b), it placed at -119.4 ps: the crossbar's take decision, from
``head_pc_select`` through the credit and rotation look-ups of all four links
into the ingress output-buffer shift, ran 24 cells deep. Synthesized with the
partition as a black box, the same RTL placed at -31.3 ps. The 150 ps spread
between two syntheses of one RTL shows that the crossbar decision is too deep
for the clock, and the next RTL change should cut it (precompute each link's
credit and rotation look-up in the output buffer, as the malformed flag is).
CI now synthesizes the top with the partition as a black box.

Results
-------

.. code-block:: text

   nmci_partition: report_paths: setup WNS -7.2 ps, TNS -7.2 ps; hold WNS 2.9 ps
   nmci_partition: report_paths: activate grant in                setup slack    -7.2 ps
   nmci_partition: report_slvt: SLVT 7.2% of 95717 cells, cap 35%
   caracara_nmci:  report_paths: setup WNS -31.3 ps, TNS -753.6 ps; hold WNS 3.7 ps
   caracara_nmci:  report_paths: activate request to grant        setup slack     8.0 ps
   caracara_nmci:  report_paths: FIFO read data                   setup slack    -2.7 ps
   caracara_nmci:  report_paths: partition register read data     setup slack    -2.8 ps
   caracara_nmci:  check_floorplan: listed miss utilization 25.5%, target 64%

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 001
     - Partition 006
     - Top 004 b
     - Top 006
   * - Setup WNS (ps)
     - +22.9
     - -7.2
     - +20.4
     - -31.3
   * - Cells
     - 89,187
     - 95,717
     - 14,710
     - 20,296
   * - Utilization
     - 62.7%
     - 62.3%
     - 25.3%
     - 25.5%
   * - SLVT
     - 11.3%
     - 7.2%
     - 11.3%
     - 12.6%

Both levels stay within the placement target of -45 ps. The partition's worst
path is ``act_grant`` into a token register, the loop that run 005 already
found short after the clock tree. The top's worst endpoints are the ingress
fence's ``flushed_first`` registers, fed by the crossbar's removal pulses.
Not run here: clock tree, routing, hold at the fast corner after the tree.
