DRC draws on release 1.1
========================

Release 1.1 is the routed design of ``run-r`` (GDS sha256 beginning ``ca8777201ca00dfc``), which
clean checkouts rebuilt byte for byte for ``signoff-9`` and ``signoff-10``. The draws on it are below.
The six draws on the first candidate's GDS (``run-k``), which no longer is the release, follow under
their own heading with the description of the check and of ``scripts/drc_coverage.py``.

Draws on release 1.1 (``run-r``)
--------------------------------

Fourteen draws ran on the working build's GDS, each in its own output folder, at most three at a time
beside the record and release sign-off runs::

    signoff run signoff/hsinchu_reg.toml --only drc --seed N -j 4 --out build/signoff-drc-N

Seeds 27 to 29 came first, then 21 to 26 again, then 30 to 34. Each took 21 to 27 minutes. The record
run ``signoff-9`` drew its own 126 windows. A seed draws nearly the same windows on any GDS: seed 21
drew 125 of the same 126 windows on ``run-k`` and on ``run-r``.

================= ==== ======= ======= =============== ===== ========= ======== ======
Run               Seed Windows Judged  Stock markers   New   Union     Coverage Over
                       drawn   viol.   (rules)         win.  (windows)          SRAMs
================= ==== ======= ======= =============== ===== ========= ======== ======
drc-27            27   126     0       80,938 (14)     126   126       20.0%    10
drc-28            28   126     0       84,749 (16)     85    211       33.5%    21
drc-29            29   126     0       81,548 (15)     66    277       44.0%    28
drc-21            21   126     0       82,355 (15)     44    321       51.0%    33
drc-22            22   126     0       80,889 (15)     39    360       57.1%    42
drc-23            23   126     0       78,727 (16)     20    380       60.3%    51
drc-24            24   126     0       81,183 (16)     14    394       62.5%    54
drc-25            25   126     0       81,718 (15)     16    410       65.1%    60
``signoff-9``     rec. 126     0       80,651 (14)     20    430       68.3%    68
drc-26            26   126     0       80,877 (14)     6     436       69.2%    71
drc-30            30   126     0       83,662 (15)     5     441       70.0%    75
drc-31            31   126     0       81,023 (16)     5     446       70.8%    76
drc-32            32   126     0       84,656 (14)     3     449       71.3%    76
drc-33            33   126     0       81,227 (14)     5     454       72.1%    79
drc-34            34   126     0       84,079 (16)     8     462       73.3%    84
================= ==== ======= ======= =============== ===== ========= ======== ======

No draw found a judged violation. The union holds 462 of the 630 windows (73.3%): 84 of the 211
windows over the SRAMs (39.8%) and 378 of the other 419 (90.2%). The last five draws added 3 to 8
windows each. A draw holds only 4 to 11 windows over the SRAMs, which are a third of the die, and most
of the windows it adds are ones it has already drawn, so the 90% aimed at (567 windows) would need
many more draws than the time left; the scheduler of the draws was stopped after ``drc-34``. The map
of the union (``--map``, top row first, ``#`` run, ``.`` not run, ``S`` and ``s`` the same over an
SRAM)::

     20 .############################.
     19 ##############################
     18 ##############################
     17 ###sss####sss#######SsS#######
     16 .#Ssss####SSs######SssS#######
     15 ##SSss####sSs######SssS#######
     14 ##SssS####Sss######ssSS#######
     13 ##sssS####sss######SssS#######
     12 ##SsSs####Sss######ssss#######
     11 ##SSsS####sss######sSsS#######
     10 ##Ssss####sss######SsSS#######
      9 ##SsSs###.sss######SSsS#######
      8 ##SSSS#SS#sss######SsSS#######
      7 .#SssS#Ss#Sss######ssSs#..##..
      6 ##SssS#sS#sSs######SSss.#.####
      5 ##Ssss#SS#Sss######SssS...####
      4 ##Ssss#ss#sss######Ssss.#.#.#.
      3 ##Ssss#SS#ssS######Ssss#...###
      2 ##Ssss#sS.sSs######SssS....##.
      1 ##SSSS#ss#sss######SsSs.......
      0 ##.sSS#s##sSs#####.#sss#.....#

Of the 41 other windows never run, 33 lie in the lower right (columns 23 to 29, rows 0 to 7), where the
coefficient unit's region is, 6 on the die's edge and 2 elsewhere. The windows over the SRAMs hold only the macros'
LEF pins and the wires above them, because the macros are black boxes. The coverage row in
``signoff/pending`` gives the figure.

Draws on the first candidate's GDS (``run-k``)
----------------------------------------------

The first candidate's routed design (layout run ``run-k``, GDS sha256 beginning
``548e4fa7442e78f1``) was drawn six times by the sign-off command's DRC
check. The check cuts the die (298.620 x 200.610 um) into 630 windows,
30 across by 21 up, of 9.954 x 9.553 um, and runs the deck on 126 of them.
Runs ``drc-21`` to ``drc-26`` took consecutive seeds, one after the other,
each in its own output folder::

    signoff run signoff/hsinchu_reg.toml --only drc --seed N -j 4 --out build/signoff-drc-N

Each took 24 to 26.5 minutes and at most 5.3 GB, beside other sign-off
runs on the same machine. The GDS was read only, and its
checksum was the same after the last draw.

Placing the windows
~~~~~~~~~~~~~~~~~~~

``scripts/drc_coverage.py`` takes the output folders in run order and
places every window GDS that the command leaves in ``drc/``. The window
files are flat copies of the die in which the via layers (V1 to V8) are
cut at the window and a small margin (at most 0.82 um on the windows of
the release 1.0 sign-off run), so their extent gives the window. A window is placed in the one grid cell whose outline, widened by
1.2 um, holds that extent. The script stops with exit 1 on a folder with
no window files, on a GDS that can't be read, on a window with no via
shapes, on an extent that fits no cell or two, and on a folder without
the DRC figures in its ``report.json``. On the 126 windows of the release
1.0 sign-off run it gave 126 different cells, the same as the centre of
each via extent.

A window counts as over an SRAM when more than half of its area lies
inside a ``fakeram_256x128`` (16.72 x 84.0 um from the macro's LEF) at the
placements of the build's ``final.def``. That gives 211 of the 630
windows. The record of ``route-9`` counted 220 on that run's DEF, which was
not read here, so the two splits are not compared. Release 1.0's DEF also
gives 211.

The script was run once on each bad input, in a scratch folder that is
not kept, and exited 1 every time:

=================================================== ==========================================================
Bad input                                           Line
=================================================== ==========================================================
Empty folder                                        ``FAIL /tmp/drccov/empty: no window*.gds in it or in its drc folder``
Window GDS cut at 5,000 bytes                       ``FAIL .../window0.gds: Unexpected end-of-file (position=4990, ...)``
Window GDS with an M1 shape and no via              ``FAIL .../window0.gds: no via shapes to place the window by``
Good window GDS, no ``report.json``                 ``FAIL .../report.json: no drc check with its figures (FileNotFoundError...)``
One V1 shape across a grid line at 9.95 um          ``FAIL .../window0.gds x: via extent 9.900 to 10.000 um fits 2 grid positions``
=================================================== ==========================================================

Results on ``run-k``
~~~~~~~~~~~~~~~~~~~~

Every draw passed its three items (the GDS held to the database for wires
and cells, then the deck's 258 rules) with no judged violation. The
markers lie in rules that the command does not judge because stock blocks
break them too. The union of the six draws holds 17 such rules, led as in
release 1.0 by ``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V7.M8.AUX.2``,
``V6.M7.AUX.2`` and ``V2.M3.AUX.2``, then ``M1.S.2``, ``LIG.S.4-5`` and
``M4.S.5``. The lines of ``drc-26`` were::

    PASS  drc          3 of 3 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
            note: 78050 markers lie in 14 rules that stock blocks break too, and are not judged

======= ==== ======= ======== ============== ===== ========= ========
Run     Seed Windows Judged   Stock markers  New   Union     Coverage
             drawn   viol.    (rules)        win.  (windows)
======= ==== ======= ======== ============== ===== ========= ========
drc-21  21   126     0        79,642 (15)    126   126       20.0%
drc-22  22   126     0        77,845 (15)    92    218       34.6%
drc-23  23   126     0        75,821 (16)    60    278       44.1%
drc-24  24   126     0        78,409 (16)    47    325       51.6%
drc-25  25   126     0        79,457 (15)    33    358       56.8%
drc-26  26   126     0        78,050 (14)    24    382       60.6%
======= ==== ======= ======== ============== ===== ========= ========

Each seed added fewer new windows than the one before, and windows over
the SRAMs were seldom drawn:

============================== ========= ==================
Windows                        Count     Run at least once
============================== ========= ==================
More than half over an SRAM    211       51 (24.2%)
Other                          419       331 (79.0%)
All                            630       382 (60.6%)
============================== ========= ==================

The map from ``--map`` shows the union, top row first and column 0 at the
left (``#`` run, ``.`` not run, ``S`` and ``s`` the same over an SRAM)::

     20 .##############.##.##########.
     19 ########.###.#################
     18 ########.###########..####.###
     17 ###sss####sss#######sss#######
     16 .#ssss###.sss#.####Ssss#######
     15 ##Ssss###.sSs.#.###SssS#######
     14 ##Ssss####sss#####.sssS#######
     13 ##sssS###.sss######Ssss#######
     12 ##SsSs####sss####.#ssss.##.###
     11 ##SSsS###.sss######sssS######.
     10 ##Ssss#.##sss######SsSS#######
      9 ##ssSs#.#.sss#.####SssS#######
      8 ##sSsS#Ss#sss######SsSS#####.#
      7 .#SsSS#Ss.Sss######ssss...#...
      6 ##Ssss#ss#sss##.###Ssss.#.##.#
      5 ##Ssss.sS#sss..###.ssss...##.#
      4 ##Ssss#ss.sss######Ssss.......
      3 ##Ssss#Ss#ssS#..###Ssss....###
      2 ##ssss#ss.sss######SssS.......
      1 ##SSSS#ss#sss######ssss.......
      0 ...sSs#s#.sSs#####.#sss..#....

Not run on ``run-k``
~~~~~~~~~~~~~~~~~~~~

The draws stopped at 60.6%, short of the 90% (567 windows) that was
aimed at, because the time for them ran out. Seed 27 was not started,
since at the pace of ``drc-26`` it would have ended after the time set
for the last draw. 248 windows were never run: 160 over the SRAMs, most of
them inside the macro pairs away from their outer columns, and 88 others. Of
those 88, 44 lie in the lower right of the die (columns 23 to 29, rows 0
to 7), 12 on the die's edge rows and columns, and 32 elsewhere. ``python3
scripts/drc_coverage.py build/signoff-drc-2{1..6} --missing`` lists them.
The windows over the SRAMs hold only the macros' LEF pins and the wires
above them, because the macros are black boxes. No rule failed, so
nothing was fixed.
