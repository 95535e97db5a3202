Runs
====

Each row is one run of the flow, named by level, stage and letter. Setup
figures are at SS and hold figures at FF, with 5% OCV and 27 ps (setup) and
8 ps (hold) of uncertainty. Before the clock tree the clocks are ideal and
wires are estimated from the placement. A dash means the stage doesn't give
the figure.

============  ===========================  ===========================  ==============  ==============  =============  ========  =====  ======  =====================
Run           Commit                       Stage                        Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Overflow  DRC    Cells   Area (um2)
============  ===========================  ===========================  ==============  ==============  =============  ========  =====  ======  =====================
tile-place-a  0ac23c3                      placed                       -9.0            -39.1           -1.6           \-        \-     56,717  \-
tile-place-b  0ac23c3 RTL, 802a269 flow    placed                       +10.9           0               -1.6           \-        \-     56,871  9,356.7
tile-place-d  4a03dd2                      placed                       +20.5           0               -1.6           \-        \-     56,891  9,358.8
top-place-d   d80622f                      placed                       +51.3 (clk)     0               +1.4           \-        \-     8,475   1,418.7
top-place-e   828d2b0                      placed                       +61.8 (clk)     0               -0.5           \-        \-     10,938  \-

tile-route-b  0ac23c3 RTL, 802a269 flow    clock tree                   -0.4            -0.7            +9.2           \-        \-     \-      \-
tile-route-b  0ac23c3 RTL, 802a269 flow    global route                 -38.4           -768.8          +7.4           0         \-     \-      \-
tile-route-b  0ac23c3 RTL, 802a269 flow    detailed route, 2 passes     +52.3           0               -9.4           \-        5,739  \-      \-

top-route-a   8cf8f1a                      clock tree                   +0.1            0               +1.2           \-        \-     \-      \-
top-route-a   8cf8f1a                      global route, repaired       -3.4            \-              +9.7           0         \-     \-      \-
top-route-a   8cf8f1a                      detailed route               +31.6           0               -32.7          \-        0      \-      \-
top-route-a   8cf8f1a                      ECO                          +6.1            0               +10.0          \-        0      \-      \-
top-route-b   0c184fe                      placed                       +54.3           0               +0.7           \-        \-     11,124  146,222.8 with macros
top-route-b   0c184fe                      clock tree                   -8.8            -8.8            +7.5           \-        \-     \-      \-
top-route-b   0c184fe                      global route, repaired       -26.3           -26.7           +1.0           0         \-     \-      \-
top-route-b   0c184fe                      detailed route               +107.5          0               -28.2          \-        0      \-      \-
top-route-b   0c184fe                      ECO                          +7.4            0               +10.0          \-        0      \-      \-

tile-route-c  4a03dd2 RTL, 2338ccb flow    clock tree                   +0.2            0               +8.9           \-        \-     \-      \-
tile-route-c  4a03dd2 RTL, 2338ccb flow    global route, hold repaired  -66.8           -11,968.0       +10.0          0         \-     \-      \-
tile-route-c  4a03dd2 RTL, 2338ccb flow    detailed route               -104.1          -7,931.4        0.0            \-        0      \-      \-
tile-route-c  4a03dd2 RTL, 2338ccb flow    ECO pass 1, routed again     -56.4           -9,331.6        -5.0           \-        0      \-      \-
tile-route-c  4a03dd2 RTL, 2338ccb flow    ECO pass 2, routed again     -27.7           -4,050.0        +0.5           \-        0      68,479  \-
top-route-c   b50894b, tile-route-c views  placed                       +50.8           0               +0.9           \-        \-     \-      \-
top-route-c   b50894b, tile-route-c views  clock tree                   +7.0            0               +7.2           \-        \-     \-      \-
top-route-c   b50894b, tile-route-c views  global route, repaired       -17.0           -48.2           -7.0           0         \-     \-      \-
top-route-c   b50894b, tile-route-c views  detailed route               -37.6           -37.6           -9.4           \-        0      \-      \-
top-route-c   b50894b, tile-route-c views  ECO pass 1                   -2.7            -2.7            +1.1           \-        0      \-      \-
top-route-c   b50894b, tile-route-c views  ECO pass 2                   -10.2           -10.2           +8.9           \-        0      13,548  \-

tile-route-d  762bcc3                      placed                       +19.3           0               -1.5           \-        \-     57,762  9,445.1
tile-route-d  762bcc3                      clock tree                   -19.1           -871.9          +9.5           \-        \-     \-      \-
tile-route-d  762bcc3                      global route, not repaired   -53.3           -12,426.0       -5.3           0         \-     \-      \-
tile-tree-d   762bcc3, trial tree script   clock tree                   0.0             0               +9.8           \-        \-     \-      \-
tile-tree-d   762bcc3, trial tree script   global route, not repaired   -44.8           -10,477.8       -10.3          0         \-     \-      \-
tile-route-e  6922772                      placed                       +20.0           0               -1.6           \-        \-     56,760  9,392.8
tile-route-e  6922772                      clock tree                   -0.2            -0.2            +9.9           \-        \-     \-      \-
tile-route-e  6922772                      global route, repaired       +5.2            0               +2.5           0         \-     \-      \-
tile-route-e  6922772                      detailed route               +4.4            0               +2.0           \-        0      \-      \-
tile-route-e  6922772, ECO 7c60295         ECO, nothing to repair       +4.4            0               +2.0           \-        0      67,281  \-

top-route-d   f2c51d9, tile-route-e views  placed                       +50.2           0               -13.3          \-        \-     10,981  \-
top-route-d   ec0041d, tile-route-e views  clock tree                   +4.6            0               +9.9           \-        \-     \-      \-
top-route-d   ec0041d, tile-route-e views  global route, repaired       +1.3            0               +10.0          0         \-     \-      \-
top-route-d   ec0041d, tile-route-e views  detailed route               -2.2            -2.2            -10.1          \-        0      \-      \-
top-route-d   07b7e6f, tile-route-e views  ECO pass 1, routed again     -9.6            -33.3           +5.5           \-        0      \-      \-
top-route-d   07b7e6f, tile-route-e views  ECO pass 2, routed again     -6.2            -6.2            +7.1           \-        0      13,395  \-

top-route-e1  e4ec8ad, trial               placed                       +54.4           0               -7.1           \-        \-     \-      \-
top-route-e1  e4ec8ad, trial               global route, repaired       +1.5            0               +10.1          0         \-     \-      \-
top-route-e1  e4ec8ad, trial               detailed route, stopped      -49.9           -166.3          -14.9          \-        0      \-      \-
top-route-e   d6a5b8f                      placed                       +53.0           0               -8.5           \-        \-     10,871  \-
top-route-e   d6a5b8f                      clock tree                   +0.2            0               +9.5           \-        \-     \-      \-
top-route-e   d6a5b8f                      global route, repaired       -5.7            -5.7            +8.9           0         \-     \-      \-
top-route-e   d6a5b8f                      detailed route               +7.6            0               -1.8           \-        0      \-      \-
top-route-e   d6a5b8f                      ECO pass 1, routed again     -75.4           -1,354.2        +2.3           \-        0      \-      \-
top-route-e   d6a5b8f                      ECO pass 2, routed again     -1.9            -3.5            +1.1           \-        0      \-      \-
top-route-e   cbe211f                      swap and final               -1.9            -3.5            +1.1           \-        0      13,828  \-
top-route-f   cfb7ea8                      clock tree                   +0.5            0               +9.5           \-        \-     \-      \-
top-route-f   cfb7ea8                      global route, repaired       -32.0           -74.6           +1.6           0         \-     \-      \-
top-route-f   cfb7ea8                      detailed route               +18.5           0               -1.3           \-        0      \-      \-
top-route-f   cfb7ea8                      ECO pass 1, routed again     -86.3           -1,591.3        +4.9           \-        0      \-      \-
top-route-f   cfb7ea8                      ECO pass 2, routed again     -2.9            -2.9            +7.9           \-        0      \-      \-
top-route-f   76ff8e5                      swap and final               +10.0           0               +7.9           \-        0      15,557  \-
top-route-g   181fd2f                      swap and final               +10.0           0               +7.9           \-        0      15,557  \-
top-route-h   181fd2f, clean rebuild       placed                       +53.2           0               -8.7           \-        \-     \-      \-
top-route-h   181fd2f, clean rebuild       clock tree                   +0.2            0               +10.0          \-        \-     \-      \-
top-route-h   181fd2f, clean rebuild       global route, repaired       -19.0           -33.5           +1.7           0         \-     \-      \-
top-route-h   181fd2f, clean rebuild       detailed route               -7.3            -10.3           -15.6          \-        0      \-      \-
top-route-h   181fd2f, clean rebuild       ECO pass 1, routed again     -53.6           -388.9          +2.5           \-        0      \-      \-
top-route-h   181fd2f, clean rebuild       ECO pass 2, routed again     -5.6            -5.6            +0.6           \-        0      \-      \-
top-route-h   181fd2f, clean rebuild       swap and final               -5.6            -5.6            +0.6           \-        0      14,340  \-
release-1.0   6c0d181, clean checkout      tile final, sign-off         +4.4            0               +2.6           \-        0      64,940  10,249.7
release-1.0   6c0d181, clean checkout      top final, sign-off          +13.5           0               +0.6           \-        0      14,340  2,025.1
rebuild-i     4a90615, clean checkout      top detailed route           -3.0            -3.0            -15.6          \-        0      \-      \-
rebuild-i     4a90615, clean checkout      top ECO pass 1, rerouted     -53.6           -370.4          +2.5           \-        0      \-      \-
rebuild-i     4a90615, clean checkout      top ECO pass 2, rerouted     +16.2           0               +0.6           \-        0      \-      \-
rebuild-i     4a90615, clean checkout      top swap and final           +16.2           0               +0.6           \-        0      14,340  \-
rebuild-i     4a90615, clean checkout      tile final, sign-off         +4.4            0               +2.6           \-        0      64,940  10,249.7
rebuild-i     4a90615, clean checkout      top final, sign-off          +13.5           0               +0.6           \-        0      14,340  2,025.1
rebuild-j     a0eb96e, rebuild-i's build   tile final, sign-off         +4.4            0               +2.6           \-        0      64,940  10,249.7
rebuild-j     a0eb96e, rebuild-i's build   top final, sign-off          +13.5           0               +0.6           \-        0      14,340  2,025.1

tile-route-f  b29fcce                      placed                       +18.2           0               -1.7           \-        \-     52,516  8,608.8
tile-route-f  b29fcce                      clock tree                   -0.2            -0.3            +9.9           \-        \-     \-      \-
tile-route-f  b29fcce                      global route, repaired       +3.5            0               +8.5           0         \-     \-      \-
tile-route-f  b29fcce                      detailed route               -3.7            -4.2            +4.2           \-        0      \-      \-
tile-route-f  b29fcce                      ECO pass 1, routed again     -35.5           -69.4           +0.9           \-        0      \-      \-
tile-route-f  b29fcce                      ECO pass 2, routed again     -17.2           -21.3           -0.2           \-        0      \-      \-
tile-route-f  b29fcce, swap stage          swap and final               +2.0            0               +2.7           \-        0      \-      \-
tile-route-f  6943451                      final, sign-off              +2.0            0               +3.5           \-        0      61,789  9,545.1
tile-route-g  1b8634e                      swap and final               +2.0            0               +2.7           \-        0      \-      \-
tile-route-g  1b8634e                      final, sign-off              +2.0            0               +3.5           \-        0      61,789  9,545.1

top-route-i   6943451, tile-route-f views  placed                       +50.3           0               -3.0           \-        \-     11,554  133,985.0
top-route-i   6943451, tile-route-f views  clock tree                   +4.6            0               -22.5          \-        \-     \-      \-
top-route-i   6943451, tile-route-f views  global route, repaired       +0.4            0               +10.1          0         \-     \-      \-
top-route-i   6943451, tile-route-f views  detailed route               -12.3           -15.5           -11.3          \-        0      \-      \-
top-route-i   6943451, tile-route-f views  ECO pass 1, routed again     -144.3          -6,807.4        -9.6           \-        0      \-      \-
top-route-i   6943451, tile-route-g files  ECO pass 2, routed again     -34.8           -51.0           -8.1           \-        0      \-      \-
top-route-i   4f55c4b, tile-route-g views  swap with hold, and final    +4.6            0               +2.5           \-        0      \-      \-
top-route-i   4f55c4b, tile-route-g views  top final, sign-off          +3.6            0               +3.0           \-        0      15,392  2,180.9

tile-route-h  aa572c4, clean checkout      placed                       -3.5            -5.8            -1.6           \-        \-     52,163  8,558.5
tile-route-h  aa572c4, clean checkout      clock tree                   -21.5           -127.6          +9.7           \-        \-     \-      \-
tile-route-h  aa572c4, clean checkout      global route, repaired       -34.3           -1,670.8        +7.2           0         \-     \-      \-
tile-route-h  aa572c4, clean checkout      detailed route               -20.6           -294.6          +2.3           \-        0      \-      \-
tile-route-h  aa572c4, clean checkout      ECO pass 1, routed again     -64.8           -4,516.8        +1.6           \-        0      \-      \-
tile-route-h  aa572c4, clean checkout      ECO pass 2, routed again     -42.6           -5,603.5        -1.3           \-        0      \-      \-
tile-route-h  aa572c4, clean checkout      swap and final               -42.6           -5,599.0        +2.4           \-        0      \-      \-
tile-route-h  2b13868                      swap with useful skew        +4.3            0               +2.4           \-        0      \-      \-
tile-route-h  a14181b                      slew stage and final         +4.3            0               +2.3           \-        0      \-      \-
tile-route-h  a14181b                      final, sign-off              +4.3            0               +4.0           \-        0      62,576  9,580.2
top-route-j   aa572c4, tile-route-h views  placed                       -24.7           -47.9           -16.4          \-        \-     10,803  133,861.5
top-route-j   aa572c4, tile-route-h views  clock tree                   -137.7          -555.7          +8.5           \-        \-     \-      \-
top-route-j   aa572c4, tile-route-h views  global route                 \-              \-              \-             120       \-     \-      \-
top-route-k   5752703, tile-route-h views  placed                       +51.0           0               -17.6          \-        \-     11,074  133,900.8
top-route-k   5752703, tile-route-h views  clock tree                   +2.0            0               +9.9           \-        \-     \-      \-
top-route-k   5752703, tile-route-h views  global route, repaired       -0.1            -0.1            +10.0          0         \-     \-      \-
top-route-k   5752703, tile-route-h views  detailed route               -4.5            -4.5            +1.3           \-        0      \-      \-
top-route-k   5752703, tile-route-h views  ECO pass 1, routed again     -63.5           -2,113.0        +4.5           \-        0      \-      \-
top-route-k   5752703, tile-route-h views  ECO pass 2, global route     \-              \-              \-             3         \-     \-      \-
top-route-k   e6810de                      ECO pass 2, routed again     -10.0           -67.9           -10.4          0         0      \-      \-
top-route-k   trial, 40 hold steps         swap and final               +3.3            0               -2.7           \-        0      \-      \-
top-route-k   e6810de                      swap and final               +3.3            0               -0.7           \-        0      \-      \-
top-route-k   trial, hold in one round     hold stage and final         +3.2            0               -0.6           \-        0      \-      \-
top-route-k   e6810de                      hold stage and final         +3.1            0               +2.3           \-        0      \-      \-
top-route-k   e6810de                      top final, sign-off          +2.4            0               +5.7           \-        0      14,463  2,062.4
top-route-k   efff842                      clock slew stage and final   +2.8            0               +2.0           \-        0      \-      \-
tile-eco-a    5e8f58c, tile-route-h        ECO pass 1, repair estimate  -1.3            -1.3            +10.0          \-        \-     \-      \-
tile-eco-a    5e8f58c, tile-route-h        ECO pass 1, touched nets     -69.6           -5,749.8        +9.3           \-        0      \-      \-
tile-eco-a    5e8f58c, tile-route-h        ECO pass 2, RSZ-0074 stop    \-              \-              \-             \-        \-     \-      \-
release-1.1   efff842, clone, kept stages  tile final, sign-off         +4.3            0               +4.0           \-        0      62,576  9,580.2
release-1.1   efff842, clone, kept stages  top final, sign-off          +2.1            0               +5.3           \-        0      14,465  2,062.8

top-plan-a    b94f50e, tile-route-h views  placed                       +51.0           0               -17.6          \-        \-     11,074  133,900.8
top-plan-a    b94f50e, tile-route-h views  clock tree                   +2.0            0               +9.9           \-        \-     \-      \-
top-plan-a    b94f50e, tile-route-h views  global route, repaired       -0.1            -0.1            +10.0          0         \-     \-      \-
top-plan-b    b94f50e, top-route-j views   placed                       -24.7           -47.9           -16.4          \-        \-     10,803  133,861.5
top-plan-b    b94f50e, top-route-j views   clock tree                   -137.7          -555.7          +8.5           \-        \-     \-      \-
top-plan-e    e6c7b59, tile-route-h views  placed                       +59.0           0               -18.5          \-        \-     10,940  133,898.2
top-plan-e    e6c7b59, tile-route-h views  clock tree                   +3.4            0               +10.0          \-        \-     \-      \-
top-plan-e    e6c7b59, tile-route-h views  global route, repaired       +0.3            0               +9.7           0         \-     \-      \-
top-plan-e    e6c7b59, tile-route-h views  detailed route               -11.2           -21.6           -8.4           \-        0      \-      \-
top-plan-f    e6c7b59, top-route-j views   placed                       +54.3           0               -18.3          \-        \-     10,862  133,886.2
top-plan-f    e6c7b59, top-route-j views   clock tree                   +1.2            0               +10.0          \-        \-     \-      \-
top-plan-f    e6c7b59, top-route-j views   global route, repaired       +0.9            0               +10.1          0         \-     \-      \-

tile-route-i  9a2b303                      placed, 588 spares           -1.1            -2.5            -1.7           \-        \-     52,804  8,646.2
tile-route-i  9a2b303                      clock tree                   -36.5           -2,280.4        +9.9           \-        \-     \-      \-
tile-route-i  9a2b303                      global route, repaired       -53.5           -6,689.5        +5.2           0         \-     \-      \-
tile-route-i  9a2b303                      detailed route               -41.4           -1,418.5        +4.2           \-        0      \-      \-
tile-route-i  9a2b303                      swap                         +3.7            0               +2.2           \-        \-     \-      \-
tile-route-i  9a2b303                      slew, hold, slew, routed     +3.7            0               +3.1           \-        0      \-      \-
tile-route-i  9a2b303                      final                        +3.7            0               +3.1           \-        0      \-      \-
top-repair-a  801e2ba, top-plan-e route    swap                         +4.9            0               -44.9          \-        \-     \-      \-
top-repair-a  801e2ba, top-plan-e route    slew, 73 buffers, routed     +5.2            0               -44.9          \-        0      \-      \-
top-repair-a  801e2ba, top-plan-e route    hold, 47 buffers, routed     +4.4            0               +0.9           \-        0      \-      \-
top-repair-a  801e2ba, top-plan-e route    final                        +4.4            0               +3.1           \-        0      \-      \-
top-route-l   3b96e72 to 7a1dcdd           placed, 277 spares           +63.5           0               +1.2           \-        \-     11,176  135,433.6 with macros
top-route-l   3b96e72 to 7a1dcdd           clock tree                   +9.7            0               +8.5           \-        \-     \-      \-
top-route-l   3b96e72 to 7a1dcdd           global route, repaired       +2.0            0               +10.1          0         \-     \-      \-
top-route-l   3b96e72 to 7a1dcdd           detailed route               -6.4            -6.4            +0.3           \-        0      \-      \-
top-route-l   3b96e72 to 7a1dcdd           swap                         +12.1           0               -50.2          \-        \-     \-      \-
top-route-l   3b96e72 to 7a1dcdd           slew, hold, slew, routed     +12.8           0               +3.7           \-        0      \-      \-
top-route-l   3b96e72 to 7a1dcdd           clock slew, hold, routed     +17.5           0               +3.1           \-        0      \-      \-
top-route-l   3b96e72 to 7a1dcdd           sign-off (top-signoff-l)     +16.3           0               +2.6           \-        0      13,567  2,003.9
tile-route-j  7defaa3                      final, GDS as tile-route-i   +3.7            0               +3.1           \-        0      \-      \-
top-route-m   6dcfdbe                      placed, 266 spares           +63.1           0               +0.3           \-        \-     11,246  135,450.0 with macros
top-route-m   6dcfdbe                      clock tree                   +9.6            0               +7.1           \-        \-     \-      \-
top-route-m   6dcfdbe                      global route, repaired       +2.1            0               +10.0          0         \-     \-      \-
top-route-m   6dcfdbe                      detailed route               -1.6            -1.6            -9.5           \-        0      \-      \-
top-route-m   6dcfdbe                      swap                         +18.7           0               -31.6          \-        \-     \-      \-
top-route-m   6dcfdbe                      slew, hold, slew, routed     +16.6           0               +3.3           \-        0      \-      \-
top-route-m   6dcfdbe                      clock slew, hold, routed     +16.2           0               +3.1           \-        0      \-      \-
top-route-m   6dcfdbe                      sign-off, fails crossings    +17.3           0               +2.6           \-        0      13,689  2,024.5
top-route-m   a80dcc2                      scan chain ends, routed      +17.7           0               +3.2           \-        0      \-      \-
top-route-m   a80dcc2                      sign-off (top-signoff-n)     +17.3           0               +2.7           \-        0      13,689  2,024.5
============  ===========================  ===========================  ==============  ==============  =============  ========  =====  ======  =====================

The sign-off rows of release-1.0, release-1.1, rebuild-i, rebuild-j, tile-route-f,
tile-route-g, tile-route-h, top-route-i and top-route-k give the figures of the sign-off runs, with the placed cells as the sign-off counts them and the
standard-cell area. The other rebuild-i rows are the top's stage reports,
which from 4a90615 on read the constraints again after the SPEF; its tile
stages read as in release-1.0.

Run top-repair-a ran the top's repairs of commit 801e2ba, without the
timing ECO passes and before the second slew pass, on top-plan-e's routed
database (tile-route-h's views), at 4 threads beside other builds. Its
routed repairs took 2,546 s (slew) and 2,315 s (hold). It ended with 11
pins over the slew limit, which the second slew pass of 9a2b303 repairs,
and it was not signed off.

Runs tile-route-c and top-route-c time every routed stage on its SPEF read
back. The detailed route and ECO rows of top-route-a and top-route-b below
were timed in the same session straight after extraction, which reads too
well: top-route-b's route stage read +107.5 ps where its SPEF read back gives
+7.4 ps. The flow commits name the scripts; the tile's clock tree stage of
tile-route-c ran before 2338ccb, and the committed script gives the same
tree (rerun: the same figures, no register moved).

Runs top-route-a and top-route-b use the views of the route trial tile
tile-route-b for the eight tiles. The ECO rows are the ECO stage's own
report after extraction, which times rst_n for hold in top-route-b.

Run tile-route-b is the route trial on the placement of tile-place-b. Its
figures after the clock tree use the built tree and, from detailed routing
on, the routed wires.

Records
-------

- `Choice of TONES <tones.rst>`_
- `Tile placement <tile_place.rst>`_
- `Top placement <top_place.rst>`_
- `Tile route trial <tile_route.rst>`_
- `Tile sign-off, first whole run <tile_signoff.rst>`_
- `Top sign-off, first whole run <top_signoff.rst>`_
- `Top clock tree to the tile pins <top_clock.rst>`_
- `Wire RC correlation on the routed tile <rc_correlation.rst>`_
- `Tile closure <tile_closure.rst>`_
- `Top closure <top_closure.rst>`_
- `Clean rebuild of 181fd2f <rebuild.rst>`_
- `Release run of 6c0d181 <release.rst>`_
- `Rebuilds after release 1.0 <rebuild_after_release.rst>`_
- `Datapath busy cycles <busy_cycles.rst>`_
- `Tile area recovery <tile_area.rst>`_
- `Tile closure with the shared vectoring pipeline <tile_route_f.rst>`_
- `Top on the smaller tile <top_route_i.rst>`_
- `Flat timing against the tile models, term by term <flat_timing_terms.rst>`_
- `Tile rebuild for release 1.1 and the useful-skew step <tile_route_h.rst>`_
- `Top on the rebuilt tile <top_route_k.rst>`_
- `Result region's east edge <top_east_edge.rst>`_
- `Incremental ECO route on tile-route-h <eco_incremental.rst>`_
- `Tile with spare cells <tile_route_i.rst>`_
- `Top of release 1.2 <top_route_l.rst>`_
- `Top with the mended top RTL <top_route_m.rst>`_

Pictures
--------

The placed tile (``sqrd_tile_place.png``, run tile-place-d), the routed tile
(``sqrd_tile_route.png``, run tile-route-i), the placed top
(``sqrd_top_place.png``, run top-place-e) and the routed top
(``sqrd_top_route.png``, run top-route-m after stage 5_12_scan) are drawn by ``flow/picture.tcl``
without the supply grid, the routed tile scaled to 450 pixels wide and the
others to 900. The unit pictures (``sqrd_tile_units.png`` and
``sqrd_top_units.png``, of tile-route-h and top-route-k)
are drawn by ``flow/picture_units.tcl`` through ``make
pictures``: cells coloured by unit (at the tile wrf green, rot yellow, bnd
magenta, npv red, ofmt blue, seq dark magenta, the rest dark green; cells
without a unit in their names take the unit of most of their loads) and the
ten worst setup paths at SS drawn in cyan from cell to cell, numbered at
their endpoints.
Their path slacks come from the picture script's own timing on the flow's
SPEF, with the constraints read again after it. The worst paths read +4.3 ps
at the tile and +2.1 ps at the top (from ``scan_in[4]``). Release 1.0's pictures read
+4.4 ps and +13.5 ps.
