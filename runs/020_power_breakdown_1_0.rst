020: power breakdown of release 1.0
===================================

This run builds nothing and runs no tool. It reads the power of release 1.0
(commit e5dbb4d) from the whole sign-off runs of run 018 (``make signoff``,
``build/signoff/LEVEL`` of that build, kept unchanged) and splits it by group, by
unit and by macro with the new ``scripts/power_breakdown.py``. The figures
are the power tool's at the typical corner (TT, mode ``func``) on each
level's workload run: the partition bench ``test=workload`` (3,484 cycles, one
micro-op a cycle over the eight pseudo-channels, 3,171 ns) and the top bench
``test=workload`` (5,706 cycles, 4,000 micro-ops per 1,000 cycles with the
host idle, 5,193 ns). ``ck`` toggles 2.1978e9 times a second in both (0.91 ns
in the benches). The script reads ``report.json``, ``power/instances.tsv``,
``power/macro*.lib`` and ``activity/activity.tcl``, and for the top also the
partition's folder beside it:

.. code-block:: sh

   S=build/signoff          # of the release 1.0 build
   python3 scripts/power_breakdown.py $S/nmci_partition     # add --rst for list-tables
   python3 scripts/power_breakdown.py $S/caracara_nmci      # reads $S/nmci_partition too
   python3 scripts/power_breakdown.py NEW_FOLDER $S/caracara_nmci   # a later release beside 1.0

It fails on a missing file, a line it cannot parse or a total more than 0.5%
away from ``power_mw``. Both totals add up to the digit: 156.13 mW and
694.75 mW, ``macro_power_mw`` 128.68 and 688.87 mW, and the internal,
switching and leakage sums and the tool's own clock, sequential and
combinational groups agree too. The ``.release`` folders give the same figures.

How the macro power is split
----------------------------

``power/macro0.lib`` (``fakeregfile_64x64``) charges ``rclk`` and ``wclk``
1.345 pJ on every edge, rise and fall, flat over slew and with no ``when``
condition, so each clock pin costs 1.345 pJ x 2.1978e9 = 2.956 mW whatever
the enables: 5.912 mW a macro (5.92 mW at exactly 1.1 GHz, the plan's figure).
Every other input charges 0.013 pJ a toggle (``wdata_in`` under
``!wen_in`` and ``wen_in`` alike), and ``rdata_out`` nothing. The script
takes the clock pins' part from the Liberty at each pin's toggle rate; the
rest of the macro's internal power, with the switching of its output nets,
is access. In the partition that rest (0.025 mW over 16 macros; none at the
top) equals the Liberty's ``ren_in`` and ``wen_in`` groups alone: the tool did not count the bus pins'
groups, which the Liberty puts at 0.157 mW (partition) and 0.204 mW (top's
own macros) at the measured activity. On top of the Liberty figure the drop
check adds 2 mW to each macro (``power.macro_mw``), which ``power_mw``
includes.

By group
--------

Clock tree: ``ICG*`` cells and instances named ``clkbuf*`` (the script prints
the rule); registers: ``DFF*``, ``SDF*`` and latch cells; logic: the rest.

=======================  ============  =====  =============  ======================  =====
Group                    Partition mW  %      Top own mW     Top with partitions mW  %
=======================  ============  =====  =============  ======================  =====
Macro clock pins                94.59   60.6          47.30                  425.67   61.3
Macro access                     0.03    0.0           0.00                    0.11    0.0
Macro leakage                    2.06    1.3           1.03                    9.28    1.3
IR allowance, 2 mW each         32.00   20.5          16.00                  144.00   20.7
Clock tree                       8.80    5.6           2.24                   37.42    5.4
Registers                       16.76   10.7           2.10                   69.13   10.0
Logic                            1.90    1.2           1.55                    9.14    1.3
Partitions, 4 x 156.13                               624.54
Total                          156.13  100.0         694.75                  694.75  100.0
=======================  ============  =====  =============  ======================  =====

Leakage is 2.20 mW in the partition, 94% of it the macros'. Of the standard
cells' 0.134 mW, SLVT cells (7.7% of cells) leak 0.103 mW, LVT 0.020 and RVT
0.012 mW; at the top 0.116 of 0.123 mW is SLVT.

By unit
-------

=============================================  ======  ==============================  ======
Partition unit                                 mW      Top unit                        mW
=============================================  ======  ==============================  ======
``g_pc[*].u_queue`` (16 macros, 128.68)        129.66  ``u_partition0..3``             624.54
``g_channel[*]``                                13.05  ``g_link[*].u_link_ingress``     65.42
``clkbuf*`` (clock tree buffers)                 8.70  ``clkbuf*``                       2.00
``u_delay_line``                                 2.33  repair buffers                    0.98
``_N_`` (cells without a hierarchical name)      1.33  ``_N_``                           0.54
repair buffers (``rebuffer``, ``hold``, ...)     0.52  ``u_crossbar``                    0.53
``g_pc[*]`` rest (staging, flush)                0.29  ``u_lane_pipe``                   0.26
``u_regs``                                       0.12  ``u_ingress_fence``               0.21
``u_lane_input``                                 0.09  registers, AHB (three units)      0.17
ports and other                                  0.04  budget, ports and other           0.12
=============================================  ======  ==============================  ======

The FIFO macros of ``g_link[*].u_link_ingress`` are 64.33 mW of its 65.42 mW,
with the IR allowance.

Macro reads and writes
----------------------

Share of cycles with a read and with a write, from the duty of ``ren_in`` and
``wen_in``. The even and odd macros of a pseudo-channel have the same duty,
and so do reads and writes. Every clock pin toggles 2.1978e9 times a second.

=============  ====  ====  ====  ====  ====  ====  ====  ===========  ================
Queue          pc 0  pc 1  pc 2  pc 3  pc 4  pc 5  pc 6  pc 7         Top FIFOs (8)
=============  ====  ====  ====  ====  ====  ====  ====  ===========  ================
Read, write %  2.67  1.32  2.01  3.59  1.52  3.53  4.28  3.07, 3.04   0.00, 0.00
=============  ====  ====  ====  ====  ====  ====  ====  ===========  ================

Gating estimate
---------------

An estimate, not a sign-off figure: each macro clock pin toggles only in the
share of cycles its port's enable is high, nothing else changes, and the top
is 4 x the gated partition + its own cells + its FIFO macros gated.

==========  ==========  ==========================  ====================
Level       Signed off  Each clock pin gated        Write clocks only
==========  ==========  ==========================  ====================
Partition   156.13      64.14 (-92.00, -58.9%)      110.14 (-46.00)
Top         694.75      279.47 (-415.28, -59.8%)    487.11 (-207.64)
==========  ==========  ==========================  ====================

What the figures show and leave out
-----------------------------------

The macro clock pins are 61% of the power at both levels, because the
Liberty charges each edge whether or not the port is used, and the ports are
used in 1.3 to 4.3% of cycles (2.7% on average). Each pseudo-channel takes an
entry in about 11% of cycles, and a write cycle stores at most one entry in
each macro of the pair, so at least half of the entries take the queue's
bypass to staging. The top's FIFO macros see no read and no write in the whole
workload, since every link word takes the bypass of ``nmci_link_ingress``,
yet their clocks cost 47.30 mW; the low halves' ``wdata_in`` pins still
follow the link input. A fifth of ``power_mw`` (32 mW and 144 mW) is the drop check's 2 mW a
macro, an allowance and no modelled power; it stays in the gated estimates,
where it is half of the top's 279 mW.

Left out or not measured: the macro figure rests on the macro's single typical
Liberty view (flat tables, no energy for a read or a write), so it is an
estimate, as the sign-off report notes; the bus pins' internal power, which
the tool did not count (0.16 and 0.20 mW); glitch power, since the activity
comes from a run without cell delays; other corners. The top counts each
partition at the partition run's 156.13 mW, from the partition bench's
traffic, not from what the top's workload sends each partition (about one
micro-op a cycle in both, but not the same stream). The 77,891 partition
cells without a hierarchical name (1.33 mW) could not be given to a unit. The
gating estimate leaves out the gates' own power (the partition's 57 clock
gates draw 1.7 uW each at this workload, so roughly 0.05 mW for 32 more), the
timing of the enables and any energy a real register file spends per access.
