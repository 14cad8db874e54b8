==============================================================================
Power and area of release 1.2
==============================================================================

The figures below were read from release 1.2's sign-off databases and
outputs, written by ``make signoff`` at be72b6e, before any change to the
design. The command was

::

   make power-area PA_BUILD=<folder whose signoff/ is that run's>

which runs ``scripts/power_groups.py`` on each level's power check, one
OpenROAD session of ``scripts/hold_classes.tcl`` per level and mode (func,
shift) at FF, and one of ``scripts/slvt_slack.tcl`` per level and mode at SS.
Each session reads sign-off's final database, its extraction of that corner
and the libraries named by sign-off's own session of that mode and corner,
and applies the level's constraints with propagated clocks and OCV. The
sessions reproduce sign-off's worst slacks: hold +9.9 ps (tile) and +8.7 ps
(top) at FF, setup +181.0 ps (tile) and +75.0 ps (top) at SS in func.

1 Power by group
================

The power check's table (corner TT, the workload's activity, mode func) is
split by cell group in the next table, in mW. The groups follow the
project's cell categories, with registers and clock gates taken by cell
type. Physical cells carry no power and are left out. The sums equal the
check's total and its internal, switching and leakage figures to 0.001%.

==============  ======  ========  =========  =======  =======  ======
Group           Cells   Internal  Switching  Leakage  Total    Share
==============  ======  ========  =========  =======  =======  ======
*xbar_tile*
Clock network   263     0.661     1.085      0.000    1.746    13.9%
Registers       2467    3.108     1.143      0.007    4.258    34.0%
Clock gates     34      0.028     0.018      0.000    0.046    0.4%
Combinational   11881   0.874     0.842      0.016    1.732    13.8%
Hold buffers    3050    0.722     0.223      0.000    0.945    7.5%
Port buffers    2221    0.421     0.961      0.000    1.382    11.0%
Repeaters       2853    0.323     2.088      0.019    2.430    19.4%
Sum (check)             6.137     6.362      0.042    12.540   (12.540)
*xbar_core*
Clock network   848     2.107     2.725      0.000    4.832    3.5%
Registers       7408    8.655     0.908      0.019    9.583    7.0%
Clock gates     579     0.472     0.279      0.000    0.751    0.5%
Combinational   30261   2.681     3.450      0.124    6.255    4.6%
Hold buffers    5605    1.009     0.364      0.001    1.375    1.0%
Port buffers    17762   2.862     5.302      0.007    8.171    5.9%
Repeaters       10941   2.329     3.088      0.038    5.455    4.0%
Clamps          2156    0.460     0.211      0.000    0.671    0.5%
Tiles (macro)   8       \-        \-         \-       100.324  73.0%
Sum (check)             20.574    16.328     0.189    137.416  (137.416)
==============  ======  ========  =========  =======  =======  ======

The check lists the eight tiles with zero power and gives their 100.32 mW
(8 x 12.54 mW) as its macro figure, so the tiles row takes that figure and
has no split by kind. Note that the clock network group holds the tree's
buffers alone. The check's own clock figure (1.79 mW tile, 6.15 mW top)
is counted differently and is not comparable with it.

The script fails on a missing file, an unparsed row or a sum more than 0.1%
from the check. Run on a copy of the tile's table cut at 200,000 bytes it
stopped with exit code 2:

::

   power_groups: bad/xbar_tile/power/instances.tsv:3898: 2 fields, expected 6: 'FILLER_152_164\tFI'

Cut at 20,000 whole rows it exited 1 with
``internal: sum 0.0277 mW against the check's 6.1366 mW (99.549%, limit 0.1%)``.

2 Hold buffers by path class
============================

Every hold buffer (instance ``hold<n>``) is counted once, in the class of
the worst endpoint whose hold path passes through it. That endpoint was
found on the endpoints' worst paths, or by a search through the buffer's
output where its own slack was lower than that of every worst path it lies
on. The classes are tried in order: reset or synchronizer (reset pins,
the asynchronous group, names holding ``sync``), scan hop (a flop's SI pin
fed from a flop), port path (from an input or to an output port), tile pin
(top only) and register to register. "Endpoints" counts the endpoints that
a buffer serves, out of all endpoints of the class.

The figures are medians over the served endpoints' worst paths at FF, in
ps. The clock difference is the capture register's late clock arrival less
the launch register's early arrival. For an input port the port's arrival
takes the place of the launch clock, which is the reference register's
clock since every data input has a minimum delay of zero. CRPR is the
credit for the common clock path, so the net difference is what the data
must cover beyond the capture edge before the requirement. The requirement
is the library hold time plus the 8 ps uncertainty. Func and shift gave the
same classes and figures, because the SI hold checks are timed in both
modes. The next table gives func.

==========================  =======  =========  ======  ====  ====  ===========  ============  =====
Class                       Buffers  Endpoints  Clock   CRPR  Net   Requirement  Buffer delay  Slack
==========================  =======  =========  ======  ====  ====  ===========  ============  =====
*xbar_tile*
Scan hop                    787      735/2461   22.6    -8.9  13.8  14.7         15.5          20.7
Port path                   2260     1141/2235  18.2    0.0   18.2  14.2         29.5          20.6
Register to register        2        2/1344     29.2    -5.3  23.9  14.5         16.6          35.9
Reset or synchronizer       0        0/1        \-      \-    \-    \-           \-            \-
No hold check               1        \-         \-      \-    \-    \-           \-            \-
*xbar_core*
Scan hop                    2083     1274/7358  50.4    -30.6 16.0  13.8         17.1          24.8
Port path                   2994     631/17780  56.4    0.0   56.4  14.2         65.6          64.2
Tile pin                    0        0/759      \-      \-    \-    \-           \-            \-
Register to register        513      405/7310   52.4    -36.0 16.8  14.0         13.3          24.6
Reset or synchronizer       10       5/89       62.6    -30.6 32.0  14.6         29.7          28.2
No hold check               5        \-         \-      \-    \-    \-           \-            \-
==========================  =======  =========  ======  ====  ====  ===========  ============  =====

The ranges behind these medians are in ``hold_xbar_tile.json`` and ``hold_xbar_core.json`` of the target's output folder.
In the tile the net clock difference of scan hops runs from 3.0 to 30.6 ps
and the buffer delay from 13.8 to 37.9 ps (top: -7.5 to 62.0 ps and 12.9 to
76.5 ps). Port paths at the top reach a
buffer delay of 123.2 ps.

The port-path buffers come from the inputs. In the tile 2,048 of the 2,260
serve ``lane_in_data`` and 125 ``rv_src``, one or two buffers a lane bit.
These inputs have a minimum delay of zero against the mean register clock,
and the capture registers' clocks arrive 14 to 22 ps later at FF, so about
32 ps (difference plus requirement) must come from the path, and the
buffers add a median 29.5 ps. At the top 1,572 serve ``pt_in`` and 936 end
at ``pt_out``, 329 serve ``req_dest`` and 91 ``req_valid``. There the
difference between the port's reference clock and the capture clock is
56 ps, which the buffers cover with a median 65.6 ps.

Scan hops carry a quarter of the tile's buffers and a little over a third
of the top's. Their raw clock difference (22.6 ps tile, 50.4 ps top) is
mostly OCV on the long gated tree, and the CRPR credit takes it down to
14 to 16 ps. That is about as large as the requirement, so skew and the
hold requirement weigh about equally, while the flop's own clock-to-SI
delay falls short of their sum on the buffered hops. The 513
register-to-register buffers at the top show the same picture. No buffer
was found on a tile-pin path.

3 SLVT cells
============

The next table gives each group's SLVT cells with the worst setup slack at
their output pin, at SS in func, and how many of the cells with a timed
output have more than 50 and 100 ps. Decap and filler cells in SLVT (1,581
tile, 8,710 top) are not counted.

==============  ======  =====  =======  ======  ========  =========
Group           Cells   Timed  Worst    Median  > 50 ps   > 100 ps
==============  ======  =====  =======  ======  ========  =========
*xbar_tile*
Combinational   875     875    325.5    499.6   875       875
Port buffers    2       1      461.5    461.5   1         1
Repeaters       794     784    439.1    537.8   784       784
*xbar_core*
Registers       3       3      207.3    214.4   3         3
Combinational   7274    6629   130.8    298.8   6629      6629
Hold buffers    45      45     124.3    246.7   45        45
Port buffers    28      22     269.3    384.9   22        22
Repeaters       1543    1393   124.3    222.0   1393      1393
==============  ======  =====  =======  ======  ========  =========

Every timed SLVT cell of both levels has more than 100 ps of setup slack at
SS in func (shift: at least 396 ps). None of them lies on the top's worst
path (+75.0 ps).

4 Not measured
==============

Only FF hold and SS setup were read. The tile's internal clocks are not
seen at the top, where a tile pin is timed through its Liberty view, and
the split of the top's port paths by port was made once by hand from the
same session outputs. Area of each group was not measured. The top's
hold paths ending on a tile pin were classed as port paths when they start
at a port.
