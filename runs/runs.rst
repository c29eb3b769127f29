.. ===========================================================================
.. runs.rst
.. Flow runs that decided something
.. ===========================================================================

====
Runs
====

Each row below is a run of the flow that decided something, failed ones
too, with its record beside this file. Slacks are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty, before the
clock tree, so hold is read with ideal clocks. Overflow is that of the trial
global route after placement, DRC is counted after detailed routing only,
and area is the cell area of the stage reached. The commit is that of the
flow; the lane RTL of each is named in its record. Rows that reach sign-off
give its slacks instead, setup at the slow corner and hold at the fast one
after routing, and the overflow of the layout's own global route. Rows marked
"slack only" ran sign-off's slack, electrical and clock checks alone; runs
20, 26, 28 and 30 give the router's own readings after its repair stage
(hold at the fast corner), and runs 32, 34 and 35 after the trim stage;
their DRC is the router's markers left there. Runs 31 to 36 ran the trim
stage on run 21's repaired layout. Run 37 is the release run from an empty
build; its setup slack reads 0 because latches borrow to it, as in run 21.
Runs 38 to 41 changed the routed tree of run 37's layout; runs 39 to 41
give the own flat timing check on the flow's extraction (setup without
latches, and hold at fast), and their DRC is the router's markers. Run 42
ran the skew stage of 531d9ba on run 37's trim database and a whole chip
sign-off of that layout in a copy of the build, whose lane sign-off run was
missing; runs 43 to 46 are ``make signoff`` from empty builds, run 45
the plain command line, whose layout equals run 44's, and run 46 its repeat
on another machine at 1ffdaf1 with the same layout. Run 47 laid out the
repaired RTL anew and stopped at global routing; run 48 tried the patch
stage on release 1.2's rebuilt layout over several commits, judged by
sign-off, and run 49 is ``make signoff`` from an empty build with the
patch stage, the release run of release 1.3. Run 50 drew the core ring
apart in the power grid stage and failed sign-off's electrical check; run 51
added the ring stage to a build of run 49's layout and ran part of the
chip's sign-off (its area is that of the final DEF); run 52 is ``make
signoff`` from an empty build with the ring stage, the release run of
release 1.4.

=== ===== ================ ============= ====== ====== ======= ======== ==== ======== ============================
Run Level Commit           Stage reached WNS ns TNS ns Hold ns Overflow DRC  Area um2 Record
=== ===== ================ ============= ====== ====== ======= ======== ==== ======== ============================
1   lane  stand-in netlist place         +0.822 0      +0.442  0        --   32,942   lane_01_grid_pitch.rst
2   lane  working tree     place, failed +0.960 0      +0.349  0        --   --       lane_02_clock_pin_limits.rst
3   lane  f75f569          synthesis     --     --     --      --       --   108,468  lane_03_scan_feedthrough.rst
4   lane  working tree     equivalence   --     --     --      --       --   --       lane_04_equivalence.rst
5   lane  f75f569          place         +1.320 0      +0.340  0        --   134,255  lane_05_first_placement.rst
6   chip  working tree     place         -7.571 -7765  -0.697  --       --   --       chip_place.rst
7   chip  working tree     place         -3.930 -25.9  -0.708  --       --   --       chip_place.rst
8   chip  working tree     place         -1.258 -6.5   -0.950  --       --   --       chip_place.rst
9   chip  a02dd38          place         -2.739 -16.3  -1.725  --       --   399,001  chip_place.rst
10  lane  db661b1          place         +0.582 0      +0.335  0        --   134,197  lane_10_outline.rst
11  lane  working tree     sign-off fail +2.085 0      +0.087  0        0    138,925  lane_11_routed.rst
12  lane  0c1e46f          sign-off      +2.085 0      +0.087  0        0    138,925  lane_11_routed.rst
13  chip  working tree     sign-off fail -0.104 --     -0.050  --       54   546,374  chip_13_signoff.rst
14  chip  84ba62f          sign-off fail -0.117 -0.216 -0.153  --       52   516,262  chip_14_signoff.rst
15  chip  799ed51          sign-off fail -0.117 -0.216 -0.153  --       36   516,262  chip_14_signoff.rst
16  lane  029abe1          sign-off      +2.085 0      +0.087  0        0    138,925  lane_16_fill.rst
17  chip  working tree     slack only    -0.078 --     -0.732  --       --   --       chip_17_closure.rst
18  chip  working tree     route, failed --     --     --      25,549   602  --       chip_17_closure.rst
19  chip  working tree     slack only    met    0      -0.106  --       0    --       chip_17_closure.rst
20  chip  working tree     repair        -5.0   --     -0.054  --       --   --       chip_17_closure.rst
21  chip  17536aa          sign-off fail 0      0      -0.036  --       0    521,350  chip_17_closure.rst
22  chip  working tree     route, failed --     --     --      34,489   --   --       chip_22_closure.rst
23  chip  working tree     tree          --     --     --      --       --   --       chip_22_closure.rst
24  chip  working tree     route, failed --     --     --      37,632   --   --       chip_22_closure.rst
25  chip  working tree     finish fail   --     --     --      28,358   508  --       chip_22_closure.rst
26  chip  working tree     repair        -2.465 --     -0.445  25,898   11   --       chip_22_closure.rst
27  chip  working tree     route, failed --     --     --      42,785   --   --       chip_22_closure.rst
28  chip  working tree     repair        -0.930 --     -0.320  --       2380 --       chip_22_closure.rst
29  chip  working tree     tree          --     --     --      --       --   --       chip_22_closure.rst
30  chip  working tree     repair        -1.599 --     -0.063  20,665   2868 --       chip_22_closure.rst
31  chip  a960693          slack only    met    0      +0.005  --       0    --       chip_22_closure.rst
32  chip  working tree     trim          --     --     +0.005  --       3    --       chip_22_closure.rst
33  chip  working tree     slack only    met    0      +0.008  --       0    --       chip_22_closure.rst
34  chip  working tree     trim          --     --     -0.264  --       --   --       chip_22_closure.rst
35  chip  working tree     trim          --     --     +0.020  --       410  --       chip_22_closure.rst
36  chip  61a1acd          slack only    met    0      +0.005  --       0    --       chip_22_closure.rst
37  chip  c584ef2          sign-off      0      0      +0.005  --       0    521,956  chip_22_closure.rst
38  chip  working tree     tree          --     --     --      --       --   --       chip_38_skew.rst
39  chip  working tree     skew          +3.579 --     -0.063  --       --   --       chip_38_skew.rst
40  chip  working tree     skew          +3.582 --     +0.058  --       0    --       chip_38_skew.rst
41  chip  e4ed0b6          skew          +3.571 --     +0.004  --       3    --       chip_38_skew.rst
42  chip  531d9ba          sign-off fail 0      0      +0.005  --       0    540,550  chip_42_balance.rst
43  chip  531d9ba          sign-off fail 0      0      +0.078  --       0    538,630  chip_42_balance.rst
44  chip  45aff28          sign-off      0      0      +0.051  --       0    538,953  chip_42_balance.rst
45  chip  65d6c36          sign-off      0      0      +0.051  --       0    538,953  chip_45_release.rst
46  chip  1ffdaf1          sign-off      0      0      +0.051  --       0    538,953  chip_46_repeat.rst
47  chip  68ae335          route, failed --     --     --      37,704   --   --       chip_47_patch.rst
48  chip  abe8673..e3d35a7 patch         0      0      +0.049  --       0    540,475  chip_47_patch.rst
49  chip  e3d35a7          sign-off      0      0      +0.049  --       0    540,475  chip_47_patch.rst
50  chip  8b41035          sign-off fail --     --     --      --       0    --       chip_50_ring.rst
51  chip  1237e91          ring          --     --     --      --       0    540,475  chip_50_ring.rst
52  chip  053f92f          sign-off      0      0      +0.049  --       0    540,475  chip_50_ring.rst
=== ===== ================ ============= ====== ====== ======= ======== ==== ======== ============================
