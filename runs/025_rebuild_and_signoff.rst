025: run 024 rebuilt, and the whole sign-off of both levels to the end
======================================================================

Run 024's top sign-off run had not finished. This run rebuilt both levels
from an empty build folder on a clean clone of commit 1004303, whose RTL,
constraints and flow are those of run 024 (the commits since 88e3ca3 change
documents only), and ran the whole sign-off of each level to its verdict.
Each stage ran by its make target: ``kit``, ``synth`` and ``layout
LAYOUT_TO=finish`` of the partition (8 threads, 2,504 s), ``layout-handoff``,
``partition-views``, then the top's synthesis and layout (6 threads, 420 s),
``layout-handoff`` and the project's checks. No ``signoff run --release`` was
run.

Both layouts repeat run 024 exactly. Every figure of the project's checks
below equals run 024's, and the routed pictures drawn from the new DEFs are
byte for byte ``024_nmci_partition_final.png`` and
``024_caracara_nmci_final.png``, so no new pictures are committed.

Project checks
--------------

Every step passed (seconds)::

    check-floorplan, check-layout, report-slvt, equiv-final, scan-shift of nmci_partition   25, 42, 24, 54, 14
    check-floorplan, check-layout, report-slvt, equiv-final, scan-shift of caracara_nmci    2, 9, 2, 10, 20
    flat-timing, views, check-views, check-pins, four-state-all                              36, 180, 19, 1, 5

.. code-block:: text

    check_layout: nmci_partition 6_final: 0 failed, 0 listed, 21 passed; setup WNS 6.6 ps TNS 0.0 ps at slow, hold WNS 18.8 ps at fast
    check_layout: caracara_nmci 6_final: 0 failed, 2 listed, 19 passed; setup WNS 21.0 ps TNS 0.0 ps at slow, hold WNS 21.6 ps at fast
    flat_timing: slow setup WNS 8.1 ps, TNS 0.0 ps; hold WNS 45.2 ps, TNS 0.0 ps
    flat_timing: fast setup WNS 225.2 ps, TNS 0.0 ps; hold WNS 21.6 ps, TNS 0.0 ps
    report_slvt: SLVT 12.9% of 111436 cells, cap 35.0%
    report_slvt: SLVT 27.9% of 27119 cells, cap 35.0%
    check_floorplan: listed miss utilization 25.6%, target 64% (62 to 70% at this stage) (signoff/pending floorplan.caracara_nmci.utilization)

The record of figures
---------------------

The partition's first whole run (``-j 8``, 4,859 s) passed every check but
``record``, which holds a whole run's main figures to ``runs/signoff.csv``
within 2%. That file still held release 1.0's figures, and the gated macro
clocks and the mends have moved two of them::

    FAIL  record       14 of 16 items passed, 0 s
            fail hold_slack_ns: 0.021676, recorded as 0.002786 (within 0.0182)
            fail power_mw: 63.231, recorded as 156.13 (within 3.12)
    SIGNOFF FAIL nmci_partition (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Run 024's partition run had reported ``record`` as not applicable. Every
other figure of this first run equals run 024's. Both levels were then run
whole again with ``--record``, which writes the run's figures to
``runs/signoff.csv`` in place of comparing them, so that the file now holds
main's figures; release 1.0's stay in run 018's record and in the file's
history. The top's run started first, because its constraint audit times
each of its 1,799 ports at the slow corner and takes over two hours. The
partition's second run started once the top's power and IR drop checks,
which count each partition at its own run's power, had passed. The two runs
shared the machine for about 80 minutes, at up to 34 GB.

Sign-off
--------

Partition, the second whole run (``-j 6``, 4,863 s, beside the top's)::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed, 3728 s
    PASS  sdc          20 of 20 items passed, 4863 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nmci_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal run 024's: setup +11.5 ps, hold +21.7 ps, 63.231 mW, drop
0.160% on VDD and 0.159% on VSS, 99.7% of lines and branches, mutants 30 of
30 and 17 of 20.

Top, the whole run (``-j 8``, 8,241 s)::

    PASS  lock, placement, size, structure, design, grid, equiv, parasitics
    PASS  electrical, slack (36 of 36 items), corners, crossings, rtl, macros
    PASS  coverage, bench, lvs, power, routing, ir, gatesim, mutants, drc
    PASS  clocks       16 of 16 items passed, 8239 s
    PASS  sdc          21 of 21 items passed, 8241 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail nmci_partition: build/signoff/nmci_partition/report.json says FAIL
    OPEN  goals        3 of 7 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL caracara_nmci (not signed off): 27 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``levels`` check took the partition's verdict when the top's run
started, while the partition's report still held the first run's FAIL on
``record``. The partition's second run had ended with SIGNOFF PASS twenty
minutes before the top's ``levels`` check printed. A run of that check alone
afterwards passes on the partition's passing run::

    signoff run signoff/caracara_nmci.toml --only levels --out build/signoff/caracara_nmci.levels
    PASS  levels       1 of 1 items passed, 13 s
    SIGNOFF PARTIAL caracara_nmci (not signed off): 1 passed; not run: ...

So every check of the top passes, or is open on the four goals that
``signoff/pending`` lists, but no single whole run of the top has yet given
that verdict. The next whole run of the top must start after the
partition's report says PASS; it takes about 2 h 20 min at ``-j 8``. The
goals check fails on ``bench_idle_uops_per_kcycle`` (3981),
``bench_pc_column_per_kcycle`` (140), ``bench_mixed_fill_pct`` (21) and
``bench_max_idle_pc_latency_cycles`` (31), each listed.

The top's figures: setup +21.3 ps (func, SS) and hold +21.3 ps (FF) over both
modes, drop 1.214% on VDD and 1.152% on VSS at a link FIFO macro, 308.9 mW at
the workload with each partition at 63.23 mW, 99.8% of lines and 98.1% of
branches, mutants 28 of 30 and 19 of 20, and the bench 80.6 s in sign-off's
simulator over all its runs. The constraint audit at the slow corner ran
from 18 to 137 minutes into the run.

Mutant survivors
----------------

The partition's control draw left three survivors, where run 024's report
counted two (18 of 20). Run 024's list of mutants was not kept, so whether
the third was then drawn and caught is not known::

    95,control,survived,,"rtl/nmci_maintenance.sv:227: 'task_kind == TASK_LEND_START' stuck at 1, in the logic of g_channel[2].u_scheduler.g_pc[0].u_pc_scheduler.u_maintenance.g_bank[9].state_next"
    102,control,survived,,"rtl/nmci_channel_scheduler.sv:113: ...reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of g_channel[3].u_scheduler.row_free"
    105,control,survived,,"rtl/nmci_maintenance.sv:139: ...reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of g_channel[2].u_scheduler.g_pc[0].u_pc_scheduler.u_maintenance.task_precharged"

Each is now a patch in ``tests/mutants``, checked by ``make mutant-proof``
in the equivalence check's reset mode (chapter Verification):

=======================================  ======================  ===========  ============
Patch                                    Module                  Outcome      Time
=======================================  ======================  ===========  ============
``lend_start_bank9`` (95)                ``nmci_maintenance``    proved       140 to 187 s
``task_precharged_unreset`` (105)        engine through a view   proved       7 to 9 s
``task_precharged_gated_read`` (105)     ``nmci_pc_scheduler``   proved       6 to 12 s
``row_free_unreset`` (102)               channel scheduler       no answer    864 s
``slots_unreset`` (102)                  channel scheduler       no answer    866 s
``lending_bank7_inverted`` (must fail)   ``nmci_maintenance``    difference   19 s
``task_running_unreset`` (must fail)     ``nmci_pc_scheduler``   difference   37 to 55 s
=======================================  ======================  ===========  ============

The proofs of 102 ran with a budget of 900 s, and the checker found no
relation between the registers of the two designs. Survivor 102 therefore
rests on the argument in the verification chapter's table. With either patch
of 102 in every channel, the twelve partition runs at ``CANDIDATES`` = 3, each
from zeroed registers and from three random power-up states in Verilator,
passed, and their logs equalled those of the original RTL. No bench was
changed for it.

The top's survivors are those of run 024: mutants 16, 21 and 107.

Not run
-------

No ``signoff run --release``, and no ``make mutant-proofs`` as a whole (each
patch was run on its own, above).
