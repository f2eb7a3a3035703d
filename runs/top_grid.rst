Top grid
========

The top's grid draws its TopMetal1 bars, TopMetal2 trunks and taps and its own
TopMetal1 straps as special wires, and leaves the rails, the Metal5 straps and
every via to the grid generator. Four faults were found and fixed on the way.

The rails at the core's north and south edges got no vias to TopMetal1: the
top's straps stopped exactly at the core edge and covered only half of each
outer rail. The straps now run 1 um past the core edge, and the inner bar
keeps 3 um from the core, so the straps stay 2 um from it.

The grid generator made supply pins wherever a Metal5 strap or rail reached
the die edge, which would have fed the grid at hundreds of points that do not
exist. It now adds no pins, and the six taps a rail are the only ones.

When the taps were widened as far as the next trunk allowed, a VDD tap and the
VSS tap beside it overlapped in the band, and the grid generator reported the
short. The taps now stand near the middle of each third of the edge, VDD one
rail pitch west of it and VSS one pitch east, so no two taps are neighbours,
and a tap next to another tap takes only half of the room between them.

The estimate of the drop on the placed top showed 12.6 mV on VSS at a group of
buffers along the spine's west edge, beside ``u_quad3``. The rows there started
10 um from the partition, beyond the first TopMetal1 strap of the spine, so
these buffers reached VSS only through 56 um of Metal1 rail. With the rows
4 um from the partition the strap covers them, and the drop there fell to
2.8 mV (run top-07).

The TM2.bR measurement in the grid script was seen to fail on a bad input: a
scratch copy of the settings with 27 um trunks, which leaves 3 um between
neighbours, stopped the grid stage with::

    pdn: TM2.bR fault, VDD near x 36.54 and VSS near x 66.54 run 2834.8 um side by side 3.00 um apart
    pdn: 48 TopMetal2 pairs closer than 5.0 um

The settings in use give::

    pdn: lsm_quad has 41 TopMetal1 straps at a pitch of 60.00 um a rail
    pdn: 51 trunks
    pdn: bars 16.5 um wide in 41.58 um bands
    pdn: TM2.bR met, narrowest gap between wide TopMetal2 lines 6.00 um

Both nets are reported connected. The drop estimate on run top-09 gave 0.59%
on VDD and 0.63% on VSS at the partitions, and 1.01% on VSS at the drain
arbiter's clock gate, which drives 602 flip-flops until the tree is built; the
documents give the current it assumed. The drop, the grid's vias and spacing
in the GDS and the density of TopMetal2 after fill have not been checked by
the sign-off run yet.
