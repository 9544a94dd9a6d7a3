.. ===========================================================================
.. top_closure.rst
.. Top cell growth traced to its causes
.. ===========================================================================

Top closure, cell growth by class
=================================

Run P2 grew the top's own logic from 15,461 cells after global placement to
43,760 routed cells. The growth was counted by class and stage from the
instance names in each stage's DEF, and each class was traced to a cause in
the stage reports. Runs X1 to X7 tried the fixes in a copy of the build
folder (``make TOP_DIR=build/top_x``), each judged at the tree and at global
route. Run P3 is the flow of commit c36c115 (with the report fix of
df0a186) in ``build/top``.

Causes
------

Hold buffers on shift paths. The chains were stitched by location after the
first global placement, each a stripe walked north on its west half and
south on its east half. Consecutive flops therefore sat up to 45 um apart
and almost always on different leaves of the clock tree, whose leaves
differ by up to 75 ps at the fast corner. With ``scan_en`` free during
repair, 7,000 shift paths failed hold and took 7,558 buffers after the tree
and 2,100 more after global routing. A typical path from run P2:

.. code-block:: text

   u_distribution/g_col_byte[12].value[1]  CLK at 268.6 ps (launch, FF)
   u_readout/g_skid[4].beat[89]/SI         CLK at 344.1 ps (capture)
   slack                                   -14.2 (VIOLATED) before repair

Repeaters after global routing. The placement estimate uses the kit's mean
signal wire, 0.173 fF/um. On 1,047 sampled nets of 2 to 8 pins the routed
nets of run P2 extract at 0.19 to 0.21 fF/um of net span, so every stage
until global routing saw a fifth less load. Setup then failed first at
global route (WNS -65 ps, 120 ends), where the repair's last step buffered
11,514 nets.

Hold on the input registers. The ports' external clock sits at the strip's
mean arrival, while the input registers' own clock arrives up to 40 ps later
at the fast corner, from the 5% derates on a 270 ps tree. Each input bit
took a string of five ``BUFx2`` (11 ps each).

Global-route pessimism. In runs X3 to X7 the global routes read setup 15 to
33 ps worse than extraction after detailed routing, and the clock arrivals
later, so repairs there padded paths that extraction passes.

Fixes
-----

* ``flow/common/scan_reorder.tcl`` orders each chain after the tree, leaf by
  leaf, with the leaves from late to early arrival in bands of 5 ps, and
  keeps the first and last flop on the port paths. X1 moved the chain ends
  and left a 271 ps setup miss at ``scan_out[22]``; X2 kept them but a greedy
  walk left long links; X3 added a shortening pass and a ``repair_design``
  after the reorder.
* The top's placement estimate takes 1.2 times the kit's capacitance.
* Hold repair after the tree keeps 5 ps (10 before), with the kit's delay
  cells freed for that repair alone. X4 also freed them after global
  routing, where hold repair on the pessimistic clock estimate added 2,287
  cells for 139 ends; X5 and X6 repaired hold there with no margin and
  still added 1,000 to 2,000. From X7 on, hold is not repaired on global
  routes.
* Setup at global route is repaired with a margin of -15 ps. With +15 ps the
  repair's last step added 11,947 buffers in X8 for a 9 ps miss.
* The repair on extracted wires moved into the ECO stage
  (``flow/mma_top/eco.tcl``), which reads the routed database.

Results
-------

The own cells of the top by class and stage are given in the following
table, for run P2 and run P3.

=================  ==========  ==========  ==========  ==========  ==========
Class              P2 placed   P2 routed   P3 placed   P3 tree     P3 routed
=================  ==========  ==========  ==========  ==========  ==========
logic              15,144      15,170      15,138      15,138      15,149
scan enable tree   344         344         344         344         344
port buffers       553         553         553         553         553
clock tree         --          1,037       --          1,091       1,091
hold buffers       --          9,732       --          992         1,192
repeaters          6,221       16,924      5,898       6,084       6,084
total              22,262      43,760      21,933      24,202      24,413
=================  ==========  ==========  ==========  ==========  ==========

Repeaters count the ``load_slew``, ``max_length`` and ``rebuffer`` cells.
Against the targets of this pass (at most 2,000 hold buffers, at most
30,000 routed own cells, a strip at no more than 70%), run P3 has 1,192 hold
buffers, 24,413 own cells and a strip at 46.5% (4,049 of 8,708 um² of
cells). The strip height stays at 24 um.

Timing of the experiments and of run P3 in the flow's own reports, setup
at SS and hold at FF, is given in the following table.

=====  ================================  ============  ===========  ==========
Run    Change                            Own cells     Hold cells   Routed
=====  ================================  ============  ===========  ==========
X3     reorder, margin 10, shortening    25,845        2,811        +38.9/+7.6
X4     delay cells at tree and groute    26,475        3,391        +57.6/+8.2
X5     buffers, groute hold margin 0     26,755        3,685        +45.9/+6.6
X6     arrival bands of 5 ps             26,702        2,432        +33.9/+5.1
X7     no hold repair on global routes   25,152        1,016        +40.1/+3.9
X8     ECO stage, slew margin 10%        36,512        1,330        +0.8/+2.6
P3     groute setup margin -15 ps        24,413        1,192        +40.9/+5.0
=====  ================================  ============  ===========  ==========

Run P3's global route ends with 2 gcell edges over their adjusted capacity
by 2 tracks, with free tracks beside them, and detailed routing ends with no
violation. The repair on extracted wires closed hold from +1.5 to +5.0 ps
in its second round. Its other rounds tried to sharpen about 3,200 slow
edges over the tiles, which the layout tool counts against crosstalk and no
limit of the specification asks for, lost up to 106 ps of setup and were
undone.

Not checked here: the clock skew and the FF hold of the sign-off command,
which run W4 reads.
