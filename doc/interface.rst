Interface
=========

This chapter gives everything that can be seen at the ports and registers of
``caracara_nmci`` and of its partition ``nmci_partition``. It is written so that
a testbench and a reference model can be built from it alone. Cycle numbers
count rising edges of ``ck``; "cycle n" is the clock period that starts at edge n,
and a value "registered at the end of cycle n" is visible in cycle n+1.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``ck``
     - in
     - 1
     - south
     - Command clock, 1.1 GHz (909 ps). Every port below except the AHB and
       ``hclk`` group is timed on it.
   * - ``rst_n``
     - in
     - 1
     - east
     - Reset of the ``ck`` domain, active low, asynchronous to ``ck``.
   * - ``host_cmd``
     - in
     - 576
     - south
     - Host commands from the PHY, 36 bits per channel per cycle.
   * - ``tsv_cmd``
     - out
     - 576
     - north
     - Commands to the TSV field, same format.
   * - ``link_valid``
     - in
     - 4
     - west
     - One per compute-unit link.
   * - ``link_uop``
     - in
     - 512
     - west
     - Link k carries ``link_uop[128k+127:128k]``.
   * - ``link_ready``
     - out
     - 4
     - west
     - Registered. High while the link's ingress has space and the top is
       out of reset (see Flow control and ordering).
   * - ``hclk``
     - in
     - 1
     - east
     - AHB-Lite clock, 250 MHz, asynchronous to ``ck``.
   * - ``hresetn``
     - in
     - 1
     - east
     - Reset of the ``hclk`` domain, active low, asynchronous.
   * - ``ahb_hsel``
     - in
     - 1
     - east
     - AHB-Lite ``HSEL``.
   * - ``ahb_haddr``
     - in
     - 12
     - east
     - ``HADDR``, byte address (see Register map).
   * - ``ahb_htrans``
     - in
     - 2
     - east
     - ``HTRANS``. Only bit 1 is used, so ``NONSEQ`` and ``SEQ`` start a
       transfer and ``IDLE`` and ``BUSY`` do not.
   * - ``ahb_hwrite``
     - in
     - 1
     - east
     - ``HWRITE``.
   * - ``ahb_hsize``
     - in
     - 3
     - east
     - ``HSIZE``. Only 2 (word) is accepted.
   * - ``ahb_hwdata``
     - in
     - 32
     - east
     - ``HWDATA``, sampled one ``hclk`` edge after the address phase.
   * - ``ahb_hready``
     - in
     - 1
     - east
     - ``HREADY`` of the bus.
   * - ``ahb_hrdata``
     - out
     - 32
     - east
     - ``HRDATA``, valid with the response of a read.
   * - ``ahb_hreadyout``
     - out
     - 1
     - east
     - ``HREADYOUT``, low in every wait state.
   * - ``ahb_hresp``
     - out
     - 1
     - east
     - ``HRESP``, 1 for ERROR.
   * - ``scan_en``
     - in
     - 1
     - east
     - Scan shift enable. Low in functional mode.
   * - ``scan_in``
     - in
     - 17
     - east
     - Scan chain inputs. Chain 16 shifts on ``hclk``, the others on ``ck``.
   * - ``scan_out``
     - out
     - 17
     - east
     - Scan chain outputs, driven low until the chains are stitched in the
       layout.

Command slots
-------------

Channel c (0 to 15) occupies bits ``36c+35`` to ``36c`` of ``host_cmd`` and
``tsv_cmd``. Within the channel, bits 19:0 are the row slot and bits 35:20 are
the column slot. A slot of all zeros is empty. Channel c is served by partition
``c / 4``; its two pseudo-channels have the global numbers ``2c`` and ``2c+1``.

Row slot (20 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:17
     - Opcode: 0 empty, 1 ``ACT`` first half, 2 ``ACT`` second half, 3 ``PRE``
       (one bank), 4 ``PREA`` (all banks), 5 ``REFPB`` (one bank), 6 ``REFAB``
       (all banks), 7 ``MISC`` (power-down, self-refresh, mode register)
   * - 16
     - Pseudo-channel within the channel
   * - 15:12
     - Bank: bank group in 15:14, bank in group in 13:12
   * - 11:0
     - ``ACT`` first half: row[11:0]. ``ACT`` second half: row[15:12] in 3:0,
       rest zero. ``MISC``: host payload. Otherwise zero.

An ``ACT`` is two row slots in consecutive cycles, first half then second half,
with the same pseudo-channel and bank. Its issue cycle is the first half. Every
spacing that starts at an ``ACT`` counts from its second half; every spacing
that ends at an ``ACT`` counts to its first half.

Column slot (16 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:13
     - Opcode: 0 empty, 1 ``RD``, 2 ``WR``, 3 ``RDA``, 4 ``WRA``, 5 to 7
       reserved
   * - 12
     - Pseudo-channel within the channel
   * - 11:8
     - Bank
   * - 7:6
     - Zero
   * - 5:0
     - Column

The block never checks that host commands are well formed. ``RDA`` and
``WRA`` are tracked as ``RD`` and ``WR``; reserved column opcodes and ``MISC``
pass through and only count for the host contract. Micro-op commands use
``ACT``, ``PRE``, ``REFPB``, ``RD`` and ``WR`` only.

Micro-op link word
------------------

A transfer happens in each cycle in which ``link_valid[k]`` and
``link_ready[k]`` are both high. Each transfer is one micro-op.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - Global pseudo-channel (0 to 31). Partition is bits 4:3, channel is
       bits 4:1.
   * - 5
     - 1 for a write, 0 for a read
   * - 9:6
     - Bank (bank group in 9:8)
   * - 25:10
     - Row
   * - 31:26
     - Column
   * - 127:32
     - Reserved, must be zero

A word with a nonzero reserved bit is malformed. It is accepted, then dropped
at the crossbar and counted in ``LINK_ERRORS``.

Host contract
-------------

Banks belong to the host until software lends them. The interleaver owns a bank
from the cycle its ``LEND`` bit takes effect until ``LEND_IDLE`` for that bank
rises again. A pseudo-channel with at least one owned bank is *shared*. The host
must keep these rules:

1. No ``ACT``, ``PRE``, ``REFPB``, ``RD``, ``WR``, ``RDA``, ``WRA`` or reserved
   column command to an owned bank.
2. No ``PREA``, ``REFAB`` or ``MISC`` to a shared pseudo-channel.
3. At most ``4 - UOP_FAW_SHARE`` ``ACT`` commands in any ``tFAW`` cycles on a
   shared pseudo-channel. The interleaver issues at most ``UOP_FAW_SHARE``.
4. On a shared pseudo-channel, a gap of at least ``tRP + tRREFD + 2`` cycles
   (26 with the reset values) in which the host leaves the channel's row slot
   empty, in every ``REFI`` consecutive cycles. A host command of either
   pseudo-channel of the channel in the row slot breaks the gap. The gap lets
   the interleaver precharge an open owned bank and refresh it in one gap.
5. Every spacing rule of the DRAM between its own commands and the micro-op
   commands it sees on ``tsv_cmd``. The interleaver keeps every rule from a
   micro-op command to a later host command.
6. After a reset of the ``ck`` domain, every bank is the host's again. Before
   it commands a bank that was owned, the host waits the longest of its
   programmed ``tRC``, ``tRFC``, ``tWR`` and ``tFAW``, counted from the
   cycle in which it asserts ``rst_n``, and keeps rules 1 to 3 as they stood
   before the reset until then. It then sends ``PRE`` and ``REFPB`` to that
   bank before any other command.

The rules are timed as follows. A command sampled on ``host_cmd`` in cycle n
leaves on ``tsv_cmd`` in cycle n+12. ``LEND`` takes effect in cycle R+3 for a
write performed in cycle R (see Register access timing), so a bank is owned
from cycle R+3 of the write that sets its bit.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Rule
     - Cycles
     - Check
   * - 1, 2
     - A command sampled in cycle n is judged by the ownership in force in
       cycle n+1. An ``ACT`` is judged by its first half. After a write that sets a ``LEND`` bit in cycle R, no
       command sampled in cycle R+2 or later may address the bank until its
       ``LEND_IDLE`` reads 1 again. Because R is not known to the host, stop
       the host before the write.
     - In cycle n+1, when the command is in delay stage 1.
   * - 3
     - Counted on ``tsv_cmd``, by the output cycles of the ``ACT`` first
       halves, over any ``tFAW`` consecutive cycles. Two first halves that
       leave in cycles a and b count together when b - a is less than
       ``tFAW``. With ``UOP_FAW_SHARE`` of 1 and ``tFAW`` of 18, four host
       ``ACT`` commands whose first halves leave in cycles a to a+18 keep the
       rule, and four in cycles a to a+17 break it.
     - In cycle n+11, when the first half sampled in cycle n is in delay
       stage 11, against the host ``ACT`` commands that left before it.
   * - 4
     - Counted on ``host_cmd``: every window of ``REFI`` consecutive cycles
       holds ``tRP + tRREFD + 2`` consecutive cycles with an empty row slot.
       The window slides, because the phase of the refresh walk cannot be
       seen from the host. The same gap reaches ``tsv_cmd`` 12 cycles later.
     - Not checked. A lent bank that goes ``16*REFI`` cycles without its
       refresh sets ``REFRESH_OVERDUE``.
   * - 5
     - Counted on ``tsv_cmd`` in output cycles, with the spacing rules of the
       specification (section Spacing rules).
     - Not checked.
   * - 6
     - Counted on ``host_cmd`` from the cycle in which ``rst_n`` falls, with
       the timing values programmed before the reset. A host command sampled
       in that cycle leaves in cycle Y+10 or later, and the last micro-op
       command in Y+5 (see Reset behaviour), so the wait covers every
       micro-op command.
     - Not checked.

A broken rule 1, 2 or 3 sets ``CONTRACT_ERROR`` of the pseudo-channel at the
end of the checking cycle, and the pseudo-channel stops accepting micro-ops
from the next cycle. The command still passes unchanged.

Software sequence
-----------------

To lend banks, stop the host from using them, write ``LEND``, and start the
compute units. With the reset ``tWTRL`` of 12, above the horizon, micro-op
writes go only to bank groups that are lent whole, so lend whole groups to units
that write. A micro-op that needs its whole group lent (see Write checks) is
dropped and counted in ``DROPPED`` while a bank of its group is not lent.
``UOP_FAW_SHARE`` of 0 stops every micro-op ``ACT``, so no
pseudo-channel accepts micro-ops while it is 0. ``TOKENS`` of 0 holds every
micro-op that needs an ``ACT`` until you raise it. The interleaver first
precharges and refreshes each newly lent bank (the lend-start sequence) before
any micro-op reaches it.

The interleaver times each rule from a host command with the timing registers
in force in the cycle before the command leaves on ``tsv_cmd``, so the
registers must hold the DRAM's values before the host commands that precede a
lend. After a ``ck`` reset, program the timing registers first. Before the next
``LEND`` write, wait 256 cycles after the cycle in which ``rst_n`` rises and
after any timing-register write.

To reclaim banks, stop the compute units from posting micro-ops to them, clear
their ``LEND`` bits, and poll ``LEND_IDLE`` with ``TOKENS`` above 0. When it
reads 1 for a bank, the bank is precharged, refreshed, every timing has
expired, and every micro-op for it that a link accepted before the clear has
been dropped. Then tell the host. You can reclaim part of a bank group, and
while ``tCCDL`` or ``tWTRL`` is above 9 the queued columns that then need the
whole group are dropped and counted.

Flow control and ordering
-------------------------

``link_ready[k]`` is high in cycle n when the top is out of reset in cycles
n-1 and n and fewer than 64 words of link k were held in the ingress at the end
of cycle n-1. A word is held from its transfer until the crossbar takes or drops it.

A pseudo-channel whose queue is full holds back every link whose oldest word is
for it. This is the intended flow control: links are served in order, and the
crossbar does not look past a blocked word. Micro-ops for a pseudo-channel that
is disabled or in contract error are dropped and counted at the crossbar, so
they never hold back a link.

The outcome wherever requests meet on one address or resource is given below.
Cycle E is the cycle in which the register write in question takes effect.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Micro-ops on one link
     - Taken by the crossbar in link order.
   * - Words from several links for one pseudo-channel in one cycle
     - Taken in rotating link order while credits last. The order between
       links is free. Those taken in one cycle enter the partition in lane
       (link) order.
   * - Two micro-ops for one bank
     - Issued in the order they entered the partition. The younger one is not
       eligible while the older one is a candidate, so its first command is
       decided after the older one's ``RD`` or ``WR``. From one link this is
       the link order, from two links the order is free. Micro-ops for
       different banks of one pseudo-channel are issued in any order.
   * - Host command and micro-op for one bank
     - The bank belongs to one side at a time. A host command to an owned
       bank still passes and breaks rule 1 of the host contract, so the
       pseudo-channel stops accepting. If the command opened the bank, the
       maintenance engine precharges it again before its ``REFPB``. A
       micro-op for a bank that is not lent is dropped and counted, in
       ``XBAR_DROPPED`` at the crossbar or ``DROPPED`` inside the partition.
       The lend-start of a bank starts at least 12 cycles after its ``LEND``
       bit takes effect, when every host command sampled before has left.
   * - Host command and micro-op command on one slot
     - The host command always passes. A micro-op command only fills an
       empty slot.
   * - Both pseudo-channels of a channel want the same slot
     - A maintenance command (lend-start, reclaim, refresh) goes first.
       Otherwise the channel's priority bit decides, and it flips each time
       it decides. It points to pseudo-channel 0 after a ``ck`` reset. The
       second half of a micro-op ``ACT`` holds the row slot of its cycle for
       both pseudo-channels.
   * - ``LEND`` clear in a group lent whole and queued columns
     - While ``tCCDL`` is above 9 every queued ``RD`` and ``WR`` of the group,
       and while ``tWTRL`` is above 9 every queued ``WR``, is dropped and
       counted in ``DROPPED`` from cycle E, as a candidate, waiting entry or
       landing entry, whatever its next command. The window and the links
       keep moving, and ``LEND_IDLE`` of the cleared bank rises as for any
       reclaim.
   * - Maintenance and micro-op on one pseudo-channel
     - Maintenance goes first, and no micro-op ``ACT`` is issued on the
       pseudo-channel while maintenance is pending.
   * - A due refresh and a lend-start or reclaim on one pseudo-channel
     - The refresh is picked first.
   * - Activate tokens
     - Round-robin over the 32 pseudo-channels, one grant per cycle.
   * - Activate grant in a phase-0 cycle
     - It takes a token from the bucket just loaded with ``TOKENS``.
   * - ``BUDGET`` write and the budget period
     - The write restarts neither the period nor the bucket. From cycle E the
       phase wraps to 0 after the new ``PERIOD - 1``, or in cycle E+1 if it
       has already reached it. The new ``TOKENS`` is loaded in the first
       phase-0 cycle from E on. Until then the bucket keeps what is left of
       the old one, and a pseudo-channel keeps a token it holds until it is
       used or the period ends.
   * - Register write and micro-ops in flight
     - The decisions of cycle E use the new value. Commands decided before E
       still leave, the second half of an ``ACT`` decided in E-1 in cycle
       E+1. When ``ENABLE`` is cleared, the pseudo-channel stops accepting in
       E. Its candidates and every entry that lands from E on are dropped
       and counted in ``DROPPED``, and the crossbar drops its heads from E+1
       (``XBAR_DROPPED``). When ``ENABLE`` is set, the crossbar takes heads
       from E+1 and drops those before. A ``FAW_REFRESH`` write that takes
       ``UOP_FAW_SHARE`` to or from 0 acts in the same cycles.
   * - Register write and a hardware event on one counter or status bit
     - A new error sets its status bit even in the cycle it is cleared. A
       counter write clears the counter, and events in that cycle are lost.
   * - ``LEND`` cleared while micro-ops for the bank are in flight
     - The last micro-op command for the bank is decided in E-1. Its
       candidates are dropped at the end of E, and every entry for it that
       lands later is dropped, all counted in ``DROPPED``. The crossbar drops
       heads for it once the top's copy of ``LEND`` shows it not lent
       (``XBAR_DROPPED``). ``LEND_IDLE`` rises only after every micro-op for
       the bank that a link accepted before the write has been dropped.
   * - ``LEND`` set while micro-ops for the bank are in flight
     - An entry that lands before E is dropped, and a head that the crossbar
       sees before the top's copy of ``LEND`` shows the bank lent is dropped.
       From E an entry for the bank is kept, and it waits in the window until
       the lend-start's ``REFPB`` has been decided. Post micro-ops for the bank
       after the write has been answered. None of them is then dropped for
       the bank not being lent.
   * - ``LEND`` set again while its bank is still being reclaimed
     - The reclaim finishes, ``LEND_IDLE`` does not rise, and the lend-start
       sequence follows. Every micro-op for the bank that a link accepted
       before the clear is dropped and counted in ``DROPPED``, and none is
       issued after the new lend-start. So is a micro-op posted after the new
       write that lands before the reclaim ends, and ``DROPPED`` counts it.
   * - Two ``LEND`` writes to one pseudo-channel close together
     - Each write restarts the flush, so ``LEND_IDLE`` waits for every
       micro-op accepted before the last write.
   * - Timing-register write while banks are owned
     - The software sequence forbids it, but the write is accepted. The
       decisions of cycles E and E+1 may use either value, and those from
       E+2 on use the new one. A rule from a command that left earlier
       keeps the value in force in the cycle before that command left, so a
       longer new value is not applied to it.
   * - Two AHB transfers
     - Performed one at a time in bus order. The slave answers a transfer
       only after the ``ck`` side has performed it, so the next transfer is
       performed after the previous one is answered, and a read returns the
       value of every earlier write.
   * - AHB transfer and ``ck`` reset
     - A transfer performed in cycles Y+2 to X+1 (see Reset behaviour) gets
       ERROR and changes nothing. One performed in cycle X+2 or later is
       served. A transfer performed before Y+2 whose answer the slave has not
       taken when the top enters reset also gets ERROR with read data 0, from
       cycle Y-6 (top register) or Y-9 (partition or timing register) on, and
       from Y-11 or Y-14 depending on the phase of the clocks. A write among
       them may have taken effect, and every write that took effect is then
       reset with the rest of the configuration.

Register map
------------

The registers are reached over AHB-Lite in 32-bit words, little endian. Only
single word transfers (``HSIZE`` = 2, word-aligned address) are accepted.
``HBURST``, ``HPROT`` and ``HMASTLOCK`` are not connected, so a burst is
treated as a series of single transfers. These transfers get the two-cycle
ERROR response and leave every register unchanged:

* any other size, or an address that is not word-aligned,
* an address that maps no register,
* a write to a read-only register,
* a write whose value the register rejects (see Write checks),
* every transfer performed while the ``ck`` domain is in reset.

In the tables, RO is read-only, RW is read-write, RW1C clears each bit written
with 1, and WC clears the whole register on a write of any value. Bits outside
the fields of a register are ignored on writes and read as 0.

Address regions

.. list-table::
   :header-rows: 1

   * - Address
     - Region
   * - 0x000 to 0x1FF
     - Top registers. Offsets not listed below map nothing.
   * - 0x200 to 0x3FF
     - Timing registers at 0x200 to 0x20C. A write goes to all four
       partitions, and a read returns partition 0's copy. 0x210 to 0x3FF map
       nothing.
   * - 0x400 + 0x200·P to 0x5FF + 0x200·P
     - Partition P (0 to 3). Pseudo-channel l of the partition (0 to 7, global
       number 8P + l) is at offset 0x40·l. Offsets 0x14 to 0x3F of each
       pseudo-channel block map nothing.
   * - 0xC00 to 0xFFF
     - Nothing.

Top registers

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E4D4349
     - Block identifier ("NMCI" in ASCII).
   * - 0x004
     - ``BUDGET``
     - RW
     - 0x0000_2010
     - 5:0 ``TOKENS``, activate tokens per period (0 to 63, reset 16). 15:8
       ``PERIOD`` in cycles (1 to 255, reset 32).
   * - 0x010
     - ``LINK_ERRORS``
     - RO, WC
     - 0
     - Malformed words dropped, one 8-bit saturating count per link, link k in
       bits 8k+7:8k.
   * - 0x080 + 4·p
     - ``XBAR_DROPPED[p]``
     - RO, WC
     - 0
     - p from 0 to 31. 15:0 micro-ops for pseudo-channel p dropped at the
       crossbar because it did not accept or their bank was not lent,
       saturating at 0xFFFF.

Timing registers (in ``ck`` cycles)

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields (reset value)
   * - 0x200
     - ``ROW_TIMING``
     - RW
     - 0x0624_1010
     - 5:0 ``tRCD`` (16), 13:8 ``tRP`` (16), 21:16 ``tRAS`` (36), 29:24
       ``tRTP`` (6)
   * - 0x204
     - ``ROW_TIMING2``
     - RW
     - 0x00DC_1634
     - 6:0 ``tRC`` (52), 13:8 ``tWR``, write command to ``PRE`` (22), 23:16
       ``tRFC``, per-bank refresh to ``ACT`` (220)
   * - 0x208
     - ``SPACING``
     - RW
     - 0x8C86_4242
     - 3:0 ``tRRDS`` (2), 7:4 ``tRRDL`` (4), 11:8 ``tCCDS`` (2), 15:12
       ``tCCDL`` (4), 19:16 ``tRTW`` (6), 23:20 ``tWTRS`` (8), 27:24
       ``tWTRL`` (12), 31:28 ``tRREFD`` (8)
   * - 0x20C
     - ``FAW_REFRESH``
     - RW
     - 0x0100_0112
     - 5:0 ``tFAW`` (18), 9:8 ``UOP_FAW_SHARE`` (1), 31:16 ``REFI`` (256),
       the refresh interval divided by 16

Change the timing registers only while no bank is owned (see Flow control and
ordering for what a write does otherwise).

Pseudo-channel registers (offset within the pseudo-channel's 0x40 block)

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``LEND``
     - RW
     - 0
     - 15:0, one bit per bank, bit 4g+b for bank b of bank group g. 1 lends
       the bank to the interleaver.
   * - 0x04
     - ``LEND_IDLE``
     - RO
     - 0xFFFF
     - 15:0, one bit per bank as in ``LEND``. 1 when the bank is the host's
       and fully reclaimed.
   * - 0x08
     - ``CONTROL``
     - RW
     - 0
     - 0 ``ENABLE``: micro-ops are accepted for this pseudo-channel.
   * - 0x0C
     - ``STATUS``
     - RW1C
     - 0
     - 0 ``CONTRACT_ERROR``, 1 ``REFRESH_OVERDUE``, both sticky.
   * - 0x10
     - ``DROPPED``
     - RO, WC
     - 0
     - 15:0 micro-ops dropped inside the partition, saturating at 0xFFFF.

A pseudo-channel *accepts* micro-ops while ``ENABLE`` is 1,
``CONTRACT_ERROR`` is 0 and ``UOP_FAW_SHARE`` is above 0.
``REFRESH_OVERDUE`` is a report only.

Write checks

A write is rejected with ERROR, and the register is left unchanged, when its
value breaks a check below. Registers not listed take any value. Each of the
four partitions checks a timing-register write by the same rule, so either all
four copies take the value or none does.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Rejected when
   * - ``ID``, ``LEND_IDLE``
     - Always (read-only).
   * - ``BUDGET``
     - ``PERIOD`` is 0. ``TOKENS`` of 0 is accepted and stops every grant.
   * - ``ROW_TIMING``
     - ``tRCD``, ``tRP``, ``tRAS`` or ``tRTP`` is 0.
   * - ``ROW_TIMING2``
     - ``tRC``, ``tWR`` or ``tRFC`` is 0.
   * - ``SPACING``
     - ``tRRDS``, ``tRRDL``, ``tCCDS``, ``tRTW``, ``tWTRS`` or ``tRREFD`` is 0
       or above 9, or ``tCCDL`` or ``tWTRL`` is 0.
   * - ``FAW_REFRESH``
     - ``tFAW`` or ``REFI`` is 0. ``UOP_FAW_SHARE`` may be 0.

The limit of 9 is the legality horizon (see the specification, section
Legality). ``tCCDL`` and ``tWTRL`` may reach 15. While ``tCCDL`` is above 9, a
micro-op ``RD`` or ``WR`` is issued only where all four banks of its bank group
are lent, and while ``tWTRL`` is above 9 the same holds for a micro-op ``WR``.
Such a micro-op is dropped and counted where its group is not lent whole.

Register access timing
----------------------

The slave answers every transfer after the ``ck`` side has done it, so the
number of wait states depends on the phase of the two clocks. The bench must
not rely on it. What it can rely on is when a write takes effect and when a
read samples its register, given here for a simulation without delays:

1. The data phase of a transfer starts at the ``hclk`` edge E0 that samples a
   valid address phase (``HSEL``, ``HREADY`` and ``HTRANS[1]`` high). At the next
   ``hclk`` edge E1 the slave samples ``HWDATA`` and toggles its request flag.
2. The flag crosses through a two-flop synchronizer clocked by ``ck``. Let
   edge R be the second ``ck`` rising edge strictly after E1. The ``ck`` side
   performs the access in cycle R (the ``ck`` cycle that starts at R). The
   one exception is a partition access at the end of a ``ck`` reset, which
   is held one cycle (see Reset behaviour).
3. A write to a top register takes effect in cycle R+1. A write to a partition
   register takes effect in cycle R+3, in every partition that it addresses.
   "Takes effect in cycle n" means that the decisions made in cycle n, and so
   the micro-op commands on ``tsv_cmd`` in cycle n+1, use the new value. The
   top's copy of ``LEND``, which the crossbar uses, changes in cycle R+1.
4. A read returns the value that a top register holds in cycle R, or that a
   partition or timing register holds in cycle R+2. A counter read therefore
   includes the events up to cycle R-1 for a top counter and up to R+1 for a
   partition counter.

Reset behaviour
---------------

``rst_n`` and ``hresetn`` are each synchronized by two flops and then used
synchronously. Either may be asserted alone, and neither resets the other
domain. For ``rst_n``, edge Y is the first ``ck`` edge at which the
synchronizer's first flop samples it low, and edge X the first at which it
samples it high. For ``hresetn``, edges Z and W are the same ``hclk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Behaviour
   * - Start of ``ck`` reset
     - The top is in reset from cycle Y+2 and the partitions from cycle Y+4.
       ``link_ready`` is low from cycle Y+2, and every AHB transfer performed
       from cycle Y+2 gets ERROR. So does, with read data 0, every earlier
       transfer whose answer the slave has not yet taken when the top enters
       reset, because the top overwrites the held answer with ERROR in every
       reset cycle and the slave takes an answer on the third ``hclk`` edge
       after the acknowledge. With ``hclk`` at 4 ns and ``ck`` at 909 ps, an
       access performed in cycle R gets ERROR as follows, depending on the
       phase of the two clocks:

       ========================  ===============  ===============
       Access                    Can from cycle   Always from
       ========================  ===============  ===============
       Top register              Y-11             Y-6
       Partition or timing       Y-14             Y-9
       ========================  ===============  ===============

       A write answered ERROR in this window may have taken effect before the
       reset cleared it with the rest of the configuration, so redo it after
       the reset as you would any other. The activate budget grants nothing
       from cycle Y+2.
       A micro-op ``ACT`` can still be decided in cycles Y+2 and Y+3 with a
       token granted before, and other micro-op commands until the partitions
       enter reset. ``tsv_cmd`` therefore carries micro-op commands up to
       cycle Y+4, and in cycle Y+5 only the second half of an ``ACT`` decided
       in Y+3.
   * - ``ck`` domain in reset
     - Host commands keep passing from ``host_cmd`` to ``tsv_cmd`` with the
       12-cycle delay, because the delay line has no reset. No micro-op
       command is issued, ``link_ready`` is low, and every AHB transfer gets
       ERROR. The AHB slave keeps running.
   * - Lost in a ``ck`` reset
     - Every register returns to its reset value, so every bank is the
       host's and the counters and ``STATUS`` are cleared. Micro-ops held
       anywhere in the block are lost, from the ingress FIFOs to the windows,
       and so are the activate tokens, the budget period and what the bank
       state knew of earlier commands.
   * - End of ``ck`` reset
     - The top leaves reset in cycle X+2 and the partitions in cycle X+4.
       ``link_ready`` can first be high in cycle X+3, and a transfer in that
       cycle is taken. An AHB transfer performed in cycle X+1 or earlier gets
       ERROR, and the first one served is one performed in cycle X+2. A
       partition or timing-register access that would be performed in cycle
       X+2 is held one cycle, because the partitions are still in reset. It
       is performed in cycle X+3, so a write takes effect in the partitions in
       cycle X+6 and in the top's copy of ``LEND`` in X+4, and the answer comes
       one cycle later. Top registers are not held. The first ``LEND`` write
       must wait as the Software sequence says.
   * - After ``ck`` reset
     - With F = X+4 the partitions' first cycle out of reset, the interleaver
       decides no ``PRE`` before cycle F+63 and no ``ACT`` or ``REFPB``
       before cycle F+255, so every rule from a command that left in cycle F
       or earlier has expired, for any value the timing registers held
       before the reset. Every bank is the host's, and host contract rule 6
       applies to banks that were owned.
   * - Start of ``hclk`` reset
     - The slave is in reset from ``hclk`` cycle Z+1. A transfer in progress
       is abandoned, and its write may or may not have taken effect.
   * - ``hclk`` domain in reset
     - Only the slave and its half of the handshake are reset. The
       configuration and the micro-op traffic carry on. The only access
       performed that no transfer asked for is one read of ``ID``, after an
       ``hresetn`` that follows an odd number of transfers, because the
       slave's request toggle returns to 0 while the acknowledge toggle stays
       1. It changes nothing and its answer is not returned. From ``hclk`` cycle Z+2 to W+1
       the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY and
       ignores every address phase, so a transfer started then ends at once
       with OKAY and is not performed. ``ahb_hrdata`` reads 0 from cycle Z+2
       until the response of the next read. Keep ``ahb_htrans`` IDLE while
       ``hresetn`` is low and until edge W+2, since the response cannot show
       that a transfer was ignored.
   * - End of ``hclk`` reset
     - The slave runs from ``hclk`` cycle W+1. The first transfer served is
       one whose address phase is sampled at edge W+2.

Partition ports
---------------

The partition is hardened once and placed four times. Every output is driven
by a register, and every input but ``act_grant`` comes from a register at the
top, so each crossing takes one cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``ck``
     - in
     - 1
     - Clock.
   * - ``reset_n``
     - in
     - 1
     - Synchronous reset from the top, active low, registered once more
       inside. The partition is in reset from the cycle after ``reset_n`` is
       first low and runs from the cycle after it is first high.
   * - ``host_cmd``
     - in
     - 144
     - Host commands of the partition's four channels in the layout of the
       top, bits 36j+35:36j for channel 4P+j of partition P.
   * - ``tsv_cmd``
     - out
     - 144
     - Commands to the TSV field, same layout.
   * - ``lane_valid``
     - in
     - 4
     - Bit k: lane k carries a micro-op for this partition.
   * - ``lane_pc``
     - in
     - 12
     - Local pseudo-channel of lane k (global number modulo 8) in bits
       3k+2:3k.
   * - ``lane_entry``
     - in
     - 108
     - Queue entry of lane k in bits 27k+26:27k (see Lane entry below).
   * - ``credit_return``
     - out
     - 16
     - Staging slots freed, local pseudo-channel l in bits 2l+1:2l (0 to
       2).
   * - ``pc_accepting``
     - out
     - 8
     - Bit l: local pseudo-channel l accepts micro-ops.
   * - ``act_request``
     - out
     - 8
     - Bit l: local pseudo-channel l requests an activate token.
   * - ``act_grant``
     - in
     - 8
     - Bit l: a token is granted to local pseudo-channel l in this cycle.
   * - ``budget_expire``
     - in
     - 1
     - Tokens held are void at the end of this cycle.
   * - ``ingress_flushed``
     - in
     - 8
     - Bit l, a one-cycle pulse: every micro-op for local pseudo-channel l
       that a link accepted before the latest ``LEND`` write to it has
       entered the partition.
   * - ``reg_request``
     - in
     - 1
     - Register request, high for one cycle.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write.
   * - ``reg_timing``
     - in
     - 1
     - The request addresses the timing registers. Reads of them go to
       partition 0 only.
   * - ``reg_address``
     - in
     - 7
     - Word offset within the partition's 0x200 block (pseudo-channel in
       6:4, register in 3:0). For a timing register, the register in 1:0.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_response``
     - out
     - 1
     - Response, two cycles after the request.
   * - ``reg_error``
     - out
     - 1
     - The access failed, valid with ``reg_response``.
   * - ``reg_rdata``
     - out
     - 32
     - Read data with the response.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, driven low until the chains are stitched.

The partition has one parameter, ``CANDIDATES`` (3, range 3 to 9), the number
of candidates in each pseudo-channel's window.

Lane entry (27 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 26:21
     - Column
   * - 20:5
     - Row
   * - 4:1
     - Bank (bank group in 4:3)
   * - 0
     - 1 for a write, 0 for a read

Timing at the partition boundary:

* A lane entry on the ports in cycle n enters staging at the end of cycle n+1.
* ``credit_return`` in cycle n+1 reports entries that left staging in cycle n.
* ``act_request`` is a register. The top answers it combinationally on
  ``act_grant`` in the same cycle, and the token is held from the next cycle.
* A register request in cycle n gets its response in cycle n+2. A write takes
  effect in cycle n+2.
* Every output but ``tsv_cmd`` is 0 from the cycle after the partition enters
  reset up to and including its first cycle out of reset.
