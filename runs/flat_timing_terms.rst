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

Release 1.2
-----------

Release 1.2 is the top of run top-route-l on the views of tile-route-i. Its
check was run once at SS, FF and TT with three jobs, the kit libraries of
the Makefile's corner lists and the fake SRAM's typical view. The inputs
were copies of tile-route-i's final netlist, SPEF and six timing views,
and of the netlist and SPEF of top-route-l's final stage as it ran before
the last hold stage was added (design review C33). That hold stage adds
three buffers on scan inputs in the feeder and changes no result path.
The own check on the final top gave the lines in section "Own check on
release 1.2" below.

The largest difference was timed in the check's own sessions as in the
first sections: the worst path through the pin with and without the
derates, the pin slack with reconvergence pessimism removal on and off, and
the worst path into the same capture register. The tile alone split the
model's arc in the same way.

Largest difference per corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check's lines, for top-route-l with tile-route-i::

    flat-timing: ss: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference -8.2 ps (hold at u_tile0/res_data[98])
    flat-timing: ff: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference +4.2 ps (setup at u_tile3/res_data[122])
    flat-timing: tt: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference -5.9 ps (hold at u_tile6/res_data[19])
    flat-timing: pass  every tile boundary path agrees within 10 ps

At each corner the checks timed on their worst paths are hold at the eight
tiles' ``res_ready`` pins, and they agree within 0.85 ps. Every largest
difference is measured on pin slacks.

=====================  ======  ==========  =====  ===========================
Run                    Corner  Difference  Check  Pin
=====================  ======  ==========  =====  ===========================
top-route-l            SS      -8.2 ps     hold   ``u_tile0/res_data[98]``
top-route-l            FF      +4.2 ps     setup  ``u_tile3/res_data[122]``
top-route-l            TT      -5.9 ps     hold   ``u_tile6/res_data[19]``
=====================  ======  ==========  =====  ===========================

The SS figure is -8.195 ps unrounded (model 213.947 ps, flat 205.751 ps).
Unlike those of release-1.0 and top-route-i it is a hold check, and the
flat view reads less slack than the model.

Terms
~~~~~

The check at SS runs from a register of ``u_tile0`` through the result port
to a result register of the top's merge unit. It is launched by
``u_tile0/ofmt.entry_data[0][98]$_DFF_P_`` and captured by
``u_merge.result_data[98]$_SDFF_PN0_``. On this top the port drives a
``BUFx2`` (``place4954``) before the merge unit's AND2 (``_10440_``). In
both views the worst path falls at the pin.

For hold the rows count the other way round. Launch delays count positive,
and the capture clock latency (with its 5% late derate), the uncertainty
and the hold time count negative. Launch delays are nominal, and the 5%
early derate on them has a row of its own. The rows add up to the slack and
the difference within 0.01 ps of rounding. All figures are of top-route-l
with tile-route-i at SS.

==========================================================  =======  =======  ==========
Term                                                        Model    Flat     Difference
==========================================================  =======  =======  ==========
capture edge                                                0.00     0.00     0.00
capture clock latency, late derate                          -550.91  -550.91  0.00
clock uncertainty                                           -8.00    -8.00    0.00
library hold time of the capture register                   -7.99    -7.99    0.00
clock reconvergence pessimism on the path                   0.00     0.00     0.00
top's clock tree, ``clk`` to the tile's clock driver        198.31   198.31   0.00
tile's clock driver ``tile_clock_5``                        28.12    24.77    -3.36
clock wire from that driver to the tile's first buffer      18.56    19.55    +0.99
tile's clock tree to the launch register                    243.01   244.01   +1.01
launch register, clock to output                            58.93    58.93    0.00
tile's data path to the port buffer                         35.74    35.74    0.00
port buffer with the port's load                            30.37    28.71    -1.67
port net to the top's buffer ``place4954``                  21.15    22.49    +1.34
top's buffer, AND2 and wires to the capture register        180.58   180.82   +0.24
5% early derate on the launch path                          -40.74   -40.67   +0.07
**slack of the worst path through the pin**                 207.13   205.75   -1.38
pin slack above the worst path's slack                      6.82     0.00     -6.82
**pin slack that the check compares**                       213.95   205.75   -8.20
==========================================================  =======  =======  ==========

The model's tile rows are parts of the early arc, 382.33 ps nominal, read
at an effective capacitance of 7.76 fF. The tile alone (tile-route-i) was
timed with the views' clock transition at SS (13.7 ps), the derates and
uncertainty off, zero output delay and the port loaded with 7.76 fF before
the SPEF was read again. It gave 382.21 ps. At the table's own loads of
5.76 fF and 11.52 fF it gave 379.97 ps and 386.76 ps, which the table holds
to within 0.002 ps. The 0.12 ps is therefore the table's straight-line
interpolation between those loads, and it is left in the model's port
buffer row. The clock wire row of the model is the top's wire to the tile
pin (4.27 ps) plus the tile's own wire from the clock port to
``clkbuf_regs_0_clk`` (14.28 ps).

Cause
~~~~~

The paths agree to -1.38 ps. The other 6.82 ps is again reconvergence
pessimism credit, but this time the model's pin slack takes it and the flat
one does not. The worst hold path into ``u_merge.result_data[98]`` starts
at the top's ``res_ready[0]`` register, whose clock shares the ``clk`` port
and its first buffer ``wire6994`` with the capture register, and enters the
AND2 on its other input. Both views read it alike::

                           -6.820  552.091   clock reconvergence pessimism
                            7.991  560.082   library hold time
                                   560.082   data required time
    ---------------------------------------------------------------------------------
                                   560.082   data required time
                                  -706.893   data arrival time
    ---------------------------------------------------------------------------------
                                   146.811   slack (MET)

With removal turned off, the model's pin slack falls to its path's slack,
207.13 ps, and the flat pin slack stays at 205.75 ps. In the model view both
transitions at the tile pin carry the credit (fall 213.95 ps with removal
and 207.13 ps without, rise 243.05 ps and 236.23 ps). In the flat view only
the rise at the port buffer's output carries it (241.18 ps and 234.36 ps),
and the fall, which is the worst, does not. Which transition the timer
credits decides the sign of the difference. At release-1.0 and top-route-i
the flat pin took the credit on its worst transition, and here the model
pin does.

Of the path terms, the largest is again the top's clock driver of the
tile's ``clk``. The model loads ``tile_clock_5`` with the tile pin's
18.31 fF as one lumped load behind 0.51 fF of top wire, which gives an
effective 14.15 fF. The flat view puts the resistance of the tile's clock
wire between them (14.31 fF of wire on the net in all), and the effective
load falls to 5.79 fF. The driver reads 3.36 ps faster flat, and since hold
counts launch delays positive, this lowers the flat slack. The wire behind
it reads 0.99 ps slower. The top's tree delivers 64.97 ps of slew at ``u_tile0``'s first
clock buffer, where the tile alone with the views' transition has 58.97 ps
on the early side, which makes the tile's tree 1.01 ps slower flat. The
port buffer shows the same effect at the other end of the arc. The model
reads the arc at 7.76 fF of the port net's 17.50 fF, while in the flat view
the buffer sees an effective 6.79 fF behind the net's resistance. It reads
1.67 ps faster flat and the port net 1.34 ps slower. The tile's registers
and data path agree to 0.01 ps.

Other corners
~~~~~~~~~~~~~

The FF and TT figures were timed in both views for their pin and path
slacks with removal on and off, but not split term by term. Slacks are in
ps, for top-route-l with tile-route-i.

======  =====  ============================  =========  ==========  =========  ==========
Corner  Check  Pin                           Model pin  Model path  Flat pin   Flat path
======  =====  ============================  =========  ==========  =========  ==========
FF      setup  ``u_tile3/res_data[122]``     646.82     646.82      651.05     647.18
TT      hold   ``u_tile6/res_data[19]``      212.81     207.86      206.88     206.88
======  =====  ============================  =========  ==========  =========  ==========

At FF the paths agree to +0.37 ps, and the flat pin slack stands 3.86 ps
above its path. That is the credit of the worst path into
``u_merge.result_data[506]$_SDFF_PN0_``, from the top's ``res_ready[3]``
register, as at release-1.0 and top-route-i. At TT the paths agree to
-0.98 ps, and the model's pin slack stands 4.94 ps above its path, the
credit of the worst path into ``u_merge.result_data[787]$_SDFF_PN0_`` from
``res_ready[6]``, as at SS. With removal off, every pin slack of the table
equals its path's slack.

Own check on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The own check, run with the other own checks on tile-route-i and on the
final top of top-route-l after its last hold stage (before the slew stage's
fix of design review C35), gave the same lines::

    flat-timing: ss: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference -8.2 ps (hold at u_tile0/res_data[98])
    flat-timing: ff: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference +4.2 ps (setup at u_tile3/res_data[122])
    flat-timing: tt: 6230 pin checks compared, 8 of them on their worst paths, 282 without a path in either view, largest difference -5.9 ps (hold at u_tile6/res_data[19])
    flat-timing: pass  every tile boundary path agrees within 10 ps

What was not done
~~~~~~~~~~~~~~~~~

The FF and TT checks were not split term by term, and the second SS
figure, -8.1 ps (hold at ``u_tile7/res_data[87]``), was not taken apart.
The top built after the slew stage's fix was not taken apart. The release
notes give the own check's lines on that top.
