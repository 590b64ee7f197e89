====
Runs
====

Every run below used the flow in ``flow/`` at the slow corner (SS, 0.63 V,
100 C). Timing after placement is from placement parasitics with ideal
clocks. Overflow is the share of the die that global routing found over
capacity, with its worst spot. Area includes the macros, utilization counts
cells, taps and macros over the core, and slots is the share of sliced
registers within one row of their slots. Hold, routing and DRC are not
reached at this stage. The macro views are typical only, so every figure
that includes macro timing or power is an estimate.

===  =====================================  =========  ========  ========  =========  =====  ===============  ==========  =====  ======  =====
Run  Netlist and settings                   Stage      WNS (ps)  TNS (ps)  Hold (ps)  DRC    Overflow         Area (um2)  Util   Cells   Slots
===  =====================================  =========  ========  ========  =========  =====  ===============  ==========  =====  ======  =====
P1   early RTL, plan widths, rows full      placement  +4.6      0         --         --     14%, peak 279%   30,201      53.2%  70,669  87.9%
P2   early RTL, plan widths, rows 75%       placement  +6.1      0         --         --     none             30,175      53.2%  70,289  75.1%
P3   early RTL, plan widths, rows 85%       placement  -184.8    -1,541    --         --     8%, peak 149%    30,182      53.2%  70,350  81.6%
P4   early RTL, L1/L2 22 um, rows full      placement  -9.4      -15.3     --         --     not run          30,176      53.2%  70,290  96.5%
P5   early RTL, 36 and 22 um, rows 75%      placement  +22.7     0         --         --     5%, peak 140%    30,164      53.1%  70,200  93.0%
R1   no scan, plan widths, rows 75%         placement  +24.3     0         --         --     none             31,175      53.5%  73,582  69.0%
R2   no scan, 38 and 24 um, rows 75%        placement  -0.4      -0.4      --         --     none             31,162      53.5%  73,284  87.4%
R3   no scan, 38 and 24 um, rows 80%        placement  +6.7      0         --         --     6%, peak 144%    31,184      53.5%  73,615  93.1%
R4   no scan, 38 and 24 um, rows 85%        placement  -10.7     -15.3     --         --     7%, peak 147%    31,198      53.6%  73,588  98.0%
R5   no scan, 38 and 24 um, rows 90%        placement  +12.5     0         --         --     7%, peak 148%    31,165      53.5%  73,351  99.6%
R6   scan, plan widths, rows 75%            placement  -73.3     -3,005    --         --     none             32,836      53.6%  75,438  61.2%
R7   scan, 44 and 28 um, rows 75%           placement  -126.3    -13,432   --         --     6%, peak 132%    33,078      54.0%  79,525  83.3%
R8   scan, 44 and 28 um, rows 85%           placement  -104.0    -3,709    --         --     12%, peak 189%   32,880      53.7%  76,072  92.2%
R9   scan, plan widths, second netlist      placement  -171.6    -10,725   --         --     6%, peak 131%    32,891      53.7%  76,097  60.9%
P10  scan, plan widths, netlist of e2eef1a  placement  +16.5     0         --         --     not run          33,158      53.0%  76,520  58.7%
S1   scan, plan widths, netlist of 84c9969  sign-off   -133.4    -1,026    -20.9      3,333  none, peak 139%  33,954      55%    84,845  --
S2   scan, plan widths, netlist of fdeddf9  routed     +41.7     0         +6.1       3,178  none             34,040      54%    83,917  --
S3   scan, plan widths, netlist of e2eef1a  sign-off   +22.6     0         +4.0       5,528  none             33,894      54%    82,149  --
P11  S3's slicing, 44 and 28 um             placement  -179.2    -3,207    --         --     5.6%, peak 126%  --          --     78,054  79.5%
P12  read-data registers only               placement  +15.7     0         --         --     0.1%, peak 114%  --          --     76,359  100%
P13  up to one cell from a pin              placement  +19.8     0         --         --     0.1%, peak 114%  --          --     76,323  100%
P14  up to two cells from a pin             placement  -6.7      -6.7      --         --     2.6%, peak 119%  --          --     76,558  99.7%
P15  word registers, plan widths            placement  +26.3     0         --         --     1.1%, peak 118%  --          --     76,317  100%
P16  word registers, level-1 pair 24 um     placement  -4.4      -4.4      --         --     0.5%, peak 118%  --          --     75,982  100%
P17  P16 and aprons, rows 75%               placement  -792.0    -85,686   --         --     12%, peak 196%   --          --     80,637  100%
P18  P16 and aprons, rows 40%               placement  -633.2    -85,570   --         --     11%, peak 195%   --          --     77,821  100%
S4   P16, netlist of e2eef1a                routed     +22.0     0         +5.8       0      none, peak 118%  33,935      54%    82,293  --
S5   S4 with longer macro clock chains      sign-off   +12.3     0         +6.6       0      none, peak 116%  33,940      54%    82,423  100%
P19  P16 and window words, L0/L3 53.8 um    routed     +28.8     0         +3.7       0      none, peak 119%  33,802      54%    81,016  100%
P20  P19 and every R1 reader word           placement  -356.9    -10,889   --         --     4.9%, peak 138%  --          --     76,469  68.8%
P21  P19 and the R1 reader head words       routed     +15.1     0         +5.2       0      none, peak 120%  33,877      54%    81,528  100%
L1   S5 and lane slices                     routed     +19.4     0         +2.2       0      none, peak 117%  33,922      54%    81,107  100%
L2   L1, placement seed 2                   placement  +29.0     0         --         --     0.3%, peak 112%  --          --     76,128  100%
L3   L1, placement seed 3                   placement  -6.5      -14.3     --         --     0.8%, peak 119%  --          --     76,517  100%
T1   S5's placement, SLVT tree              routed     +25.5     0         +4.5       0      none, peak 114%  33,714      54%    79,643  100%
T2   P21, SLVT tree                         routed     +39.8     0         +6.0       0      none, peak 120%  33,831      54%    80,850  100%
S6   P21, L1 and SLVT tree, hold margin 9   sign-off   +31.8     0         +6.7       0      none, peak 120%  33,773      54%    80,423  100%
P22  sides plan, every line word            placement  -223.2    -3,373    --         --     8.6%, peak 142%  --          --     79,093  100%
P23  P22, lower macros mirrored, spread     placement  -696.2    -48,639   --         --     12%, peak 183%   --          --     78,348  100%
Q1   S6 and the spare pool                  routed     +7.1      0         +9.0       0      --               --          --     --      --
Q2   Q1, repair on wires to 20 ps           sign-off   +26.7     0         +8.0       0      --               33,803      54%    80,720  --
S7   Q2, clusters set again, 27 ps          sign-off   +38.7     0         +8.1       0      --               33,851      54%    80,997  100%
E1   S7 and a spare inverter pair (ECO)     sign-off   +38.7     0         +8.1       0      --               --          --     80,997  --
S8   S7 and the clamp flag on spares (ECO)  sign-off   +38.7     0         +8.1       0      --               33,851      54%    80,997  100%
K0   S8 timed at 870 ps                     sign-off   -34.3     -973      +8.1       --     --               33,851      54%    80,997  100%
S9   grade 2, netlist at 870 ps             sign-off   +32.6     0         +8.9       0      none, peak 120%  34,187      54%    84,418  100%
C1   grade 1, macro gates, stitch order     tree       +13.8     0         +6.6       --     --               --          --     --      --
W1   C1, chains reordered, Vt recovery      routed     +27.0     0         +9.2       0      --               --          --     79,752  --
T2   W1 placed, tree of BUFx4 and BUFx8     tree       +17.1     0         +8.0       --     --               --          --     --      --
S10  W1 and the blend data gates            sign-off   +27.2     0         +9.5       0      --               33,807      54%    80,153  100%
S11  grade 2, S10's RTL and flow, 870 ps    routed     +27.0     0         +9.3       0      --               33,947      54%    81,323  --
D1   S10, line words traced five cells      routed     +27.0     0         +9.1       0      --               33,836      54%    80,539  --
D2   S11, line words traced five cells      routed     --        --        --         57     --               --          --     --      --
T3   S11, capture leaves up, one offset     routed     +27.6     0         +9.0       0      --               33,949      54%    81,386  --
S12  S11, capture leaves up, two offsets    sign-off   +32.2     0         +6.7       0      --               33,942      54%    81,418  100%
U1   gated ports, release 1.4's flow        routed     +27.0     0         +9.4       0      --               --          54%    --      --
U2   grade 2 of U1, stitch past inverters   routed     +27.4     0         +9.2       0      --               --          54%    --      --
U3   synchronizer moved, trim both ways     routed     +27.0     0         +8.0       0      --               --          54%    --      --
U4   grade 2 of U3                          routed     +27.8     0         +9.1       0      --               33,953      54%    81,545  --
U5   U3 with grade 1's offsets              routed     +27.2     0         +8.0       0      --               33,799      54%    80,292  --
S13  U5, ties by the sum, outputs first     sign-off   +22.1     0         +0.9       0      --               33,799      54%    80,303  100%
U6   S13, repair aims 31 ps and 13 ps       sign-off   +36.9     0         +1.5       0      --               --          54%    80,368  --
S14  U4 rebuilt by S13's flow               sign-off   +31.5     0         +7.6       0      --               33,953      54%    81,545  100%
U7   grade 2, constraints read on wires     routed     +31.0     0         +9.3       --     --               --          54%    81,465  --
S15  S13's tree, constraints on wires       sign-off   +34.5     0         +7.5       0      --               33,798      54%    80,343  100%
S16  U7 with the repair's limit rounds      sign-off   +31.3     0         +8.3       0      --               33,949      54%    81,468  100%
===  =====================================  =========  ========  ========  =========  =====  ===============  ==========  =====  ======  =====

Runs P1 to P5 placed a synthesis of the RTL before its first release, in
the sign-off constraints of mode ``func``, and are recorded in `Channel
capacity <channel_capacity.rst>`_. Runs R1 to R8 placed the first
synthesized netlist and R9 the second, in the layout constraints, and are
recorded in `First placement <first_placement.rst>`_. P10 placed the netlist of
e2eef1a, after the blend and sweep stages were split for timing (commit
messages of fdeddf9 to e2eef1a give each step's slack before repair). Runs S1 to S3 went on
through the clock tree and routing, and are recorded in `First routing
<first_signoff.rst>`_. Their WNS, TNS and hold are at SS and FF on
extracted wires, from sign-off where the stage says so and from the flow's
own extraction otherwise, and DRC counts the router's violations.
Runs P11 to P18 placed the netlist of e2eef1a with other slicing of the
channel registers, and are judged on global routes before the tree (WNS and
TNS there, overflow as the share of the die over what detailed routing can
fill). They are recorded in `Channel slicing <channel_slicing.rst>`_, and S4
and S5 in `Clean routing <clean_routing.rst>`_. Runs P19 to P21 widened the
L0/L3 channel into the spare core width and sliced window and reader words
beside their read-data registers, as that record describes. P20 is judged on
global routes before the tree, and P19 and P21 went on through routing, so
their rows give the flow's routed figures as for S4. Runs L1 to L3 placed the
sweep lanes' tile fields in bit slices, at three draws of global placement,
and are recorded in `Lane slicing <lane_slicing.rst>`_. L2 and L3 are
judged on global routes like P11 to P18, and L1 went on to a routed layout
whose figures are the flow's own at SS and FF. T1 took S5's placement through the
tree, routing and finish with an SLVT tree (record `SLVT clock tree
<slvt_tree.rst>`_), T2 did the same with P21's placement, and S6 joins the
line slices of P21, the lane slices of L1 and the SLVT tree (record `Closure
<closure.rst>`_). Runs P22 and P23 stood the line macros in stacks on the
west and east edges and sliced every line word, and are judged on global
routes like P11 to P18 (record `Line macros on the edges
<sides_plan.rst>`_).
Run Q1 added the spare pool of release 1.1 to S6's flow, and Q2 and S7
gave the repair on extracted wires a setup margin. Q1's figures are the
flow's own, Q2 ran the sign-off command's slack and electrical checks alone,
and S7 the whole sign-off (record `Spare pool <spare_pool.rst>`_, and
`Release 1.1 <release_1_1.rst>`_). E1 is the metal-only change of the
rehearsal on S7's routed database, judged by the checks routing, LVS,
equivalence, slack and frozen (record `Metal-only ECO rehearsal
<eco_rehearsal.rst>`_). S8 is release 1.2: S7 with the clamp flag of the status
packet wired on 14 spares by the metal-only ECO stage, through the whole
sign-off (record `Release 1.2 <release_1_2.rst>`_).
S8 was run whole once more with the sign-off configuration's ``patience``
at 48 (the working tree at 285b8d7 with the value that e7e881f commits),
with the same figures and the RTL check at 289
compare points on random runs instead of 893 (record `Mutants
<mutants.rst>`_, section Run times).
Runs K0 and S9 are speed grade 2's, at 870 ps (record `Speed grade 2
<speed_grade.rst>`_). K0 is the sign-off command's timing group on S8's
routed database at 870 ps before any change. S9 is the netlist synthesized
at 870 ps taken through the flow of release 1.2 unchanged, and its figures
are those of the sign-off command's run of record on it; its slots are
counted against grade 2's own slot map.
Runs C1 to S11 are release 1.4's power recovery (record `Power recovery
<power_recovery.rst>`_), with the figures of the flow's own timing on
placement parasitics at the tree stage and on extracted wires once routed.
C1 is grade 1 with the macro clock gates and the chains in the order of
their stitch, W1 adds the chains ordered again after the tree, the macro
gates as ICGx4 beside the clock pins and the Vt recovery, and T2 is W1's
placement with a tree of smaller buffers, judged at the tree stage and not
taken. S10 and S11 are the layouts of release 1.4, with the blend data
gates, in grades 1 and 2; S10's figures are those of its whole sign-off run
from a clean clone of be05259, and S11's those of the flow. D1 and D2 trace
the line words five cells back, and were not taken (D1 missed the power goal
outside the macros, D2 stopped with 57 router violations). T3 and S12 are
S11 with grade 2's step that moves the leaf buffers of the registers that
capture from the stream inputs one level up the tree, T3 aiming both port
means with one estimate offset and S12 with one for each; S12 is grade 2's
layout of release 1.4 (port means +4.9 and -6.4 ps from S8's, against
+8.5 and -4.3 for T3 and +13.2 and -1.7 for S11); its figures are those of
its whole sign-off run from a clean clone of e29bd67. The power of S8, S9, W1,
S10, S11, D1 and S12 is in the record.

U1 to U5, S13 and S14 hold the stream ports low in reset (release 1.5) and
are recorded in `Stream ports in reset, and scan_en <reset_ports.rst>`_.
U1 and U2 took the new netlists through release 1.4's flow; U1's
synchronizer lay off the port registers' clock (sign-off's port skew 53.9
ps, limit 47.15 ps) and U2's port means lay 18.6 ps early. U3 to U5 place
the synchronizer beside the handshake registers and let the tree stage delay
leaves as well as move them up. S13 and S14 are the layouts of release 1.5;
their figures are those of their whole sign-off runs, and U1 to U5's those
of the flow. U6 is S13 with higher repair aims after routing, timed by
sign-off's slack and power checks alone; its hold at FF did not move.
U7, S15 and S16 read the constraints again once the route and finish
stages have wires, so that the port delays count from the routed mean
clock arrival (`Stream ports in reset, and scan_en <reset_ports.rst>`_,
section The port delays' reference register). U7, grade 2's first run with
that change, left 17 pins past their slew limit; S15 and S16 are the layouts of release 1.5, and their figures are those of their whole
sign-off runs.
