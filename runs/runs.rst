====
Runs
====

Every run below used the flow in ``flow/`` at the slow corner (SS, 0.63 V,
100 C) in mode ``func``. Timing after placement is from placement parasitics
with ideal clocks. Overflow is the share of the die that global routing found
over capacity, with the worst spot. Hold, routing and DRC are not reached at
this stage. The macro views are typical only, so every figure that includes
macro timing or power is an estimate.

=====  ========================  =========  ========  ========  ====  ===================  ===  ========  ======  =======  ======
Run    Netlist and settings      Stage      WNS (ps)  TNS (ps)  Hold  Overflow             DRC  Area um2  Util    Cells    Slots
=====  ========================  =========  ========  ========  ====  ===================  ===  ========  ======  =======  ======
P1     early RTL, plan widths,   placement  +4.6      0         --    14%, peak 279%       --   30,201    53.2%   70,669   87.9%
       slices fill rows
P2     early RTL, plan widths,   placement  +6.1      0         --    none                 --   30,175    53.2%   70,289   75.1%
       rows 75% full
P3     early RTL, plan widths,   placement  -184.8    -1,541    --    8%, peak 149%        --   30,182    53.2%   70,350   81.6%
       rows 85% full
P4     early RTL, L1/L2          placement  -9.4      -15.3     --    not run              --   30,176    53.2%   70,290   96.5%
       channel 22 um, rows full
P5     early RTL, channels 36    placement  +22.7     0         --    5%, peak 140%        --   30,164    53.2%   70,200   93.0%
       and 22 um, rows 75% full
=====  ========================  =========  ========  ========  ====  ===================  ===  ========  ======  =======  ======

Runs P1 to P5 are recorded in `Channel capacity <channel_capacity.rst>`_.
