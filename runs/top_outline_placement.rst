============================
Top Outline and Placement
============================

1. Outline
==========

The top outline is 680.022 x 145.800 um, against about 590 x 145 um in the
plan, because both partitions came out larger than their first estimates
(Bank Floorplan, Frontend Outline and Placement). The partitions are placed
as follows.

==============  ===========================  ===========  ===================
Instance        Lower left (um)              Orientation  Size (um)
==============  ===========================  ===========  ===================
``u_bank0``     (1.104, 1.080)               R0           165.024 x 95.040
``u_bank1``     (172.032, 1.080)             R0           165.024 x 95.040
``u_bank2``     (342.984, 1.080)             MY           165.024 x 95.040
``u_bank3``     (513.960, 1.080)             MY           165.024 x 95.040
``u_frontend``  (223.920, 101.184)           R0           232.200 x 40.500
==============  ===========================  ===========  ===================

The channels between banks are 5.90 to 5.95 um wide, and the frontend
stands 5.06 um above the bank row, centred over ``u_bank1`` and
``u_bank2``. Every channel is within the 10 um limit. The mirrored
``u_bank2`` and ``u_bank3`` bring their pin clusters to the middle of the
row, next to the frontend. The side strips beside the frontend are about
222 um wide and hold the top's own logic.

2. Runs
=======

The top is placed on LEF abstracts of the placed bank and frontend. The
partitions have no Liberty view yet, so no path into or out of a partition
is timed, and the top's timing covers only its own paths. The figures are
estimates on that basis. The runs are compared below (ps, um2).

===========  =======================  ========  ========  ==========  ===========================
Run          Stage reached            WNS       TNS       Area        check_placed
===========  =======================  ========  ========  ==========  ===========================
top-place-1  placement                met       0.00      not kept    FAIL, see section 3
top-place-2  placement                +42.3     0.00      1,656.3     FAIL, 32 endpoints
top-place-3  placement                +42.3     0.00      1,656.3     FAIL, 32 endpoints
===========  =======================  ========  ========  ==========  ===========================

"Met" means that the report gave 0.00, which it prints for any positive
slack. Area is the top's own standard cells and taps (9,910 cells and 4,365
taps, 1,939 flip-flops in four chains with one lockup latch), which is 6.6%
of the core less the partitions. The top's utilization has no target.
top-place-3 used abstracts of bank-place-4 and frontend-place-5. Their
outlines are unchanged, so it gives the same figures as top-place-2.

.. figure:: top_placed.png
   :width: 100%

   top-place-3, with the four banks along the south edge and the frontend
   above ``u_bank1`` and ``u_bank2``.

3. Cause and fix
================

top-place-1 was legal and met setup, but the CI placement check failed:

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.
   Warning: There are 34 unconstrained endpoints.
   [ERROR PSM-0025] VDD does not contain any terminals

The two ports were ``rst_n`` and ``aresetn``. A ``set_max_delay`` from a
port without an input delay bounds nothing in OpenSTA, so the first stages
of both reset synchronizers were unconstrained. They now get an input delay
of zero on their own clock, as the start of the 1,000 ps bound. The top's
grid has no supply pins, because it is fed later at points on M7, so the
grid check now runs without terminals on a level that has none.

top-place-2 and top-place-3 still fail the check with 32 unconstrained
endpoints, all fed by a partition without a Liberty view:

.. code-block:: text

   Warning: There are 32 unconstrained endpoints.
     scan_out[0]
     u_east_port.dec_queue[0]$_DFF_P_/D
   check_placed: FAIL (check_setup)

They are ``scan_out[3:0]`` from ``u_bank3`` and the ``dec_queue`` and
``dec_tag`` registers fed by ``u_frontend``. The failure stands until the
partitions have Liberty views.

4. Not checked
==============

Timing across the partitions, the clock tree, hold, routing, congestion,
DRC, the shift mode and the power sources on M7 were not run at the top.
The bank-bus wire delay of the specification's port budget was therefore
not measured.
