027: mixed-trace fill at every start of one refresh walk, and the top's bench checks
======================================================================================

``make mixed-study`` at commit bbf72ac, on a build folder of its own
(``build/mixed_study``), 14 runs at a time: the top bench built once on the
RTL for ``CANDIDATES`` 3 and once for 9, each playing the reference mixed
trace with trace cycle 0 in each of the 4096 cycles F+923 to F+5018, one whole
walk of the refresh pointer, and every 64th of them again one walk later:
8,320 runs, simulated in 8,254 s. Every run passed, matched the reference
model cycle for cycle and broke no DRAM rule. The runs take their start from
``+mixed_start``, so the bench's default start, set afterwards, does not
change them. Then, at commit 520d2f9, which starts the bench's ``mixed`` run
in the worst cycle, the top's sign-off checks that read the bench, from a
clean clone of main: ``signoff run signoff/caracara_nmci.toml --only
lock,design,bench,coverage,gatesim,mutants,power,goals --record -j 8``. No
RTL, constraint or layout changed, so neither level was laid out again and no
new picture is drawn: the routed pictures are still
``024_caracara_nmci_final.png`` and ``024_nmci_partition_final.png``.

The study's summary (``build/mixed_study/summary.txt``)
---------------------------------------------------------

F is the first cycle the partitions are out of reset; the pointer steps in
cycles F+255+256k, onto bank k mod 16. The fill counts the column slots of
channels 0 to 3 that the host leaves free over trace cycles 300 to 2000, 5412
in every run.

::

    CANDIDATES 3: 4160 starts (4096 over one walk from F+923, 64 one walk later)
      fill 18.7% to 44.6%, median 31.8%, 4160 below 50%
      worst F+2069: 1013 of 5412 free column slots, 18.72%, 22 cycles after the pointer's step onto bank 7
      lowest: F+2069 18.7%, F+2070 18.7%, F+2068 18.8%, F+2050 18.8%, F+2051 18.8%, F+2066 18.8%, F+2053 18.9%, F+2057 18.9%
      by the bank of the pointer's last step: lowest, median, highest
        bank  0:  40.6% (F+4593)   42.6%   44.0%
        bank  1:  37.4% (F+4862)   39.8%   41.5%
        bank  2:  34.6% (F+1021)   36.4%   38.0%
        bank  3:  30.5% (F+1277)   33.2%   35.9%
        bank  4:  27.7% (F+1492)   29.4%   31.3%
        bank  5:  23.5% (F+1681)   26.2%   28.3%
        bank  6:  19.5% (F+2036)   22.9%   25.6%
        bank  7:  18.7% (F+2069)   21.7%   23.8%
        bank  8:  19.3% (F+2362)   21.6%   25.2%
        bank  9:  23.6% (F+2719)   25.5%   27.1%
        bank 10:  25.1% (F+2823)   27.5%   29.6%
        bank 11:  28.0% (F+3071)   31.3%   32.6%
        bank 12:  31.6% (F+3344)   34.4%   37.2%
        bank 13:  35.6% (F+3590)   39.1%   41.6%
        bank 14:  39.5% (F+3863)   42.2%   43.9%
        bank 15:  42.1% (F+4107)   43.6%   44.6%
      by cycles since that step: lowest, median, highest
          0 to  63:  18.7% (F+2069)   31.2%   44.1%
         64 to 127:  19.5% (F+2384)   32.3%   44.6%
        128 to 191:  19.8% (F+1972)   32.3%   44.3%
        192 to 255:  19.5% (F+2036)   31.4%   44.0%
      one walk later: 64 of 64 starts give the same used and free slots
    CANDIDATES 9: 4160 starts (4096 over one walk from F+923, 64 one walk later)
      fill 40.9% to 53.2%, median 47.4%, 3023 below 50%
      worst F+2301: 2211 of 5412 free column slots, 40.85%, 254 cycles after the pointer's step onto bank 7
      lowest: F+2301 40.9%, F+2305 41.5%, F+2302 41.5%, F+2262 41.5%, F+2019 41.6%, F+2273 41.7%, F+2189 41.7%, F+2198 41.8%
      by the bank of the pointer's last step: lowest, median, highest
        bank  0:  50.1% (F+4603)   51.9%   52.8%
        bank  1:  49.0% (F+4859)   50.4%   52.1%
        bank  2:  47.1% (F+1021)   49.5%   51.2%
        bank  3:  45.9% (F+1215)   47.4%   49.2%
        bank  4:  45.7% (F+1311)   47.5%   48.9%
        bank  5:  44.3% (F+1644)   45.5%   47.9%
        bank  6:  41.6% (F+2019)   44.2%   46.3%
        bank  7:  40.9% (F+2301)   43.4%   46.2%
        bank  8:  41.5% (F+2305)   43.7%   46.0%
        bank  9:  42.0% (F+2655)   43.6%   45.6%
        bank 10:  43.5% (F+2827)   45.6%   48.5%
        bank 11:  45.2% (F+3178)   47.2%   49.5%
        bank 12:  45.1% (F+3374)   48.1%   51.1%
        bank 13:  48.4% (F+3655)   49.9%   52.3%
        bank 14:  48.9% (F+3965)   50.9%   52.2%
        bank 15:  50.6% (F+4096)   52.0%   53.2%
      by cycles since that step: lowest, median, highest
          0 to  63:  41.5% (F+2305)   47.4%   53.0%
         64 to 127:  41.9% (F+2142)   47.3%   53.2%
        128 to 191:  41.7% (F+2189)   47.5%   52.9%
        192 to 255:  40.9% (F+2301)   47.8%   52.6%
      one walk later: 64 of 64 starts give the same used and free slots

Reading
-------

* At ``CANDIDATES`` = 3 the worst start is F+2069, 22 cycles after the
  pointer's step onto bank 7: 1013 of 5412 free column slots, 18.7%. The 16
  phases that the bench played before all started 156 cycles after a step
  (F+923+256p), and their worst, 21.5% at F+2459, is 2.8 points above it.
* The bank of the walk sets most of the spread: with the trace starting while
  the pointer is at banks 6 to 8 the fill is 18.7 to 25.6%, and at banks 15
  and 0, 40.6 to 44.6%. Within ``REFI`` each quarter holds starts within 1.1
  points of the worst, so no offset within ``REFI`` is safe.
* At ``CANDIDATES`` = 9 the worst start is F+2301, 40.9%, and 3023 of the
  4160 starts are below 50%.
* Each of the 64 starts played one walk later gave the same used and free
  slots as its start one walk earlier, so one walk holds every phase that the
  trace can meet.

The summary was seen to fail on bad input: with the ``BENCH PASS`` line
taken out of one of three copied logs, and with one log's fill line naming
another start, it listed the run as FAILED and exited 1.

Sign-off checks that read the bench, at commit 520d2f9
------------------------------------------------------

``--only lock,design,bench,coverage,gatesim,mutants,power,goals --record -j
8`` (``signoff/caracara_nmci.toml``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  power        4 of 4 items passed, 957 s
    PASS  bench        16 of 16 items passed, 1001 s
            note: the runs took 122 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1024 s
    PASS  gatesim      24 of 24 items passed, 1111 s
    PASS  mutants      2 of 2 items passed, 1867 s
    ERROR goals        2 of 7 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            fail bench_mixed_fill_pct: 18 (at least 50) [open: ...]
    figures: bench_idle_uops_per_kcycle=3980 bench_host_latency_cycles=12 bench_cycles=45328
             bench_mixed_fill_pct=18 bench_pc_column_random_group_per_kcycle=198
             bench_pc_column_per_kcycle=140 bench_idle_pc_latency_cycles=31 power_mw=323.57
    SIGNOFF FAIL caracara_nmci (not signed off): 7 passed; failed: goals; ...

The goals check erred on ``die_area_um2``, which that run did not measure,
and its other failing items are the four goals listed in
``signoff/pending``. A second run with ``--only lock,size,bench,goals`` erred
the same way, and a third added ``placement``, which measures the die::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  bench        16 of 16 items passed, 283 s
            note: the runs took 86 s in all; over 40 s makes gatesim and mutants slow
    OPEN  goals        3 of 7 items passed, 0 s
    SIGNOFF PARTIAL caracara_nmci (not signed off): 4 passed; open: goals; not run: ...

so the goals check reads ``bench_mixed_fill_pct`` 18 and is open on the four
listed goals alone. In the first run, the bench shared the machine with the
mutants and power checks. ``--record`` wrote the run's figures to
``signoff.csv``, where only ``bench_mixed_fill_pct`` moved (21 to 18); power
stays 323.6 mW. The mixed run and its gate-level run both print ``FIGURE
mixed_fill_pct 18`` from F+2069. Mutants: 28 of 30 and 19 of 20, the
survivors 16, 21 and 107 as in run 026. Coverage: 99.8% of lines and 98.1% of
branches.
