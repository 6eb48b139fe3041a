===============================
Cluster register file placement
===============================

1. Cause
========

R1 placed the twelve macros of the register file a little east of the
middle of a 250 x 53 um core, so that the copy receive path from the east
edge reached the bypass quickly. Timing met the placement target (WNS
-21.6 ps), but the trial global route overflowed on every horizontal layer:

::

    M2   416630  140095  33.63%   4 / 0 / 10295
    M4   445598  232813  52.25%   9 / 0 / 12498
    M6   323385  182635  56.48%   5 / 0 /  9989
    19% of the die asks for more than detailed routing can fill,
    up to 364% near (133.4, 21.7) um

The macros block M1 to M4, so every net that crosses a macro column runs
on M6 or through the few rows between the bands. With logic on both sides
of the array, the multipliers west of it and the ALU east of it, most of
the datapath crossed it.

2. Fix
======

R2 moves the array to the west edge, where the stream input enters, so that
the datapath lies on one side of it. The core also takes the height that
gives the top its 1.2 aspect with four clusters in a column: 236 rows
(63.7 um) instead of 197, and 209 um wide at the same area. R4 puts the
added rows between the bands, where they carry M2 and M4 routes across the
macro columns.

The figures before and after are listed below.

===  =============  ========  ======  ==============  ==================
Run  Core um        WNS ps    TNS ps  GR overflow     Worst gcell demand
===  =============  ========  ======  ==============  ==================
R1   250.3 x 53.2   -21.6     -21.6   32782           364%
R2   208.9 x 63.7   -37.8     -869.2  6579            287%
R4   208.9 x 63.7   +10.2     0.0     6218            280%
===  =============  ========  ======  ==============  ==================

3. Open
=======

R4 still overflows, 22% of the die above capacity, worst on M6 over the
east column of banks (bank 3) at 280%. Each macro has about 95 distinct
signal nets (read data, write data, addresses, a few mask nets), and the
nets of banks 0 to 2 cross bank 3 on its 6.1 um to reach the datapath. The
next steps are a lower placement density beside the array, and an
arrangement in which fewer banks stand behind another. The run has not been
routed, so its DRC count is unknown.
