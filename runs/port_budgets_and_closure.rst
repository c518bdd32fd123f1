Port budgets, crossings and the last core paths
===============================================

Runs partial-1 to partial-3 are partial sign-off runs (``signoff run --only``) after the first
full run. Partial-1 judged the signoff-1 layout with new constraints and configuration; partial-2
and partial-3 judged layouts built again by ``make eco`` from the same netlist.

Constraints and configuration
-----------------------------

The limits measure the SPI and scan port budgets against the clock's edge at its pin, which is
the default at pads. The constraints had counted them from the mean register arrival, which the
clock tree moved by 1.8 to 2.7 ns. They now name the clock plainly. The D-PHY's analog ports got
the board's buffer as driver and its 10 pF as load, which no analog pad can meet; they now get
neither. The 21 output pads' outer pins are listed as facing the 10 pF board load, which their
delay tables reach. Crossing entries name the reset synchronizers, the two-flop synchronizers,
the FIFO words and SPI request fields that they qualify, and two cases that sign-off takes on
their reason (the SPI clear, released by chip select, and the register read data).

::

   partial-1 (signoff-1 layout):
   PASS  crossings, electrical, sdc, constrained, exceptions (their pending rows then removed)
   fail hold/shift/slow_1p08V_125C: -0.19066 ns, scan_in[0] to u_core.u_csi_rx.byte1[6]/SCD

The scan-in hold miss is new: with the budget at the pin the 2 ns input hold meets the full
clock insertion delay, and the layout had been repaired against the old budget.

Flow
----

Removing the port-budget helper from the constraints also removed the propagated clocks from
the flow's sessions after the tree (partial-2's first build timed the ECO with ideal clocks). The
flow now propagates every clock in both modes once the tree exists.

The two column-sum read paths that missed by 0.126 ns in signoff-1 read +0.68 ns in the flow.
Their nets are long and their slews reach 1.4 ns, and sign-off's maximum-RC extraction puts
about 11% more capacitance on them. The ECO stage now keeps 1.1 ns of setup slack in hand, and
leaves the video pins out of setup repair, because no cell change moves their window and the
repair otherwise stops on them.

==========  =======================  ====================  ===================  ==================
run         change                   func setup, slow      shift hold, slow     video window, slow
==========  =======================  ====================  ===================  ==================
signoff-1   before                   -0.126 ns (2 paths)   met                  -0.740 / -0.071
partial-1   constraints only         -0.126 ns             -0.191 ns (2 paths)  -0.740 / -0.071
partial-2   ECO margin 0.9 ns        -0.0002 ns (1 path)   +0.363 ns            -0.741 / -0.078
partial-3   ECO margin 1.1 ns        +0.159 ns             +0.363 ns            -0.741 / -0.078
==========  =======================  ====================  ===================  ==================

In partial-3 every setup, hold, recovery, removal and pulse-width item of both modes and all
three corners passes except the video window (output setup -0.741 ns slow, -0.513 ns typical,
-0.341 ns fast; output hold -0.078 ns slow), which stays pending as explained in the record of
the output window.

Not run on the partial-3 layout: the checks outside slack, electrical, sdc, crossings, clocks,
constrained and exceptions. In particular DRC, LVS, IR drop, power, routing and the gate-level
runs were last run in signoff-1, on the layout before these ECO changes. The fill for Activ and
poly density and the bond-pad via markers are not done.

The kit's bond pad then got generated Liberty views and a model with one input pin, as its LEF
has it by default. Partial-4 passes the macro and structure checks with them.
