Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
saw only the requirements and the plan. Each row gives a failing case that they
worked through, its severity, the fix now in the specification, and the test or
run that covers it. Runs named ``test=NAME`` are runs of the top testbench;
``partition test=NAME`` are runs of the partition testbench. A second round
(rows R2-1 to R2-4) worked cases against the plan and the requirements after
the specification was written. Rows T-1 to T-6 are faults that the benches
found at other values of ``CANDIDATES`` after the first full pass, and rows
R3-1 to R3-11 come from a third review, of the changes made for them and for
the performance goals, by a reviewer who saw only the requirements and the
changed specification. Rows R5-1 to R5-5 come from a review of the plan for
gated macro clocks, by a reviewer who saw the requirements, the plan, the
design as built at release 1.0 and the macro's Liberty, and rows R5-6 to
R5-13 from a fresh review of the changed chapters against the design as
built, with the trial of run 021.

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
   * - T-1
     - At 6 candidates the RTL put a micro-op ``ACT`` on ``tsv_cmd`` five
       cycles after ``rst_n`` fell and the model sent nothing. The budget
       gated its grants by the partitions' running state alone, and in the
       top's reset its phase-0 flag made the bucket look full.
     - serious
     - The budget grants nothing in a cycle in which either level is in
       reset, ``budget_expire`` is set by the top's reset, and ``act_grant``
       and ``link_ready`` are low in any cycle whose reset is asserted
       (Specification, Activate budget; Clocks, resets and scan; Interface,
       Reset behaviour).
     - entry part of ``test=ck_reset`` (four resets aimed at one grant), the
       reset-entry and ``link_ready`` checks at every ``ck`` reset, the
       candidate sweep
   * - T-2
     - At 5 candidates a host ``REFPB`` left 78 cycles before a ``ck`` reset
       and the block's own ``REFPB`` to the bank followed 181 cycles later,
       against a ``tRFC`` of 220. The reset had cleared what the bank state
       knew.
     - serious
     - The bank state starts as if every command to every bank had output
       cycle F+1 with each per-bank rule at its field's largest value: no
       ``PRE`` before F+63, no ``ACT`` or ``REFPB`` before F+255
       (Specification, Bank state; Interface, Reset behaviour).
     - floor part of ``test=ck_reset`` (``tRFC`` 250, the bank lent as soon
       as the top runs), partition ``test=reset``, the monitor's floor check
       after every reset of both benches
   * - T-3
     - A host ``ACT`` that breaks rule 1 between a refresh task's ``PRE`` and
       its ``REFPB``: the RTL sent the ``REFPB`` into the open bank, the model
       held it back, and the specification said neither.
     - moderate
     - A task's next command is ``PRE`` while its bank is open, so it sends
       ``PRE`` again and never a ``REFPB`` into an open bank (Specification,
       Maintenance).
     - refresh part of partition ``test=errors``, partition
       ``test=ownership``
   * - T-4
     - ``lend_reclaim`` sized its overlap load for a window of 3, and its
       landing part rested on fixed pipeline latencies, so at other counts
       it failed or could stop reaching its case without failing.
     - moderate
     - The load is ``CANDIDATES + 2 + 128 + 4`` with the count read from the
       model, and each directed case is counted as it occurs and checked at
       the end of the run (Verification, top testbench).
     - ``test=lend_reclaim`` at every count of the candidate sweep
   * - T-5
     - Control mutant 103, a host ``ACT`` that fails to load its bank's
       ``tRC`` count, could be reached and survived.
     - moderate
     - A run with ``tRC`` of 127 and short ``tRAS``, ``tRP`` and ``tRFC`` in
       which the host opens a bank and lends it at once, so that the
       micro-op ``ACT`` waits for ``tRC`` from the host's ``ACT``.
     - activate part of ``test=timing``
   * - T-6
     - The benches ran at the default of 3 only, so faults that other counts
       reach stayed hidden.
     - moderate
     - ``make bench-sweep`` runs every top bench run at each count from 3 to
       9, outside CI (Verification, Candidate sweep).
     - run 016
   * - R3-1
     - ``tFAW`` of 24: a micro-op ``ACT`` decided in Y+3 leaves in Y+4, and
       the host, no longer bound by rule 3 once nothing is owned, sends four
       ``ACT`` commands in the next 21 cycles.
     - serious
     - Host contract rule 6 keeps rules 1 to 3 for the longest of ``tRC``,
       ``tRFC``, ``tWR`` and ``tFAW`` from the cycle ``rst_n`` is asserted
       (Interface, Host contract).
     - the monitor keeps the host's ``tFAW`` share through each ``ck``
       reset, ``test=ck_reset``
   * - R3-2
     - The timing registers hold reset values after a reset, and the text
       did not say with which value a rule is timed, so a ``tRFC`` of 250 in
       the DRAM against 220 in the register could be broken after a lend.
     - serious
     - A counter is loaded with the value in force when the state takes in
       the earlier command, a shared counter keeps the longer count, and
       software programs the registers first and waits 256 cycles before a
       ``LEND`` write (Specification, Bank state; Interface, Software
       sequence).
     - floor part of ``test=ck_reset`` (the lend comes earlier than the
       sequence allows, so only the reset floor keeps ``tRFC``)
   * - R3-3
     - The flush count had no starting point and could count an entry twice
       once the window gained waiting entries.
     - moderate
     - The partition records the entries that entered its input register and
       have not yet landed, and an entry lands once, as a candidate or a
       waiting entry (Specification, Reclaim).
     - relend, race and landing parts of ``test=lend_reclaim``,
       ``ownership.m``
   * - R3-4
     - "As if every command had left in cycle F" allowed a ``PRE`` decided in
       F+62, one cycle before the stated floor.
     - moderate
     - The start state is stated for output cycle F+1 (Specification, Bank
       state).
     - floor part of ``test=ck_reset`` (lend-start ``PRE`` decided in F+63)
   * - R3-5
     - "In reset from cycle n" was undefined, so ``link_ready`` could read as
       high in X+2 and a transfer could be taken in the cycle the top's
       reset was asserted.
     - moderate
     - A level is in reset in a cycle in which its reset register is
       asserted, and ``link_ready`` and ``act_grant`` are forced low then
       (Specification, Clocks, resets and scan).
     - ``link_ready`` checks at every ``ck`` reset of both benches
   * - R3-6
     - The response of an AHB transfer at the reset's edges was not given.
     - moderate
     - Every transfer performed from Y+2 gets ERROR, and a partition write
       whose effect falls in the partitions' reset is lost (Interface, Reset
       behaviour).
     - ``test=ck_reset`` (ERROR in reset, an access in the first cycle after
       the reset)
   * - R3-7
     - The age of the oldest candidate was not defined after an empty window
       or a drop.
     - minor
     - The age is 0 in the first cycle a candidate is the oldest, in every
       such case (Specification, Issue).
     - ``test=timing`` (hold-back part)
   * - R3-8
     - Age order alone lets an older ``WR`` wait without end while younger
       ``RD`` commands issue every ``tCCDS`` cycles and keep restarting
       ``tRTW``.
     - serious
     - Once the oldest candidate is 16 cycles old and eligible with a column
       command next, younger candidates' column commands are held back
       (Specification, Issue).
     - ``test=timing`` (hold-back part)
   * - R3-9
     - The claim that at most one refresh task starts in any ``REFI / 8``
       cycles did not hold for the spread refresh phases.
     - minor
     - The spread was measured and not taken (run 016), so the claim is
       gone.
     - run 016
   * - R3-10
     - The column goal's stream was defined by bank group only, so a mixed
       read and write stream could be reordered into the same group twice.
     - minor
     - The goal is measured on a read-only stream whose bank group changes
       from each micro-op to the next (Specification, Latency and
       throughput).
     - ``test=single_pc``
   * - R3-11
     - The window's bound was not stated as a sentence verification could
       use, the sizes predated the change, and the maintenance text was
       long.
     - editorial
     - ``|C| + |N| + r <= CANDIDATES + 2`` is stated, the freeze sizes are
       marked as before the change, and the task's next command is given in
       one sentence.
     - none needed
   * - R5-1
     - ``ICGx1`` drives the 25 fF macro clock pin with about 360 ps of slew at
       SS, so a buffer must follow it, and the gate and buffer add about
       35 ps between the leaf and the pin. The queue read-data paths into the
       window had +16.9 and +24.9 ps and would fail.
     - serious
     - The gate is trialled through the clock tree before any change, sized
       for the pin and set at the macro by the layout script, and the tree is
       balanced through the gates (Physical design, Clocking).
     - run 021 (read data +22.1 ps in the partition, +30.7 ps at the top, at
       the tree stage); the routed layouts and sign-off of run 022
   * - R5-2
     - Under the workload every link sends in every cycle, so the FIFO macros
       are read and written in every cycle and gating saves nothing at the
       top's FIFOs.
     - moderate
     - None needed. The power report shows no FIFO read or write in the whole
       top workload, since every word takes the FIFO's bypass, so their gates
       save their 47.3 mW of clock power.
     - run 020; the top's power at sign-off in run 022
   * - R5-3
     - A top run on the mixed trace still takes each partition at its
       workload power, so a busy figure would not show the drop where the
       current is highest.
     - moderate
     - The top's busy run takes each partition at the power of the
       partition's busiest run, and both drops are reported together.
     - busy-activity power and drop runs of run 022
   * - R5-4
     - Qualifying the macro gates' enable with ``scan_en`` low adds logic
       that no bench reaches, and breaks the rule that every gate takes
       ``scan_en`` as its test enable.
     - moderate
     - The macro gates take ``scan_en`` as their test enable (Specification,
       Clocks, resets and scan).
     - scan shift simulation and mutants of run 022
   * - R5-5
     - The queue's enables come from registers, so no superset enable is
       needed.
     - note
     - The gates take the exact enables.
     - run 021 (gate enables +87 ps setup and +109 ps hold in the partition)
   * - R5-6
     - The gate's enable and the macro's own enable are one signal, so a gate
       that stops gating (enable stuck at 1) changes no output, and no bench,
       proof or sign-off check would fail while the partition's saving is
       lost.
     - moderate
     - Assertions in ``nmci_rf64x64`` fail every run in which a port clock
       rises while scan is off and its enable is low. With the read gate's
       enable tied high, the partition's ``test=workload`` ran into 54,197
       such failures.
     - every bench run at both levels
   * - R5-7
     - The specification named the enables' registers wrongly (the window and
       staging counts are not the queue's) and left out the pointers and the
       FIFO's slot flags.
     - minor
     - The text names the units and the kinds of register.
     - none needed
   * - R5-8
     - "Each macro pin arrives where an ungated pin would" was stated as an
       equality, while run 021 measured moves of -44.7 to +18.2 ps.
     - minor
     - The chapters say "near", and the physical design chapter gives the
       measured arrivals.
     - runs 021 and 022
   * - R5-9
     - The trial patch held no new file, so it did not rebuild run 021.
     - minor
     - The patch was written again from the commits and applies to the
       release 1.0 sources.
     - run 021's patch, applied to commit ce80fae
   * - R5-10
     - Run 021 cited review row R5-5, which the table did not hold.
     - minor
     - Rows R5-1 to R5-5 are in this table.
     - none needed
   * - R5-11
     - The scan sentence said the macros are reset, which no reset does.
     - minor
     - The specification says that the ``ck`` reset clears the counts and
       pointers, so no word is read before it is written again.
     - none needed
   * - R5-12
     - The slew of ``ICGx1`` into the pin was given as about 330 ps; the
       RVT table at SS gives 357 ps.
     - note
     - About 360 ps, in the chapter, the script and run 021.
     - none needed
   * - R5-13
     - The physical design chapter still gave release 1.0's first macro
       arrivals at the top and said that the trees are all RVT.
     - note
     - Both are updated with the routed figures of run 022.
     - run 022
