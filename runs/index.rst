=============================
Moire-L1D Implementation Runs
=============================

Every implementation run that decided something is listed below, one row each.
Timing is at SS in the functional mode with ideal clocks, 5% derates and 30 ps
of setup uncertainty, and rests on the typical-only SRAM models, so every
figure is an estimate until the design is routed and extracted. Hold is the
worst hold slack with ideal clocks. Overflow is the placer's final overflow
for a partition and, for the top, the global router's overflowing gcells in
runs 1 to 5 (capped at 20,000 by the router) and its total overflow after five
rounds of overflow removal from run 6 on. From bank run 5 and lookup run 7 on,
the partitions have clock trees, and their timing is taken with propagated
clocks at the named stage (cts, groute, or final with extracted parasitics).
Their hold figure is the FF corner's, and DRC is the detailed router's marker
count. Area is the level's die, and each level's record gives the cause and
fix of each run.

===============  ===  ===========  =========  =========  ========  ===============  =====  ===================
Level            Run  Stage        WNS (ps)   TNS (ps)   Hold      Overflow         DRC    Die (um)
===============  ===  ===========  =========  =========  ========  ===============  =====  ===================
moire_bank       1    placed       -98.8      -11,147    +13.5     0.10             n/a    see record
moire_bank       2    placed       -22.2      -97        n/r       0.10             n/a    see record
moire_bank       3    placed       -17.7      -100       +8.2      0.10             n/a    see record
moire_bank       4    placed       -26.1      -240       +12.8     0.10             n/a    260.55 x 108.27
moire_bank       5    groute       -198.9     -30,382    -89.3     0                n/a    260.55 x 108.27
moire_bank       6    cts          -31.4      -274       -0.2      n/a              n/a    260.55 x 108.27
moire_bank       6    groute       -86.6      -14,073    -48.4     0                n/a    260.55 x 108.27
moire_bank       6    final        -108.3     -30,928    -47.9     0                0      260.55 x 108.27
moire_bank       7    placed       -20.7      -161       +12.6     0.10             n/a    260.55 x 108.27
moire_bank       7    cts          -16.4      -247       +0.5      n/a              n/a    260.55 x 108.27
moire_bank       7    groute       -225.6     -33,038    -70.3     0                n/a    260.55 x 108.27
moire_bank       8    placed       -32.3      -327       +11.9     0.10             n/a    260.55 x 108.27
moire_bank       8    cts          -20.3      -297       -4.7      n/a              n/a    260.55 x 108.27
moire_bank       8    groute       -289.7     -21,527    -92.9     0                n/a    260.55 x 108.27
moire_bank       8    final        -366.2     -60,006    -109.2    0                0      260.55 x 108.27
moire_bank       9    cts          -13.6      -95        -4.4      n/a              n/a    260.55 x 108.27
moire_bank       9    groute       -241.3     -83,454    +2.1      0                n/a    260.55 x 108.27
moire_bank       9    final        -202.1     -62,238    -7.5      0                0      260.55 x 108.27
moire_bank       10   groute       -88.8      -3,926     +2.8      0                n/a    260.55 x 108.27
moire_bank       10   final        -91.6      -5,682     -12.8     0                0      260.55 x 108.27
moire_bank       11a  groute       -164.9     -13,447    -66.7     0                n/a    260.55 x 108.27
moire_bank       11   cts          +0.1       0          +5.8      n/a              n/a    260.55 x 108.27
moire_bank       11   groute       -136.2     -8,976     -48.6     0                n/a    260.55 x 108.27
moire_bank       11   final        -115.3     -5,974     -54.5     0                0      260.55 x 108.27
moire_bank       12b  groute       -194.5     -814       -80.5     0                n/a    260.55 x 108.27
moire_bank       12   cts          +5.0       0          +0.0      n/a              n/a    260.55 x 108.27
moire_bank       12   groute       -49.4      -248       -35.8     0                n/a    260.55 x 108.27
moire_bank       12   final        -55.5      -399       -23.7     0                1,148  260.55 x 108.27
moire_bank       13a  groute       -115.0     -780       -63.3     0                n/a    260.55 x 108.27
moire_bank       13e  groute       -116.6     -375       -9.8      0                n/a    260.55 x 108.27
moire_bank       13   cts          +8.9       0          +0.7      n/a              n/a    260.55 x 108.27
moire_bank       13   groute       -33.1      -67        -34.7     0                n/a    260.55 x 108.27
moire_bank       13   final        -15.7      -27        -38.0     0                0      260.55 x 108.27
moire_bank       14   cts          +13.5      0          +5.6      n/a              n/a    260.55 x 108.27
moire_bank       14   groute       -16.2      -18        -17.4     0                n/a    260.55 x 108.27
moire_bank       14   final        -21.7      -271       -24.1     0                0      260.55 x 108.27
moire_bank       15a  groute       -92.0      -11,975    -102.2    0                n/a    260.55 x 108.27
moire_bank       15   final        -90.1      -7,652     -99.4     0                0      260.55 x 108.27
moire_bank       16   cts          +12.5      0          +5.1      n/a              n/a    260.55 x 108.27
moire_bank       16   groute       -6.8       -7         +2.4      0                n/a    260.55 x 108.27
moire_bank       16   final        -2.8       -6         +1.0      0                0      260.55 x 108.27
moire_bank       16e  final        -3.5       -5         +5.1      0                0      260.55 x 108.27
moire_bank       17a  final        -22.8      -36        -19.0     0                24     260.55 x 108.27
moire_bank       18   cts          +12.5      0          +5.1      n/a              n/a    260.55 x 108.27
moire_bank       18   groute       +14.2      0          -7.2      0                n/a    260.55 x 108.27
moire_bank       18   final        -33.3      -112       -8.9      0                0      260.55 x 108.27
moire_bank       19   cts          +4.9       0          +6.7      n/a              n/a    260.55 x 108.27
moire_bank       19   groute       +11.3      0          +0.4      0                n/a    260.55 x 108.27
moire_bank       19   final        -81.8      -162       -4.9      0                0      260.55 x 108.27
moire_lookup     1    placed       -87.7      -2,523     +22.3     0.10             n/a    see record
moire_lookup     2    placed       -161.1     -347       +12.4     0.10             n/a    see record
moire_lookup     3    placed       -159.6     -258       +12.3     0.10             n/a    see record
moire_lookup     4    placed       -154.8     -198       +12.2     0.10             n/a    see record
moire_lookup     5    placed       -6.1       -22        +11.9     0.10             n/a    see record
moire_lookup     6    placed       -8.4       -44        +12.1     0.10             n/a    51.03 x 226.53
moire_lookup     7    groute       -11.1      -119       +6.3      0                n/a    51.03 x 226.53
moire_lookup     8    groute       -45.9      -338       +5.6      0                n/a    51.03 x 226.53
moire_lookup     8    final        -53.1      -1,296     +2.3      0                1      51.03 x 226.53
moire_lookup     9    placed       -4.6       -24        +12.1     0.10             n/a    51.03 x 226.53
moire_lookup     9    groute       -14.9      -25        +6.6      0                n/a    51.03 x 226.53
moire_lookup     9    final        -35.1      -883       -0.2      0                0      51.03 x 226.53
moire_lookup     10   cts          -38.9      -751       -42.8     n/a              n/a    51.03 x 226.53
moire_lookup     10   groute       -24.8      -179       -32.6     0                n/a    51.03 x 226.53
moire_lookup     10   final        -44.5      -955       -28.0     0                1      51.03 x 226.53
moire_lookup     11   cts          -27.7      -142       -52.6     n/a              n/a    51.138 x 226.53
moire_lookup     11   groute       +0.1       0          -25.6     0                n/a    51.138 x 226.53
moire_lookup     11   final        -1.3       -2         -23.2     0                0      51.138 x 226.53
moire_lookup     12   cts          +3.4       0          -46.5     n/a              n/a    51.138 x 226.53
moire_lookup     12   groute       -0.8       -1         -31.8     0                n/a    51.138 x 226.53
moire_lookup     12   final        -21.9      -208       -33.3     0                0      51.138 x 226.53
moire_lookup     13   groute       +2.6       0          -35.5     0                n/a    51.138 x 226.53
moire_lookup     13   final        -21.9      -208       -33.3     0                0      51.138 x 226.53
moire_lookup     14a  groute       -66.3      -125       -35.5     0                n/a    51.138 x 226.53
moire_lookup     15a  groute       +0.9       0          -46.8     0                n/a    51.138 x 226.53
moire_lookup     15   groute       +4.2       0          +7.1      0                n/a    51.138 x 226.53
moire_lookup     15   final        -0.2       -0.5       +0.6      0                0      51.138 x 226.53
moire_lookup     16   cts          -12.8      -22        -3.9      n/a              n/a    51.138 x 226.53
moire_lookup     16   groute       +3.0       0          +5.7      0                n/a    51.138 x 226.53
moire_lookup     16   final        -21.2      -47        +2.3      0                0      51.138 x 226.53
moire_lookup     17   cts          -15.4      -71        -1.8      n/a              n/a    51.138 x 226.53
moire_lookup     17   groute       -2.5       -3         +5.5      0                n/a    51.138 x 226.53
moire_lookup     17   final        -11.3      -98        +5.6      0                0      51.138 x 226.53
moire_l1d        1    placed       n/a        n/a        n/a       20,000           n/a    594.54 x 297.27
moire_l1d        2    placed       -710.5     -11,613    +12.3     20,000           n/a    591.84 x 295.92
moire_l1d        3    placed       -476.3     -5,788     +12.2     20,000           n/a    591.84 x 295.92
moire_l1d        4    placed       -902.1     -90,299    +12.3     20,000           n/a    591.84 x 295.92
moire_l1d        5    placed       -154.3     -9,316     +12.3     20,000           n/a    591.84 x 295.92
moire_l1d        6    placed       -335.4     n/r        n/r       748,084          n/a    591.84 x 295.92
moire_l1d        7    placed       -175.6     -3,655     +14.8     190,012          n/a    591.84 x 295.92
moire_l1d        8    placed       -219.3     -600       +14.6     213,127          n/a    591.84 x 295.92
moire_l1d        9    placed       -282.2     -23,177    +12.3     56,087           n/a    591.84 x 295.92
moire_l1d        10   placed       -767.9     -246,580   +12.3     476,069          n/a    591.84 x 295.92
moire_l1d        11   placed       -460.5     -237,820   +12.3     41,815           n/a    591.84 x 295.92
moire_l1d        12   placed       -165.5     -165       +12.3     3,418            n/a    591.84 x 295.92
moire_l1d        13   placed       -3.1       -6         +12.3     3,943            n/a    591.84 x 295.92
moire_l1d        14   placed       -71.3      n/r        +12.3     2,967            n/a    591.84 x 295.92
moire_l1d        15   placed       -58.6      -361       +12.3     2,740            n/a    591.84 x 295.92
moire_l1d        16   placed       -130.2     -259       +12.4     2,974            n/a    591.84 x 295.92
moire_l1d        16   cts          -88.7      -2,259     -177.4    n/a              n/a    591.84 x 295.92
moire_l1d        16   groute       n/r        n/r        n/r       662              n/a    591.84 x 295.92
moire_l1d        16b  groute       n/r        n/r        n/r       264              n/a    591.84 x 295.92
moire_l1d        17   cts          -58.0      -478       -165.8    n/a              n/a    591.84 x 295.92
moire_l1d        18   cts          -138.4     -2,978     -131.9    n/a              n/a    591.84 x 295.92
moire_l1d        18   groute       -147.9     -7,091     -210.2    0                n/a    591.84 x 295.92
moire_l1d        18   final        -251.0     -20,072    -161.4    0                1      591.84 x 295.92
moire_l1d        19   cts          -152.2     -13,242    -81.4     n/a              n/a    591.84 x 295.92
moire_l1d        19   groute       -174.0     -20,101    -116.5    0                n/a    591.84 x 295.92
moire_l1d        20   groute       -215.3     -29,843    -23.2     0                n/a    591.84 x 295.92
moire_l1d        20   final        -239.9     -33,965    -21.2     0                0      591.84 x 295.92
moire_l1d        21   cts          -41.0      -1,066     -80.8     n/a              n/a    591.84 x 295.92
moire_l1d        21   groute       -104.4     -8,460     -7.8      0                n/a    591.84 x 295.92
moire_l1d        21   final        -109.5     -6,495     -10.0     0                0      591.84 x 295.92
moire_l1d        22   cts          -83.6      -1,744     -10.8     n/a              n/a    591.84 x 295.92
moire_l1d        22   groute       -77.1      -2,542     -1.9      0                n/a    591.84 x 295.92
moire_l1d        22   final        -150.5     -7,819     -50.4     0                0      591.84 x 295.92
moire_l1d        23a  cts          -31.8      -899       -1.5      n/a              n/a    591.84 x 295.92
moire_l1d        23a  groute       -159.5     -25,250    -350.8    0                n/a    591.84 x 295.92
moire_l1d        23   cts          -65.4      -2,126     -14.4     n/a              n/a    591.84 x 295.92
moire_l1d        23   groute       -90.7      -5,391     -17.0     0                n/a    591.84 x 295.92
moire_l1d        23   final        -119.0     -7,508     -25.4     0                0      591.84 x 295.92
moire_l1d        24   cts          -53.7      -1,969     -19.9     n/a              n/a    591.84 x 295.92
moire_l1d        24   groute       -81.4      -4,530     -12.1     0                n/a    591.84 x 295.92
moire_l1d        24   final        -188.2     -8,733     -41.6     0                0      591.84 x 295.92
moire_l1d        25a  groute       -96.4      -6,583     -23.5     0                n/a    591.84 x 295.92
moire_l1d        25c  groute       -83.1      -3,278     -10.2     0                n/a    591.84 x 295.92
moire_l1d        25   cts          -40.9      -955       -19.6     n/a              n/a    591.84 x 295.92
moire_l1d        25   groute       -86.4      -4,448     -10.5     0                n/a    591.84 x 295.92
moire_l1d        25   final        -85.7      -2,941     -41.9     0                0      591.84 x 295.92
moire_l1d        26a  groute       -44.6      -1,136     +13.8     0                n/a    591.84 x 295.92
moire_l1d        26   cts          -31.6      -482       -14.6     n/a              n/a    591.84 x 295.92
moire_l1d        26   groute       -34.8      -878       +15.0     0                n/a    591.84 x 295.92
moire_l1d        26   final        -18.6      -117       -19.5     0                0      591.84 x 295.92
moire_l1d        27   cts          -28.5      -471       +9.0      n/a              n/a    591.84 x 295.92
moire_l1d        27   groute       -13.4      -21        +14.7     0                n/a    591.84 x 295.92
moire_l1d        27   final        -53.5      -714       -21.9     0                0      591.84 x 295.92
moire_l1d        28   cts          -25.4      -356       -11.6     n/a              n/a    591.84 x 295.92
moire_l1d        28   groute       -38.0      -784       +15.0     0                n/a    591.84 x 295.92
moire_l1d        28   final        -41.0      -304       -24.8     0                0      591.84 x 295.92
moire_lookup_b0  3    final        -217.3     -6,724     -33.3     n/a              0      51.138 x 226.53
moire_lookup_b0  4    final        -185.3     -5,352     +0.5      n/a              0      51.138 x 226.53
moire_lookup_b0  5    final        -25.0      -143       +2.3      n/a              0      51.138 x 226.53
moire_lookup_b0  6    final        -63.4      -384       +5.6      n/a              0      51.138 x 226.53
moire_l1d_b0     24   final        -188.2     -8,731     -41.6     n/a              0      591.84 x 295.92
moire_l1d_b0     25   final        -85.7      -2,942     -41.9     n/a              0      591.84 x 295.92
moire_l1d_b0     26   final        -18.3      -113       -19.5     n/a              0      591.84 x 295.92
===============  ===  ===========  =========  =========  ========  ===============  =====  ===================

n/r: not reported in that run. n/a: not applicable at that stage.

The B0 rows are the B0 ECO on the routed A0 lookup (its run number counts
the ECO's runs, record ``moire_lookup_b0_eco.rst``) and the final stage of
the A0 top's database on the B0 lookup's views, under the A0 top's run.

The records are ``moire_bank_place.rst``, ``moire_bank_cts.rst``,
``moire_bank_route.rst``, ``moire_lookup_place.rst``,
``moire_lookup_route.rst``, ``moire_l1d_place.rst``, ``moire_l1d_cts.rst`` and
``moire_l1d_route.rst`` in this folder. From top run 16 on, overflow is the router's total after 20
rounds at global route, and the top's cts hold is before any hold repair up
to run 17; run 18 repairs hold at the tree stage.
