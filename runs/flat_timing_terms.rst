Flat timing against the tile models, term by term
=================================================

Release 1.0's flat-timing check passed at FF with +10.0 ps, on its limit of
10 ps, at the setup check of ``u_tile3/res_data[108]``, and the cause had not
been found. This record runs the check again on run release-1.0 and on run
top-route-i with tile-route-f, and takes the largest difference of each
apart term by term.

What was run
------------

The check was run as it stands, with the kit libraries of the Makefile's
corner lists and the fake SRAM's typical view, once for each build::

    TILE_NETLIST=<tile>/6_final.v TILE_SPEF=<tile>/6_final.spef \
    TOP_NETLIST=<top>/6_final.v TOP_SPEF=<top>/6_final.spef \
    TILE_VIEWS=<tile views> CORNERS=<corners> JOBS=<2 or 3> \
    scripts/check_flat_timing.sh <work folder>

Run release-1.0 was checked at FF, then at SS and TT, with the tile views
that its hand-off copied. Run top-route-i was checked at SS, FF and TT with
the views of tile-route-f, on copies of both levels' final netlists and SPEF
taken once the top's flow had ended with ``rc=0``.

The largest difference of each build was then timed in the sessions that the
check sets up (its timing setup, with the tile's early view read with
``-min`` in the model view), through the same pins as the check:

* ``report_checks -path_delay max -through <pin> -format full_clock_expanded``
  with the derates, and again with all derates set to 1.0
* the pin slack with clock reconvergence pessimism removal on and off
* the worst path into the same capture register

The model's clock-to-output arc was split by timing the tile alone as its
views are written. The clock port had the views' transition (14.7 ps at FF
for release-1.0, 8.1 ps for tile-route-f), the derates and uncertainty were
off, the output delay was zero, and the port load was set to the effective
capacitance at which the top reads the arc before the SPEF was read again.
The tile alone gave the arc to within 0.01 ps (294.97 ps against 294.97 ps,
and 296.09 ps against 296.08 ps).

Largest difference per corner
-----------------------------

The check's lines at FF, of release-1.0 and of top-route-i::

    flat-timing: ff: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference +10.0 ps (setup at u_tile3/res_data[108])
    flat-timing: ff: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference +8.8 ps (setup at u_tile4/res_data[43])

Both builds pass at every corner. Every largest difference is measured on
pin slacks, since none exceeds the 10 ps above which the check times the
worst paths.

=====================  ======  ==========  =====  ===========================
Run                    Corner  Difference  Check  Pin
=====================  ======  ==========  =====  ===========================
release-1.0            SS      +6.5 ps     setup  ``u_tile3/res_ready``
release-1.0            FF      +10.0 ps    setup  ``u_tile3/res_data[108]``
release-1.0            TT      +3.0 ps     setup  ``u_tile3/res_ready``
top-route-i            SS      -2.3 ps     hold   ``u_tile4/res_data[118]``
top-route-i            FF      +8.8 ps     setup  ``u_tile4/res_data[43]``
top-route-i            TT      -1.7 ps     hold   ``u_tile4/res_data[118]``
=====================  ======  ==========  =====  ===========================

Release 1.0's +10.0 ps is 9.997 ps unrounded (model 633.795 ps, flat
643.792 ps), just below the limit, so it was never timed path by path.

Terms
-----

Both checks are setup checks at FF from a tile register through the result
port to a result register of the top's merge unit, which the top's tree
clocks. Each row below is a term's share of the slack in ps, so that launch
delays count negative and the rows add up to the slack. Launch delays are
nominal, and the 5% late derate on them has a row of its own. The capture
clock latency is given as timed, with its 5% early derate. The difference
is flat minus model, and the rows add up to it within 0.02 ps of rounding.

The first table is release-1.0 at FF, the setup check at
``u_tile3/res_data[108]``, launched by ``u_tile3/_99967_`` and captured by
``u_merge.result_data[492]$_SDFF_PN0_``.

==========================================================  =======  =======  ==========
Term                                                        Model    Flat     Difference
==========================================================  =======  =======  ==========
capture edge                                                904.22   904.22   0.00
capture clock latency, early derate                         293.71   293.71   0.00
clock uncertainty                                           -27.00   -27.00   0.00
library setup time of the capture register                  -14.22   -14.22   0.00
clock reconvergence pessimism on the path                   0.00     0.00     0.00
top's clock tree, ``clk`` to the tile's clock driver        -151.75  -151.75  0.00
tile's clock driver ``tile_clock_9``                        -16.74   -15.35   +1.39
clock wire from that driver to the tile's first buffer      -18.89   -19.47   -0.58
tile's clock tree to the launch register                    -150.91  -150.84  +0.07
launch register, clock to output                            -40.90   -40.90   0.00
tile's data path to the port buffer                         -75.92   -75.92   0.00
port buffer with the port's load                            -11.74   -11.62   +0.12
port net to the top's AND2                                  -1.10    -1.09    +0.01
top's AND2 and wire to the capture register                 -30.07   -30.12   -0.05
5% late derate on the launch path                           -24.90   -24.85   +0.05
**slack of the worst path through the pin**                 633.80   634.80   +1.01
pin slack above the worst path's slack                      0.00     8.99     +8.99
**pin slack that the check compares**                       633.80   643.79   +10.00
==========================================================  =======  =======  ==========

The second is top-route-i with tile-route-f at FF, the setup check at
``u_tile4/res_data[43]``, launched by ``u_tile4/_89605_`` and captured by
``u_merge.result_data[555]$_SDFF_PN0_``.

==========================================================  =======  =======  ==========
Term                                                        Model    Flat     Difference
==========================================================  =======  =======  ==========
capture edge                                                904.22   904.22   0.00
capture clock latency, early derate                         289.02   289.02   0.00
clock uncertainty                                           -27.00   -27.00   0.00
library setup time of the capture register                  -15.94   -15.94   0.00
clock reconvergence pessimism on the path                   0.00     0.00     0.00
top's clock tree, ``clk`` to the tile's clock driver        -126.89  -126.89  0.00
tile's clock driver ``tile_clock_13``                       -16.98   -15.04   +1.94
clock wire from that driver to the tile's first buffer      -20.79   -21.63   -0.84
tile's clock tree to the launch register                    -143.81  -144.36  -0.55
launch register, clock to output                            -35.71   -35.71   0.00
tile's data path to the port buffer                         -86.79   -86.79   0.00
port buffer with the port's load                            -12.09   -11.88   +0.21
port net to the top's AND2                                  -1.41    -1.38    +0.03
top's AND2 and wire to the capture register                 -39.40   -39.43   -0.03
5% late derate on the launch path                           -24.19   -24.16   +0.03
**slack of the worst path through the pin**                 642.24   643.04   +0.81
pin slack above the worst path's slack                      0.00     8.03     +8.03
**pin slack that the check compares**                       642.24   651.07   +8.83
==========================================================  =======  =======  ==========

In the model the tile's rows are parts of one arc, 294.97 ps and 296.08 ps
nominal, which the top derates as a single cell delay by 5%. The flat view
derates each cell and net by the same 5%, so the derate row differs only by
5% of the nominal difference. The clock wire row of the model is the top's
wire to the tile pin (3.66 ps and 3.47 ps) plus the tile's own wire inside
the arc, timed from an ideal ramp at the clock port (15.23 ps and 17.33 ps).
The port rows compare the arc read at the pin's effective capacitance
(2.65 fF and 2.80 fF) with the port buffer driving the top's wire and the
AND2 input in the flat view (2.92 fF and 3.12 fF in all).

Cause
-----

The paths agree to +1.0 ps at release-1.0 and +0.8 ps at top-route-i. The
rest of each difference, 8.99 ps and 8.03 ps, is not in any path. It is the
flat view's pin slack at the port buffer's output standing above the slack
of the worst path through that pin. The amounts equal the clock
reconvergence pessimism of the worst path into the same capture register,
which starts at the top's ``res_ready[3]`` and ``res_ready[4]`` registers,
whose clock shares the top's ``clk`` port and its first two buffers with the
capture register. Those paths read, at release-1.0 and at top-route-i::

    8.990 1179.919   clock reconvergence pessimism
    8.028 1174.268   clock reconvergence pessimism

With reconvergence pessimism removal turned off, the flat pin slacks fall to
their paths' slacks, 634.80 ps and 643.04 ps, while the model pin slacks
stay at 633.80 ps and 642.24 ps. The timer gives the pin the credit of the
other launch that ends at the same register, as the check's own script
notes for hold at ``res_ready``. The model view does the same on the
falling transition at the tile pin (660.06 ps with removal, 651.07 ps
without, at release-1.0), which is not its worst, so its pin slack is right.

Of the path terms, the largest is the top's clock driver of the tile's
``clk``. The model loads it with the tile pin's capacitance as one lumped
load (17.85 fF and 20.22 fF with the top's wire), where the flat view puts
the tile's wire resistance between them. The driver reads 1.39 ps and
1.94 ps faster flat, and the wire behind it 0.58 ps and 0.84 ps slower. At
top-route-i the top's tree delivers 69.1 ps of slew at ``u_tile4``'s first
clock buffer, against the 63 ps for which the views were written, which
makes the tile's tree 0.55 ps slower flat. The tile's registers and data
paths agree to 0.01 ps.

The other large FF figures of top-route-i, +8.7 ps at
``u_tile4/res_data[29]`` and +8.3 ps at ``u_tile4/res_data[109]``, were not
taken apart.

Own check on the final databases
--------------------------------

``make own-checks`` on the final databases of tile-route-g and top-route-i,
after the top's swap stage had taken its hold step, gave the same largest
differences::

    flat-timing: ss: 6230 pin checks compared, 9 of them on their worst paths, 282 without a path in either view, largest difference -2.3 ps (hold at u_tile4/res_data[118])
    flat-timing: ff: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference +8.8 ps (setup at u_tile4/res_data[43])
    flat-timing: tt: 6230 pin checks compared, 10 of them on their worst paths, 282 without a path in either view, largest difference -1.7 ps (hold at u_tile4/res_data[118])
    flat-timing: pass  every tile boundary path agrees within 10 ps
