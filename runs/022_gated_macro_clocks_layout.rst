022: layout and sign-off of the gated macro clocks
==================================================

``make signoff`` (``SIGNOFF_JOBS=8``) from a fresh checkout of commit a9ba8e3
with an empty build folder: both levels synthesized from the RTL with the gated
macro clocks, laid out to GDS with the hold trim after routing, checked, and
judged by the whole sign-off run of each level. Pictures:
``022_nmci_partition_final.png`` and ``022_caracara_nmci_final.png``.

Build and checks
----------------

Every build step, the views and their check, the pin check, the floorplan,
equivalence, SLVT and scan-shift checks of both levels, the partition's layout
check and the four-state runs passed. The top's layout check and flat timing
failed on one class of path, listed in ``signoff/pending`` as
``layout.caracara_nmci.setup`` and ``flat.slow.setup``:

::

    check_layout: FAIL setup slack -14.4 ps at slow, worst from scan_in[1] to u_partition0/scan_in[2]
    check_layout: caracara_nmci 6_final: 1 failed, 2 listed, 18 passed; setup WNS -14.4 ps TNS -17.3 ps at slow, hold WNS 15.7 ps at fast
    flat_timing: slow setup WNS -14.4 ps, TNS -17.3 ps; hold WNS 32.6 ps, TNS 0.0 ps
    flat_timing: fast setup WNS 192.9 ps, TNS 0.0 ps; hold WNS 15.7 ps, TNS 0.0 ps

The hold trim after routing (flow log of the route stage):

::

    nmci_partition: 289 of 1499 buffers on port paths are hold buffers with at least 40 ps of hold
    nmci_partition: hold padded again to 17.0 ps, under the routed worst of 17.8 ps
    nmci_partition: after the trim, setup 18.97 ps, hold 18.53 ps, no overflow, no violation
    caracara_nmci:  6400 of 8866 buffers on port paths are hold buffers with at least 35 ps of hold
    caracara_nmci:  hold padded again to 15.0 ps, under the routed worst of 15.3 ps
    caracara_nmci:  after the trim, setup -37.85 ps, hold 15.79 ps; -14.4 ps after the last repair

Sign-off
--------

::

    SIGNOFF FAIL nmci_partition (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
      fail hold/shift/TT: -0.003671 ns, act_grant[4] to g_channel[2].u_scheduler.g_pc[0].u_pc_scheduler.act_request$_SDFF_PP0_/D; 1 of 28141 endpoints
      fail hold/shift/FF: -0.008073 ns, act_grant[4] to g_channel[2].u_scheduler.g_pc[0].u_pc_scheduler.act_request$_SDFF_PP0_/D; 3 of 28141 endpoints
    SIGNOFF FAIL caracara_nmci (not signed off): 26 passed; failed: slack, levels; open: goals
      fail setup/func/SS: -0.008137 ns, scan_in[1] to u_partition0/scan_in[2]; 1 of 8650 endpoints
      fail levels: nmci_partition: build/signoff/nmci_partition/report.json says FAIL
      open goals: bench_mixed_fill_pct 36 (at least 50), listed

Every other check of both levels passed, mutants, coverage, benches, gate-level
runs, LVS, DRC, power and IR drop among them.

Against release 1.0
-------------------

Figures of release 1.0 are run 018 (commit e5dbb4d); those of 1.1 are this run
(commit a9ba8e3), from the sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition 1.0
     - Partition 022
     - Top 1.0
     - Top 022
   * - Power at the workload (mW)
     - 156.1
     - 63.1
     - 694.8
     - 274.8
   * - of it macros (mW; the top's includes the partitions)
     - 128.7
     - 36.7
     -
     - 269.3
   * - IR drop (% of VDD)
     -
     - 0.160
     - 2.010
     - 0.812
   * - Setup, func, slow (ps)
     - +15.7
     - +15.8
     - +24.1
     - -8.1
   * - Hold, worst mode, fast (ps)
     - +2.8
     - -8.1 (shift)
     - +19.2
     - +15.2
   * - Cells after synthesis
     - 93,454
     - 93,309
     -
     - 14,618
   * - Utilization (%)
     -
     - 69.6
     -
     - 74.1

The targets of this release, 85 mW for the partition and 420 mW for the top at
the workload, are met by these layouts: 63.1 and 274.8 mW. The top's 274.8 mW
counts each partition at the 63.08 mW of its own run.

What is open
------------

* Partition hold in shift mode, -8.1 ps at FF and -3.7 ps at TT on
  ``act_grant[4]`` into ``act_request``. The trim reads the flow's
  constraints, in which the port carries its functional input budget, and took
  out hold buffers that sign-off's shift mode, with no such budget, needs.
  The trim has to keep the hold that the shift mode's constraints ask for.
* Top setup at SS, -8.1 ps in sign-off and -14.4 ps in the flow, on the scan
  input into ``u_partition0``. The partition's scan inputs keep their hold
  buffer chains, which its slow view carries into the top's path; the trim did
  not take them out.
* Busy-activity power and IR drop (``signoff/nmci_partition_busy.toml`` and
  ``signoff/caracara_nmci_busy.toml``) were not run on these layouts, and the
  top's busy variant still holds a placeholder partition power.
* No release 1.1 was built.
