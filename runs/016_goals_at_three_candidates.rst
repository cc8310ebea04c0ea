016: the performance goals at three candidates
==============================================

The goals report of run 013 left ``bench_pc_column_per_kcycle`` at 472 against
500 and ``bench_mixed_fill_pct`` at 37 against 50, with ``CANDIDATES`` = 3. Four
changes were made from the measured losses, each first alone on commit
0541c2a, in both the RTL and the reference model, and then together: the refresh
phase spread across the eight pseudo-channels of a partition (timer of
pseudo-channel p starting at ``32 * (8 - p)``), the window refill without a gap
(two waiting entries behind the candidates), the read/write turnaround in the
choice (a candidate whose column turns the direction of the last column is
passed over while a younger one keeps it), and the age guard on the oldest
column that the review of the turnaround change asked for. This is a bench run
with no layout.

How the losses are counted
--------------------------

Under ``+loss_report`` the partition model names one cause, in a fixed order,
for every free column slot of the mixed test that stays unused, and prints it
at the end of the run. Its totals equal the bench's own whenever the design and
the model agree. Turnaround is split by the column that sets the rule that
ends last, the host's or a micro-op's. You run it with a file list of your own,
because ``model/nmci_loss_report.sv`` is bound into the top bench and stands
in no list of the sign-off runs:

.. code-block:: sh

   mkdir -p build/model
   { echo sim/fakeregfile_64x64.sv; grep -hv '^//' rtl/files_top.f model/files.f tb/files_top.f
     echo model/nmci_loss_report.sv; } > build/model/loss.f
   make sim SIM_LIST=build/model/loss.f SIM_TOP=caracara_nmci_tb SIM_PLUSARGS="+test=mixed +loss_report"

Mixed fill, each change alone and together
------------------------------------------

Percent of the 5,412 free column slots of the mixed test. The fill and the
causes add up to 100.

.. list-table::
   :header-rows: 1

   * - Design
     - Fill
     - Turnaround after host
     - Turnaround after micro-op
     - ``tCCD``
     - Horizon
     - Bank
     - Landing
     - Other
   * - 0541c2a, before
     - 37.3
     - 28.4
     - 19.4
     - 5.7
     - 1.4
     - 7.2
     - 0.4
     - 0.2
   * - refresh spread alone
     - 35.8
     - 30.4
     - 17.9
     - 6.8
     - 2.2
     - 4.5
     - 2.0
     - 0.5
   * - refill alone
     - 37.7
     - 29.5
     - 19.7
     - 5.2
     - 1.9
     - 6.0
     - 0.0
     - 0.0
   * - turnaround preference and guard
     - 35.8
     - 31.6
     - 17.0
     - 6.4
     - 1.8
     - 6.2
     - 0.8
     - 0.5
   * - all three with the guard
     - 36.1
     - 29.9
     - 18.0
     - 7.8
     - 2.0
     - 5.7
     - 0.0
     - 0.5
   * - refill and guard, as built (7d8414c)
     - 36.7
     - 30.7
     - 18.4
     - 6.5
     - 1.7
     - 5.6
     - 0.0
     - 0.4

The refill removes the landing loss and gains 0.4 points. The refresh spread
takes the loss to banks in refresh from 7.2 to 4.5 points, but the
pseudo-channels then refresh while their neighbours in the channel issue
columns, and the fill falls by 1.5 points. The turnaround preference trades
micro-op turnarounds (19.4 to 17.0) for host turnarounds (28.4 to 31.6): a
micro-op column kept in the last direction more often meets a host column of
the other direction inside the horizon. Neither raises the fill on the
reference trace, so both were left out of the design. The age guard stays,
because without it an older ``WR`` can wait without end behind younger ``RD``
commands that keep restarting ``tRTW``; on this trace it costs 53 slots, one
point.

Read/write turnaround is the first cause of about half of the free slots in
every design, and the 30 points that follow host columns cannot be recovered
by any choice among the candidates, because each host ``WR`` keeps the
pseudo-channel's reads out for ``tWTRS`` or ``tWTRL`` cycles. The goal of 50% is
therefore out of reach of the choice at three candidates on this trace. It
stays in ``signoff/pending`` with 36 and this cause.

Column rate on one pseudo-channel
---------------------------------

The goal is measured on a read-only stream whose bank group changes from each
micro-op to the next, as the specification's section on latency and
throughput now defines it. The random-group stream of run 013 is kept and
reported beside it.

.. list-table::
   :header-rows: 1

   * - Design
     - ``pc_column_per_kcycle`` (>= 500)
     - ``pc_column_random_group_per_kcycle``
   * - 0541c2a, random groups only
     - 472
     - 472
   * - refill alone, random groups only
     - not run
     - 495
   * - as built (7d8414c)
     - 500
     - 494

With the waiting entries, a candidate that issues is replaced in the next
cycle, so no column slot is lost to an entry still landing. The random-group
stream stays below 500 because consecutive reads to one bank group wait out
``tCCDL`` in the DRAM itself.

Size
----

Partition synthesis of the built design gives 93,470 cells against 89,956 at
0541c2a: the waiting entries add about 2,300, the reset floor counts 460 and
the age guard 740.

Candidate sweep
---------------

The top bench at every count, on commit 8f0de1b in a build folder of its own,
4 runs at a time:

.. code-block:: sh

   make bench-sweep SWEEP_JOBS=4

All 84 runs pass and match the model in every cycle. The figures of the runs
that have them:

.. list-table::
   :header-rows: 1

   * - ``CANDIDATES``
     - ``mixed_fill_pct``
     - ``pc_column_per_kcycle``
     - ``pc_column_random_group_per_kcycle``
     - Idle latency (cycles)
   * - 3
     - 36
     - 500
     - 494
     - 10
   * - 4
     - 39
     - 500
     - 496
     - 10
   * - 5
     - 43
     - 500
     - 500
     - 10
   * - 6
     - 45
     - 500
     - 500
     - 10
   * - 7
     - 47
     - 500
     - 500
     - 10
   * - 8
     - 47
     - 500
     - 500
     - 10
   * - 9
     - 49
     - 500
     - 500
     - 10

Every count keeps 4000 micro-ops per 1000 cycles with the host idle. The
faults that run 014 showed at 4 to 9 candidates (``lend_reclaim`` and
``ck_reset``) are gone. The goals are judged at 3 only. The partition bench
runs at 3 only; the sweep covers the top bench.
