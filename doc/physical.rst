Physical design
===============

caracara-nmci is laid out in two levels. The partition ``nmci_partition`` is
placed and routed once, and its abstract (LEF, and Liberty for each corner)
stands four times in the top level ``caracara_nmci`` as ``u_partition0`` to
``u_partition3``, west to east. Both levels use the ASAP7 kit through the
run-time copy that ``make kit`` builds, and the stock flow with the project's
own floorplan, power grid, scan and repair scripts as hooks. The tools that run
each step are listed in ``tools/README.rst``.

Every size below comes from the synthesized netlists. ``make report-outline``
reads them and prints the figures that the settings in ``flow/`` hold, so you
can redo the derivation whenever the RTL changes. The outline is frozen with
the RTL.

Partition floorplan
-------------------

The partition is as tall as its queue macros need, and as wide as its logic
needs at the starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Queue macros
     - 16 ``fakeregfile_64x64``, 8.36 x 28 um, two per pseudo-channel
   * - Macro columns
     - 8 macros high at the west and east core edges, 2 um apart
   * - Core height
     - 8 x 28 + 7 x 2 + 2 x 5.4 = 248.8 um, rounded up to 922 rows (248.94 um)
   * - Starting utilization
     - 62% of the core, taken by cells, taps and macros
   * - Core width
     - 105.408 um (1952 sites)
   * - Outline
     - 107.568 x 251.100 um, with a margin of 1.08 um around the core

The width is the cell area at the floorplan (synthesized cells, each flop at
the size of its scan twin, taps) plus the macro area, divided by 62% of the
core height. With the netlist at ``CANDIDATES`` = 3 that is 12,408 um2 of cells
and 3,745 um2 of macros, in 89,187 cells.

The height is the least that the macro columns allow. Two columns of four per
side would give a partition half as tall and twice as wide, which does not fit
four times into a 2:1 outline. A taller partition is allowed, but it does not
pay at this size: each micron of height makes the 2:1 outline 2 um wider while
the four partitions get 1.7 um narrower, so the top gains 3.7 um of row width
that only the link column can take (see Top floorplan).

Partition pins
~~~~~~~~~~~~~~

Every pin stands on M5, on the south edge except for ``tsv_cmd``, so that the
host commands run straight north through the partition and the rest of the
traffic meets the top's south strip.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Pins
     - Edge
     - Place
   * - ``host_cmd[71:0]``
     - south
     - west part, under the west macro column (channels 0 and 1)
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south
     - west part, in pairs
   * - ``lane_*``, ``credit_return``, ``pc_accepting``, ``ingress_flushed``
     - south
     - west of the centre
   * - ``act_request``, ``act_grant``, ``budget_expire``, ``reset_n``, ``scan_en``
     - south
     - at the centre, beside ``ck``
   * - ``ck``
     - south
     - centre
   * - ``reg_*``
     - south
     - east of the centre
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - south
     - east part, in pairs
   * - ``host_cmd[143:72]``
     - south
     - east part, under the east macro column (channels 2 and 3)
   * - ``tsv_cmd[143:0]``
     - north
     - spread evenly, channel 0 at the west

The partition routes on M1 to M6. Its supply pins are its M6 straps.

Top floorplan
-------------

The four partitions stand in a row on the south strip. West of them is the link
column with the eight FIFO macros, and between the third and fourth partition
is the TSV-field keep-out. The outline is twice as wide as it is tall, and its
height is set by the partitions, the strip and the north band.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Outline
     - 556.20 x 278.10 um, with a margin of 1.08 um around the core
   * - South strip
     - 21.6 um under the partitions, with rows
   * - Partitions
     - x = 29.00, 148.45, 267.89 and 446.47 um; y from 22.68 to 273.78 um
   * - North band
     - 3.24 um above the partitions: the 2 um that the partitions' row halo
       takes, and four rows for the buffers of ``tsv_cmd``
   * - Link column
     - 27.918 um wide, eight FIFO macros stacked at the west core edge, pins east
   * - Plain channels
     - 11.86 um between ``u_partition0`` and ``u_partition1``, and 11.90 um
       between ``u_partition1`` and ``u_partition2``
   * - TSV-field keep-out
     - 58.84 x 210.32 um from (381.54, 61.70), 8% of the outline, with a 5 um
       halo; centre at 0.739 W, 0.600 H
   * - East margin
     - 1.08 um east of ``u_partition3``

The height is 1.08 + 21.6 + 251.1 + 3.24 + 1.08 = 278.10 um, and the width
twice that. The keep-out stands with its centre at 0.6 H and its halo up to the
core's top edge, so it is 0.8 H - 12.16 um tall and as wide as 8% of the
outline needs. What the row leaves of the width goes to the link column: 1.08
um of margin, the link column, three partitions of 107.568 um with the two
channels, 1.08 um, the keep-out with its halo, 1.08 um, the fourth partition,
the east margin and 1.08 um. The link column must be at least 24 um wide (the
FIFO macros, their 4 um row halo on the pin side, some rows and the 4 um halo
beside ``u_partition0``), and at the partition's least height it gets 27.918
um, so the outline closes there. ``make report-outline`` repeats this from the
netlists. The keep-out's centre then falls at 0.739 W, as near to 0.75 W as
the fourth partition allows. The channels are set a little under 12 um,
because placing a partition puts its pins on the routing tracks and can move it
by up to a track.

The channels and the slivers beside the keep-out's halo have no rows, so they
hold no cells. The keep-out and its halo have no rows either, and carry
obstructions on every routing and cut layer, which keep the power mesh out as
well. Rows stop 4 um beside and 2 um above and below every macro and partition.
The placer keeps no further halo around them (``MACRO_PLACE_HALO`` of 0),
because a 10 um halo took most of the link column's rows. Every other part of
the core has rows: the link column, the strip, the area below the keep-out and
the north band.

Top-logic utilization
~~~~~~~~~~~~~~~~~~~~~

The specification's starting utilization of 64% for the top logic is not met.
The top logic is 14,710 synthesized cells, about half the planned 30,000, and
after placement it takes 2,831 um2 of cells (19,987 with port buffers and
repair) and 1,873 um2 of FIFO macros. The rows that the floorplan gives it, with
the macros, are 18,592 um2, so the utilization is 25.3%. At 64% these rows
would hold about 10,000 um2 of top cells, three and a half times as much.

The partition height cannot close the gap. At the least height the outline
already has no band above the partitions beyond the port buffers' rows, and a
taller partition only adds row width to the link column. Nor can rows be
withheld: they were taken out of the strip above its lowest rows and the link
column narrowed until the top logic filled 68% of what was left, and global
placement then put the crossbar's logic below the keep-out, 370 um from its
FIFOs, for a worst setup slack of -2.2 ns. A placement region for the link
column's registers and a wider band of rows in the strip did not help (see the
run records).

A designed attempt then kept rows only where the data flow puts top logic
(run 015), selected with ``TOP_ROWS = islands``. Each island is sized from the
cell area of the groups it holds, which ``flow/scripts/top_groups.tcl`` finds
in the netlist by instance name and by tracing the logic back from each
group's registers, at half its row area to leave room for port and repair
buffers:

* the link column beside its FIFO macros,
* the crossbar, the ingress fence and the west lane stage at the strip's west
  end,
* the lane midpoint with the top registers and the register access,
* the activate budget under the keep-out and the AHB slave at the east pins,
* four rows along the south edge and two along the north edge for the port
  buffers of ``host_cmd`` and ``tsv_cmd`` and for repeaters.

The rest of the strip and the area below the keep-out stay routing channels
without rows, and each island on the strip is a placement region that holds
its own logic and keeps other cells out. The top logic then fills 71% of its
rows, but placement ends at -2.5 ns and the timing repair at -320 ps, against
-396 ps and +46 ps for the full rows, and global routing overflows on 147,000
tracks. The regions hold their logic where they should. The slack is lost to
cells that the placer leaves in the north rows, which can return to the strip
only through the link column because the partitions, channels and keep-out
have no rows, and the strip, the only east-west route under the partitions,
overflows where the link column's wires turn into it. The full rows therefore
stay the default, and the floorplan check fails on this item alone.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Pins
     - Edge
     - Place
   * - ``host_cmd``
     - south
     - under each partition, each bit straight below the partition's pin
   * - ``tsv_cmd``
     - north
     - above each partition, each bit straight above the partition's pin
   * - ``ck``
     - south
     - centre, on M7 above the host command pins
   * - ``link_*``
     - west
     - link 0 lowest, each link's valid and ready beside its word
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``rst_n``, ``scan_*``
     - east
     - beside the strip, from 2 um above the die's bottom edge to 2 um below
       the partitions

The top routes on M1 to M7 and crosses the partitions on M7 only, because the
partitions' abstracts block M1 to M6 over their whole area. M8 and M9 carry the
power mesh.

Clocking
--------

``ck`` enters at the centre of the south edge. Its tree reaches the top's
registers, the FIFO macros and the four partitions' clock pins, balanced against
each partition's own insertion delay as its Liberty gives it. Inside the
partition the tree starts at the ``ck`` pin in the middle of the south edge, so
that the south-edge registers of the activate loop are near its root. The
partition's tree has 312 to 346 ps of insertion delay and 34 ps of skew (run
008). ``hclk`` enters at the east edge and clocks only the AHB slave and its
synchronizers, which stand in the east half of the strip, on a tree of its own
(16 buffers, 24 ps of skew).

Both levels build their trees of ``BUFx12`` and ``BUFx8`` in RVT, with leaf
clusters of at most 24 sinks within 40 um, routed from M4 up. Timing repair
after the tree may resize the clock gates into LVT or SLVT, so the gates are
not all RVT on the routed layouts. Clock wires are estimated with M5's
resistance and capacitance, where the platform's mean of all layers would count
about 51 ohm/um against M5's 19. The queue and FIFO macros hang on the same
tree as the registers, each pin behind its own clock gate. On the routed
layouts of run 022 at the slow corner the partition's 32 macro clock pins
arrive at 350.0 to 364.1 ps (mean 358.9) against a mean of 348.0 ps at its
registers, and the top's 16 at 568.4 to 585.5 ps (mean 579.6) against 608.6 ps,
with 34 to 36 ps of slew at every pin. The top's tree
reaches the partitions' clock pins at 170 to 230 ps, because each partition's
Liberty view carries its own insertion delay and the tree is balanced to the
partitions' registers behind it. Every port of the top therefore sees some
550 ps of clock latency, and the 5% derate on it costs about 55 ps of hold at
each port, which hold repair pays for with delay buffers.

Each macro clock pin is driven by its own clock gate, and after global
placement ``flow/scripts/macro_clock_gates.tcl`` checks that a gate alone drives
each pin, gives it an ``ICGx8DC`` and sets it onto the pin, so that the
detailed placer puts it on the nearest free site beside the macro. An
``ICGx1`` would give the 25 fF pin about 360 ps of slew at the slow corner,
against about 50 ps for the ``ICGx8DC``. The tree builder balances the
branches behind clock gates against the rest of the tree and counts the delay
behind each gate, so a gate's clock pin is reached earlier by the delay of the
gate and what follows it, and the macro pin arrives near where an ungated pin
would. At both levels the builder then sizes the gate down to an ``ICGx1`` or
``ICGx2`` and puts a ``BUFx12`` behind it at the pin (run 022). On release 1.0
the gates moved the partition's macro pins by -1.5 to +18.2 ps and the top's by
-44.7 to +4.6 ps at the tree stage, and left every macro read-data path with
22 ps or more (run 021).

After the tree the flow sets ``clock_tree_built``, reads the constraints again,
so that the port budgets count from the mean arrival of the built tree,
repairs setup and hold and legalizes. After detailed routing the router repairs
timing again on the extracted wires, aiming at 5 ps of setup (20 ps at the top)
and 15 ps of hold, because sign-off extracts with another engine. It then
takes out the hold buffers on the ports' paths through which every path keeps
15 ps more hold than the level's hold margin (25 ps in the partition, 20 ps at
the top), pads hold again on the routed wires to that margin and repairs once
more. Hold repair after the tree pads for clock and wire delays that routing
changes, and on the top's TSV outputs and the partition's scan inputs the
surplus cost the other level its setup (run 022).

Every boundary path between the top and a partition is one cycle from register
to register. The partition's constraints take the share of each path that lies
outside it as a port delay, counted from the mean clock arrival of its
registers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Ports
     - Dir
     - Outside the partition
     - Port delay (ps)
   * - ``host_cmd``
     - in
     - 320 ps before the top's pin, and 50 ps across the south strip
     - 370
   * - ``tsv_cmd``
     - out
     - 40 ps across the north band, and 365 ps after the top's pin
     - 405
   * - ``lane_*``, ``budget_expire``, ``ingress_flushed``, ``reg_request``,
       ``reg_write``, ``reg_timing``, ``reg_address``, ``reg_wdata``,
       ``reset_n``
     - in
     - the top register and one wire along the strip, up to 300 um
     - 450
   * - ``credit_return``, ``pc_accepting``, ``reg_response``, ``reg_error``,
       ``reg_rdata``
     - out
     - one wire along the strip to a top register
     - 450
   * - ``act_request``
     - out
     - 475 ps to the arbiter at the strip centre and back, then 205 ps from
       ``act_grant`` to the grant register
     - 680
   * - ``act_grant``
     - in
     - 200 ps from the request register to the pin, then the 475 ps outside
     - 675
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 30% of the period
     - 273

Of the 882 ps that a cycle leaves after the setup uncertainty, the activate
loop leaves the partition 202 ps from the request register's clock to its pin,
and 207 ps from the grant pin to the grant register, so both registers must
stand near the south edge. The partition's share was raised four times after
its clock trees were built: by 10 ps on the grant side for the buffer that
every port now keeps, and by 20 ps on the request side, where a request
register clocked 35 ps after the mean arrival drove its pin through a chain
of inverters (run 010). A grant register is clocked up to 50 ps away from the
mean arrival that the budget counts from, and the 5% derate costs another 30 ps
on a path that starts at a port, so with 167 ps the grant side had no setup
slack left for hold repair (runs 005 and 007). The top's routed loop had 69 ps
to spare on the partition's views (run 007), of which 40 ps moved inside, and
83 ps after that (run 008), of which another 30 ps moved inside. On the
layout of run 010 the request side still missed by 25.5 ps, with request
registers clocked up to 36 ps after the mean arrival, while the top's loop
kept 82 ps on the partition's views, so another 40 ps moved inside
(run 012).
``act_grant`` also has a minimum delay of 30 ps, because the grant leaves the
arbiter's register through its grant logic and the strip's wires. The grant
input feeds the token register, whose other input comes from the issue loop,
so repair could not pad the grant's hold without breaking setup, and flat
timing across both levels gave that path 124 ps of hold at the fast corner
(run 007). The top's timing on the partition's views checks the minimum.
The grant leaves the same register in scan shift, so the shift constraints
give it the same minimum. With a minimum of 0 there, the hold trim after
routing left shift-mode hold 8.1 ps short at the fast corner (run 022), and
padding it in the flow took the loop's setup from 19.0 to 5.5 ps and still
left only 1.3 ps of hold (run 023).

Every other input has a minimum delay of 0, and every port has a BUFx4 driver and a 5 fF load. The top's own ports take the budgets of the
specification's limits, and in scan shift every port takes 30% of the 10 ns
shift period.

``ck`` and ``hclk`` are asynchronous, and no clock group or full false path
stands between them. Paths from ``hclk`` to ``ck`` are bounded by two ``ck``
periods, because the address and data that the request toggle carries stay
stable until the access is registered, two ``ck`` cycles after the toggle was
launched at the earliest. Paths from ``ck`` to ``hclk`` are bounded by one
``ck`` period, and each reset input by one period of its own clock. None of
these has a hold check.

In functional mode ``scan_en`` is held low by case analysis. The layout flow
leaves it free instead, so that repair sees the shift paths from flop to flop
and fixes their hold, and gives the paths from ``scan_en`` ten cycles, as in
scan shift. ``scan_in`` and ``scan_out`` keep their budgets of 30% of the
period, as sign-off times them in functional mode: the paths through the scan
flops' data inputs stand whatever ``scan_en`` holds. With ten cycles in the
flow alone, the top's chains from its east-edge scan ports to the partitions
at the west missed by up to 516 ps at sign-off (run 011).

At the top, the paths from ``scan_in`` take ten cycles in the flow and in
sign-off alike. Only scan shift captures them: each ``scan_in`` port reaches
nothing but scan data inputs (SI), through buffers, at the top and in the
partitions, which the scan chain trace of ``make scan-shift`` checks on the
final netlists and fails otherwise, and in functional mode ``scan_en`` is 0,
so every scan flop takes D. Their hold check stays at the launching edge.
With one cycle, ``scan_in[1]`` missed setup by 8.1 ps at sign-off on its
510 um from the east edge to ``u_partition0`` (run 022), after the hold
padding of the partitions' scan inputs grew with the macro clock gating. The
partition keeps one cycle on its own scan inputs, which meet it with 290 ps
to spare. ``scan_out`` keeps one cycle at both levels, since its last flop's
output is a functional register's too.

Every partition output has a slew limit of 150 ps in the partition's flow
constraints, so that repair puts its last buffer near the pin. The top reads
an output's slew from the partition's views, and buffers standing up to
180 um from their pins gave 0.34 to 0.46 ns there against the 0.32 ns limit
(run 011). The views are written without that limit.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - Layer
     - Level
     - Straps (width, spacing, pitch in um)
     - Joined to
   * - M1, M2
     - both
     - 0.018 rails on every row, 0.54 pitch
     - each other and M5
   * - M5
     - both
     - 0.12, 0.072, 2.16, vertical
     - M2, M6, the macros' M4 pins
   * - M6
     - both
     - 0.288, 0.096, 4.32, horizontal; the partition's supply pins
     - M5, M7
   * - M7
     - top
     - 0.544, 0.16, 2.88, vertical, over the partitions too
     - M6 with cuts 78 nm apart
   * - M8
     - top
     - 1.76, 1.48, 6.48, horizontal
     - M7, M9
   * - M9
     - top
     - 1.96, 1.28, 6.48, vertical; the top's supply pins
     - M8 with cuts 114 nm apart

The macros' supply pins are M4 stripes across their width, which the M5 straps
above cross. The cuts between M6 and M7 stand 78 nm apart and those between M8
and M9 114 nm apart, because the default arrays break the deck's via spacing.
The mesh stops at the keep-out's halo. The drop limit of 3% per rail is split
as 0.8% inside the partition and 2.2% at the top, because the drops of the two
levels add and the top's mesh spans five times the partition's width. The
drop check adds 2 mW a macro to each macro's own power from its Liberty view,
so the drop it finds is an upper bound of the specification's case, in which
each macro is taken at 2 mW. The macro's power comes from its typical-only
Liberty, so every drop figure in this chapter is an estimate, as are the slack
figures at SS and FF, which rest on that view with a 10% derate.

The link column's eight FIFO macros draw most of the top's own current from a
28 um strip at the west edge. With M7 straps 8.64 um apart and M8 and M9 straps
of 1.6 um on a 21.6 um pitch, the drop at those macros was 4.27% on VDD
(run 011). M8 and M9 carry no signals at the top, so their straps are now wide
(1.96 um on M9, 1.76 um on M8, whose ends at the keep-out's halo would need
1 um of space from 1.8 um of width on) on a 6.48 um pitch. M7 carries under 3% of the top's wires, so its
straps now stand 2.88 um apart. M6 keeps its 4.32 um pitch, because the south
strip routes on it, and with M6 at 2.16 um global routing overflowed there and
setup fell to -52 ps (run 012, first top layout). The router's own drop
analysis of a routed top with the grid rebuilt so, the feed points of the new
mesh and each partition at its 154 mW, put the drop at 1.70% on VDD and 1.53%
on VSS, against 5.55% and 4.88% for the old grid.

The top is fed from a modelled array of microbumps with 16 um pads on a
43.2 um pitch, VDD and VSS alternating as on a checkerboard. The pitch lies in
the 40 to 55 um range of HBM base dies, and every pad sits over at least two
VDD and two VSS straps. The first column stands at
x = 8.0 um, over the link column, whose FIFO macros draw most of the top's own
current (with it at x = 28.28 um the drop at those macros was 7.5%), and the
seven rows are centred on the die from y = 9.45 um. Of the 13 x 7 sites, the
12 whose pads would reach the keep-out's halo are removed, which are the upper
six of the columns at x = 396.8 and 440.0 um. That leaves 40 VDD and 39 VSS
bumps. Each bump feeds the IR-drop
check at points 2 um apart along the M9 straps of its net under the pad,
because a single point per bump overstates the drop on the thin M9. Run
``make power-sources`` after every new routed layout of the top. It reads the
keep-out from the top's layout settings, writes the feed points to
``signoff/caracara_nmci.power.toml``, which the top's sign-off configuration
includes, and fails when a net has no M9 wires or a bump has no strap of its
net under the pad.

Scan
----

Every rising-edge flop is swapped for its scan twin (``DFFHQNx*`` to
``SDFHx*``) once the floorplan stands, with ``scan_en`` on its SE pin. After the
first global placement the flops are stitched by location: they are split west
to east into one strip per chain, and each chain climbs the west half of its
strip and comes back down the east half, so that both ends lie near the south
edge. Repair then builds the buffer tree of ``scan_en`` and fixes hold on the
shift paths, which the layout flow times because it leaves ``scan_en`` free.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Chains
   * - Partition
     - 8 chains, ``scan_in[k]`` to ``scan_out[k]``, 1,713 or 1,714 flops each
   * - Top
     - 17 chains. Chain ``4P+m`` enters ``u_partitionP`` at ``scan_in[2m]``,
       passes its chains ``2m`` and ``2m+1``, and then about 200 of the top's
       own ``ck`` flops and a buffer before ``scan_out[4P+m]``. Chain 16
       holds the 94 ``hclk`` flops alone, from ``scan_in[16]`` to
       ``scan_out[16]``

The macros are not on the chains. Their clock gates take ``scan_en`` as the
test enable like every other gate, so in shift every macro port is clocked in
every cycle, as in release 1.0.

No chain ends on the first stage of a synchronizer. ASAP7's scan flops have
only an inverted output, so every chain inverts from flop to flop. The stitching
writes each chain in order to ``scan_chains.txt`` in the flow's reports, for the
shift simulation. The ``hclk`` flops get a chain of their own
(``SCAN_CLOCK_CHAINS = hclk``), because every other chain threads the
partitions' ``ck`` chains and no chain may cross between the clocks.

Running the flow
----------------

The flow runs one level at a time from its synthesized netlist, and saves a
database after each stage, so you can start again from the stage that changed.

.. code-block:: sh

   make kit
   make synth LEVEL=nmci_partition
   make layout LEVEL=nmci_partition LAYOUT_TO=finish
   make layout-handoff LEVEL=nmci_partition
   make partition-views LEVEL=nmci_partition LAYOUT_ODB=6_final
   make synth LEVEL=caracara_nmci
   make layout LEVEL=caracara_nmci LAYOUT_TO=finish
   make layout-handoff LEVEL=caracara_nmci
   make power-sources

On this machine the partition takes about 10 minutes from its netlist to GDS on
8 threads, its views about 1 minute, and the top about 5 minutes. Synthesis
takes under a minute for the partition and 10 s for the top, which reads the
partition's slow view once it is written. ``layout-handoff`` writes
``final.def`` and ``final.gds`` for sign-off, and ``partition-views`` writes
the partition's LEF, one Liberty view a corner, each in a session of its own,
and a copy of its GDS for the top's merge.

``LAYOUT_TO`` names the last stage: ``floorplan``, ``place``,
``place_repair_timing``, ``cts``, ``grt``, ``route`` or ``finish``. To redo a
stage and those after it, clear them first with
``make layout-clean LEVEL=... LAYOUT_FROM=place``. Runs repeat exactly for the
same ``LAYOUT_SEED``. A run takes 8 threads unless you set ``LAYOUT_THREADS``;
give each of two runs side by side 4.

Until the partition is placed, the top can take it as a black box of its
planned size: write the LEF from the partition's floorplan with
``make partition-views LAYOUT_ODB=2_floorplan`` and run the top with
``PARTITION_BLACK_BOX=1``, which leaves its Liberty out.

These checks read a stage's database:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - What it does
   * - ``make check-floorplan LEVEL=... LAYOUT_ODB=3_place``
     - Fails on utilization off target, anything in the keep-out or its halo,
       a pin off its edge, a macro that faces away from the logic, signal
       routing above the level's top layer, a broken scan chain, and a
       ``scan_en`` that reaches a scan flop other than through its buffer tree
   * - ``make report-slvt LEVEL=... LAYOUT_ODB=...``
     - Prints cells by flavour, utilization and the channels between macros,
       and fails over 35% SLVT
   * - ``make report-paths LEVEL=... LAYOUT_ODB=...``
     - Prints setup and hold slack over both corners and the slack of the
       paths the floorplan is built around (the activate loop, budget expiry,
       macro read data, credits and register read data), and writes the worst
       paths to ``paths_STAGE.rpt`` in the flow's reports
   * - ``make report-congestion LEVEL=... LAYOUT_ODB=...``
     - Routes a placed stage globally and prints its overflow by layer
   * - ``make report-outline``
     - Derives both outlines from the synthesized netlists
   * - ``make layout-def LEVEL=... LAYOUT_ODB=...``
     - Writes the stage as DEF, for the sign-off command's early run and for
       the open tools
   * - ``scripts/layout_picture.sh LEVEL DEF PNG``
     - Draws the DEF in OpenROAD, with the placement density in place of the
       single cells, and fails on a picture over 300 KB

To see the floorplan check fail, run it on the small case in
``tests/cases/floorplan_bad``::

   make check-floorplan LEVEL=nmci_partition CHECK_DEF=$PWD/tests/cases/floorplan_bad/nmci_partition_bad.def

It must report six failures: utilization, pin edges, a macro turned outward, a
pin on M7, the missing scan chains and the unwired ``scan_en``.

Layout checks
-------------

Two checks read a routed layout before it goes to sign-off. Both run in the
router on the flow's settings, only read the flow's results, print each figure
as they go, and exit non-zero with one ``FAIL`` line for each fault.

Routed-layout check
~~~~~~~~~~~~~~~~~~~

``make check-layout LEVEL=...`` opens the level's final stage (``6_final``)
with its constraints and its SPEF, and checks the items in the table. It ends
on a summary line with the counts and the slack, and writes its log and its
design rule report to ``build/flow/LEVEL/checks`` (``LAYOUT_CHECK_DIR``). It
takes about 12 s for the top and 30 s for the partition.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Fails on
   * - ``parasitics``
     - a driver with a load that the SPEF leaves without parasitics, in whole or
       in part
   * - ``unconstrained``, ``unclocked``, ``input_delay``, ``output_delay``,
       ``loops``, ``multiple_clocks``, ``generated_clocks``
     - each kind of gap that ``check_setup`` reports, over every clock. An input
       port without a load is counted but not failed, since it has nothing to
       time
   * - ``setup``, ``hold``
     - negative setup or hold slack at the slow or the fast corner
   * - ``sdc``
     - a warning or an error while the stage's SDC is read, or while the
       constraints that the flow was given are read once more
   * - ``placement``
     - a fault that ``check_placement`` finds, or an unplaced instance
   * - ``macros``
     - a macro outside the core, turned other than R0, MX, MY or R180, or
       overlapping another
   * - ``supply``
     - a supply pin of an instance that is not on its supply net
   * - ``wiring``
     - a net of two or more terminals without wires, or one whose wires leave
       its terminals in separate parts
   * - ``route_drc``
     - a violation in the router's report ``5_route_drc.rpt``, or a final count
       above zero in its log ``5_2_route.log``
   * - ``final_drc``
     - a violation that a design rule check of the stage finds, including those
       that the router does not count as its own

The flow writes the SDC of each stage from the objects that its queries found,
so a query that matched nothing at the start leaves no trace in
``6_final.sdc``. The check therefore reads the constraints that the flow was
given (``1_2_yosys.sdc`` in the results) once more against the final netlist,
after the timing is done, and fails on every warning they raise. The flow's logs
are no help here, because only the first stage reads those constraints, and on
the synthesized netlist.

A row ``layout.DESIGN.ITEM`` in ``signoff/pending``, such as
``layout.caracara_nmci.setup``, turns the failure of that item into a listed
miss. The check fails on a listed item that passes, so that the row is removed.

Flat timing
~~~~~~~~~~~

``make flat-timing`` times the top flat with its four partitions, one corner a
session (``FLAT_CORNERS``, slow and fast by default), with only that corner's
Liberty loaded. It links the top's final netlist over the partition's, reads
the top's SPEF and then the partition's SPEF once for each copy, the top's
final SDC and propagated clocks. It prints the setup and hold slack and the
worst paths across the partitions' edges (the activate loop, ``tsv_cmd``,
``host_cmd``, the lanes, the credits and the register bus both ways), and
writes those paths to ``flat_timing_CORNER.rpt`` in
``build/flow/caracara_nmci/flat`` (``FLAT_TIMING_DIR``). Each corner takes
about 20 s.

It fails on a missing netlist, SPEF or SDC, on a SPEF that annotates no
driver, on a driver with a load left without parasitics, on a warning of the
SDC, and on negative slack. Rows ``flat.CORNER.setup``, ``flat.CORNER.hold``
and ``flat.CORNER.parasitics`` in ``signoff/pending`` list those misses. Note
that the final SDC names the slow library in ``set_driving_cell``, so each
session reads a copy without that name, which it writes beside its report.

Compare the flat figures with those of the top on the partition's abstract
(``make report-paths LEVEL=caracara_nmci LAYOUT_ODB=6_final``). When the views
were written from the same partition layout, the worst setup slack of each
boundary group agreed within 11 ps, but the abstract gave the hold of
``host_cmd`` up to 7 ps more slack than the flat timing, so a hold margin at
that boundary is not as safe as it looks. A gap of tens of picoseconds means
that the top was laid out on views older than the partition's final stage.

Seeing the checks fail
~~~~~~~~~~~~~~~~~~~~~~

You can point both checks at copies, so that a broken input never touches the
flow's results:

.. code-block:: sh

   # a misspelled port in a copy of the constraints
   make check-layout LEVEL=caracara_nmci LAYOUT_CHECK_SDC=$PWD/bad.sdc
   # a copy of 6_final.odb with a wire deleted, beside links to the other inputs
   make check-layout LEVEL=caracara_nmci LAYOUT_CHECK_RESULTS=$PWD/copy
   # a partition folder without its SPEF
   make flat-timing FLAT_PARTITION_RESULTS=$PWD/copy

The first fails on ``sdc`` with the warning of the port that is not found, the
second on ``wiring`` with the net that has no wires, and the third before it
reads anything, naming the missing file.
