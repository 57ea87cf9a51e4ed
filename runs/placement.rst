Placement
=========

64 entries
----------

The first placement of the full design at 64 entries (commit 516b300, with
RTL edits that later landed in 9caf534) reached WNS -117.4 ps and TNS -28.2 ns
with 90,186 cells and 2,427 taps at 52.5% utilization. The worst paths ran
from the dispatch register into the entry candidates that are picked a cycle
ahead (``u_dispatch.candidate_index``), and the load-wakeup paths missed by
68 ps. An earlier snapshot of the RTL had reached -40.1 ps with the same
scripts. The cell count after placement (port buffers and repair) was near
the limit of 100,000.

48 entries
----------

With ``ENTRIES`` at 48 (commit d1cd821), the same flow gives:

================================ ===========================
Figure                           Value
================================ ===========================
die                              181.116 x 113.400 um (1.597:1)
core                             176.796 x 109.080 um
utilization at the floorplan     48.0%
utilization after placement      51.4%
cells after placement            64,202 and 2,093 taps
scan flops, clock gates          5,570, 139
SLVT share                       17.9%
WNS, TNS                         -38.1 ps, -4.31 ns
load-wakeup worst slack          -38.1 ps
================================ ===========================

The figures are at the slow corner with scan flops, clock gates, 5% derates
and 35 ps of setup uncertainty, with ideal clocks. The worst slack is within
the 5% of the period (-59 ps) that the plan allows before routing.

The worst paths are the load-wakeup paths of review finding 11, from
``load_wake_tag`` to the nibble-match flops of the sources:

.. code-block:: text

   Startpoint: load_wake_tag[13] (input port clocked by clk)
   Endpoint: u_entry_array.high_match[169]$_DFF_P_
                         765.0  765.0 ^ input external delay
      1    7.1   18.0   20.1  791.2 ^ input610/Y (BUFx6f_ASAP7_75t_SL)
      3    3.3   26.4   32.6  885.8 ^ remap15317/Y (AND3x2_ASAP7_75t_SL)
     13   12.4   38.8   22.1 1005.3 ^ rebuffer14247/Y (INVx4_ASAP7_75t_SL)
      1    2.4   34.7   31.9 1144.2 ^ _096979_/Y (AO221x1_ASAP7_75t_SL)
                               -38.1   slack (VIOLATED)

Of the 380 ps from the pin, about 90 ps go to the input buffer and the
predecode, about 160 ps to the buffer tree that carries each predecoded line to
the 96 sources, and about 60 ps to the two gate levels of each source's 16-way
select. The next worst paths end in the credit unit's
remaining-entry counts (-31.6 ps) and the entry candidates (-33.7 ps).

Scan chains are stitched by location after global placement: eight chains of
674 flops on ``clk`` and one of 178 flops on ``ring_clk``, none ending on a
synchronizer's first stage.

Not yet measured: hold (no clock tree), routing overflow, DRC, IR drop and
every sign-off check after placement.
