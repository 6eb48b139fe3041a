..
   ============================================================================
   cluster-bank-split.rst : register banks on both sides of the datapath
   ============================================================================

====================================
Register banks split east and west
====================================

1. Cause
========

R4 and R5 stood the twelve register file macros in four columns at the west
edge, one column a bank, with bank 3 nearest the datapath. The macros block
M1 to M4, so every net of banks 0 to 2 crossed bank 3 on M6 or through the
narrow gaps between the bands. A macro has 107 signal nets, 92 of them read
and write data that go to the operand collectors and the write stage in the
middle of the core. With the stream input (43 nets a band) that makes about
360 nets a band over bank 3, against about 260 M6 tracks over a 16.8 um
macro, less the straps.

R6 repeats R5's floorplan on the third synthesis of the cluster (34,331
cells, 5,493 flops, commit 9b6d03f with the cluster RTL as committed). The
smaller netlist gives a core of 198.9 x 60.5 um with 13-row gaps between the
bands, and the trial global route overflows worse than R5:

::

    M2   370592  127472  34.40%   6 / 0 / 3455
    M4   398741  207836  52.12%   6 / 0 / 4382
    M6   285665  158104  55.35%   4 / 0 / 3371
    23% of the die asks for more than detailed routing can fill,
    up to 365% near (46.7, 27.4) um

The overflow lies over bank 3 at 2 to 13 tracks a gcell edge and over
banks 1 and 2 at 1 to 3 (build/layout_cluster/c1/cluster/2_place_grmap.png).

2. Fix
======

The datapath can take data from both its sides, so two banks stand at the
west edge and two at the east edge, each side as two columns with every pin
edge turned towards the datapath. The nets of an outer column then cross only
the inner column of its side: at the west about 150 a band (bank 0 and the
stream input), at the east about 200 (bank 3 and the copy and stream-out
traffic to the east pins). The east edge keeps a 10.8 um strip for the send
and stream-out registers next to their pins.

R7 gave both sides a 10.8 um channel between the columns. The west side
routed without overflow, and the east side overflowed by up to 3 tracks over
bank 2. The placer had filled the east channel with write-stage and stream
registers, whose nets also crossed bank 2. R8 narrowed the east channel to
the two halos, so that it holds no cells, and the trial global route ended
without overflow.

The routability check of the tool then found 608 macro pins without any
access point. The four macros of the middle band stood 0.024 um off the M4
tracks, because a band pitch of 76 rows is no multiple of the M4 pitch, and
place_macro had been told -exact. Without -exact it moves each macro by less
than a track onto them. R4 and R5 had the same fault, so neither could have
been routed. The floorplan check now holds every macro pin to the tracks of
its layer, and it fails on R8's DEF.

R8 missed the timing target by one path (-111 ps), from a write holding
register through the parity adders into the write data of bank 2. The
placement stage had no timing repair. R9 adds setup repair to a slack of
zero before detailed placement, and ends at +21 ps without overflow. R10
repeats R9 exactly through the clock tree and routing.

The placement figures are listed below (slack at SS with ideal clocks, hold
at FF, overflow as edges short of tracks at the end of the trial global
route).

=====  ==========================================  =======  ======  =====  ========
Run    Arrangement                                 WNS ps   TNS ps  Hold   Overflow
=====  ==========================================  =======  ======  =====  ========
R6     four columns at the west (R5)               -12.0    -12.0   -11.2  5774
R7     two west, two east, 10.8 um channels        -13.3    -13.7   -13.6  1507
R8     R7, east channel as wide as the halos       -111.3   -127.9  -11.2  0
R9     R8, pins on tracks, setup repair            +21.1    0.0     -12.2  0
=====  ==========================================  =======  ======  =====  ========

3. Ideas not taken
==================

Thinner or fewer M6 straps over the macros would add about 36 tracks a band
(three strap pairs a macro), which is a tenth of the crossing at R6, so they
could not remove its overflow alone. They were not needed after R8. Wider
gaps between the bands are bounded by the core height, which the block's
aspect fixes, and the track rule allows only steps of 0.048 um. Three banks
at the west and one at the east would put about 260 nets a band over the
third west column, more than over bank 2 in R8. A soft blockage at the mouth
of the array was not tried, because no mouth overflowed after R8.

4. Open
=======

The tool still estimates that detailed routing cannot fill 22.6% of the
die (worst 119% over bank 1 part 2) although its routability check passes.
Only the routed run (R10) can tell. Every run used a single placement seed.
