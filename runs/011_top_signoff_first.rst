011: first whole sign-off run of the top
========================================

The whole sign-off of ``caracara_nmci`` on a routed top that came between
runs 008 and 010: the top's settings of run 010, on partition views written
from a partition laid out with those settings but from a netlist synthesized
on older budgets. No whole run of that partition stood at its default place,
so the top counted no partition current and its ``levels`` check could not
pass. It ran beside CI and other work.

.. code-block:: sh

   signoff run signoff/caracara_nmci.toml -j 2 --out build/signoff/top_whole1

Results
-------

.. code-block:: text

   PASS  lock, size, structure, grid, equiv, placement, routing, lvs, macros, parasitics, corners
   FAIL  design       13 of 14 items passed
           fail bench/runs: 16 runs (at most 12)
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 9561 crossings with no [[crossing]] entry: u_ahb_slave.request_address[9] (hclk) to u_top_regs.tokens[5] (ck), ...
   FAIL  electrical   11 of 13 items passed
           fail slew/shift/TT: 40 pins over; worst rebuffer1914/A 0.4603 ns (at most 0.32), u_partition3/credit_return[6] 0.4597 ns
   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.516 ns, scan_in[0] to u_partition0/scan_in[0]; 10 of 8634 endpoints miss
           fail output_setup/func/SS: -0.39975 ns, g_link[3].u_link_ingress.g_slot[0].word[29]$_DFFE_PP_/QN to scan_out[2]; 5 of 630 endpoints miss
           fail setup/shift/SS: -3.1138 ns, rst_n to u_reset_sync.u_sync.stage1$_DFF_P_/D; 2 of 8634 endpoints miss
   PASS  power        4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.2663 % (at most 2), 29.9 mV at g_link[1].u_link_ingress.u_fifo_low.u_macro (5.26, 133.104)
           fail drop/VSS: 3.8244 % (at most 2), 26.8 mV at g_link[1].u_link_ingress.u_fifo_high.u_macro (5.26, 103.104)

Diagnosis and fixes
-------------------

Every functional path between registers and every functional port but the
scan ports met setup and hold at every corner. The failures, by cause:

* The bench had 16 runs, and sign-off allows twelve: the four protocol runs
  are now folded into three existing runs (commit 5b311d8).
* The register handshake between ``hclk`` and ``ck`` had no ``[[crossing]]``
  entries. The toggles are now listed as synchronizers and the address, data
  and response as qualified by them; the crossings check then passes (6 of 6,
  ``--only crossings`` on the same layout).
* In shift mode the resets carried the 3 ns input budget of every port on top
  of their one-period maximum delay. They now take no input delay in shift
  mode, as in functional mode.
* In functional mode sign-off times ``scan_in`` and ``scan_out`` in one cycle
  against 30% of the period, while the flow gives them ten cycles, as in
  shift. The top's chains start and end at the east edge's scan ports and run
  to the partitions at the west, so these paths miss by up to 516 ps. The flow
  must time them as sign-off does (open).
* In shift mode 40 pins, among them the partitions' ``credit_return`` outputs,
  exceed the slew limit of 0.32 ns; functional mode passes on the same pins
  (open, not yet diagnosed).
* The static drop reaches 4.27% on VDD and 3.82% on VSS at the link column's
  FIFO macros, against 2.0%, with the bump array from x = 8 um and no
  partition current counted (the instances sum to 54.5 mW at the typical
  corner). Each FIFO macro counts its Liberty's 6 mW plus the 2 mW that the
  limits give it, and the eight macros stand in the 28 um link column at the
  west edge; a denser upper mesh over the column is the next step (open).

Not reached when this record was written: gate-level runs, DRC, mutants,
coverage and the project checks of the whole run. The layout of
run 010 has not had a whole top run.
