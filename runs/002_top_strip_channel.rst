002: top with rows withheld from the strip
==========================================

The first pass met none of the top-logic target: 8.6% against 64%. At three
candidates the 2:1 outline closes at the partition's least height, 556.20 x
278.10 um, but the rows of the link column, the strip and the area below the
keep-out still take some 16,700 um2 against 2,465 um2 of top cells and port
buffers. These runs kept rows only where the data flow puts top logic, and
treated the strip as a routing channel with two rows at its foot for port
buffers and repeaters. The link column was cut to what 64% allows (21.33 um,
then 23.92 um with the row's slack moved to the east margin), and the placer
was let fill it to 85%.

Run (a) met neither target: 73.3% and -768.3 ps. Run (b) met the utilization
and lost the timing:

.. code-block:: text

   check_floorplan: pass utilization 68.4%, target 64%
   report_paths: setup WNS -2242.8 ps, TNS -495317.7 ps; hold WNS 2.2 ps

Diagnosis
---------

Global placement starts every cell at the middle of the core, which lies on
``u_partition1`` and ``u_partition2``, and pushes the cells into the nearest
rows. With the strip closed these were the rows below the keep-out, so the
crossbar, the fence and most of the logic ended there, 370 um from the FIFO
heads that feed them:

.. code-block:: text

   u_crossbar        n=   832 xmed= 400.6 below:832
   u_ingress_fence   n=   156 xmed= 393.7 below:156
   g_link            n=  1252 xmed=  15.8 link:851 below:387 strip:14

The worst path of run (a) ran from a head select in the link column through
the crossbar to the fence, across the outline twice, behind a chain of
repair buffers:

.. code-block:: text

   g_link[1].u_link_ingress.head_bank_select[15]$_DFFE_PP_/QN   49.6
   ... 11 buffers ...                                          456.2
   ... crossbar logic, 6 buffers, fence compare ...           1621.2
   u_ingress_fence.marked[12]$_SDFF_PP0_/D                    -768.3 slack

Fix that followed
-----------------

Run 003 held the link column's registers in a placement region and gave the
placer back the rows it had been denied around the macros.

Not checked: congestion, the partition boundary paths (masked by the worse
ones), and cell area of run (b).
