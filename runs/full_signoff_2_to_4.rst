Full sign-off runs 2 to 4
=========================

Runs signoff-2, signoff-3 and signoff-4 are whole sign-off runs (``signoff run
signoff/berkane.toml``) on layouts built from a clean build folder by ``make gds`` at LANES 2.
They judged the layouts of commits ``df6b305``, ``9501259`` and ``19f6258``. Each flow took about
4 minutes and the chip GDS another 5 on 8 threads; each sign-off run took about 85 to 95 minutes
on 10 or 12 cores, of which DRC was over 80. Run partial-5 (``--only
design,bench,coverage,mutants,gatesim,faults``) judged the testbench's new run on the
signoff-3 layout.

Bond pad
--------

The kit's bond pad carries 144 TopVia2 under its opening, which broke the kit's recommended
rules Pad.kR and Pad.gR 15,434 times in signoff-1. The chip now uses its own bond pad,
``berkane_bondpad_70`` (views/bondpad/), a TopMetal2 plate with its passivation opening and pad
outline and no via. The outline stops 4.5 um short of the plate's inner edge, so that 7.5 um of
TopMetal2 leave the pad towards the pad cell (Pad.fR asks for 7 um). A run of the kit's deck on a
1400 x 450 um clip of the floorplan's GDS showed no Pad marker. LVS in signoff-2 wanted a label on
the pad's pin, which the cell now has on the TopMetal2 pin and text layers.

Fill
----

The kit's Activ and poly fill does not end on a die of this size, and its metal fill left Metal2
at 32% once the PHY and 25 um around it are kept free. flow/fill.py now fills Activ and GatPoly in
stripes outside the cells, the pad openings and the PHY keep-out, and Metal1 to Metal5 in squares
of three sizes. The kit's scripts still draw the seal ring and the TopMetal fill.

In signoff-2 each open polygon had its own fill origin, which put 26,364 squares off the 5 nm
grid (metal1, 3, 4 and 5 filler) and 192 pairs of squares closer than 0.42 um (M1Fil.b to
M5Fil.b). The squares now stand on lattices anchored on the 90 um tile grid, each size on its own
lattice and on one shifted by half a pitch, and each lattice fills only what the ones before it
left, less the fill spacing around their squares.

==========  ===================  ==================  =====================================
run         global density       off-grid, spacing   800 um windows under 25%
==========  ===================  ==================  =====================================
signoff-1   Activ 35%, poly 15%  none (kit fill)     Activ 10, Metal1 3, 2 7, 4 8, 5 14,
            (both failed)                            global Activ and GatPoly
signoff-2   Activ 35.7%,         26,364 / 192        Activ 8, Metal1 2, 2 6, 3 4, 4 2, 5 2
            poly 15.5%
signoff-3   Activ 35.7%,         none                Activ 8, Metal1 6, 2 8, 3 5, 4 3, 5 2
            poly 15.5%
signoff-4   as signoff-3         none                as signoff-3
==========  ===================  ==================  =====================================

Every window under its minimum overlaps the D-PHY and its 25 um keep-out, on 20 to 88% of the
window's area. The PHY is a black box without layout in this GDS and nothing else may be drawn
there, so the windows count that area as empty. The lattices fill a little less than the free
origins did (Metal1 to Metal5 at 44.0, 40.4, 46.6, 50.7 and 50.5% globally, against 46.8 to
51.6%), which added eight metal windows beside the PHY. The squares keep 0.5 to 0.9 um apart
where the kit allows 0.42 um, so a denser lattice may clear the windows with the smallest PHY
share; it was not tried.

SRAM rows
---------

Rows 2 and 3 of SRAM strips stood back to back. The kit's deck, in signoff-2, found 3,867 Metal2
spacing markers (M2.b) and 774 PWell width markers (NW.b1) along the seam, which sign-off does
not count because they lie inside the kit's macros. The strips' NWell and Metal4 reach their top
edge and their Metal2 stops 25 nm short of it. The rows now stand 2 um apart, and the M2.b
markers are gone in signoff-3.

The NW.b1 markers remain, now 774 in each of the two rows: PWell columns 1.66 um wide inside
the strips, which the deck takes as lying between wells of different nets. A pair of strips at
the same 2 um gap, alone, and a clip of the chip around one strip of row 3 both run clean with
the deck's well rules, and the strips of rows 1 and 4 show none. The cause therefore lies in how
the whole chip's connectivity reaches these two rows' wells. It has not been found, and sign-off
does not count these markers.

Scan chains
-----------

The project's scan shift check, run on the signoff-3 layout, read chain 0 one bit short::

   chain 0: length 2786, 5574 bits compared, 4180 wrong
   chain 1: length 2787, 5574 bits compared, 0 wrong
   scan shift: FAIL

Chain 0 holds the byte clock's rising-edge flops followed directly by its falling-edge ones, so
the first falling-edge flop took each bit half a cycle after its neighbour did. The stitch now
puts a lockup latch wherever a chain turns from a rising to a falling edge, which made four
latches in all, and on the signoff-4 layout every chain shifts its 5,574 bits without an error.
No sign-off check traces the chains, so only the project's check saw this.

Timing exceptions and mutants
-----------------------------

The exceptions check asks the project for a proof or an assertion behind each multicycle path
and each false hold path inside one clock. The testbench now fails a run when the SPI chip
select and clock break the order behind the SPI multicycle, when a video pin or vid_clk switches
away from a clk_host edge, and when scan_en leaves 0. A checker bound into the 15 DDR cells runs
as the project's DDR order check, since the sign-off bench may not look inside the design. Six
planted faults, one for each condition, are each caught (faults 6 of 6 in partial-5 and
signoff-4).

A new bench run, test=test_mode, runs a short frame with test_mode high and scan_en low. It
catches the mutant that inverts the output reset's bypass, so partial-5 caught 28 of 30 mutants
(19 of 20 in control logic), against 27 of 30. Three survive:

* the SPI request toggle without a reset: after a reset it can start at 1, which makes one extra
  read of the ID register in the core, and that read is over long before the first real request
  arrives unless clk_core stands still across the reset, a case the specification leaves open;
* the inverted clock at one lane's centre gate: both centre registers load half a cycle early
  from rising-edge flops and are read four edges later, so no delay-free run can tell;
* the frame-done term stuck at 1 in the video port's line start: it needs a pixel at the head of
  the output FIFO in the one gap cycle after a frame's last line, which the output queue never
  produces.

Results
-------

Signoff-4 ends open, with every failure on the pending list::

   SIGNOFF OPEN berkane (not signed off): 27 passed; open: routing, drc, slack; not applicable:
   frozen, rebuilt, levels, record
   fail output_setup/func/slow_1p08V_125C: -0.70692 ns (at least 0), clk_host to vid_data[4];
        14 of 20 endpoints miss, by 9.745 ns in all
   fail output_hold/func/slow_1p08V_125C: -0.044123 ns (at least 0), clk_host to vid_data[7];
        14 of 15 endpoints miss, by 0.4999 ns in all
   fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 773.000 2928.000 um, ...
   fail rule/AFil.g2: 8 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2
        chip area [%]: 25.00.'
   PASS  lvs          28 of 28 items passed, 1468 s
   PASS  faults       6 of 6 items passed, 106 s

==================  ==========  ==========  ==========  ==========  ==========  ==========
worst slack (ns)    func slow   func typ    func fast   shift slow  shift typ   shift fast
==================  ==========  ==========  ==========  ==========  ==========  ==========
setup, core paths   +0.957      +3.440      +4.979      +1.759      +4.089      +5.412
hold, core paths    +0.391      +0.222      +0.109      +0.383      +0.219      +0.109
video pins, setup   -0.707      -0.493      -0.323
video pins, hold    -0.044      +0.128      +0.271
==================  ==========  ==========  ==========  ==========  ==========  ==========

Static IR drop is 1.20% on VDD (14.4 mV) and 1.11% on VSS (13.3 mV), against 3%, and the
workload draws 108.4 mW at the typical corner. LVS is clean, the router's checker found no
marker, and DRC finds only the 32 density windows above. Coverage is 99.4% of lines and 98.7%
of branches, and 28 of 30 mutants (19 of 20 in control logic) are caught.

The project's own checks were run on the same layout (``make checks checks-bad``, with the pad
check on this run's current map). All pass, and each fails on its bad input: the scan shift
moves 5,574 bits through each of the four chains without an error, no control output is unknown
after reset in the four-state run, the DDR order check watches all 15 cells in two runs, the
byte clock's insertion delay is 1.21 to 1.29 ns against 2.7 ns, the floorplan, pad list and
starting utilization (52.1%) match the plan, and the busiest supply pad carries 24.7 mA against
its 1,040 mA limit.

Not counted or not done: the NW.b1 markers inside the SRAM strips (above); the D-PHY's own
density, which only its layout can give; the analog pads' paths, whose timing views are typical
only. Each open item stands in the pending list with its figure.

