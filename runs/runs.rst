Layout runs
===========

Every run below is the layout flow at full size on the ASAP7 kit, seed 1, with
scan flops, clock gates, 5% OCV and the setup uncertainty of 27 ps. Slack is
at the slow corner (setup) and the fast corner (hold), from
``make report-paths``. Until the clock tree is built it rests on ideal clocks,
and every top figure rests on the partition's abstract, so these are
estimates. Overflow counts the gcell edges over capacity after global routing
(``make report-congestion`` on a placed stage). No run has reached detailed
routing, so no DRC count exists yet. Cell area leaves out the macros, and
utilization is measured as the floorplan check measures it.

.. list-table::
   :header-rows: 1
   :widths: 14 9 10 13 9 8 10 7 8 5 8 7 6

   * - Run
     - Date
     - Level
     - Netlist
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells (um2)
     - Util.
     - SLVT
   * - first pass
     - 2026-12-20
     - partition
     - C = 8, 110,793 cells
     - placed
     - +19.2
     - 0
     - +2.0
     - not run
     - none
     - 15,232
     - 62.1%
     - 11.8%
   * - first pass
     - 2026-12-20
     - top
     - 14,757 cells
     - placed
     - -263.1
     - -172,908
     - +3.9
     - not run
     - none
     - 2,975
     - 8.6%
     - 14.0%
   * - 001_partition_place
     - 2026-12-20
     - partition
     - C = 3, 89,187 cells
     - placed
     - +22.9
     - 0
     - +2.5
     - 12
     - none
     - 12,718
     - 62.7%
     - 11.3%
   * - 002_top_strip_channel (a)
     - 2026-12-20
     - top
     - 14,732 cells
     - placed
     - -768.3
     - -522,356
     - +3.9
     - not run
     - none
     - 3,203
     - 73.3%
     - 29.0%
   * - 002_top_strip_channel (b)
     - 2026-12-20
     - top
     - 14,732 cells
     - placed
     - -2,242.8
     - -495,318
     - +2.2
     - not run
     - none
     - not run
     - 68.4%
     - not run
   * - 003_top_link_region (a to c)
     - 2026-12-20
     - top
     - 14,732 cells
     - failed in placement
     -
     -
     -
     -
     -
     -
     -
     -
   * - 003_top_link_region (d)
     - 2026-12-20
     - top
     - 14,732 cells
     - placed
     - -5,280.0
     - -3,844,584
     - +6.1
     - not run
     - none
     - not run
     - 82.4%
     - not run
   * - 003_top_link_region (e)
     - 2026-12-20
     - top
     - 14,732 cells
     - failed in placement
     -
     -
     -
     -
     -
     -
     -
     -
   * - 004_top_full_rows (a)
     - 2026-12-20
     - top
     - 14,732 cells
     - placed
     - -27.5
     - -72.5
     - +1.9
     - not run
     - none
     - 2,846
     - 25.4%
     - 18.8%
   * - 004_top_full_rows (b)
     - 2026-12-20
     - top
     - 14,710 cells
     - placed
     - +20.4
     - 0
     - +3.4
     - 88
     - none
     - 2,831
     - 25.3%
     - 11.3%
   * - 005_partition_cts_grt
     - 2026-12-20
     - partition
     - C = 3, 89,187 cells
     - global route
     - -2.2
     - -2.2
     - -15.9
     - 5
     - none
     - 13,361
     - 65.2%
     - 10.3%
   * - 006 partition
     - 2026-12-20
     - partition
     - C = 3, 95,717 cells, commit 9e53d11
     - placed
     - -7.2
     - -7.2
     - +2.9
     - not run
     - none
     - 12,610
     - 62.3%
     - 7.2%
   * - 006 top
     - 2026-12-20
     - top
     - 20,296 cells, partition as a black box
     - placed
     - -31.3
     - -753.6
     - +3.7
     - not run
     - none
     - 2,867
     - 25.5%
     - 12.6%
   * - 007 partition
     - 2026-12-20
     - partition
     - 95,717 cells, commit 8f88ddc
     - GDS
     - -0.6
     - -0.6
     - -10.0 (sign-off)
     - 4
     - 0
     - 13,397
     - not measured
     - not measured
   * - 007 top
     - 2026-12-20
     - top
     - synthesized on the partition's views
     - GDS
     - -64.2
     - -2008.5
     - +2.5
     - 1,459
     - 0
     - not measured
     - not measured
     - not measured
   * - 008 partition
     - 2026-12-20
     - partition
     - 90,266 cells, commit 388c8a5
     - GDS
     - +10.8
     - 0
     - +9.2
     - 2
     - 0
     - 13,845
     - 67.0%
     - 6.7%
   * - 008 top
     - 2026-12-21
     - top
     - 14,738 cells on the partition's views
     - GDS
     - +16.6
     - 0
     - +16.1
     - 2,312
     - 0
     - 3,852
     - 30.8%
     - 23.0%
   * - 009 partition sign-off
     - 2026-12-21
     - partition
     - layout of run 008
     - whole sign-off
     - met
     - 0
     - met
     - n/a
     - deck passed
     - 13,845
     - 67.0%
     - 6.7%
   * - 010 partition
     - 2026-12-21
     - partition
     - 89,956 cells, commit a541d00
     - GDS
     - -25.5
     - -46.8
     - +13.4
     - 1
     - 0
     - 13,848
     - 67.0%
     - 14.4%
   * - 010 top
     - 2026-12-21
     - top
     - 14,681 cells on the partition's views
     - GDS
     - -2.1
     - -2.2
     - +18.8
     - 1,253
     - 0
     - 3,821
     - 30.7%
     - 21.3%
   * - 011 top sign-off
     - 2026-12-21
     - top
     - layout between runs 008 and 010
     - whole sign-off, partial
     - -516 (scan ports, func)
     - -2289
     - met
     - n/a
     - not reached
     - not measured
     - not measured
     - not measured
   * - 012 partition
     - 2026-12-21
     - partition
     - 89,956 cells, commit db5ecf9
     - GDS
     - +11.0
     - 0
     - +19.1
     - 11
     - 0
     - 13,792
     - 66.8%
     - 6.6%
   * - 012 top
     - 2026-12-21
     - top
     - 14,659 cells on the partition's views, commit 3da81a8
     - GDS
     - +22.5
     - 0
     - +19.7
     - 781
     - 0
     - 3,628
     - 29.6%
     - 23.7%
   * - 012 partition sign-off
     - 2026-12-21
     - partition
     - layout of 012 partition
     - whole sign-off
     - +18.9
     - 0
     - +6.7
     - n/a
     - deck passed
     - 13,698
     - not measured
     - not measured
   * - 012 top sign-off
     - 2026-12-21
     - top
     - layout of 012 top
     - whole sign-off
     - +30.7
     - 0
     - +19.2
     - n/a
     - deck passed
     - 3,530
     - not measured
     - not measured
   * - 013 partition sign-off
     - 2026-12-21
     - partition
     - layout of 012 partition, rebuilt
     - whole sign-off, PASS
     - +18.9
     - 0
     - +6.7
     - n/a
     - deck passed
     - 13,698
     - not measured
     - not measured
   * - 013 top sign-off
     - 2026-12-21
     - top
     - layout of 012 top, rebuilt
     - whole sign-off
     - +30.7
     - 0
     - +19.2
     - n/a
     - deck passed
     - 3,530
     - not measured
     - not measured
   * - 013 top sign-off, new bench
     - 2026-12-21
     - top
     - layout of 012 top, rebuilt
     - whole sign-off, OPEN
     - +30.7
     - 0
     - +19.2
     - n/a
     - deck passed
     - 3,530
     - not measured
     - not measured
   * - 015 (a) top islands
     - 2026-12-21
     - top
     - synthesis of 012
     - placed
     - -4,476.5
     - -311,904
     - -6.0
     - 101,011
     - n/a
     - not measured
     - 70.0%
     - not measured
   * - 015 (b) top islands
     - 2026-12-21
     - top
     - synthesis of 012
     - placed, then repaired
     - -2,488.1, then -320.3
     - -1,688,764, then -210,322
     - -2.4, then +3.6
     - 147,337
     - n/a
     - not measured
     - 71.1%
     - not measured
   * - 017 partition
     - 2026-12-21
     - partition
     - synthesis of 8f0de1b
     - routed, whole sign-off, PASS
     - +15.7
     - 0
     - +2.8
     - 14
     - 0
     - 14,353
     - 69.3%
     - 7.7%
   * - 017 top
     - 2026-12-21
     - top
     - synthesis of 8f0de1b
     - routed, whole sign-off, OPEN (mixed fill)
     - +24.1
     - 0
     - +19.2
     - 453
     - 0
     - 3,591
     - 25.3%
     - 20.6%
   * - 018 partition, release 1.0
     - 2026-12-21
     - partition
     - synthesis of e5dbb4d
     - routed, whole sign-off, PASS
     - +15.7
     - 0
     - +2.8
     - 14
     - 0
     - 14,353
     - 69.3%
     - 7.7%
   * - 018 top, release 1.0
     - 2026-12-21
     - top
     - synthesis of e5dbb4d
     - routed, whole sign-off, OPEN (mixed fill)
     - +24.1
     - 0
     - +19.2
     - 453
     - 0
     - 3,591
     - 25.3%
     - 20.6%
   * - 019 partition, release 1.0 baseline
     - 2026-12-22
     - partition
     - synthesis of e5dbb4d, 93,454 cells
     - placed, then repaired
     - -99.6, then +5.5
     - -3,970, then 0
     - -10.6, then +2.4
     - not run
     - n/a
     - not measured
     - 66%, then 65%
     - not measured
   * - 019 partition, held-write trial
     - 2026-12-22
     - partition
     - trial patch on e5dbb4d, 99,621 cells
     - placed, then repaired
     - -0.5, then +23.2
     - -0.5, then 0
     - -10.8, then +2.0
     - not run
     - n/a
     - not measured
     - 70%, then 68%
     - not measured
   * - 023 partition
     - 2026-12-22
     - partition
     - synthesis of e7d727f, 93,309 cells
     - routed, whole sign-off, FAIL (sdc budget)
     - +15.8
     - 0
     - +20.7
     - 13
     - 0
     - 14,436
     - 69.6%
     - 12.1%
   * - 023 top
     - 2026-12-22
     - top
     - synthesis of e7d727f, 14,683 cells
     - routed, whole sign-off, stopped unfinished
     - +36.9
     - 0
     - +19.6
     - 353
     - 0
     - 3,640
     - 29.7%
     - 25.7%
   * - 024 partition
     - 2026-12-23
     - partition
     - synthesis of aa0d2b9, 93,900 cells
     - routed, whole sign-off, SIGNOFF PASS
     - +11.5
     - 0
     - +21.7
     - not run
     - 0
     - 14,653
     - 70.1%
     - 12.9%
   * - 024 top
     - 2026-12-23
     - top
     - synthesis of 249c886, 14,805 cells
     - routed, whole sign-off, unfinished (every finished check passed)
     - +21.3
     - 0
     - +21.3
     - not run
     - 0
     - 3,577
     - 29.4%
     - 27.9%
   * - 025 partition
     - 2026-12-23
     - partition
     - synthesis of 1004303, 93,884 cells
     - routed, whole sign-off, SIGNOFF PASS
     - +11.5
     - 0
     - +21.7
     - not run
     - 0
     - 14,653
     - 70.1%
     - 12.9%
   * - 025 top
     - 2026-12-23
     - top
     - synthesis of 1004303, 14,805 cells
     - routed, whole sign-off, FAIL (levels read the partition's earlier run)
     - +21.3
     - 0
     - +21.3
     - not run
     - 0
     - 3,577
     - 29.4%
     - 27.9%
   * - 026 top
     - 2026-12-24
     - top
     - synthesis of 1004303 (layouts of run 025), bench of c184c96
     - routed, whole sign-off, SIGNOFF OPEN (goals)
     - +21.3
     - 0
     - +21.3
     - not run
     - 0
     - 3,577
     - 29.4%
     - 27.9%
   * - 027 top
     - 2026-12-24
     - top
     - synthesis of 1004303 (layouts of run 025), bench of 520d2f9
     - bench checks only (goals open; whole run not repeated)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 3,577
     - 29.4%
     - 27.9%

The pictures of both levels after placement are ``nmci_partition_place.png``
and ``caracara_nmci_place.png`` (run 006), and after routing
``007_*_routed.png``, ``008_*_routed.png``, ``010_*_routed.png`` and
``012_*_routed.png`` (run 013 rebuilt the same layouts and drew the same
pictures), drawn by
``scripts/layout_picture.sh`` from the DEF that ``make layout-def`` or
``make layout-handoff`` writes. From run 007 on, slack is read on the routed
database with its extracted wires (``make report-paths LAYOUT_ODB=6_final``),
overflow counts edges over the adjusted capacity that all still had free
tracks, and the DRC count is the router's. The cell area of a routed run leaves
out the fill cells as well as the macros.

Run 014 is no layout run: it measures the top's performance goals at other
values of ``CANDIDATES`` with the bench alone.

Run 016 is no layout run either: it measures the goals at three candidates,
each change alone and together, and runs the bench at every candidate count.
Run 017 is ``make signoff`` from an empty build folder: both levels rebuilt,
checked and signed off, with the pictures ``017_*_routed.png``.
Run 018 is release 1.0: ``make signoff`` from a fresh checkout of commit
e5dbb4d with an empty build folder, then ``signoff run --release`` on each
level. Its layouts and figures equal those of run 017, and its pictures are
``018_*_routed.png``.
Run 019 runs the held-write policy of the release 1.1 plan in the reference
model, and places the partition with a trial of its write path beside release
1.0 (issue loop +28.4 ps against +19.3 ps after repair, ``make
report-loop-paths``). Its picture is ``019_nmci_partition_trial_place.png``.
Run 020 breaks release 1.0's power at the workload down by unit and group,
from the instances of the sign-off power report (``scripts/power_breakdown.py``).
Run 021 trials the gated macro clocks on release 1.0 through placement and the
clock tree, with the patch and pictures ``021_*`` in ``runs/``.
Run 022 is ``make signoff`` from a fresh checkout of commit a9ba8e3 with the
gated macro clocks at both levels: both levels built and checked, the partition
at 63.1 mW and the top at 274.8 mW, but each fails one slack item in sign-off.
Its pictures are ``022_*_final.png``.
Run 023 is ``make signoff`` from a fresh checkout of commit e7d727f, after the
fixes for run 022's two slack items: both levels' slack passes at sign-off, the
partition at 63.1 mW and the top at 275.1 mW, but the partition's whole run
fails its ``sdc`` check on the new shift budget of ``act_grant``, which commit
ed30820 then allows. Its busy-activity runs, item breakdown and pictures
``023_*_final.png`` are in ``023_release_1_1.rst``. Its figures were not
recorded in ``signoff.csv``, which kept those of release 1.0 until run 025.
Run 024 lays both levels out once more, from synthesis, on the RTL mends of
the horizon-rule drop, the reclaim wait, the acceptance with a zero
``UOP_FAW_SHARE`` and the refresh timer's reset value, with the top's scan
chain of ``hclk`` flops, and runs the whole sign-off of each level. Its top
bench measures the column rate, idle throughput, idle latency and mixed-trace
fill with the refresh walk running. Record and pictures:
``024_mends_laid_out.rst`` and ``024_*_final.png``.
Run 025 rebuilds run 024's layouts from an empty build folder at commit
1004303, with every figure and both pictures unchanged, and runs the whole
sign-off of both levels to the end, with ``--record``, so that
``signoff.csv`` now holds main's figures, written by the sign-off command.
Record: ``025_rebuild_and_signoff.rst``.
Run 026 measures the idle throughput over 64 random streams (``make
idle-study``), moves the top bench's count to 40,000 cycles, and runs the
top's whole sign-off on run 025's layouts to SIGNOFF OPEN, with ``--record``.
Record: ``026_idle_study_and_top_signoff.rst``.
Run 027 measures the mixed-trace fill with the trace starting in every cycle
of one walk of the refresh pointer at ``CANDIDATES`` 3 and 9 (``make
mixed-study``), starts the top bench's ``mixed`` run at the worst of them,
and runs again the top's sign-off checks that read the bench, with
``--record``. Record: ``027_mixed_fill_study.rst``.
