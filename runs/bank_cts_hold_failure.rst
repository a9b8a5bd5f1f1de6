=============================
Bank Clock Tree Hold Failure
=============================

1. Runs
=======

The clock tree of the bank was built twice on the bank-place-3 placement,
which holds the first decision RTL. Neither run completed, and the bank has
no clock tree. The failure is open.

The six SRAM clock pins are not sinks of the tree builder, so
``flow/common/macro_clock.tcl`` hangs each macro on a nearby leaf buffer
after the tree is built. bank-cts-1 was stopped by hand, because two macros
had been hung behind write-buffer clock gates:

.. code-block:: text

   attach_macro_clocks: u_memory.u_state.u_macro/clk on clknet_leaf_6_u_write_buffer.g_entry\[2\].u_gate.gated_clk (2.9 um away)
   attach_macro_clocks: u_memory.u_time.u_macro/clk on clknet_leaf_26_u_write_buffer.g_entry\[0\].u_gate.gated_clk (2.2 um away)

The leaves were chosen by distance and name only. The procedure now takes
only leaves whose buffer chain reaches the ``clk`` port without a clock
gate.

2. Failure
==========

In bank-cts-2 all six macros sat on ungated leaves 2.4 to 7.9 um away. The
setup repair after the tree closed the period, but the hold repair found
3,318 endpoints and stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0094] Found 139 endpoints with setup violations.
   [INFO RSZ-0046] Found 3318 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5447 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Error: cts.tcl, 90 RSZ-0060

The figures before and after the repairs of bank-cts-2 are given below
(ps). They rest on typical-only SRAM timing and are estimates.

===========  ===============  ============  =====================================
Check        Before repair    After repair  Worst endpoint
===========  ===============  ============  =====================================
setup WNS    -43.89           +0.30         ``u_expiry_queue.tail[27]`` before
setup TNS    -3,206.0         0.00
hold WNS     -80.67           -14.28        ``u_request.stage_key[38]`` before,
                                            ``u_memory.u_time.u_macro/wd_in[15]``
                                            after
hold TNS     -22,637.3        -2,138.7
===========  ===============  ============  =====================================

The 5,447 buffers added 3.6% of area and are more than the 3,500 hold
buffers that the outline allows for.

3. Cause
========

The cause is not diagnosed. The worst hold endpoints are the input
registers of ``req_key``, which have an input delay of 0 against the mean
clock arrival and still miss hold by 80 ps. The reference pin and the corner
of the constraints read again after the tree are to be checked first. The
SRAM write-data inputs need 50 ps of hold at every key and state input, and
the worst endpoint left after the repair is one of them. The clock tree
work continues on the restructured RTL and is recorded separately.

4. Not checked
==============

No database was written by bank-cts-2, so its area, skew and clock slew
were not measured. The clock tree was not run on bank-place-4, -5 or -6,
and routing, DRC and the fast-corner setup were never reached.
