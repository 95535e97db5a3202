# Tile wire RC

# Each value is the platform's times a factor fitted in run rc-corr-c, so that
# the estimate on the guides of tile-route-c gives the slack of its routed
# SPEF on the 200 worst setup endpoints at SS. With the platform's values the
# global route estimate was off by +3.5 ps on average (RMS 18.3 ps, 70 of 200
# within 10 ps), with these by -0.9 ps (RMS 6.4 ps, 169 of 200).
#
# M2 gets 0.684 of its capacitance to offset the estimator's length, not the
# wire's: it counts 169,598 um of M2 against 94,700 um in the guides and
# 81,850 um routed, the excess presumably its pin connections, and the router
# moves wire from M2 up to M3 and M4. M3 to M5 take 1.046, 1.128 and 0.988 of
# the capacitance and 1.233, 1.414 and 1.263 of the resistance. The values
# hold for M2 to M5 of the tile and were not fitted on the top.
set_layer_rc -layer M2 -resistance 4.6693E-02 -capacitance 1.2623E-01
set_layer_rc -layer M3 -resistance 4.4789E-02 -capacitance 1.6104E-01
set_layer_rc -layer M4 -resistance 2.8716E-02 -capacitance 2.1368E-01
set_layer_rc -layer M5 -resistance 2.4377E-02 -capacitance 1.6953E-01

# Steiner-tree wires for signals, fitted the same way on the placement
# estimate (1.174 of the capacitance, 1.501 of the resistance). They set the
# resizer's wire model in these sessions. Clock wires keep the platform's
# values because a slack fit cannot see their common latency.
set_wire_rc -signal -resistance 4.8505E-02 -capacitance 2.0348E-01
