======================================================
r18: revision A's setup loss traced to the spare stage
======================================================

Release 1.1 lost 0.32 ns of revision A's setup slack against release 1.0,
from +0.609 ns to +0.286 ns, and run r16 left the cause untraced. Two
things changed in the layout between commits 22a203b and 2d9fdb7: the spare
stage and the thread count written into the layout scripts. This run timed
revision A's layout of release 1.1, rebuilt with the flow of commit 2d9fdb7
(unchanged at c4f5699), and laid the same design out again from its
stitched layout without the spare stage. The rebuilt layout equals the
committed digest:

.. code-block:: text

   BASE LAYERS PASS 107121 cells of build/flow/final.def match checks/base_layers/nlsolver.txt

Every layout of this run was built at 8 threads, one at a time. Slack,
delays and loads in sections 1 to 3 come from the flow's own extraction of
each final database, in the functional mode at the slow corner with the
5% derates of the constraints. Sign-off's slack check was run on three of
the layouts, and its figures are named as such.

1. Worst path of release 1.1
============================

Sign-off's slack check on the rebuilt layout repeated the figures of run
r17:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 152 s
   figures: period_ns=7.35 setup_slack_ns=0.28582 hold_slack_ns=0.044811

Its five worst setup ends all lie in lane 1's reciprocal, from
``operand_a_q[16]`` to ``operand_a_q[18]`` (+0.286 ns), ``[3]`` to ``[16]``
(+0.324 ns), ``[16]`` to ``[20]`` (+0.326 ns), ``[16]`` to ``[19]``
(+0.337 ns) and ``[3]`` to ``[17]`` (+0.341 ns). The flow's extraction puts
the first of them at +0.373 ns, through the same cells. Launch and capture
clocks pass the same clock gate and reach their registers at 1.460 ns and
1.325 ns, so the data path of 6.379 ns sets the slack.

The cells of that path are listed in the following table, with the centre
of each cell, its delay, the delay of the wire into it, and the fanout,
load and routed length of the net that it drives. The registers are lane
1's ``u_recip.operand_a_q`` bits. The wire from the last cell into
``operand_a_q[18]`` adds 0.2 ps.

===============  =========  ======  ======  =========  =========  ======  =========  ========
Cell             Master     x (um)  y (um)  Cell (ps)  Wire (ps)  Fanout  Load (fF)  Net (um)
===============  =========  ======  ======  =========  =========  ======  =========  ========
operand_a_q[16]  sdfrbpq_1  1890.5  916.6   449        0.1        4       25.8       106
_078339_         nor4_1     1891.2  931.8   279        0.3        1       3.7        7
_078342_         and3_1     1898.2  931.8   295        0.0        1       9.8        41
_078343_         nand2_2    1937.8  931.8   122        0.3        2       14.1       8
_078345_         inv_4      1933.9  931.8   84         0.1        2       28.2       10
_078387_         inv_8      1942.6  935.5   59         0.3        8       39.7       60
rebuffer6636     inv_4      1947.4  943.1   59         0.4        5       24.3       75
_078357_         or3_2      1957.9  939.3   223        0.3        5       39.0       83
_078358_         inv_2      1965.6  996.0   196        1.3        8       46.8       183
_078461_         a221oi_1   2002.6  1007.4  326        1.0        2       9.4        28
_078464_         nor2_1     2023.7  1011.1  198        0.1        4       13.9       17
_078465_         a21o_1     2021.0  1014.9  247        0.1        3       11.7       20
_079612_         o21ai_1    2032.1  1022.5  169        0.1        1       5.4        3
_079613_         xor2_1     2033.8  1026.3  230        0.0        2       6.6        7
_079630_         nor2b_1    2035.0  1022.5  101        0.0        2       6.2        8
_079632_         nand2b_1   2039.8  1022.5  158        0.1        1       6.0        10
_079633_         xnor2_1    2039.0  1014.9  220        0.1        2       11.5       54
_079654_         nand2_1    2037.6  962.0   114        0.3        2       7.3        8
_079673_         o21ai_1    2036.4  958.2   95         0.0        1       4.0        8
remap9501        a21oi_1    2038.8  950.7   124        0.0        1       3.9        7
_079757_         a21oi_1    2038.8  958.2   91         0.0        2       6.7        10
_079763_         a21o_2     2035.7  954.4   269        0.1        3       17.5       32
_079766_         nor2b_2    2027.8  928.0   138        0.2        3       14.6       28
_080095_         a21oi_1    2006.2  928.0   155        0.2        1       6.9        11
_080231_         nor2b_2    2012.9  931.8   142        0.1        2       13.5       39
remap9546        nand2_1    1991.0  931.8   146        0.2        2       8.6        21
remap9568        a21oi_1    1986.0  931.8   138        0.0        1       3.7        8
remap9569        and2_2     1980.5  935.5   220        0.0        2       16.6       99
_080246_         nand2_1    1885.4  939.3   140        0.7        1       10.1       37
_080248_         nand2_2    1904.2  920.4   121        0.2        3       21.6       98
_080257_         nand2_1    1871.5  946.9   151        0.7        2       10.2       35
_080262_         a21oi_1    1863.6  962.0   195        0.1        1       9.1        31
_080263_         xnor2_1    1873.0  984.7   206        0.2        1       7.6        12
_080264_         inv_2      1880.2  977.1   167        0.1        5       36.0       186
_081444_         nand2_2    1880.2  894.0   137        1.7        6       25.2       61
_081458_         nand3_1    1903.0  875.1   205        0.4        1       9.4        56
===============  =========  ======  ======  =========  =========  ======  =========  ========

The wires take 9.8 ps of the 6.379 ns and the 36 cells the rest. Wire
length acts only through the loads that it puts on the cells.

2. Control without the spare stage
==================================

The stitched layout of the rebuild was copied into the place of the spare
stage's output in a separate build folder, and the clock tree, route and
finish scripts ran on it unchanged. The result is release 1.0's layout. Its
cell area is that of runs r12 and r14 to the square micron, and sign-off's
slack check gave the recorded figure of release 1.0 to the last digit, on
the link-out path of run r14:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 156 s
   figures: period_ns=7.35 setup_slack_ns=0.60881 hold_slack_ns=0.043682

Release 1.0 was built at 8 threads too (run r14), so the thread count
written into the scripts moved nothing. The spare stage is the only
change between the two releases. The two layouts are compared in the
following table, A being release 1.1 rebuilt and C the control.

===============================================  ==============  ==============
Figure                                           r18 A           r18 C
===============================================  ==============  ==============
spare groups                                     86              none
setup slack, sign-off's slack check              +0.286 ns       +0.609 ns
hold slack, sign-off's slack check               +0.045 ns       +0.044 ns
setup slack, flow's extraction, func slow        +0.373 ns       +0.802 ns
operand_a_q[16] to operand_a_q[18], flow         +0.373 ns       +0.979 ns
cells after routing (flow's count)               56,362          55,153
standard-cell area                               886,777 um2     867,915 um2
gcell edges over after the first global route    6 (8 tracks)    none
global route wire length                         5.00 m          4.77 m
failing ends before setup repair at the tree     24, -0.199 ns   14, -0.291 ns
cells resized by that repair                     2,146           4,921
buffers removed and inserted by that repair      0 and 0         988 and 773
cells placed again after that repair             no              yes
setup slack after the clock stage, estimate      +0.463 ns       +0.466 ns
operand_a_q[16] to [18], same estimate           +0.736 ns       +1.093 ns
cells made smaller by the route stage's sizing   711             10
cells made larger by the route stage's sizing    44              135
===============================================  ==============  ==============

3. The same path in both layouts
================================

In the control the worst path from ``operand_a_q[16]`` to
``operand_a_q[18]`` passes other cells of the loop. Through the same
cells as in release 1.1 (``_078461_`` to ``_079763_``) it has +0.984 ns.
Launch minus capture is 0.135 ns in both layouts, so the 0.611 ns lost is
in the data path (0.603 ns) and in the setup time into the slower edge at
D (0.009 ns). The 28 cells that the two paths share are compared in the
following table, with the distance between each cell's places in the two
layouts.

===============  =========  =========  ==========  ==========  ==========  ========  ========  ============  ============
Cell             Size A     Size C     Apart (um)  Net A (um)  Net C (um)  Fanout A  Fanout C  Delay A (ps)  Delay C (ps)
===============  =========  =========  ==========  ==========  ==========  ========  ========  ============  ============
operand_a_q[16]  sdfrbpq_1  sdfrbpq_1  13.2        106         11          4         2         449           372
_078339_         nor4_1     nor4_2     17.2        7           2           1         1         279           210
_078342_         and3_1     and3_1     14.9        41          42          1         1         295           255
_078343_         nand2_2    nand2_2    13.4        8           3           2         1         122           101
_078387_         inv_8      inv_4      24.0        60          13          8         4         59            54
_078461_         a221oi_1   a221oi_1   17.2        28          5           2         2         326           264
_078464_         nor2_1     nor2_1     1.4         17          11          4         4         198           180
_078465_         a21o_1     a21o_1     5.4         20          10          3         3         247           236
_079612_         o21ai_1    o21ai_1    15.2        3           3           1         1         169           168
_079613_         xor2_1     xor2_1     18.9        7           17          2         2         230           246
_079630_         nor2b_1    nor2b_1    30.5        8           15          2         2         101           112
_079632_         nand2b_1   nand2b_1   45.4        10          17          1         1         158           173
_079633_         xnor2_1    xnor2_1    53.0        54          22          2         2         220           203
_079654_         nand2_1    nand2_1    18.9        8           6           2         2         114           102
_079673_         o21ai_1    o21ai_1    18.9        8           2           1         1         95            83
_079757_         a21oi_1    a21oi_1    15.2        10          6           2         2         91            84
_079763_         a21o_2     a21o_2     7.6         32          45          3         3         269           272
_079766_         nor2b_2    nor2b_2    21.9        28          34          3         3         138           156
_080095_         a21oi_1    a21oi_1    15.2        11          3           1         1         155           153
_080231_         nor2b_2    nor2b_2    12.6        39          9           2         2         142           135
_080246_         nand2_1    nand2_2    11.6        37          30          1         1         140           88
_080248_         nand2_2    nand2_2    15.3        98          61          3         3         121           100
_080257_         nand2_1    nand2_2    6.5         35          41          2         2         151           121
_080262_         a21oi_1    a21oi_2    15.0        31          17          1         1         195           128
_080263_         xnor2_1    xnor2_1    38.4        12          18          1         1         206           181
_080264_         inv_2      inv_2      46.9        186         90          5         5         167           143
_081444_         nand2_2    nand2_2    17.0        61          49          6         6         137           124
_081458_         nand3_1    nand3_1    26.5        56          30          1         1         205           173
===============  =========  =========  ==========  ==========  ==========  ========  ========  ============  ============

Release 1.1's path has eight cells that the control lacks, and the
control's ten that release 1.1 lacks, because the repair after the clock
tree rebuilt parts of the loop differently in each. The data path is
compared between shared cells in the following table.

====================================  =============  =============  ========
Segment                               A (ns)         C (ns)         A - C
====================================  =============  =============  ========
clock to Q of operand_a_q[16]         0.449          0.372          +0.077
to _078343_                           0.697          0.567          +0.130
to _078387_                           0.144          0.203          -0.059
to _078461_                           0.807          0.755          +0.052
to _079763_ (13 shared cells)         2.018          1.974          +0.044
to _080231_                           0.435          0.445          -0.010
to _080246_                           0.645          0.488          +0.158
to _081458_ and D                     1.184          0.972          +0.212
data path                             6.379          5.776          +0.603
====================================  =============  =============  ========

The loss is in the cells. The wires of release 1.1's path are 1,508 um
long against 1,160 um, but take 9.8 ps against 8.4 ps. The cells take
6.369 ns against 5.767 ns, for the following reasons:

- Five cells are one size smaller: ``_078339_`` (NOR4), ``_080246_`` and
  ``_080257_`` (NAND2), ``_080262_`` (A21OI), and ``_078358_``, an INV_2
  that drives eight loads over 183 um where the control has an INV_4 and
  a BUF_8. The route stage's sizing made four of them smaller. With those
  four restored to their sizes of the clock stage, on the released
  database and with its wires, the path gained 0.112 ns (+0.485 ns), and
  with all 747 cells that the route stage made smaller restored it gained
  0.190 ns (+0.563 ns, worst slack +0.443 ns). The route stage's setup
  repair alone reported 711 cells made smaller.
- Between ``_080231_`` and ``_080246_`` release 1.1 has three rebuilt
  gates and a NAND2_1 (0.645 ns) where the control has a NAND2B_2, an
  A21OI_1, two inverters and a NAND2_2 (0.488 ns).
- ``operand_a_q[16]`` drives four loads over 106 um instead of two over
  11 um, which adds 0.077 ns to its clock-to-Q delay.

4. What the spares changed
==========================

The spares did not move the loop's cells, lengthen its wires by detours, or
crowd it:

- The spare stage moved the path's cells by 1.6 um on average and 3.6 um
  at most from their places after global placement, and after the clock
  stage they stood 3.8 um on average from those places.
- No spare group stands on the path. Three spare cells of ``spare_g83``,
  whose centre is 26 um from the nearest cell of the path, lie within
  20 um of two of its 37 cells.
- In the path's window (x 1845 to 2040 um, y 865 to 1036 um) the cells
  cover 64.4% after global placement, 65.1% after the spare stage with
  1.05% of spares, 67.9% in the final layout and 69.5% in the control's.

The spares changed what the repairs did. In the control the setup repair
after the clock tree kept its buffering steps, and afterwards the layout
tool placed the cells again from where they stood, which shortened the
wires by 1.0%. The path's cells ended 16 um on average from their places
after global placement. In release 1.1 the buffering step was taken back
and nothing was placed again. The route stage then traded slack for area
in release 1.1, with 711 cells made smaller, and made 135 larger in the
control. On the estimates of the clock
stage the loop had +0.736 ns in release 1.1 and +1.093 ns in the control,
so 0.36 ns of the 0.61 ns arose at the clock stage and the rest at the
route stage.

The trials in the following table separate these effects. Each started
from release 1.1's stitched or spare layout and ran the flow's clock,
route and finish scripts, except trial S, which ran only the route and
finish scripts on release 1.1's clock-stage layout with no cell made
smaller by the route stage's setup repair.

=====  =====================================  ======  =======  ======  ======  ========
Trial  Layout                                 Placed  Smaller  Worst   Loop    Sign-off
=====  =====================================  ======  =======  ======  ======  ========
A      release 1.1 rebuilt                    no      711      +0.373  +0.373  +0.286
C      no spare stage                         yes     10       +0.802  +0.979  +0.609
L      legalized as in the spare stage,       yes     4        +0.715  +0.894  -
       no spares
N      without the three groups nearest the   no      344      +0.400  +0.617  -
       loop (g65, g66, g83)
F      without three groups at the west       no      225      +0.462  +0.630  -
       edge (g03, g16, g37)
D      spares not dont_touch                  yes     718      +0.568  +0.686  -
H      spares held in place (FIRM), still     yes     151      +0.590  +0.697  +0.558
       dont_touch
S      A's clock stage, no cell made smaller  no      0        +0.420  +0.528  -
       at route
=====  =====================================  ======  =======  ======  ======  ========

"Placed" says whether the cells were placed again after the setup repair
of the clock stage, "Smaller" counts the cells that the route stage's
sizing made smaller, and "Loop" is the path from ``operand_a_q[16]`` to
``operand_a_q[18]``. Slacks are in ns.

No layout whose spare cells were dont_touch and free to move was placed
again (A, N and F), and every other one was (C, L, D and H). The layouts
placed again reached +0.568 ns to +0.802 ns, and the others +0.373 ns to
+0.462 ns. Taking out the three groups nearest the loop gained no more
than taking out three groups 1,700 um or more away. In trial D the repair
removed three spare cells and the placement moved 1,180 of them by more
than 5 um, so it is no way to build the layout. In trial H every spare
cell stayed where the spare stage put it, global routing left no gcell
edge over, and detailed routing ended clean.

5. Cause
========

The spares caused the loss, and the thread count did not. They did not
act on the loop's cells directly. Spare cells that the repair may not
change but the placer may move kept the layout tool from placing the die
again after the setup repair of the clock stage. Without that pass, and
with the smaller cells that the route stage's sizing then chose, lane 1's
reciprocal loop took 0.603 ns more in its cells. The rule that movable
dont_touch cells stop that pass is read from the seven layouts above, not
from the tool's documentation.

A keep-out for spares around the reciprocal units is not supported by
these figures, and section 13.2 of the specification wants the denser
spread exactly at those registers. Holding the spare cells in place at the
end of the spare stage (trial H) gave +0.558 ns at sign-off's slack check.
No change was made to the flow in this run, because any change to the
spare stage changes the base layers of both revisions and needs a new
release with its own sign-off.

6. Spare places after the spare stage
=====================================

The legalizer after the clock tree treats the spare cells as any other
cell. In release 1.1, 147 of them moved by up to 8.7 um between the spare
stage's layout, which the floorplan target check judges, and the final
layout, which the spare map gives. The check run once on the final layout
found every cell within 114.3 um of a spare AOI21, against 112.4 um on
the spare stage's layout, and 115 um allowed. Its utilization line fails
on a routed layout, which it is not made for. In trial H no spare cell
moved.

7. Not checked
==============

- Only sign-off's slack check ran on layouts C and H. Their DRC, LVS,
  equivalence, power, IR drop and electrical checks did not run, and C's
  DRC count in the table of runs is the router's.
- Trials L, N, F, D and S were timed with the flow's extraction only.
- Each trial is one layout at 8 threads on this machine. The repair's
  choices change with small changes of its input, and trial H was not
  repeated, nor tried on revision B.
- The spread of the spares in trial H was not checked. Its spare cells
  stand where the spare stage put them, which the check passed in run r16.
- Release 1.0 was not rebuilt from commit 22a203b. The control equals its
  recorded figures.
