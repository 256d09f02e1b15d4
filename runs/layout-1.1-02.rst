layout-1.1-02: layout of the 1.1 RTL in the frozen outline
===========================================================

``make finish`` at ``52e63ea`` in the worktree of ``layout-1.1-01``, whose synthesis and scan stages it took
as built (their inputs were unchanged), on the pinned thread counts. The floorplan stage set the frozen
outline::

    die_um 2178.00 1452.00
    free_area_um2 1449536.0
    utilization 0.4810

Stages
------

==================  =======  ========================================================================
stage               seconds  result
==================  =======  ========================================================================
floorplan, grid     10, 11   2,178.0 x 1,452.0 um, 48.10%
==================  =======  ========================================================================
