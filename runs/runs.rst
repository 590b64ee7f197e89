====
Runs
====

Every run below used the flow in ``flow/`` at the slow corner (SS, 0.63 V,
100 C). Timing after placement is from placement parasitics with ideal
clocks, in the layout constraints. Overflow is the share of the die that
global routing found over capacity, with its worst spot. Area includes the
macros, utilization counts cells, taps and macros over the core, and slots
is the share of sliced registers within one row of their slots. Hold,
routing and DRC are not reached at this stage. The macro views are typical
only, so every figure that includes macro timing or power is an estimate.

===  =====================================  =========  ========  ========  =========  ===  ==============  ==========  =====  ======  =====
Run  Netlist and settings                   Stage      WNS (ps)  TNS (ps)  Hold (ps)  DRC  Overflow        Area (um2)  Util   Cells   Slots
===  =====================================  =========  ========  ========  =========  ===  ==============  ==========  =====  ======  =====
P1   early RTL, plan widths, rows full      placement  +4.6      0         --         --   14%, peak 279%  30,201      53.2%  70,669  87.9%
P2   early RTL, plan widths, rows 75%       placement  +6.1      0         --         --   none            30,175      53.2%  70,289  75.1%
P3   early RTL, plan widths, rows 85%       placement  -184.8    -1,541    --         --   8%, peak 149%   30,182      53.2%  70,350  81.6%
P4   early RTL, L1/L2 22 um, rows full      placement  -9.4      -15.3     --         --   not run         30,176      53.2%  70,290  96.5%
P5   early RTL, 36 and 22 um, rows 75%      placement  +22.7     0         --         --   5%, peak 140%   30,164      53.1%  70,200  93.0%
R1   first netlist, plan widths, rows 75%   placement  -17.0     -84.7     --         --   none            31,198      53.6%  73,510  69.0%
R2   first netlist, 38 and 24 um, rows 75%  placement  +22.3     0         --         --   none            31,184      53.5%  73,597  87.4%
R3   first netlist, 38 and 24 um, rows 80%  placement  +26.6     0         --         --   5%, peak 138%   31,186      53.6%  73,533  93.1%
R4   first netlist, 38 and 24 um, rows 85%  placement  +17.4     0         --         --   7%, peak 156%   31,179      53.5%  73,504  98.0%
R5   first netlist, 38 and 24 um, rows 90%  placement  +19.4     0         --         --   7%, peak 149%   31,208      53.6%  73,531  99.6%
R6   with scan, plan widths, rows 75%       placement  -133.6    -6,281    --         --   none            32,850      53.7%  75,344  61.2%
R7   with scan, 44 and 28 um, rows 75%      placement  +17.0     0         --         --   6%, peak 137%   32,772      53.5%  74,244  83.3%
R8   with scan, 44 and 28 um, rows 85%      placement  +36.9     0         --         --   13%, peak 235%  32,916      53.8%  76,202  92.2%
R9   as R6, sweep words at level 1          placement  -171.6    -10,725   --         --   6%, peak 131%   32,891      53.7%  76,097  60.9%
===  =====================================  =========  ========  ========  =========  ===  ==============  ==========  =====  ======  =====

Runs P1 to P5 placed a synthesis of the RTL before its first release and
are recorded in `Channel capacity <channel_capacity.rst>`_. Runs R1 to R5
placed the first synthesized netlist, and R6 to R9 the same netlist after
the scan swap and stitch; both sets are recorded in `First placement
<first_placement.rst>`_.
