001: partition placed at three candidates
=========================================

The partition was synthesized again with ``CANDIDATES`` = 3 and placed on the
outline that ``make report-outline`` derives from the new netlist.

.. code-block:: sh

   make synth LEVEL=nmci_partition
   make layout LEVEL=nmci_partition LAYOUT_TO=place_repair_timing LAYOUT_THREADS=8

Synthesis gave 89,187 cells (12,938 flops, 57 clock gates, 16 macros), against
110,793 at eight candidates in the first pass. With the flops counted as scan
flops the cells take 12,408 um2, so the core keeps its 922 rows and narrows
from 122.688 to 105.408 um. The outline is 107.568 x 251.100 um. The flow took
240 s to the placed stage on 8 threads.

Results
-------

.. code-block:: text

   report_paths: setup WNS 22.9 ps, TNS 0.0 ps; hold WNS 2.5 ps
   report_paths: queue read data                  setup slack    24.6 ps
   report_paths: activate request out             setup slack    22.9 ps
   report_paths: activate grant in                setup slack    33.4 ps
   check_floorplan: pass utilization 62.7%, target 62%
   check_floorplan: pass 8 scan chains hold all 12938 scan flops
   report_slvt: SLVT 11.3% of 97047 cells, cap 35%
   [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (C = 8)
     - This run (C = 3)
   * - Cells after placement
     - 119,167
     - 97,047
   * - Worst setup slack
     - +19.2 ps
     - +22.9 ps
   * - Worst hold slack
     - +2.0 ps
     - +2.5 ps
   * - Utilization
     - 62.1%
     - 62.7%
   * - SLVT share
     - 11.8%
     - 11.3%

The worst path is the activate request register to its south-edge pin, which
has 132 ps after the port delay of 750 ps. The queue macro's read data into the
drop counter of the window's landing logic has 24.6 ps: the macro takes 240 ps
(its typical view derated by 10%), then a full-adder chain counts the dropped
entries. All floorplan checks pass. The sign-off command's early run on the DEF of
this stage (``make layout-def``, then ``make early``) passed every check it
makes (lock, placement, exceptions, constrained, sdc) in 8 minutes, on 53,470
timed endpoints.

Not checked: timing with a clock tree (run 005), detailed routing, DRC and IR
drop.
