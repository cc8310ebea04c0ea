019: held micro-op writes, model run and trial of the write path
==================================================================

This is the fourth attempt at the mixed-trace fill goal (``mixed_fill_pct``,
36 against 50 at release 1.0). Runs 014 and 016 showed that no candidate
count in the accepted range and no choice among three candidates reaches it,
because read/write turnaround is the first cause of about half of the free
column slots. The plan for release 1.1 holds micro-op writes in a two-entry
buffer a pseudo-channel and issues them in write turns, so that they go out
inside the turnaround of host writes. Before any change to the specification
or the RTL, the policy was run in the reference model and the write path was
synthesized and placed on release 1.0. The reference trace stays under 50
with the policy, so the job ends here, as the plan's stop rule says.

The model run
-------------

The policy is an option of the partition model (commit 14acef7), off by
default, in which case the model is the release 1.0 model. With the option:

* A micro-op ``WR`` that lands goes to the pseudo-channel's write buffer of two
  entries, each with its landing order and age. With the buffer full it lands
  in the window and issues as in release 1.0. Reads keep the window of three
  candidates.
* Order is kept per bank across window and buffer by landing order. The
  buffer's oldest entry is the write candidate and is eligible only with no
  older window entry of its bank. A window entry is not eligible while an
  older buffer entry has its bank.
* Whether a cycle is a write turn is decided in the cycle before, from the
  state that cycle leaves. A turn starts on one of the enabled triggers: a host
  ``WR`` of the pseudo-channel in the delay line (``host``), a window entry
  behind a held write of its bank (``order``), a full buffer (``full``), the
  oldest write at the age bound (``age``), or no read candidate that could go
  (``idle``). It starts only when the write's row is open. A write that must
  first open or close its row takes the row slot first instead. In a turn the
  pseudo-channel's read columns wait until the write issues.
* The window's drop rules apply to every buffer entry in every cycle.

The top bench runs unchanged on the model alone. The file
``model/nmci_model_design.sv`` stands in for the design under the design's
name and ports, so the bench's trace reader, fill count and checks are those
of release 1.0. Its design-to-model compare is then trivial, but its DRAM rule
monitor and its per-bank scoreboard still check the command stream. The loss
report gains two causes for the held writes. ``write_turn`` is a read that was
legal but held back by a turn, and ``write_order`` is a window entry behind an
older held write of its bank. Both come last in the report's order of causes,
so their share is given as the share of lost slots in which they were present.

Order of the runs
~~~~~~~~~~~~~~~~~

1. The option off, on the reference trace (seed 1). It gives 36.7% and the loss
   breakdown of run 016 to the slot, so the model's measurement is that of the
   bench.
2. The option with every trigger and a bound of 64 on seeds 2 to 5, three
   times, before the model was committed. The first and the third run each
   found a fault of the model, which showed as micro-ops that never issued. A
   turn could start while the write waited for an older window read of its
   bank, which the turn then held back for good, and the turn decision's order
   check read a bank variable that an inner loop had changed. The second run
   showed turns that held reads back while the write's row was still being
   opened, so a turn now starts only once the row is open, and the write's
   ``ACT`` or ``PRE`` goes first instead. No setting was judged on these runs.
3. Sixteen settings on seeds 2 to 5 (table below): four trigger sets, each with
   bounds of 16, 32, 64 and 128 cycles.
4. Three narrower host reaches (4, 6 and 8 cycles ahead instead of the whole
   delay line) with the best set, on seeds 2 to 5.
5. Settings fixed: triggers ``host``, ``age`` and ``idle``, bound 64 cycles,
   host reach the whole delay line. Then one run of release 1.0 and of the
   policy on seeds 1 to 5, with the goal tests, on commit 14acef7. Seed 1 ran
   with the policy in this run only, and once more with the same command on
   commit 5b39099, which gave the same table to the digit.
6. A diagnostic without per-bank order on seeds 2 to 5 (commit 5b39099).

Tuning on seeds 2 to 5
~~~~~~~~~~~~~~~~~~~~~~

Mixed fill in percent, release 1.0 for comparison. Releases are summed over the
four seeds.

.. list-table::
   :header-rows: 1

   * - Triggers
     - Bound
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Mean
     - Releases host / order / full / age / idle
   * - release 1.0
     - 
     - 37.0
     - 37.2
     - 39.0
     - 34.8
     - 37.0
     - 
   * - all five
     - 16
     - 33.4
     - 34.9
     - 33.8
     - 33.3
     - 33.8
     - 149 / 471 / 247 / 391 / 2
   * - all five
     - 64
     - 33.7
     - 35.6
     - 34.0
     - 34.2
     - 34.4
     - 212 / 610 / 331 / 102 / 11
   * - all five
     - 128
     - 33.7
     - 34.1
     - 33.8
     - 34.2
     - 34.0
     - 222 / 621 / 337 / 62 / 12
   * - without ``order``
     - 64
     - 34.4
     - 36.4
     - 34.3
     - 35.0
     - 35.0
     - 308 / 0 / 583 / 320 / 49
   * - without ``full``
     - 128
     - 35.0
     - 36.0
     - 37.4
     - 33.5
     - 35.5
     - 242 / 849 / 0 / 72 / 19
   * - ``host``, ``age``, ``idle``
     - 32
     - 36.3
     - 37.7
     - 38.3
     - 35.4
     - 36.9
     - 293 / 0 / 0 / 789 / 93
   * - ``host``, ``age``, ``idle``
     - 64
     - 36.9
     - 38.6
     - 40.2
     - 36.4
     - 38.0
     - 382 / 0 / 0 / 492 / 232
   * - ``host``, ``age``, ``idle``
     - 128
     - 38.3
     - 37.4
     - 36.2
     - 36.9
     - 37.2
     - 425 / 0 / 0 / 316 / 309

The other eight settings of the grid (all five at 32, without ``order`` at 16,
32 and 128, without ``full`` at 16, 32 and 64, and ``host``, ``age`` and
``idle`` at 16) fall between 33.7 and 35.2. A release is named after the first
trigger that held, ``host`` first, so a turn that ``order`` or ``full`` starts
had no host write in the delay line and costs about five column slots. Every
set with either of them fills less than release 1.0. With only ``host``, ``age`` and ``idle`` a
write waits for a host write up to the bound. Narrowing the host reach to 4,
6 or 8 cycles gave 37.3, 37.5 and 37.9, below the whole delay line's 38.0.

Result on every seed
~~~~~~~~~~~~~~~~~~~~

The fixed settings against release 1.0. Loss causes are the first cause, in
points of the free column slots. The last two loss columns are the share of
lost slots in which the held-write causes were present.

.. list-table::
   :header-rows: 1

   * - Design, seed
     - Fill
     - Turnaround after host
     - Turnaround after micro-op
     - ``tCCD``
     - Bank
     - Horizon
     - Other causes
     - ``write_turn`` present
     - ``write_order`` present
     - Releases host / age / idle
     - Writes held / in window
   * - 1.0, 1 (reference)
     - 36.7
     - 30.7
     - 18.4
     - 6.5
     - 5.6
     - 1.7
     - 0.3
     - 
     - 
     - 
     - 
   * - policy, 1 (reference)
     - **37.7**
     - 21.0
     - 13.6
     - 15.0
     - 9.8
     - 2.5
     - 0.4
     - 5.5
     - 35.8
     - 117 / 118 / 65
     - 299 / 83
   * - 1.0, 2
     - 37.0
     - 30.6
     - 17.4
     - 6.6
     - 6.2
     - 1.8
     - 0.6
     - 
     - 
     - 
     - 
   * - policy, 2
     - 36.9
     - 20.9
     - 14.8
     - 15.1
     - 9.6
     - 2.3
     - 0.3
     - 6.0
     - 34.6
     - 102 / 135 / 61
     - 298 / 92
   * - 1.0, 3
     - 37.2
     - 29.1
     - 18.3
     - 7.7
     - 5.1
     - 1.9
     - 0.7
     - 
     - 
     - 
     - 
   * - policy, 3
     - 38.6
     - 16.7
     - 13.1
     - 17.2
     - 12.3
     - 1.5
     - 0.6
     - 5.1
     - 32.2
     - 91 / 108 / 61
     - 260 / 67
   * - 1.0, 4
     - 39.0
     - 28.1
     - 16.9
     - 8.3
     - 5.6
     - 1.8
     - 0.2
     - 
     - 
     - 
     - 
   * - policy, 4
     - 40.2
     - 19.2
     - 13.4
     - 15.5
     - 9.6
     - 1.7
     - 0.4
     - 6.4
     - 25.5
     - 99 / 135 / 59
     - 293 / 86
   * - 1.0, 5
     - 34.8
     - 33.2
     - 15.4
     - 6.9
     - 7.5
     - 1.6
     - 0.6
     - 
     - 
     - 
     - 
   * - policy, 5
     - 36.4
     - 19.5
     - 13.6
     - 15.6
     - 12.0
     - 2.1
     - 0.8
     - 5.1
     - 33.9
     - 90 / 114 / 51
     - 255 / 71

Every run's bench verdict is PASS, and so is each goal test's. The goal tests
play no trace, so each ran once a design. The other goals are the same for
both designs: 4000 micro-ops per 1000 cycles with the host
idle (``test=workload``), 500 columns per 1000 cycles on one pseudo-channel
(494 on random groups, ``test=single_pc``), an idle latency of 10 cycles
(``test=latency``) and a host latency of 12 cycles in every run. In the
workload test the policy held 1,817 writes in 1,820 turns, 234 released at
the bound and 1,586 with no read to issue.

Why the goal stays out of reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The policy does what the plan expected of it on turnaround. On the reference
trace the slots lost after host columns fall from 30.7 to 21.0 points and
after micro-op columns from 18.4 to 13.6. The gain is lost again in the
window. Each pseudo-channel's micro-ops go to the eight lent banks, so while a
write waits up to 64 cycles for a host write, about one read in eight behind
it is for its bank and must wait too, by per-bank order. Such a read holds one
of the three candidate places. A window entry is behind a held write in 35.8%
of the lost slots, and the losses to ``tCCD`` and to bank timing grow from 12.1
to 24.8 points, because the window is left with fewer candidates of other
groups and banks. Only 117 of the 300 turns on the reference trace found a
host write, and 183 went out at the bound or on an idle pseudo-channel at
about five slots each. A shorter bound hides fewer writes, and a longer one
blocks more reads (table above), so the fill peaks near 38 on every seed.

A diagnostic run without per-bank order (``+write_unordered``, which lets a
read pass an older write of its bank and is no legal design) gives 42.7, 39.8,
42.7 and 39.1 on seeds 2 to 5, 41.1 on average, with the fixed settings. Its
benches fail on micro-op order alone, as they must. So even with the order
cost taken away the policy stays far from 50, because only about 45% of the
writes find a host write within the bound.

The reference trace gives 37.7, one point above release 1.0 and 12.3 under
the goal. By the stop rule the settings are not tuned on it, the job ends
here, and the goal stays open in ``signoff/pending`` with this figure and
cause.

Trial of the write path on release 1.0
--------------------------------------

The write path was written into the pseudo-channel scheduler of release 1.0
(``runs/019_write_path_trial.patch``, which changes only
``rtl/nmci_pc_scheduler.sv``). Each pseudo-channel gets the two-entry buffer in
flops with ages, the relative-age bits between each buffer entry and each
window slot, the write candidate with its own next command, registered
readiness and legality cone, and the write turn as a register decided a cycle
ahead, which selects between the window's pick and the write candidate in a
final multiplexer. Drops apply to the buffer entries, and ``LEND_IDLE`` is held
low for a bank that a buffer entry has. The trial is for size and timing, so
some readiness is conservative (a write that lands starts unready, and a
command to a held write's bank leaves it unready for a cycle), and only the
head has readiness flops. Both netlists went through the same flow, seed 1 and
8 threads, to the placed stage before and after the flow's timing repair. The
loop figure is the worst path from one pseudo-channel's registers to the other
pseudo-channel's state in the same channel, which can only pass through the
slot arbiter's grant (``make report-loop-paths``). The placed trial after
repair is drawn in ``019_nmci_partition_trial_place.png``.

.. list-table::
   :header-rows: 1

   * - Placed partition, slow corner
     - Release 1.0 (e5dbb4d)
     - Trial
   * - Cells at synthesis (limit about 103,000)
     - 93,454
     - 99,621
   * - Registers
     - 13,698
     - 14,370
   * - Cell area at synthesis (um2)
     - 15,766
     - 16,543
   * - Utilization, placed before / after repair
     - 66% / 65%
     - 70% / 68%
   * - Worst setup slack, before repair (ps)
     - -99.6 (TNS -3,970)
     - -0.5 (TNS -0.5)
   * - Worst setup slack, after repair (ps)
     - +5.5
     - +23.2
   * - Issue loop through the grant, before repair (ps)
     - -37.8
     - +41.0
   * - Issue loop through the grant, after repair (ps)
     - +19.3
     - +28.4
   * - Hold at the fast corner, after repair (ps)
     - +2.4
     - +2.0

The cells leave out the 16 queue macros. The trial adds 6,167 cells, about 770
a pseudo-channel, and stays 3,379 under the limit. Its loop is well inside the
5% of the period (-45 ps) at both stages, so no other structure was tried. The
worst trial loop path after repair runs from a window entry of one
pseudo-channel through its legality, the pick and the write-candidate select
(479 ps) and the grant gates (556 ps) to the other pseudo-channel's spacing
counters (812 ps). Most stages are left out of the excerpt:

.. code-block:: text

   Startpoint: g_channel[2].u_scheduler.g_pc[1].u_pc_scheduler.entry[1]
   Endpoint:   g_channel[2].u_scheduler.g_pc[0].u_pc_scheduler.u_spacing.latest_wait[2]
        3    3.5   48.1   60.6   60.6 ^ ...g_pc[1].u_pc_scheduler.entry[1]/QN (SDFHx1_ASAP7_75t_SL)
        3    3.7   26.1   39.9  478.8 v _165024_/Y (OR3x2_ASAP7_75t_SL)
        4    5.7   45.8   26.1  504.9 ^ _167274_/Y (NAND2x1p5_ASAP7_75t_SL)
       17   13.0   33.0   18.7  556.2 v _167276_/Y (INVx4_ASAP7_75t_SL)
        1    0.6   19.3   29.6  811.6 ^ _185362_/Y (AO32x1_ASAP7_75t_L)
                                 28.4   slack (MET)

The grant arrives about 35 ps later than in release 1.0 and the update after
it is about 50 ps shorter. The comparison is one sample. The worst path of
release 1.0 before repair ends at a reclaim flush register that the trial does
not touch, yet it moved by 100 ps between the two netlists, and a layout seed
of 2 gave the same databases, so no seed spread could be measured. Before
placement the trial's landing path is longer (staging head to ``bank_open``),
though it closes once placed.

The trial's RTL ran the partition bench's twelve runs. ``lend_reclaim`` and
``registers`` pass. The other ten fail on the trace compare with the release
1.0 model, as they must once writes are scheduled differently, with no DRAM
rule and no micro-op order failure in any run. ``full_queue`` also fails its
check that a write leaves within its bound of becoming the oldest, which reads
the window and cannot see the buffer. Writing the trial found the same
deadlock as the model run (a turn holding back a read that the held write
waits for), and two more: the age guard holding columns behind a read that the
turn holds, and a held write that the horizon rule forbids starting a turn.
The trial's RTL is not kept in the design.

How to rerun
------------

The mixed trace, its generator and seed, and the top bench that measures
``mixed_fill_pct`` are those of release 1.0: ``git diff e5dbb4d --
tests/cases tb/caracara_nmci_tb.sv tb/nmci_tb_pkg.sv`` is empty at the commit
of this record.

The model run needs only the simulator. From commit 14acef7 or later, in a
checkout with the build folder made:

.. code-block:: sh

   # tuning on seeds 2 to 5, one setting a --setting
   python3 scripts/write_hold_study.py --out build/study/grid --seeds 2 3 4 5 --jobs 8 \
       --setting "t19_a64:+write_hold +write_age=64 +write_triggers=19"
   # the fixed settings and release 1.0 on every seed, with the goal tests
   python3 scripts/write_hold_study.py --out build/study/final --seeds 1 2 3 4 5 --goals --jobs 8 \
       --setting "1.0:" \
       --setting "policy:+write_hold +write_age=64 +write_triggers=19 +write_host_reach=10"

The trigger mask has ``host`` in bit 0, ``order`` in bit 1, ``full`` in bit 2,
``age`` in bit 3 and ``idle`` in bit 4. The script writes each seed's trace
with the repository's generator, runs each setting and seed in a folder of its
own and writes ``summary.tsv``. Each run takes about a second. The sixteen
runs of the last command took 3 s on 8 threads.

The trial needs a checkout whose ``rtl/`` is that of e5dbb4d, which holds for
this record's commit. Synthesis ran on 8 threads (``SYNTH_THREADS=8``; 4 gave
the same cells for release 1.0), layout on 8 threads with seed 1:

.. code-block:: sh

   git apply runs/019_write_path_trial.patch     # leave this out for release 1.0
   make kit
   make synth LEVEL=nmci_partition SYNTH_THREADS=8
   make layout LEVEL=nmci_partition LAYOUT_TO=place_repair_timing LAYOUT_THREADS=8
   make layout LEVEL=nmci_partition LAYOUT_TO=place LAYOUT_THREADS=8
   make report-paths LEVEL=nmci_partition LAYOUT_ODB=3_place
   make report-loop-paths LEVEL=nmci_partition LAYOUT_ODB=3_place
   make report-paths LEVEL=nmci_partition LAYOUT_ODB=3_6_place_repair_timing
   make report-loop-paths LEVEL=nmci_partition LAYOUT_ODB=3_6_place_repair_timing

These commands on a fresh clone of commit e1ee8c3 with the patch applied gave
the trial's cells and both loop figures again to the digit (3.9 minutes to
the repaired placement).

What was not run
----------------

* The policy is one reading of the plan in the model. Two choices are this
  run's own: a write that finds the buffer full lands in the window, and a turn
  starts only when the write's row is open. No RTL of the policy was
  simulated.
* The bench's compare of design and model is trivial here, since the model
  stands in for both. Scan is not modelled.
* No latency bound for a held write was set. The longest wait in the buffer
  on the reference trace was 465 cycles, most of it a refresh of the write's
  bank (``tRFC`` 220).
* Releases and waits are counted over the whole run, not only over the fill
  window.
* The trial was placed, not built with a clock tree or routed, and its
  RTL was not proved equal to anything. Its loop slack is one sample of the
  placer.
* No specification, review, protocol model, RTL, bench or layout change of
  release 1.1 followed, by the stop rule.
