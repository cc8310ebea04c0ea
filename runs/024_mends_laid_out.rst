024: RTL mends, measurements with the refresh walk, and full scan, laid out once
================================================================================

Both levels laid out again from synthesis, each stage by its make target on
one build folder: the partition on the RTL of commit aa0d2b9 and the top on
that of commit 249c886, which adds its scan chain of ``hclk`` flops. Then the project's checks and the whole sign-off run of
each level from a clean clone of main, ``-j 8``: the partition at commit
49af37d and the top at 88e3ca3. Release 1.1's gated macro clocks
are in both layouts. No ``signoff run --release`` was run. Pictures:
``024_nmci_partition_final.png`` and ``024_caracara_nmci_final.png``.

What changed since run 023
--------------------------

RTL, each with a bench phase that fails on the RTL before it and passes after:

* A micro-op whose ``RD`` or ``WR`` legality rule 4 forbids is dropped and
  counted (commit 50567fa). Before, clearing the ``LEND`` bit of one bank of a
  group that was lent whole left the queued writes to the rest of the group
  neither issued nor dropped: they held the window, the queue filled, the
  links stopped, and the reclaim's flush never completed. The partition
  bench's ``lend_reclaim`` run now reclaims bank 4 alone behind 150 queued
  writes a pseudo-channel to banks 5 to 7; on the old RTL ``LEND_IDLE`` was
  still 0 after 1,197 cycles and none of the 50 reads after it issued, and
  now it rises 240 cycles after the write (bound 298).
* A candidate dropped in a cycle no longer holds back the younger candidates
  of its bank in the next (commit 8acb203). Before the horizon-rule drop, a
  dropped candidate took those with it; the ``ownership`` run at
  ``CANDIDATES`` = 9 found the read left behind one cycle late.
* No pseudo-channel accepts micro-ops while ``UOP_FAW_SHARE`` is 0, since no
  micro-op could then open a bank (commit 50567fa). The ``registers`` run
  checks that every micro-op is dropped and counted then.
* The refresh timer loads 256, ``REFI``'s reset value, in reset (commit
  50567fa). It loaded the ``REFI`` register, which is reset at the same edge,
  so after a reset of one cycle the walk ran from the ``REFI`` of before the
  reset. The ``reset`` run programs ``REFI`` 40, resets across one edge and
  checks that every refresh falls on the walk from F+255; on the old RTL
  none did.
* A reclaim waits 12 cycles after a ``LEND`` bit rises, as a lend-start does
  (commit aa0d2b9). A bank lent and cleared at once sent its reclaim ``PRE``
  while a host command sampled before the lend was still in the delay line:
  on the old RTL, ``tRP`` toward a host ``ACT`` was broken and a host ``RD``
  reached the closed bank at each of offsets 1 to 4. Only the partition's own
  register port can make two ``LEND`` writes that close together. With the
  wait, legality rule 3 keeps exactly what the checker keeps, the rules
  between commands to different banks (commit 6abdb0e); the reference model
  had kept the same-bank rules too, which made the ``ownership`` run fail at
  ``CANDIDATES`` 5 and 7 after a host command that broke the contract.
* The top's 94 ``hclk`` flops form scan chain 16 of their own, from
  ``scan_in[16]`` to ``scan_out[16]`` (commits 734bcb3 to 249c886), so every
  flop of both levels is a scan flop.

All twelve partition runs pass at every ``CANDIDATES`` from 3 to 9, on copies
of the RTL and model of commit 49af37d, and so do the twelve top runs (``make
bench-sweep`` on commit 10362ce: 84 of 84 runs passed).

Measurements with the refresh walk running
------------------------------------------

The top bench's ``single_pc``, ``workload``, ``latency`` and ``mixed`` runs
now run at the reset ``REFI`` of 256 with all the banks lent, on traffic that
is not a fixed rotation (commit 37fbf0d). Three goals that read 500, 4000 and
10 now miss, and the fill is given at its worst phase:

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Figure
     - Goal
     - Before (run 018, eased)
     - Run 024, ``CANDIDATES`` 3 (at 9)
   * - ``pc_column_per_kcycle``
     - >= 500
     - 500 (``REFI`` 65535, one bank a group)
     - 140 (468); 381 with one bank a group
   * - ``idle_uops_per_kcycle``
     - >= 4000
     - 4000 (fixed rotation, FIFOs not yet full)
     - 3981 (3981)
   * - ``idle_pc_latency_cycles``
     - <= 16
     - 10 (``REFI`` 65535)
     - 31 (31)
   * - ``mixed_fill_pct``
     - >= 50
     - 36 (one phase of the walk)
     - 21.5 at the worst of 16 phases, 21.5 to 43.7 (42.7 to 51.8)

Fill at each phase of the walk, one ``REFI`` apart (``+mixed_phases``):

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Phase  0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
C3     36.7  33.1  29.1  24.2  22.9  23.0  21.5  26.0  28.2  31.8  34.8  39.6  41.0  43.7  42.9  39.8
C9     49.6  47.3  47.0  45.4  43.4  43.3  43.3  42.7  46.7  46.6  48.7  50.1  50.0  51.8  51.6  50.2
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The cause of the column rate, the latency and the fill's spread is one: every
``REFI`` cycles the walk closes a lent bank and keeps it from ``ACT`` for
``tRFC`` (220), its micro-ops keep their age order, and a younger micro-op of
the same bank is not eligible, so the window fills with the refreshed bank's
micro-ops; and no micro-op ``ACT`` is issued while the refresh is pending. The
idle throughput loses a cycle for good each time a head waits for a credit
once its link's FIFO is full. No RTL change was made for them; each goal is
listed in ``signoff/pending`` with its figure and cause. The top bench takes
about 59 s in sign-off's simulator against about 45 s before, above the 40 s
that its runs should take together.

Build and checks
----------------

Every step passed (seconds)::

    layout LEVEL=nmci_partition LAYOUT_TO=finish    about 2,200
    partition-views                                 82
    check-layout, check-floorplan, report-slvt, equiv-final, scan-shift of nmci_partition   34, 16, 17, 49, 11
    layout LEVEL=caracara_nmci LAYOUT_TO=finish (6 threads)   417
    check-floorplan, check-layout, report-slvt, equiv-final, scan-shift of caracara_nmci   2, 10, 2, 8, 22
    flat-timing, views, check-views, check-pins, four-state-all   33, 149, 18, 2, 5

Final timing in the flow and flat::

    check_layout: nmci_partition 6_final: 0 failed, 0 listed, 21 passed; setup WNS 6.6 ps TNS 0.0 ps at slow, hold WNS 18.8 ps at fast
    check_layout: caracara_nmci 6_final: 0 failed, 2 listed, 19 passed; setup WNS 21.0 ps TNS 0.0 ps at slow, hold WNS 21.6 ps at fast
    flat_timing: slow setup WNS 8.1 ps, TNS 0.0 ps; hold WNS 45.2 ps, TNS 0.0 ps
    flat_timing: fast setup WNS 225.2 ps, TNS 0.0 ps; hold WNS 21.6 ps, TNS 0.0 ps

Scan chains on the final netlists::

    scan_chains: each of the 8 chains of nmci_partition shifts on one clock
    scan_chains: nmci_partition chain 0 holds 1714 flops with 1714 inversions, clocked from its port ck
    scan_stitch: chain 16 holds 94 flops of clock hclk

Sign-off
--------

Partition, the whole run at commit 49af37d (4,804 s at ``-j 8``)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  sdc          20 of 20 items passed, 4784 s
    figures: synth_cells=93884 cell_area_um2=14559 power_mw=63.231 period_ns=0.909 setup_slack_ns=0.011538 hold_slack_ns=0.021676
    SIGNOFF PASS nmci_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its drop is 0.160% on VDD and 0.159% on VSS, at a queue macro of
pseudo-channel 3. Mutants: 30 of 30 and 18 of 20, the two survivors those of
run 023's draw (chapter Verification). Coverage: 99.7% of lines and branches;
the uncovered line is the saturation of ``DROPPED``. Setup is 4.3 ps lower
than in run 023 (+15.8 ps), hold 1.0 ps higher (+20.7 ps), and power 0.2 mW
higher (63.1 mW).

Top, the whole run at commit 88e3ca3, not finished when this record was
written, some 100 minutes in; every check that had finished passed::

    PASS  lock, placement, size, structure, design, grid, equiv, parasitics
    PASS  electrical, slack (36 of 36 items), corners, crossings, power, rtl, macros
    PASS  bench, coverage, gatesim, ir, lvs, routing
    PASS  mutants      2 of 2 items passed, 5008 s
    PASS  drc

Still running: sdc, constrained, exceptions, clocks, goals and levels.
Its timing reports give setup +21.3 ps (func, SS) and hold +21.3 ps (FF) over
both modes, and its drop is 1.21% on VDD and 1.15% on VSS (run 023: 0.811%
and 0.75%), with each partition at its run's 63.23 mW and the new
workload's random traffic over all 32 pseudo-channels. The mutant survivors
are the three of the verification chapter's table. The goals check will fail
on the four goals listed in ``signoff/pending``.
