015: the top logic on row islands
=================================

This run keeps rows only where the data flow puts top logic, so that the top
logic can reach its starting utilization of 64%. The outline, the partitions,
the FIFO stack and the keep-out stay as in run 004. The floorplan is selected
with ``TOP_ROWS = islands`` and the full rows stay the default.

Each island holds the cells of its groups at half its row area
(``TOP_ISLAND_FILL`` = 0.50). The groups are found in the synthesized netlist by
query: a group's registers by instance name, and its logic by tracing back from
those registers, and from the partition and FIFO pins that the group feeds,
through the logic to the next register. Each flop counts at the size of its
scan twin. The other half of the rows is left for the port buffers, repair
buffers and taps, which took the cells of the full-row build from 2,427 um2 at
the floorplan to 2,825 um2 at placement. Each island on the strip is a placement
region that holds its own groups and keeps all other cells out. The foot and
north rows take the port buffers of ``host_cmd`` and ``tsv_cmd`` and the
repeaters. The island sizes at the end of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Island
     - Groups
     - Cells (um2)
     - Rows (um2)
     - Place (um)
   * - Link column
     - link ingress, link port buffers
     - 910.7
     - 1,832.9
     - x 1.08 to 18.58, full height
   * - Crossbar (region)
     - crossbar, ingress fence, west lane stage
     - 721.3
     - 1,443.5
     - x 18.58 to 96.44 on the strip
   * - Midpoint (region)
     - middle lane stage, top registers, register access
     - 636.0
     - 1,273.4
     - x 243.65 to 312.55 on the strip
   * - Budget (region)
     - activate budget, reset stages
     - 57.6
     - 116.3
     - x 408.13 to 413.80, under the keep-out
   * - Bus (region)
     - AHB slave
     - 47.3
     - 95.2
     - x 549.94 to 555.12, at the east pins
   * - Foot
     - host command port buffers, repeaters
     -
     - 598.4
     - four rows along the south edge
   * - North
     - TSV command port buffers
     -
     - 261.2
     - two rows along the north edge
   * - Total
     -
     - 2,372.9
     - 5,592.5
     -

With the growth of the full-row build (398 um2) and the 81 um2 of taps and end
caps that the islands get, these rows would put the top logic at 63.3%. The tap
step keeps every island row, with 2,488 end caps and 277 taps.

Run (a) was the first design: the crossbar island also held the top registers,
the register access stood with the activate budget under the keep-out, only
the crossbar island was a region, and the foot had two rows. Run (b)
followed from the paths of run (a). It moved the top registers to the
midpoint, because their 686 flops feed the read multiplexer of the register
access, made every island on the strip a region, and gave the foot four rows,
because run (a) had filled 270 of its 299 um2. Both runs used the netlist of
run 012 and the partition views in the build folder, on 4 threads. Run (b) was
also taken through the timing repair after placement, the stage at which run
004 was measured.

Both runs are the layout flow to placement with the islands selected, on the
placed netlist of run 012 and the partition's views, in a build folder of
their own:

.. code-block:: sh

   make layout LEVEL=caracara_nmci TOP_ROWS=islands LAYOUT_TO=place LAYOUT_THREADS=4
   make report-paths LEVEL=caracara_nmci LAYOUT_ODB=3_place
   make report-congestion LEVEL=caracara_nmci LAYOUT_ODB=3_place

Results
-------

.. code-block:: text

   (a) report_paths: setup WNS -4476.5 ps, TNS -311904.3 ps; hold WNS -6.0 ps
   (a) check_floorplan: pass utilization 70.0%, target 64%
   (b) report_paths: setup WNS -2488.1 ps, TNS -1688763.6 ps; hold WNS -2.4 ps
   (b) check_floorplan: listed miss utilization 71.1%, target 64% (62 to 70% at this stage)
   (b) [INFO RSZ-0038] Inserted 3931 buffers in 2099 nets.
   (b) [INFO GRT-9011] Tightest area (29.6, 22.8) (31.9, 25.1) um: 1036% of what detailed routing can fill; 9.8% of the die is above 100%.
   (b, after repair) report_paths: setup WNS -320.3 ps, TNS -210322.4 ps; hold WNS 3.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - 004 (b)
     - Full rows now, placed
     - Full rows now, repaired
     - (a) placed
     - (b) placed
     - (b) repaired
   * - Worst setup slack (ps)
     - +20.4
     - -396.1
     - +45.9
     - -4,476.5
     - -2,488.1
     - -320.3
   * - Total negative slack (ps)
     - 0
     - -4,310
     - 0
     - -311,904
     - -1,688,764
     - -210,322
   * - Activate request to grant (ps)
     - 28.3
     - -55.8
     - 64.7
     - -1,380.7
     - -2,488.1
     - -190.1
   * - FIFO read data (ps)
     - 59.1
     - 61.3
     - 67.3
     - 35.9
     - -290.9
     - -171.0
   * - Partition credits (ps)
     - 20.4
     - 117.1
     - 98.9
     - -994.2
     - -912.7
     - -92.1
   * - Register read data (ps)
     - 122.5
     - 144.1
     - 99.8
     - -2,419.4
     - -1,329.4
     - 35.8
   * - Top-logic utilization
     - 25.3%
     - 25.3%
     - not measured
     - 70.0%
     - 71.1%
     - not measured
   * - Rows with the FIFO macros (um2)
     - 18,592
     - 18,558
     - 18,558
     - 7,194
     - 7,465
     - 7,465
   * - Buffers from repair after global placement
     - not recorded
     - 306
     - not counted
     - 2,289
     - 3,931
     - not counted
   * - Global routing overflow (tracks)
     - 88
     - 248
     - not run
     - 101,011
     - 147,337
     - not run

The full rows now are the build of run 012, measured again on its placed stage
and on a copy of that stage taken through the same repair. Its placed slack is
set by ``scan_out``, which the later repairs close. Neither run meets the slack
limit of -45 ps nor routes globally without overflow, so neither went on to
the clock tree.

Diagnosis
---------

The regions work as meant: every region of run (b) keeps all its members, so
the crossbar, the fence and the west lane stage stay between x 18.6 and 96.4
um, beside the FIFOs. The timing is lost to cells outside the regions. The
placer starts every free cell at the die's centre, and a cell that it pushes
into the north rows east of the link column cannot come back: the partitions,
the channels and the keep-out have no rows, so the only way down is the link
column. In run (b) the north
rows held 40 um2 of TSV buffers and 180 um2 of other cells, mostly buffers that
repair put on nets between the strip and cells left in the north rows. The
worst path runs from ``act_request`` of ``u_partition1`` along the foot to
the budget island and on to ``act_grant`` of ``u_partition0``. Its buffer ``load_slew7902`` stands at (410.6, 1.9) um, the
next ones at (450 to 470, 276.5) in the north rows, and ``load_slew9029`` again
at (405.8, 1.6), so two stages each drive a wire across the die:

.. code-block:: text

     1   54.8   29.2   87.3  410.1 v load_slew7902/Y (BUFx24_ASAP7_75t_L)
     1    3.1   44.3  341.5  751.6 v load_slew7903/Y (BUFx2_ASAP7_75t_R)
     1   57.9   25.1   33.2  908.3 v load_slew9028/Y (BUFx24_ASAP7_75t_SL)
     7    8.5   72.3  392.6 1300.9 v load_slew9029/Y (BUFx2_ASAP7_75t_R)

Link 3's logic also spilled from the top of the link column, whose rows are
5.1 um wide beside the FIFO stack, into the north rows.

The strip cannot carry the wiring either. It is the only east-west route below
the partitions, whose abstracts close M1 to M6. Global routing overflows most
at the strip's west end, where the link column's wires turn into the strip
beside the crossbar island. Of the overflow that the congestion report lists in
the strip, 53,000 tracks of 61,000 in run (a) and 34,900 of 34,900 in run (b)
lie between x 0 and 100 um. Repair after placement recovers most of the slack
in run (b). The worst path left, 320 ps short, runs from link 3's head down the
link column, through the crossbar and back to link 0's head, through 21
buffers.

A next run would need the north rows closed to all but the TSV buffers. The
flow buffers the ports inside the global placement step, so these buffers
cannot join a region before placement, and a port that is buffered earlier
gets a second buffer there. The link column would need its full width again,
and the crossbar would need to move off the corner where the link column meets
the strip. Each of these gives back rows or strip room, so the top logic would
likely end well under 64% before its slack came near that of the full rows.

The layout picture at placement of run (b) is ``015_caracara_nmci_islands_place.png``.

Not checked: the clock tree, global and detailed routing, hold at the fast
corner after the tree, flat timing, the sign-off command's early run, and run
(a) after the timing repair.
