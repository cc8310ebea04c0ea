014: the performance goals against the candidate count
========================================================

The two goals that the design misses, ``bench_pc_column_per_kcycle`` (472
against 500) and ``bench_mixed_fill_pct`` (37 against 50), were measured at
other values of ``CANDIDATES``, in a copy of commit 9d1d8b4 where only the
parameter's default changed, in the RTL of the partition, channel and
pseudo-channel schedulers and in both levels of the reference model. Each
value had its own run of the top's bench and goals, and a synthesis of the
partition. Nothing of this copy is committed.

.. code-block:: sh

   signoff run signoff/caracara_nmci.toml --only bench,goals -j 4 --out build/cand_C
   make synth LEVEL=nmci_partition

Results
-------

.. list-table::
   :header-rows: 1

   * - ``CANDIDATES``
     - Columns, one pseudo-channel (>= 500)
     - Mixed fill (>= 50%)
     - Partition cells
     - Cell area (um2)
     - Bench runs
   * - 3
     - 472
     - 37
     - 89,956
     - 15,206
     - all pass
   * - 4
     - 492
     - 40
     - 93,798
     - 15,674
     - ``lend_reclaim`` fails
   * - 5
     - 497
     - 45
     - 97,704
     - 16,146
     - ``lend_reclaim``, ``ck_reset`` fail
   * - 6
     - 500
     - 48
     - 101,267
     - 16,626
     - ``lend_reclaim``, ``ck_reset`` fail
   * - 8
     - 500
     - 51
     - 109,981
     - 17,623
     - ``lend_reclaim`` fails
   * - 9
     - 500
     - 52
     - 112,624
     - 17,986
     - ``lend_reclaim`` fails

Every value keeps the idle rate of 4000 micro-ops per 1000 cycles, the host
latency of 12 cycles and an idle latency of 10 cycles. Each candidate costs
about 4,000 partition cells, and every value stays under the limit of 136,000.
Both goals are met from 8 candidates on, the mixed fill with one or two points
to spare.

In the ``single_pc`` run the bench spreads reads over one bank of each bank
group, with no row misses. Over 1500 cycles at 3 candidates, 708 of the
ceiling of 750 column commands go out: 18 to 20 wait out ``tCCDL`` because
the window holds only entries of the bank group just read, and 41 to 44 wait
a cycle for an entry that is still landing from the queue. At 4 candidates
these fall to 4 to 7 and 10 to 12, at 5 to 1 and 5 to 7, and from 6 on the
window always holds a command for another bank group.

Bench failures away from 3 candidates
-------------------------------------

* ``lend_reclaim`` fails at every other value because its overlap case sizes
  the holder's load as 3 + 128 + 4 words, for a window of 3. With a larger
  window the word that must wait on link 2 is taken, and ``LEND_IDLE[5]``
  rises early. With the count made ``CANDIDATES`` + 128 + 4, the run passed
  at 4, 5, 6, 8 and 9, and the whole bench passed at 8. The bench must derive
  that count from the parameter before the value can change.
* ``ck_reset`` at 6 shows the known difference at the entry to a ``ck``
  reset: the RTL sends a micro-op ``ACT`` (pseudo-channel 16, bank 12) five
  cycles after ``rst_n`` falls, where the model sends nothing. The model
  gates each activate grant by the top's running state, while the RTL's
  activate budget gates grants only by the partitions' running state, so in
  the first cycle after the top's reset it can still grant one token. At 3
  candidates no ``ACT`` happens to leave in that cycle.
* ``ck_reset`` at 5 breaks ``tRFC`` on pseudo-channel 20, bank 0: random host
  traffic, which comes out differently at 5, sends a ``REFPB`` to that bank
  78 cycles before the reset, and the lend that follows the reset sends its
  ``REFPB`` 181 cycles later, against 220. The host contract's wait of 63
  cycles after a reset covers ``tRAS``, ``tRTP`` and ``tWR``, not a ``tRFC``
  from before it.

Not run: layout at any value other than 3. At 8 candidates the partition's
cell area at synthesis is 16% larger, so its outline, and the top's with it,
would have to grow to keep 62% utilization.
