Verification
============

caracara-nmci is verified by two self-checking testbenches written from the
chapters Specification and Interface: one for the top level ``caracara_nmci``
and one for a single ``nmci_partition``. Each runs the design beside its
reference model (``nmci_model_top`` or ``nmci_model_partition``) on the same
inputs and compares every output in every cycle. Checks that do not depend on
the model run beside that comparison: the host delay, an independent monitor
of the DRAM spacing rules, a micro-op scoreboard and the activate budget.

The sign-off command runs both benches in Verilator, once for each run listed
below, and reads the ``FIGURE`` lines that the top bench prints. A run passes
when its last line is ``BENCH PASS``. A failing run prints ``BENCH FAIL`` with
the number of failed checks and raises ``$error``. Runs that fail on the design
as it stands are listed in ``signoff/pending``.

Testbenches
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Bench
     - Files
     - Contents
   * - ``caracara_nmci_tb``
     - ``tb/files_top.f``
     - ``caracara_nmci`` as ``dut``, ``nmci_model_top``, the ``ck`` and
       ``hclk`` generators, both resets, an AHB-Lite master, four link
       drivers, the host command generator and the checks.
   * - ``nmci_partition_tb``
     - ``tb/files_partition.f``
     - ``nmci_partition`` as ``dut``, ``nmci_model_partition``, and the top's
       side played by the bench: lanes under credit, the activate arbiter
       with ``budget_expire``, the ``ingress_flushed`` reports and the
       register bus.

Both files lists hold the bench files only. You add the RTL list of the level
(``rtl/files_top.f`` or ``rtl/files_partition.f``), the macro model
``sim/fakeregfile_64x64.sv`` and the model list ``model/files.f``. The
package ``tb/nmci_tb_pkg.sv`` is shared by the two benches.

The ``ck`` period comes from the plusarg ``+period_ns=`` that sign-off appends
(0.909 ns when it is missing). ``hclk`` runs at 4.0 ns, offset from ``ck`` so
that the two clocks drift against each other. A run is chosen with
``+test=NAME`` and, where it draws random values, ``+seed=N``. Every run stops
at its watchdog (40,000 ``ck`` cycles at the top, 30,000 in the partition
bench).

To run one case by hand, build the bench and start it from the project root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module caracara_nmci_tb \
       sim/fakeregfile_64x64.sv $(grep -v '^//' rtl/files_top.f) \
       $(grep -v '^//' model/files.f) $(grep -v '^//' tb/files_top.f) -o sim
   obj_dir/sim +test=lend_reclaim +trace_pc=9

The clock gate wraps a kit cell, so a simulation outside sign-off also needs a
model of ``ICGx1_ASAP7_75t_R``. The plusarg ``+trace_pc=N`` prints every
command of pseudo-channel ``N`` on ``tsv_cmd``, with its origin, and every
register access the model performs, which is usually enough to locate a
disagreement.

Stimulus
--------

Host commands come from a generator that keeps every spacing rule between its
own commands and the host contract of the chapter Interface. It sends
``ACT``, ``PRE``, ``REFPB``, ``RD`` and ``WR`` to the banks it owns, and
``PREA``, ``REFAB``, ``MISC``, ``RDA``, ``WRA`` and reserved column opcodes
only to pseudo-channels that lend nothing. On a shared pseudo-channel it
issues at most ``4 - UOP_FAW_SHARE`` activates per ``tFAW`` and keeps rule 4:
a gap of ``tRP + tRREFD + 2`` cycles, from the programmed timing registers, in
which no host command of either pseudo-channel of the channel takes the row
slot, starting to owe one after ``REFI/2`` cycles. After a ``ck`` reset it waits
the longest of ``tRC``, ``tRFC``, ``tWR`` and ``tFAW`` from the cycle in which
``rst_n`` falls, keeps its ``tFAW`` share as it stood before the reset until
then, and sends ``PRE`` and ``REFPB`` to every bank that was owned before it
uses the bank again. A test can insert single commands, and marks those that
break the contract on purpose, so that the monitor does not judge them.

The software view follows the software sequence of the chapter Interface. A
bank is taken from the host before its ``LEND`` write starts, and given back
only after ``LEND_IDLE`` has been read as 1.

Each link driver takes words from its own buffer and drives ``link_valid``
with a programmable duty. Words carry row hits or misses, reads and writes,
and a column that encodes the link and a sequence number, so that every
issued column command names the micro-op it came from. The partition bench
sends the same entries on its lanes, never more than the credits allow, and
raises ``ingress_flushed`` for the pseudo-channels of a ``LEND`` write once
every entry queued before the write has left the lanes.

The AHB-Lite master performs single transfers and drives and samples at the
falling edge of ``hclk``. It checks that every ``ERROR`` response takes two
cycles.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - Model, top
     - ``tsv_cmd`` equals the model in every cycle from cycle 12 on,
       ``link_ready`` from cycle 4 on. Every AHB response equals the model's
       access report, in order: direction, address, ``ERROR`` or ``OKAY``
       and, for a read, the data.
   * - Model, partition
     - ``tsv_cmd`` from cycle 12 on, and ``credit_return``,
       ``pc_accepting``, ``act_request``, ``reg_response``, ``reg_error`` and
       ``reg_rdata`` from cycle 4 on, in every cycle.
   * - Host delay
     - Every host slot sent in cycle n stands unchanged on ``tsv_cmd`` in
       cycle n+12. A probe ``MISC`` command gives the figure
       ``host_latency_cycles``.
   * - DRAM rules
     - Every rule of the table in section Spacing rules, between every
       micro-op command and every other command on ``tsv_cmd``, with the
       timing registers in force when the micro-op was decided. The monitor
       also checks that a micro-op ``ACT`` has both halves and goes to a
       closed bank, that a micro-op ``RD``, ``WR`` or ``REFPB`` finds its bank
       in the right state, the ``tFAW`` share, and that while ``tCCDL`` or
       ``tWTRL`` is above 9 no micro-op column command goes to a partly lent
       bank group. Rules between two host commands are checked as well, as a
       check of the bench's own generator. The monitor keeps its history
       through a ``ck`` reset. A rule from a command that left by cycle F,
       the partitions' first cycle out of reset, holds for a later micro-op
       command with the longer of its values before and after the reset.
       After every ``ck`` reset no micro-op ``PRE`` may be decided before
       cycle F+63 and no micro-op ``ACT`` or ``REFPB`` before F+255 (the
       reset floor).
   * - Scoreboard
     - Every micro-op column command matches the oldest outstanding micro-op
       of its bank from one link, and every micro-op ``ACT`` opens the row of
       an outstanding one. Where no micro-op may be dropped, none is passed
       over and all have issued when the run drains. Micro-ops of a bank are
       forgotten when ``LEND_IDLE`` rises, so an old one that issues after a
       re-lend fails the run. Each lane posts only its own range of columns
       (16 per lane), so that a column tells the links apart.
   * - Activate budget
     - At the top, micro-op ``ACT`` first halves in the output cycles from
       phase 2 to phase ``PERIOD + 1`` never exceed ``TOKENS``. In the
       partition bench, every micro-op ``ACT`` is decided with a token held,
       and ``act_request`` never rises while a token is held or granted.
   * - Flow control
     - With Y the first edge that samples ``rst_n`` low, ``link_ready`` is low
       from cycle Y+2. After the reset it stays low up to cycle X+2 and a
       transfer is taken in cycle X+3. The crossbar credits of the partition
       bench never go above 4.
   * - Reset entry
     - From cycle Y+5 up to cycle F, ``tsv_cmd`` carries no micro-op command
       but the second half of an ``ACT`` decided in Y+3.
   * - Directed cases
     - A run with directed parts counts each case in the cycle it occurs,
       and prints an ``ERROR`` line for every case that it reached fewer
       times than planned.
   * - Registers
     - Reset values, read-back, refused writes and the effect of
       write-one-to-clear and write-clear registers are checked against the
       register map, independently of the model.
   * - Refresh interval
     - While a run watches a pseudo-channel, every lent bank is refreshed by
       the interleaver within ``17*REFI`` cycles of its previous refresh (the
       interval of ``16*REFI`` and one step of the pointer for the host's
       gap), and two refreshes of one bank lie at least ``15*REFI`` apart.

The scoreboard has three known limits, which no run fails on:

* When two links hold the same column for one bank, both at the head of
  their lane, a column command is matched to the lower link. Every bench part
  keeps its columns in its lane's range, so this can only happen when a part
  breaks that rule. The guard part of the partition ``full_queue`` run
  posts lane 0 entries with columns 16 to 63, which is safe only because it
  runs on a drained board with every skip reported.
* Where the RTL may drop entries (a contract error, a disabled
  pseudo-channel, entries for an unlent bank), the dropped entries stay on the
  board and are passed over later without a report, so in those runs a lost
  micro-op is not caught.
* Sign-off runs each part with one seed. The partition ``errors`` run once
  pushed, in its refresh part, columns outside their lanes' ranges; it
  passed with seed 1 and failed the scoreboard with 8 of 68 other seeds
  until the part took its columns from the lane sequences.

Runs
----

Top level (``caracara_nmci``)

.. list-table::
   :header-rows: 1
   :widths: 16 44 24 16

   * - Run
     - What it covers
     - Checks beyond the model
     - Figures
   * - ``workload``
     - Host idle, reset timing. All 32 pseudo-channels are lent whole and
       take row hits with 30% writes from all four links at full rate, to
       uniform random pseudo-channels and banks. The FIFOs are filled first,
       and the figure is counted over 40,000 cycles (``+workload_warm_up=N``,
       ``+workload_window=N``; ``+workload_miss=N`` moves N% of micro-ops
       to a new row). ``make idle-study`` runs it over many seeds. This run
       is also the power workload.
     - scoreboard, no micro-op lost
     - ``idle_uops_per_kcycle``
   * - ``mixed``
     - The reference mixed trace, played from ``tests/cases/mixed_trace.hex``,
       with trace cycle 0 in cycle F+2069, the start of the lowest fill over
       every cycle of one walk of the refresh pointer (``make mixed-study``).
       ``+mixed_start=N`` starts it in F+N; ``+mixed_phases`` plays 16
       starts one ``REFI`` apart from there, with a ``ck`` reset between
       them, and prints each fill, their range and the worst.
     - DRAM rules, scoreboard
     - ``mixed_fill_pct``
   * - ``single_pc``
     - Pseudo-channel 9 lends all 16 banks and takes row hits, reads only,
       at the reset timing with the refresh walk running. First all four
       links carry micro-ops to random banks over one walk of the refresh
       pointer. Then link 0 alone carries, over two walks (8,192 cycles), a
       stream whose bank group changes from each micro-op to the next and
       which takes each group's four banks in turn (``+banks_per_group=1``
       takes one).
     - scoreboard, a refresh in every step of the window
     - ``pc_column_random_group_per_kcycle``, ``pc_column_per_kcycle``
   * - ``latency``
     - One micro-op in turn to each of the 32 pseudo-channels, idle and with
       an empty FIFO, at the reset ``REFI``. Then, on pseudo-channel 25 with
       all 16 banks lent, one trial for each offset from 4 cycles before to
       19 after the pointer's move onto a bank opened 80 cycles before, each
       transferring one micro-op to a closed bank. In the phase-0 part, after the figure and a ``ck``
       reset, ``TOKENS`` is 1 and two requests are aimed so that one is
       granted in a phase-0 cycle.
     - latency 9 cycles for partitions 0 and 1, 10 for 2 and 3. Phase-0
       part: the two ``ACT`` first halves fall in different budget windows
     - ``idle_pc_latency_cycles``
   * - ``ck_reset``
     - Three resets of the ``ck`` domain alone in mid-traffic. Each is
       asserted so that a partition or timing access is performed in cycle
       Y-1, Y or Y+1 (a read of ``LEND``, a write of ``FAW_REFRESH`` and a
       read of it). An access during the reset, accesses performed in cycle
       X+1 and X+2, a transfer on every link in cycle X+3, configuration back
       to reset, a lend at once after the reset, and the host's recovery of
       the banks that were owned. The first reset ends with a ``LEND`` write
       of bank 4 of pseudo-channel 9 performed in X+2, and a host ``PRE`` of
       that bank is sampled in X+4.
       Before the traffic, in the floor part, ``tRFC`` is 250, above its
       reset value, a host ``REFPB`` to bank 6 of pseudo-channel 12 leaves
       78 cycles before a reset of 8 cycles, and the bank is lent as soon as
       the top runs. This is earlier than the software sequence allows, so
       that only the reset floor keeps ``tRFC``. After the traffic, in the
       entry part, four resets are aimed at the activate grant of a
       micro-op for a closed lent bank of pseudo-channel 10, transferred in
       cycle h on an idle link. Edge Y falls from h+5 to h+7, and host
       ``MISC`` commands on pseudo-channel 11 hold the ``ACT`` back by 0, 1
       or 2 decisions, so that a refused grant, a token held across the
       top's entry and ``ACT`` decisions in Y+2 and Y+3 all occur.
     - ``ERROR`` in reset, ``ERROR`` with read data 0 for the accesses
       from Y-1 to Y+1, ``link_ready`` timing, reset values.
       ``CONTRACT_ERROR`` of pseudo-channel 9 stays 0, because the write in
       X+2 waits for the partitions and takes effect in X+6. Floor part:
       the lend-start ``PRE`` decided in F+63 and its ``REFPB`` in F+255.
       Entry part: an ``ACT`` exactly when its grant (h+7) falls by Y+1 and
       its decision by Y+3, in the cycle the pipeline gives
     -
   * - ``timing``
     - Every pseudo-channel enabled, under two timing settings far from the
       reset values, each written while no bank is owned, and 40 tokens per
       period. First every field of ``SPACING`` and ``tRCD``, ``tRAS``,
       ``tRTP``, ``tRC``, ``tWR`` and ``tFAW`` at 1, ``tRP`` of 4, ``tRFC``
       of 5, ``UOP_FAW_SHARE`` of 3 and ``REFI`` of 32, with banks 0x0F0F of
       every pseudo-channel lent. Then ``tRAS`` of 40, ``tRC`` of 100,
       ``tRREFD`` of 5 and ``REFI`` of 32, with banks 0xF0F8 lent. The host
       works on every bank until its lend and on the others after it. The
       links first carry row misses and writes to every lent bank, then to
       two banks of each pseudo-channel, switching between two rows, at full
       rate in the first setting. Every bank of the first setting is
       reclaimed before the second is written. Before the two settings, in
       the activate part, ``tRC`` is 127 and ``tRAS``, ``tRP`` and ``tRFC``
       are short. The host opens bank 7 of pseudo-channel 29 and lends it at
       once, and a micro-op for the bank follows the lend.
     - scoreboard, no micro-op lost, ``LEND_IDLE``. Activate part: the
       micro-op ``ACT`` comes at most 4 cycles after ``tRC`` from the host's
       ``ACT`` has passed, and the lend-start ends at least 20 cycles before
     -
   * - ``contract``
     - Each host contract rule broken once (rule 1 with ``ACT``, ``RD`` and a
       reserved opcode, rule 2 with ``PREA``, ``REFAB`` and ``MISC``, rule 3
       with four activates), recovery by clearing ``STATUS``, crossbar drops
       for a disabled pseudo-channel, unlent banks and malformed words, and
       ``LINK_ERRORS`` saturation. The error on pseudo-channel 4 is held
       until the interleaver has refreshed one of its lent banks, for at
       most ``17*REFI`` cycles.
     - ``STATUS`` bits, links keep flowing, a refresh during the error
     -
   * - ``lend_reclaim``
     - Lend of a bank the host left open after a write, reclaim just after a
       refresh, reclaim with micro-ops queued behind a window that cannot
       issue, re-lend after ``LEND_IDLE``, ``LEND`` set again during a
       reclaim. Then four parts on other pseudo-channels. In the relend part,
       bank 5 is cleared and set again before ``LEND_IDLE`` rises, twice:
       with two micro-ops held in the queue behind a full window and no
       tokens, and with twelve posted while the clear is performed. In the
       overlap part, two ``LEND`` writes to one pseudo-channel, the second
       clearing bank 5, meet a bank-5 micro-op held on a link behind a full
       holder, placed 3, 2, 1 and 0 cycles before the clear. A holder takes
       ``CANDIDATES + 2 + 128 + 4`` entries, with ``CANDIDATES`` read from
       the model's parameter, and a full window takes ``CANDIDATES + 2``.
       In the landing part, with ``tRREFD`` of 1, an entry for closed bank 2
       of pseudo-channel 24 lands in the cycle of a lend-start ``REFPB`` to
       bank 8, while a token is held that a host ``ACT`` keeps bank 4 from
       using. In the race part, two holders with full queues each keep one
       word on a link, and a contract error drops the first in cycle R of
       the second ``LEND`` write to pseudo-channel 5, so that the flush
       record of the first write, which cleared bank 1, completes in that
       very cycle.
     - scoreboard, ``LEND_IDLE``, ``DROPPED``. Relend: no command to the
       bank after the clear, ``DROPPED`` and ``XBAR_DROPPED`` count every
       micro-op accepted before it, a later micro-op issues. Overlap:
       ``LEND_IDLE`` stays 0 while the word is held, no bank-5 command,
       exactly the late micro-ops dropped. Landing: the bank 2 micro-op
       issues. Race: the write is performed in the cycle the bench
       predicted, ``LEND_IDLE[1]`` stays 0 while the word on the other
       link is held. Cases: both relend rounds, a full holder in all four
       overlap attempts (its contract error drops exactly one word at the
       crossbar), a late word into the partition and one at the crossbar,
       the landing (entry lands at the end of h+6 in the cycle the
       ``REFPB`` is decided, ``ACT`` in the next decision) and the race
       (predicted cycle R, one word dropped at the crossbar per holder)
     -
   * - ``refresh``
     - ``REFI`` of 128. Pseudo-channel 2 lends bank group 3 while its host
       activates densely on the other groups. The host keeps the contract gap
       for ``18*REFI`` cycles, then leaves it out until ``REFRESH_OVERDUE``
       is set, then goes quiet. Pseudo-channel 17 is reclaimed before the gap
       is left out and lends nothing for the rest of the run. In the gap
       part, after every bank is given back, ``REFI`` is 64 and the host
       fills every row slot of two channels with ``PRE`` and commands to the
       other pseudo-channel, but for one gap of exactly ``tRP + tRREFD + 2``
       cycles per ``REFI``. Pseudo-channel 6 keeps ten lent banks open with
       micro-ops, pseudo-channel 10 lends four banks while lending and
       clearing four more twice per ``REFI``. In the corner part, ``REFI``
       of 1 first steps the pointer over banks 3 and 4 of pseudo-channel 12
       in consecutive cycles. Then, side by side: micro-op misses beside
       host activates in bank group 0 of pseudo-channel 10, with ``tRRDL``
       as the ``ck`` reset left it; reads queued during the lend-start of
       bank 2 of pseudo-channel 30, with ``tRFC`` of 5; a host ``REFPB``
       sent with a micro-op for another, closed bank (pseudo-channels 26
       and 7); and on pseudo-channel 16, two entries for bank 4, a miss and
       a hit, that land together while bank 0 is precharged.
     - refresh interval, ``REFRESH_OVERDUE`` clear after ``14*REFI``
       cycles without the gap and set within ``30*REFI``, no refresh with
       nothing lent. Gap part: ``REFRESH_OVERDUE`` stays 0, every lent bank
       refreshed once per ``16*REFI``, one gap per ``REFI``. Corner part:
       both banks of pseudo-channel 12 refreshed in every round of the
       pointer, no micro-op lost
     -
   * - ``full_queue``
     - A queue that cannot issue (no tokens) holds every link back, all
       four links on one empty pseudo-channel, reads and writes to one
       address in order. ``REFI`` is raised to 2048 so that the drains end
       in a bounded time.
     - no link transfer while full, scoreboard, no drop
     -
   * - ``registers``
     - Reset values of the top and timing registers and of every register
       of every third pseudo-channel, writes, refused writes (each timing
       field, ``PERIOD`` of 0, read-only registers), unmapped addresses,
       sizes other than a word, unaligned addresses, ``STATUS`` and counter
       clearing. Then four resets of the ``hclk`` domain alone, each at
       another point of a write and each followed by a transfer in the first
       cycle the slave runs, and one on an idle bus, followed by a ``BUDGET``
       write whose address phase is sampled at edge W+1.
     - register map, configuration kept through an ``hclk`` reset, no access
       without a transfer, ``HRDATA`` zero from an ``hclk`` reset until the
       next read, ``HREADYOUT`` high and ``HRESP`` OKAY in every ``hclk``
       cycle from Z+2 to W+1. The write at W+1 ends at once with OKAY and
       leaves ``BUDGET`` unchanged
     -
   * - ``random``
     - Seed 3: random timing within the register map (long ``tCCDL`` and
       ``tWTRL`` included), budget, lends, host traffic and its
       pseudo-channel-wide commands, link duty, malformed and unlent words,
       lends and reclaims during traffic.
     - DRAM rules, scoreboard
     -

Every top-level run also prints ``host_latency_cycles`` and ``cycles``.

Partition (``nmci_partition``)

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it covers
     - Checks beyond the model
   * - ``workload``
     - The partition's share of the top workload: one micro-op per cycle
       over its eight pseudo-channels. This run is the partition's power
       workload.
     - scoreboard, no micro-op lost
   * - ``random``
     - Seeds 1 and 2, as the top's random run, with random budget periods
       and grants withheld.
     - DRAM rules, tokens
   * - ``lend_reclaim``
     - As at the top, with the flush reports driven by the bench. Then a
       lend-start of bank 7 of pseudo-channel 6 while an ``ACT`` request of
       bank 0 waits for a withheld grant, and, with ``tCCDS`` and ``tCCDL``
       of 1, a lend-start of bank 4 of pseudo-channel 0 while ``RD``
       commands to bank 0 leave in every cycle. Then a partial reclaim: on
       pseudo-channels 2 and 3, lent whole, 150 writes each to banks 5 to 7
       are queued when bank 4 alone is reclaimed, and 50 reads to group 0
       follow. Last, for offsets 1 to 4, bank 3 of pseudo-channel 4 is lent
       and cleared at once while a host ``ACT``, or a host ``RD`` to the open
       bank, sampled before the lend is still in the delay line.
     - scoreboard, ``LEND_IDLE``. The request is back within four cycles of
       the ``REFPB``, and the lend-start ``PRE`` leaves in the cycle after
       an ``RD``. Partial reclaim: ``LEND_IDLE`` of bank 4 rises within
       ``tWR + 2 tRP + tRFC + 24`` (298) cycles of the write, every micro-op
       sent is issued or counted in ``DROPPED``, and the reads issue. Lend
       cleared at once: no DRAM rule between the reclaim's commands and the
       host's, no host ``RD`` reaching a bank the reclaim closed, no
       contract error
   * - ``refresh``
     - As at the top, with pseudo-channel 7 in place of 17.
     - refresh interval, ``REFRESH_OVERDUE``
   * - ``errors``
     - Contract rules 1 to 3, entries arriving for a pseudo-channel in error
       or disabled, entries for unlent banks. The error on pseudo-channel 4
       is held as at the top. In the refresh part, one micro-op opens each
       lent bank of pseudo-channel 1, and the first refresh ``PRE`` seen on
       ``tsv_cmd`` is answered by a host ``ACT`` of its bank that leaves
       ``tRP`` after it, in the first cycle in which the ``REFPB`` could
       leave. The ``ACT`` keeps every DRAM rule and breaks rule 1. Before
       the refresh part, with ``UOP_FAW_SHARE`` of 1, four host ``ACT``
       first halves are spread over exactly ``tFAW`` cycles on
       pseudo-channel 6 and over ``tFAW - 1`` on pseudo-channel 7.
     - ``STATUS``, ``DROPPED``, a refresh during the error. Refresh part:
       ``CONTRACT_ERROR``, the ``ACT`` between the task's ``PRE`` and its
       ``REFPB``, a second ``PRE`` between them, no ``REFPB`` into an open
       bank. Rule 3 at its edge: the spread seen on ``tsv_cmd``,
       ``CONTRACT_ERROR`` clear on pseudo-channel 6 and set on 7
   * - ``registers``
     - Every register of the partition over the register bus, refused and
       unmapped accesses. Then micro-ops to lent banks with ``UOP_FAW_SHARE``
       of 0, and again after a reclaim and a share of 1.
     - response two cycles after the request. Share of 0: ``pc_accepting``
       low and every micro-op counted in ``DROPPED``; share of 1: every
       micro-op issues
   * - ``full_queue``
     - Queue full with every credit taken, four lanes on one pseudo-channel,
       same-address order. First, in the guard part, with no refresh, a
       ``WR`` to a bank whose group is lent whole becomes the oldest
       candidate of pseudo-channel 6 behind six ``RD`` commands, and 60
       younger ``RD`` commands to open banks of the three other groups
       follow it, one every ``tCCDS`` cycles. Then the same with the
       ``WR``'s group lent in part, so that rule 4 forbids the ``WR`` while
       ``tWTRL`` is 12.
     - credits, scoreboard. Guard part: the ``WR`` leaves at most
       ``16 + tRTW + 4`` cycles after it became the oldest. With its group
       lent in part, all 60 younger ``RD`` commands issue, and the ``WR`` is
       dropped, since rule 4 forbids its column
   * - ``budget``
     - Four settings of tokens, period and withheld grants.
     - tokens
   * - ``reset``
     - Two partition resets in mid-traffic, a lend at once after each. In
       the last cycle of the second reset a ``CONTROL`` write of
       pseudo-channel 0 is requested. Then ``REFI`` of 40, a reset across
       exactly one ``ck`` edge, ``REFI`` of 200 and all banks of
       pseudo-channel 5 lent.
     - reset values, the reset floor, no answer to the write and
       ``CONTROL`` still 0. Every refresh of pseudo-channel 5 falls on the
       walk that starts at F+255
   * - ``ownership``
     - Every bank of every pseudo-channel reclaimed between its lend-start
       ``PRE`` and ``REFPB``, group reclaims behind full queues,
       pseudo-channels disabled under traffic, a host ``ACT`` that breaks
       rule 1 on every lent bank in turn, whatever task runs on it, and
       single lends and reclaims under host and micro-op traffic.
     - ``LEND_IDLE``, ``DROPPED``, scoreboard
   * - ``timing``
     - Five timing settings under traffic, a timed ``tRREFD`` drop between
       host row commands, and rule 3 with a micro-op share of 0.
     - scoreboard, no micro-op lost, ``STATUS``

Design review
-------------

Each serious finding of the design review is covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Runs
   * - ``ACT`` needs two row slots
     - ``random`` (channels 6 and 7 carry dense host row traffic), every run
       through the host delay check and the monitor's two-half check
   * - Bank-group timing
     - ``random`` (partly lent groups beside host traffic), ``single_pc``
   * - Per-bank order
     - ``full_queue`` (reads and writes to one address), scoreboard
   * - Lend of an open bank
     - ``lend_reclaim``, ``random``
   * - Credit per count
     - ``full_queue`` in both benches, partition credit check
   * - Stalled pseudo-channel not blocking links
     - ``contract``
   * - ``ck`` reset alone
     - ``ck_reset``, partition ``reset``
   * - Horizon and long same-group rules
     - ``random`` with ``tCCDL`` or ``tWTRL`` above 9 and a partly lent
       group on pseudo-channel 31, ``registers``
   * - Reclaim idle timing and window entries
     - ``lend_reclaim``
   * - Activate tokens per period
     - budget check in every top run, partition ``budget``
   * - Grants and tokens at the entry of a ``ck`` reset
     - entry part of ``ck_reset``, the reset-entry and ``link_ready`` checks
       at every ``ck`` reset
   * - Rules from commands before a ``ck`` reset
     - floor part of ``ck_reset``, partition ``reset``, the monitor's floor
       check at every reset of both benches
   * - ``REFPB`` after a host ``ACT`` that breaks rule 1
     - refresh part of partition ``errors``, partition ``ownership``
   * - Window with waiting entries
     - ``lend_reclaim`` (loads sized from ``CANDIDATES``), ``full_queue``,
       the candidate sweep
   * - ``tRC`` from a host ``ACT`` of a bank lent at once
     - activate part of ``timing``
   * - Column rate on one pseudo-channel
     - ``single_pc``
   * - Candidate count 3 to 9
     - the candidate sweep
   * - Column held back by younger columns of the other direction, and no
       hold-back behind a column that rule 4 forbids
     - guard part of partition ``full_queue``
   * - Partition bench
     - the partition runs above

The protocol model's findings F1 to F4, P2 and P3 (chapter Protocol check)
are covered by the relend, overlap and race parts of ``lend_reclaim``, the gap
part of ``refresh``, the phase-0 part of ``latency`` and the guard part of the
partition's ``full_queue``. The race part reaches the
exact race of F2, a pulse for an earlier write arriving in the cycle the later
write takes effect, because the bench predicts cycle R of a write and times
the contract error that drops the last word of the earlier record. One limit
remains. In the gap part of ``refresh`` the pseudo-channel with ten open banks
would also pass with gaps of 16 cycles, because the RTL sends the next
refresh's ``PRE`` in the same gap as the previous ``REFPB``, so only the
pseudo-channel that lends and reclaims in a loop is sharp there.

Four further cases have runs of their own: dense but legal host activates
against the refresh of lent banks (``refresh``), micro-ops queued before a
reclaim that must not run after a re-lend (``lend_reclaim``), the host's wait
of ``tRFC`` after a ``ck`` reset (``ck_reset``), and credits that count
staging slots with four links on one empty pseudo-channel (``full_queue``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Figure
     - Run
     - Measurement
   * - ``idle_uops_per_kcycle``
     - ``workload``
     - Link transfers per 1000 cycles over 40,000 cycles, after the link
       FIFOs are full and 1500 cycles of warm-up.
   * - ``pc_column_per_kcycle``
     - ``single_pc``
     - Micro-op column commands of pseudo-channel 9 per 1000 cycles over 1500
       cycles, after 400 cycles of warm-up, on the read stream whose bank
       group changes from each micro-op to the next.
   * - ``pc_column_random_group_per_kcycle``
     - ``single_pc``
     - The same over 1500 cycles after 600 cycles of warm-up, on reads to a
       random group from all four links. ``tCCDL`` bounds this stream in
       the DRAM itself, and it has no goal.
   * - ``mixed_fill_pct``
     - ``mixed``
     - Column slots of channels 0 to 3 that the host left empty and that
       carry a micro-op command, in percent of those left empty, over trace
       cycles 300 to 2000.
   * - ``idle_pc_latency_cycles``
     - ``latency``
     - The worst over all 32 pseudo-channels of the cycles from the link
       handshake to the first micro-op command of the pseudo-channel.
   * - ``host_latency_cycles``
     - every run
     - Cycles from a probe command on ``host_cmd`` to the same command on
       ``tsv_cmd``.

The goals for these figures are the specification's and stand in the
sign-off limits of the top level. ``pc_column_random_group_per_kcycle`` has no
goal and is reported beside ``pc_column_per_kcycle``.

Reference mixed trace
---------------------

``tests/cases/mixed_trace.hex`` is generated by
``tests/cases/make_mixed_trace.py`` (seed 1) and read with ``$readmemh``.
You regenerate it with:

.. code-block:: sh

   python3 tests/cases/make_mixed_trace.py --seed 1

The trace covers channels 0 to 3 for 2000 cycles. Every pseudo-channel of
these channels enables micro-ops and lends bank groups 2 and 3. The host works
on groups 0 and 1 with about one column command in eight cycles per channel
(80% reads) and open pages, keeps its own spacing rules and the contract, and
leaves the channel's row slot free for 20 of every 100 cycles. The links carry
1200 micro-ops each, row hits spread over the eight pseudo-channels and their
lent banks, 10% of them writes, more than the trace's 2000 cycles can take.
The bench stops after the last host command and drains what the links have
accepted.

Each line holds one 64-bit record, selected by its top four bits:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Kind
     - Fields
   * - 7
     - Header: window start in 47:32, window end in 31:16 (trace cycles), the
       measured channels in 15:0.
   * - 1
     - Register write before the trace: address in 43:32, data in 31:0.
   * - 3
     - Link word: link in 41:40, word bits 31:0 (the rest of the word is
       zero).
   * - 2
     - Host commands of one channel: trace cycle in 59:44, channel in 43:40,
       the 36-bit slot pair in 35:0, in cycle order.
   * - 0
     - End of the trace.

Policy studies on the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition model can also hold micro-op writes back in a two-entry buffer
per pseudo-channel and issue them in write turns, the policy that release 1.1
was to build (run 019). The option is off unless you give ``+write_hold``, so
every bench run of sign-off runs the model of release 1.0. ``+write_age=N``
sets the age bound, ``+write_triggers=MASK`` the triggers (``host`` in bit 0,
``order``, ``full``, ``age`` and ``idle`` above it), ``+write_report`` prints
the releases by trigger at the end, and ``+write_unordered`` drops per-bank
order, for a diagnostic only.

``scripts/write_hold_study.py`` runs the top bench unchanged on the model
alone, with ``model/nmci_model_design.sv`` standing in for the design, on the
reference trace or on traces of other generator seeds, each in a folder of its
own. The bench's compare of design and model is then trivial, but its monitor,
scoreboard and fill count work as usual:

.. code-block:: sh

   python3 scripts/write_hold_study.py --out build/study --seeds 2 3 4 5 --goals \
       --setting "1.0:" --setting "held:+write_hold +write_age=64 +write_triggers=19"

Scan shift and reset from X
---------------------------

Two checks run outside sign-off. The scan shift simulation proves that the
chains stitched in the layout shift, and that ``tsv_cmd`` stays empty while
they do. The four-state run proves that the design leaves reset with every
control output known, although the simulator starts every register as X. Both
are make targets that print their progress, and both fail when a netlist, a
file list or the simulator is missing.

Gate-level runs read the netlist with the kit's cell models and the macro model
``sim/fakeregfile_64x64.sv``, without delays. The kit models only the RVT
cells, so the LVT and SLVT cells are simulated with the RVT models under their
own names, which are written to ``build/sim_models/`` at run time. The clock
tree is part of the netlist, so a race between flops on different branches of
the tree would show as a failed chain.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

You run it on the final netlist of a level, or on any netlist you name:

.. code-block:: sh

   make scan-shift LEVEL=nmci_partition
   make scan-shift LEVEL=caracara_nmci
   make scan-shift LEVEL=caracara_nmci GATE_NETLIST=/path/top.v GATE_PARTITION_NETLIST=/path/partition.v

First ``scripts/scan_chains.py`` traces each chain from ``scan_in[k]`` to
``scan_out[k]`` through buffers and inverters, and at the top through the
chains of the partitions, whose own netlist is read for all four instances.
It prints the length and the number of inversions of every chain and writes
them to a table for the testbench. It fails on a chain that forks, loops,
breaks or ends on another port, and on a scan flop that is on no chain.
Before tracing, it walks each ``scan_in`` port's net through buffers,
inverters and assigns and fails if the port reaches any pin but a scan flop's
``SI`` or a partition's ``scan_in``. That is the proof behind the top's
constraint that gives paths from ``scan_in`` ten cycles in every mode: with
``scan_en`` at 0 every scan flop takes D, so no functional cycle captures a
scan input. It was seen to fail on a copy of the partition's final netlist
with a NAND2 on the ``scan_in[2]`` buffer's output, and on a copy of the top's
with a flop's D on ``scan_in[1]``, naming the pin each time (run 023). It warns
of a chain net with more than one driver. The chains are then compared flop by
flop with the stitching report ``scan_chains.txt`` in the flow's reports.

The testbench ``scan_shift_tb`` then runs both clocks at the shift rate of
100 MHz with both resets held low, raises ``scan_en`` and shifts into every
chain a lone 1 among zeros, a lone 0 among ones and 256 pseudo-random bits, 384
bits in all. The lone bits sit at another place in each chain's pattern, and
each chain has its own random seed, so that two chains of equal length that
were swapped cannot pass. Every bit must leave ``scan_out[k]`` exactly one
chain length after it entered, inverted when the chain has an odd number of
inversions. The scan flops have only an inverted output, so the inversion count
is at least the length. While ``scan_en`` is high, ``host_cmd`` carries random
commands, and ``tsv_cmd`` must carry only empty slots in every cycle, at the
top's port and at each partition's (design review item DR-15).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Variable
     - Use
   * - ``GATE_NETLIST``
     - The level's netlist, by default ``6_final.v`` in the flow's results
   * - ``GATE_PARTITION_NETLIST``
     - The partition's netlist, read at the top, by default the partition's
       ``6_final.v``
   * - ``SCAN_LISTING``
     - The stitching report, by default the level's ``scan_chains.txt``.
       Leave it empty for a netlist from another layout run.
   * - ``SIM_THREADS``
     - Threads of the simulator, 4

The run writes ``chains.txt``, ``chains.log`` and ``scan.log`` into
``build/scan/LEVEL/``. It passes when the log holds ``SCAN PASS``. A failed
chain is reported with the number of wrong bits and the first of them.

Four-state run
~~~~~~~~~~~~~~

You run it on the RTL of either level or on the partition's netlist:

.. code-block:: sh

   make four-state LEVEL=nmci_partition
   make four-state LEVEL=caracara_nmci
   make four-state LEVEL=nmci_partition FOUR_STATE_VIEW=netlist
   make four-state-all

The last target runs the first three in turn. The netlist view reads
``GATE_NETLIST`` as above, and also works at the top with
``GATE_PARTITION_NETLIST``.

The testbench ``four_state_tb`` holds ``rst_n`` and ``hresetn`` (or the
partition's ``reset_n``) low for 20 ``ck`` cycles with the host idle, so that
the delay line, which has no reset, is flushed, and then releases them. It
idles for 300 cycles, enables pseudo-channel 0, lends its bank group 0 and
reads ``LEND`` and ``LEND_IDLE`` back, waits 300 cycles for the lend-start
sequence, and sends 16 micro-ops to that group beside a host ``ACT`` and
``RD`` on the last channel. It then reads ``STATUS`` and ``DROPPED`` and
idles for 300 cycles more. The partition bench answers every ``act_request``
at once and expires the budget every 32 cycles.

Checks start at cycle X+8 at the top, four cycles after the partitions leave
reset, and in the partition four cycles after the first edge that samples
``reset_n`` high. The AHB outputs are checked from the fourth ``hclk`` cycle
after ``hresetn`` rises.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Output
     - Kind
     - Must be known
   * - ``tsv_cmd`` opcodes (bits 19:17 and 35:33 of each channel)
     - control
     - in every cycle
   * - ``tsv_cmd``, other bits
     - data
     - in every cycle, since an empty slot is all zeros and a command has
       every field defined
   * - ``link_ready``
     - control
     - in every cycle
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - control
     - in every ``hclk`` cycle
   * - ``ahb_hrdata``
     - data
     - at the end of every read with an OKAY response
   * - ``credit_return``, ``pc_accepting``, ``act_request``,
       ``reg_response``
     - control
     - in every cycle
   * - ``reg_error``
     - control
     - with every response
   * - ``reg_rdata``
     - data
     - with every read response
   * - ``scan_out``
     - test
     - low in every cycle, in the RTL only. In a netlist it is the last flop
       of a chain, which need not have a reset.

The log ``four_state.log`` in ``build/four_state/LEVEL_VIEW/`` ends with a
table of the samples and unknown samples of each output, and the run passes
when it holds ``FOUR-STATE PASS``.

Candidate sweep
---------------

The design and its model must match cycle for cycle at every ``CANDIDATES``
from 3 to 9, while sign-off runs the benches at the default of 3 only. You run
the top bench at every count, outside sign-off, with:

.. code-block:: sh

   make bench-sweep
   make bench-sweep SWEEP_VALUES="5 8"

For each count n the rule copies ``rtl/`` and ``model/`` into
``build/sweep/Cn/``, changes the default of every ``CANDIDATES`` parameter in
the copy, and runs every run of the bench section of
``designs/caracara_nmci.json`` in the simulator. The bench reads the count
from the model's parameter wherever it sizes a load, so its runs need no
change. Each log is ``build/sweep/Cn/RUN.log``, and the table
``build/sweep/summary.txt`` has one row for each count and run. The target
fails when a run fails.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``CANDIDATES``
     - The count of the copy.
   * - ``run``
     - The run, named after its plusargs (``random_seed3`` for
       ``+test=random +seed=3``).
   * - ``result``
     - ``pass`` or ``fail`` from the last line, ``crash`` for a log without
       one.
   * - ``model``
     - ``match``, or the number of cycles in which ``tsv_cmd``,
       ``link_ready`` or an AHB response differed from the model and the
       first such cycle.
   * - ``figures``
     - The ``FIGURE`` lines but ``host_latency_cycles``, and the reason of a
       failed run.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Variable
     - Default
     - Use
   * - ``SWEEP_VALUES``
     - 3 to 9
     - The counts to run
   * - ``SWEEP_JOBS``
     - 4
     - Runs at a time, each on one simulator thread
   * - ``SIM_SEED``
     - 1
     - The simulator's seed

Idle-throughput study
---------------------

The figure ``idle_uops_per_kcycle`` depends on the random stream: a backlog
that refreshes build in one pseudo-channel's queue holds its links for
thousands of cycles. ``make idle-study`` builds the top bench once on the RTL
and runs ``test=workload`` for every seed in ``IDLE_SEEDS`` (1 to 32), every
counting window in ``IDLE_WINDOWS`` (6,000, 20,000 and 40,000 cycles) and
every share of new rows in ``IDLE_MISSES`` (0 and 2%), ``IDLE_JOBS`` (12) at
a time. ``build/idle_study/summary.txt`` gives the lowest, median and highest
figure of each window and share, and the target fails when a run has no
passing verdict or no figure; the whole study takes about 20 minutes at 12
jobs. The bench's own run counts over 40,000 cycles, over which the figure of
one stream settles to within 0.8% of the others (run 026); the range that the study
gives is the one the specification's Latency and throughput section states.

Mixed-trace fill study
----------------------

The figure ``mixed_fill_pct`` depends on where the trace meets the refresh
walk: on which bank the pointer is at and on how far into ``REFI`` the trace
starts. ``make mixed-study`` builds the top bench once for each count in
``MIXED_CANDIDATES`` (3 and 9), on a copy of ``rtl/`` and ``model/`` as
``make bench-sweep`` does, and plays ``test=mixed`` with trace cycle 0 in
cycle F+start for ``MIXED_NUMBER`` starts ``MIXED_STRIDE`` apart from
``MIXED_FIRST`` (4096 from F+923 by default, every cycle of one walk), and
every ``MIXED_REPEAT``-th start (64) again one walk later, ``MIXED_JOBS``
(14) at a time. ``scripts/mixed_study.py`` writes
``build/mixed_study/summary.txt``: for each count the lowest, median and
highest fill, the lowest starts, the worst at each bank of the walk and in
each quarter of ``REFI``, and whether each repeated start gives the same
slots as one walk earlier; ``build/mixed_study/fills.tsv`` has a row for each
run. The target fails when a run has no passing verdict or no fill line for
its own start. The whole study takes about two hours and 15 minutes at 14
jobs (run 027). The bench's ``mixed`` run starts the trace in F+2069, the
start with the lowest fill at ``CANDIDATES`` = 3, and the range that the
study gives is the one the specification's Latency and throughput section
states.

Mutants and coverage
--------------------

The sign-off command plants mutants in the RTL and runs every bench run on
each. A mutant that no run catches gets a better run, unless no legal input
sequence lets it change an output. The table gives the catch of the latest
draw at each level, on the RTL as it stands.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Level
     - General draw
     - Control draw
     - Survivors
   * - ``nmci_partition``
     - 30 of 30
     - 17 of 20
     - three control mutants, two proved equivalent and one argued
   * - ``caracara_nmci``
     - 28 of 30
     - 19 of 20
     - two general mutants and one control mutant, all equivalent

Partition
~~~~~~~~~

The runs as they stood left four survivors of the latest draw. Two are now
caught by two parts at the end of ``lend_reclaim``, which add 1,757 cycles to
that run, 1.8% of the cycles of all partition runs. The other two are
equivalent.

The first part answers a mutant that inverts the case match of ``LENDING`` in
the state that bank 7 of pseudo-channel 6 would take if the running task
ended. The maintenance engine then still reports a lend-start to come in the
cycle after bank 7's own ``REFPB``, and the ``ACT`` request that should rise
in the next cycle stays low for one cycle. This shows only when bank 7 is the
last bank of its pseudo-channel to start while an ``ACT`` request waits. The
part lends bank 0 of pseudo-channel 6, withholds every grant so that a
micro-op for bank 0 keeps requesting, and then lends bank 7. The comparison
of ``act_request`` with the model catches the missing cycle.

The second part answers a mutant that holds bit 2 of the last candidate's
bank at 1 on pseudo-channel 0. A maintenance task checks, in its first cycle,
whether the candidate command of the cycle before went to its own bank, so
that its ``PRE`` cannot follow an ``RD`` within ``tRTP``. Under the mutant an
``RD`` to bank 0 counts as one to bank 4 and holds back the lend-start
``PRE`` of bank 4 for as long as ``RD`` commands to bank 0 leave in every
cycle. With the reset spacings a bank group takes a column command only
every ``tCCDL`` cycles, so the part writes ``tCCDS`` and ``tCCDL`` of 1 while
nothing is lent, waits the 256 cycles of the software sequence, and lends
bank 4 while 160 row hits to bank 0 leave. Each part fails its run when its
case was not reached. The request must be back within four cycles of the
``REFPB``, and the ``PRE`` must leave in the cycle after an ``RD`` with more
``RD`` commands still queued. On a copy of the RTL with either mutation made
by hand, ``lend_reclaim`` fails and every other run passes.

The other survivors are control mutants. Two of them, in the maintenance
engine, are proved equivalent with the equivalence check, and the third, the
slot flags of a channel scheduler without their reset, rests on an argument.
Each mutation is a patch in ``tests/mutants``, and ``make mutant-proof
MUTANT=NAME`` applies it to a copy of the RTL, synthesizes the mutated module
alone and checks it against the original RTL in the check's reset mode. That
mode starts every register free, holds ``reset_n`` low for one cycle and then
leaves every input free, so later resets are covered too. Only a proof
passes: a difference, no answer within the budget (1,200 s by default) or a
job that cannot run fails. Two patches that must show a difference, the bank
7 mutant above and ``task_running`` without its reset, are part of ``make
mutant-proofs``, which holds every patch to the outcome it names, so the
set-up does not pass by construction. The table of equivalent survivors
below lists the survivors of both levels.

The partition's whole run in run 025, on the RTL and bench of run 024, left
three control survivors, where run 024's report counted two (18 of 20). Run
024's list of mutants was not kept, so whether the third was then drawn and
caught is not known.

Every partition run ends with a sweep that reads the timing registers,
``LEND``, ``LEND_IDLE``, ``CONTROL``, ``STATUS`` and ``DROPPED`` of every
pseudo-channel, compares them with the model, then clears ``STATUS`` and
``DROPPED`` and reads them again. The runs ``ownership`` and ``timing``
were added for the mutants.

A second draw (seed 2) caught 28 of 30 and 20 of 20. Its two survivors, the
queue macro's write clock inverted and ``none_open`` stuck at 1, are
equivalent in zero-delay simulation and unreachable without a broken
contract, respectively.

Top level
~~~~~~~~~

At the top the benches catch 28 of the 30 general mutants and 19 of the 20
control mutants. The run ``timing``, the ``HRDATA`` check after each ``hclk``
reset and the full queue on pseudo-channel 25 were added for the top's
mutants, and later the landing and race parts of ``lend_reclaim`` and the
corner part of ``refresh``. Most of the mutants that these parts catch sit in
one bank or pseudo-channel of one partition copy and show only under a narrow
coincidence there, which each part sets up on that bank: a refresh step that
finds the maintenance engine busy, a ``REFPB`` closely followed by an ``ACT``,
an entry that lands while the pseudo-channel issues a command, ``tRRDL`` after
a ``ck`` reset in partition 1, and the flush race of F2. The top bench already
holds the twelve runs that sign-off allows, so the parts extend existing runs.
They add 1,951 cycles, 1.9% of the cycles of all runs. The landing and race
parts rest on fixed pipeline latencies, and the overlap and race parts on the
number of entries a pseudo-channel holds. Each part therefore counts its case
when it occurs, from what the bench sees at the ports, and the run fails when
a case was not reached.

The activate part of ``timing`` was added for the control mutant in which a
host ``ACT`` of bank 7 of pseudo-channel 29 does not load the bank's ``tRC``
count. It shows only when the bank is lent right after that ``ACT`` and a
micro-op ``ACT`` follows the lend-start within ``tRC``, which needs a ``tRC``
longer than ``tRAS``, the ``LEND`` write, the 12-cycle wait, ``tRP`` and
``tRFC`` together. With the floor and entry parts of ``ck_reset`` and the
goal stream of ``single_pc``, the new parts add about 5,600 cycles, 5.5% of
the cycles of all runs.

The three survivors of the top's draw are equivalent. One was proved as in
the partition, and the other two rest on the reasons in the table.

Equivalent survivors
~~~~~~~~~~~~~~~~~~~~

Pseudo-channels are numbered within their partition in the partition's draw
and across the top in the top's draw. The partition's proofs ran again on
the RTL of run 025 (``make mutant-proof``).

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Survivor
     - Shown by
     - Reason
   * - Partition: ``task_kind == TASK_LEND_START`` stuck at 1 in the next
       state of bank 9, pseudo-channel 4 (patch ``lend_start_bank9``)
     - proof on ``nmci_maintenance``, 140 to 190 s
     - The term is read only while the bank is ``LENDING``, and a
       ``LENDING`` bank carries no task but its own lend-start. A refresh
       task starts only on a ``LENT`` bank, and a reclaim ends at its own
       ``REFPB`` before the bank may leave ``RECLAIMING``.
   * - Partition: ``task_precharged`` without its reset, pseudo-channel 4
       (patch ``task_precharged_unreset``)
     - two proofs, under 15 s each
     - The flag is read only while a task runs. A task is picked only in a
       cycle out of reset, and the pick clears the flag, so a value kept
       through a reset is never read. The flag is an output of
       ``nmci_maintenance``, so the mutant is proved on that module through
       a view that shows the flag only while a task runs
       (``tests/mutants/maintenance_view.sv``), and ``nmci_pc_scheduler``
       is proved equal to a copy that reads the flag only while a task runs
       (``task_precharged_gated_read``). That every reader in the mutated
       scheduler is gated so is read from the RTL, not proved.
   * - Partition: ``row_free``, ``second_row_free`` and ``column_free`` of
       the channel scheduler of channel 3 without their reset (patches
       ``row_free_unreset`` and ``slots_unreset``)
     - argument; the proof on ``nmci_channel_scheduler`` gave no answer
       within 900 s
     - The flags are read only in the pseudo-channel schedulers' gates of
       the column, ``PRE`` and ``ACT`` slots, which reach a command only
       through a candidate of a lent bank, and in the maintenance slot, which
       needs a running task. In the first cycle after any reset no bank is
       lent and no task runs, and from the next cycle both designs load the
       flags from the same delay line. With the mutation in every channel,
       the twelve partition runs at ``CANDIDATES`` = 3, each from zeroed and
       from three random power-up states, gave logs equal to those of the
       original RTL.
   * - Top: bit 18 of the input register of link 2 dropped on the path into
       output slot 0
     - proof on ``nmci_link_ingress``, under 1 s
     - Slot 0 is the first free slot exactly when it is not kept, so it
       takes the kept word or the first new word, never the input register
       as the second. Synthesis turns that path's select into the kept
       flag, which the outer select then overrides.
   * - Top: enable of the clock gate of lane 2's input register stuck at 1,
       partition 1
     - argument
     - The register then loads in every cycle. Its entry and pseudo-channel
       are read only through the pseudo-channel match, which needs the
       lane's valid bit of the cycle before, and in that cycle the register
       loads in both designs.
   * - Top: the compare that keeps the longer ``REFPB`` wait of the latest
       bank when a host ``REFAB`` leaves, inverted, pseudo-channel 2
     - argument, legal runs only
     - Every load of the wait is at most the ``tRREFD`` then in force, so
       the longer and the shorter value differ only when ``SPACING`` has
       lowered ``tRREFD`` within the nine cycles before the ``REFAB``. The
       shorter wait can only let a maintenance ``REFPB`` leave early, within
       nine cycles after the ``REFAB``, and that needs an owned bank. Rule 2,
       checked 11 cycles before the ``REFAB`` leaves, forbids it while a bank
       of the pseudo-channel is owned, so the ``LEND`` write would come
       within about twenty cycles of the ``SPACING`` write. The
       software sequence forbids that in either order, because it writes
       timing registers only while no bank is owned and waits 256 cycles
       after a timing write before the next ``LEND`` write.

You repeat a proof with ``make mutant-proof MUTANT=NAME``, and every patch
with ``make mutant-proofs``, which fails while the proof of the slot flags
gives no answer (chapter Team tools).

Coverage
~~~~~~~~

Line and branch coverage reaches the bar of 90% at both levels. The
partition leaves one line and one branch uncovered, the saturation of
``DROPPED`` at 65,535, which a run would need some 65,000 cycles to reach.
