Integration
===========

``caracara_nmci`` is a hard block of 556.200 x 278.100 um for the HBM3 base
die. It stands between the PHY, which drives ``host_cmd`` into its south edge,
and the stack's TSV command field, which takes ``tsv_cmd`` from its north edge.
The compute units connect on the west edge, and the fabric's AHB-Lite bus,
both resets and the scan ports on the east edge. Inside, four copies of the
hardened partition ``nmci_partition`` (``u_partition0`` to ``u_partition3``,
west to east) stand on a strip that holds the top logic, with the link column
at the west and the TSV-field keep-out between the third and the fourth
partition.

Hand-off views
--------------

The block is delivered as a GDS with its LEF abstract, Liberty views at the
slow, typical and fast corners, the netlist, SPEF and the SDC of each mode.
``make views`` writes the views of each level from its final layout into
``build/views/LEVEL``, and ``make signoff`` runs it after both layouts. The
same folder keeps the signed-off database of the level, ``LEVEL.odb``, copied
from the final stage of the flow, so you can find the layout that the views and
the sign-off run came from in ``build/views/nmci_partition`` and
``build/views/caracara_nmci`` even after the flow's work folders are rebuilt.
The database opens only in the router. Sign-off reads the DEF and GDS written
from the same stage, ``final.def`` and ``final.gds`` in ``build/flow/LEVEL``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - ``LEVEL.gds``
     - Layout. The top's holds the partition's layout merged in.
   * - ``LEVEL.lef``
     - Abstract, with every routing layer in use blocked over the outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model at the SS, TT and FF corners, each written with only its
       own corner loaded
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - Final netlist without and with supply pins, both without fill, tap and
       decap cells
   * - ``LEVEL.spef``
     - Parasitics at the kit's only extraction corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, on the final netlist and its built clock tree
   * - ``LEVEL.odb``
     - Signed-off database

The mode constraints are those that sign-off reads, with propagated clocks.
They hold ``scan_en`` low in ``func`` and high in ``shift`` by case analysis.

Note three things before you use the views:

* ``make views`` and ``make level-views LEVEL=...`` empty the level's folder
  before they write it, and ``make clean`` empties all of ``build/``. The
  signed-off database is therefore kept only until the next views are
  written. Copy the folder if you need to keep a hand-off.
* The memory macros are the kit's register-file model ``fakeregfile_64x64``,
  which has no layout, so their cells in the GDS are empty. There are 72 of
  them: eight in the top's link column and sixteen in each partition.
* The LEF blocks every layer over the whole outline but the keep-out, which
  it leaves open on every layer (see TSV-field keep-out).

``make check-views`` checks that every file is there and not empty, that the
pins of the LEF and of each Liberty view are the ports of the final netlist,
that no GDS cell is empty but the memory models, and that the fast and typical
views scale clock-to-output against the slow one within 25% of the ratio of
the kit's flop. For the top it also checks that no obstruction of any layer
overlaps the keep-out and that the obstructions cover the rest of the outline.

The top's own flow does not read ``build/views/nmci_partition``. It is
synthesized and laid out on the partition's LEF, Liberty and GDS in
``build/flow/nmci_partition/views``, which ``make partition-views`` writes
from the partition's final stage.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 556.200 x 278.100 um (154,679 um2), with the core 1.08 um inside each
       edge
   * - Partitions
     - 107.568 x 251.100 um each, at x = 29.00, 148.45, 267.89 and
       446.47 um, from y = 22.68 um
   * - Signal routing
     - M1 to M7. The top crosses the partitions on M7 only, because the
       partitions route on M1 to M6.
   * - Power grid
     - M1, M2 and M5 to M9 at the top, M1, M2, M5 and M6 inside the
       partitions, supply pins on M9

The top's signal pins stand as below, and the pin order files give the
position of each.

.. list-table::
   :header-rows: 1
   :widths: 10 8 62 20

   * - Edge
     - Layer
     - Pins
     - Count
   * - south
     - M5
     - ``host_cmd``, under each partition, each bit straight below the
       partition's own pin
     - 576
   * - south
     - M7
     - ``ck``, at the centre of the edge, above the host command pins
     - 1
   * - north
     - M5
     - ``tsv_cmd``, above each partition, each bit straight above the
       partition's own pin
     - 576
   * - west
     - M4
     - ``link_valid``, ``link_ready`` and ``link_uop``, link 0 lowest, each
       link's valid and ready beside its word
     - 520
   * - east
     - M4
     - ``rst_n``, ``hresetn``, ``hclk``, the ``ahb_*`` ports, ``scan_en``,
       and ``scan_in`` and ``scan_out`` in pairs, beside the strip, with
       centres from y = 2.08 to 20.60 um
     - 122

Pin orders
~~~~~~~~~~

The pin order of each level is kept in ``pins/nmci_partition.pins.csv`` and
``pins/caracara_nmci.pins.csv``. Each is a CSV table with one row for every
signal pin, giving its edge, its place in the order along that edge (west to
east on the south and north edges, south to north on the west and east
edges), its name, its layer and its centre in um from the die's south-west
corner. Supply pins are not listed. Both files are written by ``make
pin-order`` from ``flow/pin_plan.txt``, the table that the floorplan's pin
scripts also read. The top's command pins follow the partition's order,
because each stands straight below or above its partition pin.

You change a pin by editing the plan and writing the orders again, never by
editing the CSV files. ``make check-pins`` fails when an order is no longer
what the plan gives, or when a level's ``final.def`` (and its placed stage's
DEF where it exists) has a pin missing or added, or a pin on another edge,
layer or position than its order. With ``CHECK_PINS_DEF`` and ``LEVEL`` it
checks that DEF alone.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 16 16 36

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Clocks
   * - ``ck``
     - centre of the south edge, M7
     - 909 ps (1.1 GHz)
     - 10 ns (100 MHz)
     - every register and macro of the top, and the partitions
   * - ``hclk``
     - east edge, M4
     - 4.0 ns (250 MHz)
     - 10 ns (100 MHz)
     - the AHB slave and its synchronizers only

``ck`` and ``hclk`` are asynchronous. No clock group or full false path stands
between them. In both modes paths from ``hclk`` to ``ck`` are bounded by two
``ck`` periods (1,818 ps) and paths from ``ck`` to ``hclk`` by one (909 ps),
and none has a hold check. The register handshake behind these bounds is
described in the specification, section Register access.

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty in each mode,
with a 5% derate on cells and wires. The memory macros are derated by 10%,
because their Liberty is a typical view only.

The top's ``ck`` tree is balanced to the partitions' registers, allowing for
each partition's own insertion delay (312 to 346 ps, with 34 ps of skew, run
008). Every port of the top therefore sees some 550 ps of clock latency,
which the Liberty views carry. The port budgets below count from the mean
arrival of the built tree, not from the pin. ``hclk`` runs on a tree of its
own in the east half of the strip, of 16 buffers with 24 ps of skew.

The block has two modes. In ``func`` ``scan_en`` is low. In ``shift`` the
tester drives both clocks at 100 MHz with ``scan_en`` high, and every flop on
the chains shifts. The clock gates are ``nmci_clock_gate`` cells whose
test enable is ``scan_en``, so they are all open while it is high. ``tsv_cmd``
is forced to empty slots, so host commands do not reach the stack during a
shift. Shifting overwrites every flop on the chains, the configuration
included, so assert both resets before functional traffic resumes.

From release 1.1 every macro port, the 16 queue macros' of each partition and
the 8 FIFO macros' of the top, takes its clock through a clock gate of its
own, opened by that port's read or write enable, so a macro draws clock power
only in a cycle that reads or writes through it. The gates take ``scan_en`` as
their test enable: in ``shift`` every macro port is clocked in every cycle
with the enables that the chains leave, so the macros' contents are undefined
after a scan test. No reset clears them, and the reset clears the counts and
pointers, so no word is read before it has been written again. At the
workload a partition draws 63.1 mW against 156.1 mW in release 1.0, and the
top 275.1 mW against 694.8 mW (run 023). The partition's Liberty views
carry no power tables, so the top's power comes from the partition's own
sign-off run; take the partition at 63.1 mW at the workload and 63.5 mW at
its busiest bench run.

Note that the 12 host delay stages have no reset. When ``scan_en`` falls, and
after power-up, ``tsv_cmd`` carries what the stages hold until 12 cycles of
``host_cmd`` have passed through them. Keep the host idle (empty slots) for at
least 12 ``ck`` cycles before the stack acts on ``tsv_cmd``, as the
four-state run does with its 20 cycles of reset (chapter Verification,
section Four-state run).

Resets
------

``rst_n`` resets the ``ck`` domain and ``hresetn`` the ``hclk`` domain. Both
are active low and asynchronous to every clock. You may assert and release
either at any time and either alone. Each passes a two-flop synchronizer on
its own clock and is then used synchronously, because the kit's scan flops
have no asynchronous reset. Neither has an input delay. Inside the block the
path from each pin to its synchronizer is bounded by a maximum delay (909 ps
for ``rst_n`` and 4.0 ns for ``hresetn`` in ``func``, 909 ps for both in
``shift``), and neither has a hold check.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - All configuration returns to its reset value, so every bank is the
       host's, and every micro-op held in the block is lost.
       ``link_ready`` is low, no micro-op command is issued, and every AHB
       transfer gets the ERROR response. Host commands keep passing from
       ``host_cmd`` to ``tsv_cmd`` with the 12-cycle delay.
   * - ``hresetn`` alone
     - Only the AHB slave and its half of the handshake are reset. The
       configuration and the micro-op traffic carry on. A transfer in
       progress is abandoned, and its write may or may not have taken effect.

The ``ck`` domain enters and leaves reset in fixed cycles, counted from the
first ``ck`` edge at which the synchronizer's first flop samples the new level
of ``rst_n`` (edge Y when it falls, edge X when it rises):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cycle
     - Event
   * - Y+2
     - The top is in reset. ``link_ready`` is low, the activate budget grants
       nothing, and AHB transfers performed from this cycle get ERROR with read
       data 0. So do earlier transfers whose answer the slave has not yet
       taken: a top-register access performed from Y-6 and a partition or
       timing-register access from Y-9, and from Y-11 and Y-14 depending on
       the phase of the clocks (``hclk`` at 4 ns). A write answered ERROR
       there may have taken effect before the reset cleared it. A micro-op
       ``ACT`` can still be decided in Y+2 and Y+3 with a token granted
       before.
   * - Y+4
     - The partitions are in reset, and every partition register write
       that has taken effect is lost.
   * - X+2
     - The top leaves reset. The first AHB transfer served is one performed
       in this cycle. A partition or timing-register access is held until
       X+3, while the partitions are in reset.
   * - X+3
     - ``link_ready`` can first be high, and a transfer in this cycle is
       taken.
   * - X+4
     - The partitions leave reset (cycle F).
   * - F+63
     - The first cycle in which a ``PRE`` can be decided.
   * - F+255
     - The first cycle in which an ``ACT`` or ``REFPB`` can be decided.

The last two rows are the reset floor. The block knows none of the commands
that left before the reset, so it starts every bank as if every command had
just left, with every timing at the largest value its field can hold. Every
rule from a command that left in cycle F or earlier has then expired, whatever
the timing registers held. The host's side of a ``ck`` reset is rule 6 of the
host contract (see Host controller). The interface chapter, section Reset
behaviour, gives the full account.

Supplies and bumps
------------------

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are its M9
straps, 1.96 um wide on a 6.48 um pitch, vertical, which run the height of the
core except over the keep-out, where the mesh stops at the halo. Below them
M8 (1.76 um on 6.48 um, horizontal) and M7 (0.544 um on 2.88 um, vertical,
over the partitions too) reach down to the partitions' own supply pins, their
M6 straps. The physical design chapter, section Power grid, lists every layer.

The drop limit of 3% per rail is split into 0.8% inside the partition and
2.2% at the top, because the drops of the two levels add and the top's mesh
spans five times the partition's width. The drop check adds 2 mW a macro to
each macro's own power from its Liberty view, so the drop it reports is an
upper bound of the specification's case, in which each macro is taken at
2 mW.

The top's drop is checked with power entering from a modelled array of
microbumps. The drop figures hold for this array, so bumps that are sparser or
stand elsewhere need a new drop check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Pads
     - 16 um square, over at least two ``VDD`` and two ``VSS`` straps each
   * - Pitch
     - 43.2 um in both directions
   * - Sites
     - 13 columns from x = 8.0 um and 7 rows from y = 9.45 um (pad centres),
       the rows centred on the die. The first column stands over the link
       column, whose FIFO macros draw most of the top's own current.
   * - Nets
     - ``VDD`` and ``VSS`` alternating as on a checkerboard, ``VDD`` at
       (8.0, 9.45)
   * - Removed
     - The 12 sites whose pads would reach the keep-out's halo, the upper six
       of the columns at x = 396.8 and 440.0 um
   * - Bumps
     - 40 ``VDD`` and 39 ``VSS``
   * - Feed points
     - Every 2 um along the M9 straps of the bump's net under its pad

``make power-sources`` writes these feed points from the top's routed DEF into
``signoff/caracara_nmci.power.toml``, which the top's sign-off configuration
includes. It reads the keep-out from the top's layout settings, and fails when
a net has no M9 wires or a bump has no strap of its net under its pad.

TSV-field keep-out
------------------

The keep-out is the place of the die's own TSV field and its routing. It lies
inside the outline between ``u_partition2`` and ``u_partition3``, and the
block leaves it, with its halo, free of metal on every layer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Keep-out
     - (381.54, 61.70) to (440.38, 272.02) um, 58.84 x 210.32 um, 8% of the
       outline, centre at 0.739 W and 0.600 H
   * - Halo
     - 5 um on every side, (376.54, 56.70) to (445.38, 277.02) um, so it
       reaches the core's top edge
   * - Contents
     - No rows and no cells. Obstructions on every routing and cut layer,
       which keep the power mesh out as well.

These figures are ``KEEPOUT_AREA`` and ``KEEPOUT_HALO`` in
``flow/caracara_nmci/config.mk``, which the floorplan, the floorplan check and
``make power-sources`` all read. The floorplan check fails on anything in the
keep-out or its halo. The area below the halo has rows for top logic, and the
slivers between the halo and the partitions beside it, about 1.08 um wide,
have none.

The top's LEF abstract leaves the keep-out open on every layer, so that you
can route the TSV field's wires through it from the abstract. Its halo stays
blocked, because the wide ends of the top's M8 straps at the halo need more
spacing than a LEF obstruction can state.

Scan
----

Every rising-edge flop of both levels is a scan flop, stitched into chains by
placement. The ``ck`` chains are threaded through the partitions, so the top
has 16 of them on ``scan_in[15:0]`` and ``scan_out[15:0]``, and each partition
8. The top's ``hclk`` flops form chain 16 of their own, on ``scan_in[16]`` and
``scan_out[16]``.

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
       own ``ck`` flops and a buffer before ``scan_out[4P+m]``, about 3,630
       flops in all. Chain 16 runs from ``scan_in[16]`` through the 94
       ``hclk`` flops of the AHB slave and its synchronizers to
       ``scan_out[16]``, and shifts on ``hclk``.

A load of the longest chain therefore takes about 3,630 shift cycles, some
36 us at 100 MHz. ASAP7's scan flops have only an inverted output, so every
chain inverts from flop to flop. No chain crosses between the clocks, and
``scan_in[16]`` and ``scan_out[16]`` take their budgets against ``hclk``. No
chain ends on the first stage of a synchronizer.
The stitching writes each chain in order to ``scan_chains.txt`` in the flow's
reports, and ``make scan-shift`` proves on the final netlist that every chain
shifts and that ``tsv_cmd`` stays empty while it does (chapter Verification,
section Scan shift simulation).

``scan_en`` is low in ``func`` and high in ``shift``, and sign-off holds it
constant in each. The layout gives every path from ``scan_en`` ten ``ck``
cycles, as in scan shift, so change it only with ten cycles to spare before
the clock edge that must see it. ``scan_in`` and ``scan_out`` keep their
budgets of 30% of the period in both modes (see Port budgets). At the top,
paths from ``scan_in`` take ten ``ck`` cycles in ``func`` as well, since each
``scan_in`` port reaches only scan data inputs and ``scan_en`` is low there:
drive ``scan_in`` for shifting only. The physical
design chapter, section Scan, describes the insertion and stitching.

Port budgets
------------

An input delay is the part of the cycle that your logic takes from its
launching register to the pin, and an output delay the part that it needs
from the pin to its capturing register. Both count from the mean arrival of
the block's clock at its registers. The table gives the maximum delays of
``constraints/*_func.sdc`` and ``constraints/*_shift.sdc`` with their share of
the period. Every minimum delay is 0 but that of ``act_grant``, 30 ps in both modes. Every input
is timed with a ``BUFx4_ASAP7_75t_R`` driving it and every output with a 5 fF
load, so a weaker driver or a larger load needs its own check. Balance the
clock of your registers at these ports to the block's registers, whose
insertion delay the Liberty views carry.

.. list-table::
   :header-rows: 1
   :widths: 14 8 44 10 24

   * - Level, mode
     - Clock
     - Ports
     - Dir
     - Delay
   * - top, ``func``
     - ``ck``
     - ``host_cmd``
     - in
     - 320 ps, 35.2%
   * -
     - ``ck``
     - ``tsv_cmd``
     - out
     - 365 ps, 40.2%
   * -
     - ``ck``
     - ``link_valid``, ``link_uop``
     - in
     - 410 ps, 45.1%
   * -
     - ``ck``
     - ``link_ready``
     - out
     - 410 ps, 45.1%
   * -
     - ``hclk``
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 2,000 ps, 50%
   * -
     - ``hclk``
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 2,000 ps, 50%
   * -
     - ``ck``
     - ``scan_en``, ``scan_in``
     - in
     - 273 ps, 30%; paths from ``scan_in`` take ten cycles
   * -
     - ``ck``
     - ``scan_out``
     - out
     - 273 ps, 30%
   * -
     - none
     - ``rst_n``, ``hresetn``
     - in
     - no input delay, see Resets
   * - top, ``shift``
     - ``ck``
     - ``host_cmd``, ``link_valid``, ``link_uop``, ``scan_en``, ``scan_in``
     - in
     - 3,000 ps, 30%
   * -
     - ``ck``
     - ``tsv_cmd``, ``link_ready``, ``scan_out``
     - out
     - 3,000 ps, 30%
   * -
     - ``hclk``
     - the AHB inputs
     - in
     - 3,000 ps, 30%
   * -
     - ``hclk``
     - the AHB outputs
     - out
     - 3,000 ps, 30%
   * - partition, ``func``
     - ``ck``
     - ``host_cmd``
     - in
     - 370 ps, 40.7%
   * -
     - ``ck``
     - ``tsv_cmd``
     - out
     - 405 ps, 44.6%
   * -
     - ``ck``
     - ``lane_valid``, ``lane_pc``, ``lane_entry``, ``budget_expire``,
       ``ingress_flushed``, ``reg_request``, ``reg_write``, ``reg_timing``,
       ``reg_address``, ``reg_wdata``, ``reset_n``
     - in
     - 450 ps, 49.5%
   * -
     - ``ck``
     - ``credit_return``, ``pc_accepting``, ``reg_response``,
       ``reg_error``, ``reg_rdata``
     - out
     - 450 ps, 49.5%
   * -
     - ``ck``
     - ``act_request``
     - out
     - 680 ps, 74.8%
   * -
     - ``ck``
     - ``act_grant``
     - in
     - 675 ps, 74.3%, minimum 30 ps
   * -
     - ``ck``
     - ``scan_en``, ``scan_in``
     - in
     - 273 ps, 30%
   * -
     - ``ck``
     - ``scan_out``
     - out
     - 273 ps, 30%
   * - partition, ``shift``
     - ``ck``
     - every input but ``ck``, every output
     - in, out
     - 3,000 ps, 30%; ``act_grant`` minimum 30 ps

The top's budgets are the limits of the specification, which its sign-off
configuration holds as well. The partition's budgets are the share of each
one-cycle path to or from a top register that lies outside the partition, and
the top keeps them. You need them only if you place the partition on its own.
The physical design chapter, section Clocking, derives them. The partition's
flow constraints also hold every output's slew to 150 ps, so that each
output's last buffer stands near its pin. The views are written without that
limit.

Host controller
---------------

Every host command leaves on ``tsv_cmd`` exactly 12 ``ck`` cycles after it is
sampled on ``host_cmd``, in every mode but scan shift and also while the ``ck``
domain is in reset. Add 12 cycles to every latency of the controller that
counts from a command to the DRAM (read data, write data, mode register reads).

Banks belong to the host until software lends them. The interleaver owns a
bank from the cycle its ``LEND`` bit takes effect until ``LEND_IDLE`` for that
bank rises again, and a pseudo-channel with an owned bank is shared. While any
bank is lent, the controller must keep the host contract of the interface
chapter (section Host contract). In short:

* Rules 1 and 2. The host sends nothing to an owned bank, and no ``PREA``,
  ``REFAB`` or ``MISC`` to a shared pseudo-channel. Both are checked in the
  cycle after the command is sampled, against the ownership of that cycle.
* Rule 3. The host sends at most ``4 - UOP_FAW_SHARE`` ``ACT`` commands in any
  ``tFAW`` cycles on a shared pseudo-channel, and leaves the rest to the
  interleaver. It is checked as each host ``ACT`` leaves on ``tsv_cmd``.
* Rule 4. Once in every ``REFI`` cycles, the host leaves the row slot of each
  channel with a shared pseudo-channel empty for ``tRP + tRREFD + 2`` cycles
  (26 with the reset values), so that the interleaver can precharge and
  refresh an owned bank in one gap. This is not checked directly. A lent bank
  that misses a whole refresh interval sets ``REFRESH_OVERDUE``.
* Rule 5. The host keeps every DRAM spacing rule between its own commands
  and the micro-op commands it sees on ``tsv_cmd``, except those from a
  micro-op command to a later host command, which the interleaver keeps.
* Rule 6. After a ``ck`` reset every bank is the host's again. Before it
  commands a bank that was owned, the host waits the longest of its
  programmed ``tRC``, ``tRFC``, ``tWR`` and ``tFAW`` from the cycle in which
  it asserts ``rst_n``, keeping rules 1 to 3 as they stood until then, and
  then sends ``PRE`` and ``REFPB`` to that bank before any other command.

The interleaver times every rule from a host command with the timing
registers in force in the cycle before the command leaves on ``tsv_cmd``.
Software must therefore program the DRAM's values before the host commands
that precede a lend. A broken rule 1, 2 or 3 sets ``CONTRACT_ERROR`` of the
pseudo-channel, and the command still passes unchanged.

Driver software
---------------

Program the timing registers before you lend a bank. The reset values suit a
4.4 Gb/s stack at 1.1 GHz, and values that break the legality horizon are
rejected with an AHB ERROR. Change them only while no bank is owned. Then set
``BUDGET``, enable the pseudo-channels that compute units will use
(``CONTROL.ENABLE``), stop the host from using the banks, write ``LEND`` and
start the compute units.

After a ``ck`` reset, and after any timing-register write, wait 256 ``ck``
cycles before the next ``LEND`` write. With the reset ``tWTRL`` of 12, above
the horizon, micro-op writes go only to bank groups that are lent whole, so
lend whole groups to units that write. A write to a group that is not lent
whole is dropped and counted. ``UOP_FAW_SHARE`` of 0 stops every micro-op
``ACT``, so the pseudo-channels drop every micro-op while it is 0, and
``TOKENS`` of 0 holds every micro-op that needs an ``ACT`` until you raise
it.

To take banks back, stop the compute units, clear the ``LEND`` bits and poll
``LEND_IDLE``, with ``TOKENS`` above 0. You can take back part of a bank
group: its queued writes, which then break the horizon rule, are dropped and
counted. When it reads 1 for a bank, the bank is precharged and
refreshed, every timing has expired, and every micro-op for it that a link
accepted before the clear has been dropped. Then tell the host.

A set ``CONTRACT_ERROR`` means that the host broke the contract on that
pseudo-channel. Find and fix the cause before you clear it, because micro-ops
for that pseudo-channel are dropped until then.

The slave accepts single word transfers only (``HSIZE`` = 2, word-aligned).
Any other size, an address that maps no register, a write to a read-only
register, a value that the register rejects, and every transfer while the
``ck`` domain is in reset get the two-cycle ERROR response, and the register
is left unchanged. The number of wait states depends on the phase of the two
clocks. The interface chapter gives the register map (section Register map)
and the cycle in which a write takes effect (section Register access
timing).

Compute units
-------------

A link accepts one micro-op per cycle while ``link_ready`` is high.
``link_ready`` is a register and depends only on the space in the link's
64-word ingress FIFO. A word with a nonzero reserved bit is accepted and then
dropped and counted in ``LINK_ERRORS``. A micro-op for a bank that is not
lent, or for a pseudo-channel that is disabled or in error, is dropped and
counted, never held. A full queue holds back its link until it drains.

Micro-ops to one bank execute in the order the block accepted them. There is
no completion signal, so a compute unit that needs its read data tracks the
command on ``tsv_cmd`` or its own latency bound. An idle pseudo-channel has no
host command and no other micro-op, and its refresh walk runs. On an idle
pseudo-channel with an empty FIFO, a micro-op's ``ACT`` leaves on ``tsv_cmd``
at most 10 cycles after its transfer while no maintenance is pending. A
micro-op that meets a pending refresh waits for it: up to 31 cycles were
measured at the reset timing, and about ``tWR + tRP + tRREFD`` (46 cycles at
the reset timing) after a write to the refreshed bank, so time read data by
``tsv_cmd`` rather than by a fixed bound (specification, section Latency and
throughput).
The word format is given in the interface chapter, section Micro-op link
word.

Reference model on a trace
--------------------------

You can play a trace of your own on the reference model alone, without the
RTL, and get the commands that the block puts on ``tsv_cmd`` for it. The trace
has the format of the reference mixed trace (chapter Verification, section
Reference mixed trace): one 64-bit record in hex on each line, a header, the
register writes, the link words, the host commands of each channel in cycle
order and an end record. A trace may hold 65,536 records, and its cycles count
to 65,535. ``tests/cases/make_mixed_trace.py`` writes such traces with other
seeds, lengths and link loads. You run one with:

.. code-block:: sh

   make model-trace TRACE=path/to/my_trace.hex

The run takes about a second and writes ``build/model_trace/my_trace.tsv``,
with its log beside it. It plays the trace as the top bench's ``mixed`` run
does. Both resets are released, the bench's host probe is sent (a ``MISC`` on
channel 15), the register writes go over AHB in trace order, and 400 cycles
later the host commands start at trace cycle 0 while the links take the words
as fast as they can. Twenty cycles after the last host command no more words
are offered. The run then drains for at most 3,000 cycles and idles for 40.
The target fails when the simulation fails, when the trace has no header, and
when no command is written.

The file begins with a comment line that names the trace and the range of
cycles covered, and a line with the column names. Then follows one line for
every cycle and channel with a non-empty slot:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Contents
   * - ``cycle``
     - Output cycle, counted from trace cycle 0. A host command of trace
       cycle n stands in cycle n+12. Negative cycles hold the probe and the
       lend-start commands that follow the register writes.
   * - ``channel``
     - Channel, 0 to 15.
   * - ``row``
     - Row slot, five hex digits (bits 19:0 of the channel).
   * - ``column``
     - Column slot, four hex digits (bits 35:20 of the channel).

The slots are coded as in the chapter Interface, section Command slots. Note
that the cycle in which each register write takes effect depends on the phase
of ``hclk`` against ``ck``, so the output holds for the bench's clocks alone
(``ck`` at 0.909 ns, ``hclk`` at 4.0 ns). At these clocks it equals the
``tsv_cmd`` of the top bench cycle for cycle, which
``scripts/check_model_trace.sh`` checks on the reference mixed trace.

Rebuilding the views
--------------------

``make signoff`` rebuilds both levels from the RTL and signs them off, outside
CI. It copies the kit, synthesizes the partition, lays it out to GDS, hands it
off as ``final.def`` and ``final.gds`` and writes its views for the top. It
then synthesizes, lays out and hands off the top on those views, writes the
hand-off views of both levels with ``make views`` and checks them. Next come
the project's checks of each level (floorplan, routed layout, SLVT share,
equivalence of the final netlist and scan shift), flat timing across both
levels and the four-state runs, and last the whole sign-off run of each level,
the partition first. A failed build step ends the command. A failed check does
not, so that one run shows every result, and the command fails at the end. The
logs are in ``build/signoff_build``, and each level's sign-off results in
``build/signoff/LEVEL``. With ``SIGNOFF_RECORD=1`` the figures of each level
are also written to ``runs/signoff.csv``. The partition needs about 36 GB of
memory, and in each sign-off run the constraint audit at the slow corner alone
takes two to three hours.

The same steps run one at a time:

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
   make views
   make check-views

The partition takes about 10 minutes from its netlist to GDS on 8 threads, its
views about a minute, and the top about 5 minutes. Synthesis takes under a
minute for the partition and 10 s for the top, which reads the partition's slow
view. To rebuild the top alone, start the list at ``make synth
LEVEL=caracara_nmci`` and write its views with ``make level-views
LEVEL=caracara_nmci`` in place of ``make views``. A new partition layout always
needs the top redone after ``make partition-views``, because the top is
synthesized and placed on the partition's views. The physical design chapter,
section Running the flow, shows how to stop at a stage and start again from it.

Note that ``make signoff`` does not run ``make power-sources``. The top's drop
is then checked with the feed points committed in
``signoff/caracara_nmci.power.toml``, which hold only while the M9 straps stand
where they did. After a change to the top's grid or outline, run ``make
power-sources`` on the new routed layout and sign the top off again.

Kit copy
~~~~~~~~

Every step reads the ASAP7 platform from the run-time copy in
``build/kit/asap7``, never from the installed flow. ``make kit`` builds it
with ``scripts/setup_kit.sh``, which runs from a clean checkout and creates
``build/kit`` itself. Targets that need the kit depend on its stamp
``build/kit/asap7.stamp``, and build the copy again when the stamp is missing
or older than the script or ``flow/scripts/set_rc.tcl``. ``make kit`` builds
it every time. The script does the following:

1. It finds the installed platform in ``$FLOW_HOME/platforms/asap7`` and fails
   when ``FLOW_HOME`` is not set in the environment or the platform has no
   ``config.mk``.
2. It copies the platform into ``build/kit/asap7.new``, following symbolic
   links so that the copy holds plain files, and keeping modes and
   timestamps. ``KIT_ROOT`` puts the copy in another folder, which the
   Makefile does not read.
3. It removes every file whose name contains ``fakeregfile_128x64``, the
   withdrawn 128x64 two-port register file. In the installed platform these
   are ``lef/fakeregfile_128x64.lef``, ``lib/NLDM/fakeregfile_128x64.lib`` and
   ``verilog/fakeregfile_128x64.v``.
4. In every remaining text file that names the macro, it deletes each word that
   contains the name (up to a space, quote or comma), and then every blank
   line of that file. No file of the installed platform names it.
5. It fails when a file of the copy still names the macro, gzip files
   included.
6. It appends ``flow/scripts/set_rc.tcl`` to the copy's ``setRC.tcl``. That
   file estimates clock wires on M5 and gives M8 and M9 the extraction rules'
   resistance. It is appended rather than named in the settings, because the
   flow sources the platform's ``setRC.tcl`` by path in every stage, and its
   text is copied because synthesis reads the file in a sandbox of the kit's
   folder.
7. It fails when the copy holds a symbolic link or a text file names the
   installed platform's path.
8. It replaces ``build/kit/asap7`` with the new copy and writes the stamp,
   which lists the source, the copy, the number of files, the size, the
   removed and edited files and the appended ``setRC.tcl``.

From the installed platform the copy holds 194 files, 132 MB, and takes a few
seconds.

Checks
~~~~~~

The physical design chapter, section Layout checks, and the verification
chapter, section Scan shift and reset from X, describe these checks in full.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Command
     - Checks
   * - ``make check-views``
     - The hand-off views of both levels
   * - ``make check-pins``
     - The pin orders against the plan and the DEF of both levels
   * - ``make check-floorplan LEVEL=... LAYOUT_ODB=3_place``
     - Utilization, the keep-out, pin edges, macros, routing layers, scan
       chains and the ``scan_en`` tree of a placed stage
   * - ``make check-layout LEVEL=...``
     - Parasitics, constraints, setup and hold, placement, supplies, wiring
       and design rules of the routed stage
   * - ``make flat-timing``
     - Setup and hold of the top flat with its four partitions, at the slow
       and fast corners
   * - ``make equiv-final LEVEL=...``
     - Equivalence of the final netlist with the RTL
   * - ``make scan-shift LEVEL=...``
     - Every chain of the final netlist shifts, and ``tsv_cmd`` stays empty
       meanwhile
   * - ``make four-state-all``
     - Both levels leave reset with every control output known
   * - ``make check-bench``
     - The benches, coverage and mutants of both levels under the sign-off
       command

``make ci`` runs the bench checks and builds both levels to GDS, with the
floorplan check and ``signoff run --early`` on each placed stage, and the
routed-layout, equivalence, scan-shift, flat-timing, four-state and pin-order
checks. It writes no hand-off views and runs no whole
sign-off. ``make signoff`` runs all of these checks, the views and their
check, and both whole sign-off runs.

Sign-off state
--------------

Release 1.0 is commit e5dbb4d. Run 018 rebuilt both levels with ``make
signoff`` from a fresh checkout of it with an empty build folder, and then ran
``signoff run --release`` on each level.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 44

   * - Level
     - Whole run
     - Release run
     - Figures
   * - ``nmci_partition``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - setup +15.7 ps, hold +2.8 ps, IR drop 0.557% against 0.8%, 156 mW,
       93,454 cells at synthesis
   * - ``caracara_nmci``
     - SIGNOFF OPEN
     - SIGNOFF FAIL
     - every check passes but the goal ``mixed_fill_pct``; setup +24.1 ps,
       hold +19.2 ps, IR drop 2.010% against 2.2%, 695 mW with the four
       partitions

Slack and IR drop in this table rest on the macro's typical-only Liberty with
a 10% derate, and are estimates.

Main has moved on from release 1.0: its RTL carries the gated macro clocks,
the mends of run 024 and the top's scan chain of ``hclk`` flops. Run 024 laid
both levels out on it, run 025 rebuilt the same layouts at commit 1004303 and
signed off the partition, and run 026 ran the top's whole sign-off on them at
commit c184c96, whose bench counts the idle throughput over 40,000 cycles.
Run 027 moved the start of the top bench's mixed trace to the worst of one
refresh walk (commit 520d2f9) and ran again the top's checks that read the
bench: bench, coverage, gate-level runs, mutants and power pass with the
figures of run 026 but the fill, and goals is open on the same four goals.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Whole run
     - Figures
   * - ``nmci_partition``
     - SIGNOFF PASS (run 025)
     - setup +11.5 ps, hold +21.7 ps, IR drop 0.160% against 0.8%, 63.2 mW,
       93,884 cells at synthesis
   * - ``caracara_nmci``
     - SIGNOFF OPEN (run 026), on the goals
     - setup +21.3 ps, hold +21.3 ps, IR drop 1.517% against 2.2%, 323.6 mW
       with the four partitions

Every check of the top passes but the goals check, which fails on the four
goals listed below, each in ``signoff/pending``. Slack and IR drop are estimates, as above.
Treat the views of run 024 as those of a block whose timing, power and layout
checks pass but whose throughput, latency and fill goals are open (see Open
items).

Open items
----------

* The mixed-trace fill depends on where the trace meets the refresh walk: over
  every start of the trace in one walk it is 18.7% to 44.6% (median 31.8%) at
  ``CANDIDATES`` = 3 and 40.9% to 53.2% at 9 (run 027), against its goal of
  50%, and the goal is listed at the worst start, F+2069. Micro-ops for a
  bank that the walk keeps from ``ACT`` for ``tRFC`` hold the window in age
  order, and about half the other free column slots are lost to read/write
  turnaround, most of them after host columns (run 016).
* One column every 2 cycles on one pseudo-channel is reached only without
  refresh: with all 16 banks lent and the reset ``REFI``, the goal's stream
  gives 140 columns per 1000 cycles (run 024), for the same reason.
* With the host idle and traffic spread at random over all 32
  pseudo-channels, the block carries 3952 to 3984 micro-ops per 1000 cycles
  (median 3981) against 4000, over 64 random streams each counted for 40,000
  cycles once the link FIFOs are full (run 026): a cycle in which a head waits
  for a credit is lost for good, and a backlog that refreshes build in one
  pseudo-channel's queue holds its links for thousands of cycles. Over a few
  thousand cycles the rate can fall to 3800.
* A micro-op that meets a pending refresh waits for it, so the idle latency
  to the first command reaches 31 cycles at the reset timing (run 024), and
  about 46 after a write to the refreshed bank, against 16 (section Compute
  units).
* The top logic fills 25.3% of its rows against a starting utilization of
  64%; a floorplan with rows only on data-flow islands reached 71% but did
  not close timing or route (run 015).
* ``signoff run --release`` of the top says SIGNOFF FAIL on the open goals,
  since a release run allows no open item. ``signoff/pending`` lists each
  goal with its figure and cause.
* The layout check lists the reset inputs ``rst_n`` and ``hresetn``, which
  have no input delay on purpose (see Resets).
* ``make signoff`` does not run ``make power-sources``; the feed points in
  ``signoff/caracara_nmci.power.toml`` come from the top's mesh, which no
  run since they were written has changed.
