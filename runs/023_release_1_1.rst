023: gated macro clocks, both levels' slack closed, partition one budget entry short
====================================================================================

``make signoff`` (``SIGNOFF_JOBS=8``) from a fresh checkout of commit e7d727f
with an empty build folder. Both levels' slack now passes at sign-off, but the
partition's whole run failed its ``sdc`` check on the budget that this run's
fix gave ``act_grant`` in scan shift, which the partition's sign-off
configuration did not yet allow; commit ed30820 adds that entry, and its
``--only sdc`` run is described below. No ``signoff run --release`` was run,
so release 1.1 is not built. The busy-activity runs (``--only power,ir``) are
described below with the layouts that they read. Pictures:
``023_nmci_partition_final.png`` (the partition of this build) and
``023_caracara_nmci_final.png`` (the top of this build).

What changed since run 022
--------------------------

Run 022 missed one slack item at each level. Both were read on the routed
databases of a working build of the same commits before the release build.

* Partition, hold in shift mode, -8.1 ps at FF on ``act_grant[4]``. The
  functional constraints give ``act_grant`` a minimum input delay of 30 ps (the
  grant leaves the top's arbiter register through its grant logic), the shift
  constraints gave it 0, and the hold trim after routing reads the flow's
  functional constraints. A first fix had the routed repair and the trim read
  the shift mode's 0: the flow then read hold at -11.5 ps before repair, and
  padding it took the issue loop's setup from +19.0 to +5.5 ps and still left
  hold at +1.3 ps, since the grant input shares its register with the issue
  loop, as the physical design chapter found for the functional mode in
  run 007. That fix was dropped. The grant comes from the same register in
  scan shift, so the shift constraints now give ``act_grant`` the same 30 ps
  minimum (commit 9890a23); the top's timing on the partition's views checks
  the real grant path in both modes. The partition's layout is unchanged from
  run 022, figure for figure, and sign-off now passes its shift-mode hold at
  +20.7 ps (FF).
* Top, setup at SS, -8.1 ps on ``scan_in[1]`` into ``u_partition0``. The path
  runs 510 um from the east-edge scan port to the westmost partition's chain
  head through nine BUFx12f repeaters (267 ps at SS), and the partition's slow
  view asks 45.6 ps of setup at the pin, because the trim re-padded its scan
  inputs' hold with HB4xp67 and HB2xp67 delay cells (182 ps at SS for 63 ps at
  FF). Only scan shift captures a scan input: each ``scan_in`` port reaches
  nothing but scan data inputs, and ``scan_en`` is 0 in functional mode. The
  top's constraints now give the paths from ``scan_in`` ten cycles in every
  mode, with their hold check at the launching edge (commit 785edf4), and the
  scan chain trace of ``make scan-shift`` proves the structure on every final
  netlist (commit b4db614). The trace was seen to fail on two bad inputs: a
  copy of the partition's netlist with a NAND2 on the ``scan_in[2]`` buffer's
  output, and of the top's with a flop's D on ``scan_in[1]``. The rows
  ``layout.caracara_nmci.setup`` and ``flat.slow.setup`` left
  ``signoff/pending``.
* The hold trim's re-padding margin stops at 0 (commit ece1ba0); it follows
  the routed worst hold down, which a miss would have taken below 0. Neither
  level's margin was below 17 ps in this run, so the layouts do not depend on
  it.

Build and checks
----------------

Every build step and every project check passed (times in seconds, from
``build/signoff_build``; the partition's layout took 2,046 s, the top's 281)::

    build_layout_LEVEL=nmci_partition_LAYOUT_TO=finish passed in 2046 s
    build_partition-views_LEVEL=nmci_partition_LAYOUT_ODB=6_final passed in 78 s
    build_layout_LEVEL=caracara_nmci_LAYOUT_TO=finish passed in 281 s
    views passed in 135 s
    check_views passed in 16 s
    check_pins passed in 2 s
    floorplan, layout, slvt, equiv and scan of nmci_partition passed (13, 30, 15, 42 and 8 s)
    floorplan, layout, slvt, equiv and scan of caracara_nmci passed (2, 8, 1, 7 and 13 s)
    flat_timing passed in 25 s
    four_state passed in 4 s

The scan chain trace of both levels now also proves its scan inputs::

    scan_chains: each of the 8 scan inputs of nmci_partition reaches only scan data inputs
    scan_chains: each of the 16 scan inputs of caracara_nmci reaches only scan data inputs

The hold trim after routing (flow log of the route stage)::

    nmci_partition: 289 of 1499 buffers on port paths are hold buffers with at least 40 ps of hold
    nmci_partition: after the trim, setup 18.97 ps, hold 18.53 ps, no overflow, no violation
    caracara_nmci:  routed setup +7.6 ps, hold +8.7 ps; +32.6 / +19.1 ps after two rounds of repair
    caracara_nmci:  5244 of 7445 buffers on port paths are hold buffers with at least 35 ps of hold
    caracara_nmci:  after the trim, setup 29.39 ps, hold 19.91 ps, no overflow, no violation

Final timing in the flow and flat::

    check_layout: nmci_partition 6_final: 0 failed, 0 listed, 21 passed; setup WNS 14.3 ps TNS 0.0 ps at slow, hold WNS 20.9 ps at fast
    check_layout: caracara_nmci 6_final: 0 failed, 2 listed, 19 passed; setup WNS 33.9 ps TNS 0.0 ps at slow, hold WNS 19.9 ps at fast
    flat_timing: slow setup WNS 29.1 ps, TNS 0.0 ps; hold WNS 46.2 ps, TNS 0.0 ps
    flat_timing: fast setup WNS 208.7 ps, TNS 0.0 ps; hold WNS 19.9 ps, TNS 0.0 ps

Sign-off
--------

Partition, the whole run (4,989 s at ``-j 8``)::

    FAIL  sdc          19 of 20 items passed, 4989 s
          fail input_delay/shift: act_grant[0], act_grant[1], act_grant[2] and 5 more: [0.03, 3] ns against the mean clock arrival at SS (min at most 0, max at least 3)
    figures: synth_cells=93309 power_mw=63.076 period_ns=0.909 setup_slack_ns=0.015771 hold_slack_ns=0.020675
    SIGNOFF FAIL nmci_partition (not signed off): 27 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, slack among them: hold in shift mode is now +30.7,
+26.3 and +20.7 ps at SS, TT and FF (run 022: -8.1 ps at FF), and the worst
hold at FF is a queue path, not the grant. The ``sdc`` item is the project's
own budget for scan shift in ``signoff/nmci_partition.toml``, which gave every
port a minimum of 0; commit ed30820 gives ``act_grant`` an entry of its own in
shift, [0.030, 3.0] ns, as its functional entry has. With that entry, ``make early`` on the placed partition
passes sign-off's ``sdc`` check, 20 of 20 items, on the same constraints; an
``--only sdc`` run on the routed layout was started and had not finished when
this record was written, and no whole run has judged the entry yet.

Top, the whole run, stopped unfinished more than 80 minutes in, with bench, mutants, drc and
the constraint checks (sdc, constrained, exceptions, clocks) unfinished; its
``levels`` check would read the partition's FAIL::

    PASS  lock, placement, size, structure, design, grid, equiv, crossings, parasitics
    PASS  electrical   13 of 13 items passed, 423 s
    PASS  slack        36 of 36 items passed, 423 s
    PASS  corners, macros, power, rtl, coverage, routing, gatesim
    PASS  ir           2 of 2 items passed, 1826 s
    PASS  lvs          7 of 7 items passed, 2020 s

Its timing reports give setup +36.9 ps (func, SS) and hold +19.6 ps (FF) over
both modes; its drop is 0.811% on VDD and 0.75% on VSS.

Busy activity
-------------

The partition at its busiest bench run (``test=timing``) and the top at the
mixed trace with each partition at that power
(``signoff/*_busy.toml``, ``signoff run ... --only power,ir``):

=============================  ============  ==========  ==========
Run                            Power (mW)    VDD drop    VSS drop
=============================  ============  ==========  ==========
Partition, ``test=timing``           63.55      0.159%      0.158%
Top, ``test=mixed``                 281.45      0.818%      0.759%
=============================  ============  ==========  ==========

The two levels' drops add: 0.159% in the partition and 0.818% at the top,
0.977% of the 3% a rail, against 0.160% and 0.811% at the workload. The
partition's busy breakdown is 2.62 mW of macro clock pins, 7.61 of clock
tree, 16.70 of registers, 2.52 of logic, 32.00 of IR allowance and 2.09 of
macro access and leakage; its logic draws 0.55 mW more than at the workload,
where the rest is within 0.1 mW, since the clocks of registers and gates run
in every cycle either way. The top's variant counts each partition at
63.546 mW. The partition's layout of this run is byte for byte that of the
working build on which its busy run was taken (same ``final.def`` and final
netlist); the top's busy run read this run's top.

Against release 1.0
-------------------

Release 1.0 is run 018 (commit e5dbb4d) and its breakdown run 020; 1.1 is
this run, from the sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Partition 1.0
     - Partition 023
     - Top 1.0
     - Top 023
   * - Power at the workload (mW)
     - 156.1
     - 63.1
     - 694.8
     - 275.1
   * - of it macro clock pins (mW; the top's own)
     - 94.59
     - 2.60
     - 47.30
     - not broken down
   * - Power at the busy run (mW)
     - not on record
     - 63.5
     - not on record
     - 281.5
   * - IR drop at the workload, VDD (% and points to spare)
     - 0.557, 0.24
     - 0.160, 0.64
     - 2.010, 0.19
     - 0.811, 1.39
   * - Setup, func, slow, sign-off (ps)
     - +15.7
     - +15.8
     - +24.1
     - +36.9
   * - Hold, worst mode, fast, sign-off (ps)
     - +2.8 (shift)
     - +20.7
     - +19.2
     - +19.6
   * - Cells after synthesis
     - 93,454
     - 93,309
     - 14,648
     - 14,683
   * - SLVT share
     - 7.7%
     - 12.1%
     - 20.6%
     - 25.7%
   * - Utilization (routed, as ``make report-slvt`` measures)
     - 69.3%
     - 69.6%
     - 25.3% (floorplan check)
     - 29.7% (25.4% floorplan check)

The targets of this release, 85 mW for the partition and 420 mW for the top at
the workload, are met: 63.1 and 275.1 mW. The top's 275.1 mW (275.08) is from
an ``--only power`` run on this run's layouts, since its whole run was stopped
before its report was written; it counts each partition at the 63.076 mW of
the partition's whole run. ``scripts/power_breakdown.py`` breaks a top down
only from a whole run's report, which names the hardened levels, so the top's
groups of 1.1 are not broken down here.

Other power, by cause
---------------------

The partition's breakdown at the workload after the gating
(``python3 scripts/power_breakdown.py build/signoff/nmci_partition``), beside
release 1.0's of run 020:

=======================  ============  ============
Group                    1.0 (mW)      1.1 (mW)
=======================  ============  ============
Macro clock pins                94.59          2.60
Macro access                     0.03          0.03
Macro leakage                    2.06          2.06
IR allowance, 2 mW each         32.00         32.00
Clock tree                       8.80          7.63
Registers                       16.76         16.78
Logic                            1.90          1.97
Total                          156.13         63.08
=======================  ============  ============

Of the 63.08 mW, 32.00 mW is the limits' IR allowance, which the macros do
not draw, and 2.06 mW the macros' leakage, which no logic change reaches. The
largest group that the design sets is the registers: 16.61 of their 16.78 mW
is internal power, almost all of it the clock pins of 13,698 scan flops, 89
clock gates in all serving the units that have an enable. The causes that the
report shows, and why neither was changed in this release:

* The host delay line, ``u_delay_line``: 1,728 flops (12 stages of 144 bits)
  load every cycle without a valid, 2.52 mW at the busy run. Every stage is
  read every cycle by the four schedulers' host windows, and an empty slot is
  all zeros, so holding a stage on an empty slot would need a valid bit a slot
  and a mask on 1,584 stage outputs to keep the function; with host commands
  in most slots at the busy run, the saving would be under the 2.5 mW that the
  stages draw.
* The schedulers, ``g_channel[*]``: 12.87 mW for four channels at the busy
  run. The breakdown by unit goes no deeper than the channel, so which of
  their registers load without need was not measured.

Either change is an RTL change after freeze with new equivalence, mutant and
coverage runs on benches that are locked for this job, for a few percent of a
figure that is 22 mW under its target. No change was made; SLVT cells
(12.1% of the partition's cells) leak 0.165 mW, so a flavour swap would save
less than 0.2 mW.
