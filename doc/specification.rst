caracara-nmci specification
===========================

caracara-nmci sits on the HBM3 base die between the PHY and the TSV command
field of a 16-channel stack with 32 pseudo-channels. Every host command passes
through it with a fixed delay of 12 ``ck`` cycles. In the command slots that the
host leaves empty, it inserts commands for micro-ops that the base-die compute
units post on four links. Each micro-op is one 32-byte read or write of one bank.
A micro-op command is inserted only where no host command becomes illegal, so the
host's timing at the output never changes.

The block is built in ASAP7 at 1.1 GHz. The top level ``caracara_nmci`` holds the
link ingress, the distribution crossbar, the activate budget and the AHB-Lite
register slave. The partition ``nmci_partition`` is hardened once and placed four
times (``u_partition0`` to ``u_partition3``, west to east). Each covers four
channels and eight pseudo-channels. Ports, encodings and registers are given in
the chapter Interface; this chapter gives the behaviour behind them, the
pipeline, the clocks, and the floorplan.

Terms
-----

Cycle t is the ``ck`` period that starts at rising edge t. A decision made in
cycle t puts its command on ``tsv_cmd`` in cycle T = t+1, its *output cycle*.
Unless stated otherwise, a rule below runs once per cycle and per pseudo-channel,
on the values registered at the start of the cycle, and its result is registered
at the end of it.

Host path
---------

A host command sampled on ``host_cmd`` in cycle n is in delay stage k in cycle
n+k and on ``tsv_cmd`` in cycle n+12 (stage 12 drives the port). The 12 stages of
a channel lie in the partition that owns it and carry no reset. Stage 12 is
loaded with stage 11 merged with the micro-op commands decided in the cycle, and
stage 11 with stage 10 merged with the second half of a micro-op ``ACT`` decided
in the cycle. While ``scan_en`` is high, ``tsv_cmd`` is forced to empty slots.

Micro-op path
-------------

Ingress
   Each link has an input register and a FIFO of 64 words of 128 bits, built
   from two ``nmci_rf64x64`` macros side by side, with a bypass around the
   macros when they are empty. The word transferred in cycle h can be taken by
   the crossbar from cycle h+2 on. Each link gives the crossbar at most one word
   per cycle, in order. ``link_ready[k]`` is high in cycle n when fewer than 64
   words of link k were held at the end of cycle n-1, and the top is out of
   reset.

Crossbar
   In cycle t, the oldest held word of each link whose transfer cycle is at most
   t-2 is that link's *head*. A head is dropped in cycle t, and removed, when
   it is malformed (counted in ``LINK_ERRORS``), when its pseudo-channel did
   not accept in cycle t-1 (the top registers ``pc_accepting``, which shows
   each partition's own state of the same cycle, because it crosses the whole
   strip), or when its bank is not
   lent in the top's copy of ``LEND`` (both counted in ``XBAR_DROPPED``).
   Otherwise it waits for a credit. For each pseudo-channel p, the crossbar
   takes the heads for p in link order starting at the rotating pointer
   ``rr[p]``, as long as p's credit count allows, and sets ``rr[p]`` to one
   past the last link taken. A taken head is removed. A head that was not taken
   stays, and its link gives nothing else in that cycle. ``rr[p]`` is 0 after a
   ``ck`` reset.

Credits
   A credit is one slot of the partition's input staging, four per
   pseudo-channel. The counter of pseudo-channel p starts at 4, drops by the
   heads taken in cycle t, and rises by the ``credit_return`` count of cycle t,
   both at the end of cycle t.

Lanes
   The head taken from link k goes on lane k as a 27-bit queue entry with its
   local pseudo-channel and a valid bit for its partition. Lane registers sit at
   the west end of the south strip and again at its midpoint, so a head taken
   in cycle t is on the ports of partitions 0 and 1 in cycle t+1, and of
   partitions 2 and 3 in cycle t+2.

Staging
   The partition's input register captures the lanes; the entries enter the
   staging buffer of their pseudo-channel at the end of the next cycle, in lane
   order. Staging holds four entries per pseudo-channel, and never overflows
   because the crossbar holds one credit per slot.

Queue and window
   Each pseudo-channel keeps its micro-ops in order in four places: the
   window, which holds the candidates C (``CANDIDATES`` entries in flops,
   oldest first) and behind them two waiting entries N (in flops), the queue Q
   (128 entries in two ``nmci_rf64x64`` macros, even and odd entries, so two
   can be written and two read per cycle), and staging S. Only the entries in
   C are candidates. In cycle t, with ``|C|`` and ``|N|`` the fills and ``r``
   the queue reads issued in cycle t-1:

   1. The free space is ``f = CANDIDATES + 2 - |C| - |N| - r``.
   2. If Q holds entries written before cycle t, ``min(2, f, Q)`` are read in
      cycle t. They land at the end of cycle t+1.
   3. Otherwise, ``b = min(2 - r, f, |S|)`` entries move from S straight into
      the window at the end of cycle t (the bypass), so that at most two
      entries land in one cycle.
   4. Of the remaining S entries, up to ``2 - b`` are written into Q at the end
      of cycle t, while Q has room (128 less its count at the start of cycle t, as
      the reads of cycle t free none of it).
   5. ``credit_return`` in cycle t+1 is the number that left S in cycle t.

   At the end of cycle t the window is rebuilt in age order: the candidates
   that stay (those that neither issued a column command nor were dropped in
   cycle t), then the waiting entries that stay, then the queue reads that
   land, then the bypassed entries. The first ``CANDIDATES`` of them are the
   candidates of cycle t+1 and the rest, at most two, wait in N. An entry
   waiting in N therefore becomes a candidate in the cycle after a candidate
   leaves, when N is not empty, and the window refills without a gap. The
   free space counts the waiting entries but not the candidates that leave in
   cycle t, so the queue read does not depend on the issue decision of the
   same cycle. In every cycle ``|C| + |N| + r <= CANDIDATES + 2``, so N never
   holds more than two entries.

   An entry *lands* when it enters the window, as a candidate or a waiting
   entry. An entry whose bank is not lent, whose ``RD`` or ``WR`` legality
   rule 4 forbids, or whose pseudo-channel is not accepting, in the cycle it
   lands is dropped instead and counted in ``DROPPED``. A waiting entry is
   dropped under the same conditions as a candidate (see Issue).

Bank state
----------

The partition tracks every command that leaves on ``tsv_cmd``, host and micro-op
alike, for each of the 16 banks of each pseudo-channel (4 bank groups of 4). At
the end of cycle t the state takes in the commands whose output cycle is t+1:
stage 11's host commands and the micro-op commands decided in cycle t. Each bank
has an open flag and, for banks opened by a micro-op, the open row. ``ACT`` opens
a bank. ``PRE``, ``PREA`` and ``REFPB`` close it (``REFAB`` acts as ``REFPB`` on
every bank of its pseudo-channel).

Each rule is timed by a counter. When the state takes in the earlier command
X, the counter is loaded with the register value in force in that cycle, and a
counter that several rules share keeps the longer of its count and the new
value. With the timing registers unchanged a reload never shortens a wait, and
the registers change only while no bank is owned and at least 256 cycles
before a ``LEND`` write (chapter Interface, Software sequence), so every rule
from every earlier command holds (legality rule 2).

After a ``ck`` reset the partition knows none of the commands that left
before it, and the timing registers hold their reset values. The bank state
therefore starts as if an ``ACT`` second half, a ``PRE``, an ``RD``, a ``WR``
and a ``REFPB`` to every bank had output cycle F+1, where F is the partition's
first cycle out of reset, with every per-bank rule at the largest value its
field can hold. Every bank counts as open with no known row. No ``PRE`` is
therefore decided before cycle F+63 (the largest ``tRAS``, ``tRTP`` and
``tWR``), and no ``ACT`` or ``REFPB`` before cycle F+255 (the largest
``tRFC``). A command with output cycle F or earlier, whether before the reset
or during it, has let every rule from it expire by then, whatever the
registers held. The rules between commands to different banks (``tRRD``,
``tCCD``, ``tWTR``, ``tRTW``, ``tRREFD``, ``tFAW``) need no start value of
their own. They end at ``ACT``, ``REFPB`` or column commands, none of which
comes before F+255, and their fields are at most 63.

Spacing rules
-------------

A rule "X to Y: v" means that Y's time is at least X's time plus v, where a
command's time is its output cycle. An ``ACT`` counts from its second half when
it is X, and from its first half when it is Y.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Scope
     - Rule
     - Value
   * - Same bank
     - ``ACT`` to ``RD``/``WR``
     - ``tRCD``
   * -
     - ``ACT`` to ``PRE``
     - ``tRAS``
   * -
     - ``ACT`` to ``ACT``
     - ``tRC``
   * -
     - ``PRE`` to ``ACT`` or ``REFPB``
     - ``tRP``
   * -
     - ``RD`` to ``PRE``
     - ``tRTP``
   * -
     - ``WR`` to ``PRE``
     - ``tWR``
   * -
     - ``REFPB`` to ``ACT`` or ``REFPB``
     - ``tRFC``
   * - Same pseudo-channel, other bank
     - ``ACT`` to ``ACT``
     - ``tRRDL`` in the same group, ``tRRDS`` otherwise
   * -
     - ``REFPB`` to ``ACT`` or ``REFPB``, ``ACT`` to ``REFPB``
     - ``tRREFD``
   * - Same pseudo-channel, any bank
     - column to column
     - ``tCCDL`` in the same group, ``tCCDS`` otherwise
   * -
     - ``WR`` to ``RD``
     - ``tWTRL`` in the same group, ``tWTRS`` otherwise
   * -
     - ``RD`` to ``WR``
     - ``tRTW``
   * -
     - micro-op ``ACT``
     - at most ``UOP_FAW_SHARE`` second halves in any ``tFAW`` cycles

Pseudo-channels are independent of each other; the two of a channel share only
its slots. ``RDA`` and ``WRA`` count as ``RD`` and ``WR``. ``PREA`` counts as a
``PRE`` to every bank of its pseudo-channel.

Legality
--------

A micro-op command Y with output cycle T, decided in cycle t = T-1, is legal
when all of these hold:

1. Its slots are empty. The row slot of T holds no host command and no second
   half of a micro-op ``ACT`` of either pseudo-channel of the channel. The
   masks are registered before the second half of an ``ACT`` decided in cycle
   t-1 reaches stage 11, so the checker takes that second half from the
   previous cycle's decisions of both pseudo-channels. An
   ``ACT`` also needs the row slot of T+1 free of host commands. A column
   command needs the column slot of T free.
2. Every rule from a command with output cycle T-1 or earlier to Y holds.
3. Every rule between commands to different banks, from Y to a host command
   with output cycle T+1 to T+9, holds, whatever bank the host command
   addresses.
4. For ``RD`` or ``WR`` while ``tCCDL`` is above 9, and for ``WR`` while
   ``tWTRL`` is above 9, all four banks of Y's bank group are lent.

Rule 3 leaves out the same-bank rules, because a host command to Y's own bank
in that span was sampled while the bank was owned and so breaks rule 1 or 2 of
the host contract. Rule 3 is the legality horizon. The checker works from window masks registered in
cycle t-1 from delay stages 1 to 11, so the latest host command that it can see
leaves 9 cycles after Y. The register map keeps every rule of rule 3 within 9
cycles, except ``tCCDL`` and
``tWTRL``, which rule 4 covers: with the whole bank group lent, no host command
can be in that group. A rule between host commands alone is the host's concern
(host contract, rule 5).

A column that rule 4 forbids stays illegal for as long as the ``LEND`` bits and
the timing registers stay as they are. A micro-op whose ``RD`` or ``WR`` rule 4
forbids is therefore dropped rather than held, whatever its next command, so
that clearing one ``LEND`` bit of a group that was lent whole drops the
group's queued columns instead of stopping the pseudo-channel (see Issue).

Ownership of banks
------------------

Each bank is in one of four states: ``HOST``, ``LENDING``, ``LENT`` and
``RECLAIMING``. At the end of cycle t, with ``LEND`` as in force in cycle t:

* ``HOST`` with its ``LEND`` bit set becomes ``LENDING``.
* ``LENDING`` whose lend-start ``REFPB`` was decided in cycle t becomes
  ``LENT``.
* ``LENT`` or ``LENDING`` with its ``LEND`` bit clear becomes ``RECLAIMING``,
  also in the cycle in which its lend-start ``REFPB`` is decided.
* ``RECLAIMING`` ends in the first cycle in which its closing ``REFPB`` (the
  reclaim task's) has been decided in an earlier cycle, its ``tRP``, ``tRC``
  and ``tRFC`` have all expired for an ``ACT`` with output cycle t+1, and the
  pseudo-channel's flush is complete (see Reclaim). It becomes ``HOST``, or
  ``LENDING`` if its ``LEND`` bit is set in that cycle, so that ``LEND_IDLE``
  never rises between a reclaim and a new lend.

``LEND_IDLE`` reads 1 in ``HOST`` only. A bank is *owned* in any state but
``HOST``, and also in a cycle in which its ``LEND`` bit is set while it is still
``HOST``. A bank counts as *lent* when its ``LEND`` bit is set.

Maintenance
-----------

Each pseudo-channel has one maintenance engine, which works on one bank at a
time. When it is idle in cycle t, it picks its next task, which starts in cycle
t+1, from the first of these that applies:

1. Refresh of the lowest-numbered ``LENT`` bank whose refresh is due.
2. Lend-start of the lowest-numbered ``LENDING`` bank, once 12 cycles have
   passed since a ``LEND`` bit of the pseudo-channel last rose (so that every
   host command sampled before the lend has left the delay line): with the
   bit set from cycle L on, the task can be picked in cycle L+12.
3. Reclaim of the lowest-numbered ``RECLAIMING`` bank whose closing sequence is
   not done, once 12 cycles have passed since a ``LEND`` bit of the
   pseudo-channel last rose, as for lend-start, so that a bank lent and cleared
   at once gets no ``PRE`` before the host commands sampled before the lend
   have left.

A due refresh comes first, because each gap that the host leaves under rule 4
of the host contract holds one task, and lend-start and reclaim could
otherwise take every gap of a refresh interval.

A lend-start or reclaim task sends ``PRE`` and then ``REFPB``. A refresh task
sends ``PRE`` only if the bank is open, then ``REFPB``. A task's next command
is ``PRE`` while the bank state shows its bank open, and ``REFPB`` once it
shows it closed, after the one ``PRE`` that a lend-start or reclaim task always
sends. A bank can open again after the task's ``PRE`` only by a host command
that breaks rule 1 of the host contract, which ``CONTRACT_ERROR`` reports, and
the task then sends ``PRE`` again, so the interleaver never sends a ``REFPB``
into an open bank. A task ends when its
``REFPB`` is decided, even if its bank changed state meanwhile; a refresh task
then clears its bank's due flag.

Refresh walks the 16 banks of the pseudo-channel, one bank every ``REFI``
cycles, so that each lent bank is refreshed once in every ``16*REFI`` cycles
(the DRAM's refresh interval) however many banks are lent. The refresh timer
holds 256, the reset value of ``REFI``, in the first cycle out of reset, even
after a reset of one cycle, and the refresh pointer holds bank 15. In each
cycle in which the timer holds 1, it reloads ``REFI`` (as then in force) and
the pointer moves to the next bank; otherwise the timer counts down. When the pointer moves onto a bank that is ``LENT`` in that cycle, the
bank's refresh becomes due at the end of the cycle. If it is still due then,
``REFRESH_OVERDUE`` is set instead, because the bank has gone a whole interval
without refresh. A refresh ``REFPB`` decided in that cycle counts, so the bank
is due again and ``REFRESH_OVERDUE`` is not set. A bank that leaves ``LENT`` loses its due flag, since its
reclaim sends a ``REFPB`` of its own.

Maintenance is *pending* while a task is running or one could be picked.

Issue
-----

In cycle t each pseudo-channel makes at most one choice, for output cycle t+1.

A candidate is *eligible* when its pseudo-channel accepts, its bank is lent and
``LENT``, no maintenance task is working on its bank, and no older candidate in
the window has the same bank. Its next command is ``RD`` or ``WR`` when its bank
is open on its row, ``PRE`` when the bank is open on another row, and ``ACT``
when the bank is closed. An ``ACT`` also needs a held activate token and no
pending maintenance.

The choice is the maintenance engine's next command if it is legal, otherwise
the next command of the oldest eligible candidate whose next command is legal
and which is not held back, otherwise nothing.

Age order alone could hold a column command back without end: while younger
candidates issue reads every ``tCCDS`` cycles, an older write never gets past
``tRTW``, and the same holds for a read behind writes. The oldest candidate
therefore has an age, which is 0 in the first cycle in which it is the oldest
candidate (also after an empty window, or after the previous oldest left or
was dropped) and rises by one in each later cycle, up to 16. With the window
empty there is no age. Once the oldest candidate's age is 16, and it is
eligible with a column command as its next command that legality rule 4
allows, every younger candidate's column command is held back. A candidate
whose column rule 4 forbids holds nothing back, because it is dropped at the
end of the cycle. The oldest column then waits only for its own rules, and a
candidate is the oldest for at most 16 cycles plus those rules.
Per-bank order is kept, because a candidate with an older candidate of the
same bank is never eligible.

The two pseudo-channels of a channel then share the channel's slots. If both
chose commands for the same slot, a maintenance command wins over a candidate's;
otherwise the channel's priority bit names the winner and then flips. The bit
starts at pseudo-channel 0 after reset. The loser issues nothing. If the two
choices are for different slots, both issue.

A candidate leaves the window when its ``RD`` or ``WR`` is decided. At the end of
every cycle, the candidates whose bank is not lent or is ``RECLAIMING``, whose
``RD`` or ``WR`` legality rule 4 forbids, or whose pseudo-channel does not
accept, are dropped and counted in ``DROPPED``. Every candidate therefore
either issues its column command or is dropped, except while ``TOKENS`` is 0,
when a candidate that needs an ``ACT`` waits for a token (see Activate budget).

A pseudo-channel *accepts* micro-ops while its ``ENABLE`` is 1, its
``CONTRACT_ERROR`` is 0 and ``UOP_FAW_SHARE`` is above 0. With
``UOP_FAW_SHARE`` of 0 no micro-op ``ACT`` is legal, so no micro-op could
open a lent bank after its lend-start, and the pseudo-channels drop their
micro-ops instead of holding them.

Activate budget
---------------

The stack-wide budget limits micro-op ``ACT`` commands to ``TOKENS`` per
``PERIOD`` cycles. The period phase is 0 in the first cycle the top is out of
reset and wraps after ``PERIOD - 1``. In a cycle with phase 0, the bucket is
loaded with ``TOKENS`` and ``budget_expire`` is high. The bucket holds
``TOKENS`` during the phase-0 cycle, and that cycle's grant takes from the
loaded bucket, so that a token left from the previous period is never granted
into the new one. ``TOKENS`` of 0 grants nothing, so candidates that need an
``ACT`` wait, and the queue and any reclaim flush behind them, until software
raises it.

A pseudo-channel's request register is set at the end of cycle t when it holds
no token, receives no grant in cycle t, accepts micro-ops, has no pending
maintenance, and has an eligible candidate whose next command is ``ACT`` and
which the same-bank rules and the ``tFAW`` share allow in output cycle t+1.
In each cycle, if the bucket is not empty, the arbiter grants the first
requesting pseudo-channel at or after its pointer (0 to 31, cyclic, and 0
after a ``ck`` reset), moves the pointer past it, and empties one token from
the bucket. A pseudo-channel holds
at most one token:

``token(t+1) = grant(t) or (token(t) and not ACT decided in t and not budget_expire(t))``

The budget grants nothing in a cycle in which the top or the partitions are
in reset, so no token is granted in the two cycles in which the partitions
still run after the top has entered reset. The top's reset also ends the
period: ``budget_expire`` is a register that the reset sets, so it is high
from the cycle after the top enters reset until the first phase-0 cycle after
it. A token held when the top enters reset can therefore be used only in the
decisions of that cycle and the next, and is then dropped.

Tokens granted in one period are used in decisions up to the phase-0 cycle of
the next, so micro-op ``ACT`` first halves on ``tsv_cmd`` in the cycles from
phase 2 to phase ``PERIOD + 1`` number at most ``TOKENS``.

Contract errors
---------------

Host contract rules 1 and 2 are checked for a host command in the cycle it is
in delay stage 1, against ownership in that cycle. Rule 3 is checked when a host
``ACT`` first half is in stage 11, against the host ``ACT`` commands with
earlier output cycles. A violation sets ``CONTRACT_ERROR`` at the end of that
cycle, so the pseudo-channel stops accepting from the next cycle. Candidates are
then dropped, the crossbar drops its new micro-ops, and the queue drains through
the window, where each entry is dropped as it lands. Refresh, lend-start and
reclaim carry on. Software clears the bit by writing 1.

Reclaim
-------

Clearing a ``LEND`` bit drops the bank's candidates and its later entries at
the window. An entry that lands for a bank in ``RECLAIMING``, and a candidate of
such a bank, is dropped and counted as for a bank that is not lent, even when
its ``LEND`` bit has been set again, because it was accepted before the clear.
The state is taken at the start of the cycle, so a micro-op posted after the
new ``LEND`` write that lands before the reclaim ends is dropped as well.
Two more conditions keep an old micro-op from running after the bank is lent
again. First, the top's copy of ``LEND`` makes the crossbar drop heads
for a bank that is not lent. Second, ``LEND_IDLE`` waits for a flush of every
micro-op that the links accepted before the clear:

1. Each link counts the words it accepts and the words the crossbar removes.
   When the top performs a ``LEND`` write in cycle R, it records the accepted
   count of every link, including cycle R, and marks the pseudo-channel
   written. A later ``LEND`` write to any pseudo-channel replaces the record.
2. In the first cycle u in which every link has removed at least its recorded
   count, counting the words removed in cycle u, the marked pseudo-channels are unmarked, and their
   ``ingress_flushed`` bits are high in cycle u+3.
3. Every ``LEND`` write restarts the pseudo-channel's flush. At the end of the
   cycle before the write takes effect, the partition sets the flush flag and
   drops any count it holds. From the cycle after the write takes effect, when
   ``ingress_flushed`` is high, it records how many entries of the
   pseudo-channel have entered its input register and not yet landed in the
   window (as a candidate or a waiting entry, kept or dropped as it lands; a
   later drop from the window does not count again). A pulse in the cycle the
   write takes effect is ignored, because it answers an older record of the
   top. The flush is complete in the first later cycle in which the recorded
   number of entries have landed, and the flag then clears.

With the flush restarted by each write, a bank stays ``RECLAIMING`` until every
micro-op for it that a link accepted before the clear has landed, so every such
micro-op is dropped even when the bank is lent again during its reclaim. The
entries ahead of them leave the window by issue or drop (see Issue), so the
flush completes, also when the clear makes legality rule 4 forbid the queued
columns of the bank's group.

Register access
---------------

The AHB-Lite slave runs on ``hclk``. It turns each transfer into a request
toggle, which crosses to ``ck`` through an ``nmci_sync`` synchronizer; an
acknowledge toggle returns the same way with the read data and the response,
which the slave holds stable meanwhile. ``HREADYOUT`` is low until the
acknowledge arrives. The ``ck`` side decodes the address, performs top accesses
itself, and sends partition accesses on the register bus (request in cycle R+1,
response in R+3). A timing-register write goes to all four partitions, and a
timing-register read is answered by partition 0. The write checks of the
register map are made where the register lives.

Clocks, resets and scan
-----------------------

``ck`` enters at the centre of the south edge and is balanced to every register
and macro of the top and to the partitions' clock pins, allowing for each
partition's insertion delay. The FIFO and queue macros hang on the register
tree behind their clock gates, and the tree is balanced through the gates, so
each macro pin arrives near where an ungated pin would. ``hclk`` enters on the east edge and clocks only the AHB slave and its
synchronizers.

Each reset passes a two-flop synchronizer and is then used synchronously. The
top adds one register stage after the ``ck`` reset synchronizer, and the reset
reaches the partitions through one more register at the top and one in the
partition. With edge X the first at which the synchronizer samples ``rst_n``
high, the top runs from cycle X+2 and the partitions from X+4. Entry is
synchronous too: with edge Y the first at which the synchronizer samples
``rst_n`` low, the top is in reset from cycle Y+2 and the partitions from Y+4.
A level is in reset in cycle n when its reset register is asserted in n. Its
registers hold their reset values from cycle n+1, and ``link_ready`` and
``act_grant`` are forced low in cycle n itself, so that no transfer is
accepted in a cycle in which the logic behind it is in reset.

Every macro port has a clock of its own. ``nmci_rf64x64`` drives the macro's
``rclk`` and ``wclk`` each through an ``nmci_clock_gate`` from ``ck``, enabled
by that port's own enable, so a port's clock pin rises only in a cycle that
reads or writes through it. A port whose clock stays low keeps the array and
the read word unchanged, which is what the macro does with its enable low, so
the gates change power and not function. Both enables are decoded, a few
gates deep, from registers of the queue, staging, the scheduler and the link
ingress (the queue's counts and pointers, the window and staging counts, and
the FIFO's stored count, pending read and slot flags), and ``ren_in`` and
``wen_in`` stay as they are.

Clock gates are ``nmci_clock_gate`` cells, whose test enable is ``scan_en``.
The macro clock gates take it too, so in scan shift every macro port is
clocked in every cycle, with its enable as the scan chains leave it, so the
macro contents are undefined after a scan test. No reset clears the macros.
The ``ck`` reset clears the counts and pointers, so no word is read before it
has been written again.
Every flop becomes a scan flop after the floorplan, and the chains are stitched
by placement. The partition has 8 chains and the top 17. The top's chains 0
to 15 thread the partitions' chains and the top's own ``ck`` flops, and chain
16 holds the ``hclk`` flops alone, from ``scan_in[16]`` to ``scan_out[16]``,
so that no chain crosses between ``ck`` and ``hclk``. The modes are ``func`` and ``shift`` (scan shift, both clocks at 100
MHz).

Latency and throughput
----------------------

An idle pseudo-channel has no host command and no other micro-op, and its
refresh walk runs. On an idle pseudo-channel with an empty FIFO, a micro-op
transferred in cycle h
is the crossbar's head in h+2, reaches the ports of partition 0 or 1 in h+3,
staging at the end of h+4, and the window at the end of h+5. Its ``ACT``
request is registered at the end of h+6, granted in h+7, and the ``ACT`` is
decided in h+8 and leaves on ``tsv_cmd`` in h+9. Partitions 2 and 3 add one
cycle, so away from maintenance the idle latency is at most 10 cycles.

No micro-op ``ACT`` is issued while maintenance is pending, so a micro-op that
meets a pending refresh waits for the refresh's ``REFPB`` and then ``tRREFD``.
A refresh of an open bank sends its ``PRE`` first, which waits for ``tRAS``,
``tRTP`` or ``tWR`` from the bank's last commands, and its ``REFPB`` comes
``tRP`` later. At the reset timing the top bench measured up to 31 cycles with
the refreshed bank opened 80 cycles before the pointer's move (run 024). When
the micro-op before it was a write to the bank that the pointer moves onto,
decided just before the transfer, the ``ACT`` waits about ``tWR + tRP +
tRREFD`` after the transfer, 46 cycles at the reset timing (derived, not
measured). The worst idle latency is therefore set by the timing registers and
is above the limit of 16 cycles.

A credit returns 5 cycles after its head was taken for partitions 0 and 1, and
6 for 2 and 3. Four credits therefore carry at least 0.66 micro-ops per cycle
to one pseudo-channel, above the 0.5 that one column command every 2 cycles
needs (``tCCDS`` = 2 between bank groups). With the host idle, four links at
one word per cycle need only 0.125 per pseudo-channel when the traffic spreads
over all 32. The crossbar takes at most one word a link a cycle, the links'
own rate, so a cycle in which a head waits for a credit is lost for good once
its link's FIFO is full. With uniform random traffic over all 32
pseudo-channels, row hits and 30% writes, the block carries 3952 to 3984
micro-ops per 1000 cycles (median 3981) against the goal of 4000, over 64
random streams each counted for 40,000 cycles once the link FIFOs are full,
half of them with 2% of micro-ops moving their bank to a new row (run 026).
A shorter count is not a measure of the block: a backlog that refreshes build
in one pseudo-channel's queue holds its links for thousands of cycles, and over
6,000 cycles one stream gives as little as 3800.

One column command every 2 cycles is the ``tCCDS`` ceiling, which the DRAM
allows only while consecutive column commands go to different bank groups. The
goal of 500 column commands per 1000 cycles on one pseudo-channel is therefore
measured on a read-only stream whose consecutive micro-ops go to different bank
groups.
A stream with random bank groups is bounded by ``tCCDL`` in the DRAM itself,
and its figure is reported beside the goal.

The refresh walk limits both. Every ``REFI`` cycles it closes one lent bank and
keeps it from ``ACT`` for ``tRFC``. Its micro-ops keep their age order, and a
younger micro-op of the same bank is not eligible, so within a few cycles
every candidate belongs to the refreshed bank and the pseudo-channel issues
nothing until ``tRFC`` ends. With all 16 banks lent and the reset timing, the
goal's stream gives 140 column commands per 1000 cycles at ``CANDIDATES`` = 3
and 468 at 9 (run 024), against 500 with ``REFI`` at 65535.

The walk also sets the share of free column slots that micro-ops fill on the
reference mixed trace, since the trace does not fix where in the walk its
cycle 0 falls. Over every start of the trace in one walk of the pointer, at
the reset timing, micro-ops fill 18.7% to 44.6% of the column slots that the
host leaves free at ``CANDIDATES`` = 3 (median 31.8%), and 40.9% to 53.2% at
9 (median 47.4%), against the goal of 50% (run 027). The fill is lowest with
the trace starting while the pointer is at banks 6 to 8, where micro-ops for
the refreshed bank hold the window in age order until ``tRFC`` ends; beside
the walk, read/write turnaround costs about half the other free slots (run
016).

Size
----

The candidate count ``CANDIDATES`` sets the partition's size: each candidate
of each of the 8 pseudo-channels holds 27 bits of entry and its own legality
cone. The planned sizes are the measured ones at 3 candidates: about 90,000
cells a partition and about 15,000 for the top logic (89,940 and 14,647 cells
at synthesis in run 013). The first estimate, 68,000 partition cells at 8
candidates and 30,000 for the top logic, was replaced by these figures.

The first synthesis gave 116,435 partition cells at 8 candidates and 89,775 at
3, about 5,300 cells a candidate over a fixed part of about 74,000. The fixed
part is mostly the per-bank timers and open rows of 128 banks, which the bank
state needs whatever the window holds. ``CANDIDATES`` is therefore 3, the value
nearest the first estimate, and it stays 3. The parameter's range is 3 to 9,
and the design and its reference model must match cycle for cycle at every
value in it. The performance goals are judged at 3.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 388c8a5, with ``CANDIDATES`` = 3: 90,266 partition
cells and 14,738 top cells at synthesis. These counts predate the waiting
entries and the turnaround preference, which were added after freeze for the
performance goals. The outlines at freeze follow from the
utilization targets as the chapter Physical design derives them.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Set by
   * - ``nmci_partition``
     - 107.568 x 251.100
     - 27,010
     - 62% starting utilization, macro columns
   * - ``caracara_nmci``
     - 556.200 x 278.100
     - 154,679
     - four partitions, link column, keep-out, 2:1 aspect

After freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The goals ``pc_column_per_kcycle`` and
``mixed_fill_pct`` are open at freeze.
