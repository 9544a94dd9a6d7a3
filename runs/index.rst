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

======  ======  ==========  ==============  ========  ======  =========  ==========  ===========  ===========================
Run     Level   Stage       WNS (ps)        TNS (ps)  Hold    Overflow   DRC         Area (um2)   Record
======  ======  ==========  ==============  ========  ======  =========  ==========  ===========  ===========================
T1      tile    placed      +76.3           0         --      --         --          3,635.1      tile_trial.rst
T2      tile    routed      +30.5           0         +6.4    0          0           3,797.9      tile_trial.rst
T3      tile    synthesis   --              --        --      --         --          2,420.1      tile_cols.rst (TILE_COLS 3)
P1      top     placed      +42.7           0         --      --         --          --           top_trial.rst
P2      top     routed      +13.2           0         +2.3    7 tracks   0          --           top_trial.rst
S1      top     sign-off    +25.2           0         +2.6    --         --          --           top_trial.rst
W1      tile    whole run   +36.4           0         +5.6    --         0          3,797.9      signoff_tile.rst
W2      top     whole run   +25.2           0         +2.6    --         0          6,093.8      signoff_top.rst
======  ======  ==========  ==============  ========  ======  =========  ==========  ===========  ===========================
