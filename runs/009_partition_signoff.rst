009: first whole sign-off run of the partition
==============================================

The whole sign-off of ``nmci_partition``, every check in every mode and corner,
on the routed partition of run 008 (commit 388c8a5 RTL), with the benches and
model of that time.

.. code-block:: sh

   signoff run signoff/nmci_partition.toml -j 3 --out build/signoff/part_whole1

It ran for about two hours beside other work on the machine. The timing
checks took 48 minutes, most of it in extracting the slow and fast parasitics.

Results
-------

.. code-block:: text

   PASS  lock, placement, design, size, structure, grid, crossings, lvs, macros
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners, rtl, equiv, bench (15 of 15), power, coverage, ir, routing, drc
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: act_grant[7]
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL 7 failed checks,
           after: ERROR cycle 0: pc 0 got back more credits than it gave
   FAIL  mutants      2 of 4 items passed
           fail pending/all: nothing fails under the pending row nmci_partition:mutants:all: remove the row
   ir/VDD  Percentage drop  : 0.56 %      ir/VSS  Percentage drop  : 0.55 %

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 007, partial checks)
     - This run
   * - Hold, worst of func and shift at SS, TT and FF
     - -10 ps (act_grant to token)
     - met
   * - Setup, every mode and corner
     - met
     - met
   * - Mutants caught, general draw
     - 70% (21 of 30)
     - 97% (29 of 30, one equivalent)
   * - Mutants caught, control draw
     - 65% (13 of 20)
     - 95% (19 of 20, two equivalent)
   * - IR drop, VDD and VSS
     - 0.55% (the flow's own, every strap a source)
     - 0.56% and 0.55% (limit 1.0%)

Diagnosis
---------

Slack, IR drop, DRC and LVS pass on the first whole run. Three items failed.

The grant input ``act_grant[7]`` drove an inverter directly: the placement's
port buffering put a buffer on 329 inputs but not on this one, which already
drove a synthesized inverter alone, and setup repair later joined another gate
to the port. Every port now keeps a buffer of its own through placement
and every repair, and the buffer's few picoseconds moved the grant budget by
10 ps (the top had 83 ps to spare on the loop).

Every gate-level run failed in cycle 0: a netlist started from random flops
returns credits before its synchronous reset has acted, and the bench counted
credits from cycle 0, where it compares the ports only from cycle 4. The
bench now counts them from cycle 4 too. No design change follows.

The mutant rows of the partition were left in the pending list after the bench
caught both draws, which sign-off fails; they are removed. The two surviving
mutants (the landing mask's ``accepting`` and the lend-start task decode) are
listed in the verification chapter.

Not judged: antenna (the kit has no rules). The gate-level runs, the electrical
check and the rest need a new whole run on the layout after these fixes, which
this record does not hold.
