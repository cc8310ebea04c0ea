003: top with a placement region for the link column
====================================================

These runs kept the strip closed, as in run 002, and tried to hold the link
logic beside its FIFOs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - (a)
     - registers of the ingress, crossbar, fence and west lane stage in a
       region over the link column
     - stopped in global placement
   * - (b)
     - no placement halo around the blocks
     - stopped in detailed placement
   * - (c)
     - eight rows at the foot of the strip instead of two
     - stopped in detailed placement
   * - (d)
     - the flow's placement plain, then placed again from the least wire
       length with timing and routes
     - placed, 82.4%, -5,280.0 ps
   * - (e)
     - the drop counters in the region too, link column 25.54 um
     - global placement did not converge

Run (a) showed that the placer kept the cells 7.6 um off every block, which
left the link column's region almost no room:

.. code-block:: text

   [WARNING MPL-0106] ... cells keep off the fixed macros by their halos, up to 7.6 um ...
   [INFO LPN-0111] In region link_column: the cells, with padding, take 861.20 um^2,
       and the rows have 556.32 um^2 beside taps, fixed cells and blockages
   [ERROR GPL-0301] Utilization 154.802 % exceeds 100% in region link_column.

With the halo at 0 (b), the registers stayed in the column but their logic did
not. Repair then buffered the long nets into rows that could not take them:

.. code-block:: text

   [INFO RSZ-9935] Room is short: the rows, or -max_utilization, leave 0 um^2 for buffers and larger cells.
   [INFO RSZ-0038] Inserted 1607 buffers in 923 nets.
   [ERROR DPL-0036] Detailed placement failed, 13936 sites short

More rows in the strip (c) only drew more buffers (13,875 in 6,431 nets) and
failed the same way. Placing again from the least wire length (d) kept the
link logic together in a trial without timing, but with timing and routes on,
the logic moved back below the keep-out, and the worst path crossed the
outline through 610 ps stages:

.. code-block:: text

   u_crossbar.g_lend[22].row[4]$_SDFF_PP0_/QN                  86.3
   load_slew24088/Y (BUFx5_ASAP7_75t_SL)   73.5 fF   610.7     905.2
   _23103_/Y (OA222x2_ASAP7_75t_L)         81.5 fF   919.1    4804.4
   g_link[2].u_link_ingress.g_slot[1].word[5]$_DFFE_PP_/D       -5280.0 slack

Holding the drop counters in the region as well (e) made global placement
diverge (final overflow 0.65, worst slack -41 ns during the run) after 36
minutes.

Diagnosis
---------

The top logic needs rows along the strip for its repeaters and for the logic
between the link column and the partitions' pins. Without them the placer has
three islands of rows joined by two rows of cells, and the 14,700 cells of the
top cannot be kept together on the islands that the data flow asks for. The
zero halo is kept: it costs nothing with the rows open.

Fix that followed
-----------------

Run 004 gave every region that can hold top logic its rows back.

Not checked: congestion and partition boundary paths of these runs.
