Protocol model checks
=====================

Two Murphi models check the bank ownership protocol of caracara-nmci and the
scheduler pipeline that reads and writes its state. The ownership model
(``protocol/ownership.m``) follows one pseudo-channel cycle by cycle: the host,
software with its ``LEND`` writes, one compute-unit link with its micro-ops on
their way through ingress, crossbar, lanes, staging, queue and window, and the
interleaver's ownership engine with its maintenance tasks, refresh debt, flush
and contract error. The pipeline model (``protocol/pipeline.m``) follows one
channel with its two pseudo-channels through the issue loop: windows of
candidates and waiting entries with their refill, bank tables, the host
commands inside the legality horizon, the age guard, the slot
sharing between the pseudo-channels and the activate token loop. Both are
checked with Rumur (Debian package ``rumur``, version 2025.02.02).

Running the checks
------------------

Run ``make model`` from the root, or ``make -C protocol model``. It runs
outside CI and takes about 8 minutes with ``-j 2``. Each run writes its model
with the run's constants to ``build/protocol/RUN/RUN.m``, generates C with
``rumur --threads 4``, compiles it with ``cc -O2 -mcx16 -lpthread``, runs it
with a limit of 300 s and prints the states, the rules fired and the time.
Runs that must give a counterexample search on one thread instead, so that
their traces repeat from run to run. The log, with the trace of any
counterexample, is in ``build/protocol/RUN/RUN.log``. You can run one check
alone, for example ``make -C protocol flush-overlap``.

The constants at the top of each model choose its size, the actors that take
part, and the proposed specification changes. A run that keeps the
specification as written must give its counterexample, and it fails if a
different property fails or none does. A run with the proposed changes must
pass. The make target fails on any other outcome and on a run that exceeds
300 s. The times in the table are those of the verifier alone, and generation
and compilation add about 7 s per run. The longest run, ``slots``, takes about
3.5 minutes.

.. list-table:: Runs, from one ``make model -j 2`` on a shared 15-core machine
   :header-rows: 1
   :widths: 17 9 34 8 8 9 9 6

   * - Run
     - Model
     - Configuration
     - Expected
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``flush``
     - ownership
     - host idle, 1 bank, 2 micro-ops, changes F1 and F2
     - pass
     - passed
     - 17,715
     - 75,335
     - 2
   * - ``flush-spec``
     - ownership
     - as ``flush``, specification as written
     - F1
     - found F1
     - 26,082
     - 92,407
     - 2
   * - ``flush-relend``
     - ownership
     - as ``flush`` without change F1
     - F1
     - found F1
     - 20,472
     - 74,556
     - 2
   * - ``flush-overlap``
     - ownership
     - as ``flush-spec``, software waits for ``LEND_IDLE`` before it lends
       again
     - F2
     - found F2
     - 9,093
     - 32,428
     - 0
   * - ``flush-wait``
     - ownership
     - as ``flush-overlap`` with change F2
     - pass
     - passed
     - 5,414
     - 20,597
     - 1
   * - ``flush-two-banks``
     - ownership
     - as ``flush`` with 2 banks, no progress check
     - pass
     - passed
     - 2,461,649
     - 12,434,477
     - 106
   * - ``handover``
     - ownership
     - host active, 1 bank, 2 micro-ops, 2 rows, changes F1 and F2
     - pass
     - passed
     - 127,596
     - 580,415
     - 60
   * - ``refresh-spec``
     - ownership
     - refresh, 2 banks, host row commands, no reclaims, rule 4 as written
     - F3
     - found F3
     - 9,130
     - 62,680
     - 2
   * - ``refresh-open``
     - ownership
     - as ``refresh-spec`` with ``tRP`` of 4, changes F3 and refresh first
     - F4
     - found F4
     - 25,475
     - 152,178
     - 7
   * - ``refresh-churn``
     - ownership
     - as ``refresh-spec`` with reclaims and change F3, no progress check
     - F4
     - found F4
     - 340,428
     - 2,499,408
     - 93
   * - ``refresh``
     - ownership
     - as ``refresh-churn`` with ``tRP`` of 4 and changes F3 and F4
     - pass
     - passed
     - 789,206
     - 4,912,872
     - 54
   * - ``refresh-progress``
     - ownership
     - as ``refresh`` without reclaims, with the progress check
     - pass
     - passed
     - 26,838
     - 134,960
     - 3
   * - ``contract-spec``
     - ownership
     - host may break the contract, 1 bank, 1 micro-op, no progress check
     - F5
     - found F5
     - 1,212
     - 1,755
     - 0
   * - ``contract``
     - ownership
     - as ``contract-spec`` with change F5
     - pass
     - passed
     - 758,476
     - 10,603,845
     - 89
   * - ``slots``
     - pipeline
     - 2 pseudo-channels, host on one, 1 bank, 2 rows, reads
     - pass
     - passed
     - 1,660,635
     - 23,095,799
     - 209
   * - ``slots-masks-only``
     - pipeline
     - as ``slots`` without the second-half bypass
     - P1
     - found P1
     - 1,047
     - 1,161
     - 0
   * - ``spacing``
     - pipeline
     - 1 pseudo-channel with micro-ops, host, 2 banks, reads and writes
     - pass
     - passed
     - 632,800
     - 6,169,656
     - 61
   * - ``tokens``
     - pipeline
     - 2 pseudo-channels and one more requester, token loop, host idle
     - pass
     - passed
     - 238,464
     - 2,149,056
     - 20
   * - ``tokens-late-bucket``
     - pipeline
     - as ``tokens`` with the bucket reloaded at the end of the phase-0 cycle
     - P2
     - found P2
     - 12,475
     - 68,250
     - 2
   * - ``maintenance``
     - pipeline
     - 2 pseudo-channels, maintenance tasks at any time, host idle
     - pass
     - passed
     - 277,512
     - 1,951,150
     - 17
   * - ``maintenance-two-banks``
     - pipeline
     - as ``maintenance`` with 1 pseudo-channel, 2 banks,
       1 row, reads and writes
     - pass
     - passed
     - 312,096
     - 1,556,672
     - 12
   * - ``refill``
     - pipeline
     - 1 pseudo-channel with micro-ops, host, 2 banks,
       reads, queue reads and bypass, 2 waiting entries
     - pass
     - passed
     - 172,327
     - 2,667,026
     - 22
   * - ``age-guard``
     - pipeline
     - 1 pseudo-channel, host idle, 2 banks, reads and
       writes, refill as in ``refill``, wait bound of 5
     - pass
     - passed
     - 12,288
     - 89,240
     - 1
   * - ``age-guard-off``
     - pipeline
     - as ``age-guard`` without the hold at the age
       limit, wait bound of 20
     - P3
     - found P3
     - 19,544
     - 132,894
     - 5

Ownership model
---------------

The model advances in whole ``ck`` cycles. In each cycle the host may sample one
command, software may perform one register access, the link may accept one
micro-op, and the crossbar and the queue may or may not move their oldest
entry. The interleaver then does what the specification says for that cycle.
The timing relations that the protocol rests on are kept exactly: a ``LEND``
write takes effect at the top one cycle after the access and in the partition
three cycles after it, a word can be taken two cycles after its transfer, the
lanes of partitions 2 and 3 take two cycles, ``ingress_flushed`` is high three
cycles after the top's flush condition, rules 1 and 2 of the host contract are
checked in delay stage 1, and the bank state takes in the commands of the next
output cycle at the end of each cycle.

Longer delays and timings are scaled down as in the table below. Each run sets
the constants it needs, and ``protocol/Makefile`` lists them.

.. list-table:: Scaled values of the ownership model
   :header-rows: 1

   * - Quantity
     - Specification (reset values)
     - Model
   * - Host delay and lend-start wait
     - 12 cycles
     - 3 cycles (2 in the refresh runs)
   * - ``tRP``, ``tRFC``
     - 16, 220
     - 2, 3 (1, 2 or 4, 4 in the refresh runs)
   * - ``tRREFD``, gap of rule 4
     - 8, 18 cycles
     - 1, 4 cycles (7 with the gap of F4)
   * - ``REFI``, refresh interval
     - 256, 16 times ``REFI``
     - 8 (10 with the gap of F4), 2 times ``REFI``
   * - Banks, micro-ops in flight, rows
     - 16, unlimited, 65,536
     - 1 or 2, 2, 1 or 2
   * - Candidates, waiting entries
     - 3, 2
     - 1, 1

The micro-ops that have landed form the window, oldest first. The oldest is the
candidate and the other waits behind it, so every run with two micro-ops meets
a waiting entry. A waiting entry is dropped under the same conditions as a
candidate. The flush counts an entry when it lands, as a candidate or a waiting
entry, whether it is kept or dropped. With two micro-ops the free space never
runs out, so an entry lands whenever the queue lets it, one per cycle. The runs
reach as many states as with two candidates, because a bank that a second
candidate would open can also have been opened by an earlier micro-op. A
maintenance task sends ``PRE`` whenever the bank state shows its bank open, so
a bank that the host opens again after the task's ``PRE`` is closed before the
``REFPB``. This matters only in the run ``contract``, where the host may break
the contract.

A command that a bank does not expect is an error: ``ACT`` to an open bank,
``RD`` to a closed bank, ``REFPB`` to an open bank, and a host ``ACT`` or
``REFPB`` inside an interleaver ``tRP`` or ``tRFC``. The model checks these
properties:

.. list-table:: Properties of the ownership model
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Meaning
   * - ownership
     - No host command reaches a bank between the interleaver's first command
       to it and the rise of its ``LEND_IDLE``. No interleaver command reaches a
       bank in ``HOST``. A micro-op command goes only to a bank that is lent
       and ``LENT``.
   * - data
     - A micro-op that a link accepted before a ``LEND`` write cleared its bank
       never runs after ``LEND_IDLE`` of that bank rose, and never after the bank
       was lent again.
   * - order
     - Micro-ops to one bank read or write in the order the link accepted them.
   * - refresh
     - While the host keeps the contract, the refresh pointer never returns to
       a lent bank whose refresh is still due (``REFRESH_OVERDUE``).
   * - interface
     - ``LEND_IDLE`` does not rise for a bank that is lent again during its
       reclaim (Interface, section Flow control and ordering).
   * - contract
     - The specification's check of rules 1 and 2 flags the same host
       commands as the Interface's.
   * - progress
     - From every state some continuation ends every reclaim, does every due
       refresh, empties the micro-op path and ends the flush. This finds
       deadlocks. Starvation is covered by the refresh property.

Cover properties make each run prove that its main events happen: a micro-op
reads its bank, a bank returns to the host, a lend-start ends, the partition
counts entries for its flush, a waiting entry is dropped, a refresh ends, and a
contract error is flagged.

The model leaves out the other pseudo-channels, except that the refresh runs
let the host fill row slots with commands for the other pseudo-channel of the
channel. It has one link, because the order between links is free. The
crossbar's credits, the queue's capacity and other micro-ops of the
pseudo-channel appear only as an arbitrary delay of the oldest word at the
crossbar and of the oldest entry in staging and queue. The activate token is
always granted, an ``ACT`` takes one row slot, and the only timings are
``tRP`` and ``tRFC``. The legality checker sees the whole delay line, so the
horizon is left to the pipeline model. ``ENABLE`` stays 1, and ck reset, the
``hclk`` domain, malformed words and ``PREA`` or ``REFAB`` effects on bank
state are not modelled. With the host on its own banks, the handover run has
one bank, so host traffic to one bank while another is lent is covered only by
the refresh runs, which have two banks but no micro-ops. The refresh runs
replace micro-ops by an ``ACT`` that the scheduler may send to a lent bank
whenever no maintenance is pending. With one candidate there is no younger
column command, so the age guard plays no part in this model.

Pipeline model
--------------

The pipeline model has the window of each pseudo-channel (2 candidates and
behind them 1 or 2 waiting entries, oldest first), its queue reads in flight,
its bank table (1 or 2 banks, open flag, open row, one timer), the distances
from the last ``ACT``, ``REFPB``, ``RD`` and ``WR`` of every origin, the
age of the oldest candidate, the host commands of output cycles T to T+2, and the token loop with request
register, grant, token, bucket and expiry. Each cycle every pseudo-channel
chooses its maintenance command if legal, otherwise its oldest eligible
candidate with a legal command that the age guard does not hold back. The two choices share the channel's slots as the
specification states. The only bypass is the one that rule 1 of section
Legality needs, from the ``ACT`` decisions of the previous cycle to the row slot
of T (finding P1).

At the end of each cycle the window is rebuilt as section Queue and window
states: the candidates that stay, the waiting entries, the queue reads issued
in the previous cycle and the bypassed entries, in that order. The first two
entries are the candidates of the next cycle. In the runs ``refill``,
``age-guard`` and ``age-guard-off`` the queue and staging are a source that can always supply
entries. In each cycle it either issues one or two queue reads within the free
space or bypasses entries, at most the free space and at most two minus the
reads that land. The bank, row and direction of an entry are chosen when it
lands. The other runs let at most one entry land per cycle, by the bypass,
whenever the window has room. That is a part of what the specification allows,
and it keeps those runs within the time limit.

.. list-table:: Scaled values of the pipeline model
   :header-rows: 1

   * - Quantity
     - Specification (reset values)
     - Model
   * - Legality horizon
     - 9 cycles
     - 2 cycles
   * - ``tRCD`` (also ``tRAS``), ``tRP``, ``tRFC``
     - 16, 16, 220
     - 2, 2, 3
   * - ``tRRD``, ``tRREFD``, ``tCCD``, ``tRTW``, ``tWTR``
     - 2 to 12
     - 2 (``tRTW`` of 3 in the age-guard runs)
   * - ``tFAW``, ``UOP_FAW_SHARE``
     - 18, 1
     - 4, 1
   * - ``TOKENS``, ``PERIOD``
     - 16, 32
     - 1, 4
   * - ``CANDIDATES``, waiting entries
     - 3, 2
     - 2, 1 (2 in the runs ``refill``, ``age-guard`` and ``age-guard-off``)
   * - Age limit of the oldest candidate
     - 16
     - 3

The model checks that no two commands meet in one row or column slot, that
the second half of a micro-op ``ACT`` never meets a host row command, that
every rule from a micro-op command to a later host command holds when the
host command leaves, that micro-ops to one bank issue in window order, that
each pseudo-channel keeps its ``tFAW`` share, that at most ``TOKENS`` micro-op
``ACT`` first halves leave in phases 2 to ``PERIOD+1`` of each period, and that
with the host idle every maintenance task ends within 5 cycles. The bound of 5
is tight at the model's timings: ``tRAS`` after the bank's last ``ACT``, then
``tRP``, one slot lost to the other pseudo-channel's ``ACT`` second half and one
lost to its maintenance command on the priority bit.

For the window, the model checks in every state that the entries and the
queue reads in flight number at most ``CANDIDATES`` plus the waiting entries,
and that no entry lands in a full window. The rebuild keeps the window in the
order in which the entries landed, so the order check covers the refill too.

The age guard answers finding P3, an oldest column command that younger
column commands in the other direction hold back without end. The age of the
oldest candidate is 0 in the first cycle in which it is the oldest and rises
by one in each later cycle in which it stays, up to the age limit. The model
scales the limit of 16 down to 3 (constant ``AGE_LIMIT``) to keep the runs
small, and the bound below was also measured at 2, 4 and 6. At the limit, when
the oldest candidate is eligible and its next command is ``RD`` or ``WR``,
every younger candidate's column command is held back, while younger row
commands can still be chosen. The model has no bank groups, so the exemption
for a column that rule 4 of section Legality forbids never applies.

In the runs ``age-guard`` and ``age-guard-off``, with the host idle, the model
checks that the oldest candidate leaves the window at most ``WAIT_LIMIT``
cycles after the cycle in which it became the oldest. With the guard the bound
is the age limit plus ``tRTW - 1``, which is 5. From age 3 on no younger
column command is chosen, so the last younger ``RD`` is decided at age 2 at
the latest, and the oldest ``WR`` is legal ``tRTW`` cycles after it. The bound
is tight (a bound of 4 fails), and with age limits of 2, 4 and 6 the tight
bound is again the age limit plus 2. Without the guard the run
``age-guard-off`` finds the wait of P3 with a bound of 20.

Cover properties show that both pseudo-channels compete for a slot, that a host
command inside the horizon holds back a candidate, that a candidate waits
behind an older one to its bank, that an entry waits behind the candidates,
that two entries land in one cycle, that queue reads fill the free space, that
the oldest candidate reaches the age limit, that the oldest column command
holds back a younger legal one, that tokens are granted and that
maintenance commands are chosen.

The model leaves out ownership (every bank is lent and ``LENT``, so nothing is
dropped), the contents and capacity of the queue and staging, credits, bank
groups, ``tRC``, ``tWR``, ``tRTP`` and rule 4 of section Legality. The host
sends at most one command per cycle, on one pseudo-channel, and keeps no rule
among its own commands. The other 30 pseudo-channels of the activate budget are
one extra requester. Runs with one bank hold the oldest candidate's age at 0,
because no younger candidate is eligible there and the age changes nothing.
The wait bound is checked with one pseudo-channel and without maintenance. With
maintenance the model can owe a refresh again as soon as a task ends, which
holds back an ``ACT`` without end, and with two pseudo-channels the run takes
longer than 300 s. Only the oldest candidate's wait is bounded, and the wait of
a younger candidate, which follows from it, is not checked on its own. A
turnaround preference on the direction of the last column command was
measured and left out of the design (run 016), so the model keeps no
direction.

The waiting entries make the pipeline runs larger. The runs
that existed before have these figures with one window of 2 candidates and with
the new window:

.. list-table:: Pipeline runs before and after the waiting entries
   :header-rows: 1

   * - Run
     - States before
     - Time before (s)
     - States now
     - Time now (s)
   * - ``slots``
     - 353,667
     - 21
     - 1,660,635
     - 209
   * - ``slots-masks-only``
     - 999
     - 0
     - 1,047
     - 0
   * - ``spacing``
     - 70,780
     - 2
     - 632,800
     - 61
   * - ``tokens``
     - 52,704
     - 2
     - 238,464
     - 20
   * - ``tokens-late-bucket``
     - 3,483
     - 1
     - 12,475
     - 2
   * - ``maintenance``
     - 59,064
     - 1
     - 277,512
     - 17

Findings
--------

The findings are stated against the specification and the Interface as they
stand now. Two earlier findings are settled there and the model keeps them as
passing checks: ``LEND_IDLE`` no longer rises for one cycle when a bank is lent
again during its reclaim (section Ownership of banks sends ``RECLAIMING`` to
``LENDING``), and both documents now check rules 1 and 2 in delay stage 1.

The specification and the Interface now carry the proposed changes of F1 to
F4, P2 and P3 (sections Maintenance, Issue, Activate budget and Reclaim, and
rule 4 of the host contract). A finding is closed once the RTL, the reference
model and a testbench run that follows its test case agree with it, and chapter
Verification lists those runs.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Id
     - Finding
     - Proposed change
   * - F1
     - A micro-op accepted before a ``LEND`` clear runs after the bank is lent
       again during its reclaim.
     - Drop entries and candidates of a ``RECLAIMING`` bank.
   * - F2
     - Overlapping ``LEND`` writes let ``LEND_IDLE`` rise while a micro-op
       accepted before the clear still waits in the queue.
     - Every ``LEND`` write restarts the partition's flush.
   * - F3
     - Rule 4 of the host contract leaves the gap's row slots to the host.
     - The gap counts every host row command on the channel.
   * - F4
     - A refresh of an open bank does not fit in one gap, and lend-start and
       reclaim take gaps ahead of a due refresh.
     - A gap of ``tRP + tRREFD + 2`` cycles, and a due refresh first.
   * - F5
     - The two documents disagree on ownership in the cycle a ``LEND`` bit
       takes effect.
     - Owned from the cycle after, as the specification's states say.
   * - P1
     - The masks cannot show the second half of an ``ACT`` decided in the
       previous cycle.
     - State the bypass from the previous cycle's ``ACT`` decisions.
   * - P2
     - A grant in the phase-0 cycle from the old bucket lets a period carry
       ``TOKENS + 1`` activates.
     - State that the phase-0 grant uses the reloaded bucket.
   * - P3
     - In age order, younger column commands can hold back the oldest
       candidate's column command without end.
     - At age 16, choose no younger candidate's column command while the
       oldest candidate is eligible with a column command next.

F1. An old micro-op runs after a re-lend
   The specification, section Reclaim, keeps old micro-ops from running after a
   bank is lent again by dropping them at the crossbar and at the window while
   the bank is not lent, and by holding ``LEND_IDLE`` until the flush ends. A
   re-lend during the reclaim, which the Interface allows, sets the bit again
   before the old entries have landed, so they land in a lent bank and run
   after the new lend-start. This is the first counterexample of the model as
   written (run ``flush-spec``).

   Test case: with bank 5 lent, post two micro-ops for bank 5 and keep them in
   the queue behind a full window (for example with ``TOKENS`` at 0 and the
   window full of micro-ops for closed banks). Clear ``LEND`` bit 5, set it
   again before ``LEND_IDLE[5]`` reads 1, then restore ``TOKENS``. Both
   micro-ops must be dropped and counted in ``DROPPED``. As written, they are
   issued after the new lend-start. In the run ``flush-relend`` the crossbar
   takes a bank-5 micro-op in model cycle 3, the cycle of the clearing write,
   the bit is set again by a write in cycle 7, the entry lands in cycle 11 while
   the bank is still ``RECLAIMING``, and its ``ACT`` is decided in cycle 19 after
   the new lend-start.

   Change: an entry that lands for a bank in ``RECLAIMING``, and a candidate for
   such a bank, is dropped and counted as for a bank that is not lent. With F2
   the bank stays ``RECLAIMING`` until every micro-op accepted before the clear
   has landed, so all of them are dropped. Software that instead waits for
   ``LEND_IDLE`` before lending again needs only F2 (run ``flush-wait``).

F2. Overlapping ``LEND`` writes end a flush early
   The partition sets its flush flag for every ``LEND`` write, but a flag that
   is already set keeps the count it recorded for an earlier write. When that
   count completes the flag clears, and the ``ingress_flushed`` of the later
   write, if it comes after that, is ignored. Entries that the crossbar took
   before the clear and that entered the partition after the earlier count are
   then never waited for.

   Test case, as in the run ``flush-overlap`` (model cycles in brackets). Bank
   5 is lent [0] and micro-ops M1 [3] and M2 [5] for it are accepted. Software
   writes ``LEND`` of the pseudo-channel again, for example to lend bank 6 as
   well [4], and then clears bit 5 [7] in the cycle in which the crossbar takes
   M2. The ``ingress_flushed`` of the first write reaches the partition when the
   clear is about to take effect [9], so its count holds M1 but not M2, which is
   still in the lanes, and the clear's flag merges into it. M1 lands, the count
   completes and the flag clears [10] one cycle before the clear's
   ``ingress_flushed`` arrives [11], which is then ignored. M2 waits in the queue
   behind a full window, and ``LEND_IDLE[5]`` rises [16]. Software lends bank 5
   again [17], and M2 lands [28] and its ``ACT`` is decided [29]. In the RTL,
   hold the clear's ``ingress_flushed`` back with a link whose oldest word is for
   a pseudo-channel with a full queue to widen the window. ``LEND_IDLE[5]``
   must not rise before every micro-op for bank 5 that a link accepted before
   the clear has landed or been dropped.

   Change: a ``LEND`` write that takes effect restarts the flush. The partition
   drops any count it holds and takes ``ingress_flushed`` only from the cycle
   after the write takes effect, because a pulse in the cycle the write takes
   effect comes from the top's older record. Runs ``flush`` and ``flush-wait``
   pass with it.

F3. The refresh gap can be filled with row commands
   Rule 4 of the host contract asks for a gap with no host ``ACT`` or ``REFPB``
   on the shared pseudo-channel. The interleaver's ``REFPB`` also needs an empty
   row slot, and the host may fill every row slot of the gap with ``PRE`` to
   its own banks or with any command to the other pseudo-channel of the
   channel, which shares the slots.

   Test case: keep one bank of pseudo-channel 2c lent, send no host ``ACT`` or
   ``REFPB`` to 2c, and fill every row slot of channel c with ``PRE`` and with
   commands to pseudo-channel 2c+1. The interleaver never issues the bank's
   ``REFPB``, and ``REFRESH_OVERDUE`` sets when the refresh pointer returns to
   the bank, while the host keeps every rule as written. In the run
   ``refresh-spec`` bank 1 becomes due in model cycle 15, the host fills every
   row slot from cycle 16 with commands for the other pseudo-channel, and the
   pointer finds the bank still due in cycle 31.

   Change: rule 4 counts every host row command on the channel (both
   pseudo-channels) as breaking the gap.

F4. One gap is too short, and refresh comes last
   With F3 in place, two more things let a lent bank go a whole interval without
   refresh while the host keeps rule 4.

   First, a refresh of an open bank needs ``PRE``, ``tRP`` and then ``REFPB``,
   with ``tRREFD`` from the ``REFPB`` to the next host ``ACT``. With the reset
   values that is a gap of ``tRP + tRREFD`` = 24 cycles, longer than the 18 of
   rule 4, so when the host fills every other row slot the refresh takes two
   gaps. A due refresh meets only 16 gaps in its interval, so more than eight
   lent banks kept open by micro-ops cannot all be refreshed.

   Second, the maintenance engine picks lend-start and reclaim before a due
   refresh, and each of them takes a gap. Software that lends and reclaims
   banks often enough takes the gaps that the due refreshes need.

   Test case: with F3 in place, leave exactly one gap of 18 cycles in every
   ``REFI`` cycles and fill every other row slot. Keep nine or more banks lent
   and open with micro-ops, then, in a second test, keep fewer banks lent and
   lend and reclaim other banks of the pseudo-channel in a loop.
   ``REFRESH_OVERDUE`` must stay 0 in both. At the model's scale the run
   ``refresh-open`` (``tRP`` of 4 against a gap of 4) shows the first and the
   run ``refresh-churn`` the second. In ``refresh-churn`` bank 1 becomes due in
   model cycle 15, the lend-start and reclaim of bank 0 take the gaps until
   cycle 29, and the refresh of the open bank 1 sends its ``PRE`` in cycle 31,
   when the pointer returns to it.

   Change: rule 4 asks for a gap of at least ``tRP + tRREFD + 2`` cycles (26
   with the reset values) with no host row command on the channel, and the
   maintenance engine picks a due refresh ahead of lend-start and reclaim. The
   runs ``refresh`` and ``refresh-progress`` pass with both and with F3, with
   ``tRP`` of 4 and a gap of 7.

F5. Ownership in the cycle a ``LEND`` bit takes effect
   The Interface, section Host contract, says the interleaver owns a bank from
   the cycle its ``LEND`` bit takes effect, and checks rules 1 and 2 in the
   cycle after a command is sampled against the ownership then in force. In
   the specification, section Ownership of banks, the bank is still ``HOST`` in
   that cycle and leaves it at the end of it, and section Contract errors checks
   against that state. A host command sampled in the cycle before a ``LEND``
   write takes effect is therefore a violation for the Interface and not for the
   specification. The command itself is harmless, because the lend-start waits
   until it has left the delay line.

   Test case: set ``LEND`` bit 5 by a write performed in cycle R, which takes
   effect in cycle R+3, and have the host send a ``REFAB``, or any command to
   bank 5, sampled in cycle R+2. Check ``CONTRACT_ERROR`` against the chosen
   rule. In the run ``contract-spec`` the write is performed in model cycle 0
   and the host samples an all-bank command in cycle 2.

   Change: the Interface says that the interleaver owns a bank from the cycle
   after its ``LEND`` bit takes effect, which is when the bank leaves ``HOST``.
   Run ``contract`` passes with it.

P1. The second half of an ``ACT`` is not in the masks
   Rule 1 of section Legality keeps the row slot of T free of the second half of
   a micro-op ``ACT`` of either pseudo-channel. An ``ACT`` decided in cycle
   t-1 puts its second half into stage 11 at the end of t-1, but the masks that
   the checker uses in cycle t were registered in t-1 from stage 10, before that
   merge. Without a bypass the other pseudo-channel's ``ACT``, ``PRE`` or
   ``REFPB``, or the same pseudo-channel's ``PRE`` to another bank, is issued
   into that slot. In the run ``slots-masks-only`` pseudo-channel 1 decides an
   ``ACT`` in model cycle 1 and pseudo-channel 0 an ``ACT`` in cycle 2, and both
   use the row slot of cycle 3.

   Test case: give both pseudo-channels of a channel a candidate for a closed
   bank and a token. Let pseudo-channel 2c+1 issue an ``ACT`` decided in cycle
   t and pseudo-channel 2c choose a row command in cycle t+1, and check that
   ``tsv_cmd`` never carries two row commands in one slot. Repeat within one
   pseudo-channel with an ``ACT`` followed by a ``PRE`` for a row miss on
   another bank.

   Change: the specification states that the row slot of T also holds the
   second halves of the micro-op ``ACT`` commands decided in cycle t-1 by
   either pseudo-channel, taken from the issue registers. Run ``slots``
   passes with it.

P2. The bucket in the phase-0 cycle
   Section Activate budget says that in a cycle with phase 0 the bucket is
   loaded with ``TOKENS``, but not whether that cycle's grant comes from the new
   bucket or from the old one. If it comes from the old one, a token left over
   from the previous period is granted in the phase-0 cycle and used in the new
   period, which then carries ``TOKENS + 1`` micro-op ``ACT`` commands. In the run
   ``tokens-late-bucket`` (``TOKENS`` = 1, ``PERIOD`` = 4) no pseudo-channel
   requests in the first period, the leftover token is granted in the phase-0
   cycle 4 and the reloaded one in cycle 6, and both ``ACT`` commands leave in
   phases 2 and 4 of the same budget window.

   Test case: program ``TOKENS`` to 1. Keep every pseudo-channel without a
   request for a whole period, then make one request so that it is granted in a
   phase-0 cycle and another right after. Count micro-op ``ACT`` first halves on
   ``tsv_cmd`` in phases 2 to ``PERIOD + 1``: at most ``TOKENS``.

   Change: the bucket holds ``TOKENS`` during the phase-0 cycle, and the grant
   of that cycle takes from it. Run ``tokens`` passes with it.

P3. An oldest column waits without end behind younger columns
   Each pseudo-channel chooses the oldest eligible candidate whose next command
   is legal. The oldest candidate's column command can be illegal in every
   cycle in which a younger candidate's column command in the other direction
   is legal, so the younger one is chosen each time. Reads to another bank at
   the ``tCCD`` rate keep an oldest ``WR`` illegal by ``tRTW`` for as long as
   they come. In the run ``age-guard-off`` a ``WR`` to bank 1 becomes the
   oldest candidate in model cycle 5, and from cycle 7 on a read to bank 0 is
   chosen in every other cycle, each landing in the cycle before. Each read is
   2 cycles after the one before, so the ``WR`` never meets ``tRTW`` of 3, and
   it is still the oldest candidate in cycle 25.

   Test case: program ``tRTW`` above ``tCCDS``, keep the host idle, and post a
   ``WR`` to an open bank followed by a stream of ``RD`` micro-ops to a bank of
   another group at one every ``tCCDS`` cycles. The ``WR`` must be decided
   within ``16 + tRTW`` cycles after it became the oldest candidate.

   Change: the oldest candidate has an age, and once the age is 16 and the
   oldest candidate is eligible with a column command next that rule 4 of
   section Legality allows, no younger candidate's column command is chosen.
   Run ``age-guard`` passes with it.

The remaining pipeline checks pass: slot sharing and the ``ACT`` two-slot rule
(``slots``), every spacing rule to a host command inside the horizon, the
per-bank order (``spacing``), the token loop with request register, grant and expiry
(``tokens``), the bound on maintenance delay (``maintenance``), the same
checks with two banks, reads and writes (``maintenance-two-banks``), and the
window fill with queue reads and two landings per cycle (``refill``).

Decisions
---------

The models had to settle these points, which the specification leaves open.
Each is a candidate rule for it.

* A ``LEND`` write that leaves every bit unchanged is still a ``LEND`` write. It
  replaces the top's record, marks the pseudo-channel and sets the flush flag.
* When the top unmarks pseudo-channels in cycle u and a ``LEND`` write marks one
  in the same cycle, that mark is kept.
* When the partition's count completes in the cycle an ``ingress_flushed``
  arrives, the partition records a new count and the flush goes on. F2 holds
  under either reading.
* Order is kept per link. Across links the Interface leaves it free, so the
  order property reads "in the order the micro-ops entered the partition".
* In the token equation, "``ACT`` decided" means an ``ACT`` that won its slot. An
  ``ACT`` that loses to the other pseudo-channel keeps its token.
* The interleaver keeps every rule between a host command and a micro-op
  command in both directions (rules 2 and 3 of section Legality), and the host
  only the rules among its own commands. Rule 5 of the host contract, which
  asks the host to keep rules to the micro-op commands it sees on
  ``tsv_cmd``, should say so, because the host cannot see them in time.
* A host that keeps the contract stops using a bank from the cycle before its
  ``LEND`` write takes effect, and uses it again only once ``LEND_IDLE`` has
  risen.
* Register accesses are at least 3 ``ck`` cycles apart.

Limits
------

Both models are far smaller than the design, and the scaled timings keep the
order of events but not their length. A gap of 4 model cycles holds two
``REFPB`` commands to closed banks, so the model shows the short gap of F4 only
with ``tRP`` of 4, and the count with the reset values stands behind the
proposed gap length. The progress properties ask only that some continuation
reaches the goal, so starvation is checked only where a bounded property
exists (``REFRESH_OVERDUE``, maintenance delay). The runs
``flush-two-banks``, ``refresh-churn``, ``refresh``, ``contract-spec`` and
``contract`` skip the progress check to stay within 300 s. A handover with
two lent banks and an age-guard run with two pseudo-channels take more than
300 s and are left out.
