Integration notes
=================

These notes are for the team that places caracara-nmci on the base die and for
the team that writes the host controller and the driver software.

Host controller
---------------

Every host command leaves on ``tsv_cmd`` exactly 12 ``ck`` cycles after it is
sampled on ``host_cmd``, in every mode but scan shift and also while the ``ck``
domain is in reset. Add 12 cycles to every latency of the controller that
counts from a command to the DRAM (read data, write data, mode register reads).
The controller must keep the host contract of the Interface chapter while any
bank is lent, in particular the refresh gap of rule 4 and the wait after a
``ck`` reset of rule 6.

Driver software
---------------

Program the timing registers before you lend a bank: the reset values suit a
4.4 Gb/s stack at 1.1 GHz, and values that break the legality horizon are
rejected with an AHB ERROR. Then set ``BUDGET``, enable the pseudo-channels
that compute units will use (``CONTROL.ENABLE``), and write ``LEND``. To take
banks back, stop the compute units, clear the ``LEND`` bits and poll
``LEND_IDLE``. A set ``CONTRACT_ERROR`` means that the host broke the contract on
that pseudo-channel. Find and fix the cause before you clear it, because
micro-ops for that pseudo-channel are dropped until then.

Compute units
-------------

A link accepts one micro-op per cycle while ``link_ready`` is high. A micro-op
for a bank that is not lent, or for a pseudo-channel that is disabled or in
error, is dropped and counted, never held. A full queue holds back its link
until it drains. Micro-ops to one bank execute in the order the block accepted
them; there is no completion signal, so a compute unit that needs its read data
tracks the command on ``tsv_cmd`` or its own latency bound.

Clocks and resets
-----------------

``ck`` and ``hclk`` are asynchronous. Both resets may be asserted and released
at any time; each is synchronized inside. Scan shift runs both clocks at 100
MHz with ``scan_en`` high, and ``tsv_cmd`` then carries only empty slots.

Physical views
--------------

The block is delivered as a GDS with its LEF abstract, Liberty views at the
slow, typical and fast corners, the netlist, SPEF and the SDC of each mode. The
pins follow the edges of the Interface chapter. The TSV field's keep-out lies
inside the outline and holds no metal of the block on any layer; the die's own
TSV field and its routing go there. Power enters on the M9 bumps above the M8
and M9 mesh; see the physical design chapter for the bump positions that the
drop analysis assumed.
