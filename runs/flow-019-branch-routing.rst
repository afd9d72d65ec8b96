Partition routing: strip height, SRAM pins and mirrored pairs
=============================================================

At the outline of the specification (268 x 44 um) the partition did not route
globally. The eight table macros stand in one row, 33.6 um tall, and block M2
to M4. Every east-west wire has to pass above or below them, in strips of about
4 um each, on M2 and M4. The router counted the cut at the west end of the row::

    [WARNING GRT-1285] 458 nets must cross the edge of the area from (0.0, 0.0)
    to (163.6, 44.0) um, but at these settings the router counts 302 tracks
    across it, so the route can't finish.

These are the tables' addresses and write data going east to the channels and
the read data of all four banks coming back to the interpolation. With the
layer adjustments cut to 0.05 the cut still held only 392 tracks. A strip 50 um
tall leaves 7 um above and below the row, and its width follows from the same
area and utilization (234 x 50 um). The top is then 386 x 240 um. Global
routing then ended with one gcell edge over its adjusted capacity and free
tracks on it.

Detailed routing then failed twice at the SRAM pins, which are 24 nm squares on
M4 at the macro's edge:

* With the row 8.10 um up, no pin lay on an M4 track (DRT-0073, 1,223 pins
  without an access point). Each macro now stands where its origin is on the
  48 nm M4 grid as well as on a row.
* Where an M3 or M5 track crossed a pin, the router dropped a via into it,
  which broke end-of-line and corner spacing to the macro's own M4 supply rails
  (396 violations, most at the first pair's flipped macro). Each macro now
  moves east by sites until no such track crosses its pins, so they take planar
  wires alone.
* Mirrored pairs stood back to back 10 nm apart, which broke M1 to M3 spacing
  between their obstructions. They now keep a 0.43 um gap under a placement
  blockage.

==========================  ==========  ===========  ============  ==========
run                         outline     GRT          DRC           setup SS
==========================  ==========  ===========  ============  ==========
flow-018                    268 x 44    overflow     not routed    -21.6
flow-020                    234 x 50    1 edge       no access     -21.6
flow-021                    234 x 50    1 edge       396           -22.4
flow-022                    234 x 50    1 edge       0             -21.8
==========================  ==========  ===========  ============  ==========

Setup in the table is the worst at SS, always a DAC pin. The SRAM hold misses
that the first final report showed (-11.8 ps at ``wdata_in``) came from a
report without parasitics: ``extract_parasitics`` hands the timer nothing
without ``-for_timing``. On extracted wires the SRAM inputs meet hold.

A later rebuild of the same flow left 9 end-of-line and spacing markers at
three SRAM pins, which the router did not clear however often it ran again,
and which sign-off's routing check found (flow-027). The route stage now takes
the wires off the nets that its checker names and routes them anew, up to
three times; on that database one round cleared all nine.

The outline is a change to the specification's floorplan section, which still
gives 268 x 44 um and a 420 x 220 um die.
