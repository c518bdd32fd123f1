NWell markers in SRAM rows 2 and 3
==================================

Rows 2 and 3 of SRAM strips stand back to back, 2 um apart. Row 3 (R0) starts at y = 1896.44 um
and its top edge lies at 2087.78 um. Row 2 (MX) starts at 2089.78 um with its top edge facing
down. In run signoff-4 the kit's deck, with the nwell and nbulay tables alone, found 1,548 NW.b1
markers, all inside the strips of these two rows and none in rows 1 and 4. Sign-off does not
count markers inside the kit's macros, but a foundry run of the full GDS would, so we traced
them.

The markers
-----------

Every marker is a rectangle of 1.66 x 145.9 um. Each covers one PWell column between two NWell
columns of the bit-cell array, which in the strip's own coordinates are 1.15 um wide on a
2.81 um pitch and run from y = 45.44 um to the top edge at 191.34 um. There are 258 in each
strip and 774 in each row. Some of them, from the sign-off's report::

   polygon: (360.78,1941.88;360.78,2087.78;362.44,2087.78;362.44,1941.88)
   polygon: (2628.49,1941.88;2628.49,2087.78;2630.15,2087.78;2630.15,1941.88)
   polygon: (360.78,2089.78;360.78,2235.68;362.44,2235.68;362.44,2089.78)
   polygon: (2951.64,2089.78;2951.64,2235.68;2953.3,2235.68;2953.3,2089.78)

NW.b1 asks for 1.8 um of PWell between NWell regions of different nets. The deck builds the
NWell nets from its connectivity (NWell, N+ tap, Cont, Metal1 and up) and flags any two NWell
shapes of different nets closer than 1.8 um. Its second part, against PWell block, finds
nothing because the chip has no PWell block. Inside the kit's macro the array columns are
1.66 um apart, which is allowed only because all of them are one net. The 260 columns carry
2,596 N+ taps with 5,412 contacts (nine in each of the 256 wide columns and 73 in each of the
four narrow ones), which tie them to the supply.

Cause
-----

The markers come from the sign-off's copy of the layout, not from the chip's GDS. The copy that
the well rules read (``checked.gds`` in the DRC folder of run signoff-4) holds no SRAM cell. In
rows 2 and 3 it keeps the array's NWell columns as loose shapes in the top cell, 780 in each
row. They match the kit's columns exactly (the XOR with the macro's columns at the placed
origins is empty), but the Activ, pSD and Cont of their taps are gone. Each column is then a
net of its own, and the deck flags every 1.66 um PWell column between two of them. Rows 1 and
4 keep no NWell in that copy and show none.

The chip's own GDS (``berkane_chip.gds`` of the same flow) places the twelve kit macros whole.
A stream compare with the sign-off's density input of run signoff-4 differs only in one
outline box on layer 189/0, so it is the layout that run judged. Run through the same deck and
tables, it shows no marker at all. The log lines of the two runs of the whole chip::

   sign-off copy   nwell_drw has 249778 polygons
                   KLayout DRC run for tables 'nwell nbulay' completed in 251.76 seconds
   chip GDS        nwell_drw has 1137458 polygons
                   KLayout DRC run for tables 'nwell nbulay' completed in 447.14 seconds

Runs
----

Every run used the kit's main deck as the sign-off's wells run does, with the tables nwell and
nbulay, deep mode and one thread, unless noted. Clips were cut with KLayout from the full layout
and keep every cell and shape that reaches into the box. Boxes are in um.

=========================================================  ============================  =====
input                                                      box or arrangement            NW.b1
=========================================================  ============================  =====
sign-off copy, whole chip                                  3520 x 3033                   1,548
sign-off copy, rows 2 and 3 with neighbours and fill       (340, 1880) (2980, 2300)      1,548
the same without fill (every datatype 22 removed)          (340, 1880) (2980, 2300)      1,548
sign-off copy, row 3 alone                                 (340, 1880) (2980, 2088.78)   774
sign-off copy, row 2 alone                                 (340, 2088.78) (2980, 2300)   774
sign-off copy, row 3 alone, flat mode                      (340, 1880) (2980, 2088.78)   774
sign-off copy, row 3 outline only, without fill            (360, 1896.44) (2954.08,      774
                                                           2087.78)
chip GDS, whole chip                                       3520 x 3033                   0
chip GDS, rows 2 and 3 with neighbours and fill            (340, 1880) (2980, 2300)      0
kit macro alone                                            R0                            0
two kit macros back to back, 2 um apart                    R0 below MX                   0
the kit macro's 260 array NWell columns alone, no taps     R0                            258
=========================================================  ============================  =====

The whole chip took 7.5 minutes and 2.6 GB from the chip GDS and 4.3 minutes and 1.9 GB from
the sign-off copy. Every clip took about a minute or less.

What the runs rule out
----------------------

* Tile lines. The wells run is deep, not tiled, the markers repeat on the 2.81 um column pitch,
  and the flat run of row 3 gives the same 774.
* The 2 um gap and the wells across the pair. Each row alone gives all its markers, no NWell lies
  in the gap, and the real pair at its gap is clean.
* The fill. Removing all fill changes nothing. In the chip GDS no shape from outside the macros
  on NWell, Activ, pSD, Cont or Metal1 reaches into a strip of any row, apart from one Via1 cell
  whose Metal1 touches the outline of one strip in row 2.
* Neighbouring cells and rows. A clip of row 3's outline alone, without the cell rows above and
  below it, gives the same count, and the chip GDS with its neighbours is clean.

The layout needs no change, so flow/fill.py, the SRAM placement and the 2 um pair gap stay as
they are.

Open
----

* Why the sign-off's copy keeps the array NWell of rows 2 and 3 and none of rows 1 and 4 was not
  examined. The copy is made by the sign-off command, which the project does not change, and it
  does not count these markers.
* On the chip GDS only the nwell and nbulay tables were run. A run of the whole deck on the
  full GDS with the kit's macros was not made.
