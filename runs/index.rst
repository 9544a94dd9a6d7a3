.. ===========================================================================
.. index.rst
.. Table of layout runs
.. ===========================================================================

Runs
====

Every layout run that decided something is listed below, newest last.
Slack is at SS in the functional mode with 5% OCV and 28 ps of setup
uncertainty; hold is the worse of SS and FF. Area is the standard-cell
area without taps. A dash means the stage did not give the figure.

======  ======  =========  ===========  ========  ======  ========  ======  ==========  =======================================
Run     Level   Stage      WNS (ps)     TNS (ps)  Hold    Overflow  DRC     Area (um2)  Record
======  ======  =========  ===========  ========  ======  ========  ======  ==========  =======================================
T1      tile    placed     +76.3        0         --      --        --      3,635.1     tile_trial.rst
T2      tile    routed     +30.5        0         +6.4    0         0       3,797.9     tile_trial.rst
T3      tile    synthesis  --           --        --      --        --      2,420.1     tile_cols.rst (TILE_COLS 3)
P1      top     placed     +42.7        0         --      --        --      --          top_trial.rst
P2      top     routed     +13.2        0         +2.3    7 tracks  0       --          top_trial.rst
S1      top     sign-off   +25.2        0         +2.6    --        --      --          top_trial.rst
W1      tile    whole run  +36.4        0         +5.6    --        0       3,797.9     signoff_tile.rst
W2      top     whole run  +25.2        0         +2.6    --        0       6,093.8     signoff_top.rst
X1      top     tree       -140.5       -15,718   +3.0    --        --      --          top_closure.rst
X2      top     tree       -100.7       -1,155    +2.3    --        --      --          top_closure.rst
X3      top     routed     +38.9        0         +7.6    --        --      --          top_closure.rst
X4      top     routed     +57.6        0         +8.2    --        --      --          top_closure.rst
X5      top     routed     +45.9        0         +6.6    --        --      --          top_closure.rst
X6      top     routed     +33.9        0         +5.1    --        --      --          top_closure.rst
X7      top     routed     +40.1        0         +3.9    --        --      --          top_closure.rst
X8      top     ECO        +0.8         0         +2.6    --        --      --          top_closure.rst
T4      tile    ECO        +30.5        0         +6.4    0         0       3,797.9     signoff_closure.rst
P3      top     ECO        +40.9        0         +5.0    2 tracks  0       4,568.2     top_closure.rst
W3      tile    whole run  +36.4        0         +5.6    --        0       3,797.9     signoff_closure.rst
W4      top     whole run  +45.9        0         +4.2    --        0       4,568.2     signoff_closure.rst
R1      both    release    +45.9 (top)  0         +4.2    --        0       4,568.2     ../doc/release.rst
M2      top     mutants    --           --        --      --        --      --          ../doc/release.rst (27 of 30, 18 of 20)
E1      tile    ECO 1      +36.4        0         +5.5    --        void    3,801.0     eco1.rst
E1      top     ECO 1      +35.3        0         +4.2    --        void    4,582.6     eco1.rst
E2      tile    ECO 1      +36.4        0         +5.5    --        0       3,801.0     eco1.rst (SIGNOFF PASS)
E3      top     ECO 1      +35.3        0         +4.2    --        0       4,582.6     eco1.rst (SIGNOFF PASS)
R2      both    release    +35.3 (top)  0         +4.2    --        0       4,582.6     release_r2.rst (1.0 and 1.1)
E4      tile    ECO bench  +36.4        0         +5.5    --        0       3,801.0     eco1.rst section 8 (SIGNOFF PASS)
E5      top     ECO bench  +35.3        0         +4.2    --        0       4,582.6     eco1.rst section 8 (SIGNOFF PASS)
G1      tile    routed     +18.0        0         +7.5    --        --      3,807.7     g1200.rst (grade trial)
G1      top     routed     -46.6        --        +1.2    --        --      --          g1200.rst (grade trial)
G2      top     tree       -69.0        --        --      746 tr.   --      --          g1200.rst (stopped)
G3      top     tree       -100.0       --        --      --        --      --          g1200.rst (stopped)
G4      top     tree       -309.6       --        --      --        --      --          g1200.rst (stopped)
G5      top     tree       -86.2        --        --      --        --      --          g1200.rst (stopped)
G6      top     routed     -21.7        -227      +5.4    --        --      --          g1200.rst
G7      top     routed     +24.1        0         +2.5    --        0       4,585.2     g1200.rst (grade layout)
G8      top     routed     -35.9        --        --      --        --      --          g1200.rst (stopped)
G9      top     routed     +4.6         0         +2.1    --        --      --          g1200.rst
G10     top     routed     +21.9        0         +2.4    --        --      --          g1200.rst
G11     top     routed     +24.1        0         +2.5    --        0       4,585.2     g1200.rst (equal to G7)
G13     top     routed     -30.8        --        --      --        --      --          g1200.rst
G14     top     ECO        +24.0        0         --      --        --      --          g1200.rst
G15     top     routed     +2.3         0         +2.7    --        --      --          g1200.rst
GW1     tile    whole run  +22.0        0         +7.3    --        0       3,809.0     g1200.rst (SIGNOFF PASS)
GW2     top     whole run  +20.6        0         +3.7    --        0       4,585.2     g1200.rst (levels failed)
GW3     tile    whole run  +22.0        0         +7.3    --        0       3,809.0     g1200.rst (SIGNOFF PASS)
GW4     top     whole run  +20.6        0         +3.7    --        0       4,585.2     g1200.rst (record failed)
GW5     top     whole run  +20.6        0         +3.7    --        0       4,585.2     g1200.rst (SIGNOFF PASS)
G16     top     ECO        +17.9        0         +1.9    --        --      --          g1200.rst (clock edits, scratch)
G17     top     ECO        +17.9        0         +1.9    --        --      --          g1200.rst (grade layout)
GW6     top     whole run  +14.1        0         +2.5    --        0       4,587.3     g1200.rst (SIGNOFF PASS)
R3      both    release    +14.1 (top)  0         +2.5    --        0       4,587.3     release_r3.rst (1.0, 1.1 and 1.2)
N1      both    placed     -4.3 (top)   -4.3      --      --        --      --          b0.rst (trial with spares, 20.25 um strip)
N2      tile    ECO        +14.5        0         +6.1    0         0       3,839.4     b0.rst (tile with spares)
NW2     tile    whole run  +19.5        0         +6.3    --        0       3,839.4     b0.rst (SIGNOFF PASS, recorded)
N3      top     ECO        -23.7        -114.2    +2.0    --        0       --          b0.rst (first top clock script)
NS1     top     sign-off   -92.2        -1,785    -42.8   --        --      --          b0.rst (trunk parasitics lost, scan_en slew)
N4      top     ECO        +0.5         0         +2.2    --        0       --          b0.rst (37 ps skew, spread fails)
N5      top     ECO        -13.2        -88.0     +2.4    --        --      --          b0.rst (names and scan enable fixed)
N6      top     ECO        -26.1        -169.0    +2.4    --        --      --          b0.rst (100 um both passes)
N7      top     ECO        -27.4        -112.8    +4.5    --        --      --          b0.rst (gates split)
N8      top     ECO        -28.0        -131.6    +2.5    --        --      --          b0.rst (larger clusters)
N9      top     ECO        -8.4         -29.6     +2.7    --        --      --          b0.rst (150 um, slew fails)
N10     top     ECO        -14.1        -60.5     +2.1    --        --      --          b0.rst (120 um)
N11     top     ECO        -9.4         -40.8     +2.2    --        --      --          b0.rst (repeaters, spread fails)
N12     top     ECO        -8.3         -33.1     +2.6    --        --      --          b0.rst (tiles later, skew)
N13     top     ECO        +0.1         0         +2.1    --        --      --          b0.rst (spread fails by 1.1 ps)
N14     top     ECO        -1.8         -1.8      +2.2    --        --      --          b0.rst (committed settings)
N15     top     ECO        -1.8         -1.8      +2.2    --        0       --          b0.rst (N14 in the build folder)
NW3     top     sign-off   -13.6        -83.1     met     --        --      --          b0.rst (stopped during DRC)
N16     top     ECO        +3.8         0         +1.9    --        --      --          b0.rst (wider leaves below the skid gates)
N17     top     ECO        -1.0         -1.0      +2.3    --        --      --          b0.rst (leaves of 48 registers)
N18     top     ECO        +4.0         0         +3.2    --        --      --          b0.rst (replay gates too, spread fails)
N19     top     ECO        +10.0        0         +3.0    --        --      --          b0.rst (tiles 15 ps later)
N20     top     ECO        +10.0        0         +3.0    --        0       --          b0.rst (N19 in the build folder)
NW4     top     whole run  met          0         met     --        0       --          b0.rst (slew of two nets, levels)
N21     top     ECO        +0.3         0         +2.7    --        0       4,885.8     b0.rst (repeaters on two data nets)
N22     both    rebuild    +0.3 (top)   0         +2.7    --        0       4,885.8     b0.rst (same DEFs as N2 and N21)
R4      all     release    --           --        --      --        --      --          b0.rst (partial, stopped at B0)
NW5     top     whole run  +4.8         0         +1.9    --        0       4,885.8     b0.rst (all but levels and record)
NW6     tile    whole run  +19.5        0         +6.3    --        0       3,839.4     b0.rst (SIGNOFF PASS)
NW7     top     sign-off   --           --        --      --        --      --          b0.rst (levels, power, IR 2.03% after NW6)
N23     top     ECO        -10.3        -21.3     +3.3    --        0       --          b0.rst (tighter port budgets, clock fails)
N24     top     ECO        +4.5         0         +2.1    --        --      --          b0.rst (output budgets, spread fails)
N25     top     ECO        -0.1         -0.1      +2.1    --        --      --          b0.rst (tiles earlier, spread fails)
NW8     top     whole run  +4.8         0         +1.9    --        0       4,885.8     b0.rst (SIGNOFF PASS, --record)
R5      all     release    --           --        --      --        0       --          release_r5.rst (8 of 8 SIGNOFF PASS, B0 flat timing misses)
N26     top     ECO        -25.7        -474.8    +2.8    --        --      --          b0.rst (clock on M5-M7, scratch, slew fails)
N27     top     ECO        -14.0        -27.8     +2.3    --        --      --          b0.rst (N26 with output budgets, scratch)
Q1      top     placed     -82.8        -3,823    --      --        --      --          b0_131.rst (the region alone)
Q6      top     tree       -49.2        -2,077    +8.7    fails     --      --          b0_131.rst (reachable ends; channel overflows)
Q7      top     ECO        -16.9        -131.9    -2.3    0         0       --          b0_131.rst (enable buffers at their loads)
Q9      top     ECO        +4.7         0         +3.9    0         0       --          b0_131.rst (placer weights from 30%)
N28     top     ECO        +4.7         0         +3.9    0         0       --          b0_131.rst (Q9 by make; ring root slew fails)
N29     top     ECO        -0.8         -1.7      +2.5    0         0       --          b0_131.rst (ring clock repeaters)
N30     top     ECO        +5.5         0         +2.6    0         0       --          b0_131.rst (repair margin 5 ps)
N31     top     ECO        +11.9        0         +2.1    0         0       --          b0_131.rst (margin 15 ps; scan enable slew)
N32     top     ECO        +15.2        0         +2.6    0         0       4,769.4     b0_131.rst (release 1.3.1 layout)
NW9     top     whole run  +11.7        0         +2.0    --        0       4,769.4     b0_131.rst (SIGNOFF PASS, --record)
R6      all     release    --           --        --      --        0       --          release_r6.rst (8 of 8 SIGNOFF PASS, every check passes)
N33     both    ECO        +34.6        0         +2.0    --        --      --          b0_132.rst (mends, release 1.3.1's flow)
NW10    top     sign-off   --           --        --      --        --      --          b0_132.rst (scan enable on both clocks; crossings fail)
NW11    tile    whole run  --           --        -33.3   --        --      --          b0_132.rst (scan enable hold, port buffer fail)
NW13    top     sign-off   -3,581.0     --        --      --        --      --          b0_132.rst (tiles in the bound's lists)
NW15    top     sign-off   +45.6        0         +1.1    --        --      --          b0_132.rst (registers of cells; passes)
N34     both    ECO        +41.2        0         +0.5    --        --      --          b0_132.rst (scan enable arrival at both levels)
NW17    top     sign-off   --           --        -1.2    --        --      --          b0_132.rst (N34 misses hold)
N35     top     ECO        +19.8        0         +2.2    --        --      --          b0_132.rst (no arrival at the top)
N37     both    rebuild    +19.8        0         +2.2    --        --      --          b0_132.rst (clock slew, tile spare reach fail)
N38     both    ECO        +49.8        0         +1.9    --        --      --          b0_132.rst (tap repeaters, reach clusters)
N40     both    ECO        +16.6        0         +2.4    --        --      --          b0_132.rst (reach by data pins; spread fails)
N41     both    ECO        +54.6        0         +1.7    --        --      --          b0_132.rst (1.3.1's tile; flat hold -11.9 ps)
N42     both    ECO        +16.6        0         +2.4    --        --      --          b0_132.rst (N40's tile, tap repeaters alone)
NW20    top     sign-off   +26.9        0         +2.1    --        --      --          b0_132.rst (N40 and N42's top; passes)
N44     both    rebuild    +16.6        0         +2.4    --        --      --          b0_132.rst (release 1.3.2 layout, same DEFs as N42)
R7      both    release    +26.9 (top)  0         +2.1    --        0       4,999.4     release_r7.rst (2 of 2 SIGNOFF PASS, 2 checks miss)
N45     both    rebuild    +23.6        0         +2.4    --        --      --          b0_132.rst (reach over the core, tap repeaters; flat setup -5.8 ps)
R8      both    release    +42.5 (top)  0         +1.1    --        0       4,615.0     release_r8.rst (2 of 2 SIGNOFF PASS, every check passes)
======  ======  =========  ===========  ========  ======  ========  ======  ==========  =======================================
