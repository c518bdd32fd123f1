Output window of the video pins
===============================

The specification asks that vid_data, vid_fval and vid_lval switch within 1.0 ns of the
forwarded clock's edge at the pins into 10 pF, with 0.6 ns of setup uncertainty, 0.05 ns of hold
uncertainty and 5% derates early and late. The window left after the uncertainty is 0.40 ns late
and 0.95 ns early, 1.35 ns in all.

Each pin and vid_clk itself leave through a DDR cell whose mux is selected by clk_host, so the
clock is the data from the host clock pad to every output pin. A clock used as data earns no
credit for the buffers that data and vid_clk share (the reports show 0.000 of clock reconvergence
pessimism), so the whole shared path is counted late on one side and early on the other.

Budget before the attempts
--------------------------

Run signoff-4 (commit 19f6258) missed the window at every corner in setup, by 0.707, 0.493 and
0.323 ns at slow, typical and fast, and in hold by 0.044 ns at slow. The worst setup case is
data rising against vid_clk falling, on the host clock's falling edge. At the slow corner the
data pin's pad took 4.447 ns rising with 0.377 ns of input slew, against 3.72 ns for vid_clk's pad
falling, and the 5% derates cost 0.675 ns over the 7.3 ns and 6.2 ns paths. The hold case is the
mirror image (data falling against vid_clk rising on the rising edge).

Three changes were tried, each as a flow run from the signoff-4 placement (clock tree, routing and
ECO again) and timed with ``make window-report``, which uses the flow's own extraction and the
sign-off's board load and drivers. On the signoff-4 layout it reads within 9 ps of the sign-off's
slacks (-0.698 against -0.707 ns at slow).

Attempts
--------

* **Strong pad inputs** (run vw1, commit 83b85f9). A buf_16 beside each DDR cell drives the pad,
  and the input slew at c2p fell from 0.38 to 0.06 ns. The pad's rise at 10 pF dropped from
  4.447 to 4.303 ns at slow. Its fall barely depends on slew, so setup and hold each gained about
  0.15 ns.
* **Centering** (run vw2, commit e7bddfd). Setup still missed by far more than hold, so a
  dlygate4sd2_1 now delays vid_clk's own mux select, about 0.30 ns at slow, 0.20 ns at typical and
  0.14 ns at fast. This moved 0.31 ns from hold to setup at slow.
* **Shorter shared path** (run vw3, commit 428dcba). The DDR cells already sit beside their pads
  with one leaf buffer per cell, and a shared leaf would earn nothing, because shared buffers get
  no credit here. What does count is the shared delay itself. The tree builder had put two
  buffers between the host clock mux and the spine's root, so the mux now sits beside the root
  and drives it directly, taking 0.22 ns off the shared path at slow.

.. table:: Worst slack of the window per run (ns, flow extraction)

   ===========  =================  =================  =================
   run          slow setup / hold  typ setup / hold   fast setup / hold
   ===========  =================  =================  =================
   signoff-4    -0.698 / -0.035    -0.490 / +0.132    -0.324 / +0.272
   vw1          -0.548 / +0.117    -0.403 / +0.223    -0.276 / +0.321
   vw2          -0.239 / -0.188    -0.205 / +0.029    -0.143 / +0.190
   vw3          -0.220 / -0.162    -0.195 / +0.045    -0.136 / +0.200
   ===========  =================  =================  =================

The sign-off's own timing of the vw3 changes, in run so-vw3 and again in the release run
release-1.0, reads within 7 ps of the flow's figures:

.. table:: Window slack at sign-off (ns)

   ===========  =================  =================  =================
   run          slow setup / hold  typ setup / hold   fast setup / hold
   ===========  =================  =================  =================
   signoff-4    -0.707 / -0.044    -0.493 / +0.128    -0.323 / +0.271
   release-1.0  -0.225 / -0.169    -0.197 / +0.043    -0.137 / +0.200
   ===========  =================  =================  =================

Limiting term
-------------

After all three changes the window still misses at every corner in setup and at slow in hold.
At the slow corner the setup and hold cases together miss by 0.38 ns. The derates cost 0.67 ns
in setup and 0.60 ns in hold, and 0.40 ns of the setup share falls on the two pads alone (the
data pad's 4.3 ns late and vid_clk's 3.7 ns early). That uses the whole 0.40 ns that the window
leaves late. The shared path adds 0.20 ns in setup and 0.11 ns in hold. With credit for it the
slow corner would still miss by about 0.04 ns after centering, so even a timer that gave the
credit would not close the window at 5% derates on the kit's 30 mA pad. The pads' own rise and
fall at a sharp input differ by 0.17 ns at slow, and that difference counts in both cases.

The requirement stays unmet, with the best figures of release-1.0 above.

Budget per corner
-----------------

The tables below were written by flow/window_budget.py from the window reports of the four
runs. The shared path ends at the last buffer that data and vid_clk both pass. Its clock-side
figure is vid_clk's early (setup) or late (hold) arrival there. The derate row is what the
5% derates add to the late path and take from the early one.

slow_1p08V_125C, setup
~~~~~~~~~~~~~~~~~~~~~~

============================================  ============  ============  ============  ============
term                                          signoff-4     drivers       centred       root-on-mux 
============================================  ============  ============  ============  ============
data pin                                      vid_data[4]   vid_data[4]   vid_data[4]   vid_data[4] 
host clock edge                               fall          fall          fall          fall        
shared path to                                trunk_north   trunk_north   trunk_north   trunk_north 
shared path, data side (ns)                   2.308         2.307         2.310         2.088       
shared path, clock side (ns)                  2.032         2.032         2.035         1.833       
data after it, to c2p (ns)                    0.559         0.602         0.600         0.602       
input slew at data pad c2p (ns)               0.377         0.056         0.056         0.056       
data pad (ns)                                 4.447         4.303         4.303         4.303       
clock after it, to its select (ns)            0.137         0.137         0.441         0.443       
clock select to pin: mux, driver, pad (ns)    4.048         4.095         4.098         4.097       
data at pin (ns)                              7.314         7.212         7.213         6.993       
vid_clk at pin (ns)                           6.217         6.264         6.574         6.373       
derate, 5% both ways (ns)                     0.675         0.673         0.689         0.668       
uncertainty (ns)                              0.600         0.600         0.600         0.600       
slack (ns)                                    -0.698        -0.548        -0.239        -0.220      
============================================  ============  ============  ============  ============

slow_1p08V_125C, hold
~~~~~~~~~~~~~~~~~~~~~

============================================  ============  ============  ============  ============
term                                          signoff-4     drivers       centred       root-on-mux 
============================================  ============  ============  ============  ============
data pin                                      vid_data[7]   vid_data[8]   vid_data[7]   vid_data[7] 
host clock edge                               rise          rise          rise          rise        
shared path to                                root          root          root          root        
shared path, data side (ns)                   1.275         1.274         1.278         1.034       
shared path, clock side (ns)                  1.467         1.465         1.470         1.200       
data after it, to c2p (ns)                    0.624         0.682         0.681         0.683       
input slew at data pad c2p (ns)               0.280         0.050         0.050         0.050       
data pad (ns)                                 3.725         3.716         3.716         3.716       
clock after it, to its select (ns)            0.342         0.344         0.649         0.651       
clock select to pin: mux, driver, pad (ns)    4.800         4.696         4.694         4.694       
data at pin (ns)                              5.624         5.672         5.675         5.433       
vid_clk at pin (ns)                           6.609         6.505         6.813         6.545       
derate, 5% both ways (ns)                     0.611         0.608         0.623         0.598       
uncertainty (ns)                              0.050         0.050         0.050         0.050       
slack (ns)                                    -0.035        0.117         -0.188        -0.162      
============================================  ============  ============  ============  ============

typ_1p20V_25C, setup
~~~~~~~~~~~~~~~~~~~~

============================================  ============  ============  ============  ============
term                                          signoff-4     drivers       centred       root-on-mux 
============================================  ============  ============  ============  ============
data pin                                      vid_data[4]   vid_data[4]   vid_data[4]   vid_data[4] 
host clock edge                               fall          fall          fall          fall        
shared path to                                trunk_north   trunk_north   trunk_north   trunk_north 
shared path, data side (ns)                   1.470         1.470         1.472         1.337       
shared path, clock side (ns)                  1.295         1.295         1.297         1.175       
data after it, to c2p (ns)                    0.364         0.392         0.389         0.392       
input slew at data pad c2p (ns)               0.253         0.038         0.037         0.038       
data pad (ns)                                 2.740         2.644         2.644         2.644       
clock after it, to its select (ns)            0.091         0.091         0.285         0.285       
clock select to pin: mux, driver, pad (ns)    2.297         2.317         2.318         2.318       
data at pin (ns)                              4.574         4.506         4.505         4.373       
vid_clk at pin (ns)                           3.683         3.703         3.900         3.778       
derate, 5% both ways (ns)                     0.412         0.409         0.420         0.407       
uncertainty (ns)                              0.600         0.600         0.600         0.600       
slack (ns)                                    -0.490        -0.403        -0.205        -0.195      
============================================  ============  ============  ============  ============

typ_1p20V_25C, hold
~~~~~~~~~~~~~~~~~~~

============================================  ============  ============  ============  ============
term                                          signoff-4     drivers       centred       root-on-mux 
============================================  ============  ============  ============  ============
data pin                                      vid_data[7]   vid_data[8]   vid_data[7]   vid_data[7] 
host clock edge                               rise          rise          rise          rise        
shared path to                                root          root          root          root        
shared path, data side (ns)                   0.808         0.807         0.810         0.660       
shared path, clock side (ns)                  0.928         0.926         0.930         0.764       
data after it, to c2p (ns)                    0.401         0.438         0.437         0.439       
input slew at data pad c2p (ns)               0.178         0.033         0.033         0.033       
data pad (ns)                                 2.091         2.074         2.074         2.074       
clock after it, to its select (ns)            0.223         0.225         0.417         0.419       
clock select to pin: mux, driver, pad (ns)    2.967         2.895         2.895         2.894       
data at pin (ns)                              3.300         3.319         3.321         3.173       
vid_clk at pin (ns)                           4.118         4.046         4.242         4.077       
derate, 5% both ways (ns)                     0.370         0.367         0.377         0.361       
uncertainty (ns)                              0.050         0.050         0.050         0.050       
slack (ns)                                    0.132         0.223         0.029         0.045       
============================================  ============  ============  ============  ============

fast_1p32V_m40C, setup
~~~~~~~~~~~~~~~~~~~~~~

============================================  ============  ============  ============  ============
term                                          signoff-4     drivers       centred       root-on-mux 
============================================  ============  ============  ============  ============
data pin                                      vid_data[4]   vid_data[4]   vid_data[4]   vid_data[4] 
host clock edge                               fall          fall          fall          fall        
shared path to                                trunk_north   trunk_north   trunk_north   trunk_north 
shared path, data side (ns)                   0.968         0.967         0.969         0.881       
shared path, clock side (ns)                  0.854         0.854         0.855         0.776       
data after it, to c2p (ns)                    0.247         0.265         0.263         0.264       
input slew at data pad c2p (ns)               0.171         0.026         0.026         0.026       
data pad (ns)                                 1.954         1.898         1.898         1.898       
clock after it, to its select (ns)            0.064         0.064         0.195         0.194       
clock select to pin: mux, driver, pad (ns)    1.528         1.536         1.536         1.537       
data at pin (ns)                              3.169         3.130         3.130         3.043       
vid_clk at pin (ns)                           2.446         2.454         2.586         2.507       
derate, 5% both ways (ns)                     0.280         0.278         0.285         0.277       
uncertainty (ns)                              0.600         0.600         0.600         0.600       
slack (ns)                                    -0.324        -0.276        -0.143        -0.136      
============================================  ============  ============  ============  ============

fast_1p32V_m40C, hold
~~~~~~~~~~~~~~~~~~~~~

============================================  ============  ============  ============  ============
term                                          signoff-4     drivers       centred       root-on-mux 
============================================  ============  ============  ============  ============
data pin                                      vid_data[7]   vid_data[8]   vid_data[7]   vid_data[8] 
host clock edge                               rise          rise          rise          rise        
shared path to                                root          root          root          root        
shared path, data side (ns)                   0.534         0.534         0.536         0.438       
shared path, clock side (ns)                  0.611         0.611         0.613         0.505       
data after it, to c2p (ns)                    0.273         0.295         0.295         0.296       
input slew at data pad c2p (ns)               0.127         0.023         0.023         0.023       
data pad (ns)                                 1.389         1.375         1.375         1.375       
clock after it, to its select (ns)            0.156         0.156         0.288         0.289       
clock select to pin: mux, driver, pad (ns)    2.107         2.066         2.065         2.065       
data at pin (ns)                              2.196         2.204         2.206         2.109       
vid_clk at pin (ns)                           2.874         2.833         2.966         2.859       
derate, 5% both ways (ns)                     0.252         0.251         0.257         0.247       
uncertainty (ns)                              0.050         0.050         0.050         0.050       
slack (ns)                                    0.272         0.321         0.190         0.200       
============================================  ============  ============  ============  ============


Floor per edge
--------------

The budgets above take the worst setup and the worst hold of the window, which fall on different
clk_host edges and here on different pins. Centering moves vid_clk's edge, so it can only trade
the setup and hold of one edge against each other. At one clk_host edge and one pin, a delay d
added to the path that places vid_clk's edge raises the setup slack by 0.95 d and lowers the
hold slack by 1.05 d. The sum of the two slacks therefore moves by only -0.10 d, the derate on
the added delay, and no placing of that edge can bring both slacks to zero or above where the
sum is negative. Exactly, both can reach zero only if setup / 0.95 + hold / 1.05 is at least
zero, which has the sign of the sum in every row below. Because vid_clk's rising edge comes from
clk_host's rising edge and its falling edge from the falling one, a duty-cycle correction on
vid_clk's select can place the two edges apart, and it can close the window only where the floor
of each edge is at least zero.

We timed release 1.0's layout in run window-floor-1.0. It is the routed database that run
release-1.1b rebuilt from its clean clone, timed with ``make window-report WINDOW_EDGES=1`` at the
three corners and read with ``flow/window_budget.py --edges``. The worst slacks of its default
report equal run vw3's in the first table (-0.220 / -0.162 ns at slow, -0.195 / +0.045 ns at
typical, -0.136 / +0.200 ns at fast). Its per-edge lines at the slow corner read::

   window edge slow_1p08V_125C rise setup 0.030 hold -0.158 sum -0.128 ns at vid_data[10]
   window edge slow_1p08V_125C fall setup -0.212 hold -0.103 sum -0.314 ns at vid_data[10]

For each clk_host edge the report times every video pin from that edge through its DDR mux
select, and the floor is the setup slack plus the hold slack of the pin whose sum is lowest.
The vid_clk derate column is what the 5% derates on vid_clk's network delay take from that sum,
with the delay early in setup and late in hold.

.. table:: Floor per clk_host edge, run window-floor-1.0 (ns, flow extraction)

   ===============  =========  ============  =======  =======  =======  ==============
   corner           host edge  data pin      setup    hold     floor    vid_clk derate
   ===============  =========  ============  =======  =======  =======  ==============
   slow_1p08V_125C  rise       vid_data[10]  +0.030   -0.158   -0.128   0.620
   slow_1p08V_125C  fall       vid_data[10]  -0.212   -0.103   -0.314   0.674
   typ_1p20V_25C    rise       vid_data[10]  +0.171   +0.050   +0.221   0.387
   typ_1p20V_25C    fall       vid_data[10]  -0.189   +0.308   +0.120   0.400
   fast_1p32V_m40C  rise       vid_data[10]  +0.240   +0.205   +0.445   0.271
   fast_1p32V_m40C  fall       vid_data[10]  -0.131   +0.524   +0.393   0.265
   ===============  =========  ============  =======  =======  =======  ==============

The floor is below zero at the slow corner on both edges, by 0.128 ns on the rising edge and by
0.314 ns on the falling one. No centering can close the window, whether it moves both of
vid_clk's edges together or corrects its duty cycle. At typical and fast both floors are
positive, so a duty-cycle correction could close those two corners, but not the slow one. The
centering delay of run vw2 already costs 0.03 ns of each slow floor, and every further delay on
vid_clk's select costs a tenth of itself. Note that all pins share vid_clk's edge, so the worst
setup and the worst hold of one edge over all pins can only give a lower floor than the single
pin's in the table.

The script stops with exit 1 where a report is incomplete. On a copy of the slow report cut off
inside its falling-edge section it printed ``no complete fall edge section for
slow_1p08V_125C`` and no table.

Two things were not checked. The figures are the flow's extraction, not the sign-off's, which
read within 7 ps of the flow at the worst setup and hold. The per-edge paths are timed from
clk_host through the DDR mux selects only, so they leave out the DDR flops' own paths, which
are held to the next vid_clk edge.

Floor per edge on the three-lane derivative
-------------------------------------------

We timed the derivative's routed layout in run window-floor-b3 with ``make b3-window-report``
(the same report with ``WINDOW_EDGES=1`` on the derivative's database) and read it with
``flow/window_budget.py --edges berkane3=build/berkane3/flow``. The routed DEF is the one that
run make-signoff-1 built from its clean clone, equal byte for byte, so the layout is the one that
run berkane3-signoff-1 judged in its first pass. Its default report gives -0.222 ns of setup
and -0.173 ns of hold at the slow corner on the flow's extraction, against the sign-off's -0.235
and -0.189 ns.

.. table:: Floor per clk_host edge, run window-floor-b3 (ns, flow extraction)

   ===============  =========  ============  =======  =======  =======  ==============
   corner           host edge  data pin      setup    hold     floor    vid_clk derate
   ===============  =========  ============  =======  =======  =======  ==============
   slow_1p08V_125C  rise       vid_data[10]  +0.026   -0.168   -0.142   0.628
   slow_1p08V_125C  fall       vid_data[10]  -0.214   -0.111   -0.325   0.679
   typ_1p20V_25C    rise       vid_data[10]  +0.168   +0.042   +0.211   0.392
   typ_1p20V_25C    fall       vid_data[10]  -0.190   +0.303   +0.113   0.403
   fast_1p32V_m40C  rise       vid_data[10]  +0.238   +0.200   +0.438   0.275
   fast_1p32V_m40C  fall       vid_data[10]  -0.132   +0.521   +0.388   0.267
   ===============  =========  ============  =======  =======  =======  ==============

The slow floors are 0.014 ns (rising) and 0.011 ns (falling) below release 1.0's, and the
derate on vid_clk's select path is 0.008 and 0.005 ns larger; the rest was not traced. As at the
release, no centering or
duty-cycle correction of vid_clk closes the window on this layout. The same two things were not
checked as for the release: the sign-off's extraction, and the DDR flops' own paths.
