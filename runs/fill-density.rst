Metal fill density in the densest logic
=======================================

The freeze layout failed only two density rules in signoff-3: Metal2 in the 800 µm windows
centred at (1200, 1200) and (1200, 1600) µm (22.6% and 24.5% against a floor of 25%,
rule M2Fil.h) and Metal3 in the first of them (24.7%, M3Fil.h). Both windows lie in the
main band of the core, over the engine's densest logic, and neither holds pads, the core ring,
the east pad row or the fuse keep-out. The layout itself was not the cause.

Cause
-----

The fill step now counts every metal in every 800 µm window, stepped by 400 µm as the rule
is, and splits the coverage into routing and grid (shapes of the top cell), cell and macro
metal, and fill. It also gives the free area where one more piece of the least filler width
would still fit after the 0.45 µm space to other metal. Its count of the signoff-3 GDS equals
the rule deck's to the second decimal (22.60% against 22.599%). In the failing windows the
old fill left about as much fillable area unused as it filled:

================== =========== ========= ======== ========= ==========
Layer and window   Routing     Cells     Fill     Total     Unused
================== =========== ========= ======== ========= ==========
Metal2, 1200 1200  9.71%       2.93%     9.97%    22.60%    9.65%
Metal2, 1200 1600  8.25%       6.29%     9.99%    24.53%    8.95%
Metal3, 1200 1200  16.53%      2.83%     5.39%    24.75%    5.28%
================== =========== ========= ======== ========= ==========

The fill placed fixed tiles (5 x 5 µm, then 1 x 4 µm along the routing direction, then 1 µm
squares) on regular arrays, each array fitted to one piece of free area. Between routed
wires the free lanes are 1 to 4 µm wide and of every length, so fixed tiles on their own
pitch, each with its own 0.45 µm space all round, took only about half of each lane.

Fix
---

After the large tiles, the free area itself becomes the fill. It is opened to the least
filler width (1 µm), then cut on a die-wide grid of 5 µm cells with 0.45 µm lanes between
them, so that no piece is wider than 5 µm (MFil.a2) and pieces keep the space to each other.
The pieces are snapped to the 5 nm grid. No setting of placement or routing changed, so
timing, overflow and power stay those of the freeze layout.

The first GDS with the new fill let every 400 µm block under half covered take the pieces.
Its DRC (signoff-drc-4, with LVS) passed every window rule but broke the global maximum of
60% on Metal4 (M4.k, 62.3% of the die). The pieces then went only into blocks under 35%
covered, where the windows need them. The count of both versions, which again matched the
deck on the first (62.26% against 62.264%), gives:

========= ========== ============ ============ ============ ============
Layer     Freeze     Under 50%    Under 35%    Die (50%)    Die (35%)
========= ========== ============ ============ ============ ============
Metal1    36.0%      42.5%        37.8%        51.8%        48.6%
Metal2    22.6%      39.2%        39.2%        52.8%        49.7%
Metal3    24.7%      32.9%        32.7%        56.5%        51.6%
Metal4    31.6%      46.1%        38.8%        62.3%        54.9%
Metal5    31.3%      38.5%        38.5%        59.9%        55.9%
========= ========== ============ ============ ============ ============

The first three columns are the lowest 800 µm window, the last two the density over the
whole die. The rules ask at least 25% in every window and between 35% and 60% over the die.
The highest window of the final fill is 62.0% (Metal5), against a ceiling of 75%.

The fuse keep-out in the north-east corner holds no cells and no signal wires, and in this
revision it takes fill like the rest of the die (about 65% on Metal1 to Metal5). A revision
that places the fuse bank there must fill again around it.

Result
------

The failing windows now read 39.2% and 39.8% on Metal2 and 32.7% on Metal3, with fill
taking 26.5%, 25.2% and 13.4% of them and under 1.7% of their area still free for a piece:

================= ======= ======= ======= ======= ========
Window            Routing Cells   Fill    Total   Unused
================= ======= ======= ======= ======= ========
Metal2, 1200 1200 9.71%   2.93%   26.53%  39.16%  1.25%
Metal2, 1200 1600 8.25%   6.29%   25.23%  39.77%  1.68%
Metal3, 1200 1200 16.53%  2.83%   13.35%  32.71%  1.06%
================= ======= ======= ======= ======= ========

The fill step takes about 10 minutes, against about 6 before. The sign-off DRC of the final GDS is in the
sign-off record.
