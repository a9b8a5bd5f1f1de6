===============
First Synthesis
===============

1. Cell counts
==============

Every level is synthesized by the flow with Yosys (slang reader, ABC target
1,000 ps) on the LVT and SLVT libraries at SS. The first synthesis of each
level is compared below with the planned cell counts. Counts are standard
cells before the scan swap, without macros or partitions.

=========  ================  ======  =======  ==========  ===========  ==========
Level      Run               Cells   Planned  Flip-flops  Clock gates  Area (um2)
=========  ================  ======  =======  ==========  ===========  ==========
bank       bank-synth-1      24,445  20,000   4,411       84           3,219
frontend   frontend-synth-1  28,850  20,000   5,621       46           4,123
top        top-synth-3       9,018   10,000   1,939       25           1,226.7
=========  ================  ======  =======  ==========  ===========  ==========

The bank is 22% and the frontend 44% above the plan, so both outlines were
sized again from these runs (see Bank Floorplan and Frontend Outline and
Placement). The top is within its estimate.

The SLVT share of the current syntheses is given below. It is counted over
the standard cells of the synthesized netlist.

=========  ==================  ===========  ==========
Level      Netlist             SLVT cells   Share
=========  ==================  ===========  ==========
bank       bank-place-6        3,445        14.8%
frontend   frontend-place-6    2,692        11.7%
top        top-synth-3         982          10.9%
=========  ==================  ===========  ==========

At placement the share is lower (8.3%, 5.7% and 6.6% in the current
databases), because the placer's repair removes most synthesis buffers
(``[INFO RSZ-0026] Removed 1848 buffers.`` in bank-place-6). Every level is
well within the 35% limit.

2. Pending-insert depth
=======================

The frontend's size is set mainly by ``PENDING_DEPTH``. The runs below show
its effect. All three are Yosys counts of the flow's synthesis.

==============================  =====  ======  ==========  ==========
Netlist                         Depth  Cells   Flip-flops  Area (um2)
==============================  =====  ======  ==========  ==========
frontend-synth-1                16     28,850  5,621       4,123
revised RTL, frontend-place-4   16     27,940  5,545       4,017
revised RTL, frontend-place-5   8      22,634  4,244       3,185
==============================  =====  ======  ==========  ==========

Eight entries fewer remove 5,306 cells and 1,301 flip-flops, about 660 cells
for each entry. At 16 entries the frontend could not come near 20,000 cells,
so the module default was set to 8, the smallest depth the specification
accepts. The 27,940-cell netlist was still at depth 16, as its 5,545
flip-flops show. The current frontend synthesis has 23,086 cells, 15% above
the plan, with no further choice left in the depth.

3. Top synthesis failures
=========================

The top reads the partitions' RTL for their ports and keeps them as black
boxes. Its first two runs failed.

top-synth-1 stopped in elaboration, because the partitions' SRAM wrappers
name the macros:

.. code-block:: text

   rtl/common/batzen_sram_256x128.sv:13:3: error: unknown module 'fakeram_256x128'
   ERROR: Design elaboration failed; see full log for details

The SRAM Liberty views are now loaded at the top as well
(``ADDITIONAL_LIBS``).

top-synth-2 wrote a netlist that the timer could not read:

.. code-block:: text

   [ERROR STA-0171] /work/main/build/top/results/asap7/top/base/1_2_yosys.v line 57032, syntax error

The reader records the frontend's defaults on the black-box instance
(``batzen_frontend #(.COUNT_BITS(4), .PENDING_DEPTH(8)) u_frontend``), and a
parameter list on a hard macro cannot be read. ``flow/top/blackboxes.tcl``
removes both parameters before the netlist is written. top-synth-3 then
completed with the figures of section 1.

4. Not checked
==============

The SLVT share of bank-synth-1 and frontend-synth-1 was not kept, because a
later synthesis overwrote their statistics. The counts are before the scan
swap, hold repair and clock tree, and the top's count excludes every
partition.
