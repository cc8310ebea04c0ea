Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
saw only the requirements and the plan. Each row gives a failing case that they
worked through, its severity, the fix now in the specification, and the test or
run that covers it. Runs named ``test=NAME`` are runs of the top testbench;
``partition test=NAME`` are runs of the partition testbench. A second round
(rows R2-1 to R2-4) worked cases against the plan and the requirements after
the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A host ``ACT`` on channel 5 fills the row slots of cycles 200 and 201.
       The checker takes 201 as empty and merges a micro-op ``PRE`` over the
       second half of the ``ACT``.
     - serious
     - ``ACT`` is a two-slot command: legal only with both row slots empty, and
       spacings count from its second half (Specification, Legality, rule 1).
     - ``test=mixed``, ``test=random``: host ``ACT`` commands beside every free
       row slot, trace compared every cycle, rule monitor on ``tsv_cmd``
   * - DR-2
     - With one ``tCCD`` per pseudo-channel, ``tCCD`` = 2 lets a micro-op ``RD``
       to bank 5 make a host ``RD`` to bank 4 two cycles later illegal, and
       ``tCCD`` = ``tCCDL`` caps a pseudo-channel at 333 columns per 1000 cycles.
     - serious
     - Four bank groups per pseudo-channel, with short and long timings kept
       per group for host and micro-op commands.
     - ``test=mixed`` (host columns beside micro-op columns in the same and
       other groups), ``test=single_pc`` and its ``pc_column_per_kcycle``
   * - DR-3
     - Window entry 0 reads bank 4 column 7, entry 1 writes it later. While
       write-to-read runs, the write is legal and the read is not, so the write
       reaches the DRAM first.
     - serious
     - A candidate is eligible only when no older candidate targets its bank
       (Specification, Issue).
     - ``test=random`` and ``partition test=random``: read-after-write and
       write-after-read to one address, checked against the model's
       per-bank order; ``pipeline.m`` order invariant
   * - DR-4
     - An open-page host leaves bank 5 of pseudo-channel 3 open and writes to it
       at cycle 1900; the bank is lent at 2000 and the interleaver, believing it
       closed, sends ``ACT`` to an open bank.
     - serious
     - Bank state follows every command on ``tsv_cmd``, host ones too; a newly
       lent bank starts with ``PRE`` after the tracked ``tRAS``, ``tWR`` and
       ``tRTP``, then ``REFPB``.
     - ``test=lend_reclaim`` (lend while open); ``ownership.m`` with a host
       that leaves banks open
   * - DR-5
     - Links 0 to 3 each hold a head for pseudo-channel 9, whose counter holds
       1. All four are taken, the counter goes to -3, and staging overflows.
     - serious
     - Per pseudo-channel, the crossbar takes only as many heads as it has
       credits, in rotating link order.
     - ``test=full_queue`` (four links on one pseudo-channel at low credit; the
       model's credit count never goes negative and nothing is lost)
   * - DR-6
     - When insertion on one pseudo-channel stops, its credits run out, links
       with heads for it stall, and within about 32 micro-ops every link is
       blocked.
     - serious
     - Micro-ops for a pseudo-channel in error or disabled are dropped and
       counted at the crossbar; a full queue holding back its links is the
       stated flow control.
     - ``test=contract`` (error injection while traffic to other
       pseudo-channels goes on), ``test=full_queue``
   * - DR-7
     - A host ``ACT`` sampled in cycle 100 is cleared by a ``ck`` reset at 104,
       and the host's ``RD`` 18 cycles later reaches a precharged bank. A lent
       bank's open row is forgotten.
     - serious
     - The delay line has no reset and passes host commands through a ``ck``
       reset. The reset returns every bank to the host, which follows host
       contract rule 6.
     - ``test=ck_reset`` (trace through the reset, a transfer in the first
       cycle after it); four-state simulation after reset
   * - DR-8
     - The checker sees host commands only 9 cycles past its own. A micro-op
       ``WR`` needs about 12 cycles before a host ``RD`` to its group, so a
       host ``RD`` sampled just before it is never checked.
     - serious
     - The horizon is 9 cycles; the register map rejects rules that do not fit,
       except ``tCCDL`` and ``tWTRL``, which need their whole bank group lent.
     - ``test=registers`` (rejected values), ``test=mixed`` (a write beside a
       host read in a partly lent group at the reset ``tWTRL`` of 12)
   * - DR-9
     - A ``REFPB`` to lent bank 5 at cycle 1000 and the ``LEND`` bit cleared at
       1003: ``LEND_IDLE`` rises at once while the bank refreshes, and window
       entries for the bank never issue and fill the window.
     - serious
     - ``LEND_IDLE`` waits for a closing ``REFPB`` and for ``tRP``, ``tRFC``
       and ``tRC``; the bank's candidates are dropped and counted when its bit
       clears.
     - ``test=lend_reclaim`` (reclaim during refresh, reclaim with queued
       micro-ops)
   * - DR-10
     - A token requested as soon as an ``ACT`` candidate exists is held across
       periods; with 8 tokens per 32 cycles, three periods' grants activate
       together, 24 against 8.
     - serious
     - Request only when the ``ACT`` is otherwise ready; a token expires at the
       end of the period after its grant.
     - ``test=workload`` and ``test=random`` (activates per period counted on
       ``tsv_cmd`` against ``TOKENS``); ``pipeline.m`` token invariant
   * - DR-11
     - With the keep-out at 8% of the outline, a 500 x 250 um outline gives a
       partition about 230 um tall, but 8 macros of 28 um with halos need 240.
     - serious
     - The macro columns set the partition's height, and the outline follows.
     - The first floorplan runs (runs/) and the floorplan check in CI
   * - DR-12
     - A grant register at the top, 250 to 300 um from partition 0 and 200 um
       more from its farthest scheduler, lands about 95 ps after the local
       legality that it gates, on the loop that sets the clock.
     - serious
     - Request and grant registers are both in the partition at its south edge;
       the arbiter sits at the centre of the south strip.
     - Placed timing at the slow corner, with the loop's worst path in the run
       record
   * - DR-13
     - Tested only in place by the top's bench, the partition's gate-level runs
       would hold all four copies, past what the sign-off machine fits.
     - serious
     - The partition has its own testbench with one copy.
     - The partition testbench (``tb/nmci_partition_tb.sv``) and its sign-off
       runs
   * - DR-14
     - The activate request and grant add two cycles before an idle
       pseudo-channel's first ``ACT``.
     - minor
     - The latency budget counts them (10 of 16 cycles, Specification, Latency
       and throughput).
     - ``test=latency`` and its ``idle_pc_latency_cycles``
   * - DR-15
     - In shift mode the delay line's flops are on the chains, so chain data
       would reach the stack on ``tsv_cmd``.
     - minor
     - ``tsv_cmd`` is forced to empty slots while ``scan_en`` is high.
     - The scan shift simulation (``make scan-shift``), which checks every
       cycle of shift at both levels that ``tsv_cmd`` carries only empty slots
   * - R2-1
     - A pseudo-channel with 8 lent banks and ``UOP_FAW_SHARE`` = 1: the host
       activates its own banks every 6 cycles, within the contract. With
       ``tRREFD`` = 8 no ``REFPB`` is ever legal, so lent banks miss refresh
       and reclaim never ends.
     - serious
     - Host contract rule 4 demands a gap of ``2*tRREFD + 2`` cycles without
       host ``ACT`` or ``REFPB`` in every ``REFI``; a lent bank that goes a
       whole refresh interval without refresh sets ``REFRESH_OVERDUE``; the
       block's own ``ACT`` commands wait while maintenance is pending.
     - ``test=refresh`` (dense legal host ``ACT`` traffic, with and without the
       gaps)
   * - R2-2
     - Bank 5 is lent with 60 writes queued behind the window. A contract error
       stops insertion, software clears the bit, ``LEND_IDLE`` rises with the
       writes still queued, the host stores new data, software lends the bank
       again, and the old writes overwrite it.
     - serious
     - In error the queue drains through the window, dropping each entry; the
       crossbar drops heads for banks that are not lent; ``LEND_IDLE`` waits
       for the flush of every micro-op that the links accepted before the clear
       (Specification, Reclaim).
     - ``test=lend_reclaim`` (reclaim with micro-ops queued behind a blocked
       window, then a new lend), ``ownership.m`` data invariant
   * - R2-3
     - A ``REFPB`` to a lent bank, then a ``ck`` reset. The contract's wait of
       ``tRC`` lets the host's ``PRE`` and ``REFPB`` arrive about 170 cycles
       before the refresh ends.
     - serious
     - Host contract rule 6 makes the host wait the longest of ``tRC``,
       ``tRFC`` and ``tWR`` after a ``ck`` reset.
     - ``test=ck_reset`` (reset right after a ``REFPB``, host follows rule 6,
       rule monitor on ``tsv_cmd``)
   * - R2-4
     - If credits count queue entries, four links sending to one empty
       pseudo-channel at 4 per cycle overflow a staging buffer that drains at
       2 per cycle, while over 100 credits remain.
     - serious
     - A credit is one staging slot, returned when its entry leaves staging; a
       full queue stalls staging.
     - ``test=full_queue`` (four links to one empty pseudo-channel)
