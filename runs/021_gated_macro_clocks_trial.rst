021: trial of the gated macro clocks on release 1.0
====================================================

Run 020 found 94.6 mW of the partition's 156.1 mW in the queue macros' clock
pins, which the macro's Liberty charges on every edge, while each macro is read
and written in 1.3 to 4.3% of cycles. The trial puts a clock gate in front of
each clock pin of every ``fakeregfile_64x64`` at both levels and takes both
layouts through placement and the clock tree, on release 1.0 and before any
change to the specification or the RTL. The patch is
``runs/021_gated_macro_clocks_trial.patch``:

* ``nmci_rf64x64`` gives ``rclk`` and ``wclk`` each an ``nmci_clock_gate``
  from ``ck``, enabled by ``read_enable`` and ``write_enable``, with
  ``scan_en`` as the test enable. ``ren_in`` and ``wen_in`` stay as they were.
  The queue and the link ingress pass ``scan_en`` down.
* ``flow/scripts/macro_clock_gates.tcl`` runs after global placement. It finds
  every clock pin of the macro, checks that a gate alone drives it, gives the
  gate an ``ICGx8DC`` (about 50 ps of slew into the 25 fF pin at SS, where
  ``ICGx1`` gives about 360 ps) and sets it onto the pin, so that the detailed
  placer puts it on the nearest free site beside the macro.

The tree script is unchanged. The tree builder balances the branches behind
clock gates against the rest of the tree, counting the delay behind each gate,
so each gate's clock pin is reached earlier by the delay of the gate and what
follows it, and the macro pin keeps its place in the tree. In the partition the
builder sized the gate down again (``ICGx1`` or ``ICGx2``) and put a ``BUFx12``
behind it, next to the pin. At the top it kept the ``ICGx8DC`` alone.

The trial was run on 8 threads at seed 1 from the netlists of the patched RTL
(``make synth``, ``make layout LAYOUT_TO=cts``), with the top on release 1.0's
partition views. Release 1.0's own databases of run 018 were reported by the
same scripts. Every figure below is at the clock tree stage, after the flow's
setup and hold repair, on placement parasitics, at the slow corner (setup,
late arrival) and the fast corner (hold, early arrival), with scan, clock
gates, 5% OCV and the 27 ps and 8 ps uncertainties. Each is one placer sample.

.. code-block:: sh

   git apply runs/021_gated_macro_clocks_trial.patch
   make synth LEVEL=nmci_partition && make layout LEVEL=nmci_partition LAYOUT_TO=cts
   make report-macro-clocks LEVEL=nmci_partition LAYOUT_ODB=4_cts
   make report-loop-paths LEVEL=nmci_partition LAYOUT_ODB=4_cts
   make report-paths LEVEL=nmci_partition LAYOUT_ODB=4_cts
   make synth LEVEL=caracara_nmci && make layout LEVEL=caracara_nmci LAYOUT_TO=cts
   make report-macro-clocks LEVEL=caracara_nmci LAYOUT_ODB=4_cts

Macro clock pins
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.0
     - Partition trial
     - Top 1.0
     - Top trial
   * - Cells between the tree and the pin
     - leaf ``BUFx12``
     - ``ICGx1`` or ``ICGx2``, ``BUFx12``
     - leaf ``BUFx12``
     - ``ICGx8DC``
   * - Late arrival at the 32 (16) pins, ps
     - 354.4 to 371.1
     - 364.6 to 374.3
     - 560.9 to 587.8
     - 543.1 to 566.7
   * - Mean late arrival at the pins, at the registers, ps
     - 363.2, 356.9
     - 370.4, 358.7
     - 569.0, 606.5
     - 558.3, 589.5
   * - Early arrival, ps
     - 168.0 to 187.2
     - 173.2 to 186.9
     - 277.4 to 291.0
     - 267.4 to 281.9
   * - Slew at the pins, ps
     - 34.8 to 36.4
     - 35.0 to 36.7
     - 35.3 to 36.7
     - 32.3 to 33.7
   * - Gate to pin
     -
     - 4.5 to 5.7 um
     -
     - 5.4 to 6.7 um

Pin by pin, the partition's late arrival moved by -1.5 to +18.2 ps (mean
+7.1) and the top's by -44.7 to +4.6 ps (mean -10.7). Against the registers of
their own level, the partition's macro pins arrive 11.7 ps after the mean
register (6.3 ps in 1.0), and the top's 31.2 ps before it (37.5 ps in 1.0),
so the tree keeps each level's macro pins near their 1.0 place. The worst
slew, 36.7 ps at the slow corner, is under the sign-off limit of 60 ps, which
holds at the typical corner.

Paths
-----

.. list-table::
   :header-rows: 1

   * - Worst slack, ps
     - Partition 1.0
     - Partition trial
     - Top 1.0
     - Top trial
   * - Macro read data, setup
     - +2.8
     - +22.1
     - +62.2
     - +30.7
   * - Macro read data, hold
     - +194.6
     - +187.4
     - +189.7
     - +183.7
   * - Macro inputs, setup
     - +69.6
     - +83.6
     - +141.4
     - +223.0
   * - Macro inputs, hold
     - +25.0
     - +25.1
     - +20.0
     - +20.0
   * - Macro clock gate enables, setup and hold
     - no gate
     - +86.8, +108.6
     - no gate
     - +180.8, +116.3
   * - Issue loop through the grant, any and window state
     - +26.4, +27.9
     - +38.8, +53.6
     -
     -
   * - Worst setup, worst hold
     - +2.8, +24.8
     - +17.6, +25.0
     - -37.2, +20.0
     - -20.8, +20.0
   * - Cells after the tree (synthesis)
     - 112,351 (93,454)
     - 113,523 (93,325)
     - 27,172
     - 26,765

The partition's worst read-data path in 1.0 ran from a queue macro to the
window's ``ready_granted`` register, at +2.8 ps, and was the partition's worst
path. In the trial the same path has +22.1 ps. At the top the FIFO read path
into ``malformed`` lost 31.5 ps but keeps +30.7 ps. The top's worst path at
this stage is the scan input to partition 0 in both runs, which routing closed
in release 1.0. The gates' enables come from registers of the queue and the
ingress, a few gates deep, and have 87 ps and more of setup, so the exact
enables stand (review row R5-5).

.. code-block:: text

   report_macro_clocks: 32 macro clock pins, late arrival 364.6 to 374.3 ps, mean 370.4 ps
   report_macro_clocks: 13698 register clock pins, late arrival 351.1 to 369.0 ps, mean 358.7 ps
   report_macro_clocks: macro read data        slow max  22.1 ps  g_pc[2].u_queue.u_even.u_macro/rdata_out[4] -> ...ready_granted[2]
   report_macro_clocks: macro clock gate enables slow max  86.8 ps  g_pc[2].u_queue.issued_reads[0] -> g_pc[2].u_queue.u_odd.u_write_gate.u_icg/ENA
   report_loop_paths: worst loop through the grant (any state) 38.8 ps, channel 1 pc 1 to pc 0

Pictures: ``021_nmci_partition_trial_place.png`` and
``021_caracara_nmci_trial_place.png`` (placement density), and
``021_nmci_partition_trial_clock.png`` and ``021_caracara_nmci_trial_clock.png``
(``scripts/clock_picture.py`` on the tree stage's DEF: macros in blue, clock
buffers in green, clock gates in red; the top's picture leaves the partitions
out). Each macro's two gates stand at its inner edge, where its pins are.

Result and what was not checked
-------------------------------

Every macro clock can be gated within timing at both levels, so the
specification and the RTL change, and the layouts go on to routing and
sign-off. The trial stopped at the clock tree: routed timing, the gates'
pulse-width and clock-gating checks at sign-off, equivalence and the benches on
the netlists were left to the release run. The top was placed on release
1.0's partition views.
