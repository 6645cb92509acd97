DRC draws on release 1.1
========================

Release 1.1 is the routed design of ``run-r`` (GDS sha256 beginning ``ca8777201ca00dfc``), which
clean checkouts rebuilt byte for byte for ``signoff-9`` and ``signoff-10``. The draws on it are below:
fourteen plain draws and the record run (73.3% of the windows), then 35 draws chosen by the windows they
add, which brought the union to 569 of the 630 windows (90.3%) with no judged violation.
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
LEF pins and the wires above them, because the macros are black boxes. The draws that followed are in
the next section.

Draws chosen by the windows they add
------------------------------------

The fourteen draws above show why plain draws come slowly: the command does not draw windows evenly.
``drc_coverage.py --by-cells`` on those fifteen runs counts the standard cells of ``run-r``'s DEF in each
window (fill and taps left out, each cell in the window of its origin) and how often the windows of each
class were drawn::

    windows by standard cells held: windows, share of the 15 runs that drew each, never drawn
            0 to 0 cells:  167 windows,   1.8%,  128 never
           1 to 49 cells:   46 windows,   6.2%,   19 never
         50 to 149 cells:   84 windows,  11.7%,   20 never
        150 to 249 cells:   52 windows,  25.9%,    0 never
        250 to 349 cells:  124 windows,  31.2%,    1 never
       350 or more cells:  157 windows,  37.0%,    0 never

The windows with no such cell lie over the SRAMs and in much of the coefficient unit's region in the lower
right. Plain draws therefore add fewer windows each time, as the last five did. A draw cuts all its
windows in its first three to four minutes, before most of its deck jobs run, so the second attempt
screens each seed there and keeps only the draws that add windows.

``scripts/drc_draws.py`` starts each seed's draw as above, with ``-j 3``::

    signoff run signoff/hsinchu_reg.toml --only drc --seed N -j 3 --out build/signoff-drc-N

Once the draw has cut its 126 windows, the script places them (with the functions of
``scripts/drc_coverage.py``) and counts those that neither the finished draws nor the draws still running
hold. A draw that adds fewer than the threshold is stopped, its process group ended and its folder
removed; it counts for nothing. The others run to their end, at most four at a time, beside at most six
draws being screened (fewer as kept draws take cores). A draw that meets the threshold while four are
kept is stopped too and waits; when a kept draw ends, the waiting seed that adds most is started again and
kept if it still meets the threshold. Only a finished draw whose drc check passed with no judged
violation joins the union, and the script stops with an error if the GDS changes. The threshold is the
85th percentile of what the last twenty screened draws that were not kept would add now, and at least 1.
Every start, decision and end is a line of ``runs/drc_draws_1_1.csv``, written by the script (time,
seed, event, windows cut, windows added, threshold, union, union with the running draws). Given an empty
folder as a finished draw, the script stopped at once with ``FAIL /tmp/drcempty/report.json: no drc check
with its figures`` and exit 1.

The script ran from 01:51 to 06:09 UTC, beside the other work of this stop, and was started five times,
each time after a change to it, adopting the draws that the run before had left (events ``adopted`` and
``adopted while screened``):

- 01:51: the first version. At 01:57 it was stopped to bound the screens by the free cores; its screens of
  seeds 38 to 40 were stopped with it and logged by no line, and the seeds were screened again.
- 01:57: a screen that met the threshold was kept however many ran, and seven came to run at once. At
  02:25 it was stopped, with its seven draws left running.
- 02:25: kept draws bounded to four, with the waiting list, and the seven adopted. Its threshold counted
  the kept draws' own windows, which the union already held, and so fell to 2; at 03:05 it was stopped
  for that. Seeds 69, 70, 71 and 75 were waiting then and were not screened again.
- 03:05: kept draws left out of the threshold. At 03:21 seed 88, started again from the waiting list, met
  files that the deck jobs of its stopped screen had written after its folder was removed, and the command
  refused the folder (``SIGNOFF ERROR ... holds files that signoff did not write``). At 03:36 it was
  stopped to end the whole process group of a stopped draw and empty the folder before each start.
  Seeds 96, 97, 98 and 100, waiting then, were screened again first.
- 03:37: the version committed, to the end.

Of the 108 seeds from 35 to 142, 35 draws ran to their end and passed, 65 were stopped below the
threshold, 7 were still waiting at the end, and one (88) was refused as above. A kept draw added 3.1
windows when it was screened, on average, against 2.3 for all screened draws. The kept draws, in the order
they finished (``drc_coverage.py`` on the fifteen runs above and then these):

======= ==== ====== ===================== === ===== ======== ==========
Run     Seed Judged Stock markers (rules) New Union Coverage Over SRAMs
======= ==== ====== ===================== === ===== ======== ==========
drc-39  39   0      82,786 (16)           5   467   74.1%    88
drc-45  45   0      79,995 (14)           5   472   74.9%    91
drc-48  48   0      78,833 (16)           5   477   75.7%    96
drc-50  50   0      83,198 (15)           6   483   76.7%    101
drc-51  51   0      82,741 (16)           4   487   77.3%    104
drc-53  53   0      83,069 (16)           5   492   78.1%    107
drc-54  54   0      84,101 (16)           6   498   79.0%    113
drc-66  66   0      79,220 (15)           4   502   79.7%    115
drc-62  62   0      80,707 (15)           3   505   80.2%    117
drc-64  64   0      81,898 (17)           3   508   80.6%    120
drc-67  67   0      81,788 (17)           2   510   81.0%    121
drc-84  84   0      81,021 (14)           5   515   81.7%    124
drc-82  82   0      80,744 (15)           4   519   82.4%    127
drc-93  93   0      82,752 (16)           3   522   82.9%    130
drc-78  78   0      81,755 (15)           3   525   83.3%    131
drc-97  97   0      83,007 (15)           3   528   83.8%    133
drc-98  98   0      81,059 (15)           3   531   84.3%    136
drc-104 104  0      82,768 (16)           3   534   84.8%    139
drc-107 107  0      84,347 (15)           3   537   85.2%    142
drc-115 115  0      84,058 (14)           3   540   85.7%    144
drc-100 100  0      78,980 (14)           2   542   86.0%    146
drc-109 109  0      84,884 (14)           2   544   86.3%    147
drc-119 119  0      82,277 (16)           3   547   86.8%    149
drc-123 123  0      84,706 (17)           4   551   87.5%    153
drc-111 111  0      81,827 (14)           2   553   87.8%    154
drc-126 126  0      84,126 (16)           2   555   88.1%    156
drc-130 130  0      82,882 (14)           3   558   88.6%    159
drc-113 113  0      82,464 (15)           1   559   88.7%    160
drc-116 116  0      83,086 (14)           1   560   88.9%    161
drc-131 131  0      77,242 (15)           1   561   89.0%    162
drc-124 124  0      81,134 (15)           1   562   89.2%    163
drc-137 137  0      82,696 (15)           2   564   89.5%    165
drc-140 140  0      82,684 (16)           2   566   89.8%    166
drc-136 136  0      83,315 (15)           2   568   90.2%    168
drc-132 132  0      82,582 (16)           1   569   90.3%    169
======= ==== ====== ===================== === ===== ======== ==========

No draw found a judged violation; the markers are in 14 to 17 of the rules that the command does not
judge because stock blocks break them too. With the fifteen runs above, the 50 runs hold **569 of the
630 windows (90.3%)**: 169 of the 211 over the SRAMs (80.1%) and 400 of the other 419 (95.5%). The map of
the union::

     20 ##############################
     19 ##############################
     18 ##############################
     17 ###sSS####SSS#######SSS#######
     16 ##SSsS####SSS######SSsS#######
     15 ##SSsS####sSs######SssS#######
     14 ##SSsS####Sss######SSSS#######
     13 ##SsSS####SsS######SssS#######
     12 ##SSSS####SSS######SsSS#######
     11 ##SSSS####sss######SSSS#######
     10 ##SSSS####SSs######SSSS#######
      9 ##SSSS####SsS######SSSS#######
      8 ##SSSS#SS#SsS######SSSS#######
      7 ##SSsS#SS#SSS######SsSS##.####
      6 ##SSSS#SS#sSS######SSSS.#.####
      5 ##SSsS#SS#SSS######SssS#..####
      4 ##SSSS#sS#ssS######SSSS##.####
      3 ##SSss#SS#SSS######SsSS#.#.###
      2 ##SSsS#sS#SSS######SssS..#.###
      1 ##SSSS#sS#SsS######SsSS.#.#...
      0 ###SSS#S##sSS#######SSS##..#.#

The 19 other windows never run all lie in the lower right (columns 23 to 29, rows 0 to 7), and the 42
over the SRAMs are spread over the macros. The GDS (sha256 beginning ``ca8777201ca00dfc``) was read only
and had the same size and date when the script ended.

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
``--by-cells --skip '.*'`` (every master left out)  ``FAIL build/hsinchu_reg/final.def: no standard cell outside .*``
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
